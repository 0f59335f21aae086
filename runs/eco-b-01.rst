=======================================
eco-b-01: stepping B from route-07
=======================================

Stepping B was built by ``make stepping-b-sources``, synthesis of the
patched RTL (``make synth`` with ``DESIGN_JSON=build/b/src/design.json``,
37,951 cells), and ``make pnr-stepping-b final-copies-b``, which runs
``flow/stepping_b.tcl`` on a copy of route-07's final database in the flow
variant b and then the variant's final report and GDS merge. The change
took 25 s. Its log reads::

   FLW-0982 Threshold bit 0: u_reduce._21714_/B3 from u_reduce._21714__38 to u_reduce._21714__12 (0.4 um)
   FLW-0982 Threshold bit 1: u_reduce._21712_/B from u_reduce._21712__41 to u_reduce._21714__12 (0.6 um)
   FLW-0982 Threshold bit 1: u_reduce._21714_/A2 from u_reduce._21714__42 to u_reduce._21714__12 (0.4 um)
   FLW-0982 Threshold bit 1: u_reduce._21714_/A3 from u_reduce._21714__43 to u_reduce._21714__12 (0.4 um)
   FLW-0983 STATUS clear term: complete on u_regport._0045_
   FLW-0983 STATUS clear term: select on u_regport._0050_
   FLW-0983 STATUS clear term: write on net2494
   FLW-0985 Spares used: spare_101_flop, spare_070_nor2_0, spare_119_nor2_1, spare_102_nand2_0, spare_102_inv_0, spare_110_nand2_0, spare_110_inv_2, spare_101_nor2_1, spare_086_ao22, spare_102_inv_1, spare_103_ao22
   FLW-0986 Stepping B: 31 nets routed again.

The layout flow gives every load of a tie net its own tie cell, so the
threshold's loads are found in the synthesized netlist of A, where the
wrapper's cells still drive them, and each load moves to the nearest
tie-low output. The first version of the script read one pin per cell and
left pin A2 of ``u_reduce._21714_`` on its tie-high cell. That pin sits in
an AND term with A3, so the function was already right and the
equivalence checks passed, but the script now reads every pin. The spares
are listed with their nets in doc/spares.rst.

Equivalence of B's final netlist with B's RTL by the equivalence checker
first ended with exit 2 (no answer): the spare flop that holds
``OOR_STICKY`` keeps its spare name and starts at zero like every unused
spare, so no partner was found for the RTL register. Options for the
reset, the settling mode and the other synthesis's hints did not change
that. The checker's copy of the netlist now gives that one flop the
synthesized register's name, by a script of the equivalence step in
tools/, and ``make equivalence-b`` then proved the netlist equal to the
RTL in about 80 s. ``make xor-below-m1`` found all 31 layers below M1 of
the kit's layer map equal between route-07's GDS and B's, in 110 s.

``signoff run signoff/efu_b.toml --record`` (configuration of commit
c281360) took 36 minutes and ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  crossings    8 of 8 items passed, 139 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  slack        45 of 45 items passed, 171 s
   PASS  frozen       7 of 7 items passed, 175 s
   PASS  corners      11 of 11 items passed, 185 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  routing      6 of 6 items passed, 324 s
   PASS  constrained  19 of 19 items passed, 538 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 538 s
   PASS  sdc          21 of 21 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  drc          3 of 3 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 815 s
   PASS  power        4 of 4 items passed, 822 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  rtl          7 of 7 items passed, 1936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 196 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efu_b: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check compared B's final DEF with route-07's and found no
change in ports, placement, base layers, pins, pin order, outline or clock
tree. Its figures are 0 cells added, removed, moved and resized, and 31
nets rerouted.

.. table:: Stepping B against stepping A (signoff-05)

   ============================ ================ ================
   Figure                       A                B
   ============================ ================ ================
   Setup slack, func SS         +43.0 ps         +43.0 ps
   Setup slack, shift SS        +3,516 ps        +3,516 ps
   Hold slack, FF               +11.3 ps         +11.3 ps
   Wire length                  331,760 um       331,982 um
   Timed endpoints              24,145           24,147
   Synthesized cells            37,744           37,951
   Placed cells                 42,580           42,580
   Power at the workload        41.30 mW         41.30 mW
   ============================ ================ ================

The paths through the new gates keep at least 43 ps of hold and 246 ps
of setup by the flow's own timing after the change. Stepping B's bench adds the runs
oor and sticky; a set and a clear of the bit never meet in one core cycle
(doc/interface.rst section 4.6), so that row of the specification rests on
the RTL and the equivalence checks, not on the bench.
