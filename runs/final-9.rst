Closure run of release 1.6, station 0's crossing after a ring reset
===================================================================

One ``make signoff`` call in a clean checkout of commit 67671fe, with
``build/`` a link to an empty folder and ``THREADS=4``, rebuilt releases 1.0
to 1.5 and checked each against its recorded content, ran the benches of
releases 1.0 to 1.5, built release 1.6 (synthesis of the patched top and
release 1.5's metal-only ECO stage with release 1.6's edits on release 1.5's
routed top), ran the whole sign-off of both 1.6 levels, the partition first,
and every own check on release 1.6, in turn. It ran from 05:09 to
08:20 UTC on 2026-12-23 and ended ``38 passed, 0 failed``. Both 1.6 levels gave
SIGNOFF PASS, and the run wrote their first figures into
``runs/signoff.csv``. The lines of the run are in
``runs/final-9-signoff.txt``. The run before it, final-8, stopped at the
partition's frozen table (``runs/final-8.rst``); commit 67671fe differs from
final-8's only in that table.

The rebuilt routed DEF and GDS of both levels of releases 1.0 to 1.5 equal
the content recorded in ``eco/release-1.0.sha256`` to
``eco/release-1.5.sha256``. The last was recorded from a development build of
release 1.5 whose release 1.4 passed its own check, so release 1.5's layouts
here are the ones that release 1.6 starts from and that the top's frozen
check compares against. Release 1.6's partition is release 1.5's file. The
top's ECO stage wired ``nor2_0`` of spare group scale0 (6.4 um from the done's
AND gate) and routed two branches and one new net on M2 and M3, with 0
router and 0 antenna violations (``build/fix/sdn_top/finish.log``). The
commits after 67671fe change only documents and run records.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/sdn_plane-fix.toml``
     - SIGNOFF PASS sdn_plane-fix: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``signoff/sdn_top-fix.toml``
     - SIGNOFF PASS sdn_top-fix: 30 passed; not applicable: antenna, rebuilt,
       faults, record (levels passed on the partition's run above)

Setup and hold at sign-off: partition +17.0 ps and +11.5 ps (margins 10 and
8 ps), top +34.6 ps and +8.7 ps. Power on the workload with ``clk`` at 0.833
ns, typical corner: partition 26.61 mW (goal at most 28.0), block 110.56 mW
(goal at most 116.3), estimates on typical-only SRAM views. The top's
equivalence with the resynthesized patched top passed (6 of 6 items), and its
rtl check (7 of 7) too.

The top's frozen check compared it with release 1.5's routed DEF
(``build/metal/sdn_top/6_final.def``): base layers, pins, pin order and
outline unchanged, and V3 and M4 to M9 with their vias unchanged (16 of 16
items). The goals on cells passed: 0 added, 0 removed, 0 resized and 0 moved.
Nets rerouted: 5. The partition has no frozen table, since its layout is
release 1.5's file, which ``make release-1.5-check`` passed in the same run.

Mutants: partition 28 of 30 (3 equivalent) and 20 of 20 in control logic, top
29 of 30 (1 equivalent, 1 set aside) and 19 of 20, survivors 3 and 7
(partition) and 15 and 93 (top), release 1.5's. Coverage 100% of lines,
branches 271 of 273 and 366 of 368. In the rtl checks 557 of 18,364 compare
points of the partition and 32 of 8,627 of the top rest on random cycles.

Release runs and hand-off
-------------------------

The release runs (``--release``, each with its own output folder) ran on
final-9's build after its sign-off runs, side by side with its own checks:
SIGNOFF PASS sdn_plane-fix: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults (07:28 to 08:06 UTC), and SIGNOFF PASS sdn_top-fix:
31 passed; not applicable: antenna, rebuilt, faults (07:28 to 08:13 UTC)
(``runs/release-1.6-signoff.txt``).

``make handoff`` ran on the development build, whose release 1.6 top (DEF and
GDS) has the same SHA-256 as final-9's and whose release 1.5 layouts passed
``make release-1.5-check``: HANDOFF CHECK PASS (456 slacks within +5 and -15
ps, 16 flat log figures reproduced), and ``make handoff-check-broken`` failed
the changed views, the read-back and the manifest, as it must.

Release 1.5 against release 1.6
-------------------------------

Release 1.5's figures are final-7's (``runs/final-7.rst``). Release 1.5's
configurations were not run again on final-9's build; its layouts there
equal its recorded content. The 1.6 column is the second column of
``scripts/grade_table.py --old FINAL9_BUILD --new FINAL9_BUILD --old-release
1.6 --new-release 1.6``. Release 1.5's frozen figures are against release
1.4, and release 1.6's against release 1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (final-7)
     - 1.6 (final-9)
   * - sdn_plane setup, func, SS
     - +17.0 ps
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
     - +184.8 ps
     - +184.8 ps
   * - sdn_top setup, shift, FF
     - +651.7 ps
     - +651.7 ps
   * - sdn_top hold, func, FF
     - +8.7 ps
     - +8.7 ps
   * - sdn_top hold, shift, FF
     - +8.7 ps
     - +8.7 ps
   * - sdn_top hold, func, SS
     - +39.7 ps
     - +39.7 ps
   * - sdn_top hold, shift, SS
     - +39.7 ps
     - +39.7 ps
   * - flat timing, whole design setup and hold, func slow
     - +15.6, +30.7 ps
     - +15.6, +30.7 ps
   * - flat timing, whole design setup and hold, func fast
     - +199.6, +12.0 ps
     - +199.6, +12.0 ps
   * - flat timing, whole design setup and hold, shift slow
     - +303.0, +38.9 ps
     - +303.0, +38.9 ps
   * - flat timing, whole design setup and hold, shift fast
     - +580.1, +13.2 ps
     - +580.1, +13.2 ps
   * - flat timing, worst setup across a partition edge, func slow
     - +57.3 ps (u_plane_sw, scan)
     - +57.3 ps (u_plane_sw, scan)
   * - flat timing verdict
     - FLAT PASS
     - FLAT PASS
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
     - 5.219 mW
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
     - 110.563 mW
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
     - 1.624 mW
     - 1.624 mW
   * - sdn_top sequential power
     - 2.084 mW
     - 2.084 mW
   * - sdn_top combinational power
     - 0.412 mW
     - 0.412 mW
   * - sdn_top macro power
     - 106.443 mW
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
     - 35 groups, 18.55 um (SPARE CHECK PASS), 1 in use (g14), 34 whole
     - 35 groups, 18.55 um (SPARE CHECK PASS), 1 in use (g14), 34 whole
   * - sdn_top spare groups and reach
     - 16 groups, 127.90 um (SPARE CHECK PASS), 1 in use (ring0), 15 whole
     - 16 groups, 127.90 um (SPARE CHECK PASS), 2 in use (ring0 scale0), 14 whole
   * - sdn_top frozen check, cells added
     - 0
     - 0
   * - sdn_top frozen check, cells removed
     - 0
     - 0
   * - sdn_top frozen check, cells resized
     - 0
     - 0
   * - sdn_top frozen check, cells moved
     - 0
     - 0
   * - sdn_top frozen check, nets rerouted
     - 23
     - 5

Not run or not checked
----------------------

- Release 1.5's sign-off and own checks on final-9's build (its checksums
  passed).
- The bus plan, the worst-path list and the generated tables of the
  integration notes were not generated again from final-9. They are from
  final-7, and release 1.6 changes none of the paths or nets that they list.
- One hand mutant of release 1.6's mend survives the bench
  (``runs/bench-1.6.rst``).
