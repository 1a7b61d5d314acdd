Top on the routed partition views
=================================

The top was floorplanned, placed, clocked, routed and finished by hand against
the partition views that the routed partition wrote at its finish stage
(outline 123.12 x 123.12 um, clock tree behind ``clk`` of 234 to 286 ps at the
slow corner and 148 to 176 ps at the fast one, at a sharp edge). Copies of
those views, the partition's netlist, SPEF and GDS were taken before the run,
so that the run reads one set throughout (SHA-256 of the LEF dc5f39176a01, of
the slow view 64d557221cd6, of the GDS 3127bb883e3c). The top's netlist is its
current synthesis, and the top's RTL has not changed since. The stages are
those of ``flow/top_*.tcl``, run in turn in ``build/top_routed`` and copied to
``build/sdn_top``. Make could not run them, because an edit of the partition's
RTL in the working tree would have made it rebuild the partition first.

The narrower partition moved the notch to 84.24 um, and nine of the lifted
notch pins then sat under the ends of M5 supply straps, which left 12 markers
(shorts and spacing to VSS on M5). The clock tree stage now slides each lifted
pin to the nearest track with 0.072 um of space to any strap (9 pins moved),
and the route was clean.

The tree builder took the partition views' own tree delay into account. After
extraction, each partition's ``clk`` pin plus the midpoint of its own tree
lands within a few ps of the mean arrival at the top's registers:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - top registers (ps)
     - partition tree (ps)
     - nw
     - ne
     - sw
     - se
   * - ``clk``, slow
     - 349.6
     - 265.9
     - -4.7
     - -5.3
     - -6.1
     - -0.7
   * - ``clk``, fast
     - 212.5
     - 161.8
     - -1.9
     - -2.4
     - -3.3
     - -1.2
   * - ``ring_clk``, slow
     - 219.4
     - 75.2
     - -11.3
     - -16.8
     - -11.5
     - -8.8
   * - ``ring_clk``, fast
     - 132.0
     - 48.2
     - -0.8
     - -4.5
     - +0.3
     - +3.5

``clk`` has 201 tree buffers (2,568 sinks including clock gates), ``ring_clk``
20. Global routing ended with no overflow (110 mm), detailed routing with no
marker (91 mm, M1 unused), and the filled layout passed the router's check
again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - remark
   * - clock tree, estimated wires
     - +33.5
     - +12.0
     - 418 hold buffers
   * - routed, before the SPEF read-back fix
     - +36.8
     - +12.2
     - estimates, not extraction
   * - finished, extracted
     - +10.2
     - +11.0
     - worst setup at ``scan_out[12]``

Sign-off's own checks on this layout (``--only`` placement, macros,
electrical, parasitics, slack, routing, clocks) all passed, with setup slack
+51.4 ps and hold slack +10.1 ps::

    PASS  slack        42 of 42 items passed, 684 s
    PASS  routing      6 of 6 items passed, 776 s
    PASS  clocks       16 of 16 items passed, 950 s
    figures: die_area_um2=89633 core_area_um2=88325 cell_area_um2=1783.6 wire_length_um=91159

Flat timing (``tests/flat/flat_timing.tcl``) with the four partitions'
netlists and SPEF passed in both modes at both corners. The worst crossing in
the functional mode is +51.4 ps of setup from ``u_plane_ne`` to ``scan_out[12]``
at the slow corner, and +61.8 ps of hold from ``scan_in[0]`` into
``u_plane_nw`` at the fast corner. On the buses alone the worst are +152.8 ps
of setup (partition out to the first up station) and +87.5 ps of hold (last
down station into ``u_plane_ne``). 156 drivers carry no parasitics, all of
them unloaded outputs inside the partitions (adder carries and SRAM read bits
30 to 33).

Unchecked here: DRC and LVS of the merged GDS were started after this record;
grid, antenna, power, IR drop, equivalence and the function checks were not
run. Repair on global routes again added buffers (861) on nets into or over
the partitions that it judged too slow at the edge.
