====================================================
signoff-1ghz-b-02: the grade's stepping B signed off
====================================================

``signoff run signoff/efu_1ghz_b.toml --record`` at commit 9124141, on
eco-b-1ghz-01's layout (DEF 5f8ba4bc..., GDS 0ad5f9b5...) with the bench
of that commit, took 34 minutes and ended::

   PASS  slack        45 of 45 items passed, 186 s
   PASS  corners      11 of 11 items passed, 196 s
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 801 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  rtl          7 of 7 items passed, 1853 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 209 s
   SIGNOFF PASS efu_1ghz_b: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check compared the final DEF with grade-04b's and found no
change in ports, placement, base layers, pins, pin order, outline or
clock tree, with 0 cells added, removed, resized and moved. It counts
33 nets routed again where the layout step destroyed the wires of 31,
because the router also moved two neighbouring nets. A comparison of
both final DEFs finds those two (``u_reduce._00387_`` and
``u_reduce._10834_``) with new wires and unchanged pins. The rtl check
proved 5,399 of 5,674 registers' next states and left the other 275, in
the rounding stage as for stepping A, to 64 random runs of 20,000 cycles
with no difference. The mutants check's one survivor is review case M1.
The sticky run passed on the RTL, on the synthesized netlist and on the
final netlist, and the fault planted in the XOR of the layers below M1
was caught.

Slack by mode and corner is compared below with signoff-1ghz-02 on
grade-04b, the grade's stepping A.

.. table:: Slack against stepping A of the grade (ps)

   ====== ====== ============ ============ ====== ============ ============ ======
   Mode   Corner Setup A      Setup B      Change Hold A       Hold B       Change
   ====== ====== ============ ============ ====== ============ ============ ======
   func   SS     +42.4        +43.0        +0.6   +30.2        +30.2        0.0
   func   TT     +101.1       +101.1       0.0    +17.9        +17.9        0.0
   func   FF     +132.1       +131.5       −0.6   +7.4         +7.4         0.0
   shift  SS     +3,590.1     +3,590.1     0.0    +28.9        +30.2        +1.3
   shift  TT     +3,715.0     +3,715.0     0.0    +17.7        +17.7        0.0
   shift  FF     +3,783.6     +3,783.6     0.0    +7.4         +7.4         0.0
   ====== ====== ============ ============ ====== ============ ============ ======

The worst functional setup path of stepping A, from ``op_valid`` to the
operand capture gate's enable, reads +43.8 ps in B, 1.4 ps more, so the
worst path at SS is now in reduction (+43.0 ps). The worst hold at FF in
both modes is still the write data of the constant-low table (+7.4 ps),
a macro with a typical-only view. The other figures are listed below.

.. table:: Other figures against stepping A of the grade

   ==================================== ======================== ========================
   Figure                               A (signoff-1ghz-02)      B
   ==================================== ======================== ========================
   Synthesized cells                    39,274                   38,972
   Placed cells                         43,413                   43,413
   Wire length (um)                     340,150                  340,453
   Timed endpoints                      24,145                   24,147
   Static IR drop, VDD / VSS            0.51% / 0.52%            0.51% / 0.52%
   Power at the workload, TT (mW)       44.35 (estimate)         44.35 (estimate)
   Logic: clock, registers, other (mW)  1.91, 3.40, 0.75         1.91, 3.40, 0.75
   Power at the workload, SS (mW)       43.49 (estimate)         43.49 (estimate)
   Leakage at TT, cells / with macros   53.8 / 1,213.9 uW        53.8 / 1,213.9 uW
   Leakage at SS, cells / with macros   412.4 / 1,572.5 uW       412.4 / 1,572.5 uW
   Coverage, lines / branches           99.86% / 99.70%          99.86% / 99.70%
   ==================================== ======================== ========================

The power at SS is the power check run alone from
``signoff/efu_1ghz_b_ss_power.toml`` on the same files, and the leakage
is split by ``scripts/leakage_split.py`` from the power check's instance
table. The spares leak as before, connected or not, so leakage is the
same to the precision shown. The logic's power rose from 6.0537 to
6.0539 mW.
