Top clock tree and routing on the placed partition views
========================================================

The top's clock tree, routing and finishing stages were first run on the top
that was placed against the placed partition views (12,416 instances, 1,350
pins on ``clk`` and 207 on ``ring_clk``, partitions 124.416 um wide). Those
views carry no clock tree: each partition's ``clk`` pin stands for all its
registers (517 fF) and its own tree delay is 0. Slack and skew at the
partition pins are therefore no guide, and the run served to bring the
scripts up. The partition GDS was a stand-in drawn from the abstract.

Three things had to change before the top routed clean.

The first detailed route left 148 markers (74 end-of-line and 74 shorts on
M5), two at each input pin on the notch's north edge::

    violation type: Lef58SpacingEndOfLine
        srcs: net:in_data[32] obstruction:
        bbox = (138.2960, 86.4000) - (138.4000, 86.4000) on Layer M5

The router takes the area of the notch for wide metal, which wants 0.072 um of
space on M5, and no wire can mend a pin that touches it. The last routing
round does not count these, so the stage now runs the router's check
(``drt::check_drc``) and stops on any marker. Lifting the pins by 0.048 um
left 74 spacing markers; lifting them by 0.096 um left none. The clock tree
stage now lifts every pin on the notch's edge by 0.096 um.

Placement left 76 ports without a buffer of their own (``in_data``,
``in_valid``, ``in_ready``, ``rst_n``, ``scan_mode``), which sign-off's
electrical check asks for. The clock tree stage buffers them, and the route
stage does so again after repair on global routes.

The flow leaves ``scan_en`` free so that shift paths get hold repair, which
also times it into the partitions' scan flops at 909 ps (-91 ps). Sign-off
holds it constant in both modes, so the layout stages take setup checks off
it. Repair at the clock tree then met setup on the top's own paths, whose
worst (the scale multiplier) had stayed at -36 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - router markers
   * - clock tree, before the changes
     - -91.4 (``scan_en``), -36.2 (clk)
     - +12.0
     - not routed
   * - routed, pins on the notch's edge
     - +38.8
     - +11.2
     - 148
   * - finished, pins lifted
     - +15.1
     - +10.1
     - 0

The clk tree had 195 buffers, 383 to 408 ps of latency and 25 ps of skew at
the slow corner, ``ring_clk`` 29 buffers and 3 ps. Global routing ended
without overflow, with 110 mm of wire. Repair on global routes added 944
buffers on nets into or over the partitions that it judged too slow at the
edge, although no limit asks for that.

Unchecked or failing here: the partition clock pins break their 320 ps slew
limit (613 ps) under the placed views' pin load; signoff was not run; flat
timing ran only as a test of the script, on the placed partition netlist
without its wires.
