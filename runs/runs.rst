==============
Run table
==============

Each row is one run of the flow, named by its record. Slacks are at the
slow corner (SS, 0.63 V, 100 C) in the functional mode, in ps. Cells are
standard cells without taps, fill or macros; area is standard-cell area.
Figures that rest on the typical-only SRAM views are estimates.

.. table:: Runs

   ========== ======== =========== ======== ========= ====== ======== ===== ========= ========= ================================
   Run        Commit   Stage       WNS (ps) TNS (ps)  Hold   Overflow DRC   Cells     Area um2  Decision
   ========== ======== =========== ======== ========= ====== ======== ===== ========= ========= ================================
   synth-01   f4020fb  synthesis   −95 [1]  −10,893   .      .        .     31,973    4,625     three multiply-add units
   place-01   f4020fb  placement   −4.9     −5.0      −2.4   .        .     34,836    5,384     outline from area at 50%
   synth-02   39f5df6  synthesis   0 [2]    .         .      .        .     37,625    5,594     .
   place-02   c42bf4d  placement   −27.0    −540      −7.6   .        .     40,990    6,317     placed WNS within 5%
   ========== ======== =========== ======== ========= ====== ======== ===== ========= ========= ================================

[1] Ideal clocks, wires by fan-out, before repair. The synthesis estimate
of the layout meets 1111 ps with 4 ps to spare.

[2] The synthesis estimate of the layout meets 1111 ps with 1 ps to spare.

Placement rows are at the slow corner with placement parasitics and ideal
clocks; hold is the fast corner's worst slack. Synthesis areas are
Liberty areas, placement areas are LEF areas.
