Orthosie-SDN bus plan
=====================

Every top-level bus of ``sdn_top`` is a plain pipeline. Both directions
between the spine and a partition run on credits, so no ready signal crosses
the spine. A station is one register stage whose data flip-flops hold their
value between transfers (the hold mux), and the router may add repeaters
between two stations but nothing else. Each lane has four stations on each of
its buses. With the input register and, on the way back, the reassembly buffer
and the output register, the input ports reach every partition's input pins in
5 clock edges and every partition's output pins reach ``out_data`` in 6, equal
for all four lanes as the specification requires. The bus latency testbench
(``make latency``) checks these counts in simulation, and the register counts
below are read from the routed netlist.

Releases 1.1 and 1.2 change no bus. The stations, widths, routes and register
counts are those of release 1.0. Release 1.1's top ECO rerouted 21 nets, and
one segment of the configuration ring came out 5 um longer. Release 1.2
changes no cell or wire of the top, only the partitions' SRAM clocks.

Release 1.3, the 1200 MHz grade, keeps every bus, station, width, register
count and pin, but its top is placed and routed anew from synthesis at 833
ps, so every route and every figure below differs from release 1.2's. The
figures below are regenerated from final-5, the grade's closure run; those of
release 1.2, from final-4, stand in the history of this file at tag ``v1.2``.
At the shorter period the lane buses keep well over 100 ps of setup slack,
so the 5 and 6 cycle counts hold with the same stations.

How the buses run
-----------------

The input link enters on the notch's north edge, where the input register
stands. The stations of a lane stand along one path from there to the lane's
partition pins, and the down station k and the up station 3-k share a region,
so both directions of a lane run side by side. The north lanes run up the
spine to the north partitions' pin bands. The south lanes run across the top
of the notch and then turn south into the channel between the notch and their
partition. The partition pins stand in one band on the inner edge, in its
southern part. Output, ring and scan ports stand on the north edge.

Partitions route on M1 to M5 and their abstracts close those layers, so the
top crosses a partition only on M6 and M7. ``make check-targets`` holds the
top to this.

A route is given as the bus's share of wire in each part of the die, from the
far end toward the partition:

- the spine, between the north partitions and above the notch,
- the west and east notch channels, between the notch and a south partition,
- the west and east pair channels, between a north and a south partition,
- over a partition, given in um with its layers, since only M6 and M7 may
  cross.

Figures
-------

.. Begin of the figures that make bus-plan writes. Edit the scripts, not these lines.

The figures below are flat: the top and all four partitions are read with their
own extracted wires. Setup slack and transition are at the slow corner, hold
slack at the fast corner, all in ps and in the functional mode unless a row
says otherwise. Wire lengths are in um, and the layer and route shares are
percentages of a bus's wire. They were made by ``make bus-plan``
(``scripts/bus_figures.tcl``, ``scripts/bus_wires.py`` and
``scripts/bus_plan.py``) from the layouts in ``build/grade/sdn_top`` and
``build/grade/sdn_plane`` of final-5, which the sign-off runs in
``build/signoff`` judged (verdicts PASS for the top and PASS for the
partition). The top's run records 6 sources, all equal to those of commit
e72c128.

From the input ports to the input pins of all four partitions the samples pass
5 registers, and from the output pins of all four partitions to ``out_data`` 6
registers. The worst setup slack of any lane bus is +134.9 ps (input credit,
nw), the worst hold slack +24.5 ps (input credit, ne) and the largest
transition 106.4 ps (tile scale, sw).

Lane buses
~~~~~~~~~~

Input lane samples: partition pins ``in_valid``, ``in_sample[15:0]``, from the
input register at the notch.

.. list-table:: Input lane samples
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 17
     - 17
     - 17
     - 17
   * - stations in the lane
     - 4
     - 4
     - 4
     - 4
   * - registers from ``in_data`` and ``in_valid``
     - 5
     - 5
     - 5
     - 5
   * - route
     - spine 100%
     - spine 100%
     - spine 38%, west notch channel 62%
     - spine 35%, east notch channel 65%
   * - wire (um)
     - 2056
     - 2041
     - 1959
     - 1843
   * - layers (%)
     - M2 14, M3 25, M4 28, M5 27, M6 4, M7 2
     - M2 15, M3 30, M4 27, M5 24, M6 3, M7 1
     - M2 11, M3 33, M4 19, M5 26, M6 5, M7 6
     - M2 12, M3 31, M4 19, M5 22, M6 6, M7 10
   * - setup slack
     - +350.5
     - +359.2
     - +356.9
     - +369.7
   * - hold slack
     - +32.9
     - +30.8
     - +32.2
     - +33.9
   * - transition
     - 96.0
     - 93.0
     - 94.2
     - 89.8

