Orthosie-SDN interface
======================

Orthosie-SDN takes merged Bayer tiles from the merge engine, filters each color
plane with a 16x16 Wiener filter in the frequency domain, and returns finished
quads to the demosaic stage. This page gives what you see at the ports of
``sdn_top`` and ``sdn_plane`` and at the configuration ring, and the number
formats that the reference model and the RTL share bit for bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``clk``
     - main clock, 0.909 ns (1.1 GHz); 0.833 ns (1.2 GHz) in the 1200 MHz grade,
       release 1.3
   * - ``ring_clk``
     - configuration ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - main reset, active low, asynchronous assertion
   * - ``ring_rst_n``
     - ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - scan shift enable; also opens every clock gate
   * - ``scan_mode``
     - held high throughout scan test; holds both synchronized resets inactive

Each reset is synchronized in the top by two flip-flops that assert at once and
release on the second clock edge. The synchronized main reset reaches the top's
own logic through two pipeline stages and each partition through three, the
third being the register at the partition's pin. The partitions therefore
leave reset one ``clk`` edge after the top's logic, at the fifth rising edge
after ``rst_n`` rises instead of the fourth. The synchronized ring reset
reaches station 0 with no stage and each partition's station through its pin
register.

A reset of one domain alone resets that domain's logic and nothing else:

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n`` low
     - every ``clk`` register: tile framing (the top then discards until a stripe
       start), credits (back to 16), reassembly buffers, partition pipelines,
       overlap-add state, load mode, the pending and active configuration (back
       to reset values), sticky status bits of the ``clk`` domain, and in
       release 1.1 ``GAIN_FLOOR`` (back to 0)
     - ring registers, the held copy, the profile SRAM contents
   * - ``ring_rst_n`` low
     - every ``ring_clk`` register but the forwarding registers: the stations'
       byte count, packet state and arming, ring registers (back to reset
       values), the held copy, a handshake in progress (its side in the ring
       domain)
     - the active and pending configuration, load mode, the profile SRAM
       contents, ``GAIN_FLOOR`` (release 1.1), the bytes on the ring (they
       move on unchanged)

A reset may be as short as one cycle of its clock. While ``rst_n`` is low,
``in_ready`` and ``out_valid`` are low. ``ring_out_valid`` is low while
``ring_rst_n`` is low and until the ring synchronizer releases, on the second
rising edge of ``ring_clk`` after ``ring_rst_n`` rises. Every station takes its
first byte on the third edge. The ring has no flow control, so the control hub
must keep ``ring_in_valid`` low while ``ring_rst_n`` is low and until that third
edge. The ring itself does not stop in a ring reset. The stations forward every
byte unchanged, so the reset puts no gap into the stream, and each station
leaves reset armed or unarmed as described under Configuration ring.

A ring reset during a crossing withdraws a request that the ``clk`` side has
not taken yet; a commit already in the pending copy still becomes active,
unless a commit sent after the reset reaches the ``clk`` side before that
boundary, which replaces it. The next crossing write after the ring reset is
accepted. A main reset during a
crossing leaves the ring's request standing, and the ``clk`` side executes it
after the reset, so a commit then lands on the reset configuration.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``clk``
     - input handshake; a quad is transferred on a rising edge where both are
       high, and an offered quad stays on ``in_data`` until it is taken
   * - ``in_data[69:0]``
     - in
     - ``clk``
     - ``[16k+15:16k]`` sample of lane k (k = 0 to 3), ``[67:64]`` effective frame
       count, ``[68]`` tile start, ``[69]`` stripe start
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``clk``
     - output handshake; a quad is transferred on a rising edge where both are
       high, and ``out_valid`` and ``out_data`` hold until it is taken
   * - ``out_data[63:0]``
     - out
     - ``clk``
     - ``[16k+15:16k]`` finished sample of lane k
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - ring bytes from the control hub
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - ring bytes back to the control hub
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     -
     - clocks and resets
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan controls
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     -
     - scan chains: ``[8p+7:8p]`` are the eight chains of partition p (nw 0, ne 1,
       sw 2, se 3), ``[35:32]`` the top's own four (32 to 34 on ``clk``, 35 on
       ``ring_clk``)

Lane k of the quad is color plane k and is filtered by the partition of
``part_id`` k: ``u_plane_nw`` (0), ``u_plane_ne`` (1), ``u_plane_sw`` (2) and
``u_plane_se`` (3).

Partition ports
---------------

Every partition port is on the partition's inner edge. All ``clk`` ports are
registered inside the partition, on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``in_valid``, ``in_sample[15:0]``, ``in_tile_start``, ``in_stripe_start``
     - in
     - one sample of the plane a cycle, with the markers regenerated by the top
   * - ``in_credit``
     - out
     - one pulse for each input buffer entry freed
   * - ``scale_valid``, ``scale_value[15:0]``
     - in
     - noise scale of each tile, once a tile, in tile order
   * - ``out_valid``, ``out_sample[15:0]``
     - out
     - finished samples, at most one a cycle, only against credit
   * - ``out_credit``
     - in
     - one pulse for each reassembly buffer entry freed at the top
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ring bytes from the previous station
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ring bytes to the next station
   * - ``part_id[1:0]``
     - in
     - station number, tied at the top
   * - ``clk``, ``ring_clk``
     - in
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - synchronous resets, already synchronized by the top
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan: chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

No ready signal crosses the spine. The top holds a credit counter for each
partition, 16 after reset, decremented for every sample sent and incremented
for every ``in_credit`` pulse. The partition holds an output credit counter, 16
after reset, decremented for every ``out_valid`` and incremented for every
``out_credit`` pulse. A partition never sends with a zero counter, and the top
never sends a quad unless all four counters are nonzero.

Latency
-------

Latency is counted in rising edges of ``clk`` from the edge at which one side
samples a transfer to the edge at which the other side samples it, which is
the number of top-level registers on the path.

.. list-table::
   :header-rows: 1

   * - path
     - edges
     - registers in the top
   * - input port to every partition's input pins
     - 5, equal for all four
     - input register and four stations
   * - a partition's output pins to ``out_data``
     - 6, equal for all four, when the other three lanes of the quad are
       already buffered and ``out_ready`` is high
     - four stations, the reassembly entry and the output register
   * - ``scale_*``, ``in_credit`` and ``out_credit``
     - four stations each
     -

