======================================================
eco-b-compact-01: stepping B of the compact derivative
======================================================

Stepping B of the derivative was built from its final database
(compact-02's layout 02d, in ``build/compact``) by ``make GRADE=compact
stepping-b-sources``, synthesis of the patched RTL, and ``make
GRADE=compact pnr-stepping-b final-copies-b`` at commit 11e88d0, with no
change to the scripts or patches that built the grade's stepping B. Plan,
change, final report and GDS merge took under a minute. The change log
reads::

   FLW-0982 Threshold bit 0: u_reduce._21714_/B3 from u_reduce._21714__38 to u_reduce._21714__12 (0.4 um)
   FLW-0982 Threshold bit 1: u_reduce._21712_/B from u_reduce._21712__41 to u_reduce._21714__12 (1.0 um)
   FLW-0982 Threshold bit 1: u_reduce._21714_/A2 from u_reduce._21714__42 to u_reduce._21714__12 (0.4 um)
   FLW-0982 Threshold bit 1: u_reduce._21714_/A3 from u_reduce._21714__43 to u_reduce._21714__12 (0.4 um)
   FLW-0983 STATUS clear term: complete on u_regport._0045_
   FLW-0983 STATUS clear term: select on u_regport._0050_
   FLW-0983 STATUS clear term: write on _1431_
   FLW-0985 Spares used: spare_107_flop, spare_076_nor2_0, spare_119_nor2_1, spare_108_nand2_1, spare_108_inv_0, spare_114_nand2_0, spare_107_inv_0, spare_107_nor2_0, spare_092_ao22, spare_115_inv_2, spare_116_ao22
   FLW-0987 Sticky flop spare_107_flop: clock clknet_leaf_15_clk, scan chain from scan_in[4], position 698
   FLW-0986 Stepping B: 32 nets routed again.

The block's netlist holds the clear term as an AND4 of the true terms,
as in route-07, and the queries found it by the registers' RTL names. A
first stepping B, built the same way on layout 02a before the choice of
compact-02, used another set of spares (an AO22 set term on the port
nets) and was not signed off.

1. Spares by the timing of their paths
======================================

With ``ECO_SPARE_CANDIDATES = 4`` the plan tried 76 choices on placement
parasitics: the four nearest free spares to each gate's place and to
each cell that it joins, both forms of the set term, and every pair of
the four nearest copies of the result registers. The plan by distance
alone would have left 17.8 ps above the floor, at the register port's
write data register. The chosen plan leaves 25.7 ps, at the QN output
of the result register ``u_recon.valid_5``. Its set term is the NOR2
``spare_076_nor2_0`` on the QN outputs of ``u_recon.valid_5`` and
``u_recon.oor_5``, 5.0 um from its place. The write gate
``spare_119_nor2_1`` lies 24.2 um from its place, which the timing of
its path allows.

On the flow's extraction after the route, the points of the change
compare with stepping A as follows (``make GRADE=compact
stepping-b-paths``, one session a corner and mode).

.. table:: Worst slack at the points of the change (ps)

   ===== ====== ===== ======= ======= ======
   Mode  Corner Check A       B       Change
   ===== ====== ===== ======= ======= ======
   func  SS     setup +127.9  +95.8   −32.1
   func  SS     hold  +49.4   +69.1   +19.7
   func  FF     setup +248.5  +234.3  −14.2
   func  FF     hold  +18.0   +29.0   +11.0
   shift SS     setup +6283.6 +6270.6 −13.0
   shift SS     hold  +49.4   +69.1   +19.7
   shift FF     setup +6636.1 +6630.7 −5.4
   shift FF     hold  +18.0   +29.0   +11.0
   ===== ====== ===== ======= ======= ======

The worst functional setup point is the QN output of ``u_recon.oor_5``,
whose port path to ``res_oor`` keeps 95.8 ps with the NOR2's load. The
worst hold point in both steppings is the QN output of
``u_recon.valid_5``. Every point of the change, with its slack in both
steppings, is in runs/eco-b-compact-01-paths.rst, which the same target
generated.

2. Sticky flop
==============

The bit sits in ``spare_107_flop`` on the core-clock leaf
``clknet_leaf_15_clk``, with 17 other registers, at position 698 of the
703 flops of scan chain 4. Its clock arrival against those registers is
listed below (least, mean and greatest arrival of the others).

.. table:: Clock arrival at the sticky flop (ps)

   ====== ======== ============ ======================
   Corner Stepping Sticky flop  Other registers
   ====== ======== ============ ======================
   SS     A        184.6        182.6 / 183.4 / 184.5
   SS     B        184.8        182.8 / 183.7 / 184.9
   FF     A        111.1        109.0 / 109.9 / 111.0
   FF     B        111.2        109.1 / 110.0 / 111.2
   ====== ======== ============ ======================

3. Checks on the layout
=======================

The project's own checks ran on both steppings' final layouts and
netlists (``make GRADE=compact grade-own-checks``) with the results
below.

.. table:: Own checks of the derivative

   ======================== ============================================================
   Check                    Result
   ======================== ============================================================
   Floorplan, A             PASS 10 of 10 on the placed DEF: utilization 59.9% (aim
                            60%), 126 groups, 2.58%, 11.4 um, chains 704, 703 (x7), 88
   Floorplan, B             PASS 10 of 10 on the final DEF with ``CHECK_STEPPING=B``:
                            8 groups with connected spares
   Targets, A and B         PASS, SLVT 3.56% by count, 2.73% by area, 1.300:1
   Reset paths, A and B     RESET PATHS PASS
   Scan shift, A and B      SCAN SHIFT PASS
   Four-state reset         XPROP PASS on A's and B's final netlists
   Equivalence, A           EQUIVALENT, A's final netlist against the RTL
   Equivalence, B           EQUIVALENT, B's final netlist against B's RTL
   XOR below M1             PASS, 31 layers below M1 equal to stepping A's GDS
   Spare list               section 3 of doc/spares.rst equals the layouts; on layout
                            02a it first failed, before ``make spares-doc`` had
                            written the section
   Slack at the points      written, as in section 1
   ======================== ============================================================

4. Not run
==========

No sign-off ran in this record. The whole sign-off run of the
derivative's stepping B is signoff-compact-b-01. The slack of the plan's
trials rests on the flow's placement estimate, and that of the points on
the flow's extraction, not on sign-off's.
