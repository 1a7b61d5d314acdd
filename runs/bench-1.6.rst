Release 1.6 bench
=================

Release 1.6 is release 1.5 with ``eco/fix.patch``, which gates station 0's
commit acknowledge (``commit_done``) with ``commit_seen`` in
``sdn_top_config``. Its bench is release 1.5's ``tb/sdn_tb.sv`` with
``eco/fix_bench.patch``, and ``make fix-sources`` applies all of them to the
copy in ``build/fix/src``. The bench stays at twelve runs. The two new cases
ride in the ``commit`` run through ``+also``, in both ``designs/sdn_top-fix.json``
and ``designs/sdn_plane-fix.json``.

The fault
---------

A ring reset withdraws a commit that already waits in the pending copy, and
its values still become active at the next tile boundary (Orthosie-SDN
interface, Clocks, resets and modes). In release 1.5 that activation pulsed
``commit_done`` with no commit request standing, and the crossing took it as
the done of whatever request stood in that cycle. A ``FETCH`` then came back with the previous
capture while its ``[0]`` = 1 cleared the sticky bit that it had just captured,
and a ``COMMIT`` ended its crossing while its values were still pending, so a
second ``COMMIT`` was accepted and could replace them before any tile used
them.

The cases
---------

Each sub-case starts from a main reset and follows the same steps. A ``FETCH``
at station 0 inside the first tile reads 0x000004, and a tile start offered in
the middle of that tile sets the sticky marker error. The top completes the
tile row and searches, the bench offers a stripe start and quads 1 to 254 of
its first tile, and stops. It writes ``STRENGTH0`` to ``STRENGTH3`` and
``COMMIT`` at station 0, and checks that station 0 is busy. ``ring_rst_n`` is
then low for one ``ring_clk`` cycle and the ring stays idle until the third
edge after it rises. The bench sends the next crossing write and keeps the
``ring_clk`` edge E that samples its last byte. It offers quad 255 between
the ``clk`` edges k - 1 and k after E and fails the sub-case unless the quad
was taken on edge k. A write whose E would fall within 50 ps of a ``clk``
edge is sent one ring cycle later. The clk side takes a write on the third
``clk`` edge after E, behind its two synchronizer flip-flops, so a ``COMMIT``
that meets the boundary on edges 1 to 3 must wait for the next one.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - after the ring reset
     - what must hold, for k = 1 to 6
   * - ``withdrawn_fetch``
     - ``commit``
     - ``FETCH`` with data 0x000001
     - once ``STATUS`` ``[1]`` is set, ``FETCHED`` reads 0x000005 (sticky
       marker error, active enable 1), and the next ``FETCH`` reads 0x000004
   * - ``withdrawn_commit``
     - ``commit``
     - ``CONTROL`` = 0, then ``COMMIT``, then 8 quads of the next tile offered
       back to back behind quad 255
     - for k = 1 to 3: the 8 quads are taken, ``STATUS`` ``[0]`` reads 1 three
       times, ``CONTROL`` = 1 and a second ``COMMIT`` come back refused,
       quads 264 to 510 are taken, station 0 is still busy before quad 511,
       and the input stops right after quad 511. For k = 4 to 6: none of the 8
       quads is taken. In both, station 0 then goes idle and ``FETCHED`` reads
       0x000003 (sticky marker error, input stopped, enable 0)

The case ends with a main reset and ``CONTROL`` = 1 committed, with the input
back under the run's control. Most of its length is the completed tile row
after each marker error. The ``commit`` run grows from 54,392 to 129,663
``clk`` cycles. Its ``FIGURE cycles`` line (44,015) is printed before
``commit_timing`` and is unchanged, and so is the length of every other run.

Release 1.5's RTL
-----------------

Release 1.5's RTL was run with the new bench, in Verilator, from a scratch
copy outside the repository that applies every patch but ``eco/fix.patch``.
The ``commit`` run fails at the three sub-cases that the fault predicts and
passes the other nine. The other eleven runs pass. From its log::

    withdrawn_fetch, edge 2: last byte sampled at 60094.084 ns (E, after clk 66110), quad 255 taken on clk edge 2 after E, then 0 quads of the next tile
    ERROR [clk 66264, ring 12047, 60234094] withdrawn_fetch, edge 2: FETCHED 000004, expected 000005 (sticky marker error, active enable 1)
    ERROR [clk 103492, ring 18815, 94074094] withdrawn_commit, edge 2: station 0 idle in 3 of 3 STATUS reads while the COMMIT waits for the tile boundary
    ERROR [clk 103552, ring 18826, 94129094] withdrawn_commit, edge 2: CONTROL = 1 taken while the COMMIT waits
    ERROR [clk 103613, ring 18837, 94184094] withdrawn_commit, edge 2: second COMMIT taken while the first waits
    ERROR [clk 103930, ring 18894, 94472370] withdrawn_commit, edge 2: 9 quads taken from quad 511, CONTROL = 0 must stop the input at the boundary after it
    ERROR [clk 104295, ring 18961, 94804094] withdrawn_commit, edge 2: FETCHED 000005, expected 000003 (sticky marker error, input stopped, enable 0)

Edge 3 of ``withdrawn_commit`` fails with the same five lines. The next
``FETCH`` of ``withdrawn_fetch`` at edge 2 reads 0x000004, so the marker error
was cleared without being reported.

