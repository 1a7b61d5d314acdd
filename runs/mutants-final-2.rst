Partition mutants after final-1
===============================

Sign-off's mutant check on ``sdn_plane`` passed its bar at final-1 with two
survivors. Each was worked through from the specification and the model and
then confirmed on the RTL, with the mutation applied by hand to a copy of the
RTL outside the repository. Neither changes an output for any input that the
partition can receive, so no bench run can catch them, and both stay listed
here.

Survivor 3: drain block change
------------------------------

The mutant is ``rtl/sdn_drain.sv:97``, ``moved <= drain_grant & ~last_word |
band_select``. In the design, ``moved`` is set in the cycle after the last word
of a block is granted. It stops the request that the stale ``ready`` (the
finished bit of the old block, looked up a cycle ahead) would make for the
next block, which may not be finished yet. The mutant sets ``moved`` after
every other grant instead.

The mutant's missing ``moved`` matters only if the drain would ask for a word
in the cycle after a last-word grant. ``pending`` is 1 in that cycle, so it
asks only if the sample buffer is empty, which means the buffer's only word was
popped at the edge of the grant. A request is raised as soon as the buffer and
the read in flight hold less than two words, which happens just after a pop,
when the remaining word still needs four samples. The grant would therefore
have to come after three refused cycles. The drain is refused only while the
overlap-add uses the same bank, which a group of four samples does in two
cycles, one and four cycles after the group. Groups are at least four cycles
apart, so the bank is never taken for more than two cycles in a row, and the
buffer always holds a word when the last word of a block is granted.

The mutant's extra ``moved`` after other grants delays a request only where a
grant leaves the buffer empty, which is word 0 of a block after the drain has
waited. Word 1 is then granted at most four cycles after word 0, so it is in
the buffer when word 0's four samples have left, and the output stream does
not change.

The copy with the mutation passes all twelve bench runs in Verilator. A second
copy counted, in every run and in every partition, the last-word grants that
left the buffer empty and the cycles in which the mutant would ask where the
design does not. Both counts were 0 in all 48 drains, and the longest run of
refused requests was 2 cycles. A checksum of ``out_valid``, ``out_sample`` and
``drained_*`` in every cycle was the same for the design and the mutant in
every run. This is an argument backed by simulation and not a proof, and the
sign-off check's prover did not decide the mutant either.

Survivor 6: column FFT stage 3, negative saturation
---------------------------------------------------