Between two stations there is only a hold multiplexer and repeaters. The one
exception to the fixed input latency is a quad that showed a marker error: it
is replayed after the zero quads that complete the broken tile row.

``in_ready`` rises at the fifth rising edge of ``clk`` after ``rst_n`` rises,
and a waiting quad is taken at the sixth. After a ring reset the bytes reach
the first partition's station one ``ring_clk`` edge after the top's station,
and the others later still.

Image geometry
--------------

A stripe is 256 Bayer pixels wide, 128 columns of each plane. Tiles are 16x16
samples of each plane and start every 8 rows and 8 columns. Tile c of a tile
row (c = 0 to 16) starts at column 8c - 8, and tile row t of a stripe (t = 0, 1,
...) starts at row 8t - 8. The merge engine supplies the padding outside the
image. A stripe of T tile rows gives T - 1 finished bands of 8 rows.

Each tile is sent as 256 quads in raster order: row y = 0 to 15, and inside a
row column x = 0 to 15. The first quad of each tile has the tile start marker,
and the first quad of tile 0 of tile row 0 also has the stripe start marker.
Quad q of a tile (q = 0 to 255) is row q / 16, column q mod 16.

The top counts 256 quads a tile and 17 tiles a tile row. A quad's markers are
checked against that count:

.. list-table::
   :header-rows: 1

   * - position
     - tile start
     - stripe start
   * - quad 0 of tile 0 of a tile row
     - 1
     - 0 or 1 (1 begins a new stripe)
   * - quad 0 of tiles 1 to 16
     - 1
     - 0
   * - any other quad
     - 0
     - 0

While the top searches for a stripe start, it accepts and discards every quad
without a stripe start, and the first quad with both markers set begins
stripe row 0 of a new stripe. It searches after a main reset and after a marker
error.

On a marker error the top sets the sticky ``marker_error`` status bit. If it
has already forwarded part of a tile row, it completes that tile row by sending
zero quads (samples 0, frame count 0) to the partitions, and the scales of the
tiles that it completes, with ``in_ready`` low. The quad that showed the error
is then taken as the first quad of the search, so that a stripe start one quad
early or late begins the new stripe. The held quad is replayed only while the
active enable is 1. The partitions therefore always receive
whole tile rows, and the output stays in whole bands. The scale of the broken
tile uses the strengths captured at its start and the frame counts of its
forwarded quads, with zero for the rest. While searching, a quad with a stripe
start but no tile start is discarded.

Filter
------

Each partition processes the tiles of its plane in order. For each tile, with
samples ``s[y][x]`` (16-bit unsigned):

1. Analysis window: ``v = (s * c2[y][x] + 2**(32-W)) >> (33-W)``.
2. Row FFT of each row y, forward, giving 16 bins in bit-reversed order.
3. Column FFT of each column position p, forward, with y in natural order,
   giving 16 bins in bit-reversed order.
4. Wiener gain on each bin.
5. Inverse column FFT of each column position p, bit-reversed in, y out in
   natural order.
6. Inverse row FFT of each row y, bit-reversed in, x out in natural order, real
   part only (``r``).
7. Synthesis window and clamp: ``o = (r * c2[y][x]) >> (W-1)`` (rounded down,
   arithmetic), then ``o = min(max(o, 0), lim[y][x])``.
8. Overlap-add of ``o`` into the block that the sample falls in.

``W`` is ``FFT_WIDTH``, the FFT's word length (15 to 17), and every release is
built with W = 15. ``>>`` is an
arithmetic shift that rounds toward minus infinity. ``sat`` limits a value to
the signed W-bit range ``[-2**(W-1), 2**(W-1)-1]``.

Window tables
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - table
     - definition
   * - ``w1[n]``, n = 0 to 15
     - ``round(65536 * sin(pi * (n + 0.5) / 16))``
   * - ``c2[y][x]``
     - ``(w1[x] * w1[y] + 32768) >> 16``
   * - ``lim[y][x]``
     - ``(65535 * c2[y][x] * c2[y][x]) >> 32``

For n = 0 to 7, ``w1`` is 6424, 19024, 30893, 41576, 50660, 57798, 62714 and
65220, and ``w1[15-n] = w1[n]``.

Forward FFT (decimation in frequency)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward FFT is a radix-2-squared single-path delay feedback pipeline. Its
arithmetic is that of the following four stages on a frame ``a[0..15]`` of
complex W-bit values, in natural order. Each halving is
``h(u) = sat((u + 1) >> 1)`` on each part. Only a difference of the two extreme
values reaches the saturation, which no windowed tile can produce.

- Stage 1, distance 8: for n = 0 to 7, ``a[n], a[n+8] = h(a[n] + a[n+8]),
  h(a[n] - a[n+8])``. Then ``a[n] = -j * a[n]`` for n = 12 to 15.
- Stage 2, distance 4: for h0 in {0, 8} and m = 0 to 3, the same on
  ``a[h0+m], a[h0+m+4]``.
- Twiddle: ``a[p] = tw(a[p], e)`` for every position p = 8*i1 + 4*i2 + m
  (i1, i2 in {0, 1}, m = 0 to 3), with ``e = m * (i1 + 2*i2)``.
- Stage 3, distance 2: for g = 0 to 3 and m = 0, 1, the same on
  ``a[4g+m], a[4g+m+2]``. Then ``a[4g+3] = -j * a[4g+3]``.
- Stage 4, distance 1: for q = 0 to 7, the same on ``a[2q], a[2q+1]``.

Position p of the result holds bin ``bitrev4(p)`` of the DFT with the kernel
``exp(-2j*pi*n*k/16)``, divided by 16. ``-j * (re, im) = (im, -re)`` is exact.

``tw(a, e)`` multiplies by ``exp(-2j*pi*e/16)``. With ``C = round(16384 *
cos(2*pi*e/16))`` and ``S = round(-16384 * sin(2*pi*e/16))``:
``re' = sat((re*C - im*S + 8192) >> 14)``, ``im' = sat((re*S + im*C + 8192) >> 14)``.
For e = 0, 4 and 8 this is exact.

Inverse FFT (decimation in time)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse FFT runs the forward graph backward, without halving, with every
sum and difference saturated: ``b(u, v) = sat(u + v), sat(u - v)``. On a frame
``a[0..15]`` whose position p holds bin ``bitrev4(p)``:

- Stage 4', distance 1: ``b`` on ``a[2q], a[2q+1]``.
- Stage 3', distance 2: ``a[4g+3] = +j * a[4g+3]``, then ``b`` on
  ``a[4g+m], a[4g+m+2]``.
- Twiddle: ``a[p] = twc(a[p], e)``, with e as above and ``twc`` the conjugate:
  ``re' = sat((re*C + im*S + 8192) >> 14)``, ``im' = sat((im*C - re*S + 8192) >> 14)``.
- Stage 2', distance 4: ``b`` on ``a[h0+m], a[h0+m+4]``.
- Stage 1', distance 8: ``a[n] = +j * a[n]`` for n = 12 to 15, then ``b`` on
  ``a[n], a[n+8]``.

The result is in natural order: ``sum_k A[k] * exp(+2j*pi*n*k/16)``, not
divided. ``+j * (re, im) = (-im, re)``, saturated (``-(-2**(W-1))`` becomes
``2**(W-1)-1``).

Wiener gain
~~~~~~~~~~~

Column position p carries ``kx = bitrev4(p)`` and slot q of the column carries
``ky = bitrev4(q)``. With ``f(k) = min(k, 16 - k)``, the radial index is
``r = isqrt(121 * (f(kx)**2 + f(ky)**2)) >> 1`` (0 to 62). Bins ky and 16 - ky
share r, so a column reads the profile only in slots 0, 1, 2, 4, 5, 8, 9, 10
and 11.

For a bin ``(re, im)`` of a tile whose noise scale is ``scale`` (16-bit):

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - power
     - ``P = re*re + im*im``
   * - noise
     - ``N = (profile[r] * scale) >> (38 - 2*W)``
   * - sum
     - ``D = P + N``; if ``D = 0`` then ``G = 32768`` and the steps up to the
       gain are skipped
   * - normalize
     - ``e = floor(log2(D))``; for ``e >= 15``: ``Dn = D >> (e-15)``, ``Pn = P >> (e-15)``;
       else ``Dn = D << (15-e)``, ``Pn = P << (15-e)``
   * - table
     - ``T = floor(2**31 / (32768 + 512*i + 256))`` with ``i = (Dn >> 9) & 63``
   * - Newton step
     - ``d = 2**31 - Dn*T``; ``R = min(T + ((T*d + 2**30) >> 31), 65535)``
   * - gain
     - ``G = min((Pn * R) >> 16, 32768)``, 1.0 = 32768
   * - floor (release 1.1)
     - ``G' = max(G, GAIN_FLOOR)``, on every bin, ``D = 0`` included
   * - output
     - ``re' = (re*G' + 16384) >> 15``, ``im' = (im*G' + 16384) >> 15``

Release 1.0 has no floor step and scales the bin by ``G`` itself, which is what
release 1.1 does with ``GAIN_FLOOR`` = 0, so a floor of 0 gives release 1.0's
output exactly for every input. A floor of 32768 makes ``G'`` = 32768 on every
bin, so every bin passes unscaled.

A profile of zeros gives ``G`` close to 32768 on every bin, and a floor of 32768
gives exactly 32768. In both cases the output is the input to within the
rounding of the transforms.

Overlap-add and output order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile (t, c) adds its four quadrants to blocks of 8x8 samples. Its lower-right
quadrant goes to block (t, c), lower-left to (t, c-1), upper-right to
(t-1, c) and upper-left to (t-1, c-1), where block (b, c) is band b (rows 8b to
8b+7) and columns 8c to 8c+7. A quadrant whose block has c = -1, c = 16 or
b = -1 is discarded. The lower-right quadrant is the first contribution to its
block and is written as it is; each later one is added with saturation at 65535.
A block is finished after its fourth contribution, the upper-left quadrant of
tile (b+1, c+1).

The output carries every finished block of every stripe: by stripe, band and
block left to right, and inside a block by row and then column. Each output quad
holds the four planes' samples at one position.

The partitions move with their input. When the input stops at a tile boundary,
each partition pushes its last tiles out with empty rows and columns, so every
finished block leaves. While the input pauses inside a tile, including a tile
that begins before that push is through, the blocks that the last three
complete tiles finish can wait until the input goes on.

Top noise scale
~~~~~~~~~~~~~~~

At each tile start the top captures the active strength of each plane. It sums
the 256 frame counts of the tile (``sum``, 0 to 3840). After the tile's last
quad it computes, with ``i = sum >> 4``:

- ``scale = 65535`` if ``i = 0``,
- else ``scale = min(65535, (strength * R[i]) >> 12)``, where ``R[1] = 65535``
  and ``R[i] = floor(65536 / i)`` for i = 2 to 255.

The scale of a tile reaches the partitions before the tile leaves their forward
transposes.

Configuration ring
------------------

The ring is a byte-wide chain on ``ring_clk``: the top's station, then nw, sw,
se and ne, then ``ring_out_*``. Every station forwards each byte one cycle after
it receives it. A packet is five consecutive bytes with ``ring_in_valid`` high;
bytes of one packet have no gaps, and packets may follow each other without a
gap.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - meaning
   * - 0, header
     - ``[7:5]``
     - station: 0 top, 1 to 4 the partition with ``part_id`` 0 to 3, 7 all four
       partitions
   * -
     - ``[4]``
     - 1 write, 0 read
   * -
     - ``[3]``
     - refused: set by an addressed station that is busy, and in release 1.5
       by station 0 on a broadcast write (see Broadcast writes in release 1.5)
   * -
     - ``[2:0]``
     - zero, forwarded as received
   * - 1
     - ``[7:0]``
     - register address
   * - 2, 3, 4
     - ``[7:0]``
     - data bits 23:16, 15:8 and 7:0

A gap in ``ring_in_valid`` inside a packet ends it. Its bytes so far are
forwarded as the stations passed them (a read's data bytes may already be
replaced, and a header may carry ``refused``), nothing executes, and the next
valid byte is a header. A read is answered at its address byte, so a read of
``FETCHED`` cut after that byte still clears the fresh bit.
A station takes part in packets only while it is armed, which it is in normal
operation (see Ring reset below).
A station executes a write addressed to it and forwards the packet unchanged.
It answers a read by replacing the three data bytes with the register's value,
captured when the address byte arrives. A read of station 7, or of a station
that does not exist, passes unchanged.