A further 901 um of wire, from the spine logic to the first stations, is shared
by the four lanes.

Tile markers: partition pins ``in_tile_start``, ``in_stripe_start``, from the
input register at the notch.

.. list-table:: Tile markers
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 2
     - 2
     - 2
     - 2
   * - stations in the lane
     - 4
     - 4
     - 4
     - 4
   * - registers from ``in_data`` and ``in_valid``
     - 5
     - 5
     - 5
     - 5
   * - route
     - spine 100%
     - spine 100%
     - spine 43%, west notch channel 57%
     - spine 35%, east notch channel 65%
   * - wire (um)
     - 220
     - 210
     - 279
     - 246
   * - layers (%)
     - M2 10, M3 28, M4 37, M5 23, M6 2
     - M2 8, M3 16, M4 29, M5 34, M6 11, M7 1
     - M2 13, M3 18, M4 25, M5 28, M6 3, M7 13
     - M2 13, M3 30, M4 22, M5 33, M6 3
   * - setup slack
     - +386.6
     - +405.3
     - +363.3
     - +372.0
   * - hold slack
     - +42.9
     - +31.1
     - +45.9
     - +43.3
   * - transition
     - 66.8
     - 70.4
     - 76.1
     - 66.5

A further 178 um of wire, from the spine logic to the first stations, is shared
by the four lanes.

Tile scale: partition pins ``scale_valid``, ``scale_value[15:0]``, from the
scale unit in the spine.

.. list-table:: Tile scale
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 17
     - 17
     - 17
     - 17
   * - stations in the lane
     - 4
     - 4
     - 4
     - 4
   * - registers from ``in_data`` and ``in_valid``
     - 8 to 12
     - 8 to 12
     - 8 to 12
     - 8 to 12
   * - route
     - spine 100%
     - spine 100%
     - spine 44%, west notch channel 56%
     - spine 44%, east notch channel 55%, over ``u_plane_se`` (M6-M7) 13 um
   * - wire (um)
     - 2004
     - 2179
     - 2199
     - 2176
   * - layers (%)
     - M2 13, M3 23, M4 28, M5 28, M6 6, M7 1
     - M2 14, M3 25, M4 27, M5 25, M6 4, M7 4
     - M2 11, M3 32, M4 25, M5 25, M6 6, M7 1
     - M2 15, M3 31, M4 24, M5 27, M6 1, M7 2
   * - setup slack
     - +350.6
     - +359.4
     - +359.2
     - +371.2
   * - hold slack
     - +31.3
     - +31.0
     - +39.8
     - +42.1
   * - transition
     - 92.2
     - 92.5
     - 106.4
     - 88.7

A further 1449 um of wire, from the spine logic to the first stations, is
shared by the four lanes.

Output credit: partition pins ``out_credit``, from the reassembly buffer's pop.

.. list-table:: Output credit
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 1
     - 1
     - 1
     - 1
   * - stations in the lane
     - 4
     - 4
     - 4
     - 4
   * - registers from ``out_ready``
     - 4
     - 4
     - 4
     - 4
   * - route
     - spine 100%
     - spine 100%
     - spine 39%, west notch channel 61%
     - spine 32%, east notch channel 68%
   * - wire (um)
     - 95
     - 85
     - 146
     - 126
   * - layers (%)
     - M2 9, M3 25, M4 47, M5 19
     - M2 18, M3 22, M4 42, M5 17
     - M2 6, M3 28, M4 23, M5 41, M6 1
     - M2 18, M3 38, M4 6, M5 39
   * - setup slack
     - +433.1
     - +435.9
     - +395.8
     - +382.6
   * - hold slack
     - +30.8
     - +34.6
     - +34.4
     - +36.8
   * - transition
     - 67.9
     - 66.7
     - 77.6
     - 61.1

A further 379 um of wire, from the spine logic to the first stations, is shared
by the four lanes.

Output lane samples: partition pins ``out_valid``, ``out_sample[15:0]``, from
the partition's output pins.

