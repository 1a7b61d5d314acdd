Release 1.4 bench and the surviving mutants
===========================================

Release 1.4's RTL is release 1.3's with the revision cells of
``eco/revision.patch``, copied and patched by ``make spare-sources`` into
``build/spare/src``. Sign-off draws its mutants from each expression's text, so
it drew the same 50 mutants from release 1.4 as from release 1.3, and the same
six survived the unchanged bench: 3 and 7 in the partition, 6, 14, 90 and 93
in the top. The bench ``tb/sdn_tb.sv`` is shared with releases 1.0 to 1.3, so
the new checks are switched on by the plusarg ``+also``, which only
``designs/sdn_plane-spare.json`` and ``designs/sdn_top-spare.json`` pass. It
takes one name or a comma-separated list (``+also=reset_held,input_bursts``),
and an unknown name fails the run. Every check rides inside an existing run,
and each design file keeps twelve runs.

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - cases
     - release 1.4
   * - 6 (top)
     - ``sdn_inbuf.sv:115``, ``u_plane_sw``, block check at a stripe start
       held on ``free_after``
     - ``stripe_hold``
     - caught
   * - 90 (top)
     - ``sdn_top_config.sv:35``, commit taken one cycle late
     - ``commit_timing``
     - caught
   * - 3 (partition)
     - ``sdn_drain.sv:97``, ``last_word`` inverted in ``moved``
     - ``credit_trickle``, ``drain_restart``, ``input_bursts``
     - survives
   * - 7 (partition)
     - ``sdn_dp_sdf_stage.sv:27``, column FFT stage 3, negative saturation
     - ``fullscale_patterns``
     - survives
   * - 14 (top)
     - ``sdn_plane.sv:168``, ``u_plane_nw.port_tile_start`` stuck at 1
     - ``search_junk``, ``reset_tile_start``, ``reset_held``
     - survives
   * - 93 (top)
     - ``sdn_top_station.sv:16``, last north-west scale station, next valid
       inverted
     - ``scale_pileup``, ``tile_end_pause``, ``output_phases``
     - survives

The runs of the release 1.4 design files are these. Both levels run the same
list.

.. list-table::
   :header-rows: 1

   * - run
     - added checks
   * - ``+test=reset_ring +also=stripe_hold``
     - survivor 6
   * - ``+test=profile +also=tile_end_pause,drain_restart``
     - survivors 93 and 3
   * - ``+test=commit +also=commit_timing``
     - survivor 90
   * - ``+test=markers +also=search_junk``
     - survivor 14
   * - ``+test=fullscale +also=credit_trickle,reset_tile_start``
     - survivors 3 and 14
   * - ``+test=zeroprof +also=fullscale_patterns``
     - survivor 7
   * - ``+test=flush +also=reset_held,input_bursts``
     - survivors 14 and 3
   * - ``+test=floor +also=scale_pileup,output_phases``
     - survivor 93

The other four runs (``workload``, ``stalls``, ``reset_main``, and ``ring``
followed by ``ringmid``) are as in release 1.3.

Stripe change with the output held
----------------------------------

