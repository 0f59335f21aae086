==================================================
synth-01: trial synthesis and the multiplier count
==================================================

The first synthesis of the full RTL (commit f4020fb, two multiply-add
units) at the slow corner with LVT and RVT cells gave the counts below
(build/integ/synth/counts.txt, made by ``make synth``).

.. table:: Cells by unit, two multiply-add units

   ================ ======= ==========
   Instance         Cells   Area (um2)
   ================ ======= ==========
   u_array          13,152  2,052
   of it u_mul0     6,149   936
   of it u_mul1     6,174   941
   u_reduce         12,173  1,633
   u_recon          5,143   761
   u_tables         873     85 (and 5,969 of macros)
   u_regport        456     81
   total            31,973  4,625 (and 9 macros)
   ================ ======= ==========

Of these, 4,952 are registers and 28 clock gates, and 5,646 are buffers
and inverters. Synthesis proved its netlist equal to the RTL (PROOF-001),
and its layout estimate meets 1111 ps with 4 ps to spare.

Placed cell counts add scan, the clock tree, repair and hold buffers and
the spare groups. With 10 to 15% for the first three and about 1,100
spare cells, two units come to about 36,000 to 38,000 placed cells. A
third unit adds one efu_mul (6,150 cells) and its hold registers and
selects (about 500), so about 38,600 synthesized and 43,500 to 45,500
placed cells. Three units come nearer the planned 50,000, and give one
result every 3 cycles against the limit of 4.0, so NUM_MULTIPLIERS is set
to 3. The two-unit build stays selectable by the parameter.

The estimate of the three-unit count is checked by the next synthesis.
