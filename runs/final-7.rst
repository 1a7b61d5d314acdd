Closure run of release 1.5, the load-mode fix in metal only
===========================================================

One ``make signoff`` call in a clean checkout of commit 5502302, with
``build/`` a link to an empty folder and ``THREADS=4``, rebuilt releases 1.0
to 1.4 and checked each against its recorded content, ran the benches of
releases 1.0 to 1.4, built release 1.5 (synthesis of the patched RTL and the
metal-only ECO stage on release 1.4's routed layouts of both levels), ran the
whole sign-off of both 1.5 levels, the partition first, and every own check
on release 1.5, in turn. It ran from 14:19 to 15:39 UTC on 2026-12-22 and
ended ``35 passed, 0 failed``. Both 1.5 levels gave SIGNOFF PASS, and the run
wrote their first figures into ``runs/signoff.csv``. The lines of the run are
in ``runs/final-7-signoff.txt``.

The rebuilt routed DEF and GDS of both levels of releases 1.0 to 1.4 equal
the content recorded in ``eco/release-1.0.sha256`` to
``eco/release-1.4.sha256`` (the last recorded from a build equal to final-6),
and a changed DEF fails each check. Release 1.4's layouts, from which the
ECO stage starts and against which the frozen check compares, are therefore
final-6's. The ECO stage changed the same nets, with the same spare cells and
the same changed-path slacks, as the trial (``runs/metal-1.rst``); the route
items by layer were counted in the trial and not again in final-7. The commits after 5502302 change
only documents and run records.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/sdn_plane-metal.toml``
     - SIGNOFF PASS sdn_plane-metal: 29 passed; not applicable: antenna,
       rebuilt, levels, faults, record (its first figures were written to
       ``runs/signoff.csv``)
   * - ``signoff/sdn_top-metal.toml``
     - SIGNOFF PASS sdn_top-metal: 30 passed; not applicable: antenna,
       rebuilt, faults, record (levels passed on the partition's run above)

Setup and hold of release 1.5 at sign-off: partition +17.0 ps and +11.5 ps
(margins 10 and 8 ps), top +34.6 ps and +8.7 ps. Power on the workload with
``clk`` at 0.833 ns, typical corner: partition 26.61 mW (goal at most 28.0),
block 110.56 mW (goal at most 116.3), estimates on typical-only SRAM views.
Equivalence against the resynthesized patched RTL passed at both levels (6 of
6 items each), and the rtl check (7 of 7) too.

The frozen check compared each level with release 1.4's routed DEF
(``build/spare/<level>/6_final.def``): base layers, pins, pin order and
outline unchanged, and V3 and M4 to M9 with their vias unchanged (16 of 16
items at both levels). The goals on cells passed: 0 added, 0 removed, 0
resized and 0 moved at both levels. Nets rerouted: 9 in the partition and 23
in the top. Only M1, V1, M2, V2 and M3 may change. The router was held to M2
and M3 for the new branches (``build/metal/<level>/finish.log``); in the
trial no wire was added or removed on M1 (``runs/metal-1.rst`` gives the
route items by layer).

The release runs (``--release``, each with its own output folder on the same
build, 16:00 to 16:38 UTC) gave SIGNOFF PASS sdn_plane-metal: 30 passed; not
applicable: antenna, rebuilt, levels, faults, and SIGNOFF PASS sdn_top-metal:
31 passed; not applicable: antenna, rebuilt, faults
(``runs/release-1.5-signoff.txt``).

Release 1.4's configurations on the same build
----------------------------------------------

After the closure run, on its build, release 1.4's configurations ran in
turn, the partition first (``make signoff-sdn_plane-spare``, 16:00 to 16:17
UTC, then ``make signoff-sdn_top-spare``, 16:17 to 16:38 UTC): SIGNOFF PASS
sdn_plane-spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record, and SIGNOFF PASS sdn_top-spare: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record. Release 1.4's class report and its
own checks with their broken runs then ran on the same build
(``scripts/run_steps.sh`` with ``spare-classes`` and the 17 steps of
``make signoff-1.4`` after its two sign-off runs): 18 passed, 0 failed. Its
figures below equal final-6's (``runs/final-6.rst``), as the checksums say
they must.

Release 1.4 against release 1.5
-------------------------------

Both columns are from final-7's build: release 1.4 from the runs of the
section above, release 1.5 from the closure run. Slacks are sign-off's; flat
timing and the clock check are the project's own checks (``make
spare-flat-timing`` and ``make metal-flat-timing``, and the same for the
clock check). Release 1.5 has no class report: its paths are release 1.4's
but for the changed ring paths below, which the ECO stage times. The table is
written by ``scripts/grade_table.py --old FINAL7_BUILD --new FINAL7_BUILD
--old-release 1.4 --new-release 1.5``; its generated part follows.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (final-7 build)
     - 1.5 (final-7)
   * - sdn_plane setup, func, SS
     - +17.7 ps
     - +17.0 ps
   * - sdn_plane setup, shift, SS
     - +188.2 ps
     - +188.2 ps
   * - sdn_plane setup, func, FF
     - +157.8 ps
     - +157.8 ps
   * - sdn_plane setup, shift, FF
     - +495.7 ps
     - +495.7 ps
   * - sdn_plane hold, func, FF
     - +11.5 ps
     - +11.5 ps
   * - sdn_plane hold, shift, FF
     - +11.5 ps
     - +11.5 ps
   * - sdn_plane hold, func, SS
     - +30.5 ps
     - +30.5 ps
   * - sdn_plane hold, shift, SS
     - +30.5 ps
     - +30.5 ps
   * - sdn_top setup, func, SS
     - +34.6 ps
     - +34.6 ps
   * - sdn_top setup, shift, SS
     - +442.4 ps
     - +442.4 ps
   * - sdn_top setup, func, FF
     - +184.9 ps
     - +184.8 ps
   * - sdn_top setup, shift, FF
     - +651.7 ps
     - +651.7 ps
   * - sdn_top hold, func, FF
     - +8.6 ps
     - +8.7 ps
   * - sdn_top hold, shift, FF
     - +8.6 ps
     - +8.7 ps
   * - sdn_top hold, func, SS
     - +37.6 ps
     - +39.7 ps
   * - sdn_top hold, shift, SS
     - +37.6 ps
     - +39.7 ps
   * - flat timing, whole design setup and hold, func slow
     - +15.6, +30.7 ps
     - +15.6, +30.7 ps
   * - flat timing, whole design setup and hold, func fast
     - +199.9, +12.0 ps
     - +199.6, +12.0 ps
   * - flat timing, whole design setup and hold, shift slow
     - +303.0, +39.2 ps
     - +303.0, +38.9 ps
   * - flat timing, whole design setup and hold, shift fast
     - +580.1, +13.2 ps
     - +580.1, +13.2 ps
   * - flat timing, worst setup across a partition edge, func slow
     - +57.0 ps (u_plane_sw, scan)
     - +57.3 ps (u_plane_sw, scan)
   * - flat timing verdict
     - FLAT PASS
     - FLAT PASS
   * - class sdn_plane all: setup, hold
     - +3.4, +7.6 ps
     - not reported
   * - class sdn_plane all_clk: setup, hold
     - +3.4, +7.6 ps
     - not reported
   * - class sdn_plane analysis_window: setup, hold
     - +25.6, +14.4 ps
     - not reported
   * - class sdn_plane gain: setup, hold
     - +19.9, +7.6 ps
     - not reported
   * - class sdn_plane pin_inputs: setup, hold
     - +16.6, +21.3 ps
     - not reported
   * - class sdn_plane pin_outputs: setup, hold
     - +77.9, +24.6 ps
     - not reported
   * - class sdn_plane synthesis_window: setup, hold
     - +37.4, +12.0 ps
     - not reported
   * - class sdn_plane twiddle_column_fft: setup, hold
     - +3.9, +13.0 ps
     - not reported
   * - class sdn_plane twiddle_inverse_column_fft: setup, hold
     - +6.7, +11.9 ps
     - not reported
   * - class sdn_plane twiddle_inverse_row_fft: setup, hold
     - +3.8, +12.0 ps
     - not reported
   * - class sdn_plane twiddle_row_fft: setup, hold
     - +3.4, +12.2 ps
     - not reported
   * - class sdn_top all: setup, hold
     - +29.9, +11.2 ps
     - not reported
   * - class sdn_top all_clk: setup, hold
     - +34.5, +11.2 ps
     - not reported
   * - class sdn_top in_data_to_credits: setup, hold
     - +41.6, +24.3 ps
     - not reported
   * - class sdn_top pin_inputs: setup, hold
     - +41.6, +11.2 ps
     - not reported
   * - class sdn_top scale: setup, hold
     - +34.5, +19.9 ps
     - not reported
   * - SLVT share, partition
     - 18.8% of 34694 cells
     - 18.8% of 34694 cells
   * - SLVT share, top
     - 5.8% of 11627 cells
     - 5.8% of 11627 cells
   * - partition utilization (own check, SRAMs and taps included)
     - 55.6%
     - 55.6%
   * - sdn_plane cells placed
     - 34694
     - 34694
   * - sdn_plane cell area
     - 5367.1 um2
     - 5367.1 um2
   * - sdn_plane utilization (sign-off)
     - 55.6%
     - 55.6%
   * - sdn_top cells placed
     - 11627
     - 11627
   * - sdn_top cell area
     - 1853.5 um2
     - 1853.5 um2
   * - sdn_top utilization (sign-off)
     - 70.9%
     - 70.9%
   * - sdn_plane power
     - 26.611 mW
     - 26.611 mW
   * - sdn_plane internal power
     - 13.877 mW
     - 13.877 mW
   * - sdn_plane switching power
     - 4.251 mW
     - 4.251 mW
   * - sdn_plane leakage power
     - 0.983 mW
     - 0.983 mW
   * - sdn_plane clock power
     - 2.815 mW
     - 2.815 mW
   * - sdn_plane sequential power
     - 5.218 mW
     - 5.219 mW
   * - sdn_plane combinational power
     - 3.826 mW
     - 3.826 mW
   * - sdn_plane macro power
     - 14.751 mW
     - 14.751 mW
   * - sdn_plane static drop
     - 0.075%
     - 0.075%
   * - sdn_top power
     - 110.562 mW
     - 110.563 mW
   * - sdn_top internal power
     - 3.042 mW
     - 3.042 mW
   * - sdn_top switching power
     - 1.064 mW
     - 1.064 mW
   * - sdn_top leakage power
     - 0.014 mW
     - 0.014 mW
   * - sdn_top clock power
     - 1.623 mW
     - 1.624 mW
   * - sdn_top sequential power
     - 2.084 mW
     - 2.084 mW
   * - sdn_top combinational power
     - 0.412 mW
     - 0.412 mW
   * - sdn_top macro power
     - 106.442 mW
     - 106.443 mW
   * - sdn_top static drop
     - 0.206%
     - 0.206%
   * - clk skew, whole design, slow
     - 27.0 ps (partition tree 22.8 ps)
     - 27.0 ps (partition tree 22.8 ps)
   * - clk skew, whole design, fast
     - 24.3 ps (partition tree 16.7 ps)
     - 24.3 ps (partition tree 16.7 ps)
   * - clock check verdict
     - CLOCKS PASS
     - CLOCKS PASS
   * - sdn_plane spare groups and reach
     - 35 groups, 18.55 um (SPARE CHECK PASS)
     - 35 groups, 18.55 um (SPARE CHECK PASS), 1 in use (g14), 34 whole
   * - sdn_top spare groups and reach
     - 16 groups, 127.90 um (SPARE CHECK PASS)
     - 16 groups, 127.90 um (SPARE CHECK PASS), 1 in use (ring0), 15 whole
   * - sdn_plane frozen check, cells added
     - not checked
     - 0
   * - sdn_plane frozen check, cells removed
     - not checked
     - 0
   * - sdn_plane frozen check, cells resized
     - not checked
     - 0
   * - sdn_plane frozen check, cells moved
     - not checked
     - 0
   * - sdn_plane frozen check, nets rerouted
     - not checked
     - 9
   * - sdn_top frozen check, cells added
     - not checked
     - 0
   * - sdn_top frozen check, cells removed
     - not checked
     - 0
   * - sdn_top frozen check, cells resized
     - not checked
     - 0
   * - sdn_top frozen check, cells moved
     - not checked
     - 0
   * - sdn_top frozen check, nets rerouted
     - not checked
     - 23

The largest change in the table is the top's slow-corner hold (+37.6 ps to
+39.7 ps); the partition's worst setup moved from +17.7 ps to +17.0 ps, and
every other slack figure by 0.3 ps or less. Which paths moved was not traced
beyond the changed ring paths below.

