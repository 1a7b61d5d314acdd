Release 1.5 bench
=================

Release 1.5's RTL is release 1.4's with ``eco/metal.patch``, and its bench is
release 1.4's ``tb/sdn_tb.sv`` with ``eco/metal_bench.patch``. ``make
metal-sources`` applies both to the copy in ``build/metal/src``. The patched
bench acts as a control hub of release 1.5 (interface, section "Broadcast
writes in release 1.5"). Before a held write to station 7 it commits
``CONTROL`` = 0 and fetches ``input stopped`` unless it already knows the input
stopped, and it commits ``CONTROL`` back before the input is offered again or
the next packet to station 0. It follows ``CONTROL`` and ``FETCHED`` ``[1]`` in
every packet that comes back, and fails any write to station 7 that comes back
taken while ``CONTROL`` reads 1 or ``FETCHED`` ``[1]`` is 0. The bench stays
within twelve runs: every new case rides in an existing run through
``+also``, listed in ``designs/sdn_plane-metal.json`` and
``designs/sdn_top-metal.json``.

The ring-reset case ``ringmid`` failed on the first form of ``eco/metal.patch``.
Station 0 set the refused bit on a header of station 7 before it was armed, so
a packet streamed through the end of a ring reset came back changed (step 3 of
the case, ``f0 70 0a 10 05`` came back as ``f8 70 0a 10 05``). The interface
says that a station that is not armed never sets ``refused``. The patch now
takes ``armed`` into the condition, as the station's busy refusal does, and
``ringmid`` passes.

Expectations moved
------------------

.. list-table::
   :header-rows: 1

   * - where
     - release 1.4
     - release 1.5
   * - ``ID`` reads: ``ring``, ``ring_reset_and_probe``, ``floor``'s five
       ``READ_CHECK`` events, the 30 answered ``ID`` reads of ``ringmid``
     - 0x5D4E10, 0x5D5010 + part_id
     - 0x5D4E20, 0x5D5020 + part_id
   * - every held write to station 7 of the cases, ``ring`` and
       ``fullscale_patterns``
     - sent as it stands
     - sent inside steps 1 and 2 of the procedure, with ``CONTROL`` committed
       back after it
   * - ``floor``'s five ``LOAD_FLOW`` events (64, 48, 40, 32 and 16 quads
       before a tile boundary) and the ``LOAD`` = 0 behind each
     - taken. Which partitions entered load mode was printed
     - both refused. After the last one, every partition out of load mode
   * - ``profile``'s ``PROFILE`` to station 7 at quad 1500, ``floor``'s
       ``GAIN_FLOOR`` to station 7 at quad 700, both while the input flows
     - taken, dropped, sticky bit set in every partition
     - refused at station 0, no sticky bit
   * - ``floor``'s sticky-bit checks at quad 1280
     - 1 at every station
     - 0 at stations 1, 3 and 4 in the first check and at 1 and 4 in the
       clearing check, where only the refused broadcast had set it

The bench moves the sticky expectations by rule. It keeps, for each
partition, whether a sticky bit came from a refused broadcast alone. To check
the rule, the model was run at revision 2 (``python3 model/check_model.py
--cases``). Its set differs from ``tests/cases-1.1`` in exactly the ten
``floor`` events and the 30 ``ringmid`` bytes above, and its inputs and outputs
are equal to release 1.1's.

