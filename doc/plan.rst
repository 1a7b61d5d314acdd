Orthosie-SDN plan
=================

Orthosie-SDN is the spatial denoiser that follows the merge engine in the
camera ISP. It takes merged Bayer tiles, transforms each color plane of each
tile with a 16x16 FFT, scales every frequency bin by a Wiener gain, transforms
back, and overlap-adds the tiles into finished samples. It is built in ASAP7 at
1.1 GHz as one top level, ``sdn_top``, and one hardened partition,
``sdn_plane``, which is placed four times, once for each color plane. The ports,
registers and number formats are specified in the Orthosie-SDN interface
document. This document gives the structure, the clocking, the floorplan and
the sizes and margins that follow from them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level, module and sign-off configuration
     - ``sdn_top``
   * - partition, module and sign-off configuration
     - ``sdn_plane``
   * - partition instances (lane, place)
     - ``u_plane_nw`` (0), ``u_plane_ne`` (1), ``u_plane_sw`` (2), ``u_plane_se`` (3)
   * - main clock
     - ``clk``, 0.909 ns
   * - ring clock
     - ``ring_clk``, 5.0 ns, asynchronous to ``clk``
   * - modes
     - ``func``; ``shift`` (scan shift, both clocks at 10 ns)
   * - resets
     - ``rst_n`` (``clk``), ``ring_rst_n`` (``ring_clk``), active low
   * - FFT word length
     - ``FFT_WIDTH``, 15 to 17

Data flow and throughput
------------------------

A quad carries one sample of each of the four planes. The top registers the
input, checks the tile markers against its own count, splits the quad into
lanes and sends lane k to partition k through pipeline stations. Each partition
filters its plane and returns finished samples through stations to a 16-entry
reassembly buffer at the top. A quad leaves when all four buffers hold a
sample.

Every unit in a partition handles one sample a cycle. Tiles start every 8 rows
and 8 columns, so in the stripe's interior each tile of 256 quads finishes one
8x8 block of every plane: one quad in a cycle gives one finished pixel a
cycle, a quarter of an output quad. The 17
tiles of a tile row give 16 blocks, so the output rate at the stripe edges is
16/17 of the input rate, which is a property of the tiling and not a stall. The
workload bench run measures the input acceptance with the output always ready
and must read 1000 quads per 1000 cycles.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - storage
   * - 1
     - input buffer, 16 entries, one credit for each entry popped
     - flip-flops
   * - 2
     - analysis window, ``c2[y][x]`` from a constant table
     -
   * - 3
     - row FFT, radix-2-squared single-path delay feedback, decimation in frequency
     - 15 delay words
   * - 4
     - forward transpose, ping-pong
     - two 256x34
   * - 5
     - column FFT, as the row FFT
     - 15 delay words
   * - 6
     - Wiener gain, nine profile reads a column
     - one 64x21
   * - 7
     - inverse column FFT, decimation in time
     - 15 delay words
   * - 8
     - inverse transpose, ping-pong, rows read with kx bit-reversed
     - two 256x34
   * - 9
     - inverse row FFT, real output
     - 15 delay words
   * - 10
     - synthesis window and clamp
     -
   * - 11
     - overlap-add, four samples a word, saturating
     - two 256x64
   * - 12
     - drain against output credits
     -

Every stage after the input buffer is clock gated by its own advance enable,
and the synchronized reset and ``scan_en`` open every gate. A single-path delay
feedback FFT advances only on an input sample, so the unit in front of each FFT
inserts whole rows or columns of empty samples when no tile follows, enough to
push the last real sample through the FFT's delay lines and pipeline registers.
The column flush also pushes the last tile through the gain stage and the
inverse column FFT, because each column FFT advance gives exactly one inverse
column FFT advance. The column FFT's first outputs after a reset, one for each
advance of its latency, hold no sample and are dropped, so the inverse column
FFT counts whole columns from its own reset.

.. list-table::
   :header-rows: 1

   * - FFT
     - latency (advances)
     - flush
   * - row FFT
     - 22
     - 2 empty rows, after 16 idle cycles at a tile boundary
   * - column FFT, gain and inverse column FFT
     - 22, 13 cycles (14 in release 1.1), 22
     - 3 empty columns (44 advances cover both FFTs)
   * - inverse row FFT
     - 22
     - 2 empty rows

In release 1.0 a tile's first sample leaves the input buffer 883 cycles before
its last overlap-add write, and the last sample of a stream reaches the output
715 cycles after it enters. At most four tiles are in flight. The partition
registers every ``clk`` port, and also registers ``rst_n`` and ``ring_rst_n``
at the pin, because their port budgets leave too little of the cycle for the
fanout. A partition therefore enters and leaves each reset one edge after its
pin.

Overlap-add banks
~~~~~~~~~~~~~~~~~

Bank ``b mod 2`` holds band b, 8 rows of 128 samples in 256 words of four
samples. A tile writes 4 quadrants of 16 words each. Its lower-right quadrant
is a plain write (16 accesses), and the other three are read-modify-writes (32
accesses each). The upper two go to one bank and the lower two to the other, so
one bank sees at most 64 accesses in a tile of 256 cycles, a quarter of its
cycles. The drain needs 16 word reads a block and one block is finished a
tile, so it always finds free cycles.

A block is finished by the upper-left quadrant of tile (b+1, c+1), in the
middle of that tile, and the same rows are next written by the lower-right
quadrant of tile (b+2, c), 16 tiles later, again in the middle of the tile.
The drain therefore has about 16 x 256 = 4,096 cycles, plus the pipeline's
spread, to send the block's 64 samples. A partition lets a tile leave its input
buffer only when every bank word that the tile will write has been drained, so
nothing in flight ever has to stop; when the output is held off that long the
input buffer holds, credits stop and the top stops accepting input.

SRAM timing
~~~~~~~~~~~

The SRAM models give a clock-to-output of 0.218 to 0.227 ns at their only
(typical) corner, with a 10% derate on top. Every SRAM output is registered
before any logic, which leaves a 0.909 ns cycle minus 0.25 ns, 27 ps of
uncertainty and the flop's setup for the wire from the macro's pins to the
register. Timing figures that rest on this typical-only model are estimates.

Top
---

The top alone decides tile boundaries. It counts 256 quads a tile and 17
tiles a row, checks each marker against the count, regenerates the markers, and
after a main reset or a marker error discards until the next stripe start. On a
marker error in the middle of a tile row it first completes the row with zero
quads, so the partitions always receive whole tile rows.

At each tile start the top captures the four active strengths with the frame
count sum. After the tile's last quad it computes the four scales through a
256-entry reciprocal table and one shared multiplier, in four cycles, and sends
them to the partitions. The scale of a tile reaches a partition long before the
tile leaves its forward transpose, which takes at least 256 cycles.

Credits and latency
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - clock edges
   * - input port to every partition's input pins
     - 5 (limit 5, equal for all four)
   * - partition output pins to ``out_data``
     - at most 6, equal for all four
   * - input credit round trip
     - about 12, against 16 entries

The credit round trip is the 5 edges to the partition, one to pop the entry,
one for the credit register, the return stations and the counter and
``in_ready`` registers. With 16 credits and a round trip under 16 cycles the
input never waits for a credit while the output is ready.

Configuration ring
------------------

