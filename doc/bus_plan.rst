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
changes no cell or wire of the top, only the partitions' SRAM clocks. The
timing figures below, regenerated from final-4, moved by at most 1.4 ps from
final-3's, since the partitions' clock trees moved a little.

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
``scripts/bus_plan.py``) from the layouts in ``build/power/sdn_top`` and
``build/power/sdn_plane`` of final-4, which the sign-off runs in
``build/signoff`` judged (verdicts PASS for the top and PASS for the
partition). The top's run records 6 sources, all equal to those of commit
f40565b.

From the input ports to the input pins of all four partitions the samples pass
5 registers, and from the output pins of all four partitions to ``out_data`` 6
registers. The worst setup slack of any lane bus is +331.6 ps (input credit,
sw), the worst hold slack +24.2 ps (input lane samples, ne) and the largest
transition 102.1 ps (tile scale, sw).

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
     - spine 37%, west notch channel 63%
     - spine 35%, east notch channel 65%
   * - wire (um)
     - 2058
     - 2172
     - 1968
     - 1863
   * - layers (%)
     - M2 11, M3 22, M4 32, M5 30, M6 3, M7 2
     - M2 14, M3 25, M4 23, M5 26, M6 7, M7 6
     - M2 13, M3 33, M4 17, M5 24, M6 8, M7 6
     - M2 11, M3 26, M4 22, M5 23, M6 4, M7 13
   * - setup slack
     - +421.5
     - +467.5
     - +341.7
     - +438.1
   * - hold slack
     - +28.2
     - +24.2
     - +33.4
     - +31.9
   * - transition
     - 96.3
     - 93.9
     - 94.5
     - 92.5

A further 796 um of wire, from the spine logic to the first stations, is shared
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
     - spine 36%, east notch channel 64%
   * - wire (um)
     - 211
     - 212
     - 236
     - 240
   * - layers (%)
     - M2 13, M3 25, M4 35, M5 27
     - M2 12, M3 17, M4 37, M5 35, M6 1
     - M2 10, M3 23, M4 24, M5 40, M6 3
     - M2 21, M3 39, M4 12, M5 24, M6 4
   * - setup slack
     - +466.2
     - +404.4
     - +416.1
     - +405.1
   * - hold slack
     - +44.4
     - +45.6
     - +44.1
     - +45.8
   * - transition
     - 72.4
     - 67.1
     - 69.9
     - 77.6

A further 164 um of wire, from the spine logic to the first stations, is shared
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
     - spine 45%, west notch channel 55%
     - spine 45%, east notch channel 55%
   * - wire (um)
     - 2046
     - 1936
     - 2199
     - 2118
   * - layers (%)
     - M2 14, M3 23, M4 30, M5 23, M6 4, M7 6
     - M2 15, M3 26, M4 27, M5 24, M6 4, M7 3
     - M2 12, M3 26, M4 26, M5 31, M6 4
     - M2 16, M3 38, M4 23, M5 22, M6 1
   * - setup slack
     - +446.0
     - +485.2
     - +410.9
     - +476.6
   * - hold slack
     - +40.9
     - +38.8
     - +45.3
     - +44.6
   * - transition
     - 91.0
     - 90.3
     - 102.1
     - 91.7

A further 1462 um of wire, from the spine logic to the first stations, is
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
     - spine 30%, east notch channel 70%
   * - wire (um)
     - 86
     - 95
     - 147
     - 137
   * - layers (%)
     - M2 19, M3 11, M4 45, M5 25
     - M2 23, M3 30, M4 28, M5 19
     - M2 6, M3 33, M4 30, M5 30
     - M2 15, M3 47, M4 7, M5 31
   * - setup slack
     - +511.8
     - +503.8
     - +474.7
     - +450.9
   * - hold slack
     - +35.7
     - +34.4
     - +39.3
     - +39.7
   * - transition
     - 70.8
     - 65.4
     - 72.8
     - 67.1

A further 361 um of wire, from the spine logic to the first stations, is shared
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
     - spine 42%, west notch channel 57%
     - spine 43%, east notch channel 57%
   * - wire (um)
     - 2444
     - 2567
     - 3109
     - 3086
   * - layers (%)
     - M2 15, M3 31, M4 33, M5 16, M6 2, M7 3
     - M2 13, M3 30, M4 34, M5 21, M6 2, M7 1
     - M2 14, M3 29, M4 16, M5 35, M6 2, M7 4
     - M2 12, M3 27, M4 18, M5 37, M6 1, M7 5
   * - setup slack
     - +387.0
     - +396.1
     - +354.6
     - +384.6
   * - hold slack
     - +40.1
     - +44.1
     - +38.0
     - +38.7
   * - transition
     - 89.3
     - 90.1
     - 88.5
     - 95.4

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
     - spine 52%, east notch channel 48%
   * - wire (um)
     - 119
     - 129
     - 143
     - 152
   * - layers (%)
     - M2 21, M3 48, M4 24, M5 7
     - M2 9, M3 19, M4 45, M5 27
     - M2 14, M3 31, M4 24, M5 31
     - M2 9, M3 29, M4 35, M5 27
   * - setup slack
     - +381.3
     - +396.4
     - +331.6
     - +389.6
   * - hold slack
     - +32.7
     - +31.9
     - +44.2
     - +38.6
   * - transition
     - 86.0
     - 82.2
     - 96.4
     - 56.6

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
     - spine 54%, west notch channel 46%
     - spine 59%, east notch channel 41%
   * - wire (um)
     - 109
     - 129
     - 153
     - 166
   * - layers (%)
     - M2 19, M3 35, M4 33, M5 12
     - M2 10, M3 30, M4 30, M5 21, M6 9
     - M2 9, M3 44, M4 27, M5 10, M7 10
     - M2 7, M3 29, M4 10, M5 25, M6 21, M7 8
   * - setup slack
     - +308.8
     - +344.1
     - +256.9
     - +331.8
   * - hold slack
     - +157.6
     - +104.8
     - +188.2
     - +162.9
   * - transition
     - 74.2
     - 71.8
     - 70.3
     - 71.5

