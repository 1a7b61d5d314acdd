Release notes
=============

Release 1.6
-----------

Release 1.6 of Orthosie-SDN is tagged ``v1.6``. It is the current release of
the 1200 MHz grade: release 1.5 with the erratum of the crossing after a ring
reset removed, made in the metal and via layers M1 to M3 alone on release
1.5's routed top with one spare cell. The partition is release 1.5's, layout
and views included. No cell is added, removed, moved or resized and the fill
stays. Ports, registers, ``ID`` values (revision 2), reset values, latency,
outlines, pins, placements, power grid, ``clk`` at 833 ps and every limit and
margin are release 1.5's.

What changes for the control hub: after a ring reset that withdrew a commit
whose values wait in the pending copy, a ``FETCH`` or ``COMMIT`` at station 0
ends only as its own crossing does. In releases 1.0 to 1.5 the activation of
the withdrawn commit could end it early (Erratum of releases 1.0 to 1.5: the
crossing after a ring reset). Nothing else changes for the hub, and since the
hub cannot see or avoid the window, it needs no change either. Software
cannot tell release 1.6 from release 1.5 by ``ID``.

Sign-off verdicts of the closure run final-9 (one ``make signoff`` call from a
clean checkout of commit 67671fe):

.. list-table::
   :header-rows: 1

   * - level
     - final-9
   * - ``sdn_plane-fix``
     - SIGNOFF PASS sdn_plane-fix: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``sdn_top-fix``
     - SIGNOFF PASS sdn_top-fix: 30 passed; not applicable: antenna, rebuilt,
       faults, record (levels passed on the partition's run above)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (final-7)
     - release 1.6 (final-9)
   * - cells added, removed, resized, moved at the top (frozen check)
     - 0, 0, 0, 0 against release 1.4
     - 0, 0, 0, 0 against release 1.5
   * - nets rerouted at the top
     - 23 against release 1.4
     - 5 against release 1.5
   * - partition setup and hold slack
     - +17.0 ps, +11.5 ps
     - +17.0 ps, +11.5 ps (margins 10 and 8 ps)
   * - top setup and hold slack
     - +34.6 ps, +8.7 ps
     - +34.6 ps, +8.7 ps
   * - power on the workload, partition and block
     - 26.61 mW, 110.56 mW
     - 26.61 mW, 110.56 mW (goals 28.0 and 116.3 mW)
   * - spare groups in use at the top
     - ring0 (8 cells), 15 groups whole
     - ring0 (8 cells) and scale0 (1 cell), 14 groups whole

The release runs on final-9's build (``--release``, each with its own output
folder) gave SIGNOFF PASS sdn_plane-fix, 29 passed, and SIGNOFF PASS
sdn_top-fix, 31 passed (``runs/release-1.6-signoff.txt``). The figures are
from ``runs/final-9.rst``.

Open as in release 1.5: four surviving mutants (3 and 7 in the partition, 15
and 93 in the top), compare points of the rtl checks on random cycles, DRC on
sampled windows, and typical-only SRAM views. One hand mutant of the mend,
``commit_seen`` as a one-cycle pulse, is not caught by the bench, which does
not check how soon a commit's crossing ends once its values are active
(``runs/bench-1.6.rst``). The load-mode erratum remains for ``LOAD`` written
to single stations and after a main reset alone.

Release 1.5
-----------

Release 1.5 of Orthosie-SDN is tagged ``v1.5``. It is release 1.4 with the
load-mode erratum of release 1.0 removed for broadcast writes, made in the metal and via layers alone on
release 1.4's routed layouts. Both ``ID`` registers read revision 2 (top
0x5D4E20, partition 0x5D5020 + ``part_id``). No cell is added, removed, moved
or resized at either level and the fill stays, so the base layers are release
1.4's. Ports, registers, reset values, latency, outlines, pins, placements,
power grid, ``clk`` at 833 ps and every limit and margin are release 1.4's.

What changes for the control hub:

- Station 0 refuses every write to station 7 (``LOAD``, ``PROFILE``,
  ``GAIN_FLOOR``, ``FETCH``) unless ``CONTROL`` reads 0 and ``FETCHED``
  ``[1]`` (input stopped) is 1. A refused broadcast is taken by no partition
  and sets no sticky refused bit.
- A ``COMMIT`` or a ``FETCH`` at station 0 clears ``FETCHED`` ``[1]`` as its
  crossing starts, so a broadcast right behind it is refused until a fetch
  completed after it finds the input stopped.
