==============================================================
signoff-wide-02: the wide-table derivative, SIGNOFF PASS
==============================================================

``signoff run signoff/efu_wide.toml --record`` at commit a6f2379, on
wide-01's layout W1b (the same layout as signoff-wide-01), took 22
minutes and ended::

   PASS  slack        45 of 45 items passed, 139 s
   PASS  drc          3 of 3 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 530 s
   PASS  ir           2 of 2 items passed, 535 s
   PASS  rtl          7 of 7 items passed, 1212 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 54 s
   SIGNOFF PASS efu_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed at the derivative's locked limits: setup +40.0 ps in
the functional mode at SS, hold +7.6 ps at FF, a die of 21,674 um2
against the goal of 21,700 um2, DRC and LVS, and a static drop of 0.58%
with the locked macro powers (3.0 mW for each 256x128 macro and 0.9 mW
for c6). The worst setup path runs in reduction, from
``stage2_rcp[10]`` to ``stage3_t[32]``, in the west zone, and the worst
hold is at a 256x128 macro's write data input (``u_tables.g_table[2]``,
``wd_in[66]``, from ``stage_data[2]``) at FF. The rtl check proved the
register next states equal to the RTL but for 274 of 17,778 compare
points in the rounding stage, which rest on 20,000 random cycles. The
mutants check left two survivors: the trailing-zero flag of review case
M1 and the pending write flag of review case M3, which is equivalent
with three units. The power check at SS ran on the same files from
``signoff/efu_wide_ss_power.toml`` (``--only power``). The macros'
timing and power rest on their typical-only views, so those figures are
estimates.

The derivative is compared below with the compact derivative's stepping
A as signoff-compact-02 measured it, on the same outline, pins and
constraints. Cell counts, flavors and hold buffers come from each final
DEF, the overflow from each global route (compact-01 P2 and wide-01
W1b), and the leakage of the standard cells from the power check's
instance table (``scripts/leakage_split.py``).

.. table:: The wide-table derivative against signoff-compact-02

   ============================== ====================== ======================
   Item                           Compact, stepping A    Wide-table, stepping A
   ============================== ====================== ======================
   Table macros                   8 x 256x64, 1 x 256x32 4 x 256x128, 1 x 256x32
   Macro area                     5,969 um2              5,969 um2
   Die area                       21,674 um2             21,674 um2
   Placed standard cells          42,345                 42,755
   Standard-cell area             6,449 um2              6,522 um2
   Hold buffers                   339                    327
   LVT / RVT / SLVT cells         6,170 / 34,668 /       11,745 / 29,336 /
                                  1,507                  1,674
   Wire length                    316,086 um             329,805 um
   Global route: edges over       4 / 0                  25 / 0
   capacity / short of tracks
   Logic power at TT: clock,      5.24 mW: 1.49, 3.05,   5.39 mW: 1.47, 3.21,
   registers, other cells         0.70 (clock 28%)       0.70 (clock 27%)
   Macro power at the workload,   35.88 mW               25.68 mW
   TT
   Power at the workload, TT      41.12 mW               31.07 mW
   Leakage at SS, standard cells  296 uW (1,456 uW)      409 uW (1,054 uW)
   (with the macro views)
   Leakage at TT, standard cells  38 uW (1,198 uW)       51 uW (695 uW)
   (with the macro views)
   Static IR drop, VDD / VSS      0.48% / 0.67%          0.58% / 0.47%
   Setup, func SS / TT / FF       +36.1 / +173.2 /       +40.0 / +184.0 /
                                  +225.8 ps              +230.8 ps
   Setup, shift SS / TT / FF      +3,551 / +3,689 /      +3,512 / +3,664 /
                                  +3,765 ps              +3,747 ps
   Hold, SS / TT / FF, both modes +27.9 / +16.3 / +8.9   +26.4 / +16.7 / +7.6
                                  ps                     ps
   ============================== ====================== ======================

The derivative adds 410 placed cells (73 um2). At synthesis its table
unit has 1,350 cells against the block's 880, for the 128-bit rows, the
64-bit partner register and the slots of the write. Its wire grows by
4.3%, with every macro in one row whose pin edges span 84 um. The power figures differ mainly
in the macros. Their views give a 256x128 access the energy and leakage
of a 256x64 access, so four wide macros read once per element draw half
of what eight narrow ones do, and the views' fixed leakage halves as
well. A real 256x128 macro moves twice the bits per access, which is why
the specification takes 3.0 mW per macro for the drop, and the macro
power here is an estimate that favours the derivative. The standard
cells keep more LVT (11,745 against 6,170). The threshold recovery on
the routed block keeps a cell at LVT when its worst path has less than
35 ps to spare, and this layout ends with more such cells, so the
standard cells' leakage at SS is 38% higher (409 uW against 296 uW), of
it 217 uW in LVT cells and 137 uW in SLVT cells. The drop on
VDD rises to 0.58%, at a clock buffer in the second pin channel (145.3,
97.5), and the drop on VSS falls, both far within 3%. The hold slack at FF is 1.3 ps lower, at a macro's write data
input, where the repair adds delay only at ends under its margin.
