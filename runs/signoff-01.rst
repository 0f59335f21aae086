===========================================
signoff-01: first whole sign-off (route-03)
===========================================

``signoff run signoff/efu.toml --record`` was run on the layout of
route-03 (``build/final/efu.def``, ``efu.gds`` and ``efu.v``). The checks
ended as below::

   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  macros       11 of 11 items passed, 65 s
   FAIL  crossings    1 of 3 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        45 of 45 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  routing      6 of 6 items passed, 333 s
   PASS  clocks       16 of 16 items passed, 451 s
   PASS  sdc          21 of 21 items passed, 452 s
   PASS  gatesim      20 of 20 items passed, 575 s
   FAIL  drc          3 of 5 items passed, 637 s
   PASS  power        4 of 4 items passed, 644 s
   FAIL  ir           0 of 2 items passed, 729 s

Lock, size, structure, design, corners, bench, coverage, exceptions,
constrained, mutants, goals and rtl passed as well, and antenna, frozen,
rebuilt, levels and faults had nothing to judge. The run took 29 minutes,
of which the rtl check took the last 17. It ended::

   SIGNOFF FAIL efu (not signed off): 25 passed; failed: crossings, ir, drc

Its 16 main figures are recorded in ``runs/signoff.csv`` (setup slack
34.7 ps, hold slack 13.4 ps, cell area 6,608 um2, 398,899 um of wire,
41.5 mW).

The drc failures lie in the supply via stacks that join the M5 straps to
the M8 mesh::

   fail rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm' at (24.06, 47.36) in efu, ...
   fail rule/V7.M7.EN.1: 12 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (56.46, 46.58) in efu, ...

The M6 and M7 landings of each stack are as tall as the M8 strap above
(1.54 um). A trial layout, made by the same flow with a copy of the grid
script whose M5 to M8 connection has at most six rows of cuts
(``add_pdn_connect -layers {M5 M8} -cut_pitch 0.078 -max_rows 6``),
passed drc on the same 57 windows, with setup at +28.3 ps and hold at
+13.1 ps by the flow. Its IR drop was not measured.

The drop at the south table c3 is over the 3% limit on both nets::

   fail drop/VDD: 3.9119 % (at most 3), 27.4 mV at u_tables.g_table[3].g_wide.u_sram.u_macro (119.598, 23.328)
   fail drop/VSS: 3.8321 % (at most 3), 26.8 mV at u_tables.g_table[3].g_wide.u_sram.u_macro (119.598, 22.944)

The grid is fed over its nine M9 pins on each net, and the macro powers
are the 1.5 mW and 0.9 mW of the specification, so the figure is an
estimate. The crossings check lists 841 crossings of the register port
with no ``[[crossing]]`` entry and a reset path that reaches more than
one flip-flop. None of the three failures comes from the stages after
placement. Each failing item is listed in ``signoff/pending``, and a
later run of the crossings check read its rows as open.