- A partition takes no write whose header arrives refused.
- The stopped-input procedure waits for ``LOAD`` = 0 to come back unrefused
  before it restarts the input, and writes neither ``CONTROL`` nor ``COMMIT``
  between its steps 2 and 6. ``LOAD`` = 0 written to stations 1 to 4 is the way
  out if a busy partition refused the broadcast ``LOAD`` = 0.

The interface specification gives the outcome of each station-7 kind in both
releases and the changed procedure (Orthosie-SDN interface, Broadcast writes in
release 1.5).

Sign-off verdicts of the closure run final-7 (one ``make signoff`` call from a
clean checkout of commit 5502302) and of the release runs on its build
(``--release``, each with its own output folder):

.. list-table::
   :header-rows: 1

   * - level
     - final-7
     - release run
   * - ``sdn_plane-metal``
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ``sdn_top-metal``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4's configurations passed on the same build (SIGNOFF PASS,
partition first).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (final-6)
     - release 1.5 (final-7)
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - not applicable
     - 0, 0, 0, 0 at both levels
   * - nets rerouted, partition and top
     - not applicable
     - 9 and 23
   * - layers changed
     - not applicable
     - M1, V1, M2, V2 and M3 may change; branches on V1, M2, V2 and M3;
       base layers, V3 and M4 to M9 unchanged at both levels
   * - partition setup and hold slack
     - +17.7 ps, +11.5 ps
     - +17.0 ps, +11.5 ps (margins 10 and 8 ps)
   * - top setup and hold slack
     - +34.6 ps, +8.6 ps
     - +34.6 ps, +8.7 ps
   * - flat timing, whole design, setup and hold
     - +15.6 ps, +12.0 ps
     - +15.6 ps, +12.0 ps
   * - power on the workload, partition and block
     - 26.61 mW, 110.56 mW
     - 26.61 mW, 110.56 mW (goals 28.0 and 116.3 mW)
   * - spare groups in use, partition and top
     - none
     - 1 cell of g14 (34 groups whole), 8 cells of ring0 (15 groups whole)
   * - ``ID`` revision, top and partition
     - 1 (0x5D4E10, 0x5D5010 + ``part_id``)
     - 2 (0x5D4E20, 0x5D5020 + ``part_id``)

