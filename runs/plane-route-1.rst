Partition routing: first routes
===============================

The first route of ``sdn_plane`` ran on the clock tree of the third run in
the clock tree record, from the synthesis before the ring output change. Global
routing on M2 to M5 with a quarter of each layer kept back, as in placement,
left 13 gcell edges one track over the reduced capacity, at the mouths of the
channels in front of the overlap-add SRAM pins (x 94 to 96 um, y 43 to 46 um)::

    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

Detailed routing closed anyway, with no marker after six iterations (about
10 s). The same tree was then routed globally at three settings.

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - gcell edges over the reduced capacity
   * - 0.25
     - 13
   * - 0.20
     - 3
   * - 0.15
     - 4
   * - 0.10
     - 0

``flow/plane_route.tcl`` now keeps a tenth back. On the current synthesis
that leaves one edge one track over the reduced capacity, with free tracks
left on it, and the detailed route again ends with no marker.

Repair on extracted wires (``repair_routed_timing``, two rounds) changed
nothing on the current synthesis: its rounds were undone or empty, and the
routed slack at the end of the stage is the slack that the finish stage reads
from its own extraction.

.. list-table::
   :header-rows: 1

   * - step, current synthesis
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - TNS (ps)
   * - after the clock tree and its repair
     - +12.7
     - +12.0
     - 0
   * - first global route, before repair
     - +9.6
     - +6.2
     - 0
   * - global route after repair (454 hold buffers)
     - +10.2
     - +11.3
     - 0
   * - detailed route, extracted
     - +7.4
     - +11.6
     - 0

The flow's figures take both corners in one session, with one extraction read
for each corner.