The ring is a byte-wide chain on ``ring_clk``: the top's station, then nw, sw,
se and ne. Each station forwards a byte one cycle after it receives it, so a
packet takes five ring cycles to pass a station and the whole ring adds five
cycles of latency. Writes that change ``clk`` state cross by a four-phase
request and acknowledge with two-flop synchronizers each way. A crossing other
than a commit's ends about 30 ns after the write's last byte: the station
refuses a header that reaches it up to five ring cycles after that byte and
takes one from the sixth on.

Clocking and reset
------------------

``clk`` enters at the notch and runs up the spine on M6 and M7 to the four
partition clock pins with equal delay. The top's registers on the partition
buses are balanced to the partitions' internal clock latency. ``ring_clk`` has
its own tree. Each reset is synchronized in the top by two flip-flops that
assert at once and release on the second edge. The main reset is then piped
to the top's logic through two stages and to each partition through two and
the register at the partition's pin, so the partitions leave reset one edge
after the top's logic. The ring reset goes to station 0 with no stage and to
each partition's station through its pin register. ASAP7's
scan flip-flop has no reset, so every other reset is synchronous.

Clock trees
~~~~~~~~~~~

Each level builds one tree for ``clk`` and one for ``ring_clk``, with a skew
bound of 25 ps in the partition and 20 ps in the top. The top's tree takes
each partition clock pin as a sink that carries the delay of the partition's
own tree from its view, so it reaches the four pins early by that delay, and
the partitions' registers are clocked together with the top's.

``make clock-check`` measures the trees of the final layouts flat, reading the
top, the four partition copies and their extracted wires as the flat timing
does. The insertion delay of a sink is the arrival of the rising clock edge at
a register or SRAM clock pin, counted from the clock port and without the 5%
derates, late at the slow corner and early at the fast one. ASAP7 has one set
of extraction rules, so the final SPEF stands for maximum and minimum RC alike.
The skew of a tree is its largest insertion delay minus its smallest. The
balance of a partition is the mean insertion delay of its sinks (the arrival at
its clock pin plus the mean insertion inside) minus the mean of the top's own
sinks. The check fails on a missing file, a clock that it cannot read and a
tree without sinks. ``make clock-check-broken`` raises the resistance of the
top's ``clk`` wire into ``u_plane_se`` 50 times in a copy of the top's SPEF, and
requires the check to fail on that partition's balance.

.. list-table::
   :header-rows: 1

   * - figure, each clock and corner
     - limit
   * - skew of the top's own tree
     - 28 ps
   * - skew of a partition's tree
     - 33 ps
   * - skew of the whole design
     - 73.4 ps slow, 55.9 ps fast
   * - balance of each partition, either sign
     - 40.4 ps slow, 22.9 ps fast

The tree builder holds its skew bound on its own estimate of the wires. The
extracted wires and the timing repair after the tree move the sinks by a few
ps, and the skew limits allow them the hold uncertainty of 8 ps on top of the
bound, the margin that every hold check keeps for what the analysis does not
see.

The balance limit comes from the port budgets. The partition's budgets count
from its mean clock arrival and give its inputs a minimum delay of 0 ps, so the
partition's own hold checks take the top's data to change right at the
partition's mean edge. In the flat design the top's data change no earlier than
the top's clock arrival plus the clock-to-output of the launching flip-flop.
For the kit's fastest scan flip-flops, at the smallest load and input slew of
their tables, that is 22.9 ps at the fast corner (``SDFHx1`` in SLVT) and 40.4
ps at the slow one (``SDFHx4`` in SLVT). A partition whose mean arrival is
later than the top's by less than that keeps its own hold sign-off true in the
flat design. The same bound is used when the partition is early, which moves
time from the top's share of an output bus to the partition's. The setup side
of the balance, which moves time between the two shares of the 600 ps link
budgets, is not limited here, because ``make flat-timing`` times every path
across a partition edge whole. The limit for the whole design is the sum of the
partition's skew limit and the balance limit.

The final-1 layouts give the figures below, in ps, and every one of them is
within its limit (``CLOCKS PASS``). A partition's tree has the same skew in
all four places, and each range runs over the four partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk`` slow
     - ``clk`` fast
     - ``ring_clk`` slow
     - ``ring_clk`` fast
   * - sinks in the top, in each partition
     - 2,564, 5,818
     - 2,564, 5,818
     - 203, 114
     - 203, 114
   * - mean insertion of the top's sinks
     - 377.8
     - 214.6
     - 246.7
     - 141.4
   * - skew of the top's tree
     - 15.5
     - 9.1
     - 4.2
     - 3.6
   * - arrival at the partition clock pins
     - 108.3 to 113.4
     - 61.0 to 65.4
     - 141.3 to 143.9
     - 84.7 to 86.7
   * - mean insertion inside a partition
     - 271.3 to 273.1
     - 157.2 to 158.1
     - 94.6 to 95.2
     - 57.2 to 57.5
   * - skew of a partition's tree
     - 27.5
     - 20.8
     - 3.4
     - 2.7
   * - balance of the partitions
     - +3.5 to +8.6
     - +4.5 to +8.0
     - -10.6 to -7.7
     - +0.5 to +2.7
   * - skew of the whole design
     - 32.6
     - 25.8
     - 14.2
     - 5.4

Test
----

Every flip-flop but the reset synchronizers is a scan flip-flop. The scan
flip-flop has only an inverted output, so chains invert. A partition has seven
chains on ``clk`` and one on ``ring_clk``, and the top four of its own, of about
1,000 flip-flops each. No chain crosses a partition edge. ``scan_en`` opens
every clock gate through the gate's test enable, and ``scan_mode`` holds both
synchronized resets inactive during shift.

Floorplan
---------

The outline is a rectangle with a notch at the middle of its south edge, where
the merge engine sits. ``u_plane_nw`` and ``u_plane_sw`` stand on the west side
in R0, ``u_plane_ne`` and ``u_plane_se`` on the east side in MY, so one
partition layout serves all four places. The north pair flanks the top's spine
logic and the south pair flanks the notch. Every partition pin is in one band
in the southern part of the inner edge, so the north pair's pins face the lower
spine and the south pair's pins face the notch, with equal station counts.

Inside the partition the data runs out from the inner edge and back: forward
transposes at the north-west, inverse transposes at the south-west, the profile
table at the west beside the gain, and the overlap-add banks along the south
edge, set back from the inner edge with their pins toward the pin band. Each
SRAM has its pins on one edge (M4) and stands in R0 or MY with its pins toward
the logic and a channel in front of them.

Sizes
~~~~~

