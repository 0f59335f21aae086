=====================================================
signoff-1ghz-02: whole sign-off of the grade's layout
=====================================================

The layout of grade-04b was built again from synthesis, with an empty
flow folder, on commit 75c3ffa (``make GRADE=1ghz grade-layout``, about
9 minutes at four threads). Its final DEF and GDS have the SHA-256 of
grade-04b's (487ca201... and 7188a734...). It was signed off at the
grade's limits with ``signoff run signoff/efu_1ghz.toml --record``,
which took 33 minutes and wrote the grade's 16 main figures to
runs/signoff.csv. The verdict lines follow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  macros       11 of 11 items passed, 69 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  crossings    8 of 8 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        45 of 45 items passed, 177 s
   PASS  corners      11 of 11 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        14 of 14 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  exceptions   3 of 3 items passed, 528 s
   PASS  clocks       16 of 16 items passed, 528 s
   PASS  constrained  19 of 19 items passed, 528 s
   PASS  sdc          21 of 21 items passed, 528 s
   PASS  power        4 of 4 items passed, 591 s
   PASS  gatesim      20 of 20 items passed, 714 s
   PASS  drc          3 of 3 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 756 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 1974 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 29 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The main figures are listed below beside those of signoff-1ghz-01, the
sign-off of grade-02, which release 1.1 delivered. Slacks are in ps.

.. table:: Main figures of signoff-1ghz-02

   ==================================== ======================== ========================
   Figure                               signoff-1ghz-01          signoff-1ghz-02
   ==================================== ======================== ========================
   Setup, func SS / TT / FF             +31.4 / +102.1 / +132.7  +42.4 / +101.1 / +132.1
   Setup, shift SS / TT / FF            +3631 / +3741 / +3802    +3590 / +3715 / +3784
   Hold, func SS / TT / FF              +35.6 / +20.4 / +12.4    +30.2 / +17.9 / +7.4
   Hold, shift SS / TT / FF             +35.6 / +20.4 / +12.4    +28.9 / +17.7 / +7.4
   Placed standard cells                44,535                   43,413
   Cell area (um2)                      6641                     6566
   Wire length (um)                     340,525                  340,150
   Hold buffers                         1,335                    426
   LVT / RVT / SLVT cells               16,469 / 23,957 / 4,109  8,995 / 31,922 / 2,496
   SLVT by count / area                 9.23% / 6.03%            5.75% / 3.70%
   Static IR drop, VDD / VSS            0.58%                    0.51% / 0.52%
   Power at the workload, TT (mW)       44.5 (estimate)          44.35 (estimate)
   Logic / macros (mW)                  6.15 / 38.30             6.05 / 38.30
   Port registers from the mean, clk    12.7                     10.0 (func SS), 10.7
                                                                 (shift SS)
   DRC judged markers, router           0, 0                     0, 0
   violations
   Coverage, lines / branches           99.86% / 99.70%          99.86% / 99.70%
   ==================================== ======================== ========================

Setup in shift is the output path from ``reg_rst_n`` to ``reg_rdata``.
The worst setup in func at SS is now the enable of the operand capture
gate from ``op_valid`` (+42.4 ps). The worst hold at FF, in both modes,
is the write data of the constant-low table (+7.4 ps), a macro with a
typical-only view, so that figure is an estimate. The narrowest hold
from a port at FF is 12.3 ps (``reg_wdata[24]``), and 13.5 ps on the
operand port (``op_data[0]``), timed again on this run's parasitics.

The power check at TT split the logic's 6.05 mW into 1.91 mW of clock
network, 3.40 mW of registers and 0.75 mW of other cells. Leakage on the
same workload and parasitics, with the power check at TT
(``signoff/efu_1ghz.toml``) and at SS (``signoff/efu_1ghz_ss_power.toml``)
run on grade-04b's identical files, and for stepping A on route-07's
layout as release 1.0 rebuilt it (``signoff/efu_ss_power.toml``), is
below, by flavor as ``scripts/leakage_split.py`` sums the power check's
instance table. The macro views give a fixed 1,160.1 uW at every
corner, which no layout change moves.

.. table:: Leakage at the workload (uW)

   ================== ========== ========== ========== ========== ========== ==========
   Part               grade-02   grade-02   grade-04b  grade-04b  Stepping A Stepping A
                      SS         TT         SS         TT         SS         TT
   ================== ========== ========== ========== ========== ========== ==========
   LVT                281.9      30.9       142.6      15.3       128.8      13.4
   RVT                44.8       3.2        65.6       4.9        61.6       4.7
   SLVT               326.6      54.1       204.2      33.6       291.8      48.4
   Standard cells     653.3      88.2       412.4      53.8       482.2      66.4
   With the macros    1,813.4    1,248.3    1,572.5    1,213.9    1,642.3    1,226.5
   ================== ========== ========== ========== ========== ========== ==========

Standard-cell leakage at SS is 36.9% below grade-02's and 14.5% below
stepping A's, and 13.3% lower with the macro views counted. By unit at
SS, reduction holds 204.3 uW (119.7 of it SLVT), the array 71.2, the port
buffers and repair cells 61.8 (53.9 SLVT), reconstruction 38.3, the clock
tree and gates 18.0, the spares 11.7, the tables' logic 4.9 and the hold
buffers 0.9. Total power at the workload at SS is 43.49 mW for the grade
and 40.60 mW for stepping A.

The own checks passed on this layout (``make GRADE=1ghz
grade-own-checks``): ``RESET PATHS PASS``, the floorplan check (10
passed), the target check (SLVT 5.75% by count and 3.70% by area, core
1.301:1), ``SCAN SHIFT PASS`` through all nine chains, ``XPROP PASS`` on
the RTL and the final netlist, and the equivalence checker's
``EQUIVALENT (exit 0)`` for the final netlist against the RTL. The
mutants check left one survivor, review case M1, proved unobservable.
The rtl check left 275 of 17,614 compare points of the rounding stage
to 20,000 random cycles. The hand-off views were not written in this
run; release-1.2 writes and reads them back.
