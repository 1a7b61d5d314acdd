Layout runs
===========

Each run that decided something has a page of its own in this folder. Slacks
are at the slow corner for setup and the fast corner for hold, in ps, and the
area is the design area that the layout tool reports.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
   * - top-be-placed (top on placed partition views)
     - finish, GDS with a stand-in partition
     - +15.1
     - 0
     - +10.1
     - 0
     - 0 (148 before the notch pins were lifted)
     - 64,226
   * - plane-cts-1 (partition, synthesis before the ring output change)
     - clock tree
     - -2,991 (+24 on clk)
     - -4,024
     - -4.1
     - not routed
     - not routed
     - 8,296
   * - plane-route-1 (partition, same synthesis)
     - finish, GDS
     - -2,987 (+15.0 on clk)
     - -2,987
     - -3.1 (+11.3 on clk)
     - 13 edges at 0.25, none at 0.10
     - 0
     - 8,321
   * - plane-finish-1 (partition, current synthesis)
     - finish, GDS and views
     - +7.3 (sign-off +12.2)
     - 0
     - +11.6 (sign-off +11.2)
     - 1 edge one track over the 10% reserve
     - 0
     - 8,159
   * - top-be-routed (top on routed partition views)
     - finish, GDS with the partitions merged
     - +10.2 (sign-off +51.4)
     - 0
     - +11.0 (sign-off +10.1)
     - 0
     - 0
     - 62,529
   * - plane-finish-2 (partition, ring reset registered)
     - finish, GDS and views
     - +7.8 (sign-off +16.5)
     - 0
     - +11.3 (sign-off +10.4)
     - 0
     - 0
     - 8,204
   * - top-be-final (make, partition of the last build)
     - finish, GDS with the partitions merged
     - +43.7 (sign-off +49.1)
     - 0
     - +12.1 (sign-off +11.7)
     - 0
     - 0 router markers; decks of the first routed top: 3,062 DRC markers inside the partition GDS
     - 64,414
   * - final-1 partition (make from 5fba047, RTL freeze d5e8d1d)
     - finish, SIGNOFF PASS
     - +17.9 (sign-off +23.0)
     - 0
     - +10.4 (sign-off +11.1)
     - 0
     - 0 router markers, 0 DRC markers beyond the stock rules (36 of 169 windows)
     - 8,309
   * - final-1 top (make on the final-1 partition)
     - finish, SIGNOFF PASS
     - +41.1 (sign-off +46.6)
     - 0
     - +12.3 (sign-off +11.8)
     - 0
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,436
   * - final-2 partition (make signoff from 1e73494, clean checkout)
     - finish, SIGNOFF PASS
     - +16.7 (sign-off +21.5)
     - 0
     - +12.3 (sign-off +12.0)
     - 1 edge one track over the adjusted capacity, with free tracks
     - 0 router markers, 0 DRC markers beyond the stock rules (36 of 169 windows)
     - 8,325
   * - final-2 top (same make signoff call)
     - finish, SIGNOFF PASS
     - +54.2 (sign-off +60.1)
     - 0
     - +7.8 (sign-off +5.9)
     - 1 track on 1 edge at global route, 0 after detailed routing
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,432
   * - eco-1 partition (the gain floor ECO on the rebuilt final-2 partition, ae84763)
     - ECO finish; sign-off equiv undecided, then passed against the ECO's netlist
     - +9.1 (sign-off +28.3)
     - 0
     - +10.5 (sign-off +9.9)
     - incremental route of 834 nets, 10 tracks over, rerouted clean
     - 0 router markers after detailed routing
     - 8,381
   * - final-3 partition (make signoff from 3ec705d, clean checkout, release 1.1)
     - ECO finish, SIGNOFF PASS
     - +9.1 (sign-off +28.3)
     - 0
     - +10.5 (sign-off +9.9)
     - incremental route of 834 nets, 10 tracks over, rerouted clean
     - 0 router markers, 0 DRC markers beyond the stock rules (36 of 169 windows)
     - 8,381
   * - final-3 top (same make signoff call)
     - ECO finish, SIGNOFF PASS
     - +54.2 (sign-off +60.1)
     - 0
     - +7.8 (sign-off +5.9)
     - 0
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,432
   * - eco-2 partition (the SRAM clock gates on release 1.1's partition, round 3)
     - ECO finish, SIGNOFF PASS; recovery tried and left out
     - +9.0 (sign-off +29.0)
     - 0
     - +10.5 (sign-off +9.8)
     - incremental route of 27 nets
     - 0 router markers after detailed routing
     - 8,382
   * - final-4 partition (make signoff from f40565b, clean checkout, release 1.2)
     - ECO finish, SIGNOFF PASS
     - +9.0 (sign-off +29.0)
     - 0
     - +10.5 (sign-off +9.8)
     - incremental route of 27 nets
     - 0 router markers, 0 DRC markers beyond the stock rules (36 of 169 windows)
     - 8,382
   * - final-4 top (same make signoff call; release 1.1's top with the 1.2 partition's views)
     - finish, SIGNOFF PASS
     - +54.2 (sign-off +60.1)
     - 0
     - +7.8 (sign-off +5.9)
     - 0 (no net rerouted)
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,432
   * - grade-1 T1 partition (the 1200 MHz grade's trial: release 1.0's synthesis settings, ``scan_en`` at 400 ps)
     - finish, GDS
     - -63.0 (classes: inverse column twiddle -8.4)
     - -6,872
     - +9.7
     - not recorded
     - 0 router markers
     - 8,598
   * - grade-1 A partition (longer search in synthesis, leakage price 0.4)
     - finish, GDS
     - +2.1 (inverse column twiddle)
     - 0
     - +11.0
     - not recorded
     - 0 router markers
     - 8,363
   * - grade-1 B partition (longer search, leakage price 0.1; kept)
     - finish, GDS
     - +7.8 (sign-off, slack only: +21.9)
     - 0
     - +10.9 (sign-off +10.4)
     - not recorded
     - 0 router markers
     - 8,328
   * - grade-1 C and D partitions (B with larger repair margins; D also price 0.05)
     - finish, GDS
     - -7.3 and -1.3
     - not recorded
     - +9.2 and +5.3
     - not recorded
     - 0 router markers
     - 8,299 and 8,389
   * - grade-1 top (on B's partition views)
     - finish, GDS
     - -8.2 (sign-off, slack only: -9.0, three ``in_data`` endpoints)
     - -15.0
     - +7.3
     - not recorded
     - 0 router markers
     - 64,459
   * - final-5 partition (make signoff from e72c128, clean checkout, release 1.3 at 833 ps)
     - finish, SIGNOFF PASS
     - +10.8 (sign-off +12.8)
     - 0
     - +11.9 (sign-off +11.8)
     - not reported by the partition's global route
     - 0 router markers, 0 DRC markers beyond the stock rules (36 of 169 windows)
     - 8,317
   * - final-5 top (same make signoff call; ECO stage swapped 48 cells to SLVT)
     - finish, SIGNOFF PASS
     - +11.6 (sign-off +20.2)
     - 0
     - +15.1 (sign-off +13.7)
     - 16 tracks on 15 gcell edges, 1 on 1 after the repair's reroute
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,522
   * - spare-1 partition (development build, release 1.4 with 35 spare groups; ECO stage swapped no cell)
     - finish, GDS
     - +14.4 (sign-off slack only +17.7)
     - 0
     - +12.0 (sign-off slack only +11.5)
     - not reported by the partition's global route
     - 0 router markers
     - not recorded
   * - spare-1 top (on spare-1's partition views, 16 spare groups; ECO stage swapped no cell)
     - finish, GDS
     - +27.4 (sign-off slack only +34.6)
     - 0
     - +12.7 (sign-off slack only +8.6)
     - not recorded
     - 0 router markers
     - not recorded
   * - final-6 partition (make signoff from aa19445, clean checkout, release 1.4; the same DEF and GDS as spare-1)
     - finish, SIGNOFF PASS
     - +14.4 (sign-off +17.7)
     - 0
     - +12.0 (sign-off +11.5)
     - not reported by the partition's global route
     - 0 router markers, 0 DRC markers beyond the stock rules (36 of 169 windows)
     - 8,406
   * - final-6 top (same make signoff call; the same DEF and GDS as spare-1)
     - finish, SIGNOFF PASS
     - +27.4 (sign-off +34.6)
     - 0
     - +12.7 (sign-off +8.6)
     - not recorded
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,530
   * - metal-1 (trial of release 1.5's ECO stage on both levels of a development build equal to final-6; ``runs/metal-1.rst``)
     - ECO, GDS; sign-off with --only (logic, layout, timing; decks at the partition)
     - +14.4 partition, +27.4 top
     - 0
     - +12.0 partition, +12.7 top
     - not applicable (no global route)
     - 0 router markers
     - 8,406 and 64,530
   * - final-7 partition (make signoff from 5502302, clean checkout, release 1.5: metal-only ECO on final-6's routed partition; the router's own timing after the ECO stage)
     - ECO, SIGNOFF PASS
     - +14.4 (sign-off +17.0)
     - 0
     - +12.0 (sign-off +11.5)
     - not applicable (no global route; branches on M2 and M3 only)
     - 0 router markers, 0 DRC markers beyond the stock rules (36 of 169 windows)
     - 8,406
   * - final-7 top (same make signoff call; metal-only ECO on final-6's routed top, timed with the 1.5 partition's views)
     - ECO, SIGNOFF PASS
     - +27.4 (sign-off +34.6)
     - 0
     - +12.7 (sign-off +8.7)
     - not applicable (no global route; branches on M2 and M3 only)
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,530
   * - final-8 (make signoff from 9d58ef2, clean checkout, release 1.6; ``runs/final-8.rst``)
     - ECO of the top; stopped at the partition's sign-off (frozen table whose start is the final layout)
     - +27.4 top (router's own timing)
     - 0
     - +12.7 top
     - not applicable (no global route; branches on M2 and M3 only)
     - 0 router markers
     - 64,530
   * - final-9 top (make signoff from 67671fe, clean checkout, release 1.6: metal-only ECO on release 1.5's routed top; the router's own timing after the ECO stage; the partition is release 1.5's)
     - ECO, SIGNOFF PASS
     - +27.4 (sign-off +34.6)
     - 0
     - +12.7 (sign-off +8.7)
     - not applicable (no global route; branches on M2 and M3 only)
     - 0 router markers, 0 DRC markers beyond the stock rules (188 of 936 windows)
     - 64,530