The outline of both levels is frozen with the RTL at commit d5e8d1d and is a
locked goal of sign-off: the die area must stay at most 15,641 um2 for
``sdn_plane`` and at most 92,387 um2 for ``sdn_top``. The floorplan scripts
take the sizes below as fixed numbers, so a change of the cell count moves the
partition's utilization and never its outline. The partition floorplan prints
the utilization that results in its log (``utilization 52.6% of the frozen
core`` for the final-1 netlist), and the top floorplan stops when the
partition's outline differs from the frozen one, because its channels would
then change. The table gives the derivation from the 53% target and the final-1
synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - partition SRAM area
     - 4 x 8.93 x 42 + 2 x 16.72 x 42 + 5.51 x 11.2
     - 2,966.4 um2
   * - partition cell area at synthesis
     - final-1 netlist, every flip-flop counted at the size of its scan
       flip-flop
     - 4,972.6 um2
   * - core area at 53%
     - (4,972.6 + 2,966.4) / 0.53, a square of 122.39 um
     - 14,979 um2
   * - partition core
     - width rounded up to 0.432 um (8 sites, 9 M5 tracks), height rounded up
       to 2.16 um (8 rows, 45 M4 tracks)
     - 122.688 x 123.12 um, 15,105 um2
   * - partition outline
     - core plus a 1.08 um margin on each side
     - 124.848 x 125.28 um, 15,641 um2
   * - notch channels
     - 10 um rounded to 0.432 um
     - 9.936 um
   * - notch width
     - a third of two partitions and two notch channels, rounded to 0.432 um,
       which is a quarter of the die width
     - 89.856 um
   * - die width
     - 2 x 124.848 + 2 x 9.936 + 89.856
     - 359.424 um
   * - die height
     - two partitions and 6 um, rounded up to 2.16 um, which leaves a 6.48 um
       channel between the pairs
     - 257.04 um
   * - notch height
     - a third of the die height, rounded to 2.16 um
     - 86.4 um
   * - die area
     - 359.424 x 257.04, the bounding box that sign-off counts
     - 92,386 um2
   * - die area without the notch
     - 92,386 - 89.856 x 86.4
     - 84,623 um2
   * - partition cell area in the final layout
     - final-1, sign-off figure ``cell_area_um2``
     - 5,272 um2

With the final-1 netlist the frozen outline gives the same floorplan as the
outline computed from the cell area did: a rebuild from that netlist wrote DEF,
SPEF, netlist and views equal byte for byte to final-1's at both levels.

The partition's utilization is 53% at placement (8,076 um2 of cells, taps and
SRAMs over the core). The clock tree and hold repair bring the final layout to
55.0%, as ``make check-targets`` reports.

Cell counts
~~~~~~~~~~~

The first estimate was about 27,000 cells for the partition and 11,000 for the
top, so about 119,000 for the chip, with no figure for each unit. Synthesis at
``FFT_WIDTH`` = 15 gives 31,652 cells in the partition, because the 22
multipliers and the FFT delay lines take more cells than the estimate allowed,
and 7,952 in the top. The planned sizes are therefore those of the final-1
synthesis, rounded up: 32,000 cells for the partition and 8,000 for the top.
The layout adds the clock trees and the buffers of timing and hold repair.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesis
     - placement
     - final layout
   * - ``sdn_plane``
     - 27,000
     - 31,652
     - 32,426
     - 34,787
   * - ``sdn_top``
     - 11,000
     - 7,952
     - 8,483
     - 10,575
   * - chip, with four partitions
     - 119,000
     - 134,560
     - 138,187
     - 149,723

All counts are of final-1 and leave out the SRAMs, taps, fill and decap cells.
The layout counts come from ``scripts/cell_counts.py`` on the netlist of the
placement stage (``make build/LEVEL/placed.v``) and on the final netlist.

The synthesized netlist is flat, so the counts by unit come from a second run
of the same synthesis on the final-1 RTL that keeps the module hierarchy after
optimizing across its borders. It gives the same cells and area as the flat
run at both levels, grouped by the instance they belong to. The cells that the
optimization leaves between the units, mostly inverters, are counted with the
level itself.

.. list-table:: Partition units
   :header-rows: 1

   * - unit
     - instance
     - cells
     - registers
   * - gain
     - ``u_gain``
     - 6,841
     - 1,133
   * - column FFT
     - ``u_column_fft``
     - 4,591
     - 851
   * - row FFT
     - ``u_row_fft``
     - 4,517
     - 851
   * - inverse column FFT
     - ``u_inverse_column_fft``
     - 4,394
     - 851
   * - inverse row FFT
     - ``u_inverse_row_fft``
     - 4,007
     - 716
   * - input buffer, with its FIFO
     - ``u_inbuf``
     - 1,603
     - 407
   * - synthesis window
     - ``u_synthesis``
     - 1,082
     - 99
   * - overlap-add
     - ``u_ola``
     - 936
     - 269
   * - analysis window
     - ``u_analysis``
     - 934
     - 68
   * - drain
     - ``u_drain``
     - 883
     - 209
   * - ring station
     - ``u_ring``
     - 461
     - 137
   * - inverse transpose
     - ``u_inverse_transpose``
     - 293
     - 62
   * - forward transpose
     - ``u_forward_transpose``
     - 291
     - 62
   * - tile FIFO
     - ``u_tiles``
     - 207
     - 62
   * - bin position and tile scale
     - ``u_scale``
     - 186
     - 64
   * - control and profile table
     - ``u_control``
     - 104
     - 29
   * - synthesis position clock gate
     - ``u_position_gate``
     - 2
     - 0
   * - port registers, and inverters between the units
     - ``sdn_plane`` itself
     - 320
     - 48
   * - total
     -
     - 31,652
     - 5,918

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - instance
     - cells
     - registers
   * - reassembly buffer
     - ``u_reassembly``
     - 2,136
     - 1,141
   * - lanes, four of them
     - ``u_lane_nw``, ``u_lane_ne``, ``u_lane_sw``, ``u_lane_se``
     - 2,460 (611 to 617 each)
     - 880 (220 each)
   * - tile scale
     - ``u_scale``
     - 1,521
     - 211
   * - ring station
     - ``u_ring``
     - 674
     - 208
   * - tile framing
     - ``u_frame``
     - 440
     - 178
   * - configuration
     - ``u_config``
     - 284
     - 139
   * - reset synchronizers
     - ``u_reset``
     - 14
     - 10
   * - inverters between the units, and port logic
     - ``sdn_top`` itself
     - 423
     - 0
   * - total
     -
     - 7,952
     - 2,767

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit d5e8d1d. From then on an RTL change needs a reason
from a report, a review or a failing test.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The partition grid has M1 and M2 rails and M5 straps, with its power pins on
M5. The top grid has M6 and M7 straps over the whole die and joins the
partitions' M5 pins. The static drop limit of 2.5% for each rail is shared out
as 1.0% inside a partition and 1.5% in the top, because the two drops add. For
analysis each 256x34 SRAM draws 1.0 mW, each 256x64 1.6 mW and the 64x21 0.3 mW.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M5. The top routes on M1 to M7 and crosses the
partitions only on M6 and M7.

Release 1.1 ECO
---------------

Release 1.1 adds a lower bound on the Wiener gain of each plane, the register
``GAIN_FLOOR``, specified in the Orthosie-SDN interface (sections Wiener gain,
Gain floor and Loading the profile and the floor). It is built as an ECO on the
routed databases of release 1.0 at both levels. The release 1.0 RTL,
constraints and scripts stay as they are, so make still rebuilds release 1.0
and its databases. The RTL change is a patch in ``eco/``, which ``make
eco-sources`` applies to a copy in the build folder. The copy is synthesized
for the equivalence check and for the logic that the ECO adds, and the ECO
script edits the routed database with that logic.

Where the floor sits
~~~~~~~~~~~~~~~~~~~~

In release 1.0 the gain is the upper half of the registered product
``Pn * R`` at stage 11 of ``u_gain``, and stage 12 multiplies the bin by it. In
release 1.1 the floor has a register stage of its own between the two, with
its own clock gate ``u_floor_gate``. It registers ``max(gain, gain_floor)`` as
``floor_gain`` and carries the bin, its real flag and its tag with it
(``floor_re``, ``floor_im``, ``floor_real``, ``floor_tag``). The multiply and
rounding stages keep their registers, their names and their clock gates, and
each gate is enabled one valid later than before.

