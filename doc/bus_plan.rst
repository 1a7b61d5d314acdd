Orthosie-SDN bus plan
=====================

Every top-level bus of ``sdn_top`` is a plain pipeline. No ready signal
crosses the spine, because both directions between the spine and a partition
run on credits. A station is one register stage whose data flip-flops hold
their value between transfers (the hold mux), and the router may add
repeaters between two stations but nothing else. Each lane has four stations
on each of its five buses, so the input port reaches every partition's input
pins in 5 clock edges and every partition's output pins reach ``out_data`` in
6, equal for all four lanes. The bus latency testbench (``make latency``)
checks these counts in simulation.

The figures on this page come from the routed top of the run record "Top on
the routed partition views" (commit 1a87163), with the partition netlist and
SPEF that the top was routed against (SHA-256 c2a2bd07c930 and cecce1ae6b78).
Slacks and transitions are flat figures, the top and all four partitions read
with their own extracted wires, in the functional mode. Setup slack and
transition are at the slow corner, hold slack at the fast corner, and all are
in ps.

Lane buses
----------

Each lane ``L`` (``nw``, ``ne``, ``sw`` or ``se``) has these five buses between
the spine and ``u_plane_L``.

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - width
     - partition pins
     - stations
   * - samples and markers
     - down
     - 19
     - ``in_valid``, ``in_sample[15:0]``, ``in_tile_start``, ``in_stripe_start``
     - 4
   * - scale
     - down
     - 17
     - ``scale_valid``, ``scale_value[15:0]``
     - 4
   * - output credit
     - down
     - 1
     - ``out_credit``
     - 4
   * - samples
     - up
     - 17
     - ``out_valid``, ``out_sample[15:0]``
     - 4
   * - input credit
     - up
     - 1
     - ``in_credit``
     - 4

The stations of a lane are placed in fenced regions along one path from the
spine's start, 12 um above the input pins on the notch's north edge, to the
lane's partition pins. The down station k and the up station 3-k share a
region, so both directions of a lane run side by side. The north lanes run
diagonally up the spine to the north partitions' pin bands. The south lanes
run across the top of the notch and then turn south into the 9.9 um channel
between the notch and their partition. The partition pins stand on M4 in a
band on the inner edge, between about 5 and 43 um above the partition's south
edge.

The station places in the routed top, as the mean of each station's cells, are
given in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - lane
     - down 0
     - down 1
     - down 2
     - down 3
   * - nw
     - (164.6, 109.5)
     - (159.3, 123.2)
     - (148.8, 135.8)
     - (135.2, 151.5)
   * - ne
     - (189.1, 110.1)
     - (193.8, 121.8)
     - (204.4, 134.6)
     - (218.6, 150.2)
   * - sw
     - (154.1, 92.6)
     - (132.8, 92.2)
     - (128.4, 80.1)
     - (126.2, 53.8)
   * - se
     - (199.3, 92.6)
     - (220.6, 91.9)
     - (226.1, 83.3)
     - (227.8, 53.6)

The up stations stand within a few um of the down station of the same region.
Down station 0 is the one next to the spine, and up station 0 the one next to
the partition.

Flat figures of each lane bus follow. A bus's slack is the worst of the paths
into its stations, out of its stations and through its partition pins, without
the scan paths that start or end on a station. Its transition is the largest
slew at any pin of the nets between its stations, the partition pins and the
repeaters on them. The wire length covers these nets, and for the up samples
also the fan-out of the last station into the reassembly buffer.

