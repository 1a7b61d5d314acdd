Ring reset inside a back-to-back stream
=======================================

Review row R2-4 is a control hub that keeps sending packets back to back while
``ring_rst_n`` alone is pulsed and released inside a packet. The bench run
``ringmid`` covers it. It plays the generated case ``tests/cases/ringmid`` one
ring cycle at a time and compares ``ring_out`` at every edge with the byte that
the model gives (``run_ring`` in ``model/sdn_model.py``). The case has a
set-up step that commits enable 0, one ring reset with the ring idle and a
packet on the third edge after it, and five ring resets of 1 to 5 cycles that
end while packets stream, before byte 3, 0, 1, 2 and 4 of a packet. The
streamed packets hold writes to ``STRENGTH*`` and ``CONTROL``, a ``COMMIT``,
``FETCH`` at the top and at a partition, ``LOAD`` and a broadcast ``PROFILE``
write, and reads, and their data bytes are themselves headers and addresses.
After one idle cycle every register the stream could have touched is read,
``STRENGTH*`` and ``CONTROL`` are written and read back, and a ``FETCH`` at
every station shows that no commit, load or profile write took place.

The run was made in Verilator, built as sign-off builds the bench, and in the
four-state simulator of ``tools/tools.mk``, first on the RTL of the freeze
(d5e8d1d) and then on the RTL with the fix (780cf1d).

Before the fix
--------------

Every step with a streamed reset failed, and the two other steps passed. An
excerpt::

    [ring 543] step 2: ring reset of 1 cycles ending before byte 3 of back-to-back packets
    ringmid step 2: packet 10 01 00 10 02 sent at case cycle 555 came back as -- -- -- 10 02, expected 10 01 00 10 02
    ringmid step 2: packet 70 03 00 00 01 sent at case cycle 565 came back as 00 00 00 00 01, expected 70 03 00 00 01
    ringmid step 2: packet 20 00 12 34 56 sent at case cycle 585 came back as 5d 4e 00 34 56, expected 20 00 12 34 56
    ERROR [clk 5134, ring 933, 4666634] ringmid step 2: 25 ring_out cycles wrong
    [ring 933] step 3: ring reset of 2 cycles ending before byte 0 of back-to-back packets
    ringmid step 3: packet 00 00 a5 c3 5a sent at case cycle 970 came back as 00 00 5d 4e 00, expected 00 00 a5 c3 5a
    ringmid step 3: packet 00 01 a5 c3 5a sent at case cycle 1021 came back as 00 01 00 10 02, expected 00 01 00 00 00
    ringmid step 3: packet 00 03 a5 c3 5a sent at case cycle 1031 came back as 00 03 00 08 f0, expected 00 03 00 00 00
    ERROR [clk 7307, ring 1328, 6641634] ringmid step 3: 32 ring_out cycles wrong
    ERROR [clk 9479, ring 1723, 8616634] ringmid step 4: 46 ring_out cycles wrong
    ERROR [clk 11652, ring 2118, 10591634] ringmid step 5: 30 ring_out cycles wrong
    ringmid step 6: packet 00 0b a5 c3 5a sent at case cycle 2403 came back as 00 0b 00 00 0c, expected 00 0b 00 00 0a
    ERROR [clk 13825, ring 2513, 12566634] ringmid step 6: 28 ring_out cycles wrong
    ringmid: 6 ring resets, 2507 ring_out cycles checked, 161 wrong
    BENCH FAIL

In step 2 the stations took byte 3 of the ``STRENGTH0`` write as a header and
answered reads that the stream did not send (``5d 4e 00`` is the top's ``ID``).
In step 3 the reset ended on a packet boundary, so the stations framed
correctly but executed packets that must pass: ``STRENGTH0`` and ``STRENGTH2``
read back 0x001002 and 0x0008F0 instead of their reset values, and the reads
in the stream came back answered. In step 6 the top's status after the stream
shows enable 1 (0x0C), from a commit that no packet asked for. The leading
bytes missing from ring_out in steps 2 and 6 are bytes that the stations
dropped in reset.

Cause and fix
-------------

A station cleared its byte count and its forwarding register in a ring reset.
On release it counted from whatever byte the stream carried, so a reset that
ended inside a packet turned data bytes into headers until the hub paused.
The dropped bytes also left a gap that the next station took as the end of a
packet.

The specification now arms each station (Configuration ring, Ring reset). A
station leaves reset armed only if its input was idle in its last reset cycle,
and is otherwise armed by its first idle input cycle. Until then it forwards
every byte unchanged. The forwarding registers keep moving through the reset,
and ``ring_out_valid`` is held low until the synchronizer releases. Commit
780cf1d changed ``rtl/sdn_ring_station.sv`` to match.

The model's restart rule (``--ring-rule restart`` in ``model/check_model.py``),
which describes the stations before the fix, predicts 25, 32, 46, 30 and 28
wrong cycles for steps 2 to 6, the counts that the RTL showed.

After the fix
-------------

.. list-table::
   :header-rows: 1

   * - step
     - ring reset
     - wrong ring_out cycles, d5e8d1d
     - wrong ring_out cycles, 780cf1d
   * - 0
     - none (commit enable 0)
     - 0
     - 0
   * - 1
     - 3 cycles, ring idle
     - 0
     - 0
   * - 2
     - 1 cycle, ends before byte 3
     - 25
     - 0
   * - 3
     - 2 cycles, ends before byte 0
     - 32
     - 0
   * - 4
     - 3 cycles, ends before byte 1
     - 46
     - 0
   * - 5
     - 4 cycles, ends before byte 2
     - 30
     - 0
   * - 6
     - 5 cycles, ends before byte 4
     - 28
     - 0

On 780cf1d the run gives BENCH PASS in both simulators, in 0.3 s in Verilator,
and the eleven other runs still pass. Sign-off's bench steps then ran on
commit 6ece7df, which lists ``ringmid`` at both levels::

    signoff run signoff/sdn_top.toml --only lock,design,bench,coverage --out build/h2_bench_top -j 4
    signoff run signoff/sdn_plane.toml --only lock,design,bench,coverage --out build/h2_bench_plane -j 4

.. list-table::
   :header-rows: 1

   * - level
     - lock, design, bench, coverage
     - lines, branches covered
     - time
   * - ``sdn_top``
     - all passed, 12 runs
     - 100%, 99.4%
     - 102 s
   * - ``sdn_plane``
     - all passed, 12 runs, through the top's bench
     - 100%, 99.2%
     - 115 s

Not checked
-----------

The run does not cover the third case of the specification's table (an idle
edge among the first three of the four edges, with the last one busy), whose
outcome is not defined. No quads flow on ``clk`` during the run, although
``clk`` runs. A station that is busy while unarmed is not reached, because
the ring reset also clears the stations' crossings, so the rule that an
unarmed station never sets ``refused`` is not exercised. The gate-level runs
were not made for this change.
