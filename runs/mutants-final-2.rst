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