New cases
---------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what it does
     - release 1.5
     - release 1.4's RTL
   * - ``load_phases``
     - ``stalls``
     - ``LOAD`` = 1 to station 7 at every one of the 256 quads of a tile,
       while the input flows with random stalls, each sent at least 16
       quads after the previous one came back. Load mode of every partition
       is fetched after every 128 and at the end
     - 256 of 256 phases, all refused, no partition in load mode, input never
       held
     - fails: the first one taken, partitions in load mode, input stalled
   * - ``stop_procedure``
     - ``flush``
     - steps 1 to 7 from quad 16 of a tile: ``GAIN_FLOOR`` and a profile
       entry written to station 7 with the values the case holds and read
       back, ``LOAD`` = 0 until unrefused, no quad taken between steps 2 and
       6. After step 7, ``FETCHED`` ``[1]`` is 0 and a broadcast is refused
     - passes, stopped at quad 2048, input running again
     - fails: ``FETCHED`` 0x000002 after step 7, broadcast taken
   * - ``fetched_clear``
     - ``ring``
     - with the top searching: ``CONTROL`` = 0 committed and fetched, then a
       ``COMMIT``, a ``FETCH``, a ``FETCH`` with a broadcast back to back,
       ``CONTROL`` = 1 written without a commit and written back to 0. Each
       broadcast ``FETCH`` is checked by its header and by every partition's
       fresh bit
     - passes
     - fails: ``FETCHED`` 0x00000A after a ``COMMIT``, every broadcast taken
   * - ``fetch_load_reset`` (L-2)
     - ``zeroprof``
     - steps 1 and 2 with the input held at quad 1280, the run's own main
       reset, then ``LOAD`` = 0 to station 7 (passes, as the interface says),
       ``FETCH`` at station 0 and ``LOAD`` = 1 to station 7 back to back
     - the ``LOAD`` = 1 refused, ``FETCHED`` ``[2]`` 1 and ``[1]`` 0 (enable 1,
       not stopped), no partition in load mode
     - fails: ``LOAD`` = 1 taken, every partition in load mode
   * - ``load_zero_way_out`` (L-1)
     - ``commit``
     - steps 1 to 4 from quad 6161, a ``FETCH`` at station 3 two ring cycles
       ahead of ``LOAD`` = 0 to station 7, ``CONTROL`` = 1 committed anyway,
       ``LOAD`` = 0 to station 7 again, then ``LOAD`` = 0 to stations 1 to 4
     - load mode 0 1 1 1 after the refused ``LOAD`` = 0, input stalled after
       16 quads, the second ``LOAD`` = 0 refused, all four out of load mode
       after the way out, input running again
     - fails: stations 4 and 2 took the refused ``LOAD`` = 0, the second one
       taken
   * - ``single_load`` (L-3)
     - ``markers``
     - ``LOAD`` = 1 to stations 1 to 4 one at a time from quad 180 of a tile,
       with the input flowing. Station 1 must be in load mode and no station
       ahead of a station in load mode out of it, then ``LOAD`` = 0 to each
     - load mode 1 0 0 0 (release 1.4's split), all released, input running
       again
     - passes, as it must: single stations keep release 1.4's outcome
   * - ``station7_kinds`` (L-4)
     - ``fullscale``
     - with the input flowing, a ``PROFILE`` to station 2 alone, then to
       station 7: ``PROFILE``, ``GAIN_FLOOR``, ``FETCH`` 0x000001 and
       0x000080, ``LOAD`` = 0, and writes to ``ID``, ``STATUS``,
       ``FETCHED``, 0x08 and 0x20. Then every partition's fresh bit, status,
       floor and profile entry 9
     - all ten refused, no fresh bit, sticky bit at station 2 only, floor and
       profile unchanged
     - fails: all ten taken
   * - ``reset_main_broadcast``
     - ``reset_main``
     - ``LOAD`` = 1 to station 7 in the first ring cycle after the run's
       one-cycle main reset at quad 4500
     - refused, no partition in load mode
     - fails: taken, every partition in load mode
   * - ``reset_ring_broadcast``
     - ``reset_ring``
     - ``LOAD`` = 1 to station 7 as the first packet on the third edge after
       the run's ring reset at quad 5965, ahead of the ``ID`` reads
     - refused, no partition in load mode
     - fails: taken in mid-traffic, stations 3 and 4 in load mode and 1 and 2
       not

Release 1.4's RTL was run by hand with the patched bench in Verilator, in
two forms: as built by ``make spare-sources``, where the ``ID`` checks fail in
``ring``, ``reset_ring`` and ``floor`` as they must, and with only its
revision cells turned to 2 (a scratch copy outside the repository, on the earlier machine), so that
the failures above belong to the cases and not to the revision. On the second
form every new case but ``single_load`` failed with its own messages, and
without any new case the moved expectations failed ``profile`` and ``floor``
alone.

Mutants
-------

Sign-off draws its mutants from each expression's text and has no setting
that points the draw at given lines (``signoff help function``; only
``[[mutants.keep]]``, which takes mutants out). With release 1.5's RTL the
draw is release 1.4's but for one mutant at each level, both where the text of
a line changed. In the top, 1.4's ``in_data[6]`` stuck at 1 in
``header_match`` gave way to mutant 4, ``'in_data[3] | refuse'`` stuck at 1 in
``sdn_ring_station.sv:130``, caught by ``profile``. In the partition, 1.4's
``header_write`` stuck at 0 in ``write_addressed`` gave way to a mutant of
``sdn_transpose.sv:145``, caught. No drawn mutant falls in ``broadcast_held``,
``header_refused``, ``broadcasts_open`` or the clear of ``FETCHED`` ``[1]``. The new logic was
therefore mutated by hand as well: 18 changes, each selected at run time in
one build of a scratch copy of the RTL, in every instance of its module, and
each run through all twelve runs.

.. list-table::
   :header-rows: 1

   * - hand mutant
     - runs that fail
   * - 1, ``header_refused`` stuck at 0
     - 8 (``load_zero_way_out``, ``floor``'s sticky checks, ``station7_kinds``)
   * - 2, the refused-header term inverted in ``write_addressed``
     - 12
   * - 3, ``broadcast_held`` stuck at 0
     - 10
   * - 4, ``!broadcasts_open`` inverted
     - 11
   * - 5, the station-7 compare stuck at 1
     - 12 (station 0 marks its own writes refused)
   * - 6, ``header_write`` stuck at 1 in ``broadcast_held``
     - 1 (``ring``: a read of station 7 comes back refused)
   * - 7, ``armed`` stuck at 1 (the first form of the patch)
     - 1 (``ringmid`` step 3)
   * - 8, ``broadcast_held`` left out of the forwarded bit
     - 10
   * - 9, the clear of ``FETCHED`` ``[1]`` stuck at 0
     - 3 (``fetch_load_reset``, ``stop_procedure``, ``fetched_clear``)
   * - 10, ``fetch_start`` stuck at 0 in the clear
     - 2 (``fetch_load_reset``, ``fetched_clear``)
   * - 11, ``commit_start`` stuck at 0 in the clear
     - 2 (``stop_procedure``, ``fetched_clear``)
   * - 12, ``!busy`` inverted in the clear
     - 3
   * - 13, ``!enable`` stuck at 1 in ``broadcasts_open``
     - 1 (``fetched_clear``, ``CONTROL`` = 1 written without a commit)
   * - 14, ``fetched[1]`` stuck at 1 in ``broadcasts_open``
     - 2 (``fetched_clear``, ``fetch_load_reset``)
   * - 15, ``fetched[0]`` read for ``fetched[1]``
     - 10
   * - 16, the clear writing 1
     - 3
   * - 17, partition revision bit 0 inverted
     - 3 (``ring``, ``reset_ring``, ``floor``)
   * - 18, top revision bit 1 inverted
     - 3 (``ring``, ``reset_ring``, ``floor``)

Every hand mutant is caught. Mutant 13 is caught by one step only. A commit
clears ``FETCHED`` ``[1]``, so no broadcast of the cases meets ``CONTROL`` = 1
with ``FETCHED`` ``[1]`` still 1, and ``fetched_clear`` writes ``CONTROL`` = 1
without a commit for it.

The survivors of sign-off's draw are release 1.4's, for the reasons given in
``runs/bench-1.4.rst``: 3 and 7 in the partition, and 15 (release 1.4's 14,
``port_tile_start`` stuck at 1, numbered one higher in this draw) and 93 in
the top.

Figures
-------

``make bench-metal THREADS=4`` on the development build, both levels side by
side (``build/metal/bench``, 9 min 21 s). The recipe passes no core count to
``signoff``, so each level used its default.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.4
     - partition, 1.5
     - top, 1.4
     - top, 1.5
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
     - 23.0
     - 26.9
     - 25.8
     - 22.7
   * - lines covered
     - 100% (675)
     - 100% (675)
     - 100% (890)
     - 100% (892)
   * - branches covered
     - 271 of 273
     - 271 of 273
     - 364 of 366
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
     - 14, 93
     - 15, 93

The 1.4 columns are from ``build/spare/bench4``. The simulation times were
measured with other work on the machine and move by a few seconds from run to
run. An earlier form of this bench, without the ``CONTROL`` = 1 step of
``fetched_clear``, on a copy with the ``armed`` term before the patch had it,
gave 22.3 s and 22.7 s with the same mutant outcome
(a scratch folder on the earlier machine). The runs'
lengths in ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - run
     - 1.4
     - 1.5
   * - ``workload``
     - 63,379
     - 63,379
   * - ``stalls`` with ``load_phases``
     - 88,256
     - 88,924
   * - ``reset_main`` with ``reset_main_broadcast``
     - 71,241
     - 73,721
   * - ``reset_ring`` with ``reset_ring_broadcast``
     - 61,095
     - 65,848
   * - ``profile``
     - 57,642
     - 58,858
   * - ``commit`` with ``load_zero_way_out``
     - 36,426
     - 44,015
   * - ``markers`` with ``single_load``
     - 47,572
     - 50,916
   * - ``fullscale`` with ``station7_kinds``
     - 87,651
     - 87,836
   * - ``zeroprof`` with ``fetch_load_reset``
     - 57,632
     - 61,290
   * - ``flush`` with ``stop_procedure``
     - 72,812
     - 80,832
   * - ``ring`` with ``fetched_clear``, then ``ringmid``
     - 63,995
     - 72,312
   * - ``floor``
     - 67,198
     - 59,453

``floor`` is shorter because the refused ``LOAD`` broadcasts no longer hold
the input. ``workload`` loads its profile at single stations and is unchanged,
so the power workload is release 1.4's.

Release 1.4's bench
-------------------

``make bench-spare THREADS=4`` with ``tb/`` unchanged, after the release 1.5
changes (``build/spare/bench``, 8 min 43 s): both levels PASS in lock, design,
bench, coverage and mutants, 28 of 30 and 20 of 20 mutants caught in the
partition and 29 of 30 and 19 of 20 in the top, survivors 3, 7 and 14, 93 as
before, RTL simulation 26.3 s and 26.5 s, ``bench_cycles`` 63,379.

Closure run
-----------

The ``CONTROL`` = 1 step of ``fetched_clear`` was committed in 7258c81, after
the figures above. ``make bench-metal`` at that commit, on a new build folder,
passed at both levels with the same mutant outcome (5 min 36 s; survivors 3
and 7 in the partition, 15 and 93 in the top). The closure run final-7 (commit
5502302) ran this bench inside the sign-off of both 1.5 levels: bench,
coverage and mutants passed, with 28 of 30 (3 equivalent) and 20 of 20
mutants caught in the partition and 29 of 30 (1 equivalent, 1 set aside) and
19 of 20 (1 equivalent) in the top, the same survivors, 100% of lines and 271
of 273 and 366 of 368 branches covered, and an RTL simulation of 14.9 s and
14.2 s (``runs/final-7.rst``). Release 1.4's bench (``make bench-spare``)
passed in the same run. The hand mutants above were run with the
bench of 7258c81 on the development build, and not again at that commit.

Not checked
-----------

- The hand mutants ran in Verilator on a scratch copy of the RTL, not through
  sign-off's mutant check.
- ``single_load`` passes on either release by design. Its split (1 0 0 0)
  depends on where the writes fall in the tile, which the case sets but does
  not force.
- The bench's view of ``FETCHED`` ``[1]`` is taken from the packets that come
  back. Between a ``FETCH`` and the read of ``FETCHED`` it does not know the
  bit and checks nothing.
- Sign-off's gate-level simulation of the new runs and equivalence were not
  run here. They belong to the full sign-off of release 1.5.
