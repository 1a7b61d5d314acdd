Orthosie-SDN integration notes
==============================

Orthosie-SDN is one hard block, ``sdn_top``, that you place once in the camera
SoC between the merge engine and the demosaic stage. It holds its own top
level and four copies of the hardened partition ``sdn_plane``, one for each
color plane, and it is built in ASAP7 for ``clk`` at 1.2 GHz (release 1.3) or
1.1 GHz (release 1.2). The ports,
registers and number formats are specified in the Orthosie-SDN interface
document, and the bus latencies and routes in the Orthosie-SDN bus plan. These
notes give what you need to place, supply, clock, time and test the block.

The block comes in two speed grades. These notes describe release 1.6, the
current release of the 1200 MHz grade (``clk`` at 833 ps): release 1.5 with
the erratum of the crossing after a ring reset removed, made in the metal and
via layers of the top alone on release 1.5's routed top (see Release 1.6: the
crossing after a ring reset). Release 1.5 is release 1.4 with the load-mode
erratum removed for broadcast writes and revision 2 in both ``ID`` registers,
made in the metal and via layers alone on release 1.4's routed layouts (see
Release 1.5: the metal-only fix). Release 1.4 is release
1.3 with spare cells at both levels and the revision bits of both ``ID``
registers driven by tie cells, so that such a fix can be made in metal alone
(see Metal-only fixes on release 1.4). Release 1.3 is release 1.2's RTL
built again from synthesis at both levels with the grade's own constraints.
Release 1.2, the 1100 MHz grade, clocks each SRAM of a plane through a clock
gate of its own, as an ECO on release 1.1's routed layouts; release 1.1 added
a gain floor to each plane as an ECO on release 1.0's. Release 1.6's sign-off
figures are those of run final-9, the closure run in which one ``make
signoff`` call rebuilt releases 1.0 to 1.5 from a clean checkout of commit
67671fe and checked each against its recorded content, built release 1.6,
and both 1.6 levels gave SIGNOFF PASS (run record "Closure run of release
1.6, station 0's crossing after a ring reset"). Release 1.6 changes one gate
and five nets of the top's configuration unit. The other figures of these
notes, the generated tables included, are from final-7's build of release
1.5 and were not generated again for release 1.6. The tables marked as generated are written by ``make
integration-figures`` and ``make spare-table`` from the reports of the build
folder, and every other figure names its source. The spare tables describe
release 1.4's levels, which final-7 rebuilt equal to final-6's, and are
generated from final-6; the groups that release 1.5 uses are under Release
1.5: the metal-only fix. When a later run replaces final-7, renew the
generated tables with ``make integration-figures HANDOFF_RUN=NAME`` and
``make spare-table RUN_NAME=NAME``, and read the hand-written figures again.

Release 1.5 changes nothing that you place against: outline, notch, pins,
supply grid, clock and scan pins, ring order, keep-outs, port budgets and
every cell are release 1.4's, and so are its base layers. What differs from
release 1.4 (final-6) is in the metal and via layers M1 to M3 and in the
behaviour of station 0 and the partitions' stations (Release 1.5: the
metal-only fix), and both ``ID`` registers read revision 2.

Release 1.4 changes nothing that you place against either. The outline, the notch,
every pin with its layer and place, the supply grid, the clock and scan pins,
the ring order, the keep-outs, the block's port budgets in ps and the
``ID`` values are those of release 1.3, so either release drops into the same
place. What release 1.4 changed from release 1.3 (final-5):

- Both levels are placed and routed anew with the spare groups fixed among
  the logic, so every cell, wire and scan chain inside them differs from
  release 1.3's, and so do the partition's abstract and timing views. The
  partition's pins keep their places on its inner edge.
- Power on the workload: 26.61 mW a partition (26.19 mW in release 1.3) and
  110.6 mW for the block (108.6 mW), estimates on typical-only SRAM views. The
  worst static drop is 0.075% in a partition and 0.21% in the top (0.064% and
  0.20%). Release 1.5's figures are the same (final-7).
- The whole-design ``clk`` skew is 27.0 ps slow and 24.3 ps fast (22.9 and
  21.1 ps in release 1.3), and the same in release 1.5. The 312 spare
  flip-flops sit behind clock gates that are tied shut, get no clock edge and
  are not counted.
- The scan chains are stitched anew, without the spare flip-flops: seven
  ``clk`` chains and one ``ring_clk`` chain in each partition, 26,724 scan
  flip-flops in all, as before. Release 1.5 keeps them.

``make handoff`` builds release 1.6's views. ``make HANDOFF_RELEASE=1.5
handoff`` builds release 1.5's, and ``1.4``, ``1.3``, ``1.2``, ``1.1`` and
``1.0`` still build the earlier releases'.

Hand-off views
--------------

``make handoff`` writes release 1.6's views into ``build/handoff/`` from the
final databases of both levels in ``build/fix``, where the partition is
release 1.5's, and ``make HANDOFF_RELEASE=1.5 handoff`` writes release 1.5's
into ``build/handoff-1.5/`` (``1.4`` into ``build/handoff-1.4/``). It depends only on the finish stamps of the two
layouts, so it never starts a layout stage once they are up to date. It ends
with ``make handoff-check``, which also reads the flat timing log of the
release's own checks, so run ``make fix-flat-timing`` (``make
metal-flat-timing`` for release 1.5, ``make spare-flat-timing`` for release
1.4, ``make grade-flat-timing`` for release 1.3) first, with the ``THREADS`` that built
the layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``gds/sdn_top.gds``
     - the top with the four partitions merged, as the top's finish stage
       streamed it
   * - ``gds/sdn_plane.gds``
     - the partition alone
   * - ``lef/sdn_top.lef``
     - abstract of the top, written by the router from the top's final
       database
   * - ``lef/sdn_plane.lef``
     - abstract of the partition, as the partition's finish stage wrote it
   * - ``lib/sdn_top_{slow,typical,fast}.lib``
     - timing views of the top at SS, TT and FF, one session a corner
   * - ``lib/sdn_plane_{slow,typical,fast}.lib``
     - timing views of the partition, as its finish stage wrote them
   * - ``verilog/sdn_top.v``, ``verilog/sdn_plane.v``
     - final netlists
   * - ``spef/sdn_top.spef``, ``spef/sdn_plane.spef``
     - parasitics of each final database
   * - ``sdc/sdn_top.{func,shift}.sdc``, ``sdc/sdn_plane.{func,shift}.sdc``
     - constraints of each level and mode, as plain SDC
   * - ``sdc/sdn_plane.budgets.{func,shift}.sdc``
     - the partition's port budgets
   * - ``MANIFEST.txt``
     - every file above with its size and SHA-256, and the commit of the
       checkout that made them

