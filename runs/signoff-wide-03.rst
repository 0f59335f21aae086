==================================================================
signoff-wide-03: the wide-table derivative's second layout, PASS
==================================================================

``signoff run signoff/efu_wide.toml --record`` at commit 8b04651, on
layout 03d of runs/wide-03.rst, ended::

   SIGNOFF PASS efu_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed at the derivative's locked limits. Release 1.7
repeated the layout bit for bit and the run with ``--release``, and
the report lines below are from that run (runs/release-1.7.rst). The
worst setup path at SS runs in reduction, from ``capture_data[53]`` to
``stage1_fixed[71]`` (+42.1 ps), and the worst hold at FF is at the c6
macro's write data input (``u_tables.g_table[6]``, ``wd_in[2]``, from
``port_data[2]``, +8.8 ps). The rtl check proved the register next
states equal to the RTL but for 274 of 17,778 compare points in the
rounding stage, as in signoff-wide-02. The mutants check left the same
two survivors, the trailing-zero flag of review case M1 and the pending
write flag of review case M3. The power check at SS ran on the same
files from ``signoff/efu_wide_ss_power.toml`` (``--only power``). The
macros' timing and power rest on their typical-only views, so those
figures are estimates.

The layout is compared below with release 1.6 (signoff-wide-02) and
with the compact derivative's stepping A (signoff-compact-02). Cell
counts, flavors and hold buffers come from each final DEF, the overflow
from each global route, and the standard cells' leakage from the power
check's instance table.

.. table:: The second layout against release 1.6 and the compact derivative

   ============================== ====================== ====================== ======================
   Item                           Compact, stepping A    Wide, release 1.6      Wide, 03d
   ============================== ====================== ====================== ======================
   Placed standard cells          42,345                 42,755                 43,071
   Standard-cell area             6,449 um2              6,522 um2              6,536 um2
   Hold buffers                   339                    327                    246
   LVT / RVT / SLVT cells         6,170 / 34,668 /       11,745 / 29,336 /      5,166 / 37,060 / 845
                                  1,507                  1,674
   SLVT share by count            3.56%                  3.92%                  1.96%
   Wire length                    316,086 um             329,805 um             328,620 um
   Global route: edges over       4 / 0                  25 / 0                 33 / 0
   capacity / short of tracks
   Logic power at TT: clock,      5.24 mW: 1.49, 3.05,   5.39 mW: 1.47, 3.21,   5.27 mW: 1.52, 3.06,
   registers, other cells         0.70                   0.70                   0.69
   Power at the workload, TT      41.12 mW               31.07 mW               30.95 mW
   Leakage at SS, standard cells  296 uW (1,456 uW)      409 uW (1,054 uW)      239 uW (884 uW)
   (with the macro views)
   Leakage at TT, standard cells  38 uW (1,198 uW)       51 uW (695 uW)         28 uW (672 uW)
   (with the macro views)
   Static IR drop, VDD / VSS      0.48% / 0.67%          0.58% / 0.47%          0.37% / 0.38%
   Setup, func SS / TT / FF       +36.1 / +173.2 /       +40.0 / +184.0 /       +42.1 / +181.1 /
                                  +225.8 ps              +230.8 ps              +232.0 ps
   Setup, shift SS / TT / FF      +3,551 / +3,689 /      +3,512 / +3,664 /      +3,512 / +3,662 /
                                  +3,765 ps              +3,747 ps              +3,746 ps
   Hold, SS / TT / FF, both modes +27.9 / +16.3 / +8.9   +26.4 / +16.7 / +7.6   +26.0 / +16.1 / +8.8
                                  ps                     ps                     ps
   Clock arrival of ``clk``, SS   175.4 ps               192.8 ps               199.5 ps
   ============================== ====================== ====================== ======================

Against release 1.6, the standard cells leak 42% less at SS (239.2
against 409.1 uW) and 45% less at TT (27.9 against 51 uW), and the
logic power at TT falls by 0.12 mW, of it 0.15 mW in the registers,
while the clock network rises by 0.05 mW with 28 more cells in the
clock tree.
Setup at SS gains 2.1 ps and hold at FF 1.2 ps, with 81 fewer hold
buffers, since the registers take their final flavor before the tree
and the hold repair. Against the compact derivative the standard cells
leak 19% less at SS. The leakage by unit and by step of the flow, and
the cause of the difference, are in runs/wide-03.rst.

The clock arrival of ``clk`` at SS is 6.7 ps later than in release
1.6, so a top that balanced its tree against release 1.6's timing
models must take the new ones (doc/integration.rst, section 15.2).
