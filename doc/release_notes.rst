Release notes
=============

Release 1.0
-----------

Release 1.0 of Orthosie-SDN is tagged ``v1.0``. Its design is that of commit
1e73494: the RTL of commit 780cf1d, the constraints, the flow scripts and the
frozen outline. Later commits up to the tag add documents, run records and
report scripts, and change no file that a layout stage or a sign-off check
reads.

The design is signed off. One ``make signoff`` call from a clean checkout of
1e73494 (the closure run final-2, ``runs/final-2.rst``) rebuilt both levels to
GDS and gave:

.. list-table::
   :header-rows: 1

   * - level
     - whole sign-off run
     - release run
   * - ``sdn_plane``
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
     - SIGNOFF PASS with the release bars, 29 checks passed; not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``sdn_top``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, faults, record
     - SIGNOFF PASS with the release bars, 30 checks passed; not applicable:
       frozen, antenna, rebuilt, faults

The release runs (``signoff run signoff/NAME.toml --release``) were made on
the closure run's build, in the same checkout, after the whole runs had
passed, with ``runs/signoff.csv`` as the closure run recorded it, and took 29
and 28 minutes. Their lines are in ``runs/release-1.0-signoff.txt``. The
release bars fail any open item, and ``signoff/pending`` is empty. Every own check
passed in the closure run: ``check-floorplan-final``, ``check-targets``,
``flat-timing``, ``clock-check``, ``latency`` (5 and 6 cycles at all four
partitions), ``reset-check`` and ``scan-shift``, and each failed on its broken
input.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdn_plane``
     - ``sdn_top``
   * - setup slack at SS, hold slack at FF (sign-off)
     - +21.5 ps, +12.0 ps
     - +60.1 ps, +5.9 ps
   * - cells at synthesis, final without taps, fill and decap
     - 31,271, 34,639
     - 7,973, 10,533
   * - die area
     - 15,641 um2 (124.848 x 125.28 um)
     - 92,386 um2 (359.424 x 257.04 um, notch 89.856 x 86.4 um)
   * - power on the workload at TT, static drop
     - 39.88 mW, 0.19%
     - 163.0 mW with the four partitions, 0.31%

Flat timing of the top with the four partitions and their extracted wires
gave +16.8 ps of setup and +5.8 ps of hold slack over the whole design.

Delivered
---------

The repository holds the RTL and its testbench, the reference model and the
generated bench cases, the constraints by level and mode, the synthesis,
scan, floorplan, power grid, placement, clock tree, routing and finish
scripts, the sign-off configurations, the documents and the run records.
``make handoff`` builds the hand-off views from the final databases: GDS of
both levels (the top with the partitions merged), LEF of both levels, Liberty
of both levels at the slow, typical and fast corners, the final netlists,
SPEF of both levels, SDC of both levels and both modes written with plain
numbers, the partition's port budgets as SDC, and a manifest with sizes and
checksums. The notes for placing the block are in ``doc/integration.rst``, and
the bus plan is in ``doc/bus_plan.rst``.

Not checked, or estimates
-------------------------

- The SRAM views are typical only. Every timing, power and drop figure that
  involves an SRAM is an estimate, and ``doc/integration.rst`` gives the SRAM
  read time at which each SRAM path group would fail.
- The SRAM GDS cells are empty, so DRC and LVS treat the SRAMs as black boxes.
- DRC is sampled by the sign-off command: 36 of 169 windows in the partition
  and 188 of 936 in the top.
- No scan test patterns are generated. Scan is checked by shifting every chain
  in simulation.
- Five mutants survive the sign-off mutant checks (``runs/mutants-final-2.rst``).
  One is proved to change no output, three are argued unreachable, and one, a
  commit taken one cycle late at the top, has no bench run that catches it
  through the ports.
- The ring's arming rule leaves one case undefined (an idle input before, but
  not in, a station's last reset cycle). It is specified as such and checked
  in the model only.
- The design has not been fabricated, and no figure here comes from silicon.

Release 1.0 erratum
-------------------

The release 1.0 specification did not say that load mode needs a stopped
input. The design is unchanged, and the interface specification now gives the
control hub's procedure and the outcome of the case that it avoids (Orthosie-SDN
interface, section Loading the profile and the floor).

To load the profile of a running block, write ``CONTROL`` = 0 and ``COMMIT`` at
the top, wait until the top's ``FETCHED`` shows ``input stopped``, and write
``LOAD`` = 1. Wait until every partition reports load mode, write the profile,
write ``LOAD`` = 0, and write ``CONTROL`` = 1 and ``COMMIT``.

A ``LOAD`` broadcast sent while the input flows reaches the partitions one ring
cycle apart, nw first and ne 15 ns later. If a tile boundary falls inside that
spread, the early partitions hold their input before the tile while the late
ones have started it. The top then stops for lack of credits, and the late
partitions wait inside the tile for samples that no longer come, so they do not
enter load mode until ``LOAD`` = 0 is sent. A broadcast ``PROFILE`` write in
that time is applied in some planes and refused in the others, which set their
sticky refused bit. No sample is lost, and streaming resumes after ``LOAD`` = 0.
