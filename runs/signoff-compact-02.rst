=============================================================
signoff-compact-02: the derivative's stepping A, SIGNOFF PASS
=============================================================

``signoff run signoff/efu_compact.toml --record`` at commit 11e88d0
(configuration of commit 7ba9b2a), on compact-02's layout 02d, took 29
minutes and ended::

   PASS  slack        45 of 45 items passed, 190 s
   PASS  drc          3 of 3 items passed, 615 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 1695 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 27 s
   SIGNOFF PASS efu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The planted faults of the floorplan check, which failed in
signoff-compact-01, now run with the derivative's settings and are each
caught. The power check at SS ran on the same files from
``signoff/efu_compact_ss_power.toml`` (``--only power``). The figures
are listed below and in runs/signoff.csv.

.. table:: signoff-compact-02

   ============================ ==================================
   Figure                       Value
   ============================ ==================================
   Setup slack, func SS/TT/FF   +36.1, +173.2, +225.8 ps
   Setup slack, shift SS/TT/FF  +3,551, +3,689, +3,765 ps
   Hold slack, SS/TT/FF         +27.9, +16.3, +8.9 ps (both modes)
   Die                          167.238 x 129.600 um, 21,674 um2
   Placed cells                 42,345
   Cell area                    6,449 um2
   Wire length                  316,086 um, 0 router violations
   Static IR drop               0.48% (VDD), 0.67% (VSS)
   Power at the workload, TT    41.12 mW, of it 35.88 mW in the macros
   Power at the workload, SS    40.29 mW
   Leakage, TT / SS             1,197.8 / 1,455.6 uW, of it 1,160.1 uW
                                in the macro views
   ============================ ==================================

The worst setup path runs in reduction, from ``stage2_rcp[2]`` to
``stage3_t[44]``, in the west zone. The worst hold is at a table
macro's write data input (``u_tables.g_table[7]``, ``wd_in[40]``) at
FF. The rtl check proved 5,396 of the 5,668 register next states
equal to the RTL. Its note leaves 272 of 17,610 compare points, in the
rounding stage, to 64 random runs of 20,000 cycles, as for the block. The
gatesim check ran the bench on the synthesized and the final netlists,
and the workload run on the final netlist prints ``FIGURE
cycles_per_result 3.000`` and ``FIGURE latency_cycles 23``. The macros' timing and power
rest on their typical-only views, so those parts are estimates.
