==============================================
eco-b-1ghz-01: stepping B of the 1.0 GHz grade
==============================================

Stepping B of the grade was built from grade-04b's final database (DEF
487ca201..., the layout of release 1.2) by ``make GRADE=1ghz
stepping-b-sources``, synthesis of the patched RTL at the grade's period
(38,981 cells), and ``make GRADE=1ghz pnr-stepping-b final-copies-b``
at commit cd8862b. The change reuses release 1.0's patches in eco/ and
release 1.0's script, which now finds every object by query, so the
grade's own instance and net names serve. The spares are chosen first
in a scratch session of the database (flow/stepping_b_plan.tcl), which
writes a plan that the change then applies (flow/stepping_b.tcl). Plan,
change, final report and GDS merge took 35 s.

1. Queries on the grade
=======================

The first run stopped at the status clear term::

   [ERROR FLW-0981] Stepping B: no AND4 clear term of STATUS bit 0 in the fan-in of u_regport.stage_error_flag$_SDFFE_PP0P_

The grade's synthesis built the term as an OR4 of the complements of
the completed access, the select, the write flag and write data bit 0,
where route-07's netlist has an AND4 of the true terms. The script now
takes either form and, for the OR4, the true terms at the inputs of
their inverters. Registers are found by their RTL name without the
suffix that synthesis adds. The log of the change reads::

   FLW-0982 Threshold bit 0: u_reduce._23061_/B3 from u_reduce._23061__39 to u_reduce._23061__12 (0.4 um)
   FLW-0982 Threshold bit 1: u_reduce._23059_/B from u_reduce._23059__42 to u_reduce._23061__12 (1.0 um)
   FLW-0982 Threshold bit 1: u_reduce._23061_/A2 from u_reduce._23061__43 to u_reduce._23061__12 (0.4 um)
   FLW-0982 Threshold bit 1: u_reduce._23061_/A3 from u_reduce._23061__44 to u_reduce._23061__12 (0.4 um)
   FLW-0983 STATUS clear term: complete on u_regport._0047_
   FLW-0983 STATUS clear term: select on u_regport._0059_
   FLW-0983 STATUS clear term: write on net426
   FLW-0985 Spares used: spare_101_flop, spare_054_ao22, spare_119_nor2_0, spare_102_nand2_1, spare_102_inv_1, spare_110_nand2_0, spare_101_inv_2, spare_101_nor2_0, spare_085_ao22, spare_102_inv_0, spare_103_ao22
   FLW-0987 Sticky flop spare_101_flop: clock clknet_leaf_13_clk, scan chain from scan_in[3], position 188
   FLW-0986 Stepping B: 31 nets routed again.

Release 1.0's stepping B, built again by the same scripts at commit
cd8862b, chose the same cells and nets as eco-b-01 and gave the same DEF.

2. Spares by the timing of their paths
======================================

The set term of the sticky bit loads the result registers
``u_recon.valid_5`` and ``u_recon.oor_5``, which sit at the west pins
and drive ``res_valid`` and ``res_oor`` through an INVx2 and a BUFx6f.
Their port paths keep 41.6 ps and 67.8 ps of setup at SS in grade-04b.
The first routed trial, which tried the four spares nearest to each
gate's place by distance, put the NOR2 of the set term 17 um from the
registers. The extra 3.3 fF on the SDFHx1's QN output slowed it from
88.5 to 116.4 ps and the inverter after it by 10 ps, and the res_oor
path fell from +67.8 to +26.4 ps at SS (flow extraction).