.. list-table::
   :header-rows: 1

   * - lane
     - bus
     - setup slack
     - hold slack
     - transition
     - wire (um)
     - wire by layer (%)
   * - nw
     - samples and markers down
     - +437.0
     - +30.9
     - 91.1
     - 2,263
     - M2 13, M3 20, M4 32, M5 30, M6 3, M7 2
   * - nw
     - scale down
     - +450.5
     - +37.4
     - 83.1
     - 1,986
     - M2 12, M3 23, M4 32, M5 29, M6 2, M7 2
   * - nw
     - output credit down
     - +217.0
     - +37.5
     - 69.8
     - 80
     - M2 23, M3 10, M4 38, M5 30
   * - nw
     - samples up
     - +154.7
     - +33.7
     - 80.0
     - 2,675
     - M2 15, M3 30, M4 30, M5 19, M6 3, M7 3
   * - nw
     - input credit up
     - +183.5
     - +38.6
     - 74.9
     - 104
     - M2 20, M3 38, M4 27, M5 11, M6 4
   * - ne
     - samples and markers down
     - +448.6
     - +35.0
     - 87.4
     - 2,383
     - M2 14, M3 27, M4 27, M5 27, M6 4, M7 1
   * - ne
     - scale down
     - +436.8
     - +38.6
     - 89.9
     - 1,951
     - M2 12, M3 27, M4 31, M5 23, M6 4, M7 3
   * - ne
     - output credit down
     - +222.4
     - +36.4
     - 71.3
     - 89
     - M2 18, M3 52, M4 31
   * - ne
     - samples up
     - +152.4
     - +36.7
     - 83.1
     - 2,704
     - M2 11, M3 31, M4 34, M5 20, M6 2, M7 2
   * - ne
     - input credit up
     - +189.8
     - +36.7
     - 105.5
     - 125
     - M2 12, M3 24, M4 47, M5 15, M6 2
   * - sw
     - samples and markers down
     - +414.2
     - +31.0
     - 94.3
     - 2,179
     - M2 13, M3 31, M4 18, M5 23, M6 5, M7 9
   * - sw
     - scale down
     - +413.0
     - +36.0
     - 89.5
     - 2,062
     - M2 16, M3 23, M4 25, M5 30, M6 2, M7 3
   * - sw
     - output credit down
     - +200.7
     - +39.0
     - 89.1
     - 152
     - M2 15, M3 32, M4 13, M5 20, M6 3, M7 17
   * - sw
     - samples up
     - +225.9
     - +35.7
     - 93.9
     - 3,109
     - M2 14, M3 26, M4 17, M5 32, M6 2, M7 10
   * - sw
     - input credit up
     - +202.7
     - +36.6
     - 78.3
     - 148
     - M2 22, M3 36, M4 13, M5 29
   * - se
     - samples and markers down
     - +415.8
     - +36.7
     - 89.5
     - 2,083
     - M2 13, M3 34, M4 19, M5 27, M6 2, M7 4
   * - se
     - scale down
     - +414.9
     - +39.5
     - 91.7
     - 2,051
     - M2 15, M3 28, M4 25, M5 28, M6 3, M7 2
   * - se
     - output credit down
     - +187.7
     - +42.1
     - 71.8
     - 155
     - M2 22, M3 27, M4 6, M5 46
   * - se
     - samples up
     - +157.4
     - +38.0
     - 94.7
     - 3,235
     - M2 12, M3 29, M4 18, M5 30, M6 1, M7 10
   * - se
     - input credit up
     - +167.1
     - +38.6
     - 68.1
     - 176
     - M2 21, M3 26, M4 24, M5 29

The worst setup slack of any lane bus is +152.4 ps (ne samples up, partition
output to the first up station), and the worst hold slack is +30.9 ps (nw
samples down, between two stations). The largest transition is 105.5 ps, on
the ne input credit.

The flat timing script passed on the same files in both modes at both corners.
At the partition pins alone it gives +152.8 ps of setup for the ne samples up,
0.4 ps more than the table, and +87.5 ps of hold for the ne samples down into
``u_plane_ne``.

