Partition finish: first build to views
======================================

``make finish-sdn_plane`` took the current synthesis of ``sdn_plane`` from
floorplan to GDS, netlist, SPEF and views. Clock tree, routing and finish took
about three minutes each.

The first try stopped in the views. The finish stage now runs
``flow/plane_views.tcl`` as a part of its own, which read ``VIEW_STAGE`` from
the environment and found none::

    Error: plane_views.tcl, 5 can't read "::env(VIEW_STAGE)": no such element in array

The script now takes ``6_final`` unless told otherwise, and when no corner is
named it starts one session for each of slow, typical and fast, since views
written with several corners loaded carry the slow clock-to-output. Views also
read the routed SPEF and propagate the clocks, where they had estimated wires
and ideal clocks before.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (ps)
     - sign-off, ``--only slack,electrical,clocks`` (ps)
   * - setup WNS, slow corner
     - +7.3
     - +12.2
   * - hold WNS, fast corner
     - +11.6
     - +11.2
   * - mean clock arrival, slow corner
     - 232 to 272 (view session, no derate)
     - 269
   * - register clock skew
     - 
     - 35.5
   * - port register skew
     - 
     - 8.1
   * - largest clock slew
     - 39.7 (tree builder)
     - 28.1

Sign-off passed slack (36 items), electrical (13) and clocks (16). It notes
that paths touching the fakeram SRAMs are estimates, since their views are
typical only.

The layout holds 8,159 um2 of cells and macros in a core of 15,052 um2 (56%),
with 42,969 filler and decap cells. The router's checker, the antenna check
and the wiring check found nothing. The SRAM cells in the GDS are empty, as
the kit ships them as LEF only, and the checks treat them as black boxes.

A whole sign-off run on the same layout followed (33 minutes, ``-j 4``). Every
layout, deck and timing check passed: placement, grid, routing, macros, LVS,
DRC (36 of 169 windows, with 32,370 markers in the nine rules that stock
blocks break too), parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions, power (39.8 mW) and IR drop. So did equivalence,
gate simulation, bench and coverage. It failed on three checks that the layout
does not decide::

    ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
                       read_verilog: yosys exited with 1: rtl/sdn_pkg.sv:16: ERROR: syntax error, unexpected '{'
    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    ERROR record       runs/signoff.csv has no row for sdn_plane: run once with --record, and commit it

Mutants stay open at 25 of 30 caught (83%, bar 85%). These are listed in the
pending file.

The synthesized netlist has 29,488 cells, and the routed one 33,189 without
taps and fill (21% SLVT). The core holds 5,122 um2 of cells.