The plan now tries, for each gate, the four free spares nearest to its
place and to each cell outside the sticky bit that it joins, both forms
of the set term (a NOR2 of the registers' QN copies, or an AO22 of their
true copies whose second term stays on the group's tie-low net), and
every pair of the four nearest copies of the result registers. Each
trial is timed on placement parasitics. A point's floor is the repair
margin (30 ps setup, 10 ps hold) or stepping A's own slack at the same
parasitics where that is lower, and the plan keeps the trial with the
largest smallest slack above the floor. The scores of the plans at
placement parasitics are listed below.

.. table:: Plans of the sticky bit at placement parasitics

   ============================== ============================ ======================== ===============
   Plan                           Set term                     Worst point              Above the floor
   ============================== ============================ ======================== ===============
   by distance (as release 1.0)   NOR2 spare_070_nor2_0, QN    ``u_recon.oor_5``/QN     −42.5 ps
   four spares near each place    NOR2 spare_069_nor2_1, QN    ``u_recon.valid_5``/QN   −25.6 ps
   the plan (89 trials)           AO22 spare_054_ao22 on the   ``output287``/Y          −1.6 ps
                                  port nets ``res_valid`` and  (``res_valid``)
                                  ``net278``
   ============================== ============================ ======================== ===============

The AO22 sits 5 um from the result registers and takes the outputs of
the port buffers, BUFx6f cells whose extra load costs the port paths
little. On the flow's extraction after the route, the points of the
change compare with grade-04b as follows (make GRADE=1ghz
stepping-b-paths, one session a corner and mode).

.. table:: Worst slack at the points of the change (ps)

   ===== ====== ===== ======= ======= ======
   Mode  Corner Check A       B       Change
   ===== ====== ===== ======= ======= ======
   func  SS     setup +41.6   +39.9   −1.7
   func  SS     hold  +41.7   +59.7   +18.0
   func  FF     setup +157.1  +156.2  −0.9
   func  FF     hold  +15.3   +24.7   +9.4
   shift SS     setup +6230.5 +6142.5 −88.0
   shift SS     hold  +41.7   +59.7   +18.0
   shift FF     setup +6608.3 +6575.6 −32.7
   shift FF     hold  +15.3   +24.7   +9.4
   ===== ====== ===== ======= ======= ======

The worst setup point in the functional mode is the res_valid port path
(``output287``/Y). In shift the setup loss is on the core reset's
select (``u_core_reset_sync.u_sync_select``/Y), which now also drives the
AO22 of the bit's next state, with over 6 ns to spare. The hold worst
points are the sticky flop's scan output in A and B alike. Every point
of the change, with its slack in both steppings, is listed in
runs/eco-b-1ghz-01-paths.rst, which the same target generated. The
threshold's cells ``u_reduce._23059_`` and ``u_reduce._23061_`` have a
constant output in stepping B, so no timed path passes them there.

3. Sticky flop
==============

The bit sits in ``spare_101_flop`` on the core-clock leaf
``clknet_leaf_13_clk``, with 11 other registers, at position 188 of the
703 flops of scan chain 3. Its clock arrival against those registers is
listed below (least, mean and greatest arrival of the others).

.. table:: Clock arrival at the sticky flop (ps)

   ====== ======== ============ ======================
   Corner Stepping Sticky flop  Other registers
   ====== ======== ============ ======================
   SS     A        191.8        190.3 / 190.8 / 191.6
   SS     B        191.9        190.3 / 190.8 / 191.7
   FF     A        111.8        110.2 / 110.7 / 111.5
   FF     B        111.8        110.2 / 110.7 / 111.6
   ====== ======== ============ ======================

4. Checks on the layout
=======================

The project's own checks ran on stepping B's final layout and netlist at
commit cd8862b, with the results below.

.. table:: Own checks of the grade's stepping B

   ======================== ============================================================
   Check                    Result
   ======================== ============================================================
   Floorplan                PASS in every part, read from the final DEF with
                            ``CHECK_STEPPING=B``: 7 groups with connected spares
   Targets                  PASS, SLVT 5.75% by count, 3.70% by area, 1.301:1
   Reset paths              RESET PATHS PASS, 643 macro input pins
   Scan shift               SCAN SHIFT PASS, chains 704, 703 (x7), 88
   Four-state reset         XPROP PASS on the RTL and on the final netlist
   XOR below M1             PASS, 31 layers below M1 equal to grade-04b's GDS (2 min)
   Spare list               section 2 of doc/spares.rst equals the layouts
   Equivalence              EQUIVALENT, B's final netlist against B's RTL
   ======================== ============================================================

The floorplan check had only read placed layouts before. On the routed
DEF its routing-layer part stopped on a method that the layout tool's
wires lack, its scan-chain part found no port behind the output buffer
of each ``scan_out`` gate, and its spare part failed every group with a
connected spare. It now walks the wires with the database's shape
iterator, follows the gate through one buffer, and in a stepping B
layout holds only the groups' cells to the list. On bad input each part
fails: one M3 wire moved to M8 gives ``FAIL routing_layers ... 1 signal
wires outside M2 to M7``, ``scan_out[0]`` and ``scan_out[1]`` swapped
in the DEF give ``FAIL scan_chains ... chain 0 ends on {scan_out[1]}``,
and the grade's B layout without ``CHECK_STEPPING=B`` gives ``FAIL
spare_groups ... wrong: 7``. The spare list's comparison fails on a
copy of doc/spares.rst with one cell name changed (``FAIL
spares_report: section 2. The 1.0 GHz grade ... differs from the
layouts``).

5. Not run
==========

No sign-off ran in this record. The whole sign-off runs of the grade's
stepping B are signoff-1ghz-b-01 and signoff-1ghz-b-02. The slack of the
plan's trials rests on the flow's placement estimate, and that of the
points on the flow's extraction, not on sign-off's.
