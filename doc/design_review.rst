Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone. The plan of release 1.1 was reviewed from the requirements,
the plan and release 1.0's specification and RTL. Each row gives the failing
case that was shown, its severity, the fix that the plan and this
specification now carry, and the test or run that covers it. Bench runs are
the ``+test=NAME`` runs of ``tb/sdn_tb.sv``. In release 1.1 they are the runs
of the bench as ``eco/`` patches it, which reads the cases in
``tests/cases-1.1``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Overlap-add partial sums overflow 16 bits: a flat full-scale region with
       unity gain gives contributions of 64282, 624, 624 and 6, which wrap to 0
     - high
     - Each windowed contribution is rounded down and clamped to
       ``[0, lim[y][x]]``, and every add saturates at 65535; the model does the same
     - bench ``fullscale`` (flat and edge tiles, unity and strong gain)
   * - DR-2
     - The single-port profile table is read in every cycle while tiles stream,
       so a write waits forever; a read cannot return inside one ring packet
     - high
     - A column reads only its nine distinct radial indices; profile writes are
       applied only in load mode, with the plane empty, else refused with a
       sticky bit; profile and status reads are posted (``FETCH``, ``FETCHED``)
     - bench ``profile`` and ``ring``
   * - DR-3
     - Inverse FFTs fed in bit-reversed order without a reorder return the wrong
       frequencies (ky = 1 is read as ky = 8)
     - medium
     - Forward FFTs are decimation in frequency, inverse FFTs decimation in time;
       the inverse transpose reads kx bit-reversed
     - model self-check against a floating-point FFT; bench ``zeroprof``
       (single-bin tiles along both axes)
   * - DR-4
     - A commit changes a tile already in flight, loads data written after the
       commit, and reaches partitions on different tiles
     - high
     - Only the top has committed configuration; a commit copies the ring
       registers into a held copy, crosses by a four-phase handshake into a
       pending copy, and becomes active at a tile boundary; strengths are
       captured at each tile start; a busy station refuses writes
     - bench ``commit``
   * - DR-5
     - A synchronous reset does not reach a clock-gated stage whose gate is closed
     - high
     - The synchronized reset opens every clock gate
     - bench ``reset_main`` (reset in mid-traffic with the output stalled, and an
       access in the first cycle after it)
   * - DR-6
     - One inserted row cannot flush a pipelined single-path delay feedback FFT,
       so the last tile of a stream never leaves
     - high
     - The unit in front of each FFT inserts whole empty rows or columns, enough
       for the delay lines and every pipeline register of the FFTs behind it
     - bench ``flush`` (stream end with no later input)
   * - DR-7
     - Tile framing is lost after a main reset or a bad marker
     - medium
     - The top alone decides tile boundaries, discards until a stripe start after
       a main reset or a marker error, and regenerates markers
     - bench ``reset_main`` and ``markers``
   * - DR-8
     - Overlap-add banks on the inner edge leave about 16 um for about 95 pins,
       and the drain window was overstated
     - medium
     - No macro on the inner edge; banks along the south edge, set back, pins
       toward the pin band; drain window corrected to about 4,200 cycles
     - floorplan check in CI and the placed layout picture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A commit of enable = 0 stops the input at a tile start; a later commit of
       enable = 1 waits in the pending copy for a tile start that can never come,
       so the input hangs until a main reset
     - high
     - The pending copy becomes active at once whenever the top is not inside a
       tile (between tiles, stopped or searching), and at the next tile boundary
       otherwise; the enable resets to 1
     - bench ``commit`` (stop, then restart)
   * - R2-2
     - A marker error at quad 100 of a tile leaves 100 samples in the
       partitions, which are then combined with the next stripe's first tile;
       rows, tiles and scales stay misaligned
     - high
     - After a marker error the top completes the broken tile row with zero
       quads, and sends their scales, before it searches for the next stripe
       start; the quad that showed the error starts the search
     - bench ``markers`` (tile start one quad early and late, stripe start in mid
       row)
   * - R2-3
     - A profile load of 64 packets takes about 1.6 us; a stripe that starts in
       the middle of it is filtered with part of the old and part of the new
       profile, and a broadcast reaches the planes at different times
     - medium
     - Load mode: after ``LOAD`` = 1 the partition stops taking tiles from its
       input buffer and applies ``PROFILE`` writes only once no tile is left
       before the end of the gain stage. Credits stop the top meanwhile. This
       needs no new port, unlike a stopped signal from the top
     - bench ``profile``
   * - R2-4
     - The control hub sends packets back to back, and a ring reset alone ends
       after byte 2 of a packet. Every station restarts its byte count and takes
       byte 3 as a header, so data bytes execute as writes or commits until the
       hub pauses. The reset of each forwarding register also puts a gap into
       the stream, and the next station takes the rest of the broken packet as
       a new packet
     - high
     - Fixed. A station left reset counting bytes from wherever the stream
       stood. It now executes nothing until it is armed, at once when its last
       reset cycle saw an idle input and otherwise by the first idle input
       cycle, and an unarmed station forwards every byte unchanged. The
       forwarding registers have no reset, so a ring reset puts no gap into the
       stream
     - bench ``ringmid`` (ring reset ending inside a packet of a back-to-back
       stream), at both levels

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - A ``LOAD`` broadcast while tiles stream reaches the partitions one ring
       cycle apart. With a tile boundary between the arrivals, nw and sw hold
       before tile n while se and ne start it. nw and sw stop returning
       credits, the top stops, and se and ne wait inside tile n and never
       enter load mode, so a broadcast floor write lands in nw and sw only.
       Release 1.0 has the same fault for profile writes
     - high
     - The specification gives the control hub's procedure (``CONTROL`` = 0 and
       a commit, wait for ``input stopped``, ``LOAD`` = 1, wait for load mode in
       every partition, write, ``LOAD`` = 0, ``CONTROL`` = 1 and a commit) and
       states the outcome of a ``LOAD`` sent while the input flows. The release
       1.0 notes carry it as an erratum
     - bench run ``floor``: a broadcast floor change in mid-stream by the
       procedure, a floor write outside load mode, and five ``LOAD``
       broadcasts with the input flowing, 64 to 16 quads before a tile
       boundary. The output is compared, so nothing may be lost, but which
       partitions entered load mode is printed and not compared. On the ECO
       netlists: sign-off's gatesim check of both ECO'd levels in final-3,
       24 of 24 items
   * - E-2
     - The compare and select cannot share stage 12 with the multiply, because
       the gain's worst setup slack is under 30 ps and a 16-bit compare and
       select takes several cells. The new bin hop from ``re[11]`` to a new
       flip-flop is one cell, like a release 1.0 path that holds at +12.7 ps,
       and the ECO flow had no step to build or balance a new clock branch
     - medium
     - The floored gain gets a register stage and a clock gate of its own
       (``u_floor_gate``), and the gain stage takes 14 cycles. The ECO builds
       the new branch, balances it to its neighbours, and repairs setup and
       hold with only new and resized cells free to move
     - sign-off timing of the ECO'd partition at SS and FF in final-3 (setup
       +28.3 ps on the multiply from ``floor_gain``, hold +9.9 ps), with the
       gain stage's worst paths before and after in the run record eco-1
       (floor stage +91.9 ps setup, +30.4 ps hold).
       Bench run ``floor`` checks the new stage's function with floors of
       their own on the four planes and floors of 0, 1, 32767, 32768 and
       above
   * - E-3
     - Placing a new flip-flop on the nearest scan chain can put a ``clk``
       flop on the ``ring_clk`` chain, because the floor register's fan-in is
       the crossing's payload. That hop fails hold in shift at FF by about 55
       ps, and neither the shift constraints (the two clocks are not timed
       together) nor the zero-delay shift simulation sees it. The shift check
       also expects release 1.0's chain lengths
     - medium
     - New flip-flops join a chain of their own clock only, and the ECO writes
       the chain lengths that the shift check expects
     - scan shift on the ECO'd layouts (``eco-scan-shift``) and the floorplan
       check's rule that every chain has one clock (``eco-check-floorplan-final``,
       with ``eco-check-floorplan-broken-chains`` failing on a ``clk`` flop in
       chain 7), both in final-3
   * - E-4
     - Command kind 3 already acts as a ``FETCH`` in the ``clk`` domain, which
       decodes ``FETCH`` from the upper kind bit alone. A floor write of 1
       would clear the sticky bit, and one with bit 6 set would start a profile
       read
     - low
     - The ``clk`` side decodes ``FETCH`` as kind 2 exactly and the floor
       (kind 3) in a branch of its own
     - bench run ``floor`` (floor writes of 1 and of 0x000647 in load mode,
       after which ``FETCHED``, its fresh bit and the sticky bit are
       unchanged) and bench run ``ring`` (read back through ``FETCH`` bit 7,
       and bit 6 taking the profile over the floor)
   * - E-5
     - Release 1.0's bench cases cannot pass unchanged, because the register
       test, the ring reset probe and the expected ring bytes of ``ringmid``
       carry the release 1.0 ``ID`` values
     - low
     - Every release 1.0 case passes with only its ``ID`` expectations moved to
       revision 1, and ``ringmid`` is generated again from the model
     - every release 1.0 case, carried into ``tests/cases-1.1`` with
       ``ringmid`` generated again, and the ``ID`` reads of every station in
       bench run ``floor``. On the ECO netlists: sign-off's gatesim check of
       both ECO'd levels in final-3, 24 of 24 items

Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - Flat timing reads paths inside a partition up to 8.5 ps worse than the
       partition's own sign-off, and hold inside a block 4 to 6 ps worse, so a
       recovery that leaves a path at +3 ps fails flat, and hold was checked
       only before routing
     - high
     - The partition keeps at least 10 ps of setup and 8 ps of hold slack at
       its own sign-off. Setup and hold are repaired after detailed routing,
       on extracted wires, and flat timing runs before a round is kept. The
       recovery cost 8 ps of setup for 157 downsized cells and is left out
     - partition sign-off in final-4 (setup +29.0 ps, hold +9.8 ps), flat
       timing at all four placements in final-4 (whole design +20.7 ps setup and +5.1 ps hold), and the
       rounds in eco-2, where round 2 was rejected for hold +5.7 ps
   * - P-2
     - The cells draw about 11 mW, so sizing alone could not reach the target.
       The SRAM views charge their clock energy on every edge, 20.7 mW for the
       seven
     - high
     - A clock gate on each SRAM's clock, enabled by its ``ce``; the breakdown
       read first from final-3 (power-1)
     - partition power check in final-4: 25.30 mW against 37.0 mW
       (40.01 mW in final-3), with the breakdown before and after in
       ``runs/final-4.rst``
   * - P-3
     - Threshold swaps save almost nothing at the typical corner, where power
       is measured, and cost setup at the slow one
     - medium
     - No threshold swaps; the recovery stage runs with them barred, and is
       left out
     - leakage in final-3 and final-4 (0.973 and 0.973 mW, of which the
       standard cells 0.07 mW), in ``runs/final-4.rst``
   * - P-4
     - A top that is only timed again would ship release 1.1's partitions
       under 1.2's figures, or fail the levels check
     - medium
     - The top is finished again from release 1.1's routed top, with the 1.2
       partition's GDS, LEF and timing views, and its configuration names the
       1.2 partition's run
     - sign-off of ``sdn_top-power`` in final-4 (levels, drc and lvs passed),
       and the hand-off check on the 1.2 views
   * - P-5
     - The block target did not follow from the partition target, and a
       copied configuration line would hold the top at 1.1's partition power
     - low
     - The block target is 151.7 mW for partitions of 37.0 mW, and the top's
       configuration types no partition power, so it takes the partition
       run's own
     - power check of ``sdn_top-power`` in final-4 (104.8 mW against
       151.7 mW; its macro class, 101.21 mW, is four times the 25.30 mW of
       the partition's run)

Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The plan counted the partition's clock loss as skew that the tree
       could give back, but almost all of it is on-chip variation on the part
       of the tree that launch and capture do not share; at 833 ps the worst
       gain path had to lose about 57 ps of logic and repeaters
     - high
     - The plan states where the loss is, and a synthesis and placement trial
       at 833 ps reported every class of paths before the first layout of
       record. Synthesis with the longer search and SLVT within the cap,
       release 1.0's placement and repair, and an ECO stage of SLVT swaps
       after routing close every class; no pipeline register is added
     - the trial ``runs/grade-1.rst``; the grade's sign-off timing in final-5
       (partition setup +12.8 ps, hold +11.8 ps; top +20.2 ps and +13.7 ps), flat
       timing at all four placements in final-5 (whole design +10.8 ps setup and +11.9 ps hold; FLAT PASS), and the class
       report of final-5 (``runs/final-5.rst``)
   * - S-2
     - The fixed outline leaves about 75 um2 for the grade to grow
     - medium
     - Threshold swaps first, synthesized area checked before placement; a
       miss would go to the pending list. The grade's synthesized partition
       has 45 um2 less cell area than release 1.0's at 909 ps
     - the grade's floorplan and targets checks in final-5: partition
       utilization 55.1% (at most 56%), sign-off cell area 5,278.8 um2
       against release 1.2's 5,343.2 um2
   * - S-3
     - Keeping 600 ps for the top would leave the partition's pin registers
       206 ps and fail them by about 26 ps
     - medium
     - The partition keeps 282 ps behind each link, credit, reset and scan
       pin, and the top's share is 524 ps; ``scan_en`` keeps 482 ps and the
       top's share is 324 ps (the plan's section "Release 1.3: the 1200 MHz
       grade")
     - the partition's sign-off timing of its pin registers in final-5 and
       the class report (pin inputs +13.0 ps, pin outputs +94.6 ps), and flat
       timing across each partition edge in final-5 (worst setup across an edge +62.6 ps, FLAT PASS)
   * - S-4
     - The power goals scaled figures that do not depend on the clock
     - low
     - Goals of 28.0 mW a partition and 116.3 mW for the block; the top's
       configuration types no partition power and takes the partition run's
     - the grade's power and goals checks in final-5: partition 26.19 mW,
       block 108.6 mW against 116.3 mW (its macro class, 104.75 mW, is four times the partition run's 26.19 mW), estimates on typical-only SRAM views


Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - Spare flip-flops fail the project's own scan checks whichever way they
       are wired: tied scan flops on no chain fail the floorplan check, a
       tied flop in a chain breaks shift, and plain flops fail the rule that
       every flop has scan
     - high
     - Spare instances carry the prefix ``spare_``; the scan stitch skips
       them, and the floorplan check counts spare flops apart from the chains
       against two for each planned group, at both levels
     - the floorplan check on final-6's layouts at both levels
       (all checks passed; 70 and 32 spare flops, none on a chain) with its broken runs failing, and the scan shift of
       every chain in final-6 (SCAN PASS: 36 chains, spare flops not counted)
   * - M-2
     - A blind 20 um grid gives neither 36 groups nor a short reach in this
       floorplan
     - medium
     - Groups placed by legal region: three in each strip between facing
       SRAMs and a staggered 22 um grid over the open area, 35 groups; the
       bound, 18.6 um, is taken from the trial's layout (the plan's section
       on release 1.4)
     - the spare check at both levels in final-6 (SPARE CHECK PASS: 35 groups, farthest standard cell 18.55 um against the bound of 18.6 um), with its broken
       run failing
   * - M-3
     - The spare mix had no clock gate, though every stage is clock gated
     - medium
     - Each group holds an ``ICGx1`` fed by ``clk`` in the base, with its
       enable and test enable tied low, driving the group's two flops; a fix
       wires the enable, and is limited to the flops of the groups within
       reach
     - the spare check's clock-gate items and the clock check in final-6
       (CLOCKS PASS, the 312 tied spare flops left out), and sign-off's clocks and crossings checks of both
       1.4 levels in final-6; the later metal-only release
   * - M-4
     - The top's groups cannot be placed beside units that are placed after
       them
     - low
     - The top's 16 groups are made after global placement at the cell
       centroids of the units, found by hierarchy name, legalized and fixed
       before detailed placement
     - the spare check at the top in final-6 (SPARE CHECK PASS: 16 groups, 127.90 um against 128.0 um); the port band's
       repeaters on the north edge are the farthest cells, and the plan
       states that bound
   * - M-5
     - The bench has no room for new runs
     - low
     - The new cases ride inside existing runs of release 1.4's design files
       (``+also=NAME``), which still list twelve runs
     - sign-off's design, bench and mutant checks of both 1.4 levels in
       final-6 (all passed; mutants 93.3% and 96.7%, control 100% and 95%): survivors 6 and 90 of the top are caught; 3 and
       7 of the partition and 14 and 93 of the top still survive, with the
       cases and reasons in ``runs/bench-1.4.rst``

Release 1.5 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - A broadcast ``LOAD`` = 0 that a busy partition refuses reaches no
       station after it; if the hub then writes ``CONTROL`` = 1 and
       ``COMMIT``, the input restarts with partitions still in load mode and
       station 0 refuses every later broadcast, so the block stalls
     - high
     - The procedure waits for ``LOAD`` = 0 to come back unrefused before
       step 7 and writes neither ``CONTROL`` nor ``COMMIT`` between steps 2
       and 6; ``LOAD`` = 0 at stations 1 to 4, never refused at station 0, is
       the way out (interface, Broadcast writes in release 1.5)
     - bench case ``load_zero_way_out`` (run ``commit``) at both levels in
       final-7
   * - L-2
     - After a main reset alone, a ``FETCH`` and a broadcast ``LOAD`` = 1
       written back to back let the broadcast pass on the stopped bit fetched
       before the reset
     - high
     - A ``FETCH`` at station 0 clears ``FETCHED`` ``[1]`` as its crossing
       starts, as a ``COMMIT`` does, and the hub reads ``FETCHED`` back
       before its broadcast
     - bench cases ``fetch_load_reset`` (run ``zeroprof``) and
       ``fetched_clear`` (run ``ring``) at both levels in final-7
   * - L-3
     - ``LOAD`` = 1 written to stations 1 to 4 one at a time while the input
       flows still splits the partitions at a tile boundary
     - medium
     - The fix covers station 7 only; the interface states that single
       station writes keep release 1.4's outcome
     - bench case ``single_load`` (run ``markers``), which expects release
       1.4's outcome, at both levels in final-7
   * - L-4
     - Station 0 decides on the header, so every station-7 write kind changes,
       not only ``LOAD``, and bench cases that expect release 1.4's outcome
       fail on the patched RTL
     - medium
     - The interface gives the outcome of each station-7 kind in release 1.5
       against release 1.4, and the bench's expectations move in
       ``eco/metal_bench.patch``
     - bench case ``station7_kinds`` (run ``fullscale``) at both levels in
       final-7
   * - L-5
     - Rerouting every wire of a changed net deletes release 1.4 routes up to
       M5 and M7, and a layer list written from the result cannot fail
     - medium
     - A net that gains a load keeps its wires and gets a branch; a net is
       cut at the pin that leaves it; the router is held to M2 and M3 for the
       new routes, and the ``[frozen]`` table keeps V3 and every layer above,
       so that a wire outside the plan's M1 to M3 and their vias fails it
     - sign-off's frozen check of both 1.5 levels against release 1.4's
       routed DEFs in final-7; the trial record ``runs/metal-1.rst``
