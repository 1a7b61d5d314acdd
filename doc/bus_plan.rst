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
ps, so every route differs from release 1.2's. At the shorter period the lane
buses keep well over 100 ps of setup slack, so the 5 and 6 cycle counts hold
with the same stations.

Release 1.4 keeps release 1.3's buses, stations, widths, register counts and
pins. Its top is placed and routed again with the spare groups among the
units, so its routes and figures (final-6, release 1.4's closure run) differ
from release 1.3's, which stand in the history of this file at tag ``v1.3``.

Release 1.5 changes no bus, station, width or register count, and moves no
cell. Its metal-only fix adds branches on M2 and M3 to nets of the top's ring
station, so the figures below, regenerated from final-7, release 1.5's
closure run, differ from final-6's in two places. The bus from
the control hub to ``u_plane_nw`` has 1,637 um of wire (1,566 in release 1.4),
setup slack +1957.1 ps (+1972.1) and a transition of 115.1 ps (90.0), and the
top's own scan chains have 706 um of
wire (696), shift setup slack +6689.0 ps (+6717.0) and a transition of 107.2
ps (78.2). Every other slack below moved by 1.2 ps or less.

Release 1.6 changes no bus either. Its fix adds one gate and two branches on
M2 and M3 inside the top's configuration unit, on nets that no bus below
carries, and the figures were not generated again for it.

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
``scripts/bus_plan.py``) from the layouts in ``build/metal/sdn_top`` and
``build/metal/sdn_plane`` of final-7, which the sign-off runs in
``build/signoff`` judged (verdicts PASS for the top and PASS for the
partition). The top's run records 6 sources, all equal to those of commit
5502302.

From the input ports to the input pins of all four partitions the samples pass
5 registers, and from the output pins of all four partitions to ``out_data`` 6
registers. The worst setup slack of any lane bus is +291.4 ps (input lane
samples, sw), the worst hold slack +33.8 ps (input credit, se) and the largest
transition 104.4 ps (output lane samples, se).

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
     - spine 36%, west notch channel 64%
     - spine 35%, east notch channel 65%
   * - wire (um)
     - 2038
     - 2135
     - 1974
     - 1866
   * - layers (%)
     - M2 13, M3 25, M4 29, M5 27, M6 3, M7 3
     - M2 12, M3 26, M4 29, M5 29, M6 4, M7 1
     - M2 13, M3 36, M4 20, M5 19, M6 4, M7 8
     - M2 13, M3 28, M4 20, M5 26, M6 5, M7 9
   * - setup slack
     - +363.8
     - +366.5
     - +291.4
     - +369.0
   * - hold slack
     - +35.2
     - +39.8
     - +36.1
     - +45.4
   * - transition
     - 91.3
     - 87.1
     - 92.3
     - 89.2

A further 839 um of wire, from the spine logic to the first stations, is shared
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
     - spine 36%, west notch channel 64%
     - spine 33%, east notch channel 67%
   * - wire (um)
     - 210
     - 212
     - 235
     - 239
   * - layers (%)
     - M2 13, M3 10, M4 20, M5 35, M6 16, M7 5
     - M2 20, M3 23, M4 28, M5 28, M6 1
     - M2 12, M3 23, M4 19, M5 25, M6 8, M7 13
     - M2 14, M3 35, M4 16, M5 26, M6 9
   * - setup slack
     - +409.4
     - +388.4
     - +403.9
     - +374.1
   * - hold slack
     - +45.8
     - +47.1
     - +46.5
     - +45.4
   * - transition
     - 85.6
     - 76.8
     - 66.6
     - 82.0

A further 171 um of wire, from the spine logic to the first stations, is shared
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
     - spine 99%, over ``u_plane_ne`` (M7) 12 um
     - spine 45%, west notch channel 55%
     - spine 44%, east notch channel 55%, over ``u_plane_se`` (M6-M7) 17 um
   * - wire (um)
     - 2075
     - 1974
     - 2203
     - 2069
   * - layers (%)
     - M2 13, M3 18, M4 31, M5 30, M6 4, M7 3
     - M2 13, M3 27, M4 30, M5 22, M6 3, M7 5
     - M2 13, M3 29, M4 29, M5 27, M6 1, M7 1
     - M2 16, M3 37, M4 22, M5 24, M6 1, M7 1
   * - setup slack
     - +375.2
     - +369.7
     - +358.5
     - +372.9
   * - hold slack
     - +44.9
     - +40.7
     - +44.2
     - +46.5
   * - transition
     - 83.0
     - 88.5
     - 102.4
     - 92.6

