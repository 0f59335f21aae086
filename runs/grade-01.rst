==================================================
grade-01: synthesis and layout at the grade period
==================================================

The grade was synthesized with the functional SDC at 1000 ps (``make
GRADE=1ghz synth``, 47 s) and laid out by the unchanged flow (``make
GRADE=1ghz pnr-all``, 2 minutes 24 s at four threads). The flow settings
were those of the 900 MHz build; flow/config_1ghz.mk held only the
include of them and the period. The synthesis estimate met 1000 ps with
6 ps to spare::

   [FLOW-040] 39283 cells, 5593 of them registers, area 11582.1; the clock of 1000 ps is met with 6 ps
   to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Synthesis reads LVT and RVT only, and it took 14,800 LVT cells against
10,903 for 1111 ps. The sign-off timing run (``--only slack``) passed::

   PASS  slack        45 of 45 items passed, 152 s
   figures: period_ns=1 setup_slack_ns=0.019457 hold_slack_ns=0.012369

.. table:: Slack by endpoint class, grade-00 and grade-01 (ps)

   ============================= ============= ============= ============ ============
   Class                         Setup SS      Setup SS      Hold FF func Hold FF func
                                 grade-00      grade-01      grade-00     grade-01
   ============================= ============= ============= ============ ============
   Operand capture and reduction −68.0         +19.5         +21.3        +18.5
   Scheduler selects and array   −32.2         +89.1         +20.5        +18.5
   Table read capture            +256.3        +296.1        +23.8        +19.3
   Reconstruction                −28.4         +91.1         +21.0        +18.2
   Result port                   +46.5         +98.3         +51.1        +37.4
   Register port                 +186.6        +196.0        +11.7        +12.4
   Scan shift                    +433.2        +655.7        +11.3        +12.4
   Reset synchronizers           +799.5        +833.6        +15.8        +21.1
   ============================= ============= ============= ============ ============

The fix answers all three failing classes. Reduction stays the closest,
with 126 endpoints under 50 ps. The threshold mix of the placed standard
cells (taps, fill and decap out) moved as below.

.. table:: Threshold mix, placed standard cells

   ============================ ======== ======== ======= ========
   Layout                       LVT      RVT      SLVT    Total
   ============================ ======== ======== ======= ========
   route-07, placement          10,659   27,721   2,914   41,294
   route-07, final              8,878    30,371   3,331   42,580
   grade-01, placement          14,750   25,162   2,784   42,696
   grade-01, final              16,600   24,942   3,128   44,670
   ============================ ======== ======== ======= ========

The layout has 1,349 hold buffers against route-07's 705. The
difference is in register-to-register hold inside the units (225 buffers
into reduction, 134 into reconstruction and 122 into the array, against
24, 1 and 5), where the faster cells shortened the early paths, and in
scan links (215 against 109). The flow estimate of setup at the end was
+16.3 ps, 3.2 ps below sign-off's.
