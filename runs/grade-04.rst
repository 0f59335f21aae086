==========================================
grade-04: hold repair without padding
==========================================

grade-03 left 802 hold buffers, and its shift-mode ECO added 156 of them
to a block with 5 ends under 0 ps and none of the others under the
10 ps margin. The layout tool's hold repair pads ends that already meet
the margin unless it is told not to. Repeated on the same input
database with the option that stops this, the repair added 4 buffers and
reached 10.4 ps (tools/logs/pnr_hold_repair.txt).

The margin itself stays at 10 ps. ``HOLD_REPAIR_PADDING = 0`` in
flow/grade_1ghz.mk now has every hold repair of the grade's flow (after
the tree, at global route and in both ECO modes) add delay only at ends
under it. The tools folder holds the hook that does so. grade-04 is
grade-03 with that setting, from the same placement. grade-04b adds the
routed recovery after detailed routing of grade-03b, so that the ECO's
repair sees the slower paths, and is the grade's layout. Both ran from
grade-03's placement with the settings of commit c814f2b and
``HOLD_REPAIR_PADDING=0`` given to make. From commit 75c3ffa on, a clean
build of the grade gives grade-04b's layout (signoff-1ghz-02). Sign-off's
timing runs passed::

   grade-04   figures: period_ns=1 setup_slack_ns=0.043257 hold_slack_ns=0.007415
   grade-04b  figures: period_ns=1 setup_slack_ns=0.042386 hold_slack_ns=0.007415

The worst hold ends are write data into the constant-low table, where
sign-off's early derate on the macro's typical-only view reads 2 to
3 ps below the flow. The flow's own worst hold after the ECO was 10.0 ps.

.. table:: Hold buffers of grade-04b by the stage that added them

   ======================= ======== =========
   Stage                   grade-03 grade-04b
   ======================= ======== =========
   Repair after the tree   406      371
   Repair at global route  225      38
   ECO, shift mode         156      17
   ECO, functional mode    15       0
   All                     802      426
   ======================= ======== =========

The census by endpoint class and cause, from sign-off's timing of each
final layout, is below beside grade-02's and route-07's.

.. table:: Hold buffers by cause

   ============================ ======== ======== ======== =========
   Cause                        route-07 grade-02 grade-03 grade-04b
   ============================ ======== ======== ======== =========
   Scan links                   109      213      151      21
   Port inputs                  335      358      327      259
   Macro inputs                 225      308      226      144
   Skew into a gated branch     7        80       12       0
   Skew between other branches  29       376      86       2
   All                          705      1,335    802      426
   ============================ ======== ======== ======== =========

.. table:: Hold buffers by endpoint class

   ============================= ======== ======== =========
   Class                         grade-02 grade-03 grade-04b
   ============================= ======== ======== =========
   Operand capture and reduction 452      269      158
   Scheduler selects and array   96       15       0
   Table read capture            310      226      144
   Reconstruction                138      30       1
   Register port                 105      102      98
   Scan shift                    229      156      24
   Reset synchronizers           5        4        1
   ============================= ======== ======== =========

Of the 259 buffers on port inputs, 157 sit on the operand captures (two
or three on each bit) and 98 on the register port. Their cause is the
0 ps minimum input delay, which the specification's limits fix, against
registers clocked 17.6 ps (median) after the mean arrival that the
delay counts from. grade-05 tried three clock structures for them.

.. table:: grade-03, grade-04 and grade-04b

   ============================== ========= ========= =========
   Figure                         grade-03  grade-04  grade-04b
   ============================== ========= ========= =========
   Setup WNS, func SS (ps)        +39.0     +43.3     +42.4
   Hold WNS, FF (ps)              +11.5     +7.4      +7.4
   Hold buffers                   802       426       426
   LVT / RVT / SLVT cells         9,423 /   9,466 /   8,995 /
                                  31,426 /  31,291 /  31,922 /
                                  2,927     2,656     2,496
   SLVT by count / area           6.69% /   6.12% /   5.75% /
                                  4.37%     3.93%     3.70%
   Standard cells                 43,776    43,413    43,413
   Standard-cell area (um2)       6,593     6,566     6,566
   Cell leakage at SS / TT (uW)   448.3 /   428.7 /   412.4 /
                                  59.3      56.3      53.8
   Logic power at TT (mW)         6.06      6.06      6.05
   ============================== ========= ========= =========

Leakage and logic power come from the power check on the grade's
workload at TT (``signoff/efu_1ghz.toml``) and at SS
(``signoff/efu_1ghz_ss_power.toml``), with the fixed 1,160.1 uW of the
nine macro views left out. grade-04b's standard-cell leakage at SS is
36.9% below grade-02's (653.3 uW). Its leakage by flavor and unit is in
signoff-1ghz-02.

Global routing left 1 gcell edge 1 track over its adjusted capacity in
both runs, and the router ended with 0 violations.
