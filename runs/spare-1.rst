Trial of release 1.4 at placement (spare-1)
===========================================

Release 1.4 builds both levels of the 1200 MHz grade again from synthesis,
with the revision cells of ``eco/revision.patch`` and the spare groups of
``flow/spare_cells.txt``. Before the full layout, this trial placed both
levels with the groups in and repeated release 1.3's class report at
placement against 1.3's own placed databases. All runs are from 2026-12-21,
on the development build (``build/spare``), from the working tree after
2c56850 with the 1.4 flow files uncommitted.

What ran
--------

- ``make spare-synth-sdn_plane spare-synth-sdn_top``: synthesis at 833 ps
  with release 1.3's settings (longer search, leakage price 0.1). All eight
  revision tie cells of each level are in ``1_synth.v`` (four driving the
  read mux, four with an open output), so the synthesis script is unchanged.
- ``make spare-finish-sdn_plane`` and ``make spare-place-sdn_top``: the
  partition fixes its groups before global placement (``flow/spare_plane.tcl``)
  and the top places its groups after global placement
  (``flow/spare_top.tcl``). Both put each unused revision cell beside its
  used twin after global placement.
- The class report of ``scripts/grade_classes.tcl`` at placement (ideal
  clocks, wires estimated from placement) on the 1.4 placements and on
  final-5's 1.3 placements, read in place. The 1.3 figures equal those of
  run B in grade-1.
- The same placement of the 1.4 netlists without groups, in a scratch folder,
  to separate the groups from the new synthesis.

The groups
----------

The partition has 35 groups of 16 cells (560 cells, 74.5 um2): nine in the
three strips between facing SRAMs (three along each strip between the
facing transposes, x 15.01 to 25.02 um, and three between the overlap-add
banks, x 62.81 to 76.73 um) and 26 on a staggered grid of 22 um over the
open area. A grid point on an SRAM, its halo or a pin channel moves to the
nearest open place within 10 um, or is dropped where that comes within
12.1 um of another group. The first layout dropped groups within 0.6
pitches (13.2 um) of another, which lost the group at the west edge beside
the profile table and left 34 groups with cells up to 23.1 um away, so the
spacing was narrowed to 0.55 pitches.

The top has 16 groups: one each at the configuration, scale and ring units,
two each at the frame unit, the reassembly unit and every lane, where a
unit's cells lie more than 20 um from their centre on average, and one on
the input side. The input side's cells are mostly the frame unit's, so one
of its two places fell within 10 um of a frame group and was left out.

Classes at placement
--------------------

Worst setup slack of each class at placement, ideal clocks (ps). The column
"34 groups" is the first 1.4 layout, "no groups" the 1.4 netlist placed by
the same scripts without groups:

.. list-table::
   :header-rows: 1

   * - class
     - 1.3 (final-5)
     - 1.4, 35 groups
     - 1.4, 34 groups
     - 1.4, no groups
   * - gain
     - 36.7
     - 12.7
     - 34.6
     - 17.9
   * - twiddle, column
     - 33.2
     - 15.2
     - 33.2
     - -5.4
   * - twiddle, row
     - 35.6
     - 2.0
     - 16.9
     - -7.5
   * - twiddle, inverse column
     - 28.5
     - 13.7
     - 29.6
     - 5.5
   * - twiddle, inverse row
     - 33.7
     - -14.4
     - 26.0
     - -8.9
   * - analysis window
     - 53.0
     - 17.6
     - 40.1
     - 18.4
   * - synthesis window
     - 41.8
     - 12.2
     - 33.3
     - 24.2
   * - pin inputs
     - 190.9
     - 188.8
     - 186.5
     - 189.8
   * - pin outputs
     - 75.9
     - 102.2
     - 77.7
     - 82.2
   * - top scale
     - 20.0
     - -10.6
     -
     - -0.6
   * - top ``in_data`` to the frame credits
     - 11.2
     - 27.2
     -
     - 27.5

Cells, area and SLVT share at placement, from ``3_3_place.def``. Taps and
SRAMs are not counted as cells, and the utilization counts cells, SRAMs and
taps over the frozen core of 15,105 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (final-5)
     - 1.4
   * - partition cells
     - 31,180
     - 31,681 (560 spare)
   * - partition cell area (um2)
     - 5,011.9
     - 5,084.9 (74.5 spare)
   * - partition utilization
     - 53.3%
     - 53.8%
   * - partition SLVT share
     - 26.3%
     - 19.1%
   * - top cells
     - 8,523
     - 8,869 (256 spare)
   * - top cell area (um2)
     - 1,572.1
     - 1,605.4 (34.1 spare)
   * - top SLVT share
     - 5.4%
     - 5.3%

What the trial shows
--------------------

