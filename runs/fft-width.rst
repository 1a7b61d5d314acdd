FFT word length from trial synthesis
====================================

The first synthesis of ``sdn_plane`` at ``FFT_WIDTH`` = 17 gave 34,055 cells,
26% above the planned 27,000. The synthesis settings were those of
``tools/synth.tcl`` at the time (slow corner, LVT and RVT ahead of SLVT,
registers kept, instantiated clock gates kept). The same script was then run on
copies of the RTL with the default changed to 16 and 15.

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - cells
     - registers
     - SLVT share
     - zero-profile error, largest (RMS)
   * - 17
     - 34,055
     - 6,382
     - 0.9%
     - 30 (6.2)
   * - 16
     - 32,589
     - 6,148
     - 0.7%
     - 58 (12.3)
   * - 15
     - 31,033
     - 5,914
     - 0.9%
     - 124 (24.6)

The error column comes from ``python3 model/check_model.py`` on random
full-range content, against the input samples.

Most of the partition is multipliers (22 of them, about 600 cells each) and the
FFT delay lines, and only part of each scales with the word length, so the
count falls by about 1,500 cells a bit. 15 comes nearest the plan and is within
the accepted range, so ``FFT_WIDTH`` is 15. No function was removed and nothing
was added to reach a count. The remaining excess over the plan is within the
specification's ceiling of 54,000 cells and is listed in the README.
