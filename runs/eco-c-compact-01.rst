======================================================
eco-c-compact-01: stepping C of the compact derivative
======================================================

Stepping C of the derivative was built from the final database of its
stepping B (release 1.4's layout, DEF 1a37a847..., in ``build/compact``)
by ``make GRADE=compact grade-layout-c``: the patched sources, synthesis
of C's RTL, and ``pnr-stepping-c final-copies-c``. Before the change, the
stepping B scripts were split into the common file and B's own roles,
and stepping B rebuilt from them gave the same plan, DEF and GDS
(1a37a847..., 3cdb53aa...). Plan, change, final report and GDS merge of
stepping C took under two minutes. The change log reads::

   FLW-0994 Threshold bit 0: u_reduce._21714_/B3 on u_reduce._21714__12
   FLW-0994 Threshold bit 1: u_reduce._21712_/B on u_reduce._21714__12
   FLW-0994 Threshold bit 1: u_reduce._21714_/A2 on u_reduce._21714__12
   FLW-0994 Threshold bit 1: u_reduce._21714_/A3 on u_reduce._21714__12
   FLW-0983 STATUS clear term: complete on u_regport._0045_
   FLW-0983 STATUS clear term: select on u_regport._0050_
   FLW-0983 STATUS clear term: write on _1431_
   FLW-0995 CONTROL decode: address bit 0 from net2331, terms _1432_, u_regport._0049_, _1433_, u_tables._0224_, net2481, net690
   FLW-0985 Spares used: spare_113_flop, spare_116_nand2_1, spare_121_nand2_1, spare_120_nand2_1, spare_115_nor2_0, spare_119_nor2_0, spare_114_nand2_1, spare_115_nand2_1, spare_114_nor2_1, spare_114_nor2_0, spare_114_ao22, spare_090_inv_0, spare_115_inv_1, spare_107_ao22
   FLW-0987 Control flop spare_113_flop: clock clknet_leaf_16_clk from port clk through 4 buffers, scan chain from scan_in[4], position 362
   FLW-0996 The compare feeds u_reduce.stage1_oor$_DFF_P_, u_reduce.stage1_pass$_DFF_P_, u_reduce.stage1_trig$_DFF_P_
   FLW-0986 Stepping C: 36 nets routed again.

The four threshold pins that stepping B tied low were found on the
tie-low output where stepping B had put them. The ``STATUS`` select is
an AND3 whose first input is an AND5 that takes address bit 0 through
two inverters from the register's QN output (``net2331``). The other
inputs of the two gates, ``_1432_`` and ``u_regport._0049_`` of the AND3
and ``_1433_``, ``u_tables._0224_``, ``net2481`` and ``net690`` of the
AND5, are the six terms of the decode. With the complement of bit 0 as
the seventh input, the decode is three NAND2, two NOR2 and a last NAND2
that gives ``CONTROL`` selected, complemented.

1. Gates and spares
===================

The gates of the change and the spares that the plan chose are listed
below. Every net of the change is named ``stepping_c_*``.

.. table:: Gates of OOR_HIGH

   ============ ================== ============================================== =========================
   Role         Spare              Function                                       Output net
   ============ ================== ============================================== =========================
   flop         spare_113_flop     ``OOR_HIGH``, D from the next state            (QN on the scan chain)
   decode_1     spare_116_nand2_1  NAND2 of ``_1432_`` and ``u_regport._0049_``   stepping_c_decode_1
   decode_2     spare_121_nand2_1  NAND2 of ``_1433_`` and ``u_tables._0224_``    stepping_c_decode_2
   decode_3     spare_120_nand2_1  NAND2 of ``net2481`` and ``net690``            stepping_c_decode_3
   decode_4     spare_115_nor2_0   NOR2 of NOT bit 0 and decode_1                 stepping_c_decode_4
   decode_5     spare_119_nor2_0   NOR2 of decode_2 and decode_3                  stepping_c_decode_5
   decode_6     spare_114_nand2_1  NAND2 of decode_4 and decode_5: NOT selected   stepping_c_decode_6
   access_gate  spare_115_nand2_1  NAND2 of completed access and write flag       stepping_c_access_n
   write_gate   spare_114_nor2_1   NOR2 of NOT selected and access_n: write       stepping_c_write
   keep_gate    spare_114_nor2_0   NOR2 of QN and write: bit AND NOT write        stepping_c_keep
   next_gate    spare_114_ao22     write AND data bit 0, OR reset_n AND keep      stepping_c_next
   control_inv  spare_090_inv_0    the bit, from QN, to the four threshold pins   stepping_c_oor_high
   select_inv   spare_115_inv_1    selected, from decode_6                        stepping_c_select
   read_gate    spare_107_ao22     old input of read holding bit 0, OR selected   stepping_c_control_0
                                   AND the bit
   ============ ================== ============================================== =========================

Data bit 0 comes from ``_1435_``, a true copy of the write data
register's output, ``reset_n`` from ``_1427_``, a copy of the core reset
synchronizer's output, and the complement of address bit 0 from
``net2331``. The change connects 14 spares, moves the four threshold
pins and the D pin of ``u_regport.hold_data[0]``, and routes 36 nets
again. The detailed router reported 0 violations.

2. Spares by the timing of their paths
======================================

With ``ECO_SPARE_CANDIDATES = 4`` the plan tried 64 choices on placement
parasitics: the four nearest free flops to the flop's place, each with
its own gates by distance, then the four nearest spares to each gate's
place and to each cell that it joins (the inverter also near the
compare), then the four nearest copies of each source. The plan by
distance alone would have left 21.7 ps above the floor, at the QN
output of its flop (hold). The chosen plan leaves 30.1 ps, also at the
flop's QN output (hold). Its flop is 12.7 um from its place, and the
inverter to the threshold pins sits by the compare, 11.9 um from its
place, so the long wire of the change runs from the flop to that
inverter.

On the flow's extraction after the route, the points of the change
compare with stepping B as follows (``make GRADE=compact
stepping-c-paths``, one session a corner and mode). The figures of
stepping C are also those of release 1.5's rebuild.

.. table:: Worst slack at the points of the change (ps)

   ===== ====== ===== ======= ======= ======
   Mode  Corner Check B       C       Change
   ===== ====== ===== ======= ======= ======
   func  SS     setup +315.2  +239.4  −75.8
   func  SS     hold  +48.6   +83.4   +34.8
   func  FF     setup +663.3  +623.3  −40.0
   func  FF     hold  +18.8   +38.1   +19.3
   shift SS     setup +6156.7 +6109.4 −47.3
   shift SS     hold  +48.6   +83.4   +34.8
   shift FF     setup +6582.2 +6563.6 −18.6
   shift FF     hold  +18.8   +38.1   +19.3
   ===== ====== ===== ======= ======= ======

The worst setup point of C at SS is the D pin of the read holding
register ``u_regport.hold_data[0]``, whose path now passes the read
gate and keeps 239.4 ps (315.2 ps in B). The worst hold point in both
steppings is the control flop's QN output, which in B drives only the
scan chain (48.6 ps) and in C also the keep gate and the inverter
(83.4 ps). The paths that the change names are listed below.

.. table:: Named paths, worst slack (ps)

   ============================== ===== ========== ======== ========= ======== ========== ======== ========= ========
   Path                           Mode  SS setup B C        SS hold B C        FF setup B C        FF hold B C
   ============================== ===== ========== ======== ========= ======== ========== ======== ========= ========
   Operand, capture registers to  func  +303.0     +307.4   +135.6    +135.6   +691.2     +693.5   +59.4     +59.4
   the registers of the compare
   Flop through its inverter and  func  -          +278.1   -         +191.1   -          +683.3   -         +89.3
   the compare
   Operand port to the capture    func  +188.4     +188.4   +53.1     +53.1    +278.1     +278.1   +9.4      +9.4
   registers
   ============================== ===== ========== ======== ========= ======== ========== ======== ========= ========

The compare feeds ``stage1_oor``, ``stage1_pass`` and ``stage1_trig``.
In stepping B the four threshold pins sit on a tie-low output, so the
static timer holds the two compare cells' outputs constant and times no
path through them. In C they carry the bit, and the operand's worst path
into the three registers keeps 307.4 ps against 303.0 ps in B. The
flop's path ends at ``stage1_trig`` with 278.1 ps. The shift mode, every
point and the flop's clock arrival are in runs/eco-c-compact-01-paths.rst,
which the same target generated.

3. Control flop
===============

The bit sits in ``spare_113_flop`` on the core-clock leaf
``clknet_leaf_16_clk``, which the tree reaches from the ``clk`` port
through four buffers and no clock gate, with 8 other registers, at
position 362 of the 703 flops of scan chain 4. Its clock arrival
against those registers is listed below (least, mean and greatest
arrival of the others).

.. table:: Clock arrival at the control flop (ps)

   ====== ======== ============ ======================
   Corner Stepping Control flop Other registers
   ====== ======== ============ ======================
   SS     B        181.8        182.0 / 182.4 / 182.9
   SS     C        181.9        182.1 / 182.5 / 183.0
   FF     B        109.0        109.2 / 109.6 / 110.1
   FF     C        109.0        109.2 / 109.7 / 110.2
   ====== ======== ============ ======================

4. Checks on the layout
=======================

The project's own checks ran on stepping C's final layout and netlist,
each as ``make GRADE=compact grade-own-checks-c`` runs it, with the
results below.

.. table:: Own checks of stepping C

   ======================== ============================================================
   Check                    Result
   ======================== ============================================================
   Floorplan                PASS 10 of 10 on the final DEF with ``CHECK_STEPPING=C``:
                            12 groups with connected spares, chains 704, 703 (x7), 88
   Targets                  PASS, SLVT 3.56% by count, 2.73% by area, 1.300:1
   Reset paths              RESET PATHS PASS on C's synthesized netlist
   Scan shift               SCAN SHIFT PASS, all nine chains at their lengths
   Four-state reset         XPROP PASS on C's RTL and final netlist
   Equivalence              EQUIVALENT, C's final netlist against C's RTL, with
                            ``u_regport.oor_sticky`` on ``spare_107_flop`` and
                            ``u_regport.oor_high_flag`` on ``spare_113_flop``
   XOR below M1             PASS, 31 layers below M1 equal to A's GDS and to B's
   Spare list               section 4 of doc/spares.rst equals the layouts
   Slack at the points      written, as in section 2
   Mutants of C's RTL       every mutant of tests/mutants/c killed (release-1.5)
   ======================== ============================================================

The clock trace of the change was seen to stop on a bad input: a
session on C's final database that traced ``u_reduce.stage1_oor``
ended with "the clock of u_reduce.stage1_oor$_DFF_P_ passes
u_reduce.u_stage1_gate.u_icg (ICGx2_ASAP7_75t_L)". The mutant runner
was seen to fail on a patch that changes only a comment.

5. Not run
==========

The slack of the plan's trials rests on the flow's placement estimate,
and that of the points on the flow's extraction, not on sign-off's. No
run loads a pending ``CONTROL`` write through scan chain 8 before
leaving scan (design review, case V5), and the short overlap of both
resets, where either outcome is allowed, is not run (case V4). In the
core_reset run, all six ``CONTROL`` writes cut by a core reset ended with
``reg_ack`` after the release, so the case of a write acknowledged
before ``rst_n`` falls, whose bit must then read 0, was not reached. Four
exp and log vectors that the bench makes itself are checked for
``res_oor`` and flags only, not for their result.