Changed ring paths
------------------

The ECO stage times the paths through the changed nets at each level in the
router's own timing on its extraction (``build/metal/<level>/metal_paths.rpt``),
slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - level
     - worst setup through a changed net
     - worst hold through a changed net
   * - ``sdn_plane``
     - +412.2 ps (ring_clk, ``u_ring.u_station.forward_data[3]``)
     - +50.3 ps (``u_ring.u_station.data_upper[11]``)
   * - ``sdn_top``
     - +1953.1 ps (ring_clk, ``u_ring.u_station.reply[4]``); +565.3 ps in
       the max-delay group into ``u_ring.fetched[1]``
     - +39.1 ps (``u_ring.strength[0][2]``, scan input)

These paths are in ``ring_clk`` (5.2 ns) and the crossing's max-delay group;
none is near the worst path of its level.

Spare groups
------------

.. list-table::
   :header-rows: 1

   * - level
     - groups in use
     - cells used
     - left
   * - ``sdn_plane``
     - g14
     - ``spare_g14_nor2_0`` (write bit and not refused)
     - 15 cells of g14; 34 groups whole
   * - ``sdn_top``
     - ring0
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
       ``inv_1``, ``mux`` (AO22), ``oa21``
     - 8 cells of ring0; 15 groups whole

