Trial of the 1200 MHz grade (grade-1)
=====================================

Release 1.3 builds release 1.2's RTL again from synthesis at both levels with
``clk`` at 833 ps. Before the first full layout of record, this trial
synthesized and placed the partition and the top at 833 ps with the grade's
constraints (``constraints/sdn_plane-1200.func.sdc`` and
``constraints/sdn_top-1200.func.sdc``), reported the worst slack of each class
of paths that the plan's section "Release 1.3: a 1200 MHz speed grade"
names, and from that chose the levers. It answers review finding S-1 (where
the time comes from) and S-2 (the area headroom). All runs are from
2026-12-21, on the development build, from the commits that follow ce8fe6d.

How the classes were timed
--------------------------

``scripts/grade_classes.tcl`` (``make grade-classes``) reads one level's
database and reports, for each class, the worst setup slack at the slow corner
and the worst hold slack at the fast corner, with the sign-off mode's case
analysis (``scan_en`` held low). The classes are the endpoints in ``u_gain``
(the gain's complex multiply), in each of the four ``u_twiddle`` multiplies,
in ``u_analysis`` and ``u_synthesis`` (the windows), the paths from the
partition's data inputs to ``clk`` registers and from ``clk`` registers to its
outputs (the pin registers), and in the top ``u_scale`` and the paths from
``in_data`` and ``in_valid`` to the frame unit's credit registers. A placed
database is timed with ideal clocks and wires estimated from placement; a
final one with propagated clocks. In this trial the final databases were read
with the flow's own extraction; the closure run reads the sign-off run's
extraction instead, because the flow's extraction read the twiddle paths up to
18 ps worse than sign-off did (run B below: +7.8 ps against sign-off's
+21.9 ps for the worst path). The margins are the plan's: at least 10 ps of
setup and 8 ps of hold at the partition's own sign-off, and no negative slack
at the top's.

Runs
----

Each run synthesizes the partition from release 1.2's RTL and lays it out
with release 1.0's flow scripts.

- T1: synthesis as in release 1.0 (default effort, leakage price 0.4) and the
  partition's ``scan_en`` budget of 400 ps taken over from 1.0.
- A: synthesis with the longer search (``GRADE_SYN_EFFORT=high``), price 0.4,
  and ``scan_en`` at 324 ps (below).
- B: as A, with the leakage price at 0.1, so that SLVT serves the late paths.
- C: as B, with setup margins of 20, 12 and 10 ps in the repairs after the
  tree, on global routes and on extracted routes (10, 5 and 3 in 1.0).
- D: price 0.05 and the margins of C.

Synthesis, in the estimate of the synthesis tool (cells, area with the SRAMs,
estimated miss of the clock) and at the floorplan (cells counted at their scan
size, and the share of the frozen core with the SRAMs):

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area (um2)
     - estimated miss (ps)
     - SLVT share
     - floorplan cells (um2)
     - floorplan utilization
   * - release 1.0 at 909 ps
     - 31,271
     - 7,404.0
     - 32
     - 1.4%
     - 4,941.2
     - 52.3%
   * - T1
     - 32,564
     - 7,536.3
     - 23
     - 2.2%
     - not recorded
     - 53.3%
   * - A
     - 30,856
     - 7,439.8
     - 20
     - 1.8%
     - 4,982.1
     - 52.6%
   * - B, C
     - 30,107
     - 7,354.3
     - 29
     - 9.4%
     - 4,896.6
     - 52.1%
   * - D
     - 29,743
     - 7,319.9
     - 7
     - 13.5%
     - 4,862.3
     - 51.8%

Worst setup slack of each class at placement, ideal clocks (ps):

.. list-table::
   :header-rows: 1

   * - class
     - T1
     - A
     - B, C
     - D
   * - gain
     - 27.4
     - 14.3
     - 36.7
     - 25.8
   * - twiddle, column
     - 19.1
     - 5.7
     - 33.2
     - 15.0
   * - twiddle, row
     - 18.6
     - 5.1
     - 35.6
     - 17.8
   * - twiddle, inverse column
     - 10.7
     - -1.2
     - 28.5
     - 6.7
   * - twiddle, inverse row
     - 5.5
     - 6.7
     - 33.7
     - 2.2
   * - analysis window
     - 41.2
     - 20.4
     - 53.0
     - 19.5
   * - synthesis window
     - 50.4
     - 11.9
     - 41.8
     - 17.5
   * - placed area (um2), utilization
     - 8,233, 55%
     - 8,101, 54%
     - 8,051, 53%
     - 8,016, 53%

Each run then went on to GDS, since a partition takes about five minutes. Worst
setup slack of each class on the final layout, flow's extraction (ps), with
the worst hold slack and the area:

.. list-table::
   :header-rows: 1

   * - class
     - T1
     - A
     - B
     - C
     - D
   * - gain
     - 4.4
     - 15.6
     - 19.3
     - 20.9
     - 15.1
   * - twiddle, column
     - -3.0
     - 10.5
     - 12.2
     - -7.3
     - 11.1
   * - twiddle, row
     - 5.1
     - 13.6
     - 10.2
     - 13.5
     - 17.0
   * - twiddle, inverse column
     - -8.4
     - 2.1
     - 7.8
     - -1.2
     - 2.9
   * - twiddle, inverse row
     - 2.5
     - 7.6
     - 11.6
     - 11.2
     - -1.3
   * - analysis window
     - 15.0
     - 21.2
     - 27.2
     - 30.9
     - 18.0
   * - synthesis window
     - 13.3
     - 18.1
     - 36.4
     - 29.9
     - 17.9
   * - pin inputs
     - 21.8
     - 57.5
     - 40.9
     - 39.8
     - 27.8
   * - pin outputs
     - 81.8
     - 79.7
     - 61.8
     - 78.4
     - 64.4
   * - worst hold
     - 7.8
     - 11.0
     - 10.9
     - 9.2
     - 5.3
   * - final area (um2), utilization
     - 8,598, 57%
     - 8,363, 55%
     - 8,328, 55%
     - 8,299, 55%
     - 8,389, 56%

Run B's layout, timed by ``signoff run signoff/sdn_plane-1200.toml --only
slack,power,sdc`` (a trial, not a sign-off): functional setup +21.9 ps at the
slow corner and hold +10.4 ps at the fast corner, shift setup +136.6 ps and
hold +10.4 ps, all 36 items passed.

What the runs show
------------------

- T1 missed every margin and the outline: its repairs after the tree spent
  themselves on the paths from ``scan_en`` into the ``ring_clk`` registers,
  which missed by up to 63 ps at the 400 ps budget of 1.0 (total negative
  slack 10.7 ns after the tree), and the area reached 57%, over the 56% that
  the project's utilization check allows. ``scan_en`` reaches some 6,000 scan
  flops behind the pin; at 909 ps that tree had 482 ps (909 - 400 - 27). The
  grade keeps those 482 ps behind the pin, as S-3 does for the link pins, so
  the top's share falls to 324 ps (833 - 482 - 27). Sign-off holds ``scan_en``
  at a constant in the functional mode, so this budget is the flow's, and the
  shift mode times the scan paths at 10 ns.
- The longer search of synthesis (A) took 1.3% of the area off and gave every
  class but the inverse column twiddle multiply its margin in the flow.
- The lower price on leakage (B) let synthesis use SLVT on the late paths:
  9.4% of the cells, against a cap of 28%, in 1.1% less area than A. Every
  class then met the sign-off margins: +21.9 ps setup and +10.4 ps hold at
  sign-off.
- More setup margin in the repairs (C, D) made the worst class worse, not
  better (-7.3 and -1.3 ps), and D's lower price cost hold (5.3 ps); both are
  rejected.
- Area: B ends at 8,328 um2 with the SRAMs and taps, 55.1% of the frozen
  core, below release 1.2's 55.5%, and its synthesized cells are 45 um2 fewer
  than release 1.0's at 909 ps. The 75 um2 of headroom in S-2 is not needed.

The top
-------

The top was first synthesized at the default effort and placed on the
partition views of T1, then synthesized with B's settings and laid out to GDS
on the views of B:

- at placement, ideal clocks (first top): scale unit +36.9 ps, ``in_data`` to
  the frame unit's credits +49.3 ps; the synthesis estimate met the clock with
  0 ps to spare in both;
- on the final layout (second top): scale unit +15.2 ps, ``in_data`` to the credits +2.7
  ps, and three endpoints missed, all from ``in_data[68]``: the enable of the
  configuration's clock gate ``u_config.u_active_gate`` by -8.3 ps and two
  ``u_frame.quad_index`` registers by up to -4.2 ps. ``signoff run
  signoff/sdn_top-1200.toml --only slack`` read -9.0 ps on the same layout.

The miss is the effect that S-1 names: the input budget counts from the
registers' mean clock arrival (484 ps), while the clock gate takes its clock
at 339 ps, before the tree behind it, and its enable has 66 ps of setup. The
path's logic is already SLVT but for the input port's buffer (BUFx4, RVT, 41
ps), which the repair does not resize. The layout's last stage therefore
takes every cell on a path that misses its margin to its SLVT twin, which has
the same footprint and pins, and keeps a swap only where hold stays at its
floor (``eco/grade_eco.tcl``, the ``eco`` stage of ``flow/grade.mk``). On the
top it swapped 4 cells, the port buffers of ``in_data[68]`` and
``in_data[69]`` among them, and the top's worst setup slack went from -2.2 to
+14.9 ps in the flow; ``signoff run --only slack,electrical,clocks`` then
passed with +15.3 ps setup and +9.9 ps hold. In the closure run, with the hold
margin below, it swapped 48 cells and the partition none.

Further trouble found on the way
--------------------------------

- Release 1.2's RTL puts a clock gate of its own in front of each SRAM.
  Release 1.0's tree script takes the SRAM clock pins off the tree and hangs
  each on the register tree through a buffer of its own; with the gate
  between, it found no leaf and stopped. A first fix took the gate's clock
  pin off in the SRAM's place, behind such a buffer. With the RTL's ICGx1 the
  gate's output slew was 412 ps against the 320 ps limit (sign-off's
  electrical check failed on all seven) and the SRAMs were clocked about 100
  ps after the registers' mean. Moved to its SRAM as the ICGx5 SLVT cell that
  release 1.2's ECO chose, the gate met the slew limit, but the buffers that
  fed the gates from high in the tree slowed the subtrees they hung on: the
  partition's tree, as the clock check measures it, spread 47.9 ps at the slow
  corner, over its limit of 33 ps (``make grade-clock-check`` failed on all
  four partitions). Feeding the late gated branches of the gain from higher
  up, tried next, made the spread worse (53 ps). The script now leaves each
  SRAM's gate on the tree as a gated branch, which the tree builder balances,
  with the ICGx5 SLVT cell at the SRAM's clock pin; the spread fell to 18.2
  ps slow and 13.9 ps fast, and the worst setup slack in the flow rose from
  +8.1 to +10.8 ps. Release 1.0's partition has no such gates and is rebuilt
  as before (``release-1.0-check`` passed in final-5).
- Flat timing counts the top's input budgets from the mean clock arrival of
  all registers, the partitions' included, and read hold at the input link
  (``out_ready`` into ``u_reassembly``) at -5.2 ps over the whole design at
  the fast corner, 13 ps below the top's own timing, while every path across
  a partition edge passed. The grade's top repairs hold with a margin of 20
  ps instead of 10 and 12 (``TOP_HOLD_MARGIN``); flat timing then read
  +11.9 ps, and the ECO stage took back the setup that the hold buffers cost
  (48 cells to SLVT, worst setup -16.5 to +11.6 ps in the flow).

Decision
--------

No class needs a pipeline register. Synthesis at the grade's period with the
longer search and SLVT within the cap (run B), release 1.0's placement and
repair, and the SLVT swaps of the ECO stage close every class against the
margins, within the outline. No RTL patch of the grade is made, and no count
of cycles changes.
