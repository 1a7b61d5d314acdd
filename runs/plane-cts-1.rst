Partition clock tree: SRAM clock pins
======================================

The clock tree of ``sdn_plane`` was built on the placed partition of the
synthesis before the ring output change (34,432 instances, 5,808 registers on
``clk`` and 113 on ``ring_clk``). The SRAM clock pins are taken off ``clk``
before the tree is built and put back on the register tree after it, so that
the tree builder gives them no tree of their own. Clock wires are estimated on
M5. Three ways of putting them back were tried.

In the first run each SRAM clock pin went straight onto the nearest leaf net of
the ungated register tree. The nearest ungated leaves lie far from the
transpose buffers, whose own registers sit behind clock gates, and three SRAMs
shared one leaf 42 to 87 um away. The SRAMs were clocked 250 ps after the
registers::

    511.6 source latency u_forward_transpose.g_buffer[0].u_sram.u_macro/clk ^
   -259.8 target latency u_forward_transpose.out_im[5]$_DFFE_PP_/CLK ^

Hold repair then padded every SRAM input (``we_in`` missed by 167 ps) and took
2,287 buffers.

In the second run each SRAM got a ``BUFx6f`` of its own at its clock pin, fed
by the net that feeds the nearest leaf buffer. The SRAMs came 312 to 370 ps
after the clock source, still up to 60 ps after the registers (mean 311 ps).

The third run, now in ``flow/plane_cts.tcl``, moves the input of such a buffer
one level further up the tree where its SRAM comes more than 20 ps after the
mean register. All seven SRAMs then lie within 15 ps of that mean.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock arrival (ps)
     - register mean (ps)
     - hold buffers
     - clk setup WNS after repair (ps)
   * - 1, on the nearest leaf
     - up to 512
     - 311
     - 2,287
     - not read
   * - 2, own buffer from the leaf's input
     - 312 to 370
     - 311
     - 1,515
     - +24
   * - 3, own buffer one level up where late
     - 309 to 325
     - 311
     - 1,222
     - +24

Most of the remaining hold buffers sit on scan paths, which the flow times at
the functional clock because ``scan_en`` is left free.

These runs still carried the combinational path from ``ring_rst_n`` to
``ring_out_valid`` (setup -2,991 ps, hold -4 ps), which the later synthesis
removes, and the flow's paths from the free ``scan_en`` to the ring registers
under the 909 ps crossing bound (up to -75 ps after the tree, met after global
routing). Sign-off holds ``scan_en`` low in the functional mode, where those
paths do not exist.

With the SRAMs left on ``clk`` while the tree was built, the tree builder
balanced them too (285 to 356 ps against registers at 276 to 339 ps). That was
not carried further.
