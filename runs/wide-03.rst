=====================================================================
wide-03: standard-cell leakage of the wide-table derivative by cause
=====================================================================

signoff-wide-02 measured 409.1 uW of standard-cell leakage at SS on the
wide-table derivative, against 295.5 uW on the compact derivative
(signoff-compact-02), with 11,745 LVT cells against 6,170. Both figures
come from the instance table of the power check at SS (``signoff run
signoff/efu_wide_ss_power.toml --only power`` and its compact twin).
This record finds where the difference sits, at which step of the flow
it arose and which paths hold it, and gives the runs that decided the
fix.

Every cell's master and its worst setup slack at SS were written from
each of the ten saved databases by ``make GRADE=wide pnr-flavors
EFU_FLAVOR_STAGE=stage`` (flow/report_flavors.tcl), with placement
estimates up to the tree, global-route estimates at 5_1_grt and the
flow's own extraction on the routed stages. scripts/flavor_census.py
joins these tables with the power check's instance table. The census was
run on three layouts rebuilt at commit 7341ea4: release 1.6's layout,
built with that release's flow/config_wide.mk (final DEF b83c965c...,
as released), the compact derivative's stepping A (c893cf26..., as
released) and the new layout of this record (9b3dd50f...).

1. Where
========

The cells and their leakage at SS are given below by unit, for release
1.6, the compact derivative and the new layout. Logic and registers are
counted apart. The columns give release 1.6, the compact derivative's
stepping A (Comp.) and the new layout, run 03d (New). Spares are the
130 groups, 126 in the compact derivative, with their flops.

.. table:: LVT and SLVT cells and leakage at SS by unit (uW)

   ==================== ========= ======= ======== ====== ========= ========== ======== ======= ======== ======
   Unit                 Kind      1.6 LVT 1.6 SLVT 1.6 uW Comp. LVT Comp. SLVT Comp. uW New LVT New SLVT New uW
   ==================== ========= ======= ======== ====== ========= ========== ======== ======= ======== ======
   Reduction            logic     3,120   1,055    137.4  2,795     704        103.7    1,986   467      84.4
   Reduction            registers 1,159   0        27.7   123       115        25.7     307     0        10.1
   Array                logic     225     34       36.9   261       66         38.7     184     21       35.4
   Array                registers 2,694   0        59.6   0         0          8.4      33      0        9.0
   Scheduler            registers 57      0        1.3    12        0          0.4      7       0        0.3
   Table unit           logic     0       0        0.9    0         0          0.2      0       0        0.9
   Table unit           registers 710     0        19.1   63        0          3.9      6       0        2.9
   Reconstruction       logic     685     170      27.8   612       153        26.2     312     83       18.0
   Reconstruction       registers 909     0        21.6   175       16         9.1      183     0        6.7
   Register port        registers 126     0        3.2    104       0          2.7      3       0        0.5
   Clock tree and gates logic     277     0        13.8   274       0          13.0     305     0        14.2
   Repair buffers       logic     219     415      45.5   207       441        47.4     276     274      42.6
   Spares               both      1,560   0        12.1   1,512     0          11.7     1,560   0        12.1
   Hold, port, other    both      4       0        2.2    32        12         4.4      4       0        2.1
   Total                          11,745  1,674    409.1  6,170     1,507      295.5    5,166   845      239.2
   ==================== ========= ======= ======== ====== ========= ========== ======== ======= ======== ======

Of the 113.6 uW between release 1.6 and the compact derivative, 82.3 uW
lie in registers (135.2 against 52.9 uW) and 33.7 uW in the reduction's
logic. The rest of the logic leaks 2.4 uW less than the compact
derivative's. The table unit, whose capture registers take the macros'
read data and whose logic holds the read-modify-write of a commit, has
no LVT or SLVT logic cell in either layout. Its 710 LVT registers are
LVT for the same reason as every other register (section 2), and keep
a median of 515 ps of routed slack.

2. When
=======

The table below counts the final LVT and SLVT cells by the step after
which each has kept its final flavor.

.. table:: Final LVT and SLVT cells by the step that gave them their flavor (cells / uW at SS)

   ====================== ============= ============= ============== =============== ============== ================
   Step                   1.6 LVT logic 1.6 LVT regs  1.6 SLVT logic Comp. LVT logic Comp. LVT regs Comp. SLVT logic
   ====================== ============= ============= ============== =============== ============== ================
   Synthesis              2,232 / 33.8  5,655 / 132.6 0              642 / 9.1       477 / 11.8     0
   Floorplan repair       34 / 0.0      0             0              387 / 4.1       0              384 / 32.5
   Global placement       2,484 / 23.0  130 / 2.7     1,330 / 110.3  3,505 / 40.1    127 / 2.7      777 / 66.1
   Tree and its repair    666 / 18.6    0             344 / 27.1     655 / 17.3      0              215 / 15.3
   Recovery after routing 452 / 4.9     0             0              302 / 3.3       0              0
   Recovery before fill   92 / 1.1      0             0              75 / 1.0        0              0
   ====================== ============= ============= ============== =============== ============== ================