A further 1457 um of wire, from the spine logic to the first stations, is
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
     - spine 40%, west notch channel 60%
     - spine 45%, east notch channel 55%
   * - wire (um)
     - 96
     - 83
     - 145
     - 152
   * - layers (%)
     - M2 14, M3 41, M4 42, M5 3
     - M2 16, M3 22, M4 35, M5 27
     - M2 14, M3 28, M4 18, M5 40
     - M2 19, M3 46, M4 13, M5 22
   * - setup slack
     - +413.6
     - +413.6
     - +374.4
     - +372.7
   * - hold slack
     - +39.6
     - +33.9
     - +42.0
     - +41.0
   * - transition
     - 66.2
     - 64.8
     - 73.1
     - 80.0

A further 247 um of wire, from the spine logic to the first stations, is shared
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
     - spine 45%, east notch channel 55%
   * - wire (um)
     - 2501
     - 2454
     - 3194
     - 3151
   * - layers (%)
     - M2 12, M3 31, M4 33, M5 18, M6 3, M7 4
     - M2 12, M3 35, M4 32, M5 17, M6 4
     - M2 11, M3 29, M4 19, M5 33, M6 2, M7 5
     - M2 10, M3 27, M4 20, M5 39, M6 2, M7 1
   * - setup slack
     - +346.4
     - +344.3
     - +302.4
     - +348.1
   * - hold slack
     - +41.1
     - +40.4
     - +40.1
     - +40.9
   * - transition
     - 91.3
     - 90.7
     - 98.6
     - 104.4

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
     - spine 55%, west notch channel 45%
     - spine 52%, east notch channel 48%
   * - wire (um)
     - 109
     - 109
     - 155
     - 151
   * - layers (%)
     - M2 24, M3 41, M4 32, M5 3
     - M2 27, M3 28, M4 27, M5 18
     - M2 13, M3 25, M4 26, M5 32, M6 1, M7 3
     - M2 9, M3 34, M4 32, M5 25
   * - setup slack
     - +325.0
     - +299.8
     - +342.6
     - +357.3
   * - hold slack
     - +39.2
     - +39.1
     - +35.9
     - +33.8
   * - transition
     - 84.3
     - 80.2
     - 96.0
     - 75.8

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
     - spine 61%, west notch channel 39%
     - spine 56%, east notch channel 44%
   * - wire (um)
     - 110
     - 119
     - 190
     - 164
   * - layers (%)
     - M2 17, M3 25, M4 29, M5 22, M6 6
     - M2 12, M3 38, M4 35, M5 8, M6 6
     - M2 13, M3 19, M4 20, M5 38, M6 10
     - M2 8, M3 32, M4 29, M5 31
   * - setup slack
     - +250.3
     - +210.8
     - +256.2
     - +258.1
   * - hold slack
     - +145.3
     - +97.7
     - +152.0
     - +147.3
   * - transition
     - 86.2
     - 75.9
     - 71.2
     - 71.2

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
     - spine 99%, over ``u_plane_nw`` (M6-M7) 26 um
     - spine 100%
     - spine 72%, over ``u_plane_sw`` (M6-M7) 3 um, west notch channel 28%
     - spine 70%, east notch channel 27%, over ``u_plane_se`` (M6-M7) 96 um
   * - wire (um)
     - 1908
     - 2073
     - 4206
     - 4030
   * - layers (%)
     - M2 1, M3 36, M4 5, M5 37, M6 2, M7 19
     - M2 1, M3 28, M4 8, M5 22, M6 7, M7 34
     - M3 12, M4 3, M5 26, M6 5, M7 54
     - M3 12, M4 2, M5 27, M6 2, M7 56
   * - setup slack
     - +89.2
     - +91.8
     - +57.3
     - +73.3
   * - hold slack
     - +49.1
     - +46.7
     - +94.6
     - +83.9
   * - setup slack, shift
     - +6583.3
     - +6612.6
     - +6471.4
     - +6477.2
   * - hold slack, shift
     - +51.1
     - +46.7
     - +96.6
     - +89.9
   * - transition
     - 81.0
     - 83.6
     - 80.9
     - 78.1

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
     - (166.9, 111.5)
     - (160.3, 126.3)
     - (151.3, 137.3)
     - (137.7, 155.1)
   * - ``nw`` up
     - (138.8, 145.1)
     - (150.2, 135.0)
     - (159.2, 130.8)
     - (167.5, 117.8)
   * - ``ne`` down
     - (191.4, 112.2)
     - (196.3, 124.8)
     - (206.9, 137.9)
     - (221.3, 153.5)
   * - ``ne`` up
     - (218.9, 145.0)
     - (208.2, 137.9)
     - (199.5, 130.5)
     - (188.6, 118.2)
   * - ``sw`` down
     - (155.9, 94.5)
     - (133.6, 94.0)
     - (129.2, 83.7)
     - (128.2, 51.5)
   * - ``sw`` up
     - (130.3, 59.2)
     - (131.7, 79.8)
     - (134.8, 100.2)
     - (153.2, 103.1)
   * - ``se`` down
     - (203.4, 94.7)
     - (224.1, 94.0)
     - (228.5, 84.0)
     - (229.8, 55.7)
   * - ``se`` up
     - (227.6, 51.3)
     - (226.3, 77.1)
     - (224.6, 97.6)
     - (204.8, 101.9)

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
     - 1637
     - M2 12, M3 26, M4 16, M5 29, M6 7, M7 11
     - +1957.1
     - +28.2
     - 115.1
   * - ``u_plane_nw`` to ``u_plane_sw``
     - 9
     - 0
     - spine 51%, west notch channel 49%
     - 1188
     - M2 1, M3 42, M4 2, M5 43, M7 11
     - +3920.8
     - +127.5
     - 81.6
   * - ``u_plane_sw`` to ``u_plane_se``
     - 9
     - 0
     - over ``u_plane_sw`` (M6-M7) 40 um, west notch channel 26%, spine 46%, east notch channel 26%
     - 2303
     - M2 7, M3 22, M4 27, M5 23, M6 10, M7 12
     - +3730.8
     - +197.3
     - 81.7
   * - ``u_plane_se`` to ``u_plane_ne``
     - 9
     - 0
     - east notch channel 49%, spine 47%, over ``u_plane_se`` (M7) 23 um, over ``u_plane_ne`` (M7) 25 um
     - 1256
     - M2 1, M3 39, M4 2, M5 42, M7 15
     - +3926.9
     - +136.3
     - 87.3
   * - ``u_plane_ne`` to the control hub
     - 9
     - 0
     - spine 100%
     - 1186
     - M2 2, M3 30, M4 16, M5 42, M6 4, M7 7
     - +2350.1
     - +91.8
     - 81.1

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
     - spine 88%, west notch channel 6%, east notch channel 5%, over ``u_plane_se`` (M6-M7) 64 um
     - spine 100%
   * - wire (um)
     - 1106
     - 8214
     - 706
     - 4402
     - 152
   * - layers (%)
     - M2 14, M3 51, M4 15, M5 18, M7 2
     - M2 2, M3 46, M4 3, M5 35, M6 3, M7 11
     - M2 1, M3 57, M4 7, M5 31, M6 4
     - M2 17, M3 40, M4 21, M5 13, M6 5, M7 4
     - M2 1, M3 21, M4 20, M5 55, M6 2
   * - setup slack
     - +38.9
     - +53.9
     - +113.9
     - none
     - +677.0
   * - hold slack
     - +24.2
     - +28.2
     - +15.1
     - none
     - none
   * - setup slack, shift
     -
     -
     - +6689.0
     -
     -
   * - hold slack, shift
     -
     -
     - +15.1
     -
     -
   * - transition
     - 47.3
     - 86.9
     - 107.2
     - 98.3
     - 27.8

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
     - 169
     - spine 83%, east notch channel 8%, west notch channel 10%
     - 3317
     - M2 10, M3 21, M4 18, M5 14, M6 21, M7 17
     - nan
     - 54.1
   * - ``ring_clk``
     - 28
     - spine 85%, west notch channel 8%, east notch channel 7%, over ``u_plane_se`` (M7) 9 um
     - 893
     - M2 8, M3 9, M4 10, M5 9, M6 28, M7 36
     - nan
     - 48.6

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
