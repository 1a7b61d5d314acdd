Closure run of release 1.2
==========================

One ``make signoff`` call in a clean checkout of commit f40565b, with
``build/`` a link to an empty folder and ``THREADS=4``, rebuilt release 1.0's
levels and release 1.1 on them, checked both against their recorded content,
ran the benches of releases 1.0 and 1.1, built the SRAM clock gate ECO of
release 1.2 on release 1.1, ran the whole sign-off of both 1.2 levels and
every own check on the 1.2 design, in turn. It ran from 12:38 to 14:07 UTC
on 2026-12-21 (88 minutes) and ended ``24 passed, 1 failed``; the one failure is the SRAM clock arrival report, which
``signoff/pending`` lists, so ``make signoff`` exits 1. Both 1.2 levels gave
SIGNOFF PASS, and the run wrote their figures into ``runs/signoff.csv``. The
lines of the run are in ``runs/final-4-signoff.txt``.

Four earlier calls did not finish cleanly. The first three led to a fix
before the next clean checkout; the fourth was cut off:

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
     - fix
   * - 1e60975
     - both 1.2 sign-off runs found no patched RTL, since the ECO layout
       reads none and nothing else made the copy
     - the 1.2 sign-off targets make the copy first (97cb705)
   * - 97cb705
     - stopped after a run of release 1.0's configuration, started by hand
       beside it, took the folder of ``bench-sdn_plane``
     - release 1.0's bench runs get a folder of their own (ad9d639)
   * - ad9d639
     - the 1.2 top's frozen check refused its start, release 1.1's final
       DEF, because the 1.2 top's DEF equals it byte for byte; every other
       check that had run had passed
     - the start is release 1.1's routed DEF before fill, from which the
       top's ECO starts (f40565b)
   * - f40565b
     - the machine was shut down while ``signoff-sdn_plane-power`` ran;
       every step before it had passed
     - none: the closure run is the same commit, from a new clean checkout
       and an empty build folder

The rebuilt release 1.0 and release 1.1 routed DEF and GDS of both levels
equal the content recorded in ``eco/release-1.0.sha256`` and
``eco/release-1.1.sha256``, and a changed DEF fails each check. The 1.2
partition's layout is byte for byte the one that eco-2 built and signed off,
and its abstract equals release 1.1's. The 1.2 top's DEF equals release 1.1's.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of the closure run final-3. Power is sign-off's
on the workload at the typical corner, and slacks are sign-off's, setup at SS
and hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1, final-3
     - 1.2, final-4
   * - power on the workload, partition
     - 40.01 mW
     - 25.30 mW (target at most 37.0)
   * - power on the workload, block
     - 163.6 mW
     - 104.8 mW (target at most 151.7)
   * - partition internal, switching, leakage (mW)
     - 27.60, 3.94, 0.973
     - 12.96, 3.87, 0.973
   * - partition clock, sequential, combinational, macro (mW)
     - 2.32, 4.94, 3.61, 29.15
     - 2.25, 4.94, 3.61, 14.51
   * - top's own cells: internal, switching, leakage (mW)
     - 2.648, 0.942, 0.009
     - 2.648, 0.942, 0.009
   * - top's macro class, four partitions (mW)
     - 160.04
     - 101.21
   * - leakage of the partition's standard cells and SRAMs (mW)
     - 0.071, 0.902
     - 0.071, 0.902
   * - partition setup and hold slack
     - +28.3 ps, +9.9 ps
     - +29.0 ps, +9.8 ps
   * - top setup and hold slack
     - +60.1 ps, +5.9 ps
     - +60.1 ps, +5.9 ps
   * - flat timing, whole design, setup and hold
     - +19.8 ps, +5.3 ps
     - +20.7 ps, +5.1 ps
   * - flat timing, worst setup across a partition edge
     - +83.0 ps (``scan_in[16]`` into ``u_plane_sw``)
     - +81.6 ps (the same path)
   * - whole-design ``clk`` skew, slow and fast (limits 73.4, 55.9 ps)
     - 28.8 ps, 24.3 ps
     - 34.0 ps, 27.5 ps
   * - cells final, without taps, fill and decap (partition, top)
     - 35,057, 10,535
     - 35,057, 10,535
   * - chip total with four partitions, final
     - 150,763
     - 150,763
   * - ECO size, partition (bounds 40 cells added, 10 removed, 20 resized,
       150 nets rerouted)
     -
     - 7 cells added, 7 removed, 0 resized, 0 moved, 27 nets rerouted
   * - ECO size, top (bounds 0 cells added, removed and resized)
     -
     - no cell added, removed, resized or moved; no net rerouted
   * - partition utilization, final
     - 55.5%
     - 55.5%
   * - SLVT share (partition, top)
     - 13.9%, 3.5%
     - 13.9%, 3.5%
   * - static drop (partition, top)
     - 0.19%, 0.31%
     - 0.068%, 0.20%
   * - mutants caught, all and control (partition)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants caught, all and control (top)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench cycles, twelve runs
     - 63,379
     - 63,379

Each SRAM's power, in mW, from the sign-off power reports (Liberty power
without the analysis share, which is 1.0, 1.6 and 0.3 mW for the 256x34,
256x64 and 64x21 macros and does not change):