The compact derivative also keeps 131 SLVT registers from its
floorplan repair (22.2 uW). Placement repair, detailed placement, the
global-route repair and the routed ECO gave no final LVT or SLVT cell in
either layout. The 130 and 127 LVT registers since global placement are
the spare flops, which are placed there.

3. Why
======

**Registers.** Synthesis maps every register to LVT. In the compact
derivative, the block's netlist missed 14 endpoints under the
floorplan's wire load, and the floorplan repair ran with its threshold
swap::

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 15843 instances: 4352 up, 0 up match, 0 down, 11491 VT

It took 4,985 registers to RVT on the way. The wide-table netlist meets
its clock there (+6.2 ps at synthesis), so the same repair stops at
once::

   [INFO RSZ-0098] No setup violations found

The recovery on the routed block keeps registers as they are, since a
register's hold time changes with its flavor and scan hold is not timed
there, and nothing later touched them. Of the
5,785 LVT registers of release 1.6, 5,768 kept 35 ps or more of routed
slack, with a median of 245 ps at placement and 196 ps routed.

**Reduction and repair buffers.** Timing-driven global placement gives
1,330 logic cells the SLVT flavor that they keep: 792 swaps at the same
drive, 154 resized cells and 384 new repair buffers. These cells had a
median slack of 111 ps before the step (ideal clocks, no wires) and 57
ps after it. At that stage 427 cells lie on paths that miss, 338 of
them in the reduction and 62 in reconstruction: the operand and result
port paths, which keep 390 ps inside the block beside the wide
subtracts and are timed against ideal clocks until the tree. The placed
design misses by 47.9 ps (30.7 ps after detailed placement) and meets
by 27.3 ps once the tree is built, so most of that sizing buys slack that
the routed design does not need. On the routed block the same 1,330
cells keep a median of 66 ps and at least 29.9 ps.

The recovery on the routed block then swaps every cell with 35 ps of
routed slack in rounds, and undoes every swap on a path that fell under
the bound, so a cell that shares a path with others stays fast however
much slack it has alone. Release 1.6 kept 1,642 SLVT logic cells with
35 to 160 ps of routed slack, against 1,310 in the compact derivative.

Neither the single macro row, the 56 um west zone nor the array across
the band shows in the census: the array's logic and the table unit's
logic have as few fast cells as the compact derivative's, and the
difference comes from every register and from the reduction's port
paths, which both layouts share.

4. Runs
=======

Each run below started from release 1.6's settings and changed only
what its row names. Setup and hold are the flow's figures at SS and FF,
on its own extraction at the end and at placement estimates after the
tree's repair. The leakage of 1.6 and 03d is the power check's; that of
the other runs is an estimate from the mean leakage of each master in
the instance tables above.

.. table:: Runs that decided the fix

   === =========================================== ======== ========== ======== ============ ======== =============
   Run Change                                      Setup    After tree Hold     Hold buffers Overflow Leakage SS
   === =========================================== ======== ========== ======== ============ ======== =============
   1.6 release 1.6, layout W1b                     +29.9 ps +27.3 ps   +10.2 ps 327          25       409.1 uW
   03a 1.6's routed block, cells left tried singly +30.7 ps .          .        327          .        342 uW (est.)
   03b registers to RVT after placement, rounds    +34.9 ps +33.0 ps   +10.1 ps 246          33       311 uW (est.)
   03c 03b, registers also singly at placement     +16.8 ps +21.3 ps   +10.2 ps 270          43       242 uW (est.)
   03d 03b, routed cells left tried singly         +32.5 ps +33.0 ps   +10.1 ps 246          33       239.2 uW
   === =========================================== ======== ========== ======== ============ ======== =============

03a ran as a scratch stage on release 1.6's routed database: 136
swaps in rounds and 2,839 one at a time, with setup at +30.7 ps. It showed
that the routed block holds more than the rounds find, but the 5,785
registers stay.

03b (flow/place.tcl, commit 00ce861) swaps registers whose worst placed
path keeps 45 ps after global placement, ahead of the tree, so that the
tree and the hold repair see the flavor that is kept. It made 5,117
swaps. Placed setup fell from −47.9 to −54.8 ps (TNS −335 to −356 ps), but
after the tree's repair the setup slack was 33.0 ps against 27.3 ps and
at global route 32.9 ps against 24.3 ps, with 246 hold buffers against
327. Of the registers with 45 ps at placement, 10 ended under 35 ps on
the routed block.

03c (commit d02a170) tried the registers left by the rounds one at a
time at placement. It took 83 more registers to RVT, but the setup
slack after the tree fell to 21.3 ps and at the end to 16.8 ps, so it
was rejected: at placement the operand paths' misses hide which
registers can go.

