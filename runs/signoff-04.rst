======================================
signoff-04: whole sign-off of route-06
======================================

``signoff run signoff/efu.toml --record`` was run on the layout of
route-06 (commit e80d43d), with the hand-off copies in build/final/ and an
empty pending list. It took 28 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  macros       11 of 11 items passed, 62 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  crossings    8 of 8 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  slack        45 of 45 items passed, 168 s
   PASS  corners      11 of 11 items passed, 168 s
   PASS  bench        14 of 14 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 445 s
   PASS  constrained  19 of 19 items passed, 445 s
   PASS  exceptions   3 of 3 items passed, 445 s
   PASS  sdc          21 of 21 items passed, 445 s
   PASS  gatesim      20 of 20 items passed, 607 s
   PASS  drc          3 of 3 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 616 s
   PASS  power        4 of 4 items passed, 685 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  rtl          7 of 7 items passed, 1668 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check proved 17,298 of 17,575 compare points and left 277, in the
rounding stage of reconstruction, to 20,000 random cycles, as sign-off
does for a restructured datapath. Scan is compared with scan_en at 0, and
the scan outputs are not compared; the project's own scan shift check
covers them.

.. table:: Main figures of signoff-04

   ============================ ======================
   Figure                       Value
   ============================ ======================
   Setup slack, SS (func)       +33.6 ps
   Setup slack, shift, SS       +3,513 ps
   Hold slack, FF (both modes)  +11.6 ps
   Clock latency, skew (SS)     193 ps, 23 ps
   Clock slew at TT             33.6 ps
   Port skew                    13.5 ps
   Placed cells                 43,659
   Cell area                    6,534 um2
   Utilization                  51.6%
   Static IR drop               0.48% (3.4 mV)
   DRC markers judged           0
   Power at the workload        41.4 mW, of it 35.9 mW in the macros
   ============================ ======================

The figures are recorded in runs/signoff.csv. The macros' timing and
power rest on their typical-only views, so those parts are estimates.

The project's own checks were run on the same layout: the floorplan
check (10 of 10), the target check (aspect 1.301:1; SLVT was then
counted as 6.1% of all instances, fill included, which is not the
specification's measure: over the placed standard cells, spares and ties
in and taps and fill out, the same layout has 7.70% by count and 5.64% by
area, measured later by the corrected scripts/check_targets.tcl), the scan shift through all nine chains of the
final netlist and the four-state reset check of the RTL and the final
netlist all passed. The reset-path check passes on the netlist of
commit 8fe8ad5.

``make signoff`` was then run from a clean clone of commit b26b1f4, with
an empty build folder: synthesis, the layout flow to GDS and the views,
the whole sign-off and the project's own checks took 30 minutes. It gave
the same figures (setup +33.6 ps, hold +11.6 ps, 0.48% drop) and ended
``SIGNOFF PASS efu: 29 passed``, with the record check now comparing the
figures against runs/signoff.csv, and every own check passed.
