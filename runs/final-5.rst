Closure run of release 1.3, the 1200 MHz grade
===============================================

One ``make signoff`` call in a clean checkout of commit e72c128, with
``build/`` a link to an empty folder and ``THREADS=4``, rebuilt release 1.0's
levels, release 1.1 on them and release 1.2 on release 1.1, checked all three
against their recorded content, ran the benches of releases 1.0, 1.1 and 1.2,
built the 1200 MHz grade of release 1.2 from synthesis to GDS at both levels,
ran the whole sign-off of both grade levels, the partition first, the class
report of the grade's trial and every own check on the grade, in turn. It ran
from 17:57 to 20:20 UTC on 2026-12-21 and ended ``27 passed, 0 failed``. Both grade levels
gave SIGNOFF PASS, and the run wrote their figures into ``runs/signoff.csv``.
The lines of the run are in ``runs/final-5-signoff.txt``.

The rebuilt routed DEF and GDS of both levels of releases 1.0, 1.1 and 1.2
equal the content recorded in ``eco/release-1.0.sha256``,
``eco/release-1.1.sha256`` and ``eco/release-1.2.sha256`` (the last recorded
from final-4's build), and a changed DEF fails each check.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/sdn_plane-1200.toml``
     - SIGNOFF PASS sdn_plane-1200: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record (its first figures were
       written to ``runs/signoff.csv``)
   * - ``signoff/sdn_top-1200.toml``
     - SIGNOFF PASS sdn_top-1200: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record (levels passed on the partition's run above)

Setup and hold of the grade at sign-off: partition +12.8 ps and +11.8 ps
(margins 10 and 8 ps), top +20.2 ps and +13.7 ps. Power on the workload with
``clk`` at 0.833 ns, typical corner: partition 26.19 mW (goal at most 28.0),
block 108.64 mW (goal at most 116.3), estimates on typical-only SRAM views.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are those of final-4 (sign-off reports
``build/signoff/sdn_*-power/report.json`` and own-check logs of that build),
release 1.3's those of final-5. Slacks are sign-off's; flat timing and the
clock check are the project's own checks (``make power-flat-timing`` and
``make grade-flat-timing``, and the same for the clock check); the classes are
the class report of the grade's trial (``scripts/grade_classes.tcl``, ``make
power-classes`` at 909 ps and ``make grade-classes`` at 833 ps), which reads
the sign-off run's extraction but times the paths itself. It reads the
partition's worst path 7 to 9 ps below sign-off on both releases (release
1.2: +19.9 ps against sign-off's +29.0 ps; release 1.3: +5.8 ps against
+12.8 ps) and its hold up to 5.5 ps below, so its figures compare the classes
with each other and across the releases, and sign-off's figures are the ones
that are judged. The table is written by ``scripts/grade_table.py --old
FINAL4_BUILD --new FINAL5_BUILD``; its generated part follows.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - sdn_plane setup, func, SS
     - +29.0 ps
     - +12.8 ps
   * - sdn_plane setup, shift, SS
     - +311.9 ps
     - +174.1 ps
   * - sdn_plane setup, func, FF
     - +171.5 ps
     - +159.4 ps
   * - sdn_plane setup, shift, FF
     - +601.4 ps
     - +493.8 ps
   * - sdn_plane hold, func, FF
     - +9.8 ps
     - +11.8 ps
   * - sdn_plane hold, shift, FF
     - +9.8 ps
     - +11.8 ps
   * - sdn_plane hold, func, SS
     - +31.0 ps
     - +27.4 ps
   * - sdn_plane hold, shift, SS
     - +31.0 ps
     - +27.4 ps
   * - sdn_top setup, func, SS
     - +60.1 ps
     - +20.2 ps
   * - sdn_top setup, shift, SS
     - +501.7 ps
     - +386.1 ps
   * - sdn_top setup, func, FF
     - +252.7 ps
     - +185.3 ps
   * - sdn_top setup, shift, FF
     - +718.8 ps
     - +625.0 ps
   * - sdn_top hold, func, FF
     - +5.9 ps
     - +13.7 ps
   * - sdn_top hold, shift, FF
     - +5.9 ps
     - +13.7 ps
   * - sdn_top hold, func, SS
     - +31.1 ps
     - +42.0 ps
   * - sdn_top hold, shift, SS
     - +31.1 ps
     - +42.0 ps
   * - flat timing, whole design setup and hold, func slow
     - +20.7, +28.6 ps
     - +10.8, +31.3 ps
   * - flat timing, whole design setup and hold, func fast
     - +256.2, +5.1 ps
     - +194.6, +11.9 ps
   * - flat timing, whole design setup and hold, shift slow
     - +341.8, +31.2 ps
     - +278.6, +40.4 ps
   * - flat timing, whole design setup and hold, shift fast
     - +639.8, +10.3 ps
     - +569.3, +13.7 ps
   * - flat timing, worst setup across a partition edge, func slow
     - +81.6 ps (u_plane_sw, scan)
     - +62.6 ps (u_plane_se, scan)
   * - flat timing verdict
     - FLAT PASS
     - FLAT PASS
   * - class sdn_plane all: setup, hold
     - +19.9, +4.3 ps
     - +5.8, +10.4 ps
   * - class sdn_plane all_clk: setup, hold
     - +19.9, +4.3 ps
     - +5.8, +10.4 ps
   * - class sdn_plane analysis_window: setup, hold
     - +31.1, +15.2 ps
     - +15.8, +14.0 ps
   * - class sdn_plane gain: setup, hold
     - +27.6, +4.3 ps
     - +23.4, +10.4 ps
   * - class sdn_plane pin_inputs: setup, hold
     - +50.5, +20.8 ps
     - +13.0, +21.3 ps
   * - class sdn_plane pin_outputs: setup, hold
     - +66.2, +27.4 ps
     - +94.6, +23.3 ps
   * - class sdn_plane synthesis_window: setup, hold
     - +41.1, +14.5 ps
     - +21.4, +12.0 ps
   * - class sdn_plane twiddle_column_fft: setup, hold
     - +28.7, +16.2 ps
     - +18.1, +13.9 ps
   * - class sdn_plane twiddle_inverse_column_fft: setup, hold
     - +28.8, +17.4 ps
     - +5.8, +12.9 ps
   * - class sdn_plane twiddle_inverse_row_fft: setup, hold
     - +19.9, +16.8 ps
     - +9.8, +12.5 ps
   * - class sdn_plane twiddle_row_fft: setup, hold
     - +22.2, +16.7 ps
     - +9.8, +12.2 ps
   * - class sdn_top all: setup, hold
     - +57.0, +7.4 ps
     - +8.6, +14.0 ps
   * - class sdn_top all_clk: setup, hold
     - +59.6, +7.4 ps
     - +24.7, +14.0 ps
   * - class sdn_top in_data_to_credits: setup, hold
     - +64.5, +41.2 ps
     - +45.0, +35.2 ps
   * - class sdn_top pin_inputs: setup, hold
     - +64.5, +7.4 ps
     - +45.0, +14.0 ps
   * - class sdn_top scale: setup, hold
     - +59.6, +12.7 ps
     - +24.7, +17.7 ps
   * - SLVT share, partition
     - 13.9% of 35057 cells
     - 21.6% of 34013 cells
   * - SLVT share, top
     - 3.5% of 10535 cells
     - 5.6% of 11577 cells
   * - partition utilization (own check, SRAMs and taps included)
     - 55.5%
     - 55.1%
   * - sdn_plane cells placed
     - 35057
     - 34013
   * - sdn_plane cell area
     - 5343.2 um2
     - 5278.8 um2
   * - sdn_plane utilization (sign-off)
     - 55.5%
     - 55.1%
   * - sdn_top cells placed
     - 10535
     - 11577
   * - sdn_top cell area
     - 1755.3 um2
     - 1845.6 um2
   * - sdn_top utilization (sign-off)
     - 70.8%
     - 70.9%
   * - sdn_plane power
     - 25.303 mW
     - 26.188 mW
   * - sdn_plane internal power
     - 12.956 mW
     - 13.632 mW
   * - sdn_plane switching power
     - 3.875 mW
     - 4.062 mW
   * - sdn_plane leakage power
     - 0.973 mW
     - 0.994 mW
   * - sdn_plane clock power
     - 2.246 mW
     - 2.408 mW
   * - sdn_plane sequential power
     - 4.937 mW
     - 5.220 mW
   * - sdn_plane combinational power
     - 3.608 mW
     - 3.809 mW
   * - sdn_plane macro power
     - 14.513 mW
     - 14.751 mW
   * - sdn_plane static drop
     - 0.068%
     - 0.064%
   * - sdn_top power
     - 104.812 mW
     - 108.635 mW
   * - sdn_top internal power
     - 2.648 mW
     - 2.855 mW
   * - sdn_top switching power
     - 0.942 mW
     - 1.015 mW
   * - sdn_top leakage power
     - 0.009 mW
     - 0.013 mW
   * - sdn_top clock power
     - 1.272 mW
     - 1.356 mW
   * - sdn_top sequential power
     - 1.905 mW
     - 2.072 mW
   * - sdn_top combinational power
     - 0.422 mW
     - 0.455 mW
   * - sdn_top macro power
     - 101.213 mW
     - 104.752 mW
   * - sdn_top static drop
     - 0.196%
     - 0.203%
   * - clk skew, whole design, slow
     - 34.0 ps (partition tree 30.9 ps)
     - 22.9 ps (partition tree 18.6 ps)
   * - clk skew, whole design, fast
     - 27.5 ps (partition tree 22.8 ps)
     - 21.1 ps (partition tree 15.2 ps)
   * - clock check verdict
     - CLOCKS PASS
     - CLOCKS PASS