The classes of the twiddle multiplies and the windows move by up to 30 ps
between layouts that differ by one group, and the 1.4 netlist placed without
any group is as far below 1.3 as with them. The new synthesis (the revision
field changes the ring's read mux, and the whole netlist is mapped again) and
the placer's sensitivity to small changes are the cause, not the room that
the groups take: they are 74.5 um2 of 15,105, and no class path passes
through a group. In the top, the scale class is 20 ps below 1.3 without
groups and another 10 ps below with them, because the scale unit is compact
and its group stands at its centre.

Checks before routing
---------------------

``make early-sdn_plane-spare`` passed lock, placement, constrained,
exceptions and sdc on the placed partition with its groups (31,681 cells on
the rows). ``make early-sdn_top-spare`` reads the synthesized top, which has
no groups yet, and passed the same four checks with placement not
applicable, so the same early run was also made on the placed top
(``--early build/spare/sdn_top/3_3_place.def --out
build/spare/early/sdn_top-placed``), which passed all five. ``make
spare-equivalence-sdn_plane`` proved the placed partition, spare groups
included, equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 2474 in the candidate

The same count of dropped instances (2,474) came from final-5's placed 1.3
partition against 1.3's RTL, so the spare cells add none to it.

Decision
--------

The groups cost no class more than the placer's own spread between two
layouts, and the loss against 1.3 comes with the new netlist. The levers of
release 1.3 act after placement (repair after the tree, repair on routes and
the ECO stage's SLVT swaps), so the full layout went on with the groups as
placed here and no change of settings, and the margins are judged on the
final layouts (below). No group was moved and no setting changed after the
trial.

Full layout
-----------

``make spare THREADS=4`` took both levels through the ECO stage, fill and
views, the top on the 1.4 partition's views. Worst slack in the flow's own
reports (slow corner setup, fast corner hold, flow extraction), and from
``signoff run ... --only slack --out build/spare/quick/LEVEL`` on the final
layouts, a trial and not a sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - 1.3 (final-5) flow, setup and hold (ps)
     - 1.4 flow after the ECO stage (ps)
     - 1.4 flow after finish (ps)
     - 1.4 ``--only slack`` (ps)
     - 1.3 sign-off, final-5 (ps)
   * - partition
     - +10.7, +11.9
     - +14.4, +12.1 (no swap)
     - +14.4, +12.0
     - +17.7, +11.5
     - +12.8, +11.8
   * - top
     - +11.6, +15.7
     - +27.5, +12.4 (no swap)
     - +27.4, +12.7
     - +34.6, +8.6
     - +20.2, +13.7

The partition's worst setup path in that run is ``in_sample[1]`` into its
pin register, its worst hold path a scan shift inside ``u_gain``. The top's
worst setup path is in the scale unit and its worst hold path runs from
``scan_in[32]`` to the first flop of that chain. The class report on the final
partition with that run's extraction gives the twiddle classes +3.4 to +6.7
ps and the gain's hold +7.6 ps, against +5.8 to +18.1 ps and +10.4 ps for
final-5 read the same way. The report reads below sign-off's own slack in
both releases (final-5: worst class +5.8 ps, sign-off +12.8 ps), so these
figures compare the releases and are no margin.

Every spare clock gate is on the ``clk`` tree (driven by a tree buffer in
both levels) with its two flops behind it. The partition's tree has 302.0 to
313.2 ps of latency and 11.2 ps of skew, with at most 34.9 ps of slew at a
register (1.3: 335.9 to 349.3 ps, 13.4 ps, 37.3 ps). The top's registers lie
86.8 ps apart by the timer after its tree (1.3: 74.4 ps), with at most 37.5
ps of slew at a register (1.3: 42.3 ps). ``scripts/check_targets.py`` passes
on the final 1.4 levels: partition utilization 55.6% (8,406 of 15,105 um2),
SLVT 18.8% in the partition and 5.8% in the top.

Largest Manhattan distance from a standard cell centre to the nearest group
centre on the final layouts, read from the DEFs with the cells' LEF sizes
(taps, fill and SRAMs aside) ahead of the own spare check: 18.45 um in the partition (a buffer in the pin
channel of the east overlap-add bank), and 127.9 um in the top, where the
farthest cells are repeaters in the port band on the north edge. Over the
top's synthesized cells alone it is 44.7 um.

Not checked
-----------

- Sign-off of both levels, flat timing, the clock check and the class report
  with sign-off's extraction on the top wait for the sign-off runs.
- The top's own hold (+8.6 ps) is 5 ps below final-5's. Its worst path is on
  a scan input and crosses no partition edge, but flat timing is not run
  here.
- The top's groups are not reached from the repeaters on its north edge,
  154 cells lie more than 80 um from a group.

The closure run final-6 later built both levels from a clean checkout to the
same routed DEF and GDS as this trial and ran the sign-off, flat timing and
clock checks on them (``runs/final-6.rst``).