The figures are from ``runs/final-7.rst``, whose table compares both releases
on final-7's build; release 1.4's figures there equal final-6's. Open as in
release 1.4: four surviving mutants (3 and 7 in the partition, 15 and 93 in
the top, release 1.4's), compare points of the rtl checks on random cycles,
DRC on sampled windows, and typical-only SRAM views. The erratum below
remains for ``LOAD`` written to single stations and after a main reset alone.
Release 1.5 keeps the erratum of the crossing after a ring reset (Erratum of
releases 1.0 to 1.5: the crossing after a ring reset).

Release 1.4
-----------

Release 1.4 of Orthosie-SDN is tagged ``v1.4``. It is the current base of the
1200 MHz grade: release 1.3 with spare cells at both levels and the revision
bits of both ``ID`` registers driven by tie cells, so that a later functional
fix can be made in the metal and via layers alone. Every port, register,
reset value, latency, output, port budget and ``ID`` value is release 1.3's,
and the ``ID`` registers read revision 1, so software cannot tell it from
release 1.3. The outlines, pins, partition placements and orientations and
power grid are release 1.3's, and so are every limit and margin: ``clk`` at
833 ps, at least 10 ps of setup and 8 ps of hold at the partition's own
sign-off.

What it adds:

- Revision cells (``eco/revision.patch``, applied after the patches of
  releases 1.1 and 1.2): a tie-high and a tie-low cell for each of the bits
  ``[7:4]`` of both ``ID`` registers, one of them wired to the read mux.
- Spare groups of 16 cells (two NAND2, two NOR2, two inverters, AO21, OA21,
  XOR2, AO22 as the multiplexer, BUFx2, BUFx4, a clock gate, two scan flops
  and a tie cell), 35 in the partition and 16 in the top, all named
  ``spare_*``. Each clock gate takes ``clk`` with its enables tied low, so its
  two flops get no edge. The spare flops are on no scan chain.

Sign-off verdicts of the closure run final-6 (one ``make signoff`` call from a
clean checkout of commit aa19445) and of the release runs on its build
(``--release``, each with its own output folder):

.. list-table::
   :header-rows: 1

   * - level
     - final-6
     - release run
   * - ``sdn_plane-spare``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``sdn_top-spare``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna,
       rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (final-5)
     - release 1.4 (final-6)
   * - partition setup and hold slack
     - +12.8 ps, +11.8 ps
     - +17.7 ps, +11.5 ps (margins 10 and 8 ps)
   * - top setup and hold slack
     - +20.2 ps, +13.7 ps
     - +34.6 ps, +8.6 ps
   * - flat timing, whole design, setup and hold
     - +10.8 ps, +11.9 ps
     - +15.6 ps, +12.0 ps
   * - power on the workload, partition and block
     - 26.19 mW, 108.64 mW
     - 26.61 mW, 110.56 mW (goals 28.0 and 116.3 mW)
   * - partition cell area and utilization
     - 5,278.8 um2, 55.1%
     - 5,367.1 um2, 55.6% (at most 56%)
   * - SLVT share, partition and top
     - 21.6%, 5.6%
     - 18.8%, 5.8%
   * - spare groups and reach, partition and top
     - none
     - 35 groups within 18.55 um, 16 groups within 127.90 um

Power figures are estimates on typical-only SRAM views. Release 1.3 keeps its
configurations: on final-6's build it was rebuilt equal to its recorded
content (``make release-1.3-check``), and ``sdn_plane-1200`` and
``sdn_top-1200`` gave SIGNOFF PASS again (29 and 30 passed).

How a metal-only fix uses the spares, which layers it may change and how the
revision bits are turned is in ``doc/integration.rst`` (Metal-only fixes on
release 1.4).

What is not checked, and open items:

- Four mutants survive release 1.4's mutant checks: 3 and 7 in the
  partition, 14 and 93 in the top. Each has cases of its own in the bench,
  none of which catches it, and ``runs/bench-1.4.rst`` says why the interface
  cannot reach each. The top's survivors 6 and 90 of releases 1.1 to 1.3 are
  caught.
- The top's repeaters in the port band on the north edge are up to 127.9 um
  from a spare group, so a fix there needs new base layers.
- Nothing is changed in metal yet: the frozen check of the base layers, which
  a later release runs against release 1.4's routed layouts, is not run here.
- In the rtl checks, 553 of 18,364 compare points of the partition and 32 of
  8,627 of the top rest on 20,000 random cycles rather than a proof.
- DRC runs on sampled windows (36 of 169 and 188 of 936), the SRAM views are
  typical only, and the SRAM GDS cells are empty, as in release 1.3.

Release 1.3
-----------

Release 1.3 of Orthosie-SDN is tagged ``v1.3``. It is a second speed grade of
release 1.2, for ``clk`` at 833 ps (1200 MHz): release 1.2's RTL, bench,
registers, pins, latency and workload, built again from synthesis at both
levels with the grade's own constraints (``constraints/*-1200.*.sdc``), in
release 1.2's outlines, pins, partition placements and orientations and power
grid. Software cannot tell it from release 1.2, and it drops into the same
place in the SoC. Release 1.2 stays the 1100 MHz part; both are built by
``make signoff`` and keep their configurations.

How it closes 833 ps. A synthesis and placement trial (``runs/grade-1.rst``)
reported the worst slack of each class of paths before the first layout of
record. Synthesis at the grade's period with the longer search and a leakage
price of 0.1, so that SLVT serves the late paths within the cap, release
1.0's placement and repair, and an ECO stage after routing that gives the
cells of the last missing paths their SLVT twin without moving a wire close
every class. No pipeline register was added and no count of cycles changed.
Each SRAM's clock gate, which release 1.2's RTL adds, is left to the tree
builder as a gated branch, as the ICGx5 SLVT cell at the SRAM's clock pin.
The partition keeps 282 ps behind each link, credit, reset and scan pin and
the top takes 524 ps; ``scan_en`` keeps 482 ps and the top takes 324 ps.

Sign-off verdicts of the closure run final-5 (one ``make signoff`` call from a
clean checkout of commit e72c128) and of the release runs on its build
(``--release``, each with its own output folder):

.. list-table::
   :header-rows: 1

   * - level
     - final-5
     - release run
   * - ``sdn_plane-1200``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - ``sdn_top-1200``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna,
       rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (final-4)
     - release 1.3 (final-5)
   * - ``clk`` period
     - 909 ps
     - 833 ps
   * - partition setup and hold slack
     - +29.0 ps, +9.8 ps
     - +12.8 ps, +11.8 ps (margins 10 and 8 ps)
   * - top setup and hold slack
     - +60.1 ps, +5.9 ps
     - +20.2 ps, +13.7 ps
   * - flat timing, whole design, setup and hold (``func``)
     - +20.7 ps, +5.1 ps
     - +10.8 ps, +11.9 ps
   * - power on the workload, partition and block
     - 25.30 mW, 104.8 mW
     - 26.19 mW, 108.6 mW (goals at most 28.0 and 116.3)
   * - static drop (partition, top)
     - 0.068%, 0.20%
     - 0.064%, 0.20%
   * - SLVT share (partition, top)
     - 13.9%, 3.5%
     - 21.6%, 5.6%
   * - partition utilization, final
     - 55.5%
     - 55.1%
   * - sign-off cell area (partition, top)
     - 5,343.2 um2, 1,755.3 um2
     - 5,278.8 um2, 1,845.6 um2
   * - whole-design ``clk`` skew, slow and fast
     - 34.0 ps, 27.5 ps
     - 22.9 ps, 21.1 ps

Every power figure rests on typical-only SRAM views and is an estimate. The
grade's power is measured with the workload run at 0.833 ns (``[power]
workload`` of its configurations), since its design files keep release 1.2's
bench clock of 0.909 ns.