.. list-table:: Output lane samples
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 17
     - 17
     - 17
     - 17
   * - stations in the lane
     - 4
     - 4
     - 4
     - 4
   * - registers from ``out_data`` and ``out_valid``
     - 6
     - 6
     - 6
     - 6
   * - route
     - spine 100%
     - spine 100%
     - spine 43%, west notch channel 57%
     - spine 43%, east notch channel 57%
   * - wire (um)
     - 2701
     - 2675
     - 3206
     - 3222
   * - layers (%)
     - M2 15, M3 28, M4 30, M5 20, M6 3, M7 5
     - M2 13, M3 34, M4 31, M5 18, M6 4
     - M2 12, M3 24, M4 18, M5 41, M6 3, M7 2
     - M2 11, M3 29, M4 19, M5 35, M6 3, M7 3
   * - setup slack
     - +205.6
     - +216.3
     - +218.5
     - +255.9
   * - hold slack
     - +36.2
     - +37.2
     - +33.1
     - +40.1
   * - transition
     - 87.7
     - 85.7
     - 91.1
     - 88.1

Input credit: partition pins ``in_credit``, from the partition's output pin.

.. list-table:: Input credit
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 1
     - 1
     - 1
     - 1
   * - stations in the lane
     - 4
     - 4
     - 4
     - 4
   * - registers from ``in_ready``
     - 5
     - 5
     - 5
     - 5
   * - route
     - spine 100%
     - spine 100%
     - spine 53%, west notch channel 47%
     - spine 50%, east notch channel 50%
   * - wire (um)
     - 113
     - 120
     - 154
     - 154
   * - layers (%)
     - M2 14, M3 29, M4 37, M5 20
     - M2 17, M3 28, M4 36, M5 19
     - M2 10, M3 48, M4 30, M5 11
     - M2 27, M3 27, M4 18, M5 28, M7 1
   * - setup slack
     - +134.9
     - +160.3
     - +202.6
     - +191.1
   * - hold slack
     - +32.4
     - +24.5
     - +36.3
     - +40.8
   * - transition
     - 85.1
     - 52.0
     - 54.6
     - 67.6

Resets: partition pins ``rst_n`` and ``ring_rst_n``. Registers are counted as
the synchronizer's flip-flops plus the pipe stages after it.

.. list-table:: Resets
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 2
     - 2
     - 2
     - 2
   * - registers from ``rst_n``
     - 2 + 2
     - 2 + 2
     - 2 + 2
     - 2 + 2
   * - registers from ``ring_rst_n``
     - 2 + 0
     - 2 + 0
     - 2 + 0
     - 2 + 0
   * - route
     - spine 100%
     - spine 100%
     - spine 64%, west notch channel 36%
     - spine 57%, east notch channel 43%
   * - wire (um)
     - 110
     - 116
     - 189
     - 168
   * - layers (%)
     - M2 10, M3 25, M4 34, M5 21, M6 10
     - M2 7, M3 37, M4 39, M5 9, M6 8
     - M2 16, M3 39, M4 26, M5 19
     - M2 14, M3 40, M4 25, M5 21, M6 1
   * - setup slack
     - +177.4
     - +190.7
     - +193.7
     - +194.0
   * - hold slack
     - +170.1
     - +112.5
     - +175.8
     - +176.1
   * - transition
     - 69.6
     - 69.1
     - 70.5
     - 73.4

A further 474 um of reset wire is shared by the four partitions.

Scan chains: partition pins ``scan_in`` and ``scan_out``, straight from and to
the ports on the north edge.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - width (bits)
     - 16
     - 16
     - 16
     - 16
   * - registers from the ports
     - 0
     - 0
     - 0
     - 0
   * - route
     - spine 100%
     - spine 98%, over ``u_plane_ne`` (M7) 38 um
     - spine 72%, west notch channel 27%, over ``u_plane_sw`` (M6-M7) 74 um
     - spine 70%, east notch channel 29%, over ``u_plane_se`` (M6-M7) 39 um
   * - wire (um)
     - 1914
     - 2070
     - 4196
     - 4043
   * - layers (%)
     - M2 1, M3 21, M4 3, M5 35, M6 4, M7 35
     - M3 20, M4 8, M5 37, M6 6, M7 28
     - M3 7, M4 2, M5 30, M6 5, M7 56
     - M3 8, M4 1, M5 20, M6 3, M7 67
   * - setup slack
     - +65.0
     - +66.9
     - +77.8
     - +62.6
   * - hold slack
     - +41.0
     - +55.0
     - +90.5
     - +84.2
   * - setup slack, shift
     - +6591.6
     - +6593.3
     - +6419.2
     - +6449.9
   * - hold slack, shift
     - +41.0
     - +56.3
     - +91.8
     - +85.5
   * - transition
     - 81.0
     - 88.4
     - 81.0
     - 75.9