Generated by ``scripts/grade_table.py`` from the builds of final-4 and final-5.
The partition's class figures come from the class report, which reads 7 to 9 ps
below sign-off on both releases, as said above.

Power of the grade by class, against the goal of review finding S-4: the
partition's dynamic power rose from 16.83 to 17.69 mW, about the 12/11 of the
shorter period (18.36 mW), and its leakage from 0.973 to 0.994 mW with SLVT
at 21.6% of the cells; the macro class holds the 7.5 mW of analysis SRAM
power, which does not depend on the clock.

Own checks
----------

Every own check passed on the grade, and each broken-input run failed as it
must (``make signoff``: 27 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``release-1.0-check``, ``release-1.1-check``, ``release-1.2-check``
     - the routed DEF and GDS of both levels of each release equal the
       recorded content; each broken run failed on a changed DEF
   * - ``bench-sdn_plane``, ``bench-sdn_top``, ``bench-eco``, ``bench-power``
     - the benches, lock and design checks of releases 1.0, 1.1 and 1.2
       passed (SIGNOFF PARTIAL, as ``--only`` gives)
   * - ``grade-classes``
     - the class report of both grade levels (table above)
   * - ``grade-check-floorplan-final``
     - all checks passed; seven ``clk`` chains of 838 to 839 flops and the
       ``ring_clk`` chain of 121, each clocked by its own clock alone
   * - ``grade-check-floorplan-broken-chains``
     - failed on the chain-clock rule alone
   * - ``grade-check-targets``
     - TARGETS PASS: utilization 55.1%, channels 9.936 and 6.48 um, SLVT
       21.6% and 5.6%, routing layers M1-M5 and M1-M7, no top net over a
       partition below M6
   * - ``grade-check-targets-broken``
     - TARGETS FAIL, each of the four faults caught
   * - ``grade-flat-timing``
     - FLAT PASS: whole design setup +10.8 ps and hold +11.9 ps in ``func``;
       worst setup across a partition edge +62.6 ps (``u_plane_se`` to
       ``scan_out[28]``)
   * - ``grade-flat-timing-broken``
     - FLAT FAIL (2 misses), setup into ``u_plane_sw`` failed
   * - ``grade-clock-check``
     - CLOCKS PASS: whole-design ``clk`` skew 22.9 ps slow and 21.1 ps fast
       (limits 73.4 and 55.9), partition tree 18.6 and 15.2 ps (limit 33),
       partition balance -0.0 to +4.2 ps slow and +1.8 to +5.7 ps fast
       (limits 40.4 and 22.9). The tree's bound and the script that builds it
       are release 1.0's, so the limits stand as the plan derives them
   * - ``grade-clock-check-broken``
     - CLOCKS FAIL (3 misses), the balance of ``u_plane_se`` failed
   * - ``grade-latency``
     - LATENCY PASS: input 5, output 6, at all four partitions
   * - ``grade-latency-broken``
     - LATENCY FAIL, as it must
   * - ``grade-reset-check``
     - RESET PASS: no control signal unknown after reset
   * - ``grade-reset-check-broken``
     - RESET FAIL, as it must
   * - ``grade-scan-shift``
     - SCAN PASS: 36 chains shift, 26,724 scan cells
   * - ``grade-scan-shift-broken``
     - SCAN FAIL, as it must

Release 1.2's configurations on the same build
----------------------------------------------

On the build of final-5, after its release 1.2 levels were rebuilt and found
equal to final-4's content, release 1.2's configurations ran without
``--record``, so that their record checks held them to final-4's figures. The
partition's run (``make signoff-sdn_plane-power SIGNOFF_FLAGS=``) ran from
18:51 to 19:19 UTC, and the top's started after it and ended at 20:05:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``signoff/sdn_plane-power.toml`` (1.2)
     - SIGNOFF PASS sdn_plane-power: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
   * - ``signoff/sdn_top-power.toml`` (1.2)
     - SIGNOFF PASS sdn_top-power: 31 passed; not applicable: antenna,
       rebuilt, faults

An earlier start of the partition's configuration at 18:17, by ``signoff
run`` alone, found no release 1.2 RTL, since the make target that copies it
had not run yet; that run failed its design, bench and rtl checks for the
missing files and is not counted. The make target makes the copy first.
