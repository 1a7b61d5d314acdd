eco-2: SRAM clock gates on release 1.1's routed levels
=====================================================

Release 1.2 puts a clock gate in front of the clock pin of each of the seven
SRAMs of the partition, enabled by the SRAM's ``ce`` and tested by
``scan_en`` (the plan's section Release 1.2 ECO). This record follows the ECO
from its first round to the scripts that ``make power`` runs, at commit
da6bc9b with ``THREADS=4``, on release 1.1 as make rebuilds it. Every figure
is from that build, with the router's extraction, unless it names another run.
The closure run final-4 repeats the same scripts from a clean checkout, and
``runs/final-4.rst`` gives its figures.

Starting point
--------------

The rebuild of release 1.1 equals final-3's byte for byte.
``eco/release-1.1.sha256`` holds the content checksums of its routed DEF and
GDS at both levels, and ``make release-1.1-check`` compares every later
rebuild with them, as ``make release-1.0-check`` does for release 1.0:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``sdn_plane/6_final.def``
     - 356efb9382f9
   * - ``sdn_plane/6_final.gds``
     - 7edaf93c92e7
   * - ``sdn_top/6_final.def``
     - d612e9fce9da
   * - ``sdn_top/6_final.gds``
     - 7798b5a0d613

In release 1.1 each SRAM clock pin has a buffer of its own (``clkbuf_sram_0``
to ``_6``, BUFx6f LVT, beside the pin), hung on a leaf net of the register
tree. The leaf buffer sits 21 to 114 um from the SRAM buffers it drives.

Method
------

The change is structural, so the ECO writes it into the routed netlist
directly. ``eco/power_gates.tcl`` reads the table ``eco/power_gates.txt``
and, for each SRAM, puts the gate ``<wrapper>.u_gate.u_icg`` on the tap that
the table names, connects ``ENA`` to the SRAM's ``ce`` net and ``SE`` to the
nearest net of the ``scan_en`` tree, and lets the gate drive the SRAM's clock
net. The netlist stage writes the result as ``target.v`` (sign-off's
synthesized netlist for this release). The place stage makes the same edit
inside an incremental routing session, checks that its netlist equals
``target.v``, legalizes the gates with every release 1.1 cell locked, and
routes the touched nets again. The route stage routes them in detail,
extracts, and repairs setup and hold on the touched nets only. Release 1.0's
finish and view scripts then write fill, GDS, abstract and timing views.
The partition's LEF equals release 1.1's byte for byte.

What each round fixed
---------------------

.. list-table::
   :header-rows: 1

   * - round
     - what was tried
     - result
     - what followed
   * - 1
     - ICGx1 RVT (the RTL's cell) in the place of each SRAM buffer, on its
       leaf net; setup and hold repair at placement
     - SRAM clock +150 to +155 ps at the slow corner and +60 to +63 ps at the
       fast one; the repair on estimated wires added 35 hold buffers on
       ``scan_en`` nets
     - repair moved to the route stage, on extracted wires; a study of gate
       sizes
   * - study
     - every ICG size and threshold voltage, in the buffer's place
     - the fastest, ICGx5 SLVT, still 3 to 9 ps late. A gate's delay is
       longer than a buffer's and grows more from the fast to the slow corner
       (1.7 to 2.2 times, against 1.5 to 1.6 for the tree's buffers)
     - the tap moved up the tree
   * - 2
     - gates on the net ahead of each leaf buffer, each driving its SRAM's
       buffer, resized per SRAM (BUFx6f to BUFx12f)
     - SRAM clocks within 3.5 ps at both corners, but the gates' wires
       (50 to 110 um) on those nets delayed the two subtrees below them:
       314 register clock pins moved by more than 2 ps, up to +29.6 ps (slow)
       and +13.3 ps (fast). Sign-off's slack check gave hold +5.7 ps,
       under the 8 ps of P-1
     - rejected
   * - study
     - a copy of the upper buffer as the gates' own tap, and gates at the upper
       node placed beside the leaf buffer (estimated wires)
     - +18 to +25 ps at the forward transposes' clocks, and their leaf's
       subtree 4 to 7 ps later, each
     - rejected
   * - 3
     - ICGx5 SLVT in the place of each SRAM buffer, on its leaf net, each
       placed part of the way from the leaf buffer to the old site
       (table column ``place``, 0.5 to 1.0)
     - five SRAM clocks within 4.9 ps at both corners; the two forward
       transposes +5.6 and +5.0 ps (slow), +8.4 and +7.7 ps (fast). 159
       register clock pins moved by 2 to 5.6 ps. Partition sign-off: every
       check passed but record (no row yet), 25.30 mW, setup +29.0 ps,
       hold +9.8 ps
     - kept
   * - recovery
     - ``POWER_RECOVER=1``: the router's power recovery without threshold
       swaps, clock network, registers and macros held, margin 5 ps
     - taken back by the router itself: it cost slack (worst slack +9.3 to
       +4.7 ps) for 0.6% of cell area. At a margin of 0 it resized 157 cells
       and took the router's worst slack from +9.3 to +1.3 ps
     - left out, ``POWER_RECOVER=0``

SRAM clock arrival
------------------

``make power-arrivals`` times the routed partition of each release with the
router's extraction, one corner a session, and gives the latest and earliest
rising arrival at each SRAM clock pin (ps). The plan asks for every change to
stay within 5 ps. The two forward transposes miss it at the fast corner, and
their entry stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - corner
     - 1.1 late
     - 1.2 late
     - change
     - 1.1 early
     - 1.2 early
     - change
   * - ``u_control.u_profile``
     - slow
     - 289.3
     - 293.3
     - +4.0
     - 248.0
     - 251.2
     - +3.2
   * - ``u_control.u_profile``
     - fast
     - 173.7
     - 178.6
     - +4.9
     - 150.0
     - 153.9
     - +3.9
   * - ``u_forward_transpose.g_buffer[0].u_sram``
     - slow
     - 286.9
     - 292.5
     - +5.6
     - 245.8
     - 249.4
     - +3.6
   * - ``u_forward_transpose.g_buffer[0].u_sram``
     - fast
     - 175.6
     - 184.0
     - +8.4
     - 151.6
     - 157.3
     - +5.7
   * - ``u_forward_transpose.g_buffer[1].u_sram``
     - slow
     - 286.1
     - 291.1
     - +5.0
     - 245.1
     - 248.3
     - +3.2
   * - ``u_forward_transpose.g_buffer[1].u_sram``
     - fast
     - 174.9
     - 182.6
     - +7.7
     - 151.0
     - 156.2
     - +5.2
   * - ``u_inverse_transpose.g_buffer[0].u_sram``
     - slow
     - 287.7
     - 291.7
     - +4.0
     - 246.7
     - 249.4
     - +2.7
   * - ``u_inverse_transpose.g_buffer[0].u_sram``
     - fast
     - 172.2
     - 177.0
     - +4.8
     - 148.7
     - 152.1
     - +3.4
   * - ``u_inverse_transpose.g_buffer[1].u_sram``
     - slow
     - 285.5
     - 288.9
     - +3.4
     - 245.0
     - 247.0
     - +2.0
   * - ``u_inverse_transpose.g_buffer[1].u_sram``
     - fast
     - 170.1
     - 173.8
     - +3.7
     - 147.0
     - 149.4
     - +2.4
   * - ``u_ola.g_bank[0].u_sram``
     - slow
     - 279.9
     - 281.5
     - +1.6
     - 240.3
     - 241.0
     - +0.7
   * - ``u_ola.g_bank[0].u_sram``
     - fast
     - 164.7
     - 166.9
     - +2.2
     - 142.4
     - 143.8
     - +1.4
   * - ``u_ola.g_bank[1].u_sram``
     - slow
     - 303.0
     - 306.3
     - +3.3
     - 259.3
     - 261.9
     - +2.6
   * - ``u_ola.g_bank[1].u_sram``
     - fast
     - 179.4
     - 183.4
     - +4.0
     - 154.6
     - 157.8
     - +3.2

The same report compares every register clock pin. 159 of 5,990 moved by more
than 2 ps, by at most +5.6 ps (slow) and +4.4 ps (fast), all on the leaf nets
that carry the gates, whose wires and loads changed a little.
SRAM paths
----------

``make power-sram-paths`` gives the worst slack (ps) of the paths into each SRAM's
inputs and out of its read data, with the router's extraction: setup at the
slow corner and hold at the fast one. Setup out of the SRAMs lost at most
5.5 ps and hold into them at most 8.3 ps, both at the forward transposes,
whose clocks arrive latest. Every slack stays positive, and each already
counts the hold time that the SRAM views ask at their inputs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - setup in, 1.1
     - setup in, 1.2
     - setup out, 1.1
     - setup out, 1.2
     - hold in, 1.1
     - hold in, 1.2
   * - ``u_control.u_profile``
     - 302.4
     - 302.0
     - 486.5
     - 486.9
     - 40.4
     - 35.3
   * - ``u_forward_transpose.g_buffer[0].u_sram``
     - 178.0
     - 181.5
     - 539.5
     - 534.0
     - 30.6
     - 22.3
   * - ``u_forward_transpose.g_buffer[1].u_sram``
     - 136.7
     - 139.7
     - 540.1
     - 535.2
     - 35.0
     - 27.3
   * - ``u_inverse_transpose.g_buffer[0].u_sram``
     - 307.7
     - 301.1
     - 538.3
     - 534.3
     - 33.3
     - 28.5
   * - ``u_inverse_transpose.g_buffer[1].u_sram``
     - 328.2
     - 324.4
     - 540.3
     - 537.0
     - 32.6
     - 29.0
   * - ``u_ola.g_bank[0].u_sram``
     - 131.7
     - 132.4
     - 418.1
     - 416.5
     - 33.0
     - 30.8
   * - ``u_ola.g_bank[1].u_sram``
     - 144.0
     - 146.5
     - 438.8
     - 435.5
     - 35.0
     - 31.0

Size and power
--------------

Sign-off of the partition on this build (all checks run, ``--out`` its own
folder, every check passed but record, which had no row yet) gave these
figures. The frozen check compares the layout with release 1.1's routed DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (final-3)
     - release 1.2 (eco-2)
   * - cells added, removed, resized
     - 
     - 7, 7, 0
   * - nets rerouted
     - 
     - 27
   * - power (mW)
     - 40.01
     - 25.30
   * - SRAMs, with the analysis power (mW)
     - 29.15
     - 14.51
   * - standard cells (mW)
     - 10.86
     - 10.79
   * - setup, hold (ps)
     - +28.3, +9.9
     - +29.0, +9.8

What was not done: the ECO writes the gates by script, not from a synthesis of
the patched RTL, so ``target.v`` is proved against the patched RTL only by
sign-off's rtl check, and its equality with the routed netlist by the equiv
check. No round tried more than one gate a SRAM.
