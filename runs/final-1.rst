Final layouts and sign-off
==========================

Both levels were rebuilt by make from commit 5fba047: the partition from
synthesis (``make finish-sdn_plane``, about 3 minutes at 4 threads), then the
top on the partition's new views (``make finish-sdn_top``, about 1.5 minutes).
The RTL is that of commit d5e8d1d, the RTL freeze.

Two faults were found and mended on the way. The first merged top GDS showed
3,058 M4.W.3 markers inside the partition, all on the M4 landing of the grid's
M4-to-M5 vias over the SRAM supply bars, which pdngen drew 0.096 um tall, an
even multiple of the minimum width::

    fail rule/M4.W.3: 3058 of 'M4 vertical width may not be an even integer multiple
      of its minimum width' at (352.89, 5.76) in sdn_top, ...

The partition's own DRC had drawn 36 of its 169 windows and met none of them.
The grid now joins each bar to each crossing strap with two of the kit's
single-cut VIA45, whose M4 is one minimum width tall. The first such build
placed vias at strap centres that fell off the bars' ends beside the SRAM
signal pins, and detailed routing stopped with 38 pins shut in (DRT-0073).
Vias are now kept inside strap and bar and 0.5 um from the bar's ends.

The second fault was in the sign-off configuration: the top's power and drop
took each partition's power as zero (3.6 mW for the whole top, 0.09% drop).
Each partition now draws its own measured 39.86 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS, layout tool / sign-off
     - +17.9 / +23.0 ps
     - +41.1 / +46.6 ps
   * - hold WNS, layout tool / sign-off
     - +10.4 / +11.1 ps
     - +12.3 / +11.8 ps
   * - router markers, overflow
     - 0, 0
     - 0, 0
   * - cells (synthesis)
     - 31,652
     - 7,952
   * - power on the workload, static drop
     - 39.86 mW, 0.19%
     - 163 mW with the four partitions, 0.31%
   * - DRC windows drawn, markers beyond the stock rules
     - 36 of 169, 0
     - 188 of 936, 0

Flat timing of the top with all four partitions and their extracted wires
(``make flat-timing``) passed in both modes at both corners. The whole design's
worst setup slack was +23.9 ps (functional, slow) and worst hold +12.1 ps
(functional, fast); the worst path across a partition edge had +65.9 ps of
setup slack (``scan_in[16]`` into ``u_plane_sw``). ``make scan-shift`` shifted
all 36 chains of the final netlists at their stitched lengths (26,435 scan
cells). ``make latency`` gave 5 and 6 cycles at all four partitions, and ``make
check-targets`` passed.

The whole sign-off run on the partition (``signoff run signoff/sdn_plane.toml
-j 4 --record``, 45 minutes beside the top's run) passed 27 checks and failed
only ``record``, on a pending row that no longer applied::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row sdn_plane:record: remove the row
    figures: ... power_mw=39.859 period_ns=0.909 setup_slack_ns=0.022973 hold_slack_ns=0.011094

The whole run on the top (``-j 8 --record``, 37 minutes) passed 28 checks and
failed only ``levels``, because the partition's run had not finished::

    PASS  drc          3 of 3 items passed, 2208 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sdn_plane: no run of its own has judged this GDS; see 'signoff help levels'

With the stale row removed, the partition's run was repeated
(``signoff run signoff/sdn_plane.toml -j 5``, 38 minutes) and gave SIGNOFF
PASS, with every figure within 2% of ``runs/signoff.csv``. The top's run was
repeated beside it with each partition drawing 39.86 mW (power 163 mW, drop
0.31%) and again failed only ``levels``: the partition's run was still going
when the top's began. ``signoff run
signoff/sdn_top.toml --only levels`` after the partition's pass passed, and a
whole run of the top made then (``-j 14``, 22 minutes) gave SIGNOFF PASS with
30 checks passed. The lines of these runs are in ``runs/final-1-signoff.txt``.
