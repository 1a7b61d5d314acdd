Top by make on the current partition, and the decks
===================================================

Once the working tree's RTL was committed, ``make finish-sdn_top`` rebuilt the
top in ``build/sdn_top`` without touching the partition, whose stamps were
unchanged. The partition was then rebuilt once more (outline 124.848 x
125.28 um in both builds). Make reran only the top's floorplan stage, whose
outputs came out unchanged, and took the later stages as done, although they
read the partition's timing views and its GDS. The cts and finish stages were
forced by removing their ``.done`` files. The top's stages after the floorplan
should depend on ``build/sdn_plane/finish.done`` too.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 359.424 x 257.04 um (92,386 um2 as a rectangle), notch 89.856 x 86.4 um
   * - ``clk`` at the partitions, slow and fast
     - -2.7 to +1.4 ps and +3.5 to +8.0 ps from the top registers' mean
   * - setup WNS, layout tool / sign-off
     - +43.7 ps / +49.1 ps
   * - hold WNS, layout tool / sign-off
     - +12.1 ps / +11.7 ps
   * - global route overflow, router markers
     - 0, 0
   * - flat timing, worst crossing
     - setup +68.8 ps (``scan_in[22]`` into ``u_plane_sw``), hold +50.9 ps
       (``scan_in[0]`` into ``u_plane_nw``)
   * - flat timing, worst on the buses
     - hold +67.3 ps (``u_plane_sw`` to its first up station)

Sign-off passed placement, grid, macros, routing, parasitics, slack,
electrical, corners, constrained, clocks, exceptions and sdc on this layout::

    PASS  slack        42 of 42 items passed, 705 s
    PASS  clocks       16 of 16 items passed, 848 s
    figures: die_area_um2=92386 core_area_um2=91059 cell_area_um2=1736.8 wire_length_um=90537
      period_ns=0.909 setup_slack_ns=0.049098 hold_slack_ns=0.011738

Flat timing passed in both modes at both corners, with a copy of the
partition's netlist and SPEF taken at the start of the run.

The decks ran on the first routed top (partition build of 16:02), with
``--only grid,antenna,drc,lvs``. Grid and LVS passed, and antenna does not
apply to ASAP7. DRC ran on 188 of 936 windows in 56 minutes and failed on two
rules, both inside the partition's layout::

    fail rule/M4.W.3: 3058 of 'M4 vertical width may not be an even integer multiple
      of its minimum width' at (352.89, 5.76) in sdn_top, ...
    fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (94.47, 40.71)
      in sdn_top, (260.20, 40.71) in sdn_top and 1 more

Every M4.W.3 marker lies on the M4 landing of the partition's M4 to M5 grid
via (``via4_5_216_96_2_1_250_58``), which is 0.096 um tall, four times the
minimum width. The current partition GDS still places 4,542 of them. The
partition's own DRC, on 36 of 169 windows, did not meet one. The M4.S.2
markers sit at (94.47, 40.71) in the partition's own frame, in the west and
east copies alike. The top's own cells, grid and wires gave no marker outside
the rules that stock blocks break too.

Not run on this layout: DRC and LVS (the layout differs from the one above in
the partition GDS and the top's placement), power, IR drop, equivalence, the
function checks and levels.
