Closure run of release 1.1
==========================

One ``make signoff`` call in a clean checkout of commit 3ec705d, with
``build/`` a link to an empty folder and ``THREADS=4``, rebuilt release 1.0's
levels, checked them against the recorded content, built the gain floor ECO
on both, ran the whole sign-off of both ECO'd levels and every own check on
the ECO'd design, in turn. It took 101 minutes and ended ``18 passed, 0
failed``. Both ECO'd levels gave
SIGNOFF PASS, and the run wrote their figures into ``runs/signoff.csv``. The
lines of the run are in ``runs/final-3-signoff.txt``.

The ECO'd partition's abstract (``sdn_plane.lef``) is byte for byte release
1.0's, so the top sees the same pins and outline, and its timing views were
written again. The rebuilt release 1.0 routed DEF and GDS of both levels equal the content
recorded in ``eco/release-1.0.sha256`` (``release-1.0-check``), and a changed
DEF fails that check (``release-1.0-check-broken``). The ECO's synthesis of
the frozen RTL gave release 1.0's netlist byte for byte at both levels.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of the closure run final-2. Slacks are
sign-off's, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, final-2
     - 1.1, final-3
   * - partition setup and hold slack
     - +21.5 ps, +12.0 ps
     - +28.3 ps, +9.9 ps
   * - top setup and hold slack
     - +60.1 ps, +5.9 ps
     - +60.1 ps, +5.9 ps
   * - flat timing, whole design, setup and hold
     - +16.8 ps, +5.8 ps
     - +19.8 ps, +5.3 ps
   * - flat timing, worst setup across a partition edge
     - +80.9 ps (``scan_in[16]`` into ``u_plane_sw``)
     - +83.0 ps (the same path)
   * - cells at synthesis (partition, top)
     - 31,271, 7,973
     - 31,335, 7,941 (the patched RTL, synthesized for the patch)
   * - cells final, without taps, fill and decap (partition, top)
     - 34,639, 10,533
     - 35,057, 10,535
   * - chip total with four partitions, final
     - 149,089
     - 150,763
   * - ECO size, partition (targets 600 and 1,500)
     -
     - 454 cells added, 36 removed, 10 resized, 49 moved (the old names of
       the renamed registers), 989 nets rerouted
   * - ECO size, top (targets 50 and 200)
     -
     - 4 cells added, 2 removed, 21 nets rerouted
   * - die area (goal: at most 15,641 and 92,387 um2)
     - 15,641 and 92,386 um2
     - 15,641 and 92,386 um2
   * - partition utilization, final
     - 55.1%
     - 55.5%
   * - power on the workload (partition, top)
     - 39.88 mW, 163.0 mW
     - 40.01 mW, 163.6 mW
   * - static drop (partition, top)
     - 0.19%, 0.31%
     - 0.19%, 0.31%
   * - SLVT share (partition, top)
     - 13.8%, 3.5%
     - 13.9%, 3.5%
   * - mutants caught, all and control (partition)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants caught, all and control (top)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench cycles, twelve runs
     - 63,378
     - 63,379 (the gain stage is one cycle longer)

The partition's worst setup path is now the gain's multiply, from
``floor_gain[3]`` to ``re_product[22]`` (+28.3 ps). Release 1.0's worst path,
in stage 2 of the inverse row FFT (+21.5 ps in final-2), is no longer among
the fifteen worst. The ECO's setup repair at placement, which aims 15 ps above
zero with the router's estimates, buffered it: a new buffer
(``rebuffer4897``) now isolates the launching register's output from its
other loads. Timed with the router's extraction on both final databases, that
path went from +16.7 to +32.7 ps. The ECO's repair holds release 1.0's cells
in place and unsized, but it may add buffers on their nets, so some of the 454
added cells sit on release 1.0's paths. The partition's hold slack fell by 2.1
ps. The top changed three gates, and its slacks are the same to the tenth of a
picosecond.

Own checks
----------

Every own check passed on the ECO'd design, and each broken-input run failed
as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-check-floorplan-final``
     - all checks passed; seven ``clk`` chains of 829 to 861 flops and the
       ``ring_clk`` chain of 121, each clocked by its own clock alone
   * - ``eco-check-floorplan-broken-chains``
     - failed on the chain-clock rule alone, with a ``clk`` flop spliced into
       chain 7
   * - ``eco-check-targets``
     - TARGETS PASS: utilization 55.5%, channels 9.936 and 6.48 um, SLVT
       13.9% and 3.5%, routing layers M1-M5 and M1-M7, no top net over a
       partition below M6
   * - ``eco-flat-timing``
     - FLAT PASS: whole design setup +19.8 ps, hold +5.3 ps; worst setup
       across a partition edge +83.0 ps
   * - ``eco-clock-check``
     - CLOCKS PASS: whole-design ``clk`` skew 28.8 ps slow and 24.3 ps fast
       (limits 73.4 and 55.9), partition balance -3.4 to +1.3 ps
   * - ``eco-latency``
     - LATENCY PASS: input 5, output 6 at all four partitions
   * - ``eco-reset-check``
     - RESET PASS: no control signal unknown after reset
   * - ``eco-scan-shift``
     - SCAN PASS: 36 chains shift at the lengths that the ECO wrote, 26,724
       scan cells (284 more than release 1.0, 71 a partition)

Release 1.0's configurations on the same build
-----------------------------------------------

After the closure run, release 1.0's own configurations ran on the release 1.0
levels that final-3 rebuilt, without ``--record``, so their record check held
them to final-2's figures. ``signoff run signoff/sdn_plane.toml`` gave SIGNOFF
PASS, 29 passed (record 17 of 17, setup +21.5 ps, hold +12.0 ps, 39.88 mW, as
in final-2). ``signoff run signoff/sdn_top.toml`` passed 29 checks, record 17
of 17 among them (setup +60.1 ps, hold +5.9 ps, 163.0 mW), and failed levels:
"no run of its own has judged this GDS". It was started 90 s after the
partition's run, before that run had written its report, which is the likely
cause. It was not run again, so release 1.0's top configuration is not shown
to pass on this build.

Not checked
-----------

The release runs with the release bars are recorded in the release notes.
Everything that release 1.0's notes list as not checked still holds. The
random patterns that find the ECO's changed logic are not a proof; sign-off's
equiv and rtl checks are.