.. list-table::
   :header-rows: 1

   * - stage of ``u_gain``
     - registers
     - clock gate enable, release 1.0
     - clock gate enable, release 1.1
   * - 11, gain
     - ``gain_product``
     - ``valid[10]``
     - ``valid[10]``
   * - floor (release 1.1)
     - ``floor_gain``, ``floor_re``, ``floor_im``, ``floor_real``,
       ``floor_tag``
     -
     - ``valid[11]``, at ``u_floor_gate``
   * - 12, multiply
     - ``re_product``, ``im_product``, ``real_bin[12]``, ``tag[12]``
     - ``valid[11]``
     - ``valid[12]``
   * - 13, round
     - ``out_re``, ``out_im``, ``out_real``, ``out_tag``
     - ``valid[12]``
     - ``valid[13]``
   * - output
     - 
     - ``valid[13]``
     - ``valid[14]`` (new)

The gain stage therefore takes 14 cycles instead of 13. The busy count and
load-mode entry follow the new depth with no change of their own, because the
tile count is decremented by the last bin at the gain's output. The column
flush of three empty columns stays as it is, because it counts FFT advances
and the gain passes each advance on after a fixed number of cycles. Every
tile reaches the inverse column FFT one cycle later. The bus latencies are
counted between the top's ports and the partition pins, so they do not
change.

The floor register ``gain_floor`` (16 bits, reset 0) is in the control block
``u_control``, beside load mode and the refused bit. The ring station
``u_ring`` sends a write to address 0x04 across the existing command crossing
as command kind 3, with its 24 data bits. In the ``clk`` domain the control
block decodes ``FETCH`` as kind 2 exactly, because release 1.0's decode of the
upper kind bit alone would take kind 3 as a ``FETCH``, and handles kind 3 in a
branch of its own that applies the load-mode rule and stores the data clamped
at 32768, comparing all 24 bits. The ``FETCH`` answer gains the floor for data bit 7. The crossing's
width is unchanged.

What changes at each level
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - changed
     - unchanged
   * - ``sdn_plane``
     - ``u_gain``: the floor stage and ``u_floor_gate``, the multiply's inputs,
       the enables of the gates of stages 12 and 13, ``valid[14]``.
       ``u_control``: ``gain_floor``, the command decode and the ``FETCH``
       answer. ``u_ring``: the decode of address 0x04 and the ``ID`` value
     - pins, pin order and outline, the SRAMs, every other unit, and the place
       of every unchanged cell
   * - ``sdn_top``
     - ``u_ring``: the ``ID`` value only
     - pins, outline, bus stations, the latencies of 5 and 6 cycles, and the
       place of every unchanged cell. The top is timed with the ECO'd
       partition's views, and flat at all four placements

Each level's ECO has its own sign-off configuration, a variant of the level's
name, with the locked limits of release 1.0 and a frozen table that holds the
pins, pin order, outline and the place of every unchanged cell. The new and
changed cells are placed near their fan-in and fan-out. The partition's
abstract keeps its pins and outline, and its timing views are written again for
the top.

Timing of the new stage
~~~~~~~~~~~~~~~~~~~~~~~

The floor stage has a full cycle to itself. Its path runs from the gain
register through a 16-bit compare with ``gain_floor`` and a 2:1 select into
``floor_gain``, about 5 to 7 cells. In final-2 the worst setup slack of
``u_gain`` is under 30 ps (the list Worst paths of the sign-off runs gives its
endpoints a miss of up to 54.5 ps at a period 83 ps shorter). The compare and
select therefore could not be added in front of the multiply in stage 12. The
multiply now starts from ``floor_re`` and ``floor_gain`` instead of ``re[11]``
and the gain, with the same logic behind them. The path from ``gain_floor`` is
an ordinary full-cycle path, although the register changes only in load mode,
and has no timing exception.

The bin hop from ``re[11]`` and ``im[11]`` to ``floor_re`` and ``floor_im``,
and the hop of the real flag and the tag, are one-cell paths. They are launched
by the gate of stage 11 and captured by ``u_floor_gate``, so their hold slack
depends on how the new gate's branch compares with its neighbours'. In final-2
the same kind of hop inside ``u_gain``, bit 5 of the bin from stage 5 to stage
6 (``re[65]`` to ``re[80]`` in the netlist), holds at +12.7 ps at FF. The ECO
therefore builds the branch of ``u_floor_gate`` next to the gates of stages 11
and 12, balances it to them, and then repairs setup and hold with only new and
resized cells free to move. The hops from the floor stage into stage 12 need
the same care.

Scan
~~~~

Of the 71 new flip-flops, 65 are on ``clk``: the floor stage, ``valid[14]``
and ``gain_floor``. The other six are on ``ring_clk``: three bits of the
crossing's payload and three of the ring station's upper data, which release
1.0's synthesis had dropped because nothing read them and which the 24-bit
compare of the floor write now reads. The fan-in of ``gain_floor`` is the
crossing's payload, which is on the ``ring_clk`` chain, so the nearest chain
is not always a chain of the right clock. A ``clk`` flip-flop on the
``ring_clk`` chain would fail hold in shift at FF, and neither the shift
constraints, which do not time the two clocks together, nor the zero-delay
shift simulation would see it. The ECO therefore places every new flip-flop
in a chain of its own clock, right behind a flip-flop of that clock that it
sits beside, and refuses one whose clock differs. The 49 registers that take
the floor stage's place keep their own places in the chains. The ECO writes
the chain lengths that the shift check expects, and the floorplan check's
chain-clock rule fails a chain that holds a flip-flop of another clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - release 1.0
     - release 1.1
     - new flip-flops behind
   * - 2, 3, 4
     - ``clk``
     - 829 each
     - 845, 861, 830
     - the 49 new registers of stage 11 (``gain_product``, the bin, its tag
       and real flag) and ``valid[13]``, each behind the floor-stage register
       that took its old name
   * - 5
     - ``clk``
     - 829
     - 845
     - ``u_control.load_active`` (``gain_floor``)
   * - 7
     - ``ring_clk``
     - 115
     - 121
     - ``u_ring.u_crossing.payload[20]`` and
       ``u_ring.u_station.data_upper[12]``

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``make eco`` builds one from the
synthesis of the patched RTL. That synthesis follows the operator choices of
a synthesis of the frozen RTL, which must equal release 1.0's netlist byte for
byte. The 49 registers whose loads move to the floor stage (the stage-11 bin,
tag, real flag and gain, and the last valid) are renamed in the routed
database to their floor-stage names, so the multiply keeps its logic and its
wires, and synthesis's new registers of the old names come in ahead of them.
``eco/patch_netlist.py`` then compares every register, clock gate and SRAM
input of the routed netlist with the patched synthesis by four rounds of
random patterns, writes the new logic of those that differ into the routed
netlist, reusing every routed net whose values match, and removes what no
longer serves. The router takes that netlist on with release 1.0's cells held
in place and out of repair. The new clock gate takes its clock where the gate
of stage 11 takes it, and its branch is built below it, which leaves the floor
registers within 12 ps of the stage-11 registers at placement. Setup and hold
are repaired on the new cells alone, the edit is routed incrementally and
repaired on extracted wires with release 1.0's margins (3 ps setup, 8 ps
hold), and release 1.0's finish and view scripts write the fill, GDS and views.
Sign-off proves the layout against that netlist (equiv) and against the
patched RTL (rtl). ``runs/eco-1.rst`` follows the rounds that led here.