The mutant is ``rtl/sdn_dp_sdf_stage.sv:27``, bit 0 of ``MIN_VALUE`` inverted
where ``saturate`` returns it, in the ``sum_re`` of the column FFT's third
stage. Every output of a forward stage is ``(a + b + 1) >> 1`` or
``(a - b + 1) >> 1`` of two W-bit values (the interface's ``h(u)``). The sum
``a + b + 1`` lies between ``-2**W + 1`` and ``2**W - 1``, and ``a - b + 1``
between ``-2**W + 2`` and ``2**W``, so after the halving both are at least
``-2**(W-1)``. The negative saturation of a forward stage is therefore never
taken, for any input and any W, and the value it returns never reaches an
output. Only the positive saturation of a difference of the two extreme
values is reachable, which the model's ``halve`` counts and which no windowed
tile reaches.

Yosys proves this for the stage as the column FFT uses it (W = 15, depth 2,
forward). The copy with the mutation, applied to all four outputs of the
stage, was proved equal to the original by Yosys (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status -assert``):
307 of 307 cells proven. The same flow on a copy with the positive saturation
value changed left 2 cells unproven and failed, as it must.

Sign-off run
------------

After the ring stations were armed (780cf1d) and the bench run ``ringmid``
was added, the mutant check ran once more on commit e4f953a::

    signoff run signoff/sdn_plane.toml --only mutants --out build/h2_mutants -j 4

It passed in 467 s, with the same two survivors.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - final-1
     - this run
   * - 30 over all modules
     - 26 caught
     - 28 caught (2 of them by hanging), survivors 3 and 6, 3 replaced as
       equivalent
     - 28 caught, survivors 3 and 6, 3 replaced as equivalent
   * - 20 in control logic
     - 14 caught
     - 20 caught (1 by hanging)
     - 20 caught

The three mutants that hung at final-1 now fail a run instead (``commit`` and
``ringmid``), and ``ringmid`` is now the run that catches the four mutants in
``rtl/sdn_ring_station.sv``.

Commands
--------

The scratch copies stood in a folder outside the repository. The bench was
built as the sign-off check builds it (Verilator with ``--binary --timing``
options, the ``tb/models`` files and the design's file list) and run once for
each of the twelve entries of ``designs/sdn_plane.json``. The mutations were
made with::

    sed 's/moved         <= drain_grant & last_word | band_select;/moved         <= drain_grant \& ~last_word | band_select;/' rtl/sdn_drain.sv
    sed "s/      return MIN_VALUE\[W-1:0\];/      return MIN_VALUE[W-1:0] ^ W'(1);/" rtl/sdn_dp_sdf_stage.sv

and the proof read the original and the renamed copy into Yosys with
``read_slang``, each under a wrapper of the forward stage at W = 15 and depth 2.

Left open
---------

Both survivors stay in the mutant list. Survivor 3 rests on the argument and
the simulation above, not on a proof of the whole partition.

Top level
=========

Sign-off's mutant check on ``sdn_top`` (commit 1e73494) passed its bar with
three survivors. None is caught by the bench yet. Two change no output for any
input that the top can give, and one can be caught only by timing a commit to
the cycle, which is still open. All three stay listed.

Survivor 90: commit taken one cycle late
----------------------------------------

The mutant is ``rtl/sdn_top_config.sv:35``, ``commit_take = commit_valid &
commit_seen``. It takes a commit one cycle after its request reaches the
``clk`` side and then again in every cycle while the request stands, with the
same data. The active copy is therefore loaded one cycle later, and again at
the next tile boundary with the same values. This changes the ports only when
a tile starts in the cycle between the two loads, which no case times.

The specification makes a commit active at once when the top is not inside a
tile. A bench check of this rule was tried. When the request rose while the
top was between tiles and no quad was offered, the active copy had to equal
the committed data after the second ``clk`` edge. It read the crossing and
framing registers of the top by name.

.. list-table::
   :header-rows: 1

   * - run ``+test=commit``
     - Verilator
     - the simulator
   * - RTL
     - BENCH PASS, 5 commits checked
     - BENCH PASS, 5 commits checked
   * - mutant
     - BENCH FAIL, 5 errors
     - BENCH FAIL, 5 errors

The first failure read::

    ERROR [clk 21879, ring 3977, 19888465] commit between tiles not active at once: 10000000000000000, expected 10bb8019006400320

All twelve runs of ``designs/sdn_top.json`` passed with it on the RTL in
Verilator. Sign-off's design check refuses a bench that reaches inside the
design, though (``fail bench/inside: 12 places where the bench reaches inside
the design``), so the check was taken out again (10bbf8e). A check at the
ports needs a case that lands a commit's request in the last cycle before a
tile starts. The model cannot time that from event indices alone, so the case
rules keep streaming commits within the first 128 quads of a tile. Note that
the simulator exits 0 after BENCH FAIL, so its verdict was read from the log.

Survivor 14: tile start at the north-west partition
---------------------------------------------------

The mutant is ``rtl/sdn_plane.sv:167``, ``port_tile_start`` of
``u_plane_nw`` held at 1. The input buffer reads the tile start only where it
admits a new tile (``start``), with no tile open and a quad at the head of its
FIFO. The top makes this bit itself (``quad_index == 0`` in the framing) and
forwards whole tiles of 256 quads only, because a broken tile row is
completed with zero quads. The lane stations are reset with the top. Every
quad that heads the FIFO with no tile open is therefore quad 0 of a tile, its
bit is 1 in the design as in the mutant, and no output can differ. At the
partition's own level, with free inputs, the mutant would be caught, but the
top cannot produce the input that does it. This is an argument from the RTL
and the specification. No proof or simulation was run for it.

Survivor 6: block check at a stripe start in the south-west partition
---------------------------------------------------------------------

The mutant is ``rtl/sdn_inbuf.sv:115``, the condition of ``block_free`` held at
0 in ``u_plane_sw``, so a stripe start waits on ``free_after`` instead of
``free_stripe`` (bank 0, block 0 drained). Because the top completes every
tile row, the tile before a stripe start always ends a row (column 16), or the
buffer is in its reset state (column 16, parity 1). ``free_after`` is then
``~undrained[~row_parity][0]``.

- After a row of parity 1, or from reset, this is bank 0, block 0, the same
  bit as ``free_stripe``.
- After a row of parity 0 in a stripe of three rows or more, it is bank 1,
  block 0, finished by the last row. Bank 0, block 0 was finished by the row
  before and leaves first, because the output is sent band by band. The
  mutant can only wait longer than the design, which does not change the
  output.
- After a stripe of one row, no block was marked in that stripe, and bank 0,
  block 0 was clear when it started.

So the mutant admits a stripe start no earlier than the design, and the
output stream is the same. This too is an argument and not a proof. No
equivalence was run, because the two modules differ for free inputs and only
the top's framing makes them equal.

Commands (top level)
--------------------

The scratch copies stood in a folder outside the repository. The bench was
built with Verilator (``--binary --timing``, the ``tb/models`` files and the
top's file list) and run from a folder that links ``tests``. The mutation was
made with::

    sed 's/assign commit_take = commit_valid & !commit_seen;/assign commit_take = commit_valid \& commit_seen;/' rtl/sdn_top_config.sv

The simulator ran the same file list with ``+test=commit``. The bench and
coverage checks of sign-off ran with the check in the bench (design failed on
it, as above) and again after it was taken out, for both levels::

    signoff run signoff/sdn_top.toml --only lock,design,bench,coverage --out /var/cache/sdn-h6/bench_top -j 4
    signoff run signoff/sdn_plane.toml --only lock,design,bench,coverage --out /var/cache/sdn-h6/bench_plane -j 4

Left open at the top level
--------------------------

Survivors 6 and 14 stay in the mutant list. They rest on the arguments above.
Neither was checked by simulation or proof. Survivor 90 is not caught. It
needs a port-level check with a commit timed to the cycle before a tile
starts. The mutant check was not run again.
