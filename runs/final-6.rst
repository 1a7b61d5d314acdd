Closure run of release 1.4, spare cells on the 1200 MHz grade
==============================================================

One ``make signoff`` call in a clean checkout of commit aa19445, with
``build/`` a link to an empty folder and ``THREADS=4``, rebuilt release 1.0's
levels, release 1.1 on them, release 1.2 on release 1.1 and release 1.3 (the
1200 MHz grade) from synthesis, checked all four against their recorded
content, ran the benches of releases 1.0 to 1.3, built release 1.4 from
synthesis to GDS at both levels, ran the whole sign-off of both 1.4 levels,
the partition first, the class report and every own check on release 1.4, in
turn. It ran from 00:02 to 02:21 UTC on 2026-12-22 and ended ``33 passed, 0 failed``.
Both 1.4 levels gave SIGNOFF PASS, and the run wrote their first figures into
``runs/signoff.csv``. The lines of the run are in ``runs/final-6-signoff.txt``.

The rebuilt routed DEF and GDS of both levels of releases 1.0 to 1.3 equal
the content recorded in ``eco/release-1.0.sha256`` to
``eco/release-1.3.sha256`` (the last recorded from final-5's build), and a
changed DEF fails each check. Release 1.4's routed DEF and GDS of both levels
equal those of the development build on which the trial
(``runs/spare-1.rst``) was made.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/sdn_plane-spare.toml``
     - SIGNOFF PASS sdn_plane-spare: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record (its first figures were
       written to ``runs/signoff.csv``)
   * - ``signoff/sdn_top-spare.toml``
     - SIGNOFF PASS sdn_top-spare: 29 passed; not applicable: frozen,
       antenna, rebuilt, faults, record (levels passed on the partition's run
       above)

Setup and hold of release 1.4 at sign-off: partition +17.7 ps and +11.5 ps
(margins 10 and 8 ps), top +34.6 ps and +8.6 ps. Power on the workload with
``clk`` at 0.833 ns, typical corner: partition 26.61 mW (goal at most 28.0),
block 110.56 mW (goal at most 116.3), estimates on typical-only SRAM views.
The spare groups, their clock gates and the revision cells raised no item in
the structure, equivalence, rtl, clocks or crossings checks, and no
allowance is listed for them.

The release runs (``--release``, each with its own output folder on the same
build) gave SIGNOFF PASS sdn_plane-spare: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, and SIGNOFF PASS sdn_top-spare: 30 passed;
not applicable: frozen, antenna, rebuilt, faults (``runs/release-1.4-signoff.txt``).

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of final-5, release 1.4's those of final-6.
Slacks are sign-off's; flat timing and the clock check are the project's own
checks (``make grade-flat-timing`` and ``make spare-flat-timing``, and the
same for the clock check); the classes are the class report of the trials
(``scripts/grade_classes.tcl``, ``make grade-classes`` and ``make
spare-classes``), which reads the sign-off run's extraction but times the
paths itself, and reads the partition's worst path below sign-off on both
releases (release 1.3: +5.8 ps against +12.8 ps; release 1.4: +3.4 ps
against +17.7 ps). Sign-off's figures are the ones that are judged. The table
is written by ``scripts/grade_table.py --old FINAL5_BUILD --new FINAL6_BUILD
--old-release 1.3 --new-release 1.4``; its generated part follows.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - sdn_plane setup, func, SS
     - +12.8 ps
     - +17.7 ps
   * - sdn_plane setup, shift, SS
     - +174.1 ps
     - +188.2 ps
   * - sdn_plane setup, func, FF
     - +159.4 ps
     - +157.8 ps
   * - sdn_plane setup, shift, FF
     - +493.8 ps
     - +495.7 ps
   * - sdn_plane hold, func, FF
     - +11.8 ps
     - +11.5 ps
   * - sdn_plane hold, shift, FF
     - +11.8 ps
     - +11.5 ps
   * - sdn_plane hold, func, SS
     - +27.4 ps
     - +30.5 ps
   * - sdn_plane hold, shift, SS
     - +27.4 ps
     - +30.5 ps
   * - sdn_top setup, func, SS
     - +20.2 ps
     - +34.6 ps
   * - sdn_top setup, shift, SS
     - +386.1 ps
     - +442.4 ps
   * - sdn_top setup, func, FF
     - +185.3 ps
     - +184.9 ps
   * - sdn_top setup, shift, FF
     - +625.0 ps
     - +651.7 ps
   * - sdn_top hold, func, FF
     - +13.7 ps
     - +8.6 ps
   * - sdn_top hold, shift, FF
     - +13.7 ps
     - +8.6 ps
   * - sdn_top hold, func, SS
     - +42.0 ps
     - +37.6 ps
   * - sdn_top hold, shift, SS
     - +42.0 ps
     - +37.6 ps
   * - flat timing, whole design setup and hold, func slow
     - +10.8, +31.3 ps
     - +15.6, +30.7 ps
   * - flat timing, whole design setup and hold, func fast
     - +194.6, +11.9 ps
     - +199.9, +12.0 ps
   * - flat timing, whole design setup and hold, shift slow
     - +278.6, +40.4 ps
     - +303.0, +39.2 ps
   * - flat timing, whole design setup and hold, shift fast
     - +569.3, +13.7 ps
     - +580.1, +13.2 ps
   * - flat timing, worst setup across a partition edge, func slow
     - +62.6 ps (u_plane_se, scan)
     - +57.0 ps (u_plane_sw, scan)
   * - flat timing verdict
     - FLAT PASS
     - FLAT PASS
   * - class sdn_plane all: setup, hold
     - +5.8, +10.4 ps
     - +3.4, +7.6 ps
   * - class sdn_plane all_clk: setup, hold
     - +5.8, +10.4 ps
     - +3.4, +7.6 ps
   * - class sdn_plane analysis_window: setup, hold
     - +15.8, +14.0 ps
     - +25.6, +14.4 ps
   * - class sdn_plane gain: setup, hold
     - +23.4, +10.4 ps
     - +19.9, +7.6 ps
   * - class sdn_plane pin_inputs: setup, hold
     - +13.0, +21.3 ps
     - +16.6, +21.3 ps
   * - class sdn_plane pin_outputs: setup, hold
     - +94.6, +23.3 ps
     - +77.9, +24.6 ps
   * - class sdn_plane synthesis_window: setup, hold
     - +21.4, +12.0 ps
     - +37.4, +12.0 ps
   * - class sdn_plane twiddle_column_fft: setup, hold
     - +18.1, +13.9 ps
     - +3.9, +13.0 ps
   * - class sdn_plane twiddle_inverse_column_fft: setup, hold
     - +5.8, +12.9 ps
     - +6.7, +11.9 ps
   * - class sdn_plane twiddle_inverse_row_fft: setup, hold
     - +9.8, +12.5 ps
     - +3.8, +12.0 ps
   * - class sdn_plane twiddle_row_fft: setup, hold
     - +9.8, +12.2 ps
     - +3.4, +12.2 ps
   * - class sdn_top all: setup, hold
     - +8.6, +14.0 ps
     - +29.9, +11.2 ps
   * - class sdn_top all_clk: setup, hold
     - +24.7, +14.0 ps
     - +34.5, +11.2 ps
   * - class sdn_top in_data_to_credits: setup, hold
     - +45.0, +35.2 ps
     - +41.6, +24.3 ps
   * - class sdn_top pin_inputs: setup, hold
     - +45.0, +14.0 ps
     - +41.6, +11.2 ps
   * - class sdn_top scale: setup, hold
     - +24.7, +17.7 ps
     - +34.5, +19.9 ps
   * - SLVT share, partition
     - 21.6% of 34013 cells
     - 18.8% of 34694 cells
   * - SLVT share, top
     - 5.6% of 11577 cells
     - 5.8% of 11627 cells
   * - partition utilization (own check, SRAMs and taps included)
     - 55.1%
     - 55.6%
   * - sdn_plane cells placed
     - 34013
     - 34694
   * - sdn_plane cell area
     - 5278.8 um2
     - 5367.1 um2
   * - sdn_plane utilization (sign-off)
     - 55.1%
     - 55.6%
   * - sdn_top cells placed
     - 11577
     - 11627
   * - sdn_top cell area
     - 1845.6 um2
     - 1853.5 um2
   * - sdn_top utilization (sign-off)
     - 70.9%
     - 70.9%
   * - sdn_plane power
     - 26.188 mW
     - 26.611 mW
   * - sdn_plane internal power
     - 13.632 mW
     - 13.877 mW
   * - sdn_plane switching power
     - 4.062 mW
     - 4.251 mW
   * - sdn_plane leakage power
     - 0.994 mW
     - 0.983 mW
   * - sdn_plane clock power
     - 2.408 mW
     - 2.815 mW
   * - sdn_plane sequential power
     - 5.220 mW
     - 5.218 mW
   * - sdn_plane combinational power
     - 3.809 mW
     - 3.826 mW
   * - sdn_plane macro power
     - 14.751 mW
     - 14.751 mW
   * - sdn_plane static drop
     - 0.064%
     - 0.075%
   * - sdn_top power
     - 108.635 mW
     - 110.562 mW
   * - sdn_top internal power
     - 2.855 mW
     - 3.042 mW
   * - sdn_top switching power
     - 1.015 mW
     - 1.064 mW
   * - sdn_top leakage power
     - 0.013 mW
     - 0.014 mW
   * - sdn_top clock power
     - 1.356 mW
     - 1.623 mW
   * - sdn_top sequential power
     - 2.072 mW
     - 2.084 mW
   * - sdn_top combinational power
     - 0.455 mW
     - 0.412 mW
   * - sdn_top macro power
     - 104.752 mW
     - 106.442 mW
   * - sdn_top static drop
     - 0.203%
     - 0.206%
   * - clk skew, whole design, slow
     - 22.9 ps (partition tree 18.6 ps)
     - 27.0 ps (partition tree 22.8 ps)
   * - clk skew, whole design, fast
     - 21.1 ps (partition tree 15.2 ps)
     - 24.3 ps (partition tree 16.7 ps)
   * - clock check verdict
     - CLOCKS PASS
     - CLOCKS PASS
   * - sdn_plane spare groups and reach
     - none
     - 35 groups, 18.55 um (SPARE CHECK PASS)
   * - sdn_top spare groups and reach
     - none
     - 16 groups, 127.90 um (SPARE CHECK PASS)

Generated by ``scripts/grade_table.py`` from the builds of final-5 and final-6.

Power by class: the partition's 0.42 mW over release 1.3 is almost all
internal and switching power of the re-synthesized netlist (internal 13.63 to
13.88 mW, switching 4.06 to 4.25 mW); leakage fell from 0.994 to 0.983 mW
with SLVT at 18.8% of the cells, and the macro class is unchanged.

Own checks
----------

Every own check passed on release 1.4, and each broken-input run failed as
it must (``make signoff``: 33 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``release-1.0-check`` to ``release-1.3-check``
     - the routed DEF and GDS of both levels of each release equal the
       recorded content; each broken run failed on a changed DEF
   * - ``bench-sdn_plane``, ``bench-sdn_top``, ``bench-eco``,
       ``bench-power``, ``bench-grade``
     - the benches, lock and design checks of releases 1.0 to 1.3 passed
       (SIGNOFF PARTIAL, as ``--only`` gives)
   * - ``spare-classes``
     - the class report of both 1.4 levels (table above)
   * - ``spare-check-floorplan-final``
     - all checks passed at both levels; 70 spare flops in the partition and
       32 in the top, two for each planned group, none on a chain
   * - ``spare-check-floorplan-final-broken``,
       ``spare-check-floorplan-broken-chains``
     - failed at both levels on the spare flop count, and on the chain-clock
       rule alone
   * - ``spare-check-targets``
     - TARGETS PASS: utilization 55.6% (8,406 of 15,105 um2, spare cells
       counted), channels 9.936 and 6.48 um, SLVT 18.8% and 5.8%, routing
       layers M1-M5 and M1-M7, no top net over a partition below M6
   * - ``spare-check-targets-broken``
     - TARGETS FAIL (4 of 10), each fault caught
   * - ``spare-flat-timing``
     - FLAT PASS: whole design setup +15.6 ps and hold +12.0 ps in ``func``;
       worst setup across a partition edge +57.0 ps (``scan_in[19]`` into
       ``u_plane_sw``)
   * - ``spare-flat-timing-broken``
     - FLAT FAIL, setup into ``u_plane_sw`` failed
   * - ``spare-clock-check``
     - CLOCKS PASS: whole-design ``clk`` skew 27.0 ps slow and 24.3 ps fast
       (limits 73.4 and 55.9), partition tree 22.8 and 16.7 ps (limit 33),
       partition balance -2.7 to +1.5 ps slow and +5.3 to +8.2 ps fast
       (limits 40.4 and 22.9). The 312 spare flops (70 in each partition, 32
       in the top) sit behind clock gates tied shut, get no edge, and are
       left out of the sinks
   * - ``spare-clock-check-broken``
     - CLOCKS FAIL, as it must
   * - ``spare-latency``
     - LATENCY PASS: input 5, output 6, at all four partitions
   * - ``spare-reset-check``
     - RESET PASS: no control signal unknown after reset
   * - ``spare-scan-shift``
     - SCAN PASS: 36 chains shift, 26,724 scan cells; the spare flops are on
       no chain
   * - ``spare-latency-broken``, ``spare-reset-check-broken``,
       ``spare-scan-shift-broken``
     - LATENCY FAIL, RESET FAIL and SCAN FAIL, as they must
   * - ``spare-check``
     - SPARE CHECK PASS: partition 35 complete groups, farthest standard cell
       18.55 um from its nearest group (bound 18.6 um); top 16 groups, 127.90
       um (bound 128.0 um); every group's clock gate on ``clk`` with its
       enable and test enable tied low, its flops behind it, none on a chain,
       and four tie-high and four tie-low revision cells at each level
   * - ``spare-check-broken``
     - failed the flop count, the complete groups and the distance at both
       levels (32.6 um and 159.4 um on the broken copies), as it must

Release 1.3's configurations on the same build
----------------------------------------------

On the build of final-6, after release 1.3's levels were rebuilt and found
equal to final-5's content, release 1.3's configurations ran without
``--record``, so that their record checks held them to final-5's figures.
The partition's run (``signoff run signoff/sdn_plane-1200.toml``) ran from
00:18 to 00:41 UTC, and the top's started after it and ended at 01:16:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/sdn_plane-1200.toml`` (1.3)
     - SIGNOFF PASS sdn_plane-1200: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - ``signoff/sdn_top-1200.toml`` (1.3)
     - SIGNOFF PASS sdn_top-1200: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults

Their figures equal final-5's: partition +12.8 ps and +11.8 ps, 26.19 mW;
top +20.2 ps and +13.7 ps, 108.64 mW.

Not checked or open
-------------------

- Four mutants survive the 1.4 mutant checks: 3 and 7 in the partition, 14
  and 93 in the top. Each got cases of its own inside the existing runs, and
  none of them catches it; ``runs/bench-1.4.rst`` gives the cases and why the
  interface cannot reach each. Survivors 6 and 90 of the top are caught.
- In the rtl checks, 553 of 18,364 compare points of the partition and 32 of
  8,627 of the top rest on 20,000 random cycles, as sign-off notes.
- DRC runs on 36 of 169 windows in the partition and 188 of 936 in the top.
- The SRAM views are typical only, and the SRAM GDS cells are empty.
- The top's spare reach is 127.9 um, set by the repeaters in the port band
  on the north edge; a fix there needs new base layers (the plan's section on
  release 1.4).
- The class report reads the partition's worst class 14 ps below sign-off in
  this run (7 to 9 ps in earlier ones).
