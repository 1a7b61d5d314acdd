Release 1.4 bench and the surviving mutants
===========================================

Release 1.4's RTL is release 1.3's with the revision cells of
``eco/revision.patch``, copied and patched by ``make spare-sources`` into
``build/spare/src``. Sign-off draws its mutants from each expression's text, so
it drew the same 50 mutants from release 1.4 as from release 1.3, and the same
six survived the unchanged bench: 3 and 7 in the partition, 6, 14, 90 and 93
in the top. The bench ``tb/sdn_tb.sv`` is shared with releases 1.0 to 1.3, so
the new checks are switched on by the plusarg ``+also=NAME``, which only
``designs/sdn_plane-spare.json`` and ``designs/sdn_top-spare.json`` pass. Both
checks ride inside existing runs, and each design file keeps twelve runs.

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - case
     - release 1.4
   * - 6 (top)
     - ``sdn_inbuf.sv:115``, ``u_plane_sw``, block check at a stripe start
       held on ``free_after``
     - ``+test=reset_ring +also=stripe_hold``
     - caught
   * - 90 (top)
     - ``sdn_top_config.sv:35``, commit taken one cycle late
     - ``+test=commit +also=commit_timing``
     - caught
   * - 14 (top)
     - ``sdn_plane.sv:168``, ``u_plane_nw.port_tile_start`` stuck at 1
     - none reaches it
     - survives
   * - 93 (top)
     - ``sdn_top_station.sv:16``, last north-west scale station, next valid
       inverted
     - none reaches it
     - survives
   * - 3 (partition)
     - ``sdn_drain.sv:97``, ``last_word`` inverted in ``moved``
     - none reaches it
     - survives
   * - 7 (partition)
     - ``sdn_dp_sdf_stage.sv:27``, column FFT stage 3, negative saturation
     - none reaches it
     - survives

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

Survivors that no input reaches
-------------------------------

None of the four below changes an output for any input that the interface
allows, so no case was written for them. Each was run against every run of
the new bench, against 16 seeds each of ``stalls`` and ``reset_ring`` (random
input and output stalls with a 6,000-cycle output hold), and against two
scratch variants of ``stalls`` with the input trickled: 12% after the first 64
quads of each tile, and 4% over the first 32. None of these caught any of the
four.

- Survivor 14 shows only if a quad other than quad 0 of a tile heads the
  north-west input buffer with no tile open. The top forwards whole tiles
  only, completes a broken tile row with zero quads, and resets its lanes and
  the partitions together, so every such head is quad 0 of a tile
  (``reset_main``, with a one-cycle and a mid-tile main reset, and
  ``markers`` come closest).
- Survivor 93 changes the scale that the north-west gain takes only when a
  second scale arrives before the gain takes the first. The scale of tile
  n + 1 needs its last quad at the top, so the partition must already have
  taken about 240 samples of tile n + 1. Tile n reaches the gain about 25
  cycles after its last row leaves the row FFT, which takes 21 more samples
  of tile n + 1, or the flush rows after 16 idle cycles. The forward path has
  no other stall, so two scales never wait.
- Survivor 3 matters only if the drain is refused for three cycles in a row.
  The overlap-add takes a bank one and four cycles after each group of four
  samples, and groups are at least four cycles apart, so no refusal lasts
  more than two cycles (``runs/mutants-final-2.rst``).
- Survivor 7 is the negative saturation of a forward stage, which is never
  taken: ``(a + b + 1) >> 1`` of two W-bit values is at least ``-2**(W-1)``.
  Yosys proved the stage equal with the mutation (``runs/mutants-final-2.rst``).

So the aim that release 1.4's draw leaves no survivor is not met, and these
four stay listed.

Runs
----

