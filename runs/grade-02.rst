==========================================
grade-02: repair aims 30 ps past the period
==========================================

grade-01 met the period at SS with +19.5 ps, and the flow's own estimate
read 3.2 ps below sign-off's. Reduction held 126 endpoints within 50 ps.
The second change widens that margin where the repair works, without a
new structure: flow/config_1ghz.mk sets SETUP_SLACK_MARGIN to 30 ps, so
that the repair at the tree, at global route and in the ECO stage swaps
thresholds and sizes on every path within 30 ps of the period. Nothing
else changed. The flow ran from synthesis's netlist again (2 minutes 25
s), and sign-off's timing run passed::

   PASS  slack        45 of 45 items passed, 133 s
   figures: period_ns=1 setup_slack_ns=0.031437 hold_slack_ns=0.012361

.. table:: grade-01 and grade-02

   ================================== ============= =============
   Figure                             grade-01      grade-02
   ================================== ============= =============
   Setup WNS, func SS (sign-off)      +19.5 ps      +31.4 ps
   Hold WNS, FF (sign-off)            +12.4 ps      +12.4 ps
   Flow estimate of setup, func SS    +16.3 ps      +30.0 ps
   Standard cells                     44,670        44,535
   Standard-cell area                 6,649 um2     6,641 um2
   SLVT by count                      7.00%         9.23%
   SLVT by area                       4.32%         6.03%
   LVT / RVT / SLVT cells             16,600 /      16,469 /
                                      24,942 /      23,957 /
                                      3,128         4,109
   Hold buffers                       1,349         1,335
   ================================== ============= =============

The placement is the same as grade-01's (LVT 14,750, RVT 25,162 and SLVT
2,784 of 42,696 placed standard cells), since the margin acts from the
clock tree on.

.. table:: Slack by endpoint class, grade-02 (ps)

   ============================= ============= ========== ============ =============
   Class                         Setup SS func < 50 ps    Hold FF func Hold FF shift
   ============================= ============= ========== ============ =============
   Operand capture and reduction +31.4         74         +18.6        +18.6
   Scheduler selects and array   +77.2         0          +18.8        +18.8
   Table read capture            +289.4        0          +19.2        +19.2
   Reconstruction                +76.0         0          +18.2        +18.2
   Result port                   +108.5        0          +40.5        +40.5
   Register port                 +216.5        0          +14.1        +14.1
   Scan shift                    +668.6        0          +12.4        +12.4
   Reset synchronizers           +836.9        0          +21.0        +21.0
   ============================= ============= ========== ============ =============

Inside the units the worst setup slack is now +57.4 ps (reduction,
``stage1_fixed[122]`` to ``stage2_exp_quotient[16]``), +76.0 ps
(reconstruction) and +77.2 ps (array). The 74 endpoints under 50 ps are
all operand captures from ``op_data``, ``op_func`` and ``op_tag``. Their
worst path, ``op_data[6]`` to ``u_reduce.capture_data[6]``, reads::

   0.7200    0.9352 v input external delay
   0.0292    0.9658 v input107/Y (BUFx2_ASAP7_75t_R)
   0.0281    0.9940 v hold4033/Y (BUFx2_ASAP7_75t_R)
   0.0389    1.0328 v hold4034/Y (BUFx4_ASAP7_75t_R)
   0.0409    1.0737 v hold4035/Y (BUFx4_ASAP7_75t_R)
   0.0304    1.1041 v hold5038/Y (BUFx2_ASAP7_75t_R)
                                        0.0314   slack (MET)

The minimum input delay of 0 ps, which the specification's limits fix,
asks for data delay at FF ahead of the capture register, and the four
hold buffers that give it cost 138 ps at SS. The repair placed
them and kept the path's setup slack positive. A nonzero minimum input
delay from the lane would remove them. The timer at FF (on sign-off's
SPEF of grade-02) shows why they are needed: the operand registers sit
behind their clock gate two buffer levels below it, and their clock
arrives at 128.3 ps against the 107.9 ps of the mean arrival that the
input delay counts from. Their clock can't be taken earlier, because the
gate's enable comes from ``op_valid`` and has only +39.6 ps of setup
slack at SS. This was left as it is.

Most of the other new hold buffers sit on direct transfers between
pipeline stages of one unit, such as ``stage2_tag[6]`` to
``stage3_tag[6]``. At FF the later stage's clock arrives 20.6 ps after
the earlier one's (128.7 against 108.1 ps), so the transfer had 8.6 ps
of hold slack, under the 10 ps that the repair keeps in hand. One buffer
took it to +25.3 ps. These buffers cost area and power only, since the
transfers have several hundred ps of setup slack.

This layout is the grade's final one.