Size targets
~~~~~~~~~~~~

The patch itself is 72 registers and clock gates and about 220 gates. Its
repair and the new branch add about 200 buffers and delay cells (the floor
stage's fan-out into the multiply, the hold of the one-cell hops and the
branch), and the router changes the nets of every moved pin and of some
neighbours it pushes. The ECO's targets leave a third or more above that:
600 cells added and 1,500 nets rerouted at the partition (1.6% and 3.9% of
its cells and nets), and 50 and 200 at the top, whose ECO is three gates.
The closure run final-3 gave 454 cells and 989 nets at the partition, and 4
cells and 21 nets at the top (``runs/final-3.rst``).

Release 1.2 ECO
---------------

Release 1.2 lowers the block's power on the sustained workload and changes
nothing that software or the top can see: function, pins, outline, latency,
registers and every target of release 1.1 stay. It is built as an ECO on the
routed databases of release 1.1 at both levels, which make rebuilds from
release 1.0's frozen sources and 1.1's patches. The RTL change is the patch
``eco/sram_clock_gates.patch``, which ``make power-sources`` applies after
release 1.1's patches to a copy of its own, so that release 1.1 still builds
from its own patches alone. The ``ID`` registers keep revision 1.

Where the power is
~~~~~~~~~~~~~~~~~~

In final-3 the partition draws 40.01 mW on the workload. The seven SRAMs take
29.15 mW of it: 7.5 mW of analysis power and 21.65 mW from their views, of
which 20.7 mW is clock-pin energy. The views charge 1.345 pJ on every clock
edge whether the macro is enabled or not, and every SRAM clock pin takes the
ungated ``clk``. The standard cells draw 10.86 mW, of which leakage is 0.07
mW at the typical corner where power is measured. ``runs/power-1.rst`` gives
the breakdown by class, SRAM and module, and the enable counts of the
workload (63,379 cycles):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - enabled in
     - expected saving, each
   * - ``u_forward_transpose`` and ``u_inverse_transpose`` buffers (4)
     - 41.2% of the cycles
     - 1.74 mW
   * - ``u_ola`` banks (2)
     - 9.7% and 7.7%
     - 2.67 and 2.73 mW
   * - ``u_control.u_profile``
     - 23.3%
     - 2.27 mW

The workload spends about half its cycles loading configuration, when the
transposes are idle. While tiles stream, the transposes are enabled in 92% of
the cycles, so most of their saving belongs to this workload. Every power
figure rests on typical-only SRAM views and is an estimate.

The gates
~~~~~~~~~

Each SRAM wrapper clocks its macro through ``sdn_clock_gate``, enabled by the
macro's ``ce`` and with ``scan_en`` as test enable, like the other gates of
the partition. The SRAM models hold their read data while disabled, so no
output changes in any cycle, and in shift the gates are open. The wrappers
gain a ``test_enable`` input, and ``u_control`` gains ``scan_en`` to feed the
profile table's gate.

In release 1.1 each SRAM clock pin is driven by a buffer of its own
(``clkbuf_sram_*``), hung on a leaf net of the register tree 21 to 114 um
from the leaf buffer. The gate takes that buffer's place on the same leaf net,
so the register tree keeps its loads. A gate is slower than the buffer it
replaces, and its delay grows more from the fast to the slow corner, so the
ECO uses the fastest gate, ICGx5 in SLVT, and places each one part of the way
from the leaf buffer to the old site, where the SRAM's clock arrival comes
nearest release 1.1's at both corners (``eco/power_gates.txt``). Tapping
higher in the tree met the arrival within 3.5 ps but delayed two subtrees of
registers by up to 29.6 ps and took hold under the margin below
(``runs/eco-2.rst``).

The plan asks for each SRAM clock arrival to stay within 5 ps of release
1.1's at both corners, so that the SRAM read paths, the read into the
overlap-add sum and the hold at the SRAM inputs keep their margins. Five SRAMs
meet it. The two forward transpose buffers, 114 and 97 um from their leaf
buffer, arrive 5.6 and 5.0 ps later at the slow corner and 8.4 and 7.7 ps
later at the fast one. Their paths keep positive slack (hold into them +22.3
and +27.3 ps with the router's extraction, against +30.6 and +35.0 ps in
1.1), and the miss stands in ``signoff/pending``.

Recovery
~~~~~~~~

After the gates, the router's power recovery may downsize cells off the clock
network, without threshold swaps, which at the typical corner would save
under 0.1 mW. The cells it may touch draw about 0.56 mW above their smallest
drive. In eco-2 the recovery at a 5 ps margin was taken back by the router,
since it cost slack, and at a 0 ps margin it resized 157 cells for 8 ps of
the partition's worst setup slack. The stage stays in the flow
(``POWER_RECOVER=1``) and is left out of release 1.2.

Margins
~~~~~~~

Flat timing reads paths inside a partition up to 8.5 ps worse than the
partition's own sign-off, and hold inside a block 4 to 6 ps worse. The
partition therefore keeps at least 10 ps of setup and 8 ps of hold slack at
its own sign-off. Setup and hold are repaired on the touched nets only, on
extracted wires after detailed routing, with margins of 10 and 8 ps, and
flat timing at all four placements is run before a round is kept.

What changes at each level
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - changed
     - unchanged
   * - ``sdn_plane``
     - seven clock gates, in the places of the seven SRAM clock buffers, and
       the wires of the nets they touch (taps, ``ce``, ``scan_en``, SRAM
       clocks)
     - pins, pin order and outline, registers and scan order, the register
       clock tree's cells, and the place of every other cell
   * - ``sdn_top``
     - its GDS, merged with the 1.2 partition, and the partition's timing
       views and power that it is judged with
     - every cell and wire, pins and outline

The partition's abstract equals release 1.1's byte for byte. Its timing views
are written again, each corner in a session of its own. The top's power takes
each partition's power from the 1.2 partition's own sign-off run.

Size and power targets
~~~~~~~~~~~~~~~~~~~~~~

The power targets are the ECO's own: the partition at most 37.0 mW on the
workload, 7.5% below release 1.1, and the whole block at most 151.7 mW, the
top's own 3.60 mW and four partitions of 37.0 mW with 0.1 mW for rounding.
The size goals allow for the seven gates and seven removed buffers, with room
for hold and setup repair on the touched nets: at most 40 cells added, 10
removed, 20 resized and 150 nets rerouted at the partition, and no cell
change at the top.

The closure run final-4 gave 25.30 mW at the partition and 104.8 mW for the
block, 7 cells added, 7 removed, none resized and 27 nets rerouted at the
partition, and no change at the top (``runs/final-4.rst``).

Release 1.3: the 1200 MHz grade
-------------------------------

Release 1.3 is a second speed grade of release 1.2: the same RTL, bench,
registers, pins, latency and workload, built again from synthesis at both
levels with ``clk`` at 833 ps (1200 MHz), with release 1.2's outlines, pins,
partition placements and orientations and power grid, so that it drops into
the SoC in place of release 1.2. Release 1.2 stays the 1100 MHz part, and
releases 1.0, 1.1 and 1.2 keep their configurations and are rebuilt and
checked against their recorded content by ``make signoff``. The grade is
built by ``flow/grade.mk`` into ``build/grade`` and signed off with
``signoff/sdn_plane-1200.toml`` and ``signoff/sdn_top-1200.toml``, which take
the locked limits of the grade's name.

