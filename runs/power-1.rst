Power of release 1.1 (power-1)
==============================

The partition of release 1.1 draws 40.01 mW on the workload (``test=workload``,
57,611.5 ns, 63,379 ``clk`` cycles, typical corner), and the whole block 163.6
mW. Those are the figures of the closure run final-3. This record reads
where that power goes from final-3's sign-off reports of both levels, counts
in simulation how often each SRAM is enabled on the same workload (run
power-1), and from both gives the expected saving of each step of release 1.2.
Every figure rests on the SRAM views, which are typical-only models that
charge a fixed energy on every clock edge, so every power figure here is an
estimate.

Where the power is
------------------

``scripts/power_breakdown.py`` reads a sign-off output folder
(``report.json`` and ``power/instances.tsv``) and, with ``--limits``, the
analysis power of each macro from a configuration's ``[power] macro_mw``. The
classes of final-3, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - partition
     - top
   * - total (``power_mw``)
     - 40.011
     - 163.639
   * - internal
     - 27.602
     - 2.648
   * - switching
     - 3.937
     - 0.942
   * - leakage
     - 0.973
     - 0.009
   * - clock
     - 2.319
     - 1.272
   * - sequential
     - 4.937
     - 1.905
   * - combinational
     - 3.607
     - 0.422
   * - macro
     - 29.148
     - 160.040

Internal, switching and leakage add up to the instance table (32.511 mW in the
partition). The macro class is the Liberty power of the seven SRAMs in that
table, 21.648 mW, plus the locked analysis power of 7.5 mW
(``signoff/sdn_plane.limits.toml``), which gives 29.148 mW exactly. In the top
the macro class is four times the 40.01 mW of ``signoff/sdn_top-eco.toml``, and
the top's own cells draw 3.599 mW.

Each SRAM draws the same 2.959 mW from its clock pin. The views charge 1.345
pJ on each edge of ``clk`` whether the macro is enabled or not, and ``clk``
toggles 2.20022e9 times a second in the activity file. In mW:

.. list-table::
   :header-rows: 1

   * - SRAM
     - cell
     - internal
     - switching
     - leakage
     - Liberty total
     - analysis
   * - ``u_forward_transpose.g_buffer[0]``
     - fakeram7_256x34
     - 2.9593
     - 0.0017
     - 0.1289
     - 3.0899
     - 1.0
   * - ``u_forward_transpose.g_buffer[1]``
     - fakeram7_256x34
     - 2.9593
     - 0.0029
     - 0.1289
     - 3.0911
     - 1.0
   * - ``u_inverse_transpose.g_buffer[0]``
     - fakeram7_256x34
     - 2.9593
     - 0.0016
     - 0.1289
     - 3.0898
     - 1.0
   * - ``u_inverse_transpose.g_buffer[1]``
     - fakeram7_256x34
     - 2.9593
     - 0.0026
     - 0.1289
     - 3.0908
     - 1.0
   * - ``u_ola.g_bank[0]``
     - fakeram_256x64
     - 2.9622
     - 0.0085
     - 0.1289
     - 3.0996
     - 1.6
   * - ``u_ola.g_bank[1]``
     - fakeram_256x64
     - 2.9617
     - 0.0013
     - 0.1289
     - 3.0918
     - 1.6
   * - ``u_control.u_profile``
     - fakeram7_64x21
     - 2.9616
     - 0.0049
     - 0.1289
     - 3.0953
     - 0.3
   * - all seven
     -
     - 20.7227
     - 0.0235
     - 0.9023
     - 21.6485
     - 7.5

The standard cells draw 10.863 mW in the partition. Synthesis flattened the
logic, so only registers, clock gates and macros keep their module in the
instance name. The script puts a dotted name into its first level and every
other cell into a bin of its own, by the first rule that matches:

.. list-table::
   :header-rows: 1

   * - bin
     - recognised by
   * - fill, decap and tap
     - cell ``FILLER*``, ``DECAP*``, ``TAPCELL*`` (this covers ``FILLER_*``,
       ``TAP_*`` and ``PHY_EDGE_*`` instances)
   * - clock tree
     - instance ``clkbuf_*``, ``clkload*``, ``cts_*``
   * - repair buffers
     - instance ``hold*``, ``rebuffer*``, ``split*``, ``load_slew*``,
       ``max_length*``, ``max_cap*``, ``wire*``, ``remap*`` (the router's
       repair, ``remap`` cells first appear after clock tree synthesis)
   * - port buffers
     - instance ``input*``, ``output*``, ``port_buffer*``
   * - ECO gates
     - instance ``eco*``, ``eco_*_`` (release 1.1's patch)
   * - flattened logic
     - instance ``_N_``, the names synthesis gives to unnamed gates
   * - top-level cells
     - any other name without a dot (the partition's own port registers)

Partition by module and bin, in mW:

.. list-table::
   :header-rows: 1

   * - module or bin
     - cells
     - internal
     - switching
     - leakage
     - total
   * - flattened logic
     - 25,073
     - 1.3431
     - 1.7800
     - 0.0441
     - 3.1672
   * - clock tree
     - 435
     - 0.9561
     - 1.3045
     - 0.0016
     - 2.2621
   * - ``u_gain``
     - 1,209
     - 0.8031
     - 0.1227
     - 0.0006
     - 0.9264
   * - ``u_column_fft``
     - 852
     - 0.6736
     - 0.1119
     - 0.0003
     - 0.7859
   * - ``u_row_fft``
     - 867
     - 0.6201
     - 0.0925
     - 0.0003
     - 0.7128
   * - ``u_inverse_column_fft``
     - 852
     - 0.5915
     - 0.0758
     - 0.0003
     - 0.6676
   * - ``u_inverse_row_fft``
     - 717
     - 0.5570
     - 0.1063
     - 0.0003
     - 0.6636
   * - ``u_inbuf``
     - 407
     - 0.5321
     - 0.0066
     - 0.0001
     - 0.5388
   * - repair buffers
     - 3,213
     - 0.1614
     - 0.2465
     - 0.0218
     - 0.4297
   * - ``u_ola``
     - 274
     - 0.0880
     - 0.0128
     - 0.0001
     - 0.1008
   * - ten other modules, each below 0.1 mW
     - 847
     - 0.4894
     - 0.0444
     - 0.0002
     - 0.5343
   * - top-level cells
     - 48
     - 0.0597
     - 0.0036
     - 0.0000
     - 0.0634
   * - port buffers
     - 89
     - 0.0027
     - 0.0036
     - 0.0005
     - 0.0067
   * - ECO gates
     - 174
     - 0.0015
     - 0.0022
     - 0.0001
     - 0.0038
   * - fill, decap and tap
     - 49,050
     - 0
     - 0
     - 0
     - 0
   * - standard cells
     - 84,107
     - 6.8794
     - 3.9133
     - 0.0703
     - 10.8629

The ten other modules are ``u_synthesis``, ``u_tiles``, ``u_analysis``,
``u_ring``, ``u_control``, ``u_inverse_transpose``, ``u_forward_transpose``,
``u_scale``, ``u_drain`` and ``u_position_gate``. The module rows are mostly
the clock pins of their registers. The 5,964 SDFHx1 flops, the smallest scan
flop of the library, draw 4.909 mW of the partition. The top's own 3.599 mW
is 1.245 mW of clock tree, 0.305 mW in each of the four lanes, 0.228 mW of
repair buffers and less than 0.23 mW in each other module.

Leakage by threshold voltage, fill, decap and tap left out, in mW:

.. list-table::
   :header-rows: 1

   * - threshold voltage
     - partition cells
     - partition leakage
     - top cells
     - top leakage
   * - LVT
     - 8,935
     - 0.0110
     - 1,107
     - 0.0020
   * - RVT
     - 21,254
     - 0.0031
     - 9,056
     - 0.0014
   * - SLVT
     - 4,868
     - 0.0562
     - 372
     - 0.0057
   * - SRAMs
     - 7
     - 0.9023
     - 
     - 

At the typical corner the standard cells of a partition leak 0.070 mW in all,
so a swap of every SLVT cell could save at most 0.056 mW a partition.

SRAM enables
------------

``tests/power/enables_tb.sv`` is a testbench around the locked bench
``sdn_tb``, which it instantiates as ``bench``. At every rising edge of each
partition's ``clk`` it samples the ``ce`` of the seven SRAM wrappers of that
partition through hierarchical references and counts the edges at which
``ce`` is 1. In release 1.1 every SRAM takes the partition's ungated ``clk``,
so these edges are those of the macro's clock pin. The cycles from the first
quad accepted on are also counted apart, because the workload first loads its
configuration through the four ring stations, which takes until ``clk``
35,040. The testbench prints ENABLES PASS when the bench ended without error
and every SRAM of the four partitions was enabled at least once and no more
often than the cycles counted.

The four partitions gave the same counts. Run power-1, of 63,379 ``clk``
cycles, 28,339 of them from the first quad on:

.. list-table::
   :header-rows: 1

   * - SRAM
     - cycles enabled
     - fraction of the run
     - from the first quad on
     - ``ce_in`` duty, final-3
   * - ``u_forward_transpose.g_buffer[0]``
     - 26,112
     - 0.4120
     - 0.9214
     - 0.411998
   * - ``u_forward_transpose.g_buffer[1]``
     - 26,112
     - 0.4120
     - 0.9214
     - 0.411998
   * - ``u_inverse_transpose.g_buffer[0]``
     - 26,112
     - 0.4120
     - 0.9214
     - 0.411998
   * - ``u_inverse_transpose.g_buffer[1]``
     - 26,112
     - 0.4120
     - 0.9214
     - 0.411998
   * - ``u_ola.g_bank[0]``
     - 6,144
     - 0.0969
     - 0.2168
     - 0.0969406
   * - ``u_ola.g_bank[1]``
     - 4,864
     - 0.0767
     - 0.1716
     - 0.0767447
   * - ``u_control.u_profile``
     - 14,752
     - 0.2328
     - 0.5183
     - 0.232758

A partition has 130,208 enabled SRAM cycles of 443,653 (29.3%). The
transposes are enabled exactly once for each of the 26,112 quads. The profile
table is enabled 64 times before the first quad (its load) and 14,688 times
after it. In the four cycles before the reset reaches the SRAM controls,
``ce`` is unknown, and those are not counted.

Sign-off measures the partition that the design file names
(``"instance": "dut.u_plane_nw"`` in ``designs/sdn_plane-eco.json``). The
duty of each ``ce_in`` pin in final-3's activity file
(``activity/activity.tcl`` of ``sdn_plane-eco``) times 63,379 cycles gives
the counts above to within 0.03 cycles, which is the rounding of the six
digits that the file prints.

Expected savings
----------------

Once a gate is placed in front of an SRAM's clock pin and enabled by its
``ce``, the pin sees edges only in enabled cycles, so its 2.959 mW scales with
the fraction enabled. Sign-off reads the real rate of a gated clock from the
simulation. The existing gate ``u_analysis.u_gate0.u_icg``, for example, has
``GCLK`` at 9.08e8 toggles a second against 2.20e9 on ``CLK`` in final-3's
activity file. The analysis power of 7.5 mW is a fixed figure a macro and
does not change.

Each gate costs power of its own. The typical Liberty view of
ICGx1_ASAP7_75t_R (``asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``) gives about 1.4
fJ of internal energy per ``CLK`` cycle, enabled or not, at a 20 ps slew (the
``CLK`` pin plus the arc to ``GCLK``, both rails). Charging its 2.19 fF
``CLK`` pin at 0.7 V adds 1.07 fJ. At 1.1 GHz that is 2.7 uW, and the
leakage is 0.3 nW (319 pW), so a gate is charged 0.003 mW below. A gate
placed between a ``clkbuf_sram_*`` buffer and its macro would also move the
buffer's load (0.0136 mW of switching each) to the gated net, which is not
counted.

Each step, with the gates of the step before in place, in mW:

.. list-table::
   :header-rows: 1

   * - step
     - saving a partition
     - partition
     - block (top's own 3.60 + 4 partitions)
   * - release 1.1, final-3
     -
     - 40.01
     - 163.64
   * - gates on the two banks
     - 5.40
     - 34.61
     - 142.05
   * - gates on the four transpose buffers
     - 6.95
     - 27.66
     - 114.25
   * - gate on the profile table
     - 2.27
     - 25.40
     - 105.18
   * - power recovery off the clock network
     - about 0.2
     - about 25.2
     - about 104.38
   * - target
     -
     - at most 37.0
     - at most 151.7

The gates on the two banks alone meet both targets, with 2.4 mW to spare a
partition. Note that most of the saving comes from the 35,040 cycles of
configuration load at the start of the workload, in which the transposes
and the banks are idle. From the first quad on, the transposes are enabled in
92% of the cycles, so on streaming alone their gates would save 0.23 mW each,
against 1.74 mW each over the whole workload. The banks are enabled in 21.7% and 17.2% of the cycles
from the first quad on, below the 80 of 256 cycles (31%) of the plan. A
workload with a shorter load would show a smaller saving, but the workload is
locked.

A power recovery may take a smaller drive only on cells off the clock
network. The clock class (2.32 mW) and the registers' clock pins are out of
its reach, and the 5,964 SDFHx1 flops are already the smallest scan flop.
What it could touch is the combinational class (3.61 mW) and the repair
buffers. Off the clock network, the cells above the smallest drive of their
kind draw 0.56 mW (1,343 buffers and inverters 0.346 mW, 897 logic gates
0.170 mW, 444 hold buffers 0.044 mW). The 25,901 cells of the smallest drive
draw 3.05 mW and cannot shrink. Taking one step down saves part of a cell's
own energy and part of the load on its driver, so about 0.2 mW a partition is
expected and 0.5 mW is the most. Threshold-voltage swaps are not used,
because the leakage at the typical corner is 0.070 mW a partition.

What was run
------------

Both targets are in ``tests/power/power.mk``, which the Makefile does not
include yet. You can run them with ``make -f Makefile -f
tests/power/power.mk TARGET``:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - result
   * - ``power-breakdown``
     - runs ``scripts/power_breakdown.py`` on ``build/signoff/sdn_plane-eco``
       and ``build/signoff/sdn_top-eco`` (``POWER_SIGNOFF``), writes
       ``build/power/breakdown/*.txt``
     - the tables above; the instance tables are byte for byte those of
       final-3's sign-off folder
   * - ``power-breakdown-broken``
     - cuts the last field off line 1000 of a copy of the partition's
       instance table and runs the script on it
     - exit status 1, ``instances.tsv:1000: 5 fields, expected 6``
   * - ``power-enables``
     - simulates ``enables_tb`` with the ECO's RTL, the bench and the SRAM
       models from ``build/eco/src`` and ``+test=workload``, writes
       ``build/power/enables/enables.log``
     - BENCH PASS, ENABLES PASS, 4 s
   * - ``power-enables-broken``
     - the same with ``+test=no_such_case``
     - the bench stops at ``clk`` 37 with ``unknown test no_such_case``,
       ENABLES FAIL

The script also stops, with status 1, on a folder without ``report.json``.
The simulator ends with status 0 whether the count passes or not, so both
simulation targets read the verdict line of the log. ``power-enables`` only
checks that the ECO's sources exist, and you make them with ``make
eco-sources``, so that a power run never renews the ECO's stamps.

Not checked
-----------

No gate was added and no layout, power analysis or sign-off was run, so the
savings above are estimates from final-3's figures and the enable count. The
gate's cost is read from its Liberty tables at an assumed slew and load, not
from an analysis. The recovery figure is an estimate from the cell power of
final-3, with no recovery run. Only the typical corner was looked at, which
is where power is measured. The SRAM views are typical-only and charge the
same clock energy with ``ce`` low or high, and glitch power is left out of
sign-off's activity, so every figure here is an estimate.