Writes to ``COMMIT``, ``FETCH``, ``LOAD``, ``PROFILE`` and, in release 1.1,
``GAIN_FLOOR`` cross into the ``clk`` domain through a four-phase request and
acknowledge, synchronized by two flip-flops each way. While its crossing is
busy, a station refuses every write addressed to it: the header leaves with
``refused`` set and nothing changes. The station decides this from the header
alone, because the header has left before the address arrives. Reads are never
refused. For a broadcast, ``refused`` says that at least one partition refused;
the others executed the write, so repeat it only where a repeat does no harm
(``LOAD``, ``PROFILE``, ``GAIN_FLOOR``). In release 1.5 only the partitions
ahead of the one that refused have executed it (see Broadcast writes in
release 1.5). A crossing other than a commit's ends about 30 ns after the
write's last byte: a station refuses a header that reaches it up to five
``ring_clk`` cycles after that byte and takes one from the sixth on. Leave at
least 50 ns after the write's last byte before the next write to the same
station, or read ``STATUS`` first. A write to an undefined address changes nothing. A read
of an undefined address, of a write-only register or of an unnamed bit returns
zero.

Ring reset
~~~~~~~~~~

The ring keeps moving through a ring reset. Every station forwards each byte
one cycle after it receives it, in reset or not, so a byte sent on
``ring_in_*`` comes back on ``ring_out_*`` five rising edges of ``ring_clk``
later. A station in reset forwards every byte unchanged and executes nothing,
and ``ring_out_valid`` is held low as given under Clocks, resets and modes. A
packet that is on the ring when ``ring_rst_n`` falls is broken. Each of its
writes may or may not have executed at a station, and only those of its bytes
that reach ``ring_out_*`` after ``ring_out_valid`` is released come back.
Repeat such a packet after the reset.

A station that leaves reset must be armed before it executes a packet. It is
armed as it leaves reset if ``ring_in_valid`` was low in its last cycle of
reset, and otherwise by the first cycle in which its ``ring_in_valid`` is low.
It then stays armed until the next ring reset. Until it is armed a station
forwards every byte unchanged. It executes no write, answers no read and never
sets ``refused``. The idle cycle that arms a station also ends any packet, so
the next valid byte is a header.

Seen at the ports, this gives three cases. They are decided by
``ring_in_valid`` at four rising edges of ``ring_clk``, the second edge after
``ring_rst_n`` rises and the three edges before it.

.. list-table::
   :header-rows: 1

   * - ``ring_in_valid`` at the four edges
     - outcome
   * - low at the last
     - every station is armed in time for a packet that starts on the third
       edge after ``ring_rst_n`` rises
   * - high at all four
     - every station stays unarmed until the first rising edge at which
       ``ring_in_valid`` is low
   * - low at one of the first three and high at the last
     - not defined, each station may or may not execute the packets up to the
       next edge at which ``ring_in_valid`` is low

A control hub that keeps the ring idle during a ring reset and until the third
edge after it, as required above, is always in the first case and sees the
ring as it would without arming. The second case is a hub that keeps streaming
packets back to back while a ring reset ends. Every packet up to the stream's
first idle cycle then passes every station unchanged and executes nothing. Its
writes, commits and fetches are lost, and its reads come back unanswered, with
their data bytes as they were sent. You must therefore pause the stream for at
least one cycle and repeat every packet that you sent since the reset. The
first packet after the idle cycle executes normally.