What stays
~~~~~~~~~~

The ring clock (5.0 ns, asynchronous), scan shift (10 ns), uncertainty (27 ps
setup, 8 ps hold), 5% OCV, setup at the slow corner and hold at the fast one,
the block's port budgets in ps (input 320 ps, output 455 ps, ring 2.25 ns each
way), the SLVT cap of 28% at each level, the static drop split (1.0% in a
partition, 1.5% in the top), the latency of 5 and 6 cycles at all four
partitions, full scan, the routing layers, the clock check's limits and every
own check are release 1.2's. The flow scripts are release 1.0's: the
partition's clock tree script takes each SRAM's clock gate, which release
1.2's RTL adds, off the tree in the SRAM's place (below), and the finish
scripts may start from the ECO stage's database. Neither changes release
1.0's layouts (``make release-1.0-check``).

Constraints
~~~~~~~~~~~

The grade has its own SDC files for both levels and both modes,
``constraints/sdn_plane-1200.*.sdc`` and ``constraints/sdn_top-1200.*.sdc``,
beside release 1.0's, which are frozen. They differ from release 1.0's only
in the period of ``clk``, the bound of the crossings and resets (one ``clk``
period, 833 ps) and the partition's port budgets below. Every exception keeps
its reason.

The partition's budgets follow review finding S-3. Its pin registers sit one
register behind each pin and gain nothing from synthesis, placement or
repair, so the partition keeps the time behind each pin that release 1.0 gave
it, and the top's share shrinks by the whole 76 ps:

.. list-table::
   :header-rows: 1

   * - pins
     - behind the pin, inside the partition
     - the top's share (input and output delay of the partition's SDC)
   * - link, credit, reset and ``clk`` scan pins
     - 909 - 600 - 27 = 282 ps
     - 833 - 282 - 27 = 524 ps
   * - ``scan_en``
     - 909 - 400 - 27 = 482 ps
     - 833 - 482 - 27 = 324 ps
   * - ring pins and ``scan_in[7]``, ``scan_out[7]``
     - on ``ring_clk``, unchanged
     - 3.95 ns, unchanged

``scan_en`` reaches some 6,000 scan flops of both clocks behind its pin. At
the 400 ps of release 1.0 its tree missed the ``ring_clk`` registers by up to
63 ps in the grade's first trial, and the flow's repairs spent themselves on
it (``runs/grade-1.rst``). Sign-off holds ``scan_en`` at a constant in the
functional mode, so this budget binds the flow alone; the shift mode times
the scan paths at 10 ns. In final-4 the top used at most about 315 ps of the
link budgets, within the 524 ps it now has; flat timing at all four
placements times every path across a partition edge whole.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's trial (``runs/grade-1.rst``) synthesized and placed the partition
at 833 ps and reported the worst slack of each class of paths before the first
layout of record. The levers, in the order the plan gives them:

- Synthesis at the grade's period with the longer search
  (``GRADE_SYN_EFFORT=high``) and a leakage price of 0.1 in place of 0.4, so
  that SLVT serves the late paths. The synthesized partition has 30,107 cells,
  9.4% of them SLVT, and 45 um2 less cell area than release 1.0's at 909 ps.
- Placement and repair as in release 1.0. More setup margin in the repairs
  made the worst class worse and was not kept.
- An ECO stage on the routed database of each level (``eco/grade_eco.tcl``):
  every cell on a path with less setup slack than the stage's aim (10 ps at
  both levels) takes its SLVT twin, which has the same footprint and pins, so
  that no wire moves, and a swap is kept only where hold stays at or above its
  floor (8 ps in the partition, 5 ps in the top). At the top it mends the
  paths from ``in_data`` into the frame unit and the configuration's clock
  gate, whose input buffers the repair does not resize.

No class needed a pipeline register, so the grade has no RTL patch and no
count of cycles changes.

SRAM clocks
~~~~~~~~~~~

Release 1.2's RTL clocks each SRAM through a clock gate of its own. For the
grade, each gated SRAM stays behind its own gate. The tree script gives the
gate the ICGx5 SLVT cell that release 1.2's ECO chose and moves it to the
SRAM's clock pin, and the tree builder balances it as a gated branch. The
RTL's ICGx1 left the gate's output slew at 412 ps against the 320 ps limit.
Release 1.0's tree script takes the SRAM clock pins off the clock net before
the tree is built and hangs each on the register tree by a buffer of its own
(``clkbuf_sram_*``), fed from further up the tree while the SRAM comes more
than 20 ps after the registers' mean arrival. In the grade that loop serves
only ungated SRAM clock pins and climbs at most four levels.

Area
~~~~

The outline is release 1.2's, and the project's utilization check allows at
most 56% of the frozen core, about 75 um2 of cell area above release 1.2's
55.5% (review finding S-2). The grade's synthesized partition is smaller than
release 1.0's, and its final layout ends below release 1.2 (``runs/final-5.rst``).

Power
~~~~~

The goals of review finding S-4: the partition at most 28.0 mW on the
workload at the typical corner, 16.83 mW of dynamic power scaled by 12/11, the
0.97 mW of leakage and the requirements' 7.5 mW of analysis SRAM power, with
an allowance for SLVT and upsizing; and the block at most 116.3 mW, four
partitions at 28.0 mW, the top's own 3.93 mW and 0.37 mW for its new
synthesis. The top takes each partition's power from the partition's own
sign-off run. Every power figure rests on typical-only SRAM views and is an
estimate.

Release 1.4: spare cells for metal-only changes
-----------------------------------------------

Release 1.4 is a new base of the 1200 MHz grade that a later functional fix
can change in its metal and via layers alone. It is release 1.3 with spare
groups spread over both levels and with the revision field of both ``ID``
registers driven by tie cells. Function, registers, pins, latency, workload,
outlines, the partition's four placements and orientations, the power grid and
every limit and margin of release 1.3 stay as they are, and the ``ID``
registers keep revision 1. It is built by ``flow/spare.mk`` into
``build/spare`` with release 1.3's flow and settings, and signed off with
``signoff/sdn_plane-spare.toml`` and ``signoff/sdn_top-spare.toml``, which take
the locked limits of those names.

Revision cells
~~~~~~~~~~~~~~

``eco/revision.patch`` is applied after release 1.1's and release 1.2's
patches. It adds ``sdn_revision``, which holds a ``TIEHIx1_ASAP7_75t_R`` and a
``TIELOx1_ASAP7_75t_R`` cell for each of the four bits and connects one of
them to the ``ID`` read mux, and instantiates it in the partition's and the
top's ring registers (``u_ring/u_revision``). Both cells of a bit are kept
through synthesis, and the flow puts the unused one beside the used one after
global placement. Turning a bit is a change of the wire between the read mux
and one of the two cells, so no cell is added. The eight cells of each level
are not spares and carry no spare prefix.

The spare group
~~~~~~~~~~~~~~~

A group holds the cells that the project's own ECOs needed, at the smallest
drive that the flow allows (``flow/spare_cells.txt``). All are RVT cells.

