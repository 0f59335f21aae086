==================================
release-1.0: both steppings
==================================

``make signoff`` was run from a clean clone of commit 601ccae, with an
empty build folder, at four threads for the layout. It synthesized and
laid out stepping A, built stepping B from A's final database, ran the
whole sign-off of both steppings, whose record check compared their
figures with runs/signoff.csv, the project's own checks on both final
layouts, the hand-off views of both steppings, and then the release bars
of both (``signoff run --release``). The whole target took 147 minutes
and exited 0.

The verdict lines of the four sign-off runs follow, in the order they
ran.

``signoff run signoff/efu.toml``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  macros       11 of 11 items passed, 49 s
   PASS  crossings    8 of 8 items passed, 99 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        45 of 45 items passed, 146 s
   PASS  corners      11 of 11 items passed, 150 s
   PASS  bench        14 of 14 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  routing      6 of 6 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 466 s
   PASS  constrained  19 of 19 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 466 s
   PASS  sdc          21 of 21 items passed, 466 s
   PASS  gatesim      20 of 20 items passed, 558 s
   PASS  power        4 of 4 items passed, 563 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 606 s
   PASS  ir           2 of 2 items passed, 650 s
   PASS  rtl          7 of 7 items passed, 1691 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 173 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/efu_b.toml``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  macros       11 of 11 items passed, 87 s
   PASS  crossings    8 of 8 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        45 of 45 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 174 s
   PASS  corners      11 of 11 items passed, 180 s
   PASS  design       14 of 14 items passed, 192 s
   PASS  bench        16 of 16 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  routing      6 of 6 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 414 s
   PASS  clocks       16 of 16 items passed, 414 s
   PASS  exceptions   3 of 3 items passed, 414 s
   PASS  sdc          21 of 21 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 588 s
   PASS  drc          3 of 3 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  power        4 of 4 items passed, 673 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  rtl          7 of 7 items passed, 1756 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 233 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_b: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  macro_rows             9 tables, R0 or MY, pin edges on 14 um channels; off plan: 0 
   PASS  keepouts               0 cells within 2.0 um of a macro, 0 unplaced
   PASS  pin_edges              263 signal ports, supply pins on M8 and M9; off their edge: 0 
   PASS  port_registers         154 operand and result registers, farthest 4.5 um from its pin, 0 beyond 15 um 
   PASS  routing_layers         flow signal layers M2 to M7, 0 signal wires outside M2 to M7
   PASS  utilization            50.1% at the start (cells, taps, macros and spares over 24472 um2), aim 50% +- 2
   PASS  spare_groups           126 groups of 2 NAND2, 2 NOR2, 3 INV, AO22, XOR2, BUF, scan flop, tie; wrong: 0 
   PASS  spare_share            2.59% of 6180 um2 of cells (160 um2 of spares)
   PASS  spare_reach            largest distance to a group 11.8 um over 39782 cells, 0 beyond 20 um
   PASS  scan_chains            lengths 704 703 703 703 703 703 703 703 88, 0 scan flops outside chains, 0 plain flops outside the reset synchronizers, 0 faults 
   PASS  slvt_share     count 7.82% (3331 of 42580 standard cells SLVT, limit 25%), area 6.16% (398.6 of 6470.4 um2)
   PASS  aspect_ratio   core 178.416 by 137.160 um, 1.301:1 (target 1.3:1 within 5%)
   PASS  slvt_share     count 7.82% (3331 of 42580 standard cells SLVT, limit 25%), area 6.16% (398.6 of 6470.4 um2)
   PASS  aspect_ratio   core 178.416 by 137.160 um, 1.301:1 (target 1.3:1 within 5%)
   PASS  xor_below_m1: 31 layers below M1 equal