.. list-table::
   :header-rows: 1

   * - SRAM
     - cell
     - 1.1, final-3
     - 1.2, final-4
   * - ``u_control.u_profile``
     - fakeram7_64x21
     - 3.095
     - 0.825
   * - ``u_forward_transpose.g_buffer[0]``
     - fakeram7_256x34
     - 3.090
     - 1.350
   * - ``u_forward_transpose.g_buffer[1]``
     - fakeram7_256x34
     - 3.091
     - 1.351
   * - ``u_inverse_transpose.g_buffer[0]``
     - fakeram7_256x34
     - 3.090
     - 1.350
   * - ``u_inverse_transpose.g_buffer[1]``
     - fakeram7_256x34
     - 3.091
     - 1.351
   * - ``u_ola.g_bank[0]``
     - fakeram_256x64
     - 3.100
     - 0.427
   * - ``u_ola.g_bank[1]``
     - fakeram_256x64
     - 3.092
     - 0.360
   * - all seven
     -
     - 21.648
     - 7.013

Own checks
----------

Every own check passed on the 1.2 design, and each broken-input run failed as
it must. The SRAM clock arrival report failed, as in eco-2.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``release-1.0-check``, ``release-1.1-check``
     - the routed DEF and GDS of both levels of each release equal the
       recorded content; each broken run failed on a changed DEF
   * - ``bench-sdn_plane``, ``bench-sdn_top``, ``bench-eco``
     - release 1.0's and 1.1's bench, lock and design checks passed
       (SIGNOFF PARTIAL, as ``--only`` gives)
   * - ``power-arrivals``
     - ARRIVALS FAIL: largest change 8.4 ps against the plan's 5.0 ps, at
       ``u_forward_transpose.g_buffer[0]`` at the fast corner; the other five
       SRAMs within 4.8 ps; register clock pins moved -0.2 to +5.6 ps (slow),
       159 of 5,990 by more than 2 ps. Listed in ``signoff/pending``
   * - ``power-arrivals-broken``
     - marked the late SRAM clock, as it must
   * - ``power-check-floorplan-final``
     - all checks passed; seven ``clk`` chains of 829 to 861 flops and the
       ``ring_clk`` chain of 121, each clocked by its own clock alone
   * - ``power-check-floorplan-broken-chains``
     - failed on the chain-clock rule alone
   * - ``power-check-targets``
     - TARGETS PASS: utilization 55.5%, channels 9.936 and 6.48 um, SLVT
       13.9% and 3.5%, routing layers M1-M5 and M1-M7, no top net over a
       partition below M6
   * - ``power-check-targets-broken``
     - TARGETS FAIL (4 of 10), each fault caught
   * - ``power-flat-timing``
     - FLAT PASS: whole design setup +20.7 ps, hold +5.1 ps in ``func``;
       +31.2 ps and +10.3 ps hold in ``shift``; worst setup across a
       partition edge +81.6 ps
   * - ``power-flat-timing-broken``
     - FLAT FAIL (2 misses), setup into ``u_plane_sw`` failed
   * - ``power-clock-check``
     - CLOCKS PASS: whole-design ``clk`` skew 34.0 ps slow and 27.5 ps fast
       (limits 73.4 and 55.9), partition balance -3.3 to +1.4 ps
   * - ``power-clock-check-broken``
     - CLOCKS FAIL (4 misses), the balance of ``u_plane_se`` failed
   * - ``power-latency``
     - LATENCY PASS: input 5, output 6 at all four partitions; 2,048 output
       quads equal the model
   * - ``power-latency-broken``
     - LATENCY FAIL, 4 errors, as it must
   * - ``power-reset-check``
     - RESET PASS: no control signal unknown after reset
   * - ``power-reset-check-broken``
     - RESET FAIL, 14 errors, as it must
   * - ``power-scan-shift``
     - SCAN PASS: 36 chains shift, 26,724 scan cells
   * - ``power-scan-shift-broken``
     - SCAN FAIL: 36 chains do not shift as stitched, as it must

Releases 1.0 and 1.1 on the same build
--------------------------------------

After the closure run, the configurations of releases 1.0 and 1.1 ran on the
levels that final-4 rebuilt, without ``--record``, so that their record checks
held them to the figures of final-2 and final-3. Both partition runs ran from
14:07 to 14:42 UTC, and both top runs started after them and ended at 15:17.
All four gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``signoff/sdn_plane.toml`` (1.0)
     - SIGNOFF PASS, 29 passed (record 17 of 17)
     - setup +21.5 ps, hold +12.0 ps, 39.88 mW
   * - ``signoff/sdn_plane-eco.toml`` (1.1)
     - SIGNOFF PASS, 30 passed (record 17 of 17)
     - setup +28.3 ps, hold +9.9 ps, 40.01 mW
   * - ``signoff/sdn_top.toml`` (1.0)
     - SIGNOFF PASS, 30 passed (levels and record among them)
     - setup +60.1 ps, hold +5.9 ps, 163.0 mW
   * - ``signoff/sdn_top-eco.toml`` (1.1)
     - SIGNOFF PASS, 31 passed (levels and record among them)
     - setup +60.1 ps, hold +5.9 ps, 163.6 mW

Release 1.0's top configuration, which failed ``levels`` in final-3 when it
started before its partition's run had written a report, passes here with the
partition's run finished first. The verdict lines are in
``runs/final-4-signoff.txt``.

Not checked
-----------

The release runs with the release bars are recorded in the release notes.
Everything that releases 1.0 and 1.1 list as not checked still holds. The SRAM
clock arrival report fails for the two forward transpose SRAMs, which stand in
``signoff/pending`` (``runs/eco-2.rst``). Every power figure rests on
typical-only SRAM views and is an estimate.