.. list-table::
   :header-rows: 1

   * - cells
     - kit cell
     - sites
     - area (um2)
   * - tie for every input of the group
     - ``TIELOx1``
     - 3
     - 0.044
   * - two 2-input NAND gates
     - ``NAND2x1``
     - 2 x 6
     - 0.175
   * - two 2-input NOR gates
     - ``NOR2x1``
     - 2 x 6
     - 0.175
   * - two inverters
     - ``INVx1``
     - 2 x 3
     - 0.087
   * - AND-OR
     - ``AO21x1``
     - 6
     - 0.087
   * - OR-AND
     - ``OA21x2`` (the kit has no x1)
     - 7
     - 0.102
   * - exclusive OR
     - ``XOR2x2`` (narrower than ``XOR2x1``)
     - 11
     - 0.160
   * - 2-input multiplexer
     - ``AO22x1`` with a spare inverter on the select (the kit has no
       multiplexer cell)
     - 9
     - 0.131
   * - buffers
     - ``BUFx2``, ``BUFx4``
     - 5, 7
     - 0.073, 0.102
   * - clock gate
     - ``ICGx1``
     - 18
     - 0.262
   * - two scan flip-flops
     - ``SDFHx1``
     - 2 x 25
     - 0.729
   * - group, 16 cells
     -
     - 146
     - 2.129

A site is 0.054 um by one 0.27 um row. The group is placed as one block of
two rows, about 4 um wide.

Every stage behind the input buffer runs on a gated clock, and both earlier
ECOs added clock gates (release 1.1 a stage of 49 flip-flops behind a gate of
its own, release 1.2 seven gates), so a spare flip-flop is usable only behind
a gate of its own (review finding M-3). The group's clock gate takes ``clk``
in the base, with its enable and test enable tied low, and drives the group's
two flip-flops. The flip-flops therefore get no edge and draw no clock power,
and the gate is a sink of the ``clk`` tree like every other gate. A fix wires
the gate's enable to the stage's enable and the flip-flops' data, and the tree
does not change. A metal-only fix is limited to the flip-flops of the groups
within reach of the logic it changes, two for each group.

Every other input of the group is tied to the group's own tie cell, and every
output is open. The tied flip-flops keep ``SE`` low, so a flip-flop in a chain
would break shift, and plain flip-flops would fail the floorplan check's rule
that every flip-flop has scan (review finding M-1). Spare instances therefore
carry the reserved prefix ``spare_`` (``spare_<group>_<cell>``, the cell's
name from the list above), the scan stitch skips every instance with that
prefix, and the floorplan check counts spare flip-flops apart from the chains
against two for each planned group.

Why this mix and count
~~~~~~~~~~~~~~~~~~~~~~

The mix follows the project's own ECOs. Release 1.1's patch was 72
registers and clock gates and about 220 gates in one stage, and its top ECO
three gates. Release 1.2 added seven clock gates. A change of release 1.1's
size is beyond any spare set and needs new base layers. A metal-only fix is a
few gates, a clock gate and a register or two in one place, which one group
holds, and the count of groups is set by reach rather than by volume: a fix
can use the groups within about 20 um of the logic it changes without a long
wire that breaks the cycle.

The partition's standard-cell area outside the SRAMs and the pin channels is
about 10,800 um2. At one group for every 400 um2 (a 20 um grid) that gives
about 27 groups, and a blind grid loses a third of its points to the SRAMs and
the channels and leaves the strips between facing transposes far from any
group (review finding M-2). The groups are therefore placed by legal region:

- Three groups along each strip between facing SRAMs, at a sixth, a half
  and five sixths of its height: the two strips between the facing transposes
  (x 15.0 to 25.0 um) and the strip between the overlap-add banks (x 62.8 to
  76.7 um), nine groups.
- A staggered grid of 22 um over the rest of the core. A point on an SRAM,
  its halo or a pin channel moves to the nearest open place within 10 um, and
  is dropped where that comes within 12.1 um of another group, 26 groups.

That gives 35 groups, fixed before global placement (``flow/spare_plane.tcl``),
so that the placer and the tree work around them. The four copies of the
partition are one design, so every copy has the same groups in mirrored
places. The largest Manhattan distance from a standard cell's centre to the
centre of its nearest group, taken from the trial's layout by the spare
check, is 18.55 um (an inverter near the south edge, east of the overlap-add
banks), and the partition's bound is 18.6 um.

The top fences only the lane stations, and its other units are placed freely
(review finding M-4), so its groups are made after global placement at the
cell centroid of each unit, found by hierarchy name (``flow/spare_top.tcl``).
A unit whose cells lie more than 20 um from their centroid on average gets
two groups, at the centroids of its two halves. That gives 16 groups: one each
at the configuration, scale and ring units, two each at the frame unit, the
reassembly unit and each of the four lanes, and one on the input side. The
groups are legalized next to their points, fixed, and the flow's detailed
placement places the rest around them. The largest distance from a standard
cell to its nearest group is 127.9 um, to the repeaters in the port band on
the north edge, which belong to no unit. Leaving out buffers and inverters it
is 44.6 um. The top's bound is 128.0 um, and a fix in the port band needs new
base layers.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - spare flip-flops
     - spare area (um2)
     - distance bound (um)
   * - ``sdn_plane``
     - 35
     - 560
     - 70
     - 74.5
     - 18.6
   * - ``sdn_top``
     - 16
     - 256
     - 32
     - 34.1
     - 128.0

``make spare-check`` reports the count of each kind and the distance at both
levels against this table.

Area, timing and power
~~~~~~~~~~~~~~~~~~~~~~

The partition's 35 groups take 74.5 um2 of its core of 15,105 um2, 0.49%. The
project's utilization check, which counts cells, SRAMs and taps over the frozen
core, read 55.1% in release 1.3 (final-5), so release 1.4 reads about 55.6%,
inside its 56%. The trial (``runs/spare-1.rst``) read 55.6% (8,406 of 15,105
um2) on its layout.

The groups take sites from the placer, so the trial repeated release 1.3's
class report at placement before the first full layout. The tied cells make
no timed path, because sign-off skips constant pins, and the flip-flops get no
edge. Every margin of release 1.3 must hold at sign-off: at least 10 ps of
setup and 8 ps of hold in the partition.

A spare cell behind tied inputs and a closed clock gate adds leakage, and each
gate's clock pin adds a little clock power. Both are well under 0.1 mW a
partition, so the power goals of release 1.3 hold: at most 28.0 mW a
partition and 116.3 mW for the block on the workload.

Sign-off
~~~~~~~~

