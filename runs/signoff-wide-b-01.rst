=====================================================================
signoff-wide-b-01: the wide-table derivative's stepping B, all checks
=====================================================================

``signoff run signoff/efu_wide_b.toml`` at commit 0ab9c37, on
eco-b-wide-01's layout (DEF 09599907...), took 33 minutes beside other
runs and passed every check but the record, which needs a row of its
own in runs/signoff.csv::

   PASS  slack        45 of 45 items passed, 205 s
   PASS  frozen       7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  mutants      2 of 2 items passed, 822 s
   PASS  rtl          7 of 7 items passed, 1949 s
   PASS  faults       1 of 1 items passed, 167 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL efu_wide_b (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The row was then written by ``signoff run signoff/efu_wide_b.toml
--record --only design,bench,size,placement,routing,power,slack,constrained,exceptions,clocks,sdc``
at the same commit, whose eleven checks passed again, and committed
(ba7bc5e). The release run (runs/release-1.8.rst) ran the whole sign-off
of B again with the row in place.

The frozen check held stepping B to stepping A: 0 cells added, removed,
moved or resized, no change to ports, pins, pin order, outline, layers
below M1 or clock tree, and 33 nets routed again. The planted fault of
the XOR check (one cell moved in B's GDS) was caught. The crossing check
counts 840 qualified crossings from the request registers, with no
crossing outside the listed schemes. The figures are compared with
stepping A below. The leakage at SS is that of ``signoff/efu_wide_b_ss_power.toml``
(``--only power``) on the same files.

.. table:: signoff-wide-b-01 against signoff-wide-03

   ============================ ============================ ============================
   Figure                       Stepping A                   Stepping B
   ============================ ============================ ============================
   Setup, func SS/TT/FF         +42.1, +181.1, +232.0 ps     +42.1, +180.6, +232.4 ps
   Setup, shift SS/TT/FF        +3,512, +3,662, +3,746 ps    +3,512, +3,662, +3,746 ps
   Hold, SS/TT/FF, both modes   +26.0, +16.1, +8.8 ps        +27.0, +16.1, +8.8 ps
   Wire length                  328,620 um                   328,996 um
   Static IR drop, VDD / VSS    0.37% / 0.38%                0.37% / 0.38%
   Power at the workload, TT    30.95 mW                     30.95 mW
   Leakage at TT, with macros   672 uW                       672 uW
   Leakage at SS, standard      239.2 uW (884 uW)            239.2 uW (884 uW)
   cells (with macros)
   Synthesized cells            38,242                       38,122
   ============================ ============================ ============================

The worst setup path at SS is stepping A's, from
``u_reduce.capture_data[53]`` to ``u_reduce.stage1_fixed[71]``, and the
worst hold path at FF is A's too, from ``u_tables.port_data[2]`` into
c6's write data. The rtl check proved B's final netlist against B's RTL
with 274 of 5,740 registers' next states left to 64 random runs of
20,000 cycles, which found no difference. The gate-level workload gives
3.000 cycles per result and a latency of 23 cycles. The mutants check
caught 29 of 30 mutants over all modules and 19 of 20 in control logic;
the survivors are cases M1 and M3 of the design review, as in stepping
A. Line coverage is 99.86%.