``signoff run signoff/efu.toml --release``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  macros       11 of 11 items passed, 54 s
   PASS  crossings    8 of 8 items passed, 107 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  slack        45 of 45 items passed, 158 s
   PASS  corners      11 of 11 items passed, 159 s
   PASS  bench        14 of 14 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  routing      6 of 6 items passed, 311 s
   PASS  constrained  19 of 19 items passed, 423 s
   PASS  clocks       16 of 16 items passed, 423 s
   PASS  exceptions   3 of 3 items passed, 423 s
   PASS  sdc          21 of 21 items passed, 423 s
   PASS  power        4 of 4 items passed, 520 s
   PASS  gatesim      20 of 20 items passed, 530 s
   PASS  drc          3 of 3 items passed, 599 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 627 s
   PASS  rtl          7 of 7 items passed, 1707 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 176 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/efu_b.toml --release``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  macros       11 of 11 items passed, 100 s
   PASS  crossings    8 of 8 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 170 s
   PASS  slack        45 of 45 items passed, 176 s
   PASS  corners      11 of 11 items passed, 191 s
   PASS  frozen       7 of 7 items passed, 198 s
   PASS  design       14 of 14 items passed, 205 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  routing      6 of 6 items passed, 330 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  exceptions   3 of 3 items passed, 465 s
   PASS  clocks       16 of 16 items passed, 465 s
   PASS  sdc          21 of 21 items passed, 465 s
   PASS  drc          3 of 3 items passed, 636 s
   PASS  power        4 of 4 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 682 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  rtl          7 of 7 items passed, 1799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 218 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_b: 31 passed; not applicable: antenna, rebuilt, levels

The main figures of the two whole runs are listed below. Slacks are in
ps, timed by the sign-off command on its own extraction.

.. table:: Main figures of release-1.0

   ==================================== ======================== ========================
   Figure                               Stepping A               Stepping B
   ==================================== ======================== ========================
   Setup, func SS / TT / FF             +43.0 / +196.8 / +230.8  +43.0 / +196.7 / +230.8
   Setup, shift SS / TT / FF            +3516 / +3658 / +3738    +3516 / +3658 / +3738
   Hold, func SS / TT / FF              +33.4 / +20.2 / +11.3    +33.3 / +20.2 / +11.3
   Hold, shift SS / TT / FF             +33.4 / +20.2 / +11.3    +33.3 / +20.2 / +11.3
   Placed standard cells                42,580                   42,580
   Cell area (um2)                      6470                     6470
   Die area (um2)                       25853                    25853
   Static IR drop                       0.43%                    0.43%
   Power at the workload (mW)           41.3 (estimate)          41.3 (estimate)
   DRC markers judged                   0                        0
   Bench cycles per result, latency     3.000, 23                3.000, 23
   Cells added, removed, moved, resized .                        0, 0, 0, 0
   Nets rerouted                        .                        31
   ==================================== ======================== ========================

The project's own checks all passed on both final layouts: the
reset-path check on both synthesized netlists, the floorplan check (10 of
10), the target check (SLVT 7.82% of the placed standard cells by count,
6.16% by area, in both steppings), the scan shift through all nine
chains of both final netlists with the same lengths (704, seven of 703,
and 88), the four-state reset check of both steppings' RTL and final
netlists, the XOR of the layers below M1 (31 layers of the kit's layer
map, all equal), the spare list (equal to doc/spares.rst: 11 spare cells
used, 1,375 left), equivalence of stepping B's final netlist with its RTL
(exit 0 of the equivalence checker) and the mutant proof of review case M1.

The hand-off views of stepping A were read back in nine fresh
sessions and passed. They are listed below as the run's manifest gives
them.