A further 476 um of reset wire is shared by the four partitions.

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
     - spine 72%, west notch channel 28%
     - spine 71%, over ``u_plane_se`` (M6-M7) 78 um, east notch channel 27%
   * - wire (um)
     - 1924
     - 2069
     - 4199
     - 4040
   * - layers (%)
     - M2 2, M3 38, M4 6, M5 44, M6 1, M7 9
     - M2 1, M3 38, M4 9, M5 38, M6 5, M7 8
     - M2 1, M3 16, M4 3, M5 27, M6 4, M7 48
     - M2 1, M3 20, M4 2, M5 40, M6 2, M7 35
   * - setup slack
     - +138.1
     - +146.9
     - +81.6
     - +91.4
   * - hold slack
     - +38.7
     - +42.8
     - +90.2
     - +104.2
   * - setup slack, shift
     - +6530.3
     - +6540.4
     - +6356.5
     - +6390.6
   * - hold slack, shift
     - +38.7
     - +42.8
     - +90.2
     - +105.9
   * - transition
     - 83.2
     - 80.9
     - 81.0
     - 80.0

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
     - (166.9, 111.9)
     - (161.1, 126.3)
     - (151.4, 138.2)
     - (137.4, 154.4)
   * - ``nw`` up
     - (138.7, 145.0)
     - (150.2, 138.7)
     - (159.3, 130.6)
     - (167.4, 117.7)
   * - ``ne`` down
     - (191.6, 112.1)
     - (196.3, 124.3)
     - (207.1, 135.8)
     - (221.1, 153.9)
   * - ``ne`` up
     - (219.2, 144.9)
     - (209.0, 138.2)
     - (199.2, 130.7)
     - (188.6, 117.9)
   * - ``sw`` down
     - (155.7, 94.5)
     - (133.4, 93.5)
     - (129.3, 84.1)
     - (127.3, 54.5)
   * - ``sw`` up
     - (131.2, 51.8)
     - (131.8, 78.5)
     - (135.1, 99.7)
     - (152.9, 100.8)
   * - ``se`` down
     - (203.2, 94.4)
     - (224.6, 93.7)
     - (228.0, 82.9)
     - (229.0, 53.0)
   * - ``se`` up
     - (228.7, 51.0)
     - (226.5, 76.1)
     - (223.2, 98.6)
     - (204.7, 102.7)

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
     - 1589
     - M2 7, M3 25, M4 23, M5 36, M6 2, M7 6
     - +1861.1
     - +25.0
     - 75.3
   * - ``u_plane_nw`` to ``u_plane_sw``
     - 9
     - 0
     - spine 52%, west notch channel 48%
     - 1185
     - M3 29, M4 2, M5 60, M7 9
     - +3865.7
     - +126.6
     - 102.6
   * - ``u_plane_sw`` to ``u_plane_se``
     - 9
     - 0
     - over ``u_plane_sw`` (M6-M7) 46 um, west notch channel 26%, spine 46%, over ``u_plane_se`` (M6-M7) 53 um, east notch channel 24%
     - 2303
     - M2 10, M3 16, M4 24, M5 23, M6 10, M7 17
     - +3805.2
     - +180.1
     - 79.2
   * - ``u_plane_se`` to ``u_plane_ne``
     - 9
     - 0
     - east notch channel 49%, spine 51%
     - 1260
     - M2 1, M3 30, M4 3, M5 57, M7 9
     - +3934.7
     - +141.4
     - 72.4
   * - ``u_plane_ne`` to the control hub
     - 9
     - 0
     - spine 100%
     - 1188
     - M2 3, M3 43, M4 16, M5 36, M6 2
     - +2347.6
     - +92.4
     - 81.2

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
     - 1070
     - 8081
     - 688
     - 3890
     - 144
   * - layers (%)
     - M2 17, M3 61, M4 12, M5 6, M6 1, M7 3
     - M2 2, M3 21, M4 4, M5 40, M6 2, M7 31
     - M2 1, M3 37, M4 7, M5 31, M6 4, M7 21
     - M2 19, M3 43, M4 22, M5 12, M6 3, M7 2
     - M2 1, M3 6, M4 11, M5 52, M6 13, M7 15
   * - setup slack
     - +62.2
     - +91.0
     - +114.9
     - none
     - +795.3
   * - hold slack
     - +14.5
     - +20.8
     - +5.1
     - none
     - none
   * - setup slack, shift
     -
     -
     - +6661.8
     -
     -
   * - hold slack, shift
     -
     -
     - +10.3
     -
     -
   * - transition
     - 47.3
     - 81.4
     - 80.9
     - 94.5
     - 31.9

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
     - 149
     - spine 85%, east notch channel 7%, west notch channel 8%
     - 2988
     - M2 12, M3 19, M4 12, M5 11, M6 27, M7 19
     - nan
     - 54.2
   * - ``ring_clk``
     - 29
     - spine 84%, over ``u_plane_ne`` (M7) 2 um, west notch channel 8%, east notch channel 8%
     - 878
     - M2 11, M3 10, M4 5, M5 5, M6 30, M7 40
     - nan
     - 63.0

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