``signoff/sdn_plane-spare.toml`` and ``signoff/sdn_top-spare.toml`` include
the locked limits of their names, which are release 1.3's with ``clk`` at
0.833 ns. Their design files equal release 1.3's but for the RTL folder
(``build/spare/src``), the revision module and the bench cases for the six
mutants that survived in releases 1.1 to 1.3. The spare cells' tied inputs
and open outputs raise no structure fault (sign-off's structure check passed
on the trial's layouts with none listed), so the configurations list no
structure allowance. The content checksums of release 1.3's routed DEF and
GDS at both levels are recorded from final-5's build in
``eco/release-1.3.sha256``, and ``make release-1.3-check`` compares every
rebuild of release 1.3 with them, as for the earlier releases.

Release 1.5: the load-mode fix in metal only
--------------------------------------------

Release 1.5 removes release 1.0's load-mode erratum for broadcast writes and
raises the revision of both ``ID`` registers to 2 (top 0x5D4E20, partition
0x5D5020 + ``part_id``). It is a change of metal and via layers alone on
release 1.4's final routed layouts of both levels: no cell is added, removed,
moved or resized, and the fill stays. Everything else is release 1.4's. It is
built by ``flow/metal.mk`` into ``build/metal`` and signed off with
``signoff/sdn_plane-metal.toml`` and ``signoff/sdn_top-metal.toml``.

The fault and the fix
~~~~~~~~~~~~~~~~~~~~~

A broadcast ``LOAD`` = 1 written while the input flows reaches the partitions
one ring cycle apart, and a tile boundary inside that spread splits them.
Only the top knows whether its input is stopped, so the fix is at station 0:

* Station 0, once armed, sets the refused bit [3] of the header of every
  station-7 write that passes it, unless ``CONTROL`` reads 0 and ``FETCHED``
  [1] is 1. Like the refusal of a busy station, it waits for the station to
  be armed, so that a data byte is never taken for a header.
* A ``COMMIT`` or a ``FETCH`` at station 0 clears ``FETCHED`` [1] as the
  crossing takes it, so only a fetch completed after it can set the bit again
  (review finding L-2).
* A partition station takes no write whose header arrives refused, and
  forwards the header unchanged.

Both ring registers exist in release 1.4, so the fix adds no register and no
crossing. The RTL change is ``eco/metal.patch``, applied after release 1.4's
patches.

Logic at each level
~~~~~~~~~~~~~~~~~~~

The edits are found by query on release 1.4's database from the registers,
ports and revision cells named below, with the master of each cell on the way
checked (``eco/metal_edits.tcl``). Each level takes its gates from the spare
group nearest the logic that has every cell it needs.

.. list-table::
   :header-rows: 1

   * - level
     - spare cell (group)
     - function
     - inputs and load
   * - partition
     - ``NOR2x1`` (g14, 11.0 um from the address gate)
     - write bit and not refused
     - inverse of ``ring_in_data[4]`` and buffered ``ring_in_data[3]``; drives
       the write-bit input of ``write_accepted``'s address gate in place of
       the buffered ``ring_in_data[4]``
   * - top
     - ``NAND2x1`` (ring0)
     - ``!(d7 d6)``
     - buffered ``ring_in_data[7]`` and ``[6]``
   * - top
     - ``NAND2x1`` (ring0)
     - ``!(d5 d4)``
     - buffered ``ring_in_data[5]`` and ``[4]``
   * - top
     - ``NOR2x1`` and ``INVx1`` (ring0)
     - ``!(armed d5 d4)``
     - the inverse of the station's armed flag, so that a data byte read as
       a header after a ring reset inside a packet is never marked
   * - top
     - ``AO22x1`` (ring0)
     - ``!(armed d5 d4) | (FETCHED[1] & !CONTROL)``
     - both inputs of the second term tied together
   * - top
     - ``OA21x2`` (ring0, 6.5 um from the header gate)
     - ``!refuse & !(broadcast & held)``
     - drives the header bit's AND-OR gate in place of ``!refuse``
   * - top
     - ``INVx1`` and ``NOR2x1`` (ring0)
     - ``FETCHED[1]`` next value and not start
     - the start that the crossing takes; drives ``FETCHED[1]``'s D pin

The revision bits 0 and 1 turn at both levels: the read mux's input moves from
the tie-high to the tie-low cell of bit 0, and from the tie-low to the
tie-high cell of bit 1. The partition uses 1 of group g14's 16 cells, and the
top 8 of group ring0's 16. No flip-flop or clock gate of a group is used, and
the other 34 partition groups and 15 top groups stay whole for the next fix.

Wires and layers
~~~~~~~~~~~~~~~~

The allowed layers are M1 to M3 and their vias (V1, V2) at both levels, the
only layers that the ``[frozen]`` tables list. Every spare and station pin is
on M1 or M2, and the groups lie within 11 um of the logic they serve.

* A net that gains a load keeps its wires. The router is given a scratch net
  of the new pin and the nearest old pin reached by a via (the driver's output
  where it lies within 20 um) and routes only that branch, on M2 and M3, while
  every other wire of the level is held as fixed wiring.
* A net that loses a pin loses the via on that pin. Where no second-layer wire
  passes that via, the second-layer patch and the V2 via above it go too, so
  that the new net can reach the pin. A net left with no load (the revision
  bits' old tie nets) loses its whole wire, which lies on M1 to M3.
* New nets are routed whole on M2 and M3.

``eco/metal_splice.py`` joins the branches to release 1.4's DEF, and the
result is read back, checked by the router's own rules and for antennas,
extracted, timed and streamed. The partition's views are written from it, and
the top's change is timed with them.

Timing and power
~~~~~~~~~~~~~~~~

The changed paths are ring-domain paths with a 5.0 ns period: the ring input
ports through station 0's header logic (2.25 ns budget at the top, 3.95 ns in
the partition) and the clear of ``FETCHED`` [1]. Power changes by a few
gates on the ring clock, against goals of 28.0 and 116.3 mW.

Release 1.6: station 0's crossing after a ring reset
----------------------------------------------------

Release 1.6 mends the top's configuration unit so that a commit withdrawn by a
ring reset leaves no completion behind. It is a change of metal and via
layers alone on release 1.5's routed top, with one spare cell. The partition,
its layout and its views are release 1.5's, and the ``ID`` registers keep
revision 2. It is built by ``flow/fix.mk`` into ``build/fix`` and signed off
with ``signoff/sdn_plane-fix.toml``, which takes release 1.5's partition with
release 1.6's sources and bench, and ``signoff/sdn_top-fix.toml``. The
partition's layout is release 1.5's file itself, which ``make
release-1.5-check`` holds to its recorded content, so its configuration has no
frozen table.

The fault and the fix
~~~~~~~~~~~~~~~~~~~~~

The commit's done was the activation of the pending copy, one cycle late,
whether or not a commit stood. A ring reset withdraws a commit that waits in
the pending copy, and its activation then answered whatever crossing stood in
that cycle. The crossing also registers its reply in that edge, so a
``FETCH`` took the previous capture while its ``[0]`` cleared the bit just
captured, and a ``COMMIT`` ended with its values still pending.

The done now also takes ``commit_seen``, which is set while a taken commit
request stands and falls one cycle after the request. A new request reaches
the ``clk`` side at least eight ring cycles after a withdrawal, so the done
answers only the commit that filled the pending copy. A commit taken while a
withdrawn one waits replaces it in the pending copy, as before. The other
crossings were read for the same fault: the top's fetch and the partition's
commands are done one or two cycles after they are taken, while their request
stands, so none can meet a later request. The RTL change is
``eco/fix.patch``, applied after release 1.5's patches.

Logic, wires and layers
~~~~~~~~~~~~~~~~~~~~~~~

The done's next state is an ``AND3x1`` whose input B comes from an inverter.
A ``NOR2x1`` of spare group scale0, 6.4 um from the gate, takes that
inverter's input and ``commit_seen``'s inverted output, and drives input B in
place of the inverter (``eco/fix_edits.tcl``). The other 15 cells of scale0
and 14 more top groups stay whole. Release 1.5's ECO stage routes the two
branches and the new net on M2 and M3, with the same rules for held wires,
cut pins and the splice. The ``[frozen]`` table of the top keeps the base
layers, V3 and M4 to M9 of release 1.5's top.

The changed path is a ``clk`` path inside the configuration unit with more
than 500 ps of slack in the ECO stage's own timing, and power changes by one
gate.
