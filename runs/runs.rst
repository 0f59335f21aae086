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
   ========== ======== =========== ======== ========= ====== ======== ===== ========= ========= ================================

[1] Ideal clocks, wires by fan-out, before repair. The synthesis estimate
of the layout meets 1111 ps with 4 ps to spare.