The interface (section "Where requests meet", row "output credits at zero in
a partition") lets tile (t, c) leave the input buffer only once the drain has
read block (t - 2, c), which shares its bank, and after a stripe change only
the previous stripe's last finished band when it is in the same bank. Bands
alternate between the two banks. After a stripe of three tile rows the last
finished band is band 1, in the other bank from the next stripe's tile row 0,
so nothing in the interface holds the first tile of the next stripe.

With ``+also=stripe_hold`` the bench finds the first stripe start of the case
(quad 13056 in ``reset_ring``, after three tile rows) and holds ``out_ready``
low as soon as the 1024 outputs of band 0 are checked. The input must then
run on through the first tile of the next stripe within 20,000 cycles. The
hold is then released, and every output is compared with the model as before.
Survivor 6 makes the south-west partition wait at the stripe start for band 1,
block 0, which cannot leave while the output is held::

    design:     [clk 36096] output held after 1024 outputs, before the last band of a stripe of 3 tile rows; input at quad 9415
                [clk 42456] first tile of the next stripe accepted with the output held, 1024 outputs
    mutant 6:   ERROR [clk 56096, ring 10198, 50991264] input stopped at quad 13072 with the output held, short of the first tile of the stripe at quad 13056

The run gets 119 cycles longer (60,976 to 61,095).

Commit landing against a FETCH
------------------------------

A commit that reaches the ``clk`` domain while the top is not inside a tile is
active at once (section "Top registers (station 0)"), and ``COMMIT`` and
``FETCH`` cross into the ``clk`` domain by the same four-phase request
(section "Configuration ring"). The bench takes "at once" as the earlier
attempt in ``runs/mutants-final-2.rst`` did: the commit is active from the
second ``clk`` edge after the request is seen, where a ``FETCH`` captures the
status at the first.

With ``+also=commit_timing`` the bench appends three trials to the ``commit``
case, after its last output is checked. Each starts from a main reset, with
the top searching for a stripe start, and sends its packet from a falling
``ring_clk`` edge of one phase of both clocks, which recurs every 909 ring
cycles at 0.909 ns.

1. ``CONTROL`` = 0 is committed with no quad offered. The first cycle with
   ``in_ready`` low is taken as two cycles after the request was seen.
2. A ``FETCH`` is sent, and a stripe start is offered one cycle before the
   request is seen. ``FETCHED`` must read 0x4 (no longer searching).
3. The same, with the stripe start offered in the cycle the request is seen.
   ``FETCHED`` must read 0xC (still searching).

Survivor 90 takes the commit one cycle late, so ``in_ready`` falls one cycle
later, the second trial offers its stripe start in the capture cycle, and the
``FETCH`` still sees the search::

    design:     COMMIT of CONTROL = 0 sent at clk 36586, in_ready low from 29 cycles later
                FETCH sent at clk 41586, stripe start offered 26 cycles later: FETCHED 000004, expected 000004
                FETCH sent at clk 46586, stripe start offered 27 cycles later: FETCHED 00000c, expected 00000c
    mutant 90:  ERROR [clk 41765, ring 7593, 37964094] commit timing: FETCHED 00000c with the stripe start 27 cycles after the FETCH, expected 000004

The trials add about 10,400 cycles to the run (36,426 to 46,801), most of it
waiting for the phase to recur. The check was also run at the seven ring
phases that ``+seed=1`` to ``+seed=7`` give, with ``clk`` at 0.909 and at
0.833 ns. The design passed in all 14 runs (``in_ready`` low 28 to 31 cycles
after the commit) and mutant 90 failed in all 14. Note that the cycle rule is
the bench's reading of "at once". The interface does not state it in cycles.

Survivor 3: drain block change
------------------------------

In sign-off's netlist the mutant is ``moved <= drain_grant & ~last_word |
band_select`` in ``u_plane_nw.u_drain``. The design sets ``moved`` in the cycle
after the last word of a block is granted, which stops the request that the
stale ``ready`` (the old block's finished bit) would make for the next block.
The mutant can therefore read the next block before it is finished, but only
if the drain's sample buffer is empty in the cycle after a last-word grant.

Three cases drive the drain from the interface's two sides, the output credits
(section "Partition ports" and row "output credits at zero in a partition")
and the overlap-add's read-modify-write on the drain's bank (row "overlap-add
read-modify-write against the drain on one bank"). Each changes only the
timing of the handshakes, so every output is still compared with the model's
``out.hex``, and a held output must not change.

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - outcome
   * - ``credit_trickle``, in ``fullscale``
     - ``out_ready`` is high in one cycle of every 2 to 7, the spacing changing
       with every block of 64 outputs, for the whole of band 0. The
       partitions get their output credits back one at a time while tile row
       1 adds its upper quadrants into band 0's bank, so the drain sends in
       spurts and reads each block's last word at a different fill of its
       buffer against the overlap-add's bank cycles.
     - passes on the design, survives
   * - ``drain_restart``, in ``profile``
     - ``out_ready`` is low for 24 to 32 cycles after every 67 outputs (15
       stops in the run), so the partitions' credits run out and the drain
       restarts from a full buffer at a word of the block that moves on by 3
       at each stop.
     - passes on the design, survives
   * - ``input_bursts``, in ``flush``
     - from tile row 1 on, the input is offered in groups of four quads with
       0, 1, 2 or 3 idle cycles between them, so the overlap-add's groups of
       four samples reach the banks 4 to 7 cycles apart, the densest spacing
       and every phase of it against the drain.
     - passes on the design, survives

The interface cannot empty the buffer at a last-word grant. A request is
raised as soon as the buffer and the read in flight hold less than two words,
which is just after a pop, when the remaining word still has four samples to
send. An empty buffer after the grant therefore needs three refused cycles in
a row. The overlap-add takes the drain's bank one and four cycles after each
group of four samples, and groups are at least four cycles apart, so the bank
is never taken for more than two cycles in a row. Output credits only slow the
sending, which fills the buffer. To check this, a model of the drain's
registers was run in Python with random overlap-add groups (at least four
cycles apart, on either bank or always on the drain's), random finish times of
the blocks and random credit returns. With the mutation, none of 2,000 runs of
20,000 cycles read an unfinished block. With groups allowed one cycle apart,
which the interface cannot give, 19 of 200 did, and the design never did.

Survivor 7: column FFT stage 3, negative saturation
---------------------------------------------------

The mutant inverts bit 0 of the value that ``saturate`` returns below
``MIN_VALUE`` for ``sum_re`` of ``u_column_fft.u_stage3``. The interface says
(section "Forward FFT") that only a difference of the two extreme values
reaches the saturation. A sum is ``(a + b + 1) >> 1`` of two W-bit values,
which is at least ``(-2**W + 1) >> 1 = -2**(W-1)``, so the branch is never
taken for any input. One case was written, aimed at the stage's most negative
sums with the most extreme inputs that the interface allows.

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - outcome
   * - ``fullscale_patterns``, in ``zeroprof``
     - after the case, a main reset, then ``GAIN_FLOOR`` = 32768 broadcast in
       load mode, and two stripes of three tile rows of full-scale patterns
       made by the bench: a checkerboard of 0 and 65535, its inverse,
       alternating column pairs and alternating rows, one in each lane, turned
       by one lane in the second stripe. With the floor at 32768 every bin
       passes unscaled (section "Wiener gain"), so each of the 4096 outputs
       must equal the input at its place to within 256. The design's largest
       difference is 114.
     - passes on the design, survives

The interface gives no figure for "the rounding of the transforms", so the
bound of 256 (0.4% of full scale) is the bench's. No second or third case was
written for survivor 7, because the arithmetic above holds for every input and
a case cannot reach the branch. The earlier proof by Yosys
(``runs/mutants-final-2.rst``) showed the stage equal with the mutation.

Survivor 14: tile start at the north-west partition
---------------------------------------------------

The mutant holds ``port_tile_start`` of the north-west partition at 1. The
input buffer reads the tile start only when no tile is open, so the mutant
shows only if a quad other than quad 0 of a tile heads the north-west input
buffer with no tile open. The three cases bring the partition's input to an
unusual state by routes that the interface describes (sections "Image
geometry" and "Clocks, resets and modes").

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - outcome
   * - ``search_junk``, in ``markers``
     - after the reset, before the case, the top is offered 96 quads with no
       marker, a stripe start alone or a tile start alone. While it searches
       it must take each at once and discard it. Then the case runs, and
       every output is compared with the model.
     - passes on the design, survives
   * - ``reset_tile_start``, in ``fullscale``
     - ``rst_n`` is low for one cycle right after quad 0 of tile (1, 5) (quad
       5,632) is taken, so the tile start is in the lane stations or has just
       entered the input buffer. The case then runs again from quad 0 and
       every output after the reset is compared with the model.
     - passes on the design, survives
   * - ``reset_held``, in ``flush``
     - ``out_ready`` is held low from the start, so band 0 is not drained and
       tile (2, 0) stops in the input buffers, and a main reset of 20 cycles
       comes at quad 8,712 while the north-west buffer holds the first quads
       of that tile with no tile open. The output is then released and the
       case runs again from quad 0.
     - passes on the design, survives

The top forwards whole tiles only. While it searches it discards every quad
without both markers, on a marker error it completes the tile row with zero
quads, and the main reset reaches the lane stations and the partition from
the same distributed reset, the partition one edge later. After a reset the
input buffer is empty and the first quad forwarded is the first quad of a
stripe, and after a tile's 256th quad the next quad is quad 0 of the next
tile. A non-first quad never heads the buffer with no tile open.

Survivor 93: two scales waiting at the north-west gain
------------------------------------------------------

In sign-off's netlist the mutant inverts the next ``out_valid`` of the last
scale station of the north-west lane. The station then shows its held scale on
every cycle but the one after a new scale, so the partition's two-entry scale
queue is refilled with the latest scale. The gain takes the latest scale
instead of the oldest one waiting, which differs only if the scale of tile
n + 1 reaches the partition before the first bin of tile n reaches the gain.
In the cases the tiles' scales differ, because the frame counts of ``profile``
and ``floor`` change from tile to tile (section "Top noise scale").

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - outcome
   * - ``scale_pileup``, in ``floor``
     - ``out_ready`` is held low for 5,000 cycles from the first output of
       band 0, so the tiles of tile row 2 wait in the input buffers for band
       0 to be drained while the top keeps sending up to its credits. The
       input then runs at the pace of the output (quad 8,704 to 12,528 in
       12,300 cycles).
     - passes on the design, survives
   * - ``tile_end_pause``, in ``profile``
     - the input pauses for 12 to 20 cycles after the last quad of every
       tile, so that the input buffer's flush rows (after 16 idle cycles)
       start in some gaps and not in others, and tile n reaches the gain
       through the flush rows or through tile n + 1's samples at different
       offsets from tile n + 1's scale.
     - passes on the design, survives
   * - ``output_phases``, in ``floor``
     - ``out_ready`` is held low for 2,500 cycles at four places of tile row
       1 (quads 4,864, 5,925, 6,986 and 8,047, which are quads 0, 37, 74 and
       111 of their tiles), so that long output stalls start at different
       phases of a tile.
     - passes on the design, survives

The interface keeps the second scale from waiting. The top holds 16 credits
for each partition, and the input buffer holds 16 samples, so the scale of
tile n + 1, which the top computes after the tile's last quad, leaves the top
only after the north-west partition has taken at least 240 of that tile's
samples into its forward path. The forward path moves only with samples or
flush rows, and the first bin of tile n reaches the gain about 21 samples of
tile n + 1 after tile n's last row, plus about 25 cycles, or through the flush
rows when the input pauses at a tile boundary. An output stall holds tiles in
the input buffer, in front of the forward path, so it holds tile n + 1 and its
scale back too.

Runs
----

The cases were first run in Verilator on sign-off's mutated netlists of
release 1.4 (``build/spare/bench/sdn_*/mutants``, from the earlier sign-off
run), rebuilt with the new bench, with ``+signoff_mutant=N`` and
``+verilator+rand+reset+1`` as sign-off does. With no mutant on, all twelve
runs passed on the partition's build. Survivors 3 and 7 (partition netlist)
and 14 and 93 (top netlist) passed all twelve runs. Mutant 2 of the top, which
the check catches, failed ``markers`` on a build of the same kind, which shows
that the mutant was switched on. Survivors 3 and 14 were also applied by hand
to a copy of ``build/spare/src`` (``build/spare/bench4/scratch/hand``), in the
RTL module and so in all four partitions, and the RTL bench passed all twelve
runs with each. Survivors 7 and 93 sit in shared functions and stations that
the RTL cannot mutate in one instance alone, so they were run on sign-off's
netlists only. Scripts and logs are in
``build/spare/bench4/scratch``, and the Python model of the drain is
``build/spare/bench4/scratch/drain/search.py``. The sign-off runs were::

    make spare-sources
    signoff run signoff/sdn_plane-spare.toml --only lock,design,bench,mutants,coverage -j 4 --out build/spare/bench4/sdn_plane
    signoff run signoff/sdn_top-spare.toml --only lock,design,bench,mutants,coverage -j 4 --out build/spare/bench4/sdn_top

Both levels pass lock, design, bench, coverage and mutants. The earlier
figures are those of the previous bench of release 1.4, with
``stripe_hold`` and ``commit_timing`` alone (``build/spare/bench``). Times
were measured with the two levels running side by side on a shared machine,
so they vary by a few seconds from run to run.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, before
     - partition, now
     - top, before
     - top, now
   * - bench
     - PASS, 12 runs
     - PASS, 12 runs
     - PASS, 12 runs
     - PASS, 12 runs
   * - RTL simulation of all runs (s, cap 40)
     - 22.1
     - 23.0
     - 19.6
     - 25.8
   * - lines covered
     - 100% (675)
     - 100% (675)
     - 100% (890)
     - 100% (890)
   * - branches covered
     - 99.27% (271 of 273)
     - 99.27% (271 of 273)
     - 99.45% (364 of 366)
     - 99.45% (364 of 366)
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
     - 14, 93
   * - mutant check time (s)
     - 470
     - 478
     - 654
     - 621

In the top's ``mutants.csv``, 6 is still caught by
``test=reset_ring,also=stripe_hold`` and 90 by ``test=commit,also=commit_timing``.
The two branches left are release 1.3's (``sdn_plane_control.sv:95`` and
``sdn_transpose.sv:80``). Coverage reports nothing in the revision wrappers,
which are read through a constant, so no exclusion was added to
``signoff/sdn_*-spare.toml``.

Earlier releases
----------------

The earlier releases run the same ``tb/sdn_tb.sv`` (releases 1.1 to 1.3 with
``eco/bench.patch`` applied), without ``+also``. With no ``+also`` the new
code offers and takes quads exactly as before.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - folder
   * - ``signoff run signoff/sdn_plane-1200.toml --only lock,design,bench``
       (release 1.3)
     - PASS in lock, design and bench, RTL simulation 22.7 s
     - ``build/spare/bench4/old-plane``
   * - ``signoff run signoff/sdn_top-1200.toml --only lock,design,bench``
       (release 1.3)
     - PASS in lock, design and bench
     - ``build/spare/bench4/old-top``
   * - ``make bench-grade`` (release 1.3, 397 s)
     - both levels PASS in lock, design, bench, coverage and mutants, 28 of 30
       and 20 of 20 caught in the partition, 28 of 30 and 18 of 20 in the
       top, survivors 3, 7 and 6, 14, 90, 93 as in final-5
     - ``build/grade/bench``
   * - ``make bench-power`` (release 1.2, 635 s)
     - both levels PASS in lock, design, bench, coverage and mutants, with the
       same survivors
     - ``build/power/bench``
   * - ``signoff run signoff/sdn_plane.toml`` and ``sdn_top.toml`` with
       ``--only lock,design,bench`` (release 1.0, ``tb/sdn_tb.sv`` as it is)
     - both levels PASS in lock, design and bench, ``bench_cycles=63378``
     - ``build/spare/bench4/rel10-plane``, ``build/spare/bench4/rel10-top``

``make bench-eco`` (release 1.1) was not run again.

Not checked
-----------

- The cycle rule of the commit check is the bench's reading of the interface.
- The bound of 256 in ``fullscale_patterns`` is the bench's. The interface
  gives none.
- Survivors 3, 14 and 93 rest on the arguments above and on simulation, not
  on a proof. Survivor 7 rests on the arithmetic above.
- Sign-off's gatesim of the new runs on release 1.4's netlists was not run
  here. It is part of release 1.4's full sign-off.
