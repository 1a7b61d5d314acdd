Closure run
===========

One ``make signoff`` call rebuilt both levels from a clean checkout of commit
1e73494, with ``build/`` a link to an empty folder, and ran both whole
sign-off runs and every own check in turn. It took 85 minutes at
``THREADS=4`` and ended ``15 passed, 0 failed``. Both levels gave SIGNOFF
PASS, with the outline goals passing, and the run wrote the figures of both
levels into ``runs/signoff.csv``. The lines of the run are in
``runs/final-2-signoff.txt``.

Three changes since final-1 went into it. The ring stations are armed at an
idle input and forward through a ring reset (second review, case 4, commit
780cf1d), so the RTL is that of 780cf1d and not of the freeze at d5e8d1d. The
floorplans take the frozen outline as fixed sizes instead of deriving the core
from the cell area. The bench gained the run ``ringmid``, and the own checks
gained ``clock-check`` and broken-input runs of the flat timing and the clock
check.

Synthesis of the changed RTL gave 381 cells fewer in the partition and 21 more
in the top. Both levels placed and routed on the frozen outline with no change
of script. A build
of the same commit's design in a scratch folder, timed by the sign-off
command's ``slack``, ``electrical`` and ``clocks`` checks before the closure
run began, gave the same slacks as the closure run.

.. list-table::
   :header-rows: 1

   * - figure
     - final-1 (5fba047)
     - final-2 (1e73494)
   * - partition setup and hold slack, sign-off
     - +23.0 ps, +11.1 ps
     - +21.5 ps, +12.0 ps
   * - top setup and hold slack, sign-off
     - +46.6 ps, +11.8 ps
     - +60.1 ps, +5.9 ps
   * - setup and hold slack, router's last report (partition, top)
     - +17.9 / +10.4 ps, +41.1 / +12.3 ps
     - +16.7 / +12.3 ps, +54.2 / +7.8 ps
   * - flat timing, whole design, setup and hold
     - +23.9 ps, +12.1 ps
     - +16.8 ps, +5.8 ps
   * - flat timing, worst setup across a partition edge
     - +65.9 ps
     - +80.9 ps (``scan_in[16]`` into ``u_plane_sw``)
   * - cells at synthesis (partition, top)
     - 31,652, 7,952
     - 31,271, 7,973
   * - cells placed, without taps and fill (partition, top)
     - 32,426, 8,483
     - 32,200, 8,524
   * - cells final, without taps, fill and decap (partition, top)
     - 34,787, 10,575
     - 34,639, 10,533
   * - chip total with four partitions, final
     - 149,723
     - 149,089
   * - die area (goal: at most 15,641 and 92,387 um2)
     - 15,641 and 92,386 um2
     - 15,641 and 92,386 um2
   * - partition utilization, placed and final
     - 53%, 55.0%
     - 53%, 55.1%
   * - power on the workload (partition, top)
     - 39.86 mW, 163.0 mW
     - 39.88 mW, 163.0 mW
   * - static drop (partition, top)
     - 0.19%, 0.31%
     - 0.19%, 0.31%
   * - SLVT share (partition, top)
     - 13.4%, 3.6%
     - 13.8%, 3.5%
   * - mutants caught, all and control (partition)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants caught, all and control (top)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches (partition, top)
     - 100%, over 99%
     - 100%, 99.2% and 99.4%
   * - DRC windows drawn, markers beyond the stock rules
     - 36 of 169 and 188 of 936, 0
     - 36 of 169 and 188 of 936, 0
   * - whole sign-off run time (partition, top)
     - 38 and 22 minutes, in separate calls
     - 23 and 38 minutes, in one call