Every own check passed on the grade in final-5, and each failed on its broken
input: floorplan with the chain-clock rule, targets, flat timing at all four placements in both modes and corners, clock trees, latency (5 and 6 cycles at all four partitions), four-state reset and scan shift (36 chains, 26,724 scan cells). ``release-1.0-check``, ``release-1.1-check`` and the new
``release-1.2-check`` found all three rebuilt releases equal to their
recorded content. On final-5's build, release 1.2's two configurations gave
SIGNOFF PASS again (``runs/final-5.rst``). ``make handoff`` builds the grade's
views; ``HANDOFF_RELEASE=1.2``, ``1.1`` and ``1.0`` build the earlier
releases'. On final-5's build the hand-off check passed on the grade's views (456
slacks within +5 and -15 ps of flat timing, 16 flat log figures reproduced),
and its broken run failed as it must. The integration notes, the bus plan,
the worst-path list and the layout pictures were regenerated from final-5 and
say what differs from release 1.2.

Not checked or not met in release 1.3, beyond what the earlier releases list:

- Power, drop and every SRAM path are estimates on typical-only SRAM views,
  as before; the grade's block power of 108.6 mW is 3.8 mW above release
  1.2's.
- The class report of the trial times the paths itself from the sign-off
  run's extraction and reads the partition's worst path 7 to 9 ps below
  sign-off's figure; sign-off's figures are the ones that are judged.
- The grade's ECO stage changes cells' threshold voltage only; the partition
  needed no swap in final-5 and the top 48 (``build/grade/sdn_*/eco.log``).
- The same six mutants survive as in release 1.2 (two in the partition, four
  in the top), since the RTL and bench are release 1.2's.
- DRC runs on a sample of windows, as before (36 of 169 in the partition, 188
  of 936 in the top).

Release 1.2
-----------

Release 1.2 of Orthosie-SDN is tagged ``v1.2``. It lowers the power of the
block on the sustained workload and changes nothing else: function, ports,
registers, outlines, pins, latencies and every target are release 1.1's, and
the ``ID`` registers still read revision 1. Each of the seven SRAMs of a
partition is now clocked through a clock gate of its own, enabled by the
SRAM's ``ce`` and opened by ``scan_en`` in scan shift, so an SRAM draws clock
energy only in the cycles that access it.

Release 1.2 is built as an ECO on release 1.1's routed databases
(``runs/eco-2.rst``). ``make signoff`` rebuilds release 1.0 and release 1.1,
checks both against their recorded content, applies the patch
``eco/sram_clock_gates.patch`` after release 1.1's patches to a copy of its
own, and edits the partition: each gate takes the place of its SRAM's clock
buffer on the same leaf net of the register tree. The partition's ECO adds 7
cells, removes 7, resizes none and reroutes 27 nets. The top's cells and wires
are release 1.1's; the top is finished again with the 1.2 partition's GDS,
abstract and timing views. The partition's abstract equals release 1.1's byte
for byte.

Power on the workload at the typical corner, in mW (sign-off's power check,
final-3 and final-4):

