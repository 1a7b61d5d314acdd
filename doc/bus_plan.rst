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
``scripts/bus_plan.py``) from the layouts in ``build/sdn_top`` and
``build/sdn_plane`` of final-1, which the sign-off runs in ``build/signoff``
judged (verdicts PASS for the top and PASS for the partition). The top's run
records 43 sources, all equal to those of commit 5fba047.

From the input ports to the input pins of all four partitions the samples pass
5 registers, and from the output pins of all four partitions to ``out_data`` 6
registers. The worst setup slack of any lane bus is +340.1 ps (output lane
samples, se), the worst hold slack +28.1 ps (input lane samples, sw) and the
largest transition 100.1 ps (output lane samples, se).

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
     - spine 40%, west notch channel 60%
     - spine 35%, east notch channel 65%
   * - wire (um)
     - 2030
     - 2161
     - 2063
     - 1864
   * - layers (%)
     - M2 13, M3 19, M4 27, M5 29, M6 6, M7 5
     - M2 14, M3 27, M4 23, M5 29, M6 6, M7 1
     - M2 12, M3 30, M4 20, M5 17, M6 6, M7 14
     - M2 12, M3 32, M4 19, M5 24, M6 5, M7 8
   * - setup slack
     - +436.4
     - +454.1
     - +371.1
     - +481.2
   * - hold slack
     - +41.0
     - +32.8
     - +28.1
     - +41.8
   * - transition
     - 91.5
     - 86.6
     - 87.0
     - 90.5

A further 816 um of wire, from the spine logic to the first stations, is shared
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
     - spine 35%, west notch channel 65%
     - spine 35%, east notch channel 65%
   * - wire (um)
     - 212
     - 217
     - 232
     - 234
   * - layers (%)
     - M2 10, M3 32, M4 38, M5 20
     - M2 12, M3 39, M4 33, M5 13, M6 2
     - M2 14, M3 42, M4 19, M5 25
     - M2 18, M3 42, M4 16, M5 25
   * - setup slack
     - +463.4
     - +386.1
     - +455.2
     - +381.2
   * - hold slack
     - +45.6
     - +44.6
     - +45.7
     - +45.6
   * - transition
     - 71.5
     - 69.9
     - 67.5
     - 85.5

A further 177 um of wire, from the spine logic to the first stations, is shared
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
     - spine 46%, west notch channel 54%
     - spine 45%, east notch channel 54%, over ``u_plane_se`` (M7) 11 um
   * - wire (um)
     - 2076
     - 1937
     - 2101
     - 2128
   * - layers (%)
     - M2 12, M3 25, M4 29, M5 23, M6 6, M7 4
     - M2 15, M3 27, M4 28, M5 23, M6 3, M7 3
     - M2 12, M3 29, M4 28, M5 28, M6 2, M7 1
     - M2 15, M3 33, M4 25, M5 25, M6 1, M7 2
   * - setup slack
     - +452.2
     - +474.7
     - +443.1
     - +458.3
   * - hold slack
     - +38.1
     - +31.3
     - +40.4
     - +44.0
   * - transition
     - 87.0
     - 96.3
     - 94.2
     - 95.4

A further 1372 um of wire, from the spine logic to the first stations, is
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
     - spine 42%, west notch channel 58%
     - spine 39%, east notch channel 61%
   * - wire (um)
     - 86
     - 94
     - 150
     - 141
   * - layers (%)
     - M2 13, M3 34, M4 50, M5 3
     - M2 14, M3 25, M4 45, M5 16
     - M2 7, M3 24, M4 7, M5 44, M6 15, M7 3
     - M2 13, M3 16, M4 9, M5 62
   * - setup slack
     - +487.0
     - +477.0
     - +451.4
     - +456.8
   * - hold slack
     - +28.2
     - +29.2
     - +38.3
     - +40.4
   * - transition
     - 63.3
     - 55.0
     - 82.7
     - 72.0

A further 348 um of wire, from the spine logic to the first stations, is shared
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
     - spine 48%, west notch channel 52%
     - spine 45%, east notch channel 55%
   * - wire (um)
     - 2486
     - 2608
     - 3359
     - 3127
   * - layers (%)
     - M2 14, M3 28, M4 27, M5 23, M6 2, M7 6
     - M2 12, M3 33, M4 34, M5 18, M6 2, M7 2
     - M2 9, M3 26, M4 21, M5 32, M6 3, M7 7
     - M2 10, M3 26, M4 19, M5 32, M6 2, M7 12
   * - setup slack
     - +347.8
     - +346.7
     - +393.1
     - +340.1
   * - hold slack
     - +42.6
     - +39.5
     - +43.5
     - +40.5
   * - transition
     - 84.4
     - 92.3
     - 96.9
     - 100.1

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
     - spine 48%, west notch channel 52%
     - spine 51%, east notch channel 49%
   * - wire (um)
     - 115
     - 138
     - 137
     - 147
   * - layers (%)
     - M2 20, M3 29, M4 28, M5 22
     - M2 16, M3 23, M4 35, M5 26
     - M2 21, M3 35, M4 20, M5 24
     - M2 26, M3 36, M4 17, M5 21
   * - setup slack
     - +373.8
     - +396.5
     - +368.2
     - +393.5
   * - hold slack
     - +31.9
     - +31.7
     - +40.3
     - +42.8
   * - transition
     - 82.3
     - 79.0
     - 54.5
     - 63.4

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
     - spine 65%, west notch channel 35%
     - spine 59%, east notch channel 41%
   * - wire (um)
     - 120
     - 125
     - 197
     - 170
   * - layers (%)
     - M2 15, M3 30, M4 32, M5 10, M6 6, M7 7
     - M2 14, M3 28, M4 38, M5 16, M7 3
     - M2 5, M3 32, M4 25, M5 30, M6 7
     - M2 19, M3 44, M4 13, M5 22, M6 1
   * - setup slack
     - +299.0
     - +324.6
     - +297.5
     - +329.0
   * - hold slack
     - +154.2
     - +116.1
     - +162.9
     - +149.2
   * - transition
     - 77.4
     - 88.3
     - 77.4
     - 77.4

