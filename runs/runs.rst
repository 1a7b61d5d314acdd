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