The top's hold slack fell from +11.8 to +5.9 ps. Its five worst hold
endpoints are all scan inputs into the top's registers (``scan_in[32]`` to
``scan_in[35]``), each limited by a short data path and a capture clock 20 to
33 ps later than the port's reference. The flat whole-design hold of +5.8 ps is
the same kind of path. Both are positive at
the fast corner with the 8 ps hold uncertainty included, so no ECO was made.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - all checks passed, utilization 55.1% of 15,105 um2
   * - ``check-targets``
     - TARGETS PASS: channels 9.936 and 6.48 um, layers M1-M5 and M1-M7, no
       top net below M6 over a partition
   * - ``flat-timing``
     - FLAT PASS in both modes at both corners
   * - ``clock-check``
     - CLOCKS PASS: whole-design ``clk`` skew 28.1 ps slow (limit 73.4) and
       23.6 ps fast (limit 55.9), partition balance -3.7 to -0.6 ps slow and
       -3.7 to +1.0 ps fast
   * - ``latency``
     - LATENCY PASS: input 5, output 6 cycles at all four partitions
   * - ``reset-check``
     - RESET PASS: no control signal unknown after reset
   * - ``scan-shift``
     - SCAN PASS: 36 chains shift, 26,440 scan cells
   * - broken-input runs of the six checks above
     - each check failed on its broken input

The clock figures at each partition pin, from the same run, in ps:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - pin arrival, nw / ne / sw / se
     - mean insertion inside
     - top's own mean
     - balance range
   * - ``clk`` slow
     - 110.7 / 107.2 / 107.6 / 111.7
     - 250.6 to 253.6
     - 364.4
     - -3.7 to -0.6
   * - ``clk`` fast
     - 66.0 / 61.4 / 59.9 / 61.6
     - 141.0 to 142.4
     - 206.0
     - -3.7 to +1.0
   * - ``ring_clk`` slow
     - 135.3 / 137.3 / 140.5 / 142.1
     - 107.9 to 109.3
     - 249.5
     - -6.3 to +1.9
   * - ``ring_clk`` fast
     - 82.5 / 84.1 / 86.8 / 88.2
     - 65.0 to 65.9
     - 144.9
     - +2.7 to +9.1

Worst paths and margin
----------------------

``make worst-paths`` lists the five worst endpoints of each level from the
closure run's sign-off reports in ``runs/worst-paths.txt``. In short:

- Partition setup at SS: +21.5 to +22.2 ps, all register to register in the
  inverse row FFT's second stage (``u_stage2.delay_im`` to ``out_im``), 14
  stages of logic in 701 ps with 3 LVT and 12 RVT cells.
- Partition hold at FF: +12.0 ps on ``scan_in[7]`` into the ring station
  (port), then +12.4 to +12.8 ps on scan hops and short register paths in the
  gain (register to register), each one cell long with a capture clock 21 to
  26 ps late.
- Top setup at SS: +60.1 and +63.4 ps in the scale multiplier (register to
  register, 20 to 24 stages, mostly SLVT), and +62.5 to +64.1 ps from
  ``in_data[69]`` into the frame's credit counters (port, 320 ps input budget
  plus 8 to 9 stages).
- Top hold at FF: +5.9 to +10.8 ps, all ``scan_in`` ports into top registers,
  limited by a short data path and a capture clock 20 to 33 ps late.

No path of either level is SRAM-launched or SRAM-captured among the worst
five. If a later speed grade needed 10% more (826 ps), the partition would go
first: the inverse FFT's second stage and the other FFT stages would need a
register inside the twiddle multiply, then the gain's multiplies and the
window multipliers, since their 700 ps of logic cannot gain 83 ps from sizing
alone, and the partition has SLVT room (13.8% against 28%). In the top, the
scale multiplier would take two cycles. The file's last paragraph gives the
endpoint counts behind this order.

Mutant survivors
----------------

The partition's two survivors and the top's three are named with their
analysis in ``runs/mutants-final-2.rst``. None is killed. Partition survivor 6
(negative saturation of a forward FFT stage) is proved to change no output.
Partition survivor 3 and top survivors 6 and 14 are argued unreachable, the
first backed by simulation, the other two by argument only. Top survivor 90
(a commit taken one cycle late) changes the output only when a commit's
crossing ends in the one cycle before a tile starts; a bench check that caught
it had to read registers inside the design, which the sign-off bench refuses,
so it was withdrawn and the survivor stays open.

Not checked
-----------

DRC ran on the sampled windows only. SRAM timing, power and drop rest on
typical-only views and are estimates, and the SRAM GDS cells are empty. The
undefined arming case of the ring (an idle input cycle before, but not in, a
station's last reset cycle) is checked in the model only.