.. list-table::
   :header-rows: 1

   * - class
     - ``sdn_plane``, 1.1
     - ``sdn_plane``, 1.2
     - ``sdn_top``, 1.1
     - ``sdn_top``, 1.2
   * - total (``power_mw``)
     - 40.01
     - 25.30
     - 163.64
     - 104.81
   * - internal
     - 27.60
     - 12.96
     - 2.648
     - 2.648
   * - switching
     - 3.94
     - 3.87
     - 0.942
     - 0.942
   * - leakage
     - 0.973
     - 0.973
     - 0.009
     - 0.009
   * - clock
     - 2.32
     - 2.25
     - 1.272
     - 1.272
   * - sequential
     - 4.94
     - 4.94
     - 1.905
     - 1.905
   * - combinational
     - 3.61
     - 3.61
     - 0.422
     - 0.422
   * - macro (SRAMs or partitions)
     - 29.15
     - 14.51
     - 160.04
     - 101.21

Every power figure rests on the SRAM views, which are typical-only models that
charge a fixed energy on every clock edge that reaches the macro, so each is
an estimate. Most of the saving comes from those views' clock energy.

The design is signed off. One ``make signoff`` call from a clean checkout of
commit f40565b (the closure run final-4, ``runs/final-4.rst``) gave the whole
sign-off runs below; the release runs, ``signoff run ... --release`` with
folders of their own, ran on final-4's build afterwards
(``runs/release-1.2-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - whole sign-off run
     - release run
   * - ``sdn_plane-power``
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
     - SIGNOFF PASS, 30 passed (record 17 of 17); not applicable: antenna,
       rebuilt, levels, faults
   * - ``sdn_top-power``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
     - SIGNOFF PASS, 31 passed (record 17 of 17); not applicable: antenna,
       rebuilt, faults

Every own check passed on the 1.2 design in the closure run, and each failed
on its broken input: floorplan with the chain-clock rule, targets, flat timing
at all four placements, clock trees, latency (5 and 6 cycles at all four
partitions), four-state reset and scan shift (36 chains).
``release-1.0-check`` and ``release-1.1-check`` found both rebuilt releases
equal to their recorded content. The SRAM clock arrival report
(``power-arrivals``) failed, as listed below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (final-3)
     - release 1.2 (final-4)
   * - partition setup and hold slack
     - +28.3 ps, +9.9 ps
     - +29.0 ps, +9.8 ps
   * - top setup and hold slack
     - +60.1 ps, +5.9 ps
     - +60.1 ps, +5.9 ps
   * - flat timing, whole design, setup and hold
     - +19.8 ps, +5.3 ps
     - +20.7 ps, +5.1 ps
   * - whole-design ``clk`` skew, slow and fast
     - 28.8 ps, 24.3 ps
     - 34.0 ps, 27.5 ps
   * - static drop (partition, top)
     - 0.19%, 0.31%
     - 0.068%, 0.20%
   * - SLVT share (partition, top)
     - 13.9%, 3.5%
     - 13.9%, 3.5%
   * - cells final, without taps, fill and decap (partition, top)
     - 35,057, 10,535
     - 35,057, 10,535
   * - partition utilization, final
     - 55.5%
     - 55.5%

Releases 1.0 and 1.1 keep their configurations. ``make signoff-1.0`` and
``make signoff-1.1`` run their sign-off and own checks, and on final-4's build
all four configurations of releases 1.0 and 1.1 gave SIGNOFF PASS, each
partition's run finished before its top's started. ``make handoff`` builds the
views of release 1.2, with the same files as before; ``make
HANDOFF_RELEASE=1.1 handoff`` and ``HANDOFF_RELEASE=1.0`` build the earlier
releases'. On final-4's build the hand-off check passed on the 1.2 views (456
slacks within +5 and -15 ps of flat timing, 16 flat log figures reproduced),
and its broken run failed as it must. The partition's abstract in the hand-off
is release 1.1's byte for byte; its timing views are new. The integration
notes and the bus plan were regenerated from final-4 and say what moved.

Not checked or not met in release 1.2, beyond what releases 1.0 and 1.1 list:

- The clocks of the two forward transpose SRAMs arrive 8.4 and 7.7 ps later
  than in release 1.1 at the fast corner (5.6 and 5.0 ps at the slow one),
  over the plan's 5 ps. Their paths keep positive slack: hold into them is
  +22.3 and +27.3 ps with the router's extraction, 8.3 and 7.7 ps less than in
  release 1.1 (eco-2, ``make power-sram-paths``, on the layout that final-4
  rebuilt byte for byte). The item stands in ``signoff/pending``.
- 159 register clock pins on the leaf nets that carry the gates moved by 2 to
  5.6 ps (final-4, ``make power-arrivals``), and sign-off's clock skew at
  the partition rose from 24.1 to 28.6 ps, while its mean register clock
  arrival moved by 0.1 ps (the ``sdn_plane-eco`` and ``sdn_plane-power`` runs
  on final-4's build).
- The gates are written into the routed netlist by script, not taken from a
  synthesis of the patched RTL. Sign-off's rtl check proves the layout against
  the patched RTL, and its equiv check against the ECO's netlist.
- The router's power recovery was tried and left out: it gave up 8 ps of
  setup slack for 157 smaller cells.
- The saving depends on the workload: about half its cycles load
  configuration, when the transposes are idle. While tiles stream, the
  transposes are enabled in 92% of the cycles (``runs/power-1.rst``).

Release 1.1
-----------

Release 1.1 of Orthosie-SDN is tagged ``v1.1``. It adds a programmable gain
floor to each plane: the partition register ``GAIN_FLOOR`` (address 0x04),
applied as ``G' = max(G, GAIN_FLOOR)`` on every bin, written in load mode only
and read back through ``FETCH`` bit 7, and a revision field in both ``ID``
registers (top 0x5D4E10, partition 0x5D5010 + ``part_id``). The Orthosie-SDN
interface specification gives the register, its readback, the load-mode
procedure and every case in which a floor write meets another request. A
floor of 0 gives release 1.0's output for every input. The gain stage is one
cycle longer, and the pins, outlines, bus stations and the 5- and 6-cycle bus
latencies are those of release 1.0.

Release 1.1 is built as an ECO on release 1.0's routed databases, not by a new
synthesis and layout. ``make signoff`` rebuilds release 1.0 from its frozen
RTL, constraints and scripts, checks that the rebuilt routed DEF and GDS of
both levels equal the recorded content, applies the RTL and bench patches in
``eco/`` to a copy, and edits both routed databases (``runs/eco-1.rst``). The
partition's ECO adds 454 cells, removes 36, resizes 10 and reroutes 989 nets
(targets 600 cells and 1,500 nets). The top's adds 4 cells, removes 2 and
reroutes 21 nets (targets 50 and 200). Every cell that the ECO leaves
unchanged keeps its place, which sign-off's frozen check holds at both
levels.

The design is signed off. One ``make signoff`` call from a clean checkout of
3ec705d (the closure run final-3, ``runs/final-3.rst``) gave:

.. list-table::
   :header-rows: 1

   * - level
     - whole sign-off run
     - release run
   * - ``sdn_plane-eco``
     - SIGNOFF PASS, 29 checks passed; not applicable: antenna, rebuilt,
       levels, faults, record
     - SIGNOFF PASS with the release bars, 30 checks passed; not applicable:
       antenna, rebuilt, levels, faults
   * - ``sdn_top-eco``
     - SIGNOFF PASS, 30 checks passed; not applicable: antenna, rebuilt,
       faults, record
     - SIGNOFF PASS with the release bars, 31 checks passed; not applicable:
       antenna, rebuilt, faults

The release runs (``signoff run signoff/NAME.toml --release``) were made on
the closure run's build, in the same checkout, with ``runs/signoff.csv`` as
the closure run recorded it. They ran side by side with the closure run's
last own checks and took about 29 and 39 minutes. Their lines are in
``runs/release-1.1-signoff.txt``. Every own check passed on the ECO'd design
in the closure run, and each failed on its broken input:
``eco-check-floorplan-final`` (with the chain-clock rule), ``eco-check-targets``,
``eco-flat-timing``, ``eco-clock-check``, ``eco-latency`` (5 and 6 cycles at all
four partitions), ``eco-reset-check`` and ``eco-scan-shift`` (36 chains at the
lengths that the ECO wrote). ``release-1.0-check`` found the rebuilt release
1.0 equal to the recorded content.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdn_plane``, 1.0 and 1.1
     - ``sdn_top``, 1.0 and 1.1
   * - setup slack at SS, hold slack at FF (sign-off)
     - +21.5 / +12.0 ps, +28.3 / +9.9 ps
     - +60.1 / +5.9 ps, +60.1 / +5.9 ps
   * - flat timing of the whole design, setup and hold
     - (flat timing covers both levels)
     - +16.8 / +5.8 ps, +19.8 / +5.3 ps
   * - power on the workload at TT, static drop
     - 39.88 mW, 0.19%; 40.01 mW, 0.19%
     - 163.0 mW, 0.31%; 163.6 mW, 0.31%

Release 1.0's configurations and ``make signoff-1.0`` stay, and make still
builds release 1.0's databases, which ``make release-1.0-check`` holds to the
recorded content. ``make handoff`` builds the views of release 1.1 from the
ECO'd databases, with the same files as release 1.0's, and ``make
HANDOFF_RELEASE=1.0 handoff`` those of release 1.0. On final-3's build the
hand-off check passed (456 port slacks of the top's slow view within +5 and
-15 ps of flat timing) and failed on its broken inputs. The pins, outlines and
buses are unchanged, and ``doc/integration.rst`` and ``doc/bus_plan.rst`` give
the figures of final-3.

Not checked in release 1.1, beyond what release 1.0 lists:

- The ECO finds its changed logic by random simulation of the routed netlist
  against the patched synthesis. That is not a proof; sign-off's equiv check
  proves the layout against the ECO's new netlist and its rtl check against
  the patched RTL. The project's own equivalence check of the ECO's netlist
  against the patched RTL ran out of its time budget and is not part of the
  flow.
- The ECO's repair added buffers on a few release 1.0 paths, which it may do,
  since it holds only release 1.0's cells (``runs/final-3.rst``).
- Which partitions enter load mode after a ``LOAD`` sent with the input
  flowing is printed by the bench, not compared. The outcome that the
  specification states, that nothing is lost, is checked.
- Four mutants survive at the top (6, 14 and 90 of release 1.0, and 93, a
  scale station's next valid inverted, which changes the output only when two
  scale words wait in the north-west partition, which no run reached), and two
  in the partition (release 1.0's 3 and 6). ``runs/bench-1.1.rst`` gives the
  analysis.
- The bench's ring test still names address 0x04 among the partition's
  undefined addresses. It only reads there, and the write-only ``GAIN_FLOOR``
  reads 0, so the check holds, but the label is out of date.

Release 1.0
-----------

Release 1.0 of Orthosie-SDN is tagged ``v1.0``. Its design is that of commit
1e73494: the RTL of commit 780cf1d, the constraints, the flow scripts and the
frozen outline. Later commits up to the tag add documents, run records and
report scripts, and change no file that a layout stage or a sign-off check
reads.

The design is signed off. One ``make signoff`` call from a clean checkout of
1e73494 (the closure run final-2, ``runs/final-2.rst``) rebuilt both levels to
GDS and gave:

.. list-table::
   :header-rows: 1

   * - level
     - whole sign-off run
     - release run
   * - ``sdn_plane``
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
     - SIGNOFF PASS with the release bars, 29 checks passed; not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``sdn_top``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, faults, record
     - SIGNOFF PASS with the release bars, 30 checks passed; not applicable:
       frozen, antenna, rebuilt, faults

The release runs (``signoff run signoff/NAME.toml --release``) were made on
the closure run's build, in the same checkout, after the whole runs had
passed, with ``runs/signoff.csv`` as the closure run recorded it, and took 29
and 28 minutes. Their lines are in ``runs/release-1.0-signoff.txt``. The
release bars fail any open item, and ``signoff/pending`` is empty. Every own check
passed in the closure run: ``check-floorplan-final``, ``check-targets``,
``flat-timing``, ``clock-check``, ``latency`` (5 and 6 cycles at all four
partitions), ``reset-check`` and ``scan-shift``, and each failed on its broken
input.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdn_plane``
     - ``sdn_top``
   * - setup slack at SS, hold slack at FF (sign-off)
     - +21.5 ps, +12.0 ps
     - +60.1 ps, +5.9 ps
   * - cells at synthesis, final without taps, fill and decap
     - 31,271, 34,639
     - 7,973, 10,533
   * - die area
     - 15,641 um2 (124.848 x 125.28 um)
     - 92,386 um2 (359.424 x 257.04 um, notch 89.856 x 86.4 um)
   * - power on the workload at TT, static drop
     - 39.88 mW, 0.19%
     - 163.0 mW with the four partitions, 0.31%

Flat timing of the top with the four partitions and their extracted wires
gave +16.8 ps of setup and +5.8 ps of hold slack over the whole design.

Delivered
---------

The repository holds the RTL and its testbench, the reference model and the
generated bench cases, the constraints by level and mode, the synthesis,
scan, floorplan, power grid, placement, clock tree, routing and finish
scripts, the sign-off configurations, the documents and the run records.
``make handoff`` builds the hand-off views from the final databases: GDS of
both levels (the top with the partitions merged), LEF of both levels, Liberty
of both levels at the slow, typical and fast corners, the final netlists,
SPEF of both levels, SDC of both levels and both modes written with plain
numbers, the partition's port budgets as SDC, and a manifest with sizes and
checksums. The notes for placing the block are in ``doc/integration.rst``, and
the bus plan is in ``doc/bus_plan.rst``.

Not checked, or estimates
-------------------------

- The SRAM views are typical only. Every timing, power and drop figure that
  involves an SRAM is an estimate, and ``doc/integration.rst`` gives the SRAM
  read time at which each SRAM path group would fail.
- The SRAM GDS cells are empty, so DRC and LVS treat the SRAMs as black boxes.
- DRC is sampled by the sign-off command: 36 of 169 windows in the partition
  and 188 of 936 in the top.
- No scan test patterns are generated. Scan is checked by shifting every chain
  in simulation.
- Five mutants survive the sign-off mutant checks (``runs/mutants-final-2.rst``).
  One is proved to change no output, three are argued unreachable, and one, a
  commit taken one cycle late at the top, has no bench run that catches it
  through the ports.
- The ring's arming rule leaves one case undefined (an idle input before, but
  not in, a station's last reset cycle). It is specified as such and checked
  in the model only.
- The design has not been fabricated, and no figure here comes from silicon.

Release 1.0 erratum
-------------------

The release 1.0 specification did not say that load mode needs a stopped
input. The design is unchanged, and the interface specification now gives the
control hub's procedure and the outcome of the case that it avoids (Orthosie-SDN
interface, section Loading the profile and the floor).

To load the profile of a running block, write ``CONTROL`` = 0 and ``COMMIT`` at
the top, wait until the top's ``FETCHED`` shows ``input stopped``, and write
``LOAD`` = 1. Wait until every partition reports load mode, write the profile,
write ``LOAD`` = 0, and write ``CONTROL`` = 1 and ``COMMIT``.

A ``LOAD`` broadcast sent while the input flows reaches the partitions one ring
cycle apart, nw first and ne 15 ns later. If a tile boundary falls inside that
spread, the early partitions hold their input before the tile while the late
ones have started it. The top then stops for lack of credits, and the late
partitions wait inside the tile for samples that no longer come, and they never
enter load mode, because ``LOAD`` = 0 cancels their request. A broadcast ``PROFILE`` write in
that time is applied in some planes and refused in the others, which set their
sticky refused bit. No sample is lost, and streaming resumes after ``LOAD`` = 0.

Release 1.5 fixes this erratum for writes to station 7: station 0 refuses
every broadcast write while the input is not known to be stopped, so a
broadcast ``LOAD`` = 1 can no longer split the partitions. Two cases remain.
``LOAD`` = 1 written to stations 1 to 4 one at a time while the input flows
still has the outcome above, since the fix covers station 7 only. After a main
reset alone, ``CONTROL`` and ``FETCHED`` keep their values while the input
restarts, so a broadcast can still pass until the hub writes ``FETCH`` at
station 0 and reads ``FETCHED`` back.

Erratum of releases 1.0 to 1.5: the crossing after a ring reset
---------------------------------------------------------------

A ring reset withdraws a crossing request that the ``clk`` side has not
taken, while a commit already in the pending copy still becomes active at the
next tile boundary. In releases 1.0 to 1.5 that activation also completes
whatever crossing of station 0 stands one cycle later:

- A ``FETCH`` that the ``clk`` side takes one cycle after the activation
  comes back with the previous capture in ``FETCHED``, while its ``[0]`` = 1
  clears the sticky bits that it captured. A marker error can then be cleared
  without ever being reported.
- A ``COMMIT`` that the ``clk`` side takes in the cycle of the activation or
  one cycle after it ends its crossing at once, while its values still wait
  for the next tile boundary. A further ``COMMIT`` is then accepted and can
  replace them before any tile uses them.

The window is one ``clk`` cycle for a ``FETCH`` and two for a ``COMMIT``, once
for each withdrawn commit. The hub cannot see tile boundaries, so it cannot
avoid the window. Release 1.6 removes the erratum (Orthosie-SDN interface,
Changes in release 1.6).