.. table:: Hand-off views, stepping A

   =============== ========== ================================================================
   File            Bytes      SHA-256
   =============== ========== ================================================================
   efu.gds         59401558   12cc3cf8d5011339ee87afece437fb751e5f68660515ea22121ab8d007d7d7e4
   efu.lef         42888      8fe92bd3f0458efa087382dbe736b3428d64eda259c3278e0298c7ff56d0d82d
   efu.v           8622625    38942a07176a252ef08ddd315736b71c2463ea719580d5596154a0181f5599c8
   efu_ff.lib      692962     68bf50a800298d09eb67a38d1db3694bffd7ae213c5556ac9d505b5bc3453447
   efu_ff.spef     50025353   29187b6449c198e4ba6b1d0b935427dd3f1e9a4f16f131ce764b14c1a02009bc
   efu_func.sdc    107522     2153028be7aacb8abe717cb0f037bf47e58e670d4f0729d411629db2254e6b07
   efu_shift.sdc   112998     5f0f95ba0532048f3f04bf9124ac816890ae9eb3a5cdfc62d0ab92fde7504212
   efu_ss.lib      676908     6f7f693afb652be70b8b70c804c38bfc21a887b9e174e3ecca9f9fc67c7c1b7e
   efu_ss.spef     50025351   f26b4b3f701cfcc555b48889720ec69c583169cd16dd9d63c1df320a38477758
   efu_tt.lib      690038     2d9ecd165983a22b0d5899c3626f2f2981e2dc32ec41c60b67162234e73138d8
   efu_tt.spef     50025338   f757a243a8733aee8636431dfac4f4d55ef220c1ff4812ff08999b618490b8fc
   =============== ========== ================================================================

The hand-off views of stepping B were read back in nine fresh
sessions and passed. They are listed below as the run's manifest gives
them.

.. table:: Hand-off views, stepping B

   =============== ========== ================================================================
   File            Bytes      SHA-256
   =============== ========== ================================================================
   efu.gds         59413664   564b703b47f66e7520a7b810ecf0f9f6de45e5bfe568e9b548a220ac6cf5c7cb
   efu.lef         42888      8fe92bd3f0458efa087382dbe736b3428d64eda259c3278e0298c7ff56d0d82d
   efu.v           8623289    bb075bd1eb5f8f40c3f0d612fa6cce9fcda546f0ee91a99f4b66bd6f7837d899
   efu_ff.lib      692924     78cabc45b24a5e998f4dc8dcb1c8453c0d77cd2cef772107322315754b885334
   efu_ff.spef     50046119   5f8effd5f8a23b129ba4ba40c7bb87753d1022e5e0c0a960bb0e13a69acf124e
   efu_func.sdc    107522     f462b156843fa4e6c94ba8de3c764171874d80ec4dad7e04724ed0dc5eef3374
   efu_shift.sdc   112998     b843e3af265de5133865e4317c9bbf837e17bea89b47c9769793693f3ea70c8b
   efu_ss.lib      676948     3fba76e32f6be0fe13a73a256b3fd47184e2bc4fef0bc51c64015e5593923914
   efu_ss.spef     50046116   f0eb37e82ee28e4fcb2e9abf1b5d242448aa87f92a0a7823de29ba36ab511c00
   efu_tt.lib      690239     14fe1e58978d3f6aae5ab30b2d235fcc8db07b7e4a212a7639841f76f70497d4
   efu_tt.spef     50046104   86caa752c9749e119b2372349f7e5bd74c6295615514b4c84a3f052b70e40638
   =============== ========== ================================================================

The views are built, not committed. The three SPEF files of a stepping
come from the kit's one set of extraction rules, so they differ only in
rounding. The timing models are written from the functional SDC, so they
cover the functional mode only.

The two GDS checksums above, of stepping A and of stepping B, cover the
date of writing, which the GDS merge puts into the library header and
into every cell header. A rebuild of the same layout therefore gives
other checksums, and these two cannot be repeated. Later builds write
all these dates as zero (scripts/gds_zero_dates.py, run on the merged
GDS of both steppings and on the hand-off copy), so that an unchanged
layout keeps its GDS checksum. With the dates cleared, two merges of
stepping A's final database written a minute apart and a later rebuild
of stepping A's layout gave the same file, byte for byte.

Not run: a timing mode for scan capture (``scan_mode`` high, ``scan_en``
low), which the specification does not ask for, and flat timing across a
hierarchy, which a flat block does not have. The SRAM timing and power
rest on typical-only views and are estimates.