Station places
~~~~~~~~~~~~~~

Each place is the mean of a station's registers, in um from the die's
south-west corner. Down station 0 stands next to the spine logic, up station 0
next to the partition pins.

.. list-table::
   :header-rows: 1

   * - lane
     - station 0
     - station 1
     - station 2
     - station 3
   * - ``nw`` down
     - (167.6, 112.3)
     - (161.4, 126.4)
     - (150.6, 137.0)
     - (137.7, 154.6)
   * - ``nw`` up
     - (138.8, 145.1)
     - (151.5, 136.2)
     - (157.7, 130.3)
     - (167.1, 117.4)
   * - ``ne`` down
     - (191.6, 112.3)
     - (196.5, 124.3)
     - (207.8, 134.8)
     - (220.7, 154.7)
   * - ``ne`` up
     - (219.1, 145.0)
     - (208.9, 136.8)
     - (198.7, 130.5)
     - (188.2, 117.9)
   * - ``sw`` down
     - (155.6, 94.5)
     - (133.3, 93.6)
     - (128.6, 84.2)
     - (126.9, 54.6)
   * - ``sw`` up
     - (130.8, 51.3)
     - (131.8, 81.1)
     - (135.2, 99.7)
     - (152.9, 102.5)
   * - ``se`` down
     - (202.9, 94.7)
     - (223.9, 94.0)
     - (228.0, 82.8)
     - (230.2, 54.1)
   * - ``se`` up
     - (227.5, 50.8)
     - (226.6, 75.6)
     - (223.2, 99.7)
     - (204.4, 102.8)

Configuration ring
~~~~~~~~~~~~~~~~~~

The segments are given in station order. Each is 9 bits (valid and a byte) on
``ring_clk``, and the stations stand inside the partitions, so a segment
between two partitions passes no register of the top.

.. list-table::
   :header-rows: 1

   * - segment
     - width
     - registers
     - route
     - wire (um)
     - layers (%)
     - setup slack
     - hold slack
     - transition
   * - control hub to ``u_plane_nw``, through the top's station
     - 9
     - 1
     - spine 100%
     - 1570
     - M2 10, M3 23, M4 20, M5 37, M6 4, M7 5
     - +1964.0
     - +27.8
     - 93.8
   * - ``u_plane_nw`` to ``u_plane_sw``
     - 9
     - 0
     - spine 51%, west notch channel 49%
     - 1192
     - M2 1, M3 41, M4 2, M5 41, M7 15
     - +3963.4
     - +127.0
     - 65.8
   * - ``u_plane_sw`` to ``u_plane_se``
     - 9
     - 0
     - west notch channel 28%, over ``u_plane_se`` (M6-M7) 21 um, spine 46%, east notch channel 25%
     - 2308
     - M2 8, M3 20, M4 28, M5 26, M6 7, M7 11
     - +3881.4
     - +183.8
     - 78.6
   * - ``u_plane_se`` to ``u_plane_ne``
     - 9
     - 0
     - over ``u_plane_se`` (M6-M7) 73 um, east notch channel 42%, spine 52%
     - 1254
     - M2 1, M3 42, M4 2, M5 49, M7 6
     - +3986.7
     - +131.9
     - 66.3
   * - ``u_plane_ne`` to the control hub
     - 9
     - 0
     - spine 100%
     - 1186
     - M2 2, M3 43, M4 19, M5 36
     - +2342.6
     - +94.6
     - 81.0

Links, scan and resets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - input link
     - output link
     - top's own scan chains
     - ``scan_en``, ``scan_mode``
     - ``rst_n``, ``ring_rst_n`` to the synchronizers
   * - width (ports)
     - 72
     - 66
     - 8
     - 2
     - 2
   * - registers at the ports
     - 1
     - 1
     - none
     - none
     - 2 and 2 flip-flops
   * - route
     - spine 100%
     - spine 100%
     - spine 100%
     - spine 87%, west notch channel 6%, east notch channel 7%
     - spine 100%
   * - wire (um)
     - 1122
     - 8206
     - 667
     - 4353
     - 150
   * - layers (%)
     - M2 18, M3 55, M4 14, M5 13
     - M2 2, M3 45, M4 2, M5 30, M6 2, M7 18
     - M2 1, M3 51, M4 6, M5 38, M6 4
     - M2 16, M3 36, M4 21, M5 21, M6 5, M7 1
     - M2 1, M3 32, M4 12, M5 28, M6 12, M7 15
   * - setup slack
     - +17.6
     - +52.4
     - +116.0
     - none
     - +718.4
   * - hold slack
     - +28.8
     - +27.1
     - +19.1
     - none
     - none
   * - setup slack, shift
     -
     -
     - +6676.1
     -
     -
   * - hold slack, shift
     -
     -
     - +24.9
     -
     -
   * - transition
     - 47.3
     - 91.7
     - 84.0
     - 98.9
     - 28.6