Both levels' spare checks passed with the cells in use driving a load from
driven inputs, every other spare cell tied off (559 of 559 and 248 of 248)
and both revision wrappers wired for revision 2 (``make metal-spare-check``).

Own checks on release 1.5
-------------------------

Every own check and its broken run passed as it must: floorplan (final
levels and the chain rule), targets, flat timing at all four placements in
both modes and corners (FLAT PASS; whole design func slow +15.6 / +30.7 ps,
func fast +199.6 / +12.0 ps, shift slow +303.0 / +38.9 ps, shift fast +580.1 /
+13.2 ps), clock check (CLOCKS PASS, skew of ``clk`` 27.0 ps slow and 24.3 ps
fast), latency (input 5, output 6 at all four partitions), reset, scan shift
of all 36 chains, and the spare check. Each broken run failed.

After the run
-------------

On the same build: ``make handoff`` built release 1.5's views, and ``make
handoff-check`` gave HANDOFF CHECK PASS (456 slacks within +5 and -15 ps, 16
flat log figures reproduced); its broken run failed. ``make bus-plan``,
``make worst-paths`` and ``make integration-figures`` with ``RUN_NAME=final-7``
regenerated ``doc/bus_plan.rst``, ``runs/worst-paths.txt`` and the generated
tables of ``doc/integration.rst``; each broken run failed. ``make pictures``
and ``make metal-pictures`` wrote ``doc/sdn_plane_routed.png``,
``doc/sdn_top_routed.png``, ``doc/sdn_plane_metal.png`` and
``doc/sdn_top_metal.png``.

Not checked or open
-------------------

- Four mutants survive the 1.5 mutant checks, those of release 1.4: 3 and 7
  in the partition, 15 (release 1.4's 14) and 93 in the top
  (``runs/bench-1.4.rst``). No drawn mutant falls in the new logic, which was
  mutated by hand outside sign-off (``runs/bench-1.5.rst``).
- In the rtl checks, 557 of 18,364 compare points of the partition and 32 of
  8,627 of the top rest on 20,000 random cycles, as sign-off notes.
- DRC runs on 36 of 169 windows in the partition and 188 of 936 in the top.
- The SRAM views are typical only, and the SRAM GDS cells are empty.
- The cut of a net at a pin removes more than the pin's via where the pin
  needs it: the M2 patch and its V2, and the whole wire of an unloaded
  revision tie net, all on M1 to M3 (``runs/metal-1.rst``).
- Four of the top's new branches (the station-number bits) run 14 to 16 um to
  release 1.4's repeaters; their slack is in the table above.
