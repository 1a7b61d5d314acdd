Partition finish: rebuild on the registered ring reset
=======================================================

Three RTL changes landed after the first build (wide registers clocked only
when they load, shorter FIFO and drain paths, and the ring reset registered at
the partition pin), so ``make finish-sdn_plane`` took the partition again from
synthesis to views, in about 18 minutes. Synthesis gave 30,056 cells, and the
routed netlist holds 33,470 without taps and fill (12.5% SLVT).

The SRAMs came within 23 ps of the mean register arrival (285 to 328 ps
against 308 ps) without a buffer being moved up the tree, and hold repair took
960 buffers after the tree and 362 after global routing, against 1,462 and 454
in the first build. Global routing at a tenth kept back left no gcell edge over
the reduced capacity this time.

.. list-table::
   :header-rows: 1

   * - figure
     - first build (ps)
     - this build (ps)
   * - setup WNS, slow, flow
     - +7.3
     - +7.8
   * - setup WNS, slow, sign-off
     - +12.2
     - +16.5
   * - hold WNS, fast, flow
     - +11.6
     - +11.3
   * - hold WNS, fast, sign-off
     - +11.2
     - +10.4
   * - mean clock arrival, slow, sign-off
     - 269
     - 262
   * - register clock skew, sign-off
     - 35.5
     - 31.3
   * - router markers
     - 0
     - 0

Sign-off ran slack, electrical, clocks and routing on this layout, and all
four passed. The whole run was made on the first build only, so DRC, LVS,
power, IR drop and the logic checks are unchecked on this one.
