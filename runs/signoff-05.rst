==========================================
signoff-05: whole sign-off of route-07
==========================================

``signoff run signoff/efu.toml --record`` was run on the layout of
route-07 (scripts of commit 79051fe, configuration of commit f4eb688),
with the nine planted faults of the project's own checks and an empty
pending list. It took 30 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  macros       11 of 11 items passed, 65 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    8 of 8 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  slack        45 of 45 items passed, 152 s
   PASS  corners      11 of 11 items passed, 152 s
   PASS  bench        14 of 14 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  routing      6 of 6 items passed, 344 s
   PASS  exceptions   3 of 3 items passed, 387 s
   PASS  constrained  19 of 19 items passed, 387 s
   PASS  clocks       16 of 16 items passed, 387 s
   PASS  sdc          21 of 21 items passed, 387 s
   PASS  gatesim      20 of 20 items passed, 539 s
   PASS  drc          3 of 3 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 588 s
   PASS  power        4 of 4 items passed, 589 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  rtl          7 of 7 items passed, 1613 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 166 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The faults check planted each of the nine faults (floorplan, placement,
target, scan shift, four-state reset and reset-path checks) in a copy of
the project and saw each caught with its message. The mutants check left
two survivors: the trailing-zero bit of reconstruction, proved
unobservable (review case M1), and the reset bypass of the register-port
synchronizer in scan mode, which the bench's scan_exit run has caught
since commit 601ccae. The rtl check proved 17,335 of 17,608 compare points
and left 273, in the rounding stage of reconstruction, to 20,000 random
cycles.

.. table:: Main figures of signoff-05

   ============================ ======================
   Figure                       Value
   ============================ ======================
   Setup slack, func SS/TT/FF   +43.0, +196.8, +230.8 ps
   Setup slack, shift SS        +3,516 ps
   Hold slack, SS/TT/FF         +33.4, +20.2, +11.3 ps (both modes)
   Clock latency, skew (SS)     190 ps, 24 ps
   Placed cells                 42,580
   Cell area                    6,470 um2
   Utilization                  51.3%
   Static IR drop               0.43%
   DRC markers judged           0 (24,157 stock-class markers)
   Power at the workload        41.3 mW, of it 35.9 mW in the macros
   ============================ ======================

The figures are recorded in runs/signoff.csv. The macros' timing and
power rest on their typical-only views, so those parts are estimates. The
target check on the final DEF gives SLVT 7.82% of the 42,580 placed
standard cells by count and 6.16% by area (spares and ties in, taps and
fill out), and an aspect of 1.301:1.