Links, ring, clocks and resets
------------------------------

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - stations
     - route
     - setup slack
     - hold slack
     - transition
     - wire (um)
     - wire by layer (%)
   * - input link
     - 72 (``in_valid``, ``in_ready``, ``in_data[69:0]``)
     - 1, the input register at the notch
     - ports on M5 on the notch's north edge, west lanes to the west
     - +59.2
     - +17.4
     - 47.6
     - 1,177
     - M2 14, M3 61, M4 13, M5 11
   * - output link
     - 66 (``out_valid``, ``out_ready``, ``out_data[63:0]``)
     - 1, the output register after the reassembly buffer
     - ports on M5 on the north edge over the spine
     - +79.5
     - +19.3
     - 81.2
     - 7,894
     - M2 2, M3 47, M4 3, M5 35, M6 1, M7 12
   * - ring
     - 9 each hop (``ring_*_valid``, ``ring_*_data[7:0]``)
     - the top's ring station, and a register at each partition's pins
     - north edge ports, top station, then nw, sw, se, ne and back to the north edge
     - +2,005.3
     - +26.1
     - 80.8
     - 7,402
     - M2 8, M3 28, M4 14, M5 37, M6 3, M7 10
   * - resets
     - 2 ports (``rst_n``, ``ring_rst_n``), 8 partition pins
     - ``rst_n`` two synchronizer and two pipe stages, ``ring_rst_n`` the synchronizer alone
     - ``rst_n`` enters at the notch, ``ring_rst_n`` on the north edge
     - +229.5
     - +115.0
     - 75.0
     - 1,210
     - M2 12, M3 34, M4 20, M5 30, M6 4
   * - ``clk``
     - 1
     - clock tree, 201 buffers
     - from the notch up the spine to the four partition pins and the top's registers
     -
     -
     - 18.1 at a partition pin
     - 3,311
     - M2 8, M3 17, M4 14, M5 12, M6 24, M7 25
   * - ``ring_clk``
     - 1
     - clock tree, 20 buffers
     - from the north edge to the ring stations and the four partition pins
     -
     -
     - 25.1 at a partition pin
     - 832
     - M2 9, M3 10, M4 9, M5 8, M6 27, M7 37

The two clock trees are routed on M4 to M7, and the shares on M2 and M3 are
their connections to register pins. At the slow corner ``clk`` arrives at the
partition pins after 81.0 to 88.4 ps and ``ring_clk`` after 133.4 to 142.7 ps.
The pins are reached early by the delay of each partition's own tree, so that
the registers at both ends of a partition bus see one clock edge. The ring's setup slack is large because its ports carry
2.25 ns budgets on a 5 ns period. The reset figures are the paths from the
synchronizers and pipe stages to the top's logic and to the partition pins.

Over the partitions
-------------------

Partitions route on M1 to M5 and their abstracts close those layers, so the
top crosses a partition only on M6 and M7. In the routed top, seven signal
nets cross a partition, all on M6 and M7, five of them over ``u_plane_se``.
No top wire or via below M6 lies over a partition outside its pins. The top's
power grid reaches the partitions' M5 supply straps through M5 to M6 vias.

Making the figures
------------------

You can make the figures again from the project's root. The inputs default to
``build/sdn_top`` and ``build/sdn_plane``, and the same variables as the flat
timing script select others.

.. code-block:: sh

   BUS_CORNER=slow sta -exit scripts/bus_figures.tcl
   BUS_CORNER=fast sta -exit scripts/bus_figures.tcl
   python3 scripts/bus_wires.py --top-def build/sdn_top/6_final.def
   sta -exit tests/flat/flat_timing.tcl
   make check-targets latency

``scripts/bus_figures.tcl`` prints one ``BUS`` line a bus and one ``CLOCK``
line a partition clock pin, and ``scripts/bus_wires.py`` one ``WIRES`` line a
bus. The layout tool's timer reads the same script in a fraction of the time,
and it made the tables above, with
``FLAT_TOP_NETLIST=build/top_routed/6_final.v``,
``FLAT_TOP_SPEF=build/top_routed/6_final.spef``,
``FLAT_PLANE_NETLIST=build/top_routed/plane/6_final.v`` and
``FLAT_PLANE_SPEF=build/top_routed/plane/6_final.spef``.

Limits of these figures
-----------------------

Note that the partition has been synthesized and routed again since this top
was routed, so the figures hold for the partition copy named above, and they
must be taken again once the top is routed on the current partition. The shift
mode is not tabulated here, and the flat timing script times it at both
corners. Transitions are read at the slow corner only.
