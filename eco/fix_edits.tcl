# Release 1.6's edit of the top, found by query on release 1.5's database
#
# The helpers are release 1.5's, from eco/metal_edits.tcl, which
# eco/metal_route.tcl sources first.

# Top: the commit's done takes the activation only while commit_seen is set.
# The AND gate of its next state takes one input from an inverter; a NOR of
# that inverter's input and commit_seen's inverse takes its place, so that the
# gate reads its old inputs and commit_seen.
proc fix_edits_sdn_top {} {
  set done [expect_master [metal_cell_name {u_config.commit_done$_SDFF_PP0_}] SDFHx*]
  set seen [expect_master [metal_cell_name {u_config.commit_seen$_SDFF_PP0_}] SDFHx*]
  set next [expect_master [net_driver [pin_net $done D]] AND3x1_*]
  set seen_inverse [pin_net $seen QN]
  set inverter [expect_master [net_driver [pin_net $next B]] INVx*]
  set inverter_input [pin_net $inverter A]

  set group [spare_group_near $next {nor2_0}]
  set nor spare_${group}_nor2_0
  metal_move $nor A $inverter_input
  metal_move $nor B $seen_inverse
  metal_move $nor Y eco_commit_done_seen
  metal_move $next B eco_commit_done_seen
}