Every timing view is written in a session that has only its own corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses. The views are written from the
functional constraints without their driving cells, which the view would
otherwise count into every arc, and without the 5% derate, which you apply to
the view's arcs yourself. The views keep the clock insertion delay as clock
tree path arcs on ``clk`` and ``ring_clk``. You must therefore time them with
propagated clocks, or every port slack is off by the insertion delay.

The parasitics are extracted by the router from each final database with the
platform's extraction rules and via resistances. Sign-off extracts one set of
parasitics a level and times SS, TT and FF with it, because the platform has
one set of rules, so one file a level serves all three corners. Sign-off's own
extraction is made by OpenROAD from the same layout and differs. In final-2
the router's files carry more wire capacitance, 12.14 against 11.08 pF in the
top and 24.86 against 22.39 pF in the partition (the sum of the total
capacitance of every net in each SPEF), so timing on the hand-off files is
slightly pessimistic against sign-off.

The SDC files are the project's constraints read into sta on each final
netlist with its parasitics and written out again, so that they source no other
file and hold only numbers and object names. They carry sign-off's mode
settings, so ``scan_en`` is held at 0 in the functional mode. Port budgets
count from a reference pin, the register nearest the mean clock arrival, which
is chosen with the slow, typical and fast corners loaded together, so one file
serves all three. The driving cells name no library, so that each corner finds
its own buffer. The top's files also derate the SRAM models, which matters
only when you read the top flat with the partition netlists.

Each file is read back in sta on its final netlist beside the original, and
must give no error, no more warnings and the same number of unconstrained
endpoints. In the functional mode that number must be zero. In the shift mode
sta passes no clock edge through the kit's clock gate while its test enable is
held at 1, so the registers behind the gates are unclocked in both readings
and the number is not zero. Sign-off times those registers. The reference
pins are chosen in sta for the same reason, because a register behind a clock
gate would leave the port delays of the shift mode without a clock there.

The top's netlist holds its fill, decap and tap cells, and the partition's
netlist does not. Both are the netlists that the layouts were checked against.

Outline and placement
---------------------

The block is a rectangle with a notch at the middle of its south edge, where
the merge engine sits. The notch is not part of the block: the block has no
shapes in it, and the input link's pins face it from its north edge.

.. generated outline

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - shape
     - corners (um)
     - size (um)
   * - die (bounding box)
     - (0, 0) to (359.424, 257.040)
     - 359.424 x 257.040
   * - notch, open to the south edge
     - (134.784, 0) to (224.640, 86.400)
     - 89.856 x 86.400

Generated by ``make integration-figures`` from run final-7. Top DEF.

.. end generated outline

The four partitions stand in the corners. The west pair is placed in R0 and
the east pair mirrored (MY), so that every partition has its pins on its inner
edge.

.. generated placements

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - lower left (um)
     - upper right (um)
     - orientation
   * - ``u_plane_nw``
     - sdn_plane
     - (0.000, 131.760)
     - (124.848, 257.040)
     - R0
   * - ``u_plane_ne``
     - sdn_plane
     - (234.576, 131.760)
     - (359.424, 257.040)
     - MY
   * - ``u_plane_sw``
     - sdn_plane
     - (0.000, 0.000)
     - (124.848, 125.280)
     - R0
   * - ``u_plane_se``
     - sdn_plane
     - (234.576, 0.000)
     - (359.424, 125.280)
     - MY

Generated by ``make integration-figures`` from run final-7. Top DEF.

.. end generated placements