A further 470 um of reset wire is shared by the four partitions.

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
     - spine 100%
     - spine 72%, west notch channel 27%, over ``u_plane_sw`` (M6-M7) 24 um
     - spine 70%, east notch channel 29%, over ``u_plane_se`` (M6-M7) 39 um
   * - wire (um)
     - 1900
     - 2065
     - 4192
     - 4038
   * - layers (%)
     - M3 52, M4 6, M5 33, M6 1, M7 8
     - M2 1, M3 39, M4 9, M5 38, M6 5, M7 8
     - M3 19, M4 3, M5 28, M6 4, M7 45
     - M3 22, M4 3, M5 31, M6 1, M7 43
   * - setup slack
     - +179.3
     - +155.4
     - +65.9
     - +103.7
   * - hold slack
     - +39.1
     - +52.8
     - +102.9
     - +93.0
   * - setup slack, shift
     - +6611.0
     - +6570.3
     - +6480.8
     - +6486.9
   * - hold slack, shift
     - +39.1
     - +56.4
     - +106.6
     - +96.7
   * - transition
     - 81.0
     - 80.9
     - 71.7
     - 77.8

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
     - (166.6, 111.3)
     - (160.3, 124.6)
     - (149.3, 134.8)
     - (138.7, 153.7)
   * - ``nw`` up
     - (139.1, 145.0)
     - (151.7, 138.8)
     - (159.4, 130.2)
     - (168.1, 117.6)
   * - ``ne`` down
     - (191.6, 111.9)
     - (196.4, 123.8)
     - (207.9, 135.9)
     - (221.1, 153.7)
   * - ``ne`` up
     - (219.2, 144.9)
     - (208.1, 135.3)
     - (199.2, 130.6)
     - (188.3, 117.7)
   * - ``sw`` down
     - (155.7, 94.8)
     - (133.5, 93.6)
     - (128.5, 84.2)
     - (127.1, 54.9)
   * - ``sw`` up
     - (131.3, 52.2)
     - (131.8, 82.0)
     - (135.2, 100.6)
     - (153.3, 103.1)
   * - ``se`` down
     - (202.2, 95.0)
     - (223.9, 94.0)
     - (228.0, 83.1)
     - (230.6, 52.7)
   * - ``se`` up
     - (226.6, 52.6)
     - (226.3, 75.9)
     - (222.7, 101.1)
     - (204.8, 102.9)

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
     - 1588
     - M2 6, M3 28, M4 21, M5 45
     - +1970.6
     - +19.5
     - 79.7
   * - ``u_plane_nw`` to ``u_plane_sw``
     - 9
     - 0
     - spine 51%, west notch channel 49%
     - 1191
     - M2 1, M3 42, M4 2, M5 36, M7 18
     - +4035.9
     - +152.6
     - 74.8
   * - ``u_plane_sw`` to ``u_plane_se``
     - 9
     - 0
     - over ``u_plane_sw`` (M6-M7) 19 um, west notch channel 27%, spine 46%, east notch channel 26%
     - 2326
     - M2 8, M3 22, M4 27, M5 27, M6 9, M7 7
     - +3898.9
     - +209.6
     - 78.6
   * - ``u_plane_se`` to ``u_plane_ne``
     - 9
     - 0
     - east notch channel 49%, over ``u_plane_se`` (M7) 39 um, over ``u_plane_ne`` (M7) 23 um, spine 46%
     - 1259
     - M2 1, M3 39, M4 2, M5 49, M7 9
     - +4076.5
     - +155.4
     - 79.5
   * - ``u_plane_ne`` to the control hub
     - 9
     - 0
     - spine 100%
     - 1193
     - M2 1, M3 29, M4 20, M5 49, M6 1
     - +2302.7
     - +106.0
     - 80.5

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
     - spine 87%, west notch channel 6%, east notch channel 6%
     - spine 100%
   * - wire (um)
     - 1227
     - 7480
     - 658
     - 3923
     - 143
   * - layers (%)
     - M2 18, M3 60, M4 14, M5 7
     - M2 2, M3 51, M4 2, M5 33, M6 1, M7 10
     - M2 2, M3 66, M4 8, M5 21, M7 3
     - M2 18, M3 42, M4 20, M5 13, M6 4, M7 3
     - M3 25, M4 13, M5 54, M6 9
   * - setup slack
     - +45.6
     - +51.8
     - +145.8
     - none
     - +804.7
   * - hold slack
     - +20.7
     - +32.2
     - +19.7
     - none
     - none
   * - setup slack, shift
     -
     -
     - +6665.4
     -
     -
   * - hold slack, shift
     -
     -
     - +23.4
     -
     -
   * - transition
     - 47.3
     - 81.3
     - 81.3
     - 95.2
     - 29.1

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
     - 119
     - spine 85%, east notch channel 7%, west notch channel 8%
     - 3060
     - M2 9, M3 19, M4 17, M5 13, M6 22, M7 21
     - nan
     - 60.0
   * - ``ring_clk``
     - 34
     - spine 85%, west notch channel 8%, east notch channel 8%
     - 894
     - M2 9, M3 9, M4 6, M5 8, M6 31, M7 37
     - nan
     - 50.8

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