.. list-table::
   :header-rows: 1

   * - sub-cases
     - release 1.5's RTL
     - release 1.6's RTL
   * - ``withdrawn_fetch``, edges 1, 3, 4, 5, 6
     - pass
     - pass
   * - ``withdrawn_fetch``, edge 2
     - fails: ``FETCHED`` 0x000004
     - passes: 0x000005, then 0x000004
   * - ``withdrawn_commit``, edge 1
     - pass
     - pass
   * - ``withdrawn_commit``, edges 2 and 3
     - fail: idle while pending, both writes taken, input not stopped,
       ``FETCHED`` 0x000005
     - pass
   * - ``withdrawn_commit``, edges 4, 5, 6
     - pass
     - pass

Hand mutants
------------

No mutant of sign-off's draw falls on the ``commit_done`` line, so the mend
was mutated by hand: nine changes, each selected at run time in one build of
a scratch copy of release 1.6's RTL, and each run through all twelve runs.
With no change selected, all twelve pass. Every run but ``commit`` passes
with each change.

.. list-table::
   :header-rows: 1

   * - hand mutant
     - runs that fail, and sub-cases
   * - 1, ``commit_done <= config_load`` (release 1.5)
     - ``commit``: fetch edge 2, commit edges 2 and 3
   * - 2, ``commit_done <= config_load & commit_valid``
     - ``commit``: commit edge 3
   * - 3, ``commit_done <= config_load & !fetch_valid``
     - ``commit``: fetch edge 2, commit edges 2 and 3
   * - 4, ``commit_done <= config_load & !fetch_seen``
     - ``commit``: fetch edge 2, commit edges 2 and 3
   * - 5, ``commit_done <= config_load & (commit_seen | commit_valid)``
     - ``commit``: commit edge 3
   * - 6, ``commit_seen`` kept until the activation instead of falling with
       the request
     - ``commit``: fetch edge 2, commit edges 2 to 6
   * - 7, ``commit_seen`` a one-cycle pulse after the take
     - none
   * - 8, release 1.5's ``commit_done``, with ``dst_done`` in
       ``sdn_top_ring`` taking it only for a commit request
     - ``commit``: commit edges 2 and 3
   * - 9, a commit taken while a withdrawn one waits does not replace it
     - ``commit``: commit edges 3 to 6

Mutant 7 survives. The request is then taken again every other cycle with
the same payload, and ``commit_done`` is set only when an activation falls one
cycle after a take. The acknowledge can come up to one tile later, but never
before the values are active and never without a request. The interface does
not bound how long a commit's crossing takes once its values are active, and
the bench does not check it. A check that station 0 goes idle within a few
ring cycles of the boundary at which a commit's values become active would
catch this mutant. It is not written yet and stays an open item of release
1.6. Mutant 9 shows that a ``COMMIT`` taken
while a withdrawn commit still waits must replace it (edges 4 to 6).

Figures
-------

``signoff run signoff/sdn_plane-fix.toml --only lock,design,bench,mutants,coverage -j 2``
and the same for ``sdn_top-fix``, both levels side by side, each with its own
output folder, on the development build (23 minutes). Both end in SIGNOFF
PARTIAL with no failed check. The release 1.5 columns are those of the
record Release 1.5 bench.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.5
     - partition, 1.6
     - top, 1.5
     - top, 1.6
   * - lock, design, bench, coverage, mutants
     - PASS
     - PASS
     - PASS
     - PASS
   * - bench runs
     - 12
     - 12
     - 12
     - 12
   * - RTL simulation of all runs (s, cap 40)
     - 26.9
     - 27.8
     - 22.7
     - 29.8
   * - lines covered
     - 100% (675)
     - 100% (675)
     - 100% (892)
     - 100% (892)
   * - branches covered
     - 271 of 273
     - 271 of 273
     - 366 of 368
     - 366 of 368
   * - mutants, all modules
     - 28 of 30, 3 equivalent
     - 28 of 30, 3 equivalent
     - 29 of 30, 1 equivalent, 1 set aside
     - 29 of 30, 1 equivalent, 1 set aside
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 19 of 20, 1 equivalent
     - 19 of 20, 1 equivalent
   * - survivors
     - 3, 7
     - 3, 7
     - 15, 93
     - 15, 93

The survivors are release 1.5's, for the reasons given in the record Release
1.4 bench and the surviving mutants, and no new one appears. The simulation times were measured with other work on the machine.
The twelve runs hold every case of release 1.5 unchanged. On release 1.6's
RTL each of them passes, and every run but ``commit`` keeps its length in
``clk`` cycles. The ``commit`` run with release 1.5's case list alone also
passes on release 1.6's RTL, at 54,392 cycles.

Not checked
-----------

- The hand mutants and the runs on release 1.5's RTL were run in Verilator
  on scratch copies, not through sign-off.
- Gate-level simulation and equivalence of release 1.6 were not run here.
  They belong to its full sign-off.
- The expectation of ``withdrawn_commit`` for each k rests on the clk side
  taking a write on the third ``clk`` edge after E. A change of the
  synchronizer depth moves it.
- Each sub-case runs at one phase of ``ring_clk`` against ``clk``, and each k
  at a different one. The outcome in the RTL depends on edge counts alone.
