======================================
signoff-03: whole sign-off of route-05
======================================

``signoff run signoff/efu.toml --record`` was run on the layout of
route-05, the netlist of 8fe8ad5 with the ``[[crossing]]`` entries of
the register port in ``signoff/efu.toml``. The checks that decide the
layout ended as below::

   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  macros       11 of 11 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        45 of 45 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  routing      6 of 6 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 392 s
   OPEN  drc          3 of 5 items passed, 519 s
   PASS  gatesim      20 of 20 items passed, 588 s
   OPEN  ir           0 of 2 items passed, 650 s

The drc and drop items stay open with the causes given in signoff-01::

   fail rule/M6.W.2: 111 of 'Max. vertical width of M6 : 640nm' at (13.26, 47.36) in efu, ...
   fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (24.06, 46.58) in efu, ...
   fail drop/VDD: 3.9097 % (at most 3), 27.4 mV at u_tables.g_table[3].g_wide.u_sram.u_macro (119.598, 23.328)
   fail drop/VSS: 3.829 % (at most 3), 26.8 mV at u_tables.g_table[3].g_wide.u_sram.u_macro (119.598, 22.944)

The crossings check found nothing under the two rows that
``signoff/pending`` still held for it, and failed on those rows::

   fail pending/unlisted/func: nothing fails under the pending row efu:crossings:unlisted/func: remove the row

The rows were removed, and ``--only crossings`` then passed with 8 of 8
items.

The run took 26 minutes and ended::

   SIGNOFF FAIL efu (not signed off): 25 passed; failed: crossings; open: ir, drc

With the two rows gone, the same layout leaves only drc and ir open. The
16 main figures of the run are in ``runs/signoff.csv`` (setup slack
46.0 ps, hold slack 12.9 ps, cell area 6,545 um2, 398,190 um of wire,
41.4 mW).
