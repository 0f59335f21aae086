===============================================================
signoff-compact-c-01: the derivative's stepping C, SIGNOFF PASS
===============================================================

``signoff run signoff/efu_compact_c.toml --record`` at commit 722f72a,
on eco-c-compact-01's layout (DEF 1af123f5...), with the testbench patch
as it stood before its last changes (see below), took 29 minutes and
ended::

   PASS  crossings    8 of 8 items passed, 86 s
   PASS  frozen       7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  bench        16 of 16 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  gatesim      24 of 24 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  rtl          7 of 7 items passed, 1158 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 231 s
   SIGNOFF PASS efu_compact_c: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check held stepping C to the derivative's stepping A: 0 cells
added, removed, moved or resized, no change to ports, pins, pin order,
outline, layers below M1 or clock tree, and 60 nets routed again against
A, those of stepping B's change and of stepping C's. The planted fault
of the XOR check (one cell moved in C's GDS) was caught. The crossing check counts 881 crossing endpoints against 863 in
stepping B: the address, write flag and write data registers of the
``reg_clk`` request now also reach the control flop and read holding
bit 0 through the decode, under the qualified crossing of the request
registers. The power check at SS ran on the same files from
``signoff/efu_compact_c_ss_power.toml`` (``--only power``).

.. table:: signoff-compact-c-01 against signoff-compact-b-01

   ============================ ========================== ==========================
   Figure                       Stepping B                 Stepping C
   ============================ ========================== ==========================
   Setup, func SS/TT/FF         +36.1, +173.1, +225.5 ps   +36.1, +172.9, +225.2 ps
   Setup, shift SS/TT/FF        +3,551, +3,689, +3,765 ps  +3,551, +3,689, +3,765 ps
   Hold, SS/TT/FF, both modes   +27.9, +16.3, +8.9 ps      +27.9, +16.3, +9.0 ps
   Wire length                  316,362 um                 316,751 um
   Static IR drop, VDD / VSS    0.48% / 0.67%              0.48% / 0.67%
   Power at the workload, TT    41.12 mW                   41.12 mW
   Power at the workload, SS    40.29 mW                   40.29 mW
   Leakage, TT / SS             1,197.8 / 1,455.7 uW       1,197.8 / 1,455.7 uW
   Synthesized cells            37,951                     38,015
   ============================ ========================== ==========================

The worst paths are those of stepping B: setup at SS from
``u_reduce.stage2_rcp[2]`` to ``u_reduce.stage3_t[44]``, hold at FF
from ``u_tables.port_data[8]`` into the constant-high table's write
data. The rtl check proved stepping C's final netlist against C's RTL
with 211 of 17,616 compare points left to random cycles. The
equivalence checker of the own checks proved the same netlist against
C's RTL with both spare registers named (EQUIVALENT). The gate-level
workload gives 3.000 cycles per result and a latency of 23 cycles. The
mutants check caught 29 of 30 mutants over all modules and 20 of 20 in
control logic. The one survivor, a stuck bit of reconstruction's
trailing-zero count (case M1 of the design review), is the one that
stepping B's run left, and lies within the bar.

The testbench patch changed after this run, to add the checks that the
hand-made mutants threshold_late, threshold_from_port and
outcome_in_flight called for. The release run of stepping C
(runs/release-1.5.rst) ran the whole sign-off again with the final
patch.
