eco-1: the gain floor ECO on release 1.0's routed levels
=========================================================

Release 1.1 adds the gain floor as an ECO on the routed partition and top of
release 1.0 (the plan's section Release 1.1 ECO). This record follows the ECO
from its first attempt to the scripts that ``make eco`` runs now, at commit
ae84763 with ``THREADS=4``. Every figure below is from that build unless it
names another run. The closure run final-3 repeats the same scripts from a
clean checkout, and ``runs/final-3.rst`` gives its figures.

Starting point
--------------

``make finish`` rebuilt release 1.0 from the frozen RTL, constraints and
scripts in 4 min 12 s. The GDS is now written without dates, the one change
that the frozen scripts took (commit c83ef14, no shape changes), so two builds
of the same layout give the same bytes. ``eco/release-1.0.sha256`` holds the
content checksums of the rebuilt routed DEF and GDS of both levels, and
``make release-1.0-check`` compares every later rebuild with them:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits
   * - ``sdn_plane/6_final.def``
     - 85193e410f9f
   * - ``sdn_plane/6_final.gds``
     - 5db4adfc8bd3
   * - ``sdn_top/6_final.def``
     - 55907ebdb4f7
   * - ``sdn_top/6_final.gds``
     - 1e70e02c6d85

A synthesis of the frozen RTL with the ECO's synthesis script gave release
1.0's netlist byte for byte (``make`` compares them at every ECO build), which
shows that the rebuilt databases come from the released netlists.

Method
------

No tool computes a functional patch, so the ECO builds one:

1. The patched RTL is synthesized with release 1.0's settings, following the
   operator choices of the run on the frozen RTL (103 of 111 operators were
   built as before). It has 31,335 cells against 31,271.
2. The 49 registers that become the floor stage are renamed in the routed
   database (``eco/plane_renames.txt``): the stage-11 bin, tag and real flag,
   the upper half of the gain product, and the last valid. Their loads stay
   on them, so the multiply keeps its logic and wires, and synthesis's new
   registers of the old names come in ahead of them.
3. ``eco/patch_netlist.py`` simulates the routed netlist and the patched
   synthesis with four rounds of random patterns, finds the register, clock
   gate and SRAM inputs whose function changed (180), copies their new logic
   into the routed netlist (223 gates), reuses every routed net whose values
   match, and removes the gates that no longer serve (81). New flops join a
   chain of their own clock behind a flop they sit beside, and the chain
   lengths are written for the scan check.
4. The router takes on that netlist with release 1.0's cells held in place
   and out of repair, places the new cells, builds the branch of the new clock
   gate, repairs the new paths, and routes the edit incrementally. Release
   1.0's own finish and view scripts then write the fill, GDS, abstract and
   timing views.

What each round fixed
---------------------

.. list-table::
   :header-rows: 1

   * - round
     - what was tried
     - result
     - what followed
   * - 1
     - the router's netlist take-over with a plain synthesis of the patched RTL
     - all 5,919 scan flops lost their scan kind, 9,213 cells went
     - the scan flops and chains of the routed database are written into the
       new netlist
   * - 2
     - the same, with the chains carried over
     - 2,228 cells went and 2,316 gates came, most in the four twiddle
       multipliers, whose logic the layout's repair had reshaped so that the
       take-over could not prove them equal
     - a synthesis that follows release 1.0's choices, which changed nothing,
       and then the patch of step 3 above
   * - 3
     - the patch, with the multiply's inputs moved to new registers
     - 36 cells went, 253 came, 514 nets changed; the multiply was taken over
       with new logic
     - the renames of step 2 above, which keep the multiply and its wires
   * - 4
     - the new clock gate unbuffered
     - 600 ps from the gate to its 49 flops
     - a tree below the gate
   * - 5
     - the tree below the gate, with the gate's clock where the take-over put
       it
     - the floor flops clocked 131 ps after the gain register, setup -120 ps
       into the multiply, 527 hold buffers on scan hops
     - the gate's clock tapped where the gain register's gate takes it: the
       floor flops are 12 ps earlier than the gain register, setup +18 ps at
       placement
   * - 6
     - repair with a setup margin of 15 ps over the whole partition
     - 308 cells of release 1.0 resized, then 510 hold buffers in the routed
       repair
     - release 1.0's cells held out of repair, and the routed repair's
       margins of release 1.0 (3 ps setup, 8 ps hold)
   * - 7
     - sign-off of the ECO'd partition
     - equiv and rtl failed on four registers and one SRAM input of the
       command path: routed nets had been reused by the values of release
       1.0's synthesized nets of the same names, which the layout's repair had
       changed
     - the patch simulates the routed netlist itself
   * - 8
     - the same, one round of patterns
     - rtl failed on one payload bit of the crossing, whose new function
       differs in about five patterns of a hundred thousand
     - four rounds of patterns
   * - 9
     - sign-off of the ECO'd partition with four rounds
     - 28 checks passed; equiv left 121 twiddle-multiplier registers
       undecided after 36 minutes, proving the layout against the patched
       RTL's synthesis, whose multipliers are not shaped like the routed ones
     - equiv proves the layout against the ECO's new netlist (``target.v``),
       in 56 s; the rtl check, which passed, proves it against the patched RTL
   * - 10
     - the scripts as they stand
     - the closure run final-3
     -

Size of the ECO
---------------

From sign-off's frozen check on the partition in final-3, which compares the
final DEF with release 1.0's (the round-9 build gave 452 and 970):

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - target
   * - cells added
     - 454
     - 600
   * - cells removed
     - 36
     -
   * - cells resized
     - 10
     -
   * - cells moved
     - 49, the old names of the renamed registers
     -
   * - nets rerouted
     - 989
     - 1,500

The top's ECO adds 4 cells, removes 2 and reroutes 21 nets (final-3). A
first trial of its sign-off found four scan output pins gone: the patch's
sweep had not counted the nets that the top assigns to its scan outputs as
loads, and removed ten buffers on them. It counts them now.

The ECO's repair holds release 1.0's cells in place and unsized, but it may
add buffers on their nets. Its setup repair at placement aims 15 ps above zero
with the router's estimates, so it also buffered a few release 1.0 paths
below that, such as stage 2 of the inverse row FFT (``runs/final-3.rst``).

Gain stage before and after
---------------------------

``make eco-gain-paths`` times the last registers of ``u_gain`` on each final
database with the router's extraction (slow corner for setup, fast for hold,
in ps):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - ``gain_product`` (stage 11)
     - +31.0
     - +31.4
     - +85.4
     - +87.6
   * - floor stage (1.1 only)
     -
     - +91.9, from ``gain_floor[3]``
     -
     - +30.4, from ``im[164]``
   * - ``re_product``, ``im_product`` (multiply)
     - +20.2, from ``im[162]``
     - +18.8, from ``floor_gain[3]``
     - +76.3
     - +76.5
   * - ``out_re``, ``out_im`` (round)
     - +128.6
     - +124.8
     - +21.3
     - +21.7

The floor stage's compare and select has 92 ps to spare in its own cycle, and
the one-cell bin hop into it holds at +30.4 ps. The multiply lost 1.4 ps
because its launching registers now hang on the new gate's tree.

Not checked here
----------------

The random patterns find a change that the patterns reach, and round 8
shows that one round can miss one. The proof is sign-off's: equiv proves the
final layout against the ECO's new netlist, and rtl proves it against the
patched RTL. The project's own equivalence check of the new netlist against
the patched RTL (``make eco-equivalence-target-sdn_plane``) ran out of its
15-minute budget without an answer, so it is not part of the flow.

The partition's sign-off figures of the round-9 build, which final-3 repeats:
setup +28.3 ps, hold +9.9 ps, 40.01 mW on the workload.