03d (commit 8b04651) keeps 03b and tries the cells left by the routed
recovery's rounds one at a time, on the routed block only. After
routing, the rounds made 5,223 swaps and the single pass 3,499; before
fill, 10 more. Global routing left 33 edges over their adjusted
capacity, none short of tracks, and detailed routing ended with no
violation. 03d is the derivative's new layout; signoff-wide-03 signed it
off.

5. Before and after
===================

The leakage at SS is given below by cause, from the census of release
1.6 and of 03d.

.. table:: Standard-cell leakage at SS by cause, release 1.6 against 03d

   ===================================== ================ ================ =========================
   Cause                                 Release 1.6      03d              Fix
   ===================================== ================ ================ =========================
   LVT registers since synthesis         5,655 / 132.6 uW 539 / 12.8 uW    registers after placement
   SLVT logic since global placement     1,330 / 110.3 uW 677 / 69.7 uW    routed cells singly
   SLVT logic since the tree             344 / 27.1 uW    168 / 15.2 uW    routed cells singly
   LVT logic since synthesis             2,232 / 33.8 uW  1,498 / 23.6 uW  routed cells singly
   LVT logic since placement or the tree 3,150 / 41.6 uW  2,224 / 29.9 uW  routed cells singly
   LVT logic from the routed recovery    544 / 6.0 uW     741 / 9.4 uW     SLVT cells one step down
   LVT tie cells and spare flops         164 / 2.7 uW     164 / 2.7 uW     none
   RVT cells                             29,336 / 55.0 uW 37,060 / 75.9 uW more cells at RVT
   Total                                 409.1 uW         239.2 uW
   ===================================== ================ ================ =========================

The sign-off figures of 03d are in runs/signoff-wide-03.rst: 239.2 uW
at SS against the compact derivative's 295.5 uW, 27.9 uW at TT against
51 uW, and logic power at TT of 5.27 mW against 5.39 mW.

6. Open
=======

677 SLVT logic cells still date from global placement (69.7 uW), and
113 SLVT logic cells sit under 35 ps on the routed block. A placement
whose repair aims at routed timing, or port budgets that see the tree's
latency before it is built, was not tried. The tree has 305 buffers and
gates against 277 in release 1.6, and clock power at TT rose from 1.47
to 1.52 mW; which of the changes grew it was not isolated.

7. Plans of steppings B and C
=============================

The plan steps ran again on 03d's routed database (``make GRADE=wide
wide-plans``, in the run of release 1.7), as in runs/wide-02.rst. Both
found a spare for every role. The plan of B kept 29.5 ps over its floor
after 95 trials, against 23.4 ps by distance and 25.3 ps on release
1.6's layout. The plan of C kept 35.4 ps after 51 trials, where the
plan by distance missed by 3.4 ps at ``spare_113_ao22``, against
21.6 ps on release 1.6's layout::

   Stepping A at placement parasitics: 299 slacks at 152 pins
   Plan: margin 29.5 ps at spare_093_flop/QN hold, against 23.4 ps by distance, after 95 trials
   Stepping B at placement parasitics: 293 slacks at 152 pins
   Plan: margin 35.4 ps at u_regport.request_addr\[1\]$_DFF_P_/QN hold, against -3.4 ps by distance, after 51 trials

.. table:: Spares of the plans on 03d

   ============ ================== ============ ==================
   Role of B    Spare              Role of C    Spare
   ============ ================== ============ ==================
   flop         spare_093_flop     flop         spare_123_flop
   set_gate     spare_081_ao22     decode_1     spare_124_nand2_0
   write_gate   spare_113_nor2_0   decode_2     spare_123_nand2_0
   access_gate  spare_114_nand2_1  decode_3     spare_123_nor2_0
   access_inv   spare_104_inv_0    decode_4     spare_123_nand2_1
   clear_gate_n spare_103_nand2_1  decode_5     spare_123_nor2_1
   clear_inv    spare_093_inv_2    access_gate  spare_124_nand2_1
   keep_gate    spare_093_nor2_0   write_gate   spare_124_nor2_0
   next_gate    spare_092_ao22     keep_gate    spare_125_nor2_0
   read_inv     spare_075_inv_1    next_gate    spare_124_ao22
   read_gate    spare_064_ao22     control_inv  spare_111_inv_1
   .            .                  select_inv   spare_124_inv_0
   .            .                  read_gate    spare_125_ao22
   ============ ================== ============ ==================

Stepping B, built from its plan in its own variant, routed 33 nets
again with no router violation, and its sticky flop ``spare_093_flop``
sits on ``clknet_leaf_19_clk`` at position 33 of the chain from
``scan_in[2]``. Its flow report gives +32.2 ps of setup at SS and +10.1
ps of hold. Neither stepping was extracted by sign-off, proved
equivalent or signed off.
