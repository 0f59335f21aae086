=======================================================================
signoff-wide-c-01: the wide-table derivative's stepping C, SIGNOFF PASS
=======================================================================

``signoff run signoff/efu_wide_c.toml --record`` at commit 2c527b7, on
eco-c-wide-01's layout (DEF c7fbcb10...), took 31 minutes
beside other runs and ended::

   PASS  frozen       7 of 7 items passed, 193 s
   PASS  slack        45 of 45 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  bench        16 of 16 items passed, 279 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  gatesim      24 of 24 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  rtl          7 of 7 items passed, 1513 s
   PASS  faults       1 of 1 items passed, 324 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efu_wide_c: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check held stepping C to the derivative's stepping A: 0
cells added, removed, moved or resized, no change to ports, pins, pin
order, outline, layers below M1 or clock tree, and 60 nets routed again
against A, those of stepping B's change and of stepping C's. The planted
fault of the XOR check (one cell moved in C's GDS) was caught. The
crossing check counts 858 qualified crossings from the request
registers against 840 in stepping B, since the address, write flag and
write data now also reach the control flop and read holding bit 0
through the decode. The figures are compared with stepping B below. The
leakage at SS is that of ``signoff/efu_wide_c_ss_power.toml`` (``--only
power``) on the same files.

.. table:: signoff-wide-c-01 against signoff-wide-b-01

   ============================ ============================ ============================
   Figure                       Stepping B                   Stepping C
   ============================ ============================ ============================
   Setup, func SS/TT/FF         +42.1, +180.6, +232.4 ps     +42.1, +180.4, +232.4 ps
   Setup, shift SS/TT/FF        +3,512, +3,662, +3,746 ps    +3,511, +3,662, +3,745 ps
   Hold, SS/TT/FF, both modes   +27.0, +16.1, +8.8 ps        +26.5, +16.2, +8.8 ps
   Wire length                  328,996 um                   329,240 um
   Static IR drop, VDD / VSS    0.37% / 0.38%                0.37% / 0.38%
   Power at the workload, TT    30.95 mW                     30.95 mW
   Leakage at TT, with macros   672 uW                       672 uW
   Leakage at SS, standard      239.2 uW (884 uW)            239.2 uW (884 uW)
   cells (with macros)
   Synthesized cells            38,122                       38,149
   ============================ ============================ ============================

The worst paths are those of stepping A. The rtl check proved C's final
netlist against C's RTL with 274 of 5,742 registers' next states left
to 64 random runs of 20,000 cycles, which found no difference. The
equivalence checker of the own checks proved the same netlist against
C's RTL with both spare registers named (EQUIVALENT). The gate-level
workload gives 3.000 cycles per result and a latency of 23 cycles. The
mutants check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, with cases M1 and M3 of the design review as the
survivors. Line coverage is 99.86%.