A slack of none means that no path is timed: ``scan_en`` and ``scan_mode`` are
constant in both modes, and the raw resets reach only the synchronizers'
asynchronous pins, whose hold and removal checks are not made.

Clocks
~~~~~~

.. list-table:: Clock pins of the partitions
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - ``u_plane_nw``
     - ``u_plane_ne``
     - ``u_plane_sw``
     - ``u_plane_se``
   * - ``clk`` arrival, slow corner
     - -inf
     - -inf
     - -inf
     - -inf
   * - ``clk`` arrival, fast corner
     - -inf
     - -inf
     - -inf
     - -inf
   * - ``clk`` transition at the pin
     - -inf
     - -inf
     - -inf
     - -inf
   * - ``ring_clk`` arrival, slow corner
     - -inf
     - -inf
     - -inf
     - -inf
   * - ``ring_clk`` arrival, fast corner
     - -inf
     - -inf
     - -inf
     - -inf
   * - ``ring_clk`` transition at the pin
     - -inf
     - -inf
     - -inf
     - -inf

.. list-table:: Clock trees
   :header-rows: 1

   * - tree
     - buffers
     - route
     - wire (um)
     - layers (%)
     - spread at the pins
     - transition
   * - ``clk``
     - 109
     - spine 80%, east notch channel 7%, west notch channel 13%
     - 3055
     - M2 9, M3 17, M4 19, M5 16, M6 19, M7 19
     - nan
     - 54.9
   * - ``ring_clk``
     - 28
     - spine 85%, west notch channel 8%, east notch channel 7%
     - 920
     - M2 8, M3 9, M4 10, M5 6, M6 28, M7 39
     - nan
     - 54.6

A tree's wire, buffers and transition run from its port to the partition pins
and the top's clock gates and registers, without the gated branches behind the
gates.

.. End of the figures that make bus-plan writes.

Making the figures
------------------

You make the figures again with ``make bus-plan``, which rewrites the part of
this page between its two markers. It runs ``scripts/bus_figures.tcl`` in the
timer once for each mode and corner, ``scripts/bus_wires.py`` on the top's DEF
and the partition's abstract, and ``scripts/bus_plan.py``, which writes the
tables. Every input comes from the build folder (``BUILD``): the final
netlists, SPEF and DEF of both levels, the partition's LEF and the sign-off run
records. ``RUN_NAME`` names the run in the text, and ``RUN_COMMIT`` gives the
commit that the run records are compared with (``HEAD`` unless given). The
timer is OpenROAD's sta, which has the timing engine of sign-off, and the four
sessions run side by side. ``BUS_TIMER`` names another timer that reads
OpenROAD's commands. ``make bus-plan-broken`` shows that the table writer fails
when a bus is missing from a timer run.

Limits of these figures
-----------------------

The slacks and transitions are flat figures of the timer, not sign-off
figures, since sign-off times each level alone. The SRAM models are typical
only, so any slack that rests on an SRAM is an estimate, although no bus path
passes one.

The port budgets are measured from a register near the mean clock arrival,
which the constraints find when they are read. In the flat design that
register stands inside a partition and is not the one that the top's sign-off
uses, and another timer may pick another one, so the flat slack of a path from
or to a top port can move by tens of ps. The lane buses, the partition resets
and the ring segments between two partitions therefore leave out every path
from or to a top port. The rows of the links, the scan chains and the ring's
two ends keep their port paths, and for those the top's sign-off run is the
figure that counts. The layout tool's timer reads the same script in a
twentieth of the time, but on final-1 it gave up to 12 ps less slack than sta
on a few bus paths.

Transitions are read at the slow corner only, and the shift mode is tabulated
for the scan chains alone. A register count is the fewest registers on any path
between the named ports and the partition pins, so the count of the tile scale
runs through the scale computation and differs from bit to bit. The wire of a
bus counts every net between its stations, its partition pins and the repeaters
on them. The nets from the spine logic to the first stations that serve all
four lanes at once are given apart from the lanes.
