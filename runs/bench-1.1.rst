Release 1.1 bench on the ECO'd RTL
==================================

Release 1.1 adds the gain floor as an ECO. Its RTL is the frozen RTL with
``eco/gain_floor.patch`` applied, and its bench is ``tb/sdn_tb.sv`` with
``eco/bench.patch`` applied. ``make eco-sources`` builds both copies. The
patched bench reads ``tests/cases-1.1``, which the model generates at ID
revision 1. That set holds every release 1.0 case with only its ``ID``
expectations moved, and the new case ``floor``. The ``ring`` and ``ringmid``
tests share one run after both resets, so the partition keeps twelve runs.

What ran
--------

All runs are at RTL on commit 3c869c8, with the sign-off configuration of the
partition's ECO::

    make eco-sources
    signoff run signoff/sdn_plane-eco.toml --only lock,design,bench --out /var/cache/bench-eco-plane -j 4
    signoff run signoff/sdn_plane-eco.toml --only mutants,coverage --out /var/cache/bench-eco-plane-mut -j 4
    signoff run signoff/sdn_plane.toml --only lock,design,bench --out /var/cache/bench-10-plane -j 4
    python3 model/check_model.py --cases

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - release 1.1 bench, 12 runs
     - PASS, 80 s, ``bench_cycles=63379``
   * - release 1.1 coverage
     - PASS
   * - release 1.1 mutants
     - PASS, 561 s, 2 survivors
   * - release 1.0 bench on the frozen RTL, 12 runs
     - PASS, 66 s, ``bench_cycles=63378``
   * - model self-check and both case sets rebuilt
     - CHECK PASS, release 1.0's set byte for byte

The one extra cycle of ``bench_cycles`` is the gain stage's new register. Every
case ends on the same quad and output counts as in release 1.0. The runs
``floor`` and ``ring +then=ringmid`` were also made in the four-state simulator
of ``tools/tools.mk``, and both gave ``BENCH PASS`` with the same cycle counts
as in Verilator.

LOAD with the input flowing
---------------------------

The case ``floor`` sends five ``LOAD`` broadcasts with the input flowing, at
offsets before a tile boundary. The bench prints which partitions entered
load mode 200 ``ring_clk`` cycles later, then sends ``LOAD`` = 0. In every
attempt the output matched the model, so no quad was lost or changed.

.. list-table::
   :header-rows: 1

   * - LOAD sent at quad of its tile
     - load mode (stations 1 to 4)
     - input stalled at quad
   * - 196
     - 1 1 1 1
     - 9488
   * - 210
     - 1 1 1 1
     - 10256
   * - 221
     - 1 0 1 0
     - 11024
   * - 226
     - 1 0 0 0
     - 11792
   * - 243
     - 1 1 1 1
     - 12816

Two attempts split the partitions across the boundary, as the plan's review
predicts: the stations early on the ring (nw, then sw) held before the tile,
and the others stayed out of load mode until ``LOAD`` = 0. The split depends
on the ring phase, which is fixed for the run, so another bench seed or clock
phase can move it. The printed outcome is not a check.

Mutants
-------

Sign-off judged 53 mutants. 44 failed a run and 4 hung a run, which both
count as caught, 3 were proved to change no output and were replaced, and 2
survived. One caught mutant is in the new floor stage (a bit of the floored
bin into the multiply), and four more are in the gain, control and ring
modules that the patch changes.

The survivors are the two of release 1.0, in unchanged code. Their analysis
is in the run record "Partition mutants after final-1", and it holds here
unchanged:

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - reason it stays
   * - 3
     - ``sdn_drain.sv:97``, ``last_word`` inverted in ``moved``
     - the stale request that ``moved`` stops is never raised, since the
       sample buffer always holds a word at a block's last grant
   * - 7
     - ``sdn_dp_sdf_stage.sv:27``, bit 0 of ``MIN_VALUE`` in the column FFT
     - the negative saturation of a forward stage is never taken

Three changes were also made by hand to a copy of the ECO'd RTL outside the
repository and run with ``floor`` and ``ring +then=ringmid``:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the limit compares ``cmd_data[15:0]`` instead of all 24 bits
     - caught by the read-back of 0x010000 in both runs
   * - ``min(G, floor)`` in place of ``max``
     - caught by ``floor`` at its first output
   * - ``fetch = cmd_kind[1]``, release 1.0's decode
     - not caught

