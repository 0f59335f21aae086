==========================================
grade-03: threshold recovery by slack
==========================================

grade-02 closed the grade by threshold choice alone. Synthesis at
1000 ps took LVT on cones with hundreds of ps of setup slack, and the
repair added SLVT on the operand paths. The layout had 16,469 LVT and
4,109 SLVT cells, 1,335 hold buffers and 653 uW of standard-cell leakage
at SS. This run moves every cell one flavor up where its worst path
keeps enough slack, in a scripted stage, and changes nothing else.

flow/vt_recovery.tcl takes each cell that has a flavor above its own,
leaves out clock tree cells, clock gates, spares, ties and dont-touch
cells, and swaps SLVT to LVT and LVT to RVT in rounds from 400 ps of
slack down to the bound. After each round a swap that takes any path
through the cell under the bound is undone. Flavors share footprint and
pins, so no wire moves. It runs twice:

* before the tree (flow/clock_tree_1ghz.tcl, ``PRE_CTS_TCL``), at 45 ps
  with placement parasitics, registers included. 7,138 swaps were kept.
* before fill (flow/vt_recovery_routed.tcl, ``PRE_FILLCELL_TCL``), at
  35 ps on parasitics extracted from the routed block, registers left
  as they are. 6,291 swaps were kept.

The bounds sit 15 and 5 ps above the repair's 30 ps setup margin, which
stays. The grade was synthesized and laid out from its netlist with
these settings and nothing else changed (commit c814f2b with
``POST_DETAIL_ROUTE_TCL`` and ``HOLD_REPAIR_PADDING`` empty). Sign-off's
timing run passed::

   PASS  slack        45 of 45 items passed, 194 s
   figures: period_ns=1 setup_slack_ns=0.039015 hold_slack_ns=0.011535

Leakage fell from 653.3 to 448.3 uW of standard cells at SS (the power
check at SS, ``signoff/efu_1ghz_ss_power.toml``), and SLVT from 4,109 to
2,927 cells. Hold buffers fell from 1,335 to 802, still above stepping
A's 705. The census of ``scripts/report_closure.py --hold-only`` showed
where they went in.

.. table:: Hold buffers of grade-03 by the stage that added them

   ======================= =======
   Stage                   Buffers
   ======================= =======
   Repair after the tree   406
   Repair at global route  225
   ECO, shift mode         156
   ECO, functional mode    15
   ======================= =======

By sign-off's timing, 245 of the 802 buffers sit in chains whose
endpoint would keep the repair's 10 ps without them, among them all 86
on transfers between branches of one unit and 106 of the 151 on scan
links. Two variants moved the routed recovery earlier, so that the
repairs would see the slower paths.

* grade-03b runs the routed recovery also after detailed routing
  (``POST_DETAIL_ROUTE_TCL``), ahead of the ECO's repair. It kept 6,289
  swaps there and 721 before fill. The shift-mode ECO still added 155
  hold buffers.
* grade-03c also runs the recovery on the built tree before global
  routing, at 45 ps with placement parasitics. It kept 5,123 swaps
  there, and the repair at global route then added 251 buffers.

.. table:: grade-02 and the three recovery runs

   ============================== ========= ========= ========= =========
   Figure                         grade-02  grade-03  grade-03b grade-03c
   ============================== ========= ========= ========= =========
   Setup WNS, func SS (ps)        +31.4     +39.0     +37.1     +42.0
   Hold WNS, FF (ps)              +12.4     +11.5     +11.5     +11.5
   Hold buffers                   1,335     802       810       831
   LVT cells                      16,469    9,423     8,965     8,825
   RVT cells                      23,957    31,426    32,022    32,220
   SLVT cells                     4,109     2,927     2,797     2,783
   SLVT by count / area           9.23% /   6.69% /   6.39% /   6.35% /
                                  6.03%     4.37%     4.19%     4.30%
   Standard-cell area (um2)       6,641     6,593     6,593     6,596
   Cell leakage at SS (uW)        653.3     448.3     .         .
   ============================== ========= ========= ========= =========

Neither variant lowered the count, so the cause was not the order of
recovery and repair. The shift-mode repair on grade-03's routed block
was then repeated by hand on its input database. Before it, 5 ends were
under 0 ps and none of the others under the 10 ps margin, and the
repair still added 156 buffers. The layout tool's hold repair pads ends
that already meet the margin. grade-04 turns that off.

Leakage was measured by the power check at SS for grade-02 and grade-03
only, and by the checks' own workload. The timing rows are sign-off's
``--only slack`` runs on each final layout.
