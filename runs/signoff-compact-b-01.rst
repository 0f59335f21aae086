===============================================================
signoff-compact-b-01: the derivative's stepping B, SIGNOFF PASS
===============================================================

``signoff run signoff/efu_compact_b.toml --record`` at commit 11e88d0,
on eco-b-compact-01's layout, took 22 minutes and ended::

   PASS  frozen       7 of 7 items passed, 153 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 1173 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 116 s
   SIGNOFF PASS efu_compact_b: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check found 0 cells added, removed, moved or resized against
the derivative's stepping A, no change to ports, pins, pin order,
outline, layers below M1 or clock tree, and 32 nets routed again. The
planted fault of the XOR check (one cell moved in B's GDS) was caught.
Two earlier runs of the same configuration were stopped before their
end, the first on the layout 02a when compact-02 moved to 02d, the
second when the recovery before the tree was left out, so neither gave
a verdict. The power check at SS ran on the same files from
``signoff/efu_compact_b_ss_power.toml`` (``--only power``).

.. table:: signoff-compact-b-01 against signoff-compact-02

   ============================ ========================== ==========================
   Figure                       Stepping A                 Stepping B
   ============================ ========================== ==========================
   Setup, func SS/TT/FF         +36.1, +173.2, +225.8 ps   +36.1, +173.1, +225.5 ps
   Setup, shift SS/TT/FF        +3,551, +3,689, +3,765 ps  +3,551, +3,689, +3,765 ps
   Hold, SS/TT/FF, both modes   +27.9, +16.3, +8.9 ps      +27.9, +16.3, +8.9 ps
   Wire length                  316,086 um                 316,362 um
   Static IR drop, VDD / VSS    0.48% / 0.67%              0.48% / 0.67%
   Power at the workload, TT    41.12 mW                   41.12 mW
   Power at the workload, SS    40.29 mW                   40.29 mW
   Leakage, TT / SS             1,197.8 / 1,455.6 uW       1,197.8 / 1,455.7 uW
   ============================ ========================== ==========================

The rtl check proved stepping B's final netlist against B's RTL, with
211 of 17,612 compare points left to 64 random runs of 20,000 cycles.
The equivalence checker of the own checks proved the same netlist
against B's RTL with the sticky register named (EQUIVALENT). The
gate-level workload gives 3.000 cycles per result and a latency of 23
cycles, as in stepping A.
