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

- The top's ECO configuration did not exist yet, so the bench, coverage and
  mutants were not run on the top level. The top runs the same bench and
  cases.
- Gate-level simulation of the ECO'd netlists was not run.
- Which partitions enter load mode after a flowing ``LOAD`` is only printed.
- The hub's procedure is run once, at one tile boundary.
- The bench expects ``GAIN_FLOOR`` to read 0 after a main reset and to keep
  its value through a ring reset, as the RTL does.