The last change is not visible at any output. The floor has a case item of
its own ahead of the ``FETCH`` branch, so a floor write never clears the
sticky bit. The ring side stores ``FETCHED`` and the fresh flag only for
``FETCH`` commands. The mutant only adds a profile read and a reply value
that nothing stores. The bench's checks that a floor write of 1 or of
0x000647 is not a ``FETCH`` would catch a floor write that reached the
``FETCH`` branch, which was the hazard of release 1.0's decode.

Not checked
-----------

- At the time of these runs the top's ECO configuration did not exist. Its
  lock, design, bench, coverage and mutants passed later on the same bench
  (out folder ``/var/cache/bench-eco-top``), with survivors 6, 14, 90 and 93,
  as the next section describes.
- Gate-level simulation of the ECO'd netlists is sign-off's gatesim check,
  run in the closure run final-3, not here.
- Which partitions enter load mode after a flowing ``LOAD`` is only printed.
- The hub's procedure is run once, at one tile boundary.
- The bench expects ``GAIN_FLOOR`` to read 0 after a main reset and to keep
  its value through a ring reset, as the RTL does.

Top-level survivor 93: the last north-west scale station
--------------------------------------------------------

The top's mutant check on the ECO'd top (``signoff/sdn_top-eco.toml``) passed
its bar with four survivors. Three are release 1.0's (6, 14 and 90, in the run
record "Partition mutants after final-1", section "Top level"). Survivor 93 is
new::

    survivor 93 (control): sdn_top_station.sv:16: the value after 'out_valid <= 1'b0;' inverted,
    in the logic of u_lane_nw.g_stage[3].u_down_scale.out_valid

The station is the last one of the north-west scale bus and drives the
partition's ``scale_valid`` pin. In the mutated netlist that sign-off
simulates, the whole next value of the register is inverted,
``out_valid <= ~(rst_n & in_valid)``, not only its reset value. The station's
valid bit is then high through a reset and in every cycle that brings no new
scale, so the partition queues the station's held word, which is the latest
scale sent, in almost every cycle.

Why no run catches it
~~~~~~~~~~~~~~~~~~~~~

The mutant's queue always shows the latest scale. The design's queue shows
the oldest one that the gain has not taken. The two differ only when a second
scale arrives before the gain takes the first, at the tile's first bin. The
top sends the scale of tile n + 1 after the last quad of tile n + 1, which is
long after tile n has reached the gain while the tiles stream. A copy of the
design that printed every push onto a non-empty scale queue printed nothing
in any of the twelve runs, including ``stalls`` with its 6000-cycle output
hold. The drawn mutant, made by hand in a scratch copy, passed all twelve
runs, as in sign-off.

The interface lets the partition queue two scales, so a case that gets the
whole of tile n + 1 accepted before tile n leaves the forward transpose would
catch the mutant. No such case was found. It would need the pipeline to stop
between the forward transpose and the gain exactly at a tile boundary while
the input side still takes a whole tile, and whether any input reaches that
state was not settled. The survivor stays open.

Reset value of the station
~~~~~~~~~~~~~~~~~~~~~~~~~~