The abstract in ``lef/sdn_top.lef`` is rectangular. It closes M1 to M7 over
the whole block, keeps detail within 2 um of the edges so that your router
reaches the pins, and leaves M8 and M9 open. The router that writes it also
closes the notch on every layer, because the notch lies outside the block's
outline. To place the merge engine in the notch, you must take those
obstructions out of your copy of the abstract or place the block by its
outline polygon (the DEF's DIEAREA).

Pins
----

Every signal pin is on M5, 0.024 um wide, and reaches 0.384 um into the block
from its edge. The input link, ``clk`` and ``rst_n`` face the notch, and the
output link, the ring, the scan pins and ``ring_clk`` leave on the north edge,
toward the demosaic stage and the ISP control hub. The table walks each edge
from west to east and gives each run of bits of one bus with the span of its
pin centres.

.. generated pins

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - port
     - side
     - layer
     - x, west to east (um)
   * - ``scan_in[0:7]``
     - north edge
     - M5
     - 128.844 to 133.308
   * - ``scan_out[0:7]``
     - north edge
     - M5
     - 133.980 to 138.444
   * - ``scan_in[16:23]``
     - north edge
     - M5
     - 139.068 to 143.580
   * - ``scan_out[16:23]``
     - north edge
     - M5
     - 144.204 to 148.668
   * - ``ring_clk``
     - north edge
     - M5
     - 149.340
   * - ``ring_rst_n``
     - north edge
     - M5
     - 149.964
   * - ``ring_in_valid``
     - north edge
     - M5
     - 150.588
   * - ``ring_in_data[0:7]``
     - north edge
     - M5
     - 151.260 to 155.724
   * - ``scan_en``
     - north edge
     - M5
     - 156.348
   * - ``scan_mode``
     - north edge
     - M5
     - 157.020
   * - ``scan_in[32:35]``
     - north edge
     - M5
     - 157.644 to 159.564
   * - ``scan_out[32:35]``
     - north edge
     - M5
     - 160.188 to 162.108
   * - ``out_ready``
     - north edge
     - M5
     - 162.780
   * - ``out_valid``
     - north edge
     - M5
     - 163.404
   * - ``out_data[0:63]``
     - north edge
     - M5
     - 164.028 to 204.348
   * - ``ring_out_valid``
     - north edge
     - M5
     - 204.972
   * - ``ring_out_data[0:7]``
     - north edge
     - M5
     - 205.644 to 210.108
   * - ``scan_in[8:15]``
     - north edge
     - M5
     - 210.732 to 215.244
   * - ``scan_out[8:15]``
     - north edge
     - M5
     - 215.868 to 220.332
   * - ``scan_in[24:31]``
     - north edge
     - M5
     - 220.956 to 225.468
   * - ``scan_out[24:31]``
     - north edge
     - M5
     - 226.092 to 230.556
   * - ``in_data[32:47]``
     - notch, north edge
     - M5
     - 138.780 to 155.580
   * - ``in_data[0:15]``
     - notch, north edge
     - M5
     - 156.732 to 173.532
   * - ``in_data[64:69]``
     - notch, north edge
     - M5
     - 174.684 to 180.252
   * - ``in_valid``
     - notch, north edge
     - M5
     - 181.404
   * - ``in_ready``
     - notch, north edge
     - M5
     - 182.508
   * - ``clk``
     - notch, north edge
     - M5
     - 183.660
   * - ``rst_n``
     - notch, north edge
     - M5
     - 184.764
   * - ``in_data[16:31]``
     - notch, north edge
     - M5
     - 185.868 to 202.716
   * - ``in_data[48:63]``
     - notch, north edge
     - M5
     - 203.820 to 220.620

Generated by ``make integration-figures`` from run final-7. Top DEF, pin centres.

.. end generated pins

The partitions' pins are all on M4 in one band on their inner edge. They are
reached by the top alone, and you never route to them.

Power grid
----------

The block has two supply nets, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Its supply pins are the M7 straps, which run north to south over the
whole block, outside the notch.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - shape
   * - M1, M2
     - both
     - rails along the cell rows, 0.018 um
   * - M5
     - partition
     - straps 0.216 um wide at a 1.62 um pitch, the partition's supply pins
   * - M5
     - top
     - straps 0.216 um wide at a 2.16 um pitch, over the top's own cells
   * - M6
     - top
     - straps 0.288 um wide at a 5.4 um pitch, joined to the partitions' M5
       straps through M5 to M6 vias
   * - M7
     - top
     - straps 0.544 um wide at a 10.8 um pitch, ``VSS`` from x = 3.508 um and
       ``VDD`` 0.64 um east of it, the block's supply pins

The specification's static drop limit of 2.5% a rail is divided into 1.0%
inside a partition and 1.5% in the top, because the two drops add. Sign-off
fed the top over every M7 strap along its whole length, with each partition
drawing the 26.61 mW that its own sign-off run measured on the workload.

.. generated power

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
     - power on the workload (mW)
     - worst static drop (%)
     - share of the 2.5% limit (%)
   * - ``sdn_plane``
     - PASS
     - 26.61
     - 0.07 (0.52 mV)
     - 1.0
   * - ``sdn_top``
     - PASS
     - 110.56
     - 0.21 (1.44 mV)
     - 1.5

Generated by ``make integration-figures`` from run final-7. Sign-off reports of both levels.

.. end generated power

These drops hold only if your grid feeds every M7 strap along its length.
Connect each strap from M8 at the pitch of your own straps, and count your own
drop down to M7 against what the specification leaves for the chip.

Clocks
------

``clk`` enters at the notch and runs up the spine on M6 and M7 to the four
partition clock pins and the top's registers. ``ring_clk`` enters on the north
edge and has its own tree. The two clocks are asynchronous to each other, and
every crossing between them is synchronized inside the block.

The table gives the insertion delay from each clock port, at the slow and fast
corners. The insertion to all registers includes the partition trees as their
views give them. The top's registers on the partition buses are balanced to
the partitions' own trees, which is why the partition pins are reached early.
No make target checks these figures yet. They come from a short sta query
(``scripts/handoff_figures.tcl``) on the final top with the partition's views
and the top's own parasitics.

.. generated clocks

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, all registers (ps)
     - skew (ps)
     - mean at the top's registers (ps)
     - at partition pins nw / ne / sw / se (ps)
     - spread at the pins (ps)
     - partition tree, pin to registers (ps)
   * - ``clk``
     - slow
     - 361.5 to 430.0
     - 68.6
     - 395.2
     - 126.0 / 121.4 / 126.4 / 125.6
     - 5.0
     - 244.2 to 283.4
   * - ``ring_clk``
     - slow
     - 213.5 to 254.1
     - 40.6
     - 234.0
     - 140.8 / 140.6 / 138.8 / 139.4
     - 2.0
     - 80.6 to 87.7
   * - ``clk``
     - fast
     - 207.9 to 257.2
     - 49.3
     - 226.9
     - 72.7 / 69.3 / 70.0 / 72.1
     - 3.4
     - 153.2 to 177.8
   * - ``ring_clk``
     - fast
     - 131.6 to 156.5
     - 24.8
     - 141.0
     - 87.3 / 87.5 / 88.2 / 90.2
     - 2.9
     - 52.1 to 57.3

Generated by ``make integration-figures`` from run final-7. Own sta query, functional mode, top with the partition's views.

.. end generated clocks

The timing view of the top gives the same insertion as clock tree path arcs,
so your clock tree balances against it when you time with propagated clocks.

Resets and scan
---------------

.. list-table::
   :header-rows: 1

   * - port
     - enters
     - use
   * - ``rst_n``
     - notch, north edge
     - main reset, active low, asserted asynchronously, synchronized in the
       block by two flip-flops and released on the second ``clk`` edge
   * - ``ring_rst_n``
     - north edge
     - ring reset, active low, asserted asynchronously, synchronized on
       ``ring_clk`` in the same way
   * - ``scan_mode``
     - north edge
     - hold high throughout scan test and low in normal operation. It holds
       both synchronized resets inactive.
   * - ``scan_en``
     - north edge
     - high to shift. It also opens every clock gate, so hold it low in
       normal operation.

Each reset of one domain alone resets that domain's logic, as the interface
document specifies. Both resets are bounded by one ``clk`` period, 833 ps in
the grade (909 ps in release 1.2), from the port to their
synchronizers and have no hold or removal check, because the synchronizers
make the release safe.

The block has 36 scan chains, kept apart by clock and by partition, which you
shift at up to 100 MHz. The scan flip-flop has only an inverted output, so
every chain inverts. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. generated scan

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 32

   * - scan ports (out alike)
     - chains
     - clock
     - flip-flops a chain
   * - ``scan_in[6:0]``
     - ``u_plane_nw`` chains 0 to 6
     - ``clk``
     - 838 838 839 838 839 838 839
   * - ``scan_in[7]``
     - ``u_plane_nw`` chain 7
     - ``ring_clk``
     - 121
   * - ``scan_in[14:8]``
     - ``u_plane_ne`` chains 0 to 6
     - ``clk``
     - 838 838 839 838 839 838 839
   * - ``scan_in[15]``
     - ``u_plane_ne`` chain 7
     - ``ring_clk``
     - 121
   * - ``scan_in[22:16]``
     - ``u_plane_sw`` chains 0 to 6
     - ``clk``
     - 838 838 839 838 839 838 839
   * - ``scan_in[23]``
     - ``u_plane_sw`` chain 7
     - ``ring_clk``
     - 121
   * - ``scan_in[30:24]``
     - ``u_plane_se`` chains 0 to 6
     - ``clk``
     - 838 838 839 838 839 838 839
   * - ``scan_in[31]``
     - ``u_plane_se`` chain 7
     - ``ring_clk``
     - 121
   * - ``scan_in[34:32]``
     - top chains 32 to 34
     - ``clk``
     - 854 854 854
   * - ``scan_in[35]``
     - top chain 35
     - ``ring_clk``
     - 202

Generated by ``make integration-figures`` from run final-7. Stitch lines of both placement logs, 26724 scan flip-flops in all.

.. end generated scan

``make scan-shift`` shifts every chain of the final netlists in simulation at
these lengths. No test patterns are generated.

Configuration ring
------------------

The ring enters on ``ring_in_valid`` and ``ring_in_data[7:0]`` and leaves on
``ring_out_valid`` and ``ring_out_data[7:0]``, both on the north edge and on
``ring_clk``. Its stations are, in order, the top, then ``u_plane_nw``,
``u_plane_sw``, ``u_plane_se`` and ``u_plane_ne``. Each station forwards a
byte one ``ring_clk`` cycle after it receives it, so the ring adds five cycles
of latency. The ring has no flow control, so keep ``ring_in_valid`` low while
``ring_rst_n`` is low and until the third rising edge of ``ring_clk`` after it
rises. Every station is then armed for the first packet, as the interface
document describes under Configuration ring.

Port budgets of the partition
-----------------------------

Every partition port has a budget that counts from the mean clock arrival at
the partition's registers. An input window gives the earliest and latest
arrival of the data at the pin after that edge, and an output window the
earliest and latest time that the top needs after the pin. Every ``clk`` port
is registered inside the partition, so a budget of 524 ps gives the top 524 ps
of the 833 ps cycle and leaves the partition the rest, 282 ps less
uncertainty and setup, between its pin and its register, as in release 1.2,
where the top had 600 of 909 ps (review finding S-3). Ring ports get 3.95 ns of the 5 ns
ring cycle, and scan pins the budget of their clock's buses. The files
``sdc/sdn_plane.budgets.func.sdc`` and ``.shift.sdc`` hold the same budgets in
SDC, with the partition's drivers and loads.

The table gives each port group's budget in the functional mode, the worst
flat slack that the top achieved through those pins in all four placements,
and the clock insertion delay from the partition's clock pin to its registers
that the budget assumes.

.. generated budgets

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - budget (ps)
     - flat setup slack, SS (ps)
     - flat hold slack, FF (ps)
     - insertion assumed, SS / FF (ps)
   * - ``in_*``
     - ``clk``
     - in 0 to 524, out 0 to 524
     - 366.5
     - 67.1
     - 278.7 / 170.0
   * - ``scale_*``
     - ``clk``
     - in 0 to 524
     - 358.5
     - 70.3
     - 278.7 / 170.0
   * - ``out_*``
     - ``clk``
     - in 0 to 524, out 0 to 524
     - 324.1
     - 67.2
     - 278.7 / 170.0
   * - ``rst_n``
     - ``clk``
     - in 0 to 524
     - 210.8
     - 147.2
     - 278.7 / 170.0
   * - ``ring_in_*``
     - ``ring_clk``
     - in 0 to 3950
     - 3730.8
     - 75.6
     - 104.4 / 63.8
   * - ``ring_out_*``
     - ``ring_clk``
     - out 0 to 3950
     - 2350.1
     - 114.4
     - 104.4 / 63.8
   * - ``ring_rst_n``
     - ``ring_clk``
     - in 0 to 3950
     - 4424.8
     - 97.7
     - 104.4 / 63.8
   * - ``part_id*``
     - ``ring_clk``
     - in 0 to 3950
     - untimed
     - untimed
     - 104.4 / 63.8
   * - ``scan_in[7]``
     - ``ring_clk``
     - in 0 to 3950
     - 4183.5
     - 46.7
     - 104.4 / 63.8
   * - ``scan_out[7]``
     - ``ring_clk``
     - out 0 to 3950
     - 4016.4
     - 148.1
     - 104.4 / 63.8
   * - ``scan_in*``
     - ``clk``
     - in 0 to 524
     - 57.3
     - 49.1
     - 278.7 / 170.0
   * - ``scan_out*``
     - ``clk``
     - out 0 to 524
     - 82.3
     - 90.9
     - 278.7 / 170.0
   * - ``scan_en``
     - ``clk``
     - in 0 to 324
     - untimed
     - untimed
     - 278.7 / 170.0

Generated by ``make integration-figures`` from run final-7. Flat sta run, functional mode; insertion from the partition's sign-off report.

.. end generated budgets

``part_id`` is tied at the top and ``rst_n`` of the partition is driven by the
top's reset pipe, so some groups have no timed path or only that one.

Checking the timing views
-------------------------

``make handoff-check`` times the top's ports against its slow view and
compares each port's setup and hold slack with the flat design, the top with
all four partition netlists and their parasitics. Both sides get the port
constraints of ``sdc/sdn_top.func.sdc`` on ideal clock edges and no derate,
because the view holds the insertion in its arcs and carries no derate. The
flat side is first held to the flat timing log: with the project's own
constraints it must give every scan port figure of that log at the slow corner
again, to the printed tenth. The check fails on a missing file, and ``make
handoff-check-broken`` shows it failing on a copy of the view with one
clock-to-output arc made 15 ps faster.

A view slack may lie at most 5 ps above the flat figure, because a view that
times a port better than the flat design would hide a miss. The bound allows
for three effects, each estimated rather than measured. The view's tables are
indexed at input transitions of 0, 5, 10, 20 and 40 ps and loads of 5.76 and
11.52 fF around the points used here (about 10 ps and 10 fF), and they are
close to linear there, so interpolation costs well under 1 ps. The view sees
each port's wire as a pin capacitance instead of a resistance and
capacitance, which moves the driving buffer's delay by up to about 2 ps at the
slow corner. On the scan paths the partition's own view stands in for its
netlist inside the top's view, which is worth about as much again. A view
slack may lie at most 15 ps below the flat figure. Only a grossly wrong view
breaks that bound, and it is wide because a pessimistic view hides no miss.

In final-7 the check compared 456 slacks, all within the bounds. Of the
largest difference of each bus and check, the most optimistic was 1.4 ps above
the flat figure (hold of ``scan_in[23]``) and the most pessimistic 10.9 ps
below it (hold of ``ring_in_data[0]``), as in final-6. In final-5 they were 1.2 ps above
(hold of ``scan_in[23]``) and 8.1 ps below (``ring_in_data[0]``). In final-4, final-3 and final-2 the extremes
were 2.4 ps above (setup of ``out_ready``) and 8.9 ps below (hold of
``out_ready``). In final-1 the hold arcs of ``out_ready`` and
``in_data[34]`` were also the most pessimistic, 10.9 and 9.1 ps below the flat
figure. The cause was not found.

SRAM-facing paths
-----------------

The SRAMs are the platform's fakeram models, with a typical view only, timed
at every corner with twice the cell derate. Every figure in this section rests
on that model and is an estimate. When the real SRAM views arrive, compare
their read time (clock to output) and input setup time with the figures below.
A path group fails when the real figure exceeds the one that fails.

Paths launched by an SRAM read, worst of each group, setup at SS:

.. generated sram-launch

.. list-table::
   :header-rows: 1

   * - SRAMs
     - model
     - worst slack (ps)
     - read time as timed (ps)
     - read time that fails (ps)
   * - forward transposes
     - ``fakeram7_256x34``
     - 462.6
     - 239.8
     - 702
   * - inverse transposes
     - ``fakeram7_256x34``
     - 460.4
     - 239.8
     - 700
   * - overlap-add banks
     - ``fakeram_256x64``
     - 338.3
     - 239.8
     - 578
   * - noise profile
     - ``fakeram7_64x21``
     - 395.4
     - 239.8
     - 635

Generated by ``make integration-figures`` from run final-7. Own sta query on sign-off's netlist and parasitics of the partition, functional mode, SS; its worst slack is 17.1 ps against sign-off's 17.0 ps.

.. end generated sram-launch

Paths captured at the SRAM inputs, worst of each group, setup at SS. The read
time plays no part here, so the table gives the input setup time that fails
instead.

.. generated sram-capture

.. list-table::
   :header-rows: 1

   * - SRAMs
     - model
     - worst slack (ps)
     - sign-off slack (ps)
     - setup time as timed (ps)
     - setup time that fails (ps)
     - worst pin
   * - forward transposes
     - ``fakeram7_256x34``
     - 223.6
     - 223.6
     - 50.0
     - 274
     - ``addr_in[2]``
   * - inverse transposes
     - ``fakeram7_256x34``
     - 158.5
     - 158.5
     - 50.0
     - 208
     - ``addr_in[0]``
   * - overlap-add banks
     - ``fakeram_256x64``
     - 156.4
     - 156.4
     - 50.0
     - 206
     - ``addr_in[3]``
   * - noise profile
     - ``fakeram7_64x21``
     - 119.1
     - 119.1
     - 50.0
     - 169
     - ``addr_in[1]``

Generated by ``make integration-figures`` from run final-7. Same query; the sign-off column is the partition's sign-off timing.

.. end generated sram-capture

Metal-only fixes on release 1.4
-------------------------------

Release 1.4 is the base for the next functional fix. A fix on it changes
wires and vias only and keeps every cell, its place and the fill of release
1.4's routed layouts, and with them the masks of the base layers. Both levels
carry spare groups near their logic for that purpose, and the revision bits
of both ``ID`` registers come from tie cells that a wiring change can swap.
The four partitions are one design, and a fix in the partition changes all
four alike.

Spare groups
~~~~~~~~~~~~

A spare group holds the cells of ``flow/spare_cells.txt``. Every instance is
named ``spare_<group>_<cell>``, with the cell's name from the table below, and
the prefix ``spare_`` is reserved for them.

.. list-table::
   :header-rows: 1

   * - cell
     - kit cell
     - in the base
   * - ``tie``
     - ``TIELOx1``
     - drives every input of the group
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
       ``inv_1``, ``ao21``, ``oa21``, ``xor2``, ``buf_2``, ``buf_4``
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AO21x1``, ``OA21x2``,
       ``XOR2x2``, ``BUFx2``, ``BUFx4``
     - inputs tied low, outputs open
   * - ``mux``
     - ``AO22x1``
     - a multiplexer with ``inv_0`` or ``inv_1`` on its select
   * - ``gate``
     - ``ICGx1``
     - ``CLK`` on the ``clk`` tree, ``ENA`` and ``SE`` tied low
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1``
     - ``CLK`` from the group's ``gate``, ``SE`` and ``SI`` tied, off the
       scan chains

The partition has 35 groups. Groups ``g00`` to ``g08`` stand three to a strip
in the strips between facing SRAMs, and the others on a grid over the open
cell area. The top has 16, one or two at the cells of each unit, and each is
named after its unit. The largest Manhattan distance from a standard cell to
its nearest group is bounded at each level in the Orthosie-SDN plan (section
Release 1.4), and ``make spare-check`` holds both levels to it. In the top the
farthest cells are the repeaters in the port band on the north edge, which
belong to no unit, and a fix there needs new base layers.

The tables give the centre of each group in the level's own coordinates. In
the block, the west partitions are placed in R0 and the east pair mirrored
(MY), so for ``u_plane_ne`` and ``u_plane_se`` you count x from the
partition's east edge (see Outline and placement).

.. generated spares sdn_plane

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - group
     - centre x (um)
     - centre y (um)
     - cells
   * - ``g00``
     - 20.01
     - 89.10
     - ``spare_g00_*``, 16
   * - ``g01``
     - 20.01
     - 103.14
     - ``spare_g01_*``, 16
   * - ``g02``
     - 20.01
     - 117.18
     - ``spare_g02_*``, 16
   * - ``g03``
     - 20.01
     - 8.10
     - ``spare_g03_*``, 16
   * - ``g04``
     - 20.01
     - 22.14
     - ``spare_g04_*``, 16
   * - ``g05``
     - 20.01
     - 36.18
     - ``spare_g05_*``, 16
   * - ``g06``
     - 69.79
     - 8.10
     - ``spare_g06_*``, 16
   * - ``g07``
     - 69.79
     - 22.14
     - ``spare_g07_*``, 16
   * - ``g08``
     - 69.79
     - 36.18
     - ``spare_g08_*``, 16
   * - ``g09``
     - 105.06
     - 7.02
     - ``spare_g09_*``, 16
   * - ``g10``
     - 116.07
     - 29.16
     - ``spare_g10_*``, 16
   * - ``g11``
     - 17.09
     - 51.03
     - ``spare_g11_*``, 16
   * - ``g12``
     - 39.07
     - 51.03
     - ``spare_g12_*``, 16
   * - ``g13``
     - 61.10
     - 51.03
     - ``spare_g13_*``, 16
   * - ``g14``
     - 83.08
     - 51.03
     - ``spare_g14_*``, 16
   * - ``g15``
     - 105.06
     - 51.03
     - ``spare_g15_*``, 16
   * - ``g16``
     - 6.07
     - 73.17
     - ``spare_g16_*``, 16
   * - ``g17``
     - 28.16
     - 73.17
     - ``spare_g17_*``, 16
   * - ``g18``
     - 49.06
     - 73.17
     - ``spare_g18_*``, 16
   * - ``g19``
     - 72.06
     - 73.17
     - ``spare_g19_*``, 16
   * - ``g20``
     - 94.09
     - 73.17
     - ``spare_g20_*``, 16
   * - ``g21``
     - 116.07
     - 73.17
     - ``spare_g21_*``, 16
   * - ``g22``
     - 61.10
     - 95.04
     - ``spare_g22_*``, 16
   * - ``g23``
     - 83.08
     - 95.04
     - ``spare_g23_*``, 16
   * - ``g24``
     - 105.06
     - 95.04
     - ``spare_g24_*``, 16
   * - ``g25``
     - 50.09
     - 117.18
     - ``spare_g25_*``, 16
   * - ``g26``
     - 72.06
     - 117.18
     - ``spare_g26_*``, 16
   * - ``g27``
     - 94.09
     - 117.18
     - ``spare_g27_*``, 16
   * - ``g28``
     - 116.94
     - 117.18
     - ``spare_g28_*``, 16
   * - ``g29``
     - 118.66
     - 7.02
     - ``spare_g29_*``, 16
   * - ``g30``
     - 102.09
     - 29.16
     - ``spare_g30_*``, 16
   * - ``g31``
     - 4.08
     - 51.03
     - ``spare_g31_*``, 16
   * - ``g32``
     - 121.09
     - 51.03
     - ``spare_g32_*``, 16
   * - ``g33``
     - 42.58
     - 95.04
     - ``spare_g33_*``, 16
   * - ``g34``
     - 121.09
     - 95.04
     - ``spare_g34_*``, 16

Generated by ``make spare-table RUN_NAME=final-6`` from run final-6, ``sdn_plane`` final DEF, 35 groups. The centre is that of the box around the group's cells.

.. end generated spares sdn_plane

.. generated spares sdn_top

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - group
     - centre x (um)
     - centre y (um)
     - cells
   * - ``config0``
     - 173.80
     - 139.32
     - ``spare_config0_*``, 16
   * - ``frame0``
     - 160.08
     - 96.66
     - ``spare_frame0_*``, 16
   * - ``frame1``
     - 193.62
     - 104.49
     - ``spare_frame1_*``, 16
   * - ``input0``
     - 198.48
     - 97.20
     - ``spare_input0_*``, 16
   * - ``lane_ne0``
     - 194.64
     - 120.69
     - ``spare_lane_ne0_*``, 16
   * - ``lane_ne1``
     - 214.57
     - 144.45
     - ``spare_lane_ne1_*``, 16
   * - ``lane_nw0``
     - 164.19
     - 120.96
     - ``spare_lane_nw0_*``, 16
   * - ``lane_nw1``
     - 145.18
     - 144.18
     - ``spare_lane_nw1_*``, 16
   * - ``lane_se0``
     - 229.09
     - 68.04
     - ``spare_lane_se0_*``, 16
   * - ``lane_se1``
     - 214.73
     - 96.12
     - ``spare_lane_se1_*``, 16
   * - ``lane_sw0``
     - 130.11
     - 68.31
     - ``spare_lane_sw0_*``, 16
   * - ``lane_sw1``
     - 145.18
     - 96.93
     - ``spare_lane_sw1_*``, 16
   * - ``reassembly0``
     - 158.84
     - 130.14
     - ``spare_reassembly0_*``, 16
   * - ``reassembly1``
     - 195.83
     - 131.22
     - ``spare_reassembly1_*``, 16
   * - ``ring0``
     - 172.07
     - 147.96
     - ``spare_ring0_*``, 16
   * - ``scale0``
     - 177.85
     - 127.17
     - ``spare_scale0_*``, 16

Generated by ``make spare-table RUN_NAME=final-6`` from run final-6, ``sdn_top`` final DEF, 16 groups. The centre is that of the box around the group's cells.

.. end generated spares sdn_top

Layers
~~~~~~

The base layers are the cells' own layers, from the wells to M1, which a
metal-only change must leave as they are. The clock gate (``ICGx1``) and the
flip-flop (``SDFHx1``) also have pin and blockage shapes of their own on V1
and M2, and those stay too. Every other gate of the group has its pins on M1,
and the flip-flop's ``D``, ``SE`` and ``SI`` pins reach M2. The router
draws no signal wire on M1, only V1 vias onto the pins (the table below counts
the wires), so you reach a pin by a V1 via from M2 and draw no M1 wire. The
supply rails and straps stay as they are.

.. list-table::
   :header-rows: 1

   * - layers (technology LEF names)
     - ``sdn_plane``
     - ``sdn_top``
   * - ``nwell``, ``pwell``, ``Active``, ``Gate``, ``LVTN`` to ``SLVTP``,
       ``V0``, ``M1``
     - base, never changed
     - base, never changed
   * - ``V1``, ``M2``, ``V2``, ``M3``, ``V3``, ``M4``, ``V4``, ``M5``
     - signal wires and vias a fix may change (M1 to M4 are closed over the
       SRAMs, so only M5 crosses them)
     - signal wires and vias a fix may change (M1 to M5 are closed over the
       partitions)
   * - ``V5``, ``M6``, ``V6``, ``M7``
     - not used by the partition
     - signal wires and vias a fix may change, and the only layers that cross
       a partition
   * - ``V7``, ``M8`` and above
     - not used
     - not used by the block

.. generated signal layers

.. list-table::
   :header-rows: 1

   * - level
     - layers with signal wires
     - wire segments on M1
     - wire segments in all
   * - ``sdn_plane``
     - M2, M3, M4, M5
     - 0
     - 283,784
   * - ``sdn_top``
     - M2, M3, M4, M5, M6, M7
     - 0
     - 89,539

Generated by ``make spare-table RUN_NAME=final-6`` from run final-6, routed signal nets of both final DEFs (vias not counted).

.. end generated signal layers

The routing layers are those of the flow (``set_routing_layers`` in
``flow/plane_route.tcl`` and ``flow/top_common.tcl``), signals on M2 to M5 in
the partition and on M2 to M7 in the top. A fix stays inside them, so the
partition's abstract and the block's pins do not change.

Turning a revision bit
~~~~~~~~~~~~~~~~~~~~~~

Bit b of the revision is bit 4 + b of ``ID``, and it comes from
``u_ring/u_revision/g_bit[b]`` (``u_ring.u_revision.g_bit[b]`` in the final
netlists), which holds a tie-high cell ``u_high`` and a tie-low cell ``u_low``
side by side. One of them drives one input of the read
mux, and the other's output is open. To turn the bit, you move that mux input
from the net of the cell in use to the open output of the other cell, and you
add no cell. Release 1.4 reads revision 1 at both levels.

.. generated revision cells

.. list-table::
   :header-rows: 1

   * - level
     - bit
     - ``ID`` bit
     - value
     - cell in use
     - read mux input
     - ``u_high`` at (um)
     - ``u_low`` at (um)
   * - ``sdn_plane``
     - 0
     - 4
     - 1
     - ``u_high``
     - ``_34942_/A3`` (AO331x1)
     - (70.23, 56.03)
     - (70.39, 56.03)
   * - ``sdn_plane``
     - 1
     - 5
     - 0
     - ``u_low``
     - ``_34945_/A3`` (AO331x1)
     - (70.61, 55.48)
     - (70.44, 55.48)
   * - ``sdn_plane``
     - 2
     - 6
     - 0
     - ``u_low``
     - ``_34948_/A3`` (AO331x1)
     - (70.71, 56.03)
     - (70.55, 56.03)
   * - ``sdn_plane``
     - 3
     - 7
     - 0
     - ``u_low``
     - ``_34951_/A3`` (AO331x1)
     - (72.23, 56.03)
     - (72.06, 56.03)
   * - ``sdn_top``
     - 0
     - 4
     - 1
     - ``u_high``
     - ``_09950_/B1`` (AO221x1)
     - (169.48, 150.52)
     - (169.64, 150.52)
   * - ``sdn_top``
     - 1
     - 5
     - 0
     - ``u_low``
     - ``_09954_/A`` (INVx1)
     - (168.94, 149.18)
     - (168.40, 149.44)
   * - ``sdn_top``
     - 2
     - 6
     - 0
     - ``u_low``
     - ``_09958_/A`` (INVx1)
     - (169.26, 148.91)
     - (169.05, 148.91)
   * - ``sdn_top``
     - 3
     - 7
     - 0
     - ``u_low``
     - ``_09962_/A`` (INVx1)
     - (168.78, 149.18)
     - (168.29, 149.18)

Generated by ``make spare-table RUN_NAME=final-6`` from run final-6, final DEF of both levels.

.. end generated revision cells

The read mux input is a cell of the synthesized netlist, so its name differs
from one build to the next. Take it from this table as generated from the
release's own build, or follow the net of the cell in use.

Using a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~

Every stage behind the input buffer runs on a gated clock. A spare
flip-flop is therefore used behind its group's own clock gate, and the clock
tree is not touched:

1. Choose a group within reach of the logic that you change.
2. Move the gate's ``ENA`` from the group's tie to the enable of the stage
   that the new register joins. Leave its ``SE`` tied low.
3. Wire ``D`` of ``flop_0`` or ``flop_1`` to its new logic, which you build
   from the group's gates. Leave ``SE`` and ``SI`` tied.
4. Take the register from ``QN``. The kit's scan flip-flop has no ``Q``, so
   a true output costs one of the group's inverters.

Each group holds two flip-flops behind one gate, so both take the same
enable. A fix is limited to the flip-flops of the groups within reach, and a
larger one needs new base layers. The spare flip-flops have no reset, so a
register that must reset takes the stage's synchronized reset into its ``D``
logic. They stay off the scan chains, so the new registers are not scan
tested.

What sign-off compares
~~~~~~~~~~~~~~~~~~~~~~

The fix's sign-off configuration of each level holds a ``[frozen]`` section
whose ``start`` is release 1.4's routed layout of that level and whose
``keep`` holds ``"base_layers"``:

.. code-block:: toml

   [frozen]
   start = "<release 1.4's routed DEF or database of the level>"
   keep = ["base_layers", "pins", "outline"]

Sign-off's frozen check then holds the final layout to the start.

.. list-table::
   :header-rows: 1

   * - item
     - what must be unchanged
   * - ``base_layers``
     - the same cells in the same places, fill included
   * - ``pins``
     - the pin shapes
   * - ``pin_order``
     - the edge and order of the pins
   * - ``outline``
     - the die and core
   * - ``clock_tree``
     - its cells, places and sinks
   * - ``layers``
     - the wires, vias and fill on the layers listed there

A fix that uses the spare gates and flip-flops as above adds no cell and no
clock sink, and you can then keep ``clock_tree`` and ``pin_order`` as well.
The ``netlist`` and ``logic`` items cannot be kept, because a functional fix
changes them. The check reports the figures ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted``. The first four must
be zero on a metal-only fix. Note that the router can also move neighbouring
wires and clock trunks when it routes the changed nets, and
``nets_rerouted`` then counts more than the nets that you changed. An antenna
repair that inserts diodes adds cells, so repair antennas on a fix by
routing alone.

Release 1.5: the metal-only fix
-------------------------------

Release 1.5 is the first fix made on release 1.4 as described above. It
removes release 1.0's load-mode erratum for broadcast writes and sets both
``ID`` registers to revision 2. It changes only the metal and via layers M1
to M3 of both levels; every cell, its place and the fill are release 1.4's.

What changes for the control hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Station 0 refuses every write to station 7 unless ``CONTROL`` reads 0 and
  ``FETCHED`` ``[1]`` (input stopped) is 1. A refused broadcast comes back
  with the refused bit set and is taken by no partition.
- A ``COMMIT`` or a ``FETCH`` taken at station 0 clears ``FETCHED`` ``[1]``,
  so read ``FETCHED`` back after a ``FETCH`` before the next broadcast.
- Run the stopped-input procedure as the interface gives it for release 1.5:
  write neither ``CONTROL`` nor ``COMMIT`` between steps 2 and 6, and send
  ``LOAD`` = 0 to station 7 again until it comes back unrefused before step
  7. If a busy partition refused it and the input stalled, ``LOAD`` = 0 to
  stations 1 to 4 is the way out.
- ``LOAD`` written to single stations behaves as in release 1.4, and after a
  main reset alone write ``FETCH`` at station 0 and read ``FETCHED`` back
  before a broadcast.
- ``ID`` reads 0x5D4E20 at the top and 0x5D5020 + ``part_id`` in the
  partitions. Software that checks for revision 1 must accept 2.

The interface specification gives the outcome of each station-7 write kind
in both releases (Orthosie-SDN interface, Broadcast writes in release 1.5).
A broadcast that a hub of release 1.4 sends while the input flows now comes
back refused, so check the refused bit of every broadcast.

Mask layers
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - layers that change
     - layers as in release 1.4
   * - ``sdn_plane``
     - V1, M2, V2 and M3 (M1 may change and did not in the trial)
     - every base layer, V3 and M4 to M9 with their vias, the pins and the
       outline
   * - ``sdn_top``
     - V1, M2, V2 and M3 (M1 may change and did not in the trial)
     - every base layer, V3 and M4 to M9 with their vias, the pins and the
       outline

The sign-off configuration of each 1.5 level keeps ``base_layers``,
``pins``, ``pin_order`` and ``outline`` against release 1.4's routed DEF, and
lists V3 and M4 to M9 with their vias under ``layers``, which sign-off holds
unchanged. In final-7 that check passed at both levels with 0 cells added,
removed, resized or moved, and 9 nets rerouted in the partition and 23 in the
top (run record "Closure run of release 1.5, the load-mode fix in metal
only"). The top's GDS holds the 1.5 partition, so a top mask set of release
1.5 takes the partition's changed M1 to M3 as well.

Spare cells used
~~~~~~~~~~~~~~~~

From ``make metal-spare-check`` in final-7:

.. list-table::
   :header-rows: 1

   * - level
     - group
     - cells used, with the function each takes
     - left in the group
   * - ``sdn_plane``
     - g14
     - ``nor2_0``: write bit and not refused
     - 15 of 16
   * - ``sdn_top``
     - ring0
     - ``nand2_0`` and ``nand2_1``: station number high and low; ``nor2_1``:
       station low and armed; ``inv_1``: its inverse; ``mux`` (AO22): the
       broadcast-open term; ``oa21``: not refused; ``inv_0`` and ``nor2_0``:
       the clear of ``FETCHED`` ``[1]``
     - 8 of 16

Both revision wrappers are wired for revision 2, and every other spare cell
keeps its tie-off (559 of 559 in the partition, 248 of 248 in the top).

What is left for the next fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In the partition, 34 groups are whole and g14 keeps 15 cells, both
  flip-flops and its clock gate among them. The reach is unchanged: every
  standard cell lies within 18.55 um of a group.
- In the top, 15 groups are whole. Group ring0 keeps its XOR2, AO21, BUFx2,
  BUFx4, clock gate, two flip-flops and tie cell, but no NAND2, NOR2,
  inverter, AO22 or OA21. A further fix of the top's ring station takes
  those gates from group config0, whose centre lies 8.8 um from ring0's
  (centres from the table of top groups above).
- The revision cells stay: a later revision turns the bits of both ``ID``
  registers as under Turning a revision bit.

Release 1.6: the crossing after a ring reset
--------------------------------------------

Release 1.6 changes only the top, in its metal and via layers M1 to M3, on
release 1.5's routed top. The partition is release 1.5's, with its layout,
GDS, abstract and timing views, and so is everything that you place against.
Both ``ID`` registers keep revision 2.

What changes for the control hub: nothing that it does. After a ring reset
that withdrew a commit waiting in the pending copy, a ``FETCH`` or ``COMMIT``
at station 0 ends as its own crossing does, where releases 1.0 to 1.5 could
end it early in a window of one or two ``clk`` cycles (Orthosie-SDN
interface, Changes in release 1.6).

.. list-table::
   :header-rows: 1

   * - level
     - layers that change from release 1.5
     - layers as in release 1.5
   * - ``sdn_plane``
     - none
     - every layer
   * - ``sdn_top``
     - M1 to M3 with V1 and V2 may change; the new wires lie on M2 and M3
     - every base layer, V3 and M4 to M9 with their vias, the pins and the
       outline

The spare cell in use is ``nor2_0`` of the top's group scale0, which gives
the done's AND gate ``commit_seen``. From ``make fix-spare-check`` in
final-8: in the top, groups ring0 (8 of 16 cells left) and scale0 (15 of 16
left) are in use and 14 groups are whole; the partition is release 1.5's,
with g14 in use and 34 groups whole. A further fix of the top's
configuration unit can take its gates from group config0 or from what
scale0 keeps.

Known limits
------------

- The SRAM views are typical only, so every figure that involves an SRAM is an
  estimate, and the SRAM cells in the GDS are empty. DRC and LVS treat the
  SRAMs as black boxes.
- DRC ran on a sample of windows: 36 of 169 in the partition and 188 of 936 in
  the top (run record "Final layouts and sign-off").
- No scan test patterns exist. Scan is checked by shifting every chain in
  simulation.
- The abstract closes the notch, as described under Outline and placement.
- The hand-off parasitics are the router's extraction, which is about 10%
  higher in wire capacitance than sign-off's own.
- The timing views cover the functional mode. Time scan shift on the netlists
  with ``sdc/*.shift.sdc``.

Making the figures again
------------------------

.. code-block:: sh

   make handoff
   make handoff-check-broken
   make integration-figures HANDOFF_RUN=final-7
   make spare-table RUN_NAME=final-6
   make spare-table-broken

``make integration-figures`` reads the top's DEF, the placement logs of both
levels with their chain lengths, both sign-off reports and the partition's
sign-off timing, and runs ``scripts/handoff_figures.tcl`` in sta for the
clock, flat and SRAM figures, which takes a few minutes. ``make spare-table``
reads the final DEF of both levels of release 1.4 and writes the tables of
spare groups, revision cells and signal layers (``scripts/spare_table.py``).
It fails on a group that lacks a cell of ``flow/spare_cells.txt`` or a
revision bit without exactly one tie cell on the read mux, and ``make
spare-table-broken`` shows it failing on a partition without one spare
flip-flop.