The scratch runs rebuilt the bench of sign-off's mutated netlists of release
1.3 (final-5, ``/var/cache/sdn-final5/signoff/sdn_*-1200/mutants``) with the
new bench and Verilator, and ran each drawn mutant with
``+verilator+rand+reset+1``, as sign-off does. Scripts and logs are in
``build/spare/bench/scratch``. The sign-off runs were::

    make spare-sources
    signoff run signoff/sdn_plane-spare.toml --only lock,design,bench,mutants,coverage -j 4 --out build/spare/bench/sdn_plane
    signoff run signoff/sdn_top-spare.toml --only lock,design,bench,mutants,coverage -j 4 --out build/spare/bench/sdn_top

The baseline, before the new cases, is in ``build/spare/bench/base_plane``
and ``build/spare/bench/base_top``. The ``mutants.csv`` of the top's run names
the run that caught each survivor: 6 by ``test=reset_ring,also=stripe_hold``
and 90 by ``test=commit,also=commit_timing``. On the scratch builds of
final-5's netlists, every run of the new bench passed with no mutant on, 6 and
90 each failed exactly the run above, and 3, 7, 14 and 93 passed every run.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, before
     - partition, with the cases
     - top, before
     - top, with the cases
   * - bench
     - PASS, 12 runs
     - PASS, 12 runs
     - PASS, 12 runs
     - PASS, 12 runs
   * - RTL simulation of all runs (s, cap 40)
     - 17.5
     - 22.1
     - 18.1
     - 19.6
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
     - 28 of 30, 1 equivalent, 1 set aside
     - 29 of 30, 1 equivalent, 1 set aside
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 18 of 20, 1 equivalent
     - 19 of 20, 1 equivalent
   * - survivors
     - 3, 7
     - 3, 7
     - 6, 14, 90, 93
     - 14, 93
   * - mutant check time (s)
     - 373
     - 470
     - 611
     - 654

The simulation times were measured with the two levels running side by side
on a shared machine, so they vary by a few seconds from run to run. The two
branches left are release 1.3's (``sdn_plane_control.sv:95`` and
``sdn_transpose.sv:80``). Coverage reports nothing in the revision wrappers,
which are read through a constant, so no exclusion was added to
``signoff/sdn_*-spare.toml``.

Earlier releases
----------------

The earlier releases run the same ``tb/sdn_tb.sv`` (releases 1.1 to 1.3 with
``eco/bench.patch`` applied), without ``+also``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make bench-grade`` (release 1.3)
     - both levels PASS in lock, design, bench, coverage and mutants, with
       28 of 30 and 20 of 20 caught in the partition and 28 of 30 and 18 of
       20 in the top, and survivors 3, 7 and 6, 14, 90, 93 as in final-5
   * - ``make bench-power`` (release 1.2)
     - both levels PASS in lock, design, bench, coverage and mutants, with the
       same survivors
   * - ``make bench-eco`` (release 1.1)
     - both levels PASS in lock, design and bench
   * - ``bench-sdn_plane`` and ``bench-sdn_top`` (release 1.0), run as their
       ``signoff run`` commands with ``-j 4``
     - both levels PASS in lock, design, bench, coverage and mutants,
       ``bench_cycles=63378``, survivors as before

Models of the revision cells
----------------------------

Sign-off needs no model for a kit cell in RTL, but the project's own
simulations do. ``tb/models/TIEHIx1_ASAP7_75t_R.sv`` and
``tb/models/TIELOx1_ASAP7_75t_R.sv`` drive a constant 1 and 0. Without them the
simulator stops on release 1.4's RTL (``no module ... is named
TIEHIx1_ASAP7_75t_R``), and with them a run of the latency bench by hand
passes on it (``LATENCY PASS: input 5, output 6, at all four partitions``).

Not checked
-----------

- The cycle rule of the commit check is the bench's reading of the interface.
- In sign-off the trials of ``commit_timing`` run at the design files' 0.909
  ns only. 0.833 ns was run on the scratch build alone.
- Survivors 14, 93 and 3 rest on the arguments above and on simulation, not
  on a proof.
- Sign-off's gatesim of the new runs on release 1.4's netlists was not run
  here. It is part of release 1.4's full sign-off.
