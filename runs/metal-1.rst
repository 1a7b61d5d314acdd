Trial of release 1.5's metal-only change (metal-1)
==================================================

Release 1.5 wires spare cells of release 1.4's final layouts into the ring
logic at both levels and turns two revision bits, in metal and via layers
alone. This trial built the change on the development build (``build/metal``,
with ``build/spare`` equal to final-6's release 1.4) on 2026-12-22 between
03:55 and 04:25 UTC, first by hand in scratch folders and then with
``make metal``, and ran sign-off on the result with ``--only`` and folders of
its own. The allowed layers, M1 to M3 and their vias, were the ones that the
architecture's plan names; the project plan's section on release 1.5 was
committed after these trial routes and names the same layers.

What failed first
-----------------

Each try is a run of ``eco/metal_route.tcl`` (scratch routing) or
``eco/metal_finish.tcl`` (read-back and checks). The first tries let the
router reroute the touched nets in place.

.. list-table::
   :header-rows: 1

   * - try
     - what happened
     - cause and fix
   * - router on the live database
     - 9 nets changed at the partition; ``net1010`` lost its M4 and M5 wires
       and ``net1136`` an M4 piece
     - the router takes a touched net as a whole. Every old wire is now held
       as fixed wiring of its net, and a net that gains a load is routed only
       from the new pin to one old pin
   * - old wires held, all pins kept
     - the router laid a whole new tree of each gaining net and moved five
       neighbours
     - the scratch net keeps only the new pin and one old pin, and every
       other net is made special, so that nothing else can move
   * - held wires on a three-layer range
     - global routing stopped on SRAM pins above M3 (GRT-0029)
     - the design's layer range stays, and only the routed nets are held to
       M2 and M3 (a hook in ``tools/``)
   * - revision bits
     - no access point for the read mux pin (DRT-0073), shut in by the old
       tie net's M2
     - a net that keeps no load after its cut loses its whole wire (M1 to
       M3 only). These are the two old tie nets of the revision bits
   * - partition address gate
     - end-of-line markers between the new net and the gate's other pins
     - the cut takes the via on the pin and, where no M2 wire passes it, the
       M2 patch and the V2 via above, so that the pin's best access is free
   * - top, branches to the nearest load
     - no access point for three load pins whose vias the held wires cover
     - the branch goes to the driver's output where it lies within 20 um,
       and the via on that pin is given to the scratch net as its start
   * - top, ``AO21x1`` for the open term
     - three end-of-line markers between the A2 and B pin accesses, for five
       router seeds and with M1 allowed
     - the group's ``AO22x1`` takes the term with both B inputs on one net
   * - top, first read-back
     - extraction found ``spare_ring0_low`` open (RCX-0570)
     - a V2 via inside a cut pin's box but not on the pin had been taken as
       the pin's landing. A V2 via now counts only where no V1 via lands on
       the pin
   * - bench on the patched RTL
     - the ring-reset case (``ringmid``) saw a station-0 write come back with
       bit 3 set in its last data byte
     - after a ring reset inside a packet, station 0 read a data byte
       (0xF0) as a station-7 header and marked it. The RTL now marks a header
       only once the station is armed, as it already refuses a busy write,
       and the top's change takes a ``NOR2x1`` and an ``INVx1`` more from
       group ring0 for the armed flag

Result
------

``make metal`` then built both levels with no router marker and no antenna
violation on the read-back layouts. The changed nets and the route items
that the change adds and removes, counted from the final DEFs against
release 1.4's:

.. list-table::
   :header-rows: 1

   * - level
     - nets changed
     - items added (M2, M3, V1, V2)
     - items removed (M2, M3, V1, V2)
   * - partition
     - 9
     - 29, 24, 8, 46
     - 4, 1, 7, 3
   * - top
     - 23
     - 88, 66, 36, 128
     - 3, 1, 22, 3

No wire was added or removed on M1 or above M3. The partition's change is one
``NOR2x1`` of group g14 (11.0 um from the address gate) and two revision
bits; the top's is eight cells of group ring0 (6.5 um from the header gate)
and two revision bits.

Slack of the changed ring paths, from the stage's own timing after extraction
(``build/metal/*/metal_paths.rpt``, the worst path through any changed net):

.. list-table::
   :header-rows: 1

   * - level
     - setup (ring_clk)
     - hold (ring_clk)
   * - partition
     - +412.2 ps
     - +50.3 ps
   * - top
     - +1953.1 ps (+565.3 ps in the reset's max-delay group)
     - +39.1 ps

Sign-off on the trial layouts
-----------------------------

``signoff run ... --only logic,layout,timing,decks`` (partition) and
``--only logic,layout,timing`` (top), each with its own ``--out`` under
``build/metal/try`` and run before the armed fix, passed every check but
``frozen``, which failed on the
layers M1, V1, M2, V2 and M3 at both levels. Sign-off's ``layers`` key names
the layers that must stay unchanged, and the first configurations listed the
plan's changed layers there. The table now lists V3 and every layer above
(M4 to M9), so that a wire on any layer outside the plan fails it. Run again
with ``--only frozen``:

.. list-table::
   :header-rows: 1

   * - level
     - frozen
     - cells added, removed, resized, moved
     - nets rerouted
   * - partition
     - PASS, 16 of 16
     - 0, 0, 0, 0
     - 9
   * - top
     - PASS, 16 of 16
     - 0, 0, 0, 0
     - 20 (23 after the armed fix, ``--only equiv,frozen``, both passed)

Other figures of the same runs: partition setup +17.0 ps, hold +11.5 ps,
26.61 mW, utilization 55.6%; top setup +34.6 ps, hold +8.6 ps; equivalence
with the synthesized patched RTL passed at both levels, and the top's rtl
check passed. Bench, mutants, coverage and gate-level simulation were not
run here, since the bench's patch was not written yet.

Weaknesses
----------

- A cut takes more than the via on the pin where the pin could not be
  reached again otherwise (the M2 patch and V2 via of a landing stack, and
  the whole wire of a net left without load). All of it lies on M1 to M3.
- The branches of the four data bits at the top run to their buffers'
  outputs, 14 to 16 um away, and not to the nearest load, whose pins the
  held wires shut in.