A narrower fault was tried first, with only the reset value inverted
(``out_valid <= 1'b1`` in reset), which sends a stray scale as the station
leaves reset. The partition registers its reset pin (``reset_n <= rst_n |
scan_mode``), so it leaves reset one edge after the top's stations, and its
``scale_valid`` pin register is held in reset in every cycle in which that
stray bit is high. With ``scan_mode`` low, no run can see this fault. Yosys
(``sat -tempinduct -set-init-zero``) proved it on a wrapper of the top's two
reset distribution stages, the original and the faulty station and the
partition's pin registers, with the synchronizer's output as a free input:
the pin registers are equal with ``scan_mode`` held at 0 (induction length 2),
and differ after three cycles with ``scan_mode`` free.

``scan_mode`` holds both synchronized resets inactive, so raised after
``rst_n`` rises it can release the partitions' pin registers early. The run
``flush`` now makes one more main reset of 20 cycles before its case.
``scan_mode`` rises on the third falling edge after ``rst_n`` rises, between
the top's two distribution stages, and falls four cycles later. The
partitions' pin registers then leave reset on the same edge as the top's
stations, one edge earlier than after a plain reset. The case is unchanged,
and every output is compared with the model as before. ``flush`` commits a
strength of 0x2BC on all four planes at quad 0 and has no restart, so a stray
scale stays in the queue until tile 0 reaches the gain.

Raised together with ``rst_n``, ``scan_mode`` lets the partitions out two
edges early. The faulty station then pushes two stray words, which wrap the
two-entry scale queue and are overwritten before they are read.
``scan_mode`` was raised on the falling edge of the release and on the first,
second and third after it, and only the third caught the fault.

.. list-table::
   :header-rows: 1

   * - run ``+test=flush``
     - design
     - reset value inverted
     - drawn mutant 93
   * - before, no ``scan_mode`` step
     - BENCH PASS, 37254 cycles
     - not run
     - passed every run (survivor)
   * - ``scan_mode`` raised with ``rst_n``
     - BENCH PASS
     - BENCH PASS
     - not run
   * - ``scan_mode`` raised on the third falling edge
     - BENCH PASS, 37276 cycles
     - BENCH FAIL at output 0
     - BENCH PASS

The first errors of the reset-value fault are in lane 0 only::

    ERROR [clk 27505, ring 5000, 25001590] output 0: expected 519e770d801e6545, got 519e770d801e658a
    ERROR [clk 27506, ring 5000, 25002499] output 1: expected 504175837d8b64f0, got 504175837d8b6a50

The step adds 22 cycles to ``flush`` and no run, so each level keeps twelve
runs. The partition's configuration runs the same bench, so the step runs
there too. Note that it catches the reset-value fault only, not the drawn
mutant, and that it uses ``scan_mode`` outside scan test. The interface states
what ``scan_mode`` does but not whether it may rise in functional operation.

The step was taken out of the bench again (commit 68d66b8), because it
raised ``scan_mode`` outside scan test and did not catch the drawn mutant.
The bench of release 1.1 has no such step, and the figures of the table
above are from the bench that had it.

Survivors 6 and 14
~~~~~~~~~~~~~~~~~~

Neither can be caught through the ports, and both stay listed.

- Survivor 14 holds the north-west ``port_tile_start`` at 1. It shows only if
  a quad other than quad 0 of a tile heads the partition's input buffer with
  no tile open. The top forwards whole tiles only, and after a main reset it
  forwards nothing before a stripe start, which reaches the partitions five
  edges after the top accepts it. They are out of reset by then, whether the
  reset ended by ``rst_n`` or by ``scan_mode``. When a reset begins, the
  stations stop sending no later than the partitions are reset, so a
  partition never keeps part of a tile across its own reset.
- Survivor 6 makes a stripe start in the south-west input buffer wait on
  ``free_after`` (block 0 of the bank of the other row parity) instead of
  ``free_stripe`` (bank 0, block 0). It never admits a stripe start earlier
  than the design, and the output data are the same. A difference shows only
  in when the input is accepted while the output is held at a stripe start,
  and the interface gives no cycle rule for that, so a bench check would test
  a figure that the specification does not state.

Runs
~~~~

The scratch copies stood in a folder outside the repository: the frozen RTL
with ``eco/gain_floor.patch``, a copy in which the north-west lane used a
renamed station with the fault only at stage 3 of the scale bus (once with
the reset value inverted, once with the drawn mutant's next value), and a
copy that printed pushes onto a non-empty scale queue. The bench was built
with the top's file list of ``designs/sdn_top-eco.json`` and the ``tb/models``
files, with the options that the sign-off check uses, and run from the
project root, for example::

    obj/bench +verilator+seed+1 +test=flush +period_ns=0.909

All twelve runs of the ECO design file passed on the unchanged copy with the
new bench. The drawn mutant was run in all twelve with all-ones start values
(``+verilator+rand+reset+1``), as sign-off's mutant runs are. Both levels were
then run by sign-off on commit 47ee514::

    make eco-sources
    signoff run signoff/sdn_top-eco.toml --only lock,design,bench,mutants,coverage --out /var/cache/mut93-top -j 4
    signoff run signoff/sdn_plane-eco.toml --only lock,design,bench --out /var/cache/mut93-plane -j 4

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - top: lock, design, bench, coverage
     - PASS, bench 12 runs, ``bench_cycles=63379``
   * - top: mutants
     - PASS, 718 s, 43 caught, 3 hung, 2 equivalent, 1 set aside,
       survivors 6, 14, 90 and 93 as before
   * - partition: lock, design, bench
     - PASS, 12 runs through the top

Left open
---------

- Survivor 93 is not caught. A case that queues two scales in the north-west
  partition would catch it, if any input can do that.
- Survivors 6, 14 and 90 stay as release 1.0 left them.
- The ``flush`` step with ``scan_mode`` was taken out, so nothing catches a
  fault of the stations' reset value that only ``scan_mode`` can show.