Top registers (station 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - r
     - 0x5D4E10, 0x5D4E20 in releases 1.5 and 1.6
     - block identifier, ``[7:4]`` revision (see Identification)
   * - 0x01 to 0x04
     - ``STRENGTH0`` to ``STRENGTH3``
     - rw
     - 0
     - ``[15:0]`` noise strength of plane 0 to 3
   * - 0x05
     - ``CONTROL``
     - rw
     - 1
     - ``[0]`` enable input acceptance
   * - 0x08
     - ``COMMIT``
     - w
     -
     - copies ``STRENGTH0`` to ``STRENGTH3`` and ``CONTROL`` into the held copy,
       and sends it to the ``clk`` domain; in release 1.5 it also clears
       ``FETCHED`` ``[1]`` as its crossing starts
   * - 0x09
     - ``STATUS``
     - r
     - 0
     - ``[0]`` crossing busy, ``[1]`` ``FETCHED`` holds a fresh value (set
       when a ``FETCH`` answer arrives, cleared when a ``FETCH`` starts, when
       ``FETCHED`` is read and by a ring reset)
   * - 0x0A
     - ``FETCH``
     - w
     -
     - captures the ``clk`` domain status into ``FETCHED``; ``[0]`` = 1 also
       clears the sticky bits in the cycle of the capture, and an error in that
       cycle stays set; in release 1.5 it clears
       ``FETCHED`` ``[1]`` as its crossing starts, and the answer sets it again
   * - 0x0B
     - ``FETCHED``
     - r
     - 0
     - ``[0]`` sticky marker error, ``[1]`` input stopped, ``[2]`` active enable,
       ``[3]`` searching for a stripe start

A commit's crossing ends only when its values are active in the ``clk``
domain, so a second commit is refused while the first is pending.
The values in the pending copy become active at the next tile boundary, that
is, before the first quad of the next tile is accepted. When the top is not
inside a tile (between tiles, stopped or searching) they become active at once.
After a main reset the active and pending copies hold the reset values
(strengths 0, enable 1). ``input stopped`` is 1 when the active enable is 0 and
the top is not inside a tile (between tiles or searching), which is where it
stops accepting. A quad in search
mode is accepted only when the active enable is 1.

Partition registers (stations 1 to 4, and 7 for writes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - r
     - 0x5D5010 + part_id, 0x5D5020 + part_id in release 1.5
     - partition identifier, ``[7:4]`` revision (see Identification)
   * - 0x03
     - ``LOAD``
     - w
     -
     - ``[0]`` = 1 requests load mode, 0 leaves load mode, or cancels a
       request that has not reached its tile boundary
   * - 0x04
     - ``GAIN_FLOOR``
     - w, read through ``FETCH``
     - 0
     - ``[15:0]`` lower bound of the plane's Wiener gain, 1.0 = 32768
       (release 1.1)
   * - 0x09
     - ``STATUS``
     - r
     - 0
     - ``[0]`` crossing busy, ``[1]`` ``FETCHED`` holds a fresh value
   * - 0x0A
     - ``FETCH``
     - w
     -
     - ``[6]`` = 0 captures the ``clk`` domain status, or ``GAIN_FLOOR`` when
       ``[7]`` = 1 (release 1.1), and ``[0]`` = 1 then also clears the sticky
       bits; ``[6]`` = 1 captures profile entry ``[5:0]``
   * - 0x0B
     - ``FETCHED``
     - r
     - 0
     - the value captured by the last ``FETCH``
   * - 0x40 to 0x7F
     - ``PROFILE``
     - w
     -
     - ``[20:0]`` profile entry (address - 0x40)

The partition status captured by ``FETCH`` is ``[0]`` load mode active, ``[1]``
plane busy (from a tile's first sample leaving the input buffer until its last
bin leaves the gain stage), ``[2]`` sticky write refused (a ``PROFILE`` write,
or in release 1.1 a ``GAIN_FLOOR`` write, that was dropped).

.. list-table:: ``FETCH`` data bits of a partition
   :header-rows: 1

   * - ``[7]``
     - ``[6]``
     - ``FETCHED`` receives
     - ``[0]`` = 1
   * - 0
     - 0
     - the status, in ``[2:0]``
     - clears the sticky refused bit after the capture
   * - 1
     - 0
     - ``GAIN_FLOOR``, in ``[15:0]`` (release 1.1). Release 1.0 ignores
       ``[7]`` and captures the status
     - clears the sticky refused bit after the capture
   * - 0 or 1
     - 1
     - profile entry ``[5:0]``, in ``[20:0]``
     - no effect

Every bit of ``FETCHED`` above the captured value reads 0.

Load mode protects the profile and the floor. After ``LOAD`` = 1 the partition
stops taking samples out of its input buffer at the next tile boundary, waits
until no tile is left between the input buffer and the end of the gain stage,
and then sets load mode active. A ``PROFILE`` or ``GAIN_FLOOR`` write is
applied only while load mode is active. Otherwise it is dropped and sets the
sticky refused bit. ``LOAD`` = 0 ends load mode and the partition takes tiles
again. While the input buffer is held, the partition returns no credits, so
the top stops accepting input once the buffer is full. Every tile therefore
sees one whole profile and one floor. After a main reset load mode is off.
A broadcast write to station 7 reaches all four partitions in the same state
only if all four are in load mode, which the procedure under Loading the
profile and the floor makes sure of.

Gain floor
~~~~~~~~~~

``GAIN_FLOOR`` is new in release 1.1. It sets the smallest gain that the plane
applies to any bin (``G' = max(G, GAIN_FLOOR)`` under Wiener gain), so that flat
regions keep a fixed share of their texture. It is written like ``PROFILE``,
through the crossing and only in load mode. The write compares all 24 data
bits with 32768, and a larger value is stored as 32768 (0x010000 and 0xFFFFFF
both store 32768). Otherwise the register takes data bits ``[15:0]``. A write
to station 7 sets the floor of all four partitions, and each partition can
have its own floor by writes to its own station.

To read the floor back, write ``FETCH`` with data 0x000080, wait until
``STATUS`` ``[1]`` is 1 and read ``FETCHED``, which holds the floor in
``[15:0]``. A floor write never acts as a ``FETCH``, whatever its data bits
(a floor of 1, or one with bit 6 set, included). It leaves ``FETCHED`` and its
fresh bit unchanged and never clears the sticky refused bit.

The gain stage is one cycle longer in release 1.1, 14 cycles instead of 13,
because the floor has a register stage of its own. Each tile therefore leaves
the gain stage one cycle later. The plane busy bit falls, and load mode
starts, one cycle later for the same input. The bus latencies, the credits and
every port are unchanged.

Identification
~~~~~~~~~~~~~~

Bits ``[7:4]`` of both ``ID`` registers hold the revision of the design.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.0 (revision 0)
     - releases 1.1 to 1.4 (revision 1)
     - releases 1.5 and 1.6 (revision 2)
   * - top ``ID``, station 0
     - 0x5D4E00
     - 0x5D4E10
     - 0x5D4E20
   * - partition ``ID``, stations 1 to 4
     - 0x5D5000 + part_id
     - 0x5D5010 + part_id
     - 0x5D5020 + part_id

Release 1.2 keeps revision 1, because nothing that software can see changes
(see Changes in release 1.2). Releases 1.3 and 1.4 keep revision 1 for the
same reason. Release 1.5 reads revision 2, because broadcast writes behave
differently (see Broadcast writes in release 1.5). Release 1.6 keeps revision
2. It changes only the outcome of a crossing in a window that the hub cannot
see or avoid, so the hub has nothing to do differently (see Changes in release
1.6).

From release 1.4 on, each revision bit is driven by one of two tie cells, a
tie-high and a tie-low cell placed beside the ring station that reads them. A
later release can turn a bit by a change in the metal layers alone, without a
new cell, so a metal-only fix can also raise the revision that software reads.

Read the revision before you use ``GAIN_FLOOR``. On release 1.0 partition
address 0x04 is undefined, so a write there changes nothing and sets no sticky
bit, and a ``FETCH`` with ``[7]`` = 1 returns the status.

Loading the profile and the floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Load mode needs a stopped input. The control hub must change the profile or
the floor of a running block in this order:

1. Write ``CONTROL`` = 0 and then ``COMMIT`` at station 0.
2. Wait for ``input stopped``: write ``FETCH`` at station 0 and read
   ``FETCHED`` until ``[1]`` is 1.
3. Write ``LOAD`` = 1 to station 7.
4. Wait for load mode in every partition: write ``FETCH`` at stations 1 to 4
   and read ``FETCHED`` at each until ``[0]`` is 1.
5. Write the ``PROFILE`` entries and ``GAIN_FLOOR``, to station 7 or to single
   partitions.
6. Write ``LOAD`` = 0 to station 7.
7. Write ``CONTROL`` = 1 and then ``COMMIT`` at station 0.

Each write must find its station's crossing idle, as given above, and a write
that comes back with ``refused`` set in its header must be sent again. To
check that every write of step 5 was applied, use ``FETCH`` data 0x000001 in
step 4, which also clears the sticky refused bit, and read that bit of each
partition again before step 6.

Step 2 makes sure that the four partitions hold their input buffers at the
same tile boundary. The top stops only between tiles, so after ``input
stopped`` each partition finishes the tile that it has started and then enters
load mode. The procedure applies to release 1.0 as well, with ``PROFILE``
writes only. Release 1.5 adds two rules to it, given under Broadcast writes in
release 1.5.

A ``LOAD`` broadcast sent while the input flows has the following outcome in
releases 1.0 to 1.4. Release 1.5 refuses it at station 0. ``LOAD`` = 1 written
to stations 1 to 4 one at a time has this outcome in every release, because
the hub's writes then reach the partitions about 17 ring cycles apart instead
of one. The partitions take the write in ring order (nw,
sw, se, ne), each one ring cycle (5 ns, about 5.5 cycles of ``clk``) after the
one before, so nw and ne take it up to 15 ns (about 16.5 cycles) apart. If no
tile boundary of the input falls inside that spread, all four hold before the
same tile and enter load mode. If a boundary falls inside it, the partitions
that took the write first hold their input buffers before that tile, while the
later ones have already started it. The early ones return no more credits, so
the top stops accepting input once their buffers are full, and the late ones
wait inside the tile for samples that no longer come. The late ones never
enter load mode, because ``LOAD`` = 0 cancels their request. A broadcast ``PROFILE`` or
``GAIN_FLOOR`` write in that time is applied in the partitions in load mode
only and refused in the others, which set their sticky refused bit. No sample
is lost. After ``LOAD`` = 0 the early partitions take the tile, their credits
return, the top accepts input again and streaming resumes. The planes may then
filter with different profiles or floors until the hub loads them again by the
procedure.

Broadcast writes in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 removes the outcome above for writes to station 7. Station 0 takes
a broadcast write through only while the hub has stopped the input and has
seen it stopped, and marks every other one refused, so that no partition takes
it. The decision uses two ring registers of station 0 that earlier releases
already have, read as the header of the broadcast passes station 0.

.. list-table::
   :header-rows: 1

   * - register or bit
     - station
     - role in release 1.5
   * - ``CONTROL`` ``[0]`` (0x05)
     - 0
     - must read 0 for a broadcast write to pass
   * - ``FETCHED`` ``[1]`` (0x0B), input stopped
     - 0
     - must be 1 for a broadcast write to pass. It is set only by the answer
       of a ``FETCH`` that finds the input stopped
   * - ``COMMIT`` (0x08)
     - 0
     - clears ``FETCHED`` ``[1]`` as its crossing starts
   * - ``FETCH`` (0x0A)
     - 0
     - clears ``FETCHED`` ``[1]`` as its crossing starts. Its answer, about
       30 ns after the write's last byte, sets the bit again if the input is
       stopped
   * - header ``[3]``, refused
     - every packet
     - set by station 0 on a write to station 7 unless ``CONTROL`` reads 0 and
       ``FETCHED`` ``[1]`` is 1. A partition takes no write whose header
       arrives with it set and forwards the packet unchanged

Writes to stations 0 to 4 and every read pass station 0 as before. A station
that is not armed (see Ring reset) never sets ``refused``, station 0 included.

While the input is not known stopped (``CONTROL`` reads 1, or ``FETCHED``
``[1]`` is 0), every write to station 7 comes back with ``refused`` set and
changes nothing, whatever its address. The table gives each kind against
release 1.4, with the input flowing.

.. list-table::
   :header-rows: 1

   * - write to station 7
     - release 1.4
     - release 1.5
   * - ``LOAD`` = 1
     - taken by every partition whose crossing is idle. A tile boundary inside
       the spread of their arrivals leaves the late partitions out of load
       mode and the input stalled until ``LOAD`` = 0
     - refused at station 0. No partition enters load mode and the input runs
       on
   * - ``LOAD`` = 0
     - taken, ends load mode where it is active
     - refused at station 0. A partition in load mode stays in it (see the
       way out below)
   * - ``PROFILE``
     - taken, applied in the partitions in load mode, dropped with the sticky
       refused bit set in the others
     - refused at station 0. No entry changes and no sticky bit is set
   * - ``GAIN_FLOOR``
     - as ``PROFILE``
     - as ``PROFILE``
   * - ``FETCH``
     - taken. Each partition captures its status, floor or profile entry into
       ``FETCHED`` and sets its fresh bit, and ``[0]`` = 1 clears its sticky
       bits
     - refused at station 0. ``FETCHED``, the fresh bits and the sticky bits
       keep their values
   * - ``ID``, ``STATUS``, ``FETCHED``, or an address that a partition does not
       define (``COMMIT``'s 0x08 among them)
     - changes nothing. ``refused`` is set only if a partition's crossing is
       busy
     - changes nothing. ``refused`` is set

A broadcast that passes station 0 can still be refused by a partition whose
crossing is busy. In release 1.5 it is then executed by the partitions ahead
of that one in ring order (nw, sw, se, ne) and by none after it. In release
1.4 every partition with an idle crossing executed it.

The fix covers station 7 only. Station 0 never refuses a write to stations 1
to 4, so ``LOAD`` = 1 written to single stations while the input flows keeps
release 1.4's outcome, described above.

Loading in release 1.5
^^^^^^^^^^^^^^^^^^^^^^

The procedure under Loading the profile and the floor still holds. Steps 1
and 2 open station 0 for broadcasts, and the ``COMMIT`` of step 7 closes it
again. Two rules are added:

- Between steps 2 and 6, write neither ``CONTROL`` nor ``COMMIT``. A
  ``FETCH`` at station 0 in that time closes station 0 until its answer
  arrives, so read ``FETCHED`` back before the next broadcast.
- In step 6, send ``LOAD`` = 0 to station 7 again until it comes back without
  ``refused``, and go on to step 7 only then.

A broadcast ``LOAD`` = 0 that a busy partition refuses leaves that partition
and the ones after it in load mode. If step 7 is written anyway, the input
restarts, the partitions in load mode return no credits, so the top stops
accepting after 16 quads, and station 0 refuses every broadcast from then on.
The input then never reaches a tile boundary, and a commit of ``CONTROL`` = 0
cannot open station 0 again. The way out is ``LOAD`` = 0 written to stations 1
to 4, which station 0 never refuses. After it every partition leaves load mode
and streaming resumes with no sample lost.

Resets in release 1.5
^^^^^^^^^^^^^^^^^^^^^

A main reset alone sets the active enable back to 1, so the input restarts,
while ``CONTROL`` and ``FETCHED`` keep their values. If the input was stopped by
steps 1 and 2, station 0 still passes broadcast writes after the reset although
the input flows, until a ``COMMIT`` or ``FETCH`` at station 0 is taken. After a
main reset you must therefore write ``FETCH`` at station 0 and read ``FETCHED``
back before the next broadcast write, and run steps 1 and 2 again if ``[1]`` is
0. A broadcast written right behind that ``FETCH``, even back to back with it,
is refused, because the ``FETCH`` clears ``[1]`` as its crossing starts and
the answer comes several ring cycles later.

A ring reset alone sets ``CONTROL`` to 1 and clears ``FETCHED``. Station 0
refuses every broadcast write from the first packet after the reset until
steps 1 and 2 have run again. The ``clk`` domain keeps its active enable, so an
input that was stopped stays stopped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``PROFILE`` write while load mode is not active
     - dropped, sticky refused bit set, output unchanged
   * - any write to a station whose crossing is in progress
     - refused in the packet header, nothing changes
   * - ``COMMIT`` while an earlier commit is pending (waiting for a tile boundary)
     - refused, because its crossing has not ended
   * - ring writes to ``STRENGTH*`` or ``CONTROL`` right after a commit
     - refused while the commit's crossing is busy; after it, they change only
       the ring registers, never the held, pending or active copies
   * - profile ``FETCH`` against the gain stage's profile reads
     - the fetch waits for a cycle in which the gain stage does not read
   * - overlap-add read-modify-write against the drain on one bank
     - the read-modify-write has priority; the drain uses the free cycles
   * - top credit counter at zero
     - ``in_ready`` is low until a credit returns
   * - output credits at zero in a partition
     - the partition holds its output. Tile (t, c) with c up to 15 leaves the
       input buffer only once the drain has read block (t-2, c), which shares its
       bank rows (after a stripe change, the previous stripe's last finished band
       when it is in the same bank). Until then the input buffer holds, its
       credits stop, and the top stops accepting input
   * - a marker against the top's count
     - marker error, as described under Image geometry
   * - ``LOAD`` = 1 sent to station 7 while the input flows, releases 1.0 to
       1.4, or to stations 1 to 4 in turn in any release
     - every partition enters load mode if no tile boundary falls between the
       partitions' arrivals. Otherwise the late partitions stay out of load
       mode until ``LOAD`` = 0, as described under Loading the profile and the
       floor, and nothing is lost
   * - ``GAIN_FLOOR`` write while load mode is not active, including one sent
       after ``LOAD`` = 1 before load mode has started (release 1.1)
     - dropped, sticky refused bit set, floor and output unchanged
   * - ``GAIN_FLOOR`` write of more than 32768 (release 1.1)
     - 32768 is stored, also when data bits ``[15:0]`` alone are 32768 or less
   * - ``GAIN_FLOOR`` write with data 1, or with bit 6 or bit 7 set (release 1.1)
     - a floor write only. ``FETCHED``, its fresh bit and the sticky bits are
       unchanged, and no profile read starts
   * - ``GAIN_FLOOR`` write and a ``PROFILE`` write to one station (release 1.1)
     - executed one at a time in ring order, each as if alone. The second is
       refused in its header if its station's crossing is still busy with the
       first. The floor write does not use the profile table, so it never waits
       for the gain stage's profile reads
   * - ``GAIN_FLOOR`` write and ``LOAD`` = 0 to one station (release 1.1)
     - executed in ring order. A floor write taken before ``LOAD`` = 0 is
       applied, one taken after it is dropped with the sticky refused bit set,
       and one sent while the other's crossing is busy is refused in its header
   * - ``FETCH`` of the floor after a ``GAIN_FLOOR`` write (release 1.1)
     - returns the stored value, 32768 for a larger write, once the write's
       crossing has ended. A dropped write leaves the earlier floor to be read
   * - ``FETCH`` with ``[7]`` = 1 and ``[6]`` = 1 (release 1.1)
     - a profile read, ``[7]`` has no effect
   * - broadcast ``GAIN_FLOOR`` write while one partition is not in load mode
       (release 1.1)
     - applied in the partitions in load mode. The other one drops it and sets
       its sticky refused bit, and the header's ``refused`` bit is not set for
       this, so the planes keep different floors until you repeat the write.
       A partition whose crossing is busy refuses it in the header instead
   * - main reset (``rst_n``) and ``GAIN_FLOOR`` (release 1.1)
     - the floor is 0 after the reset. A floor write whose request is still
       standing at the reset is executed after it (a second time if it had
       already been executed), when load mode is off, so it is dropped and sets
       the sticky refused bit. Write the floor again by the procedure
   * - ring reset (``ring_rst_n``) during the crossing of a ``GAIN_FLOOR``
       write (release 1.1)
     - if the ``clk`` side has taken the request, the write executes as if
       alone, otherwise it is withdrawn and nothing changes. The floor itself is
       kept through a ring reset. Read it back to tell the two apart
   * - the gain stage's extra cycle against load-mode entry (release 1.1)
     - load mode starts once the last bin of the last tile has left the gain
       stage, 14 cycles after it entered (13 in release 1.0), so it starts one
       cycle later for the same input. A floor written in load mode reaches
       only tiles taken after ``LOAD`` = 0, and every bin of a tile sees the
       same floor
   * - any write to station 7 while ``CONTROL`` reads 1 or ``FETCHED`` ``[1]``
       is 0 (release 1.5)
     - refused at station 0 and taken by no partition, as listed under
       Broadcast writes in release 1.5
   * - ``COMMIT`` or ``FETCH`` at station 0 and a write to station 7 right
       behind it, back to back included (release 1.5)
     - the broadcast is refused. ``FETCHED`` ``[1]`` is cleared as the first
       write's crossing starts, and only a ``FETCH`` answer sets it again
   * - broadcast refused by a partition whose crossing is busy (release 1.5)
     - executed by the partitions ahead of it in ring order and by none after
       it. Send it again once every crossing is idle
   * - ``LOAD`` = 0 to station 7 refused by a busy partition, then ``CONTROL``
       = 1 committed (release 1.5)
     - the partitions still in load mode stall the input, and station 0 refuses
       every broadcast. Write ``LOAD`` = 0 to stations 1 to 4
   * - main reset alone after steps 1 and 2 (release 1.5)
     - the input restarts while ``CONTROL`` and ``FETCHED`` ``[1]`` keep 0 and
       1, so broadcasts still pass station 0 until a ``COMMIT`` or ``FETCH``
       there is taken. Write ``FETCH`` and read ``FETCHED`` first
   * - ring reset alone (release 1.5)
     - ``CONTROL`` reads 1 and ``FETCHED`` 0, so broadcasts are refused until
       steps 1 and 2 have run again

Changes in release 1.1
----------------------

Release 1.1 differs from release 1.0 only in the points below, each marked
"release 1.1" where it is specified above. Every port, every other register
and the bus latencies are unchanged, and a floor of 0 gives release 1.0's
output.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - partition register 0x04
     - undefined
     - ``GAIN_FLOOR``, written in load mode only
   * - gain applied to each bin
     - ``G``
     - ``G' = max(G, GAIN_FLOOR)``
   * - partition ``FETCH`` ``[7]``, with ``[6]`` = 0
     - ignored
     - 1 captures ``GAIN_FLOOR``
   * - sticky refused bit of a partition
     - set by a dropped ``PROFILE`` write
     - set by a dropped ``PROFILE`` or ``GAIN_FLOOR`` write
   * - ``ID`` revision, ``[7:4]``
     - 0
     - 1
   * - gain stage
     - 13 cycles
     - 14 cycles, so busy and load-mode entry end one cycle later

The procedure under Loading the profile and the floor, and the outcome of a
``LOAD`` sent while the input flows, are an erratum that holds for release 1.0
as well.

Changes in release 1.2
----------------------

Release 1.2 changes nothing at the ports and registers of either level. It
lowers the power of the partitions by clocking each SRAM only in the cycles
that access it. Every port, register, reset value, latency and output is
release 1.1's, and the ``ID`` registers still read revision 1, so software
cannot tell release 1.2 from release 1.1.

Changes in release 1.3
----------------------

Release 1.3 is a second speed grade of release 1.2, for ``clk`` at 0.833 ns
(1.2 GHz). It is release 1.2's RTL built again from synthesis, and it changes
nothing at the ports and registers of either level: every port, register,
reset value, latency in cycles, output and ``ID`` value is release 1.2's, so
software cannot tell the grades apart. The block's outline and pins, the
partition's outline and pins, its four placements and the power grid are
release 1.2's, so the grade drops into the same place in the SoC.

At the block's ports the budgets in ps are release 1.2's: 320 ps for the
input link, 455 ps for the output link and 2.25 ns each way for the ring,
counted from the mean clock arrival at the block's registers, with the shorter
period for ``clk``. The other clocks do not change: ``ring_clk`` stays at 5.0
ns and scan shift at 10 ns.

Changes in release 1.4
----------------------

Release 1.4 is a new base of the 1200 MHz grade for later fixes in the metal
layers alone. It adds spare cells at both levels and drives the revision bits
of both ``ID`` registers from tie cells (see Identification). The spare cells
have their inputs tied and their outputs open, so they change no function.
Every port, register, reset value, latency in cycles, output, port budget and
``ID`` value is release 1.3's, and the ``ID`` registers read revision 1, so
software cannot tell release 1.4 from release 1.3. The block's outline and
pins, the partition's outline and pins, its four placements and the power grid
are release 1.3's.

Changes in release 1.5
----------------------

Release 1.5 is release 1.4 changed in its metal and via layers only. It takes
a write to station 7 only while the input is known stopped, and both ``ID``
registers read revision 2. Every port, every other register, the reset
values, the latencies in cycles, the outputs, the port budgets and the clocks
are release 1.4's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - write to station 7 while ``CONTROL`` reads 1 or ``FETCHED`` ``[1]`` is 0
     - taken by the partitions
     - refused at station 0, taken by no partition (see Broadcast writes in
       release 1.5)
   * - write that arrives at a partition with ``refused`` set
     - taken if its crossing is idle
     - not taken, forwarded unchanged
   * - ``COMMIT`` and ``FETCH`` at station 0
     - leave ``FETCHED`` as it is until a ``FETCH`` answer
     - clear ``FETCHED`` ``[1]`` as their crossing starts
   * - loading procedure
     - steps 1 to 7
     - steps 1 to 7, ``LOAD`` = 0 resent until unrefused before step 7, and no
       ``CONTROL`` or ``COMMIT`` write between steps 2 and 6
   * - ``LOAD`` written to stations 1 to 4
     - as listed
     - unchanged
   * - ``ID`` revision, ``[7:4]``
     - 1 (0x5D4E10, 0x5D5010 + part_id)
     - 2 (0x5D4E20, 0x5D5020 + part_id)

The erratum of release 1.0 under Loading the profile and the floor is removed
for writes to station 7. It remains for ``LOAD`` written to single stations,
and after a main reset alone until the hub fetches the top's status again.

Changes in release 1.6
----------------------

Release 1.6 is release 1.5 with the top changed in its metal and via layers
only. The partition is release 1.5's. After a ring reset has withdrawn a
commit whose values wait in the pending copy, the activation of those values
at the next tile boundary no longer completes another crossing. Every port,
register, reset value, latency in cycles, output, port budget, clock and
``ID`` value is release 1.5's.

.. list-table::
   :header-rows: 1

   * - crossing at station 0 after a ring reset withdrew a pending commit
     - releases 1.0 to 1.5
     - release 1.6
   * - ``FETCH`` taken by the ``clk`` side one cycle after the withdrawn
       commit's values become active
     - answered with the previous capture, while ``[0]`` = 1 clears the sticky
       bits that the ``FETCH`` captured
     - answered with its own capture
   * - ``COMMIT`` taken by the ``clk`` side in the cycle in which the withdrawn
       commit's values become active, or one cycle after it
     - ends at once, while its values still wait for the next tile boundary, so
       a further ``COMMIT`` is accepted and can replace them
     - ends at the tile boundary at which its values become active

The window is one ``clk`` cycle for a ``FETCH`` and two for a ``COMMIT``, once
for each withdrawn commit. The hub cannot see tile boundaries and cannot avoid
it. Releases 1.0 to 1.5 keep this erratum.
