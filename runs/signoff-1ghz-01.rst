==================================================
signoff-1ghz-01: whole sign-off of the 1.0 GHz grade
==================================================

The layout of grade-02 was signed off at the grade's limits with
``signoff run signoff/efu_1ghz.toml --record``, on the configuration of
commit 15da758 and the tool rules of commit 77e5cd7, whose only change
to this layout is the cleared GDS dates. It took 24 minutes and wrote
the grade's 16 main figures to runs/signoff.csv. The verdict lines
follow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  macros       11 of 11 items passed, 55 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  crossings    8 of 8 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        45 of 45 items passed, 150 s
   PASS  corners      11 of 11 items passed, 150 s
   PASS  bench        14 of 14 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 474 s
   PASS  clocks       16 of 16 items passed, 475 s
   PASS  constrained  19 of 19 items passed, 475 s
   PASS  sdc          21 of 21 items passed, 475 s
   PASS  power        4 of 4 items passed, 540 s
   PASS  drc          3 of 3 items passed, 554 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  ir           2 of 2 items passed, 628 s
   PASS  gatesim      20 of 20 items passed, 635 s
   PASS  rtl          7 of 7 items passed, 1444 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efu_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below beside those of stepping A's
signoff-05. Slacks are in ps.

.. table:: Main figures of signoff-1ghz-01

   ==================================== ======================== ========================
   Figure                               Stepping A, 900 MHz      1.0 GHz grade
   ==================================== ======================== ========================
   Setup, func SS / TT / FF             +43.0 / +196.8 / +230.8  +31.4 / +102.1 / +132.7
   Setup, shift SS / TT / FF            +3516 / +3658 / +3738    +3631 / +3741 / +3802
   Hold, func SS / TT / FF              +33.4 / +20.2 / +11.3    +35.6 / +20.4 / +12.4
   Hold, shift SS / TT / FF             +33.4 / +20.2 / +11.3    +35.6 / +20.4 / +12.4
   Placed standard cells                42,580                   44,535
   Cell area (um2)                      6470                     6641
   Die area (um2)                       25853                    25853
   Wire length (um)                     331,760                  340,525
   Static IR drop                       0.43%                    0.58%
   Power at the workload (mW)           41.3 (estimate)          44.5 (estimate)
   Logic / macros (mW)                  5.42 / 35.88             6.15 / 38.30
   Clock skew, port registers (ps)      24.0, 10.2               24.6, 12.7
   DRC judged markers, router           0, 0                     0, 0
   violations
   Coverage, lines / branches           99.86% / 99.70%          99.86% / 99.70%
   ==================================== ======================== ========================

The whole run checked the testbench on the RTL and both netlists at the
grade's period, and the grade's final netlist against its RTL. The
planted faults of the project's own checks were not part of this run.
The grade's configuration now lists the nine faults of stepping A's on
the grade's build, and ``signoff run signoff/efu_1ghz.toml --only
faults`` caught all nine (``PASS  faults  9 of 9 items passed, 148 s``). The power figures rest on the macros' typical views and the
specification's per-macro estimate, which does not scale with the clock.
