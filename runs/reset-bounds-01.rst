============================================================================
reset-bounds-01: reset cuts of the ports timed, every level signed off again
============================================================================

An asserting reset pulls ``op_ready`` low, and ``reg_ack`` with
``reg_rdata``, through the clear-to-output arc of its synchronizer's
second stage. The functional SDC bounded each reset pin only as far as
the clear pins, and the timer leaves clear arcs out by default, so these
paths were timed in no mode and at no corner, and no check reported
them. Commit a07891b has the timer follow clear arcs in the functional
mode and bounds ``rst_n`` to ``op_ready`` by one ``clk`` period and
``reg_rst_n`` to ``reg_ack`` and ``reg_rdata`` by one ``reg_clk``
period, each less the port's output delay: 391 ps at 900 MHz, 280 ps in
the 1.0 GHz grade and 2,750 ps for the register port. Every level was
then synthesized and laid out again, and each of the ten sign-off
configurations was signed off by a whole run. The runs below were made
in one clone with the lock folder beside it, whose head moved from
a07891b to 57b6ddc as the two fixes of section 4 landed, at eight
threads for sign-off and one whole sign-off run at a time. A clean clone
of commit 57b6ddc then rebuilt all ten final layouts (section 8).

1. The check, before and after
==============================

``scripts/check_reset_outputs.tcl`` reads one stepping's hand-off views
(netlist, SPEF of one corner, stand-alone functional SDC), follows clear
arcs itself, and fails where a path from ``rst_n`` to ``op_ready`` or
from ``reg_rst_n`` to ``reg_ack`` or a ``reg_rdata`` bit has no bounded
path or a negative slack, or where any path from a reset pin to an
output is unbounded. ``make handoff`` runs it at SS, TT and FF.

On release 1.0's stepping A, rebuilt from commit 9266452 with its own
hand-off views, it failed at all three corners, and it failed the same
way on the new block's views with the two bounds and the setting taken
out of their SDC::

   MISS rst_n -> op_ready: no bounded path
   MISS reg_rst_n -> reg_ack: no bounded path
   MISS rst_n -> op_ready: unbounded
   reset paths to outputs at ss: 34, unbounded 34
   RESET OUTPUTS FAIL: 68 at ss

On the new views of every stepping it passed at all three corners. The
path from ``rst_n`` to ``op_ready`` is the tightest of the 34. Its
slack is listed below, with the least of the register port's 33 (ps, on
the hand-off SPEF; the grade's on its layout after the fix of section
4).

.. table:: rst_n to op_ready in the hand-off views

   ======================== ========= ========= ========= ============
   Stepping                 SS        TT        FF        Register port,
                                                          least
   ======================== ========= ========= ========= ============
   900 MHz block, A         +7.0      +126.1    +193.9    +2,045.1
   900 MHz block, B         +7.1      +126.2    +193.9    +2,045.0
   1.0 GHz grade, A         +11.0     +91.3     +136.1    +2,116.6
   1.0 GHz grade, B         +11.0     +91.3     +136.1    +2,115.9
   Compact, A, B and C      +19.2     +142.5    +210.6    +2,210.1
   Wide-table, A and B      +1.3      +129.5    +201.0    +2,148.1
   Wide-table, C            +0.6      +129.0    +200.6    +2,146.5
   ======================== ========= ========= ========= ============

2. The released layouts against the bounds
==========================================

The layouts of releases 1.0, 1.2, 1.5 and 1.7 were rebuilt from commit
9266452 and timed at SS with the new bounds added to their SDC, on the
flow's final SPEF (the block's on its hand-off SPEF). The block's would
have met them, and the other three would not:

.. table:: rst_n to op_ready at SS on the released layouts

   ============================== ========= ========= =========
   Layout                         Arrival   Required  Slack
   ============================== ========= ========= =========
   900 MHz block, release 1.0     356.8 ps  391 ps    +34.2 ps
   1.0 GHz grade, release 1.2     319.3 ps  280 ps    −39.3 ps
   Compact derivative, 1.4 / 1.5  424.0 ps  391 ps    −33.0 ps
   Wide-table derivative, 1.7     448.9 ps  391 ps    −57.9 ps
   ============================== ========= ========= =========

Each path runs from the pin through buffers that the shift mode's hold
repair put on the reset net, the synchronizer's clear-to-output arc, its
inverter, the scan bypass AO22, the AND gate and the output buffer.

3. Why every level was laid out again
=====================================

With clear arcs followed, the slews of the synchronizer outputs change,
and synthesis, which times with the functional SDC, maps the netlist
differently: the block's synthesized netlist has 11,749 LVT and 26,087
RVT cells against 10,903 and 26,841. The setting alone, without the two
bounds, gave 10,875 and 26,811; the two bounds alone, which match no
path while clear arcs are left out, gave the old netlist. So each level
has a new netlist and layout, and each stepping B and C a new plan of
spares. The flow repairs the new paths like any other: in the compact
and wide-table derivatives the repair rebuffered the reset net to meet
the bound.

4. Two fixes that the new layouts asked for
===========================================

**Compact derivative, port register.** The own checks of the first
build failed on stepping B's final DEF::

   FAIL  port_registers  138 operand and result registers, farthest 15.6 um
         from its pin, 1 beyond 15 um {u_recon.data_5\[2\]$_DFF_P_}

The register sat about 3.5 um from its pin after placement. The post-tree
repair crowded the south end of the west edge with buffers, and the
legalization that follows moved it 14.9 um north, where it stayed to
the end. Stepping A's own check reads the placed DEF and passed. Commit
c05a52f has the repair stage put any operand or result register beyond
reach back on the legal site level with its pin, hold it there and
legalize again (``flow/clock_repair.tcl``). The register came back to
3.1 um, and the check passed on steppings A, B and C (farthest 7.7 um).
The other levels had no register beyond reach at that point, and the
block's final DEF, GDS and netlist came out the same.

**1.0 GHz grade, removal.** The first whole run of ``efu_1ghz`` failed
one item::

   fail removal/shift/SS: -0.005677 ns (at least 0), rst_n to
        u_core_reset_sync.stage1$_DFF_PN0_/RESETN; 1 of 4 endpoints miss
   fail removal/shift/TT: -0.005286 ns ...
   fail removal/shift/FF: -0.002934 ns ...

At 1.0 GHz the cut has 280 ps. The functional ECO pass found the cut
61 ps short and took the reset net's three hold buffers, its input
buffer and the second synchronizer stage to SLVT, which undid the delay
that the shift pass before it had added for removal. The other levels
keep 9 to 30 ps of removal slack at FF. Running the shift repair once
more put two buffers on the net that both the removal checks and the cut
pass through, and the cut then missed by 22.7 ps. Commits a7c0238 and
57b6ddc add a last pass for the grade alone (``ECO_REMOVAL = 1``,
``flow/eco_removal.tcl``): a synchronizer flop that misses removal takes
the flavor with the shortest removal time (stage1, RVT to SLVT, −6.0 to
+3.6 ps at the flow's extraction), and the reset buffers are then taken
one flavor slower at a time, from the port, until every clear pin keeps
the 10 ps hold margin (four steps). At the flow's extraction removal is
then +20.1, +11.3 and +9.7 ps at SS, TT and FF, and the cut +11.0 ps at
SS. ``efu_1ghz_b`` was stopped after 7 minutes, and both of the grade's
steppings were built and signed off again.

5. Sign-off
===========

Each configuration had one whole run with ``--record``, at eight
threads, in the order below; the 1.0 GHz grade's two ran last, after
its fix. All ten ended with SIGNOFF PASS, and their figures are in
runs/signoff.csv. The table gives the final layouts and the run's
figures in ps: the worst functional setup slack at SS, which is the
reset cut to ``op_ready`` in every layout, the worst setup slack of the
``clk`` paths at SS, the worst hold slack (FF, either mode), the shift
setup slack at SS, the static drop, the hold buffers of the final DEF
and the nets that the frozen check counts as routed again against
stepping A.

.. table:: Final layouts and whole sign-off runs of reset-bounds-01

   ============= =========== =========== ====== ====== ======= ======== ======= ============ ========== ======
   Configuration DEF         GDS         Cut SS clk SS Hold FF Shift SS IR drop Hold buffers Nets again Run
   ============= =========== =========== ====== ====== ======= ======== ======= ============ ========== ======
   efu           f75eb030... 7450a7f2... +9.9   +40.9  +12.2   +3,449   0.44%   1,273        .          16 min
   efu_b         bbf458db... b0e79c8c... +9.9   +40.9  +12.2   +3,449   0.44%   1,273        30         20 min
   efu_1ghz      28d79aaa... cadf8837... +10.5  +41.0  +9.2    +3,450   0.55%   502          .          20 min
   efu_1ghz_b    31cf5751... d37167e3... +10.5  +40.9  +9.1    +3,450   0.55%   502          30         19 min
   efu_compact   989cb7b6... 3c0475a9... +21.8  +31.8  +9.4    +3,529   0.70%   393          .          18 min
   efu_compact_b 593d933b... 3f598f85... +22.2  +31.8  +9.4    +3,529   0.70%   393          30         21 min
   efu_compact_c 480d1032... 1690e939... +22.2  +31.8  +9.4    +3,529   0.70%   393          56         20 min
   efu_wide      10f5ee77... 0d809adc... +8.4   +39.7  +10.0   +3,490   0.39%   274          .          20 min
   efu_wide_b    af3c0962... c401cd00... +8.4   +39.7  +10.0   +3,490   0.39%   274          34         20 min
   efu_wide_c    cf1c67e8... 9c5530e1... +8.1   +39.7  +10.0   +3,488   0.39%   274          60         23 min
   ============= =========== =========== ====== ====== ======= ======== ======= ============ ========== ======

The sign-off command extracts its own parasitics. Its figure for the cut
is 2.6 ps (compact derivative) to 7.5 ps (wide-table derivative, C)
better than the hand-off SPEF gives in section 1 (the grade's: 0.5 ps
worse), and both are met. The register port's
cuts keep more than 2,000 ps everywhere.

6. Own checks and hand-off
==========================

``make own-checks``, ``make GRADE=1ghz grade-own-checks``, ``make
GRADE=compact grade-own-checks`` with ``grade-own-checks-c``, and ``make
GRADE=wide wide-own-checks`` passed on the final layouts: the reset-path
check into the macros, the floorplan check (A placed, B and C final),
the targets check, scan shift and four-state runs on every final
netlist, equivalence of every final netlist with its RTL (spare flops
named), the XOR below M1 against A (and B for C), the spare list
against doc/spares.rst, the points of each change timed by
``stepping-b-paths`` and ``stepping-c-paths``, stepping C's hand-made
mutants (27 of 27 killed on both derivatives), and for the wide-table
derivative the table unit's test, the steppings' test and its 19
mutants on A, B and C. The tables of the points of the changes are
runs/reset-bounds-01-paths-1ghz-b.rst, -compact-b, -compact-c,
-wide-b, -wide-c and -wide-c-a (generated by scripts/stepping_paths.py).

``make handoff`` wrote and read back the views of every stepping, and
ran the reset-output check on each at SS, TT and FF (section 1). The
functional timing models now carry combinational arcs from ``rst_n`` to
``op_ready`` and from ``reg_rst_n`` to ``reg_ack`` and ``reg_rdata``, and
the stand-alone functional SDC carries the bounds and the clear-arc
setting, which the timer writes itself.

The metal-only steppings were built by their scripts from the new
routed databases, with the spares that their plans chose at placement
parasitics. The plans of the grade's B and the wide-table derivative's C
gave negative margins there (−4.6 ps at ``output491/Y`` and −1.8 ps at
``u_regport._0376_/Y``, setup), and both met once routed, as the
sign-off runs show. The flops that hold the new bits, and the nets that each layout step
routed again, are listed below.

.. table:: Steppings B and C of reset-bounds-01

   ============= ====== ============== ================== ========== ======== ==========
   Stepping      Spares Flop           Clock leaf         Chain from Position Nets again
   ============= ====== ============== ================== ========== ======== ==========
   Block, B      11     spare_102_flop clknet_leaf_21_clk scan_in[3] 107      30
   Grade, B      11     spare_087_flop clknet_leaf_21_clk scan_in[2] 383      30
   Compact, B    11     spare_107_flop clknet_leaf_22_clk scan_in[4] 282      29
   Compact, C    14     spare_114_flop clknet_leaf_27_clk scan_in[4] 584      33
   Wide-table, B 11     spare_104_flop clknet_leaf_30_clk scan_in[2] 115      33
   Wide-table, C 13     spare_122_flop clknet_leaf_33_clk scan_in[2] 237      31
   ============= ====== ============== ================== ========== ======== ==========

Stepping C's decode takes six gates in the compact derivative and five in
the wide-table derivative, as before, and its inverter drives three
threshold pins in the compact derivative and four in the wide-table
derivative, the pins that stepping B moved. The operand's path through
the compare keeps +237.1 ps at SS in the compact derivative's B and
+237.0 ps in C, and +265.0, +271.2 and +264.5 ps in the wide-table
derivative's A, B and C.

7. Against the releases
=======================

The new layouts meet every target, but some figures moved with the new
netlists, as listed below against the release layouts (SS leakage of the
standard cells from the power check at SS).

.. table:: Stepping A against its release

   ======================= ========= ========= ========== ========== ========== ========== ========= =========
   Figure                  Block     Block     Grade      Grade      Compact    Compact    Wide      Wide
                           1.0       now       1.2        now        1.4        now        1.7       now
   ======================= ========= ========= ========== ========== ========== ========== ========= =========
   Setup of the clk paths  +43.0     +40.9     +42.4      +41.0      +36.1      +31.8      +42.1     +39.7
   at SS (ps)
   Hold buffers            705       1,273     426        502        339        393        246       274
   LVT cells               8,878     13,679    8,995      8,199      6,170      11,525     5,166     4,829
   SLVT cells              3,331     2,281     2,496      2,972      1,507      1,440      845       1,016
   Leakage at SS,          482       466       412        440        296        377        239       244
   standard cells (uW)
   ======================= ========= ========= ========== ========== ========== ========== ========= =========

The closure report (``scripts/report_closure.py --hold-only``) puts 377
of the block's hold buffers on skew between clock branches and 341 on
the zero minimum input delay at the ports. The compact derivative kept
more LVT cells through placement (14,470 placed against 9,947). The
grade's worst functional setup, +10.5 ps at SS on the cut, is below the
+26 ps to which its second layout was held, while its paths between
registers keep +41.0 ps, and the closure report counts 143 hold buffers
at the operand captures (157 in release 1.2). None of these was worked
on, since this change asks for no other work.

8. Not run
==========

A clean clone of commit 57b6ddc, with an empty build folder, ran ``make
synth``, ``make layouts``, ``make GRADE=1ghz grade-layout``, ``make
GRADE=compact grade-layout grade-layout-c`` and ``make GRADE=wide
wide-layout`` and gave the final DEF, GDS and netlist of all ten
steppings bit for bit as signed off (block A f75eb030..., B bbf458db...;
grade A 28d79aaa..., B 31cf5751...; compact A 989cb7b6..., B 593d933b...,
C 480d1032...; wide-table A 10f5ee77..., B af3c0962..., C cf1c67e8...).
It ran no sign-off, own check or hand-off. ``.ci/run`` in a clean clone
of commit 79253d6, with only PATH kept in the environment and an empty
HOME, passed in 789 s; the early runs of every level pass with the new
constraints.

The release bars (``signoff run --release``) were not run on these
layouts, so no release holds them. The old releases were not rebuilt
from the new commits, since their layouts differ by design. The SLVT
cells that layout 03d kept against port paths (runs/wide-03.rst,
section 6) were not counted again. The hand-off SPEF leaves the
wide-table derivative's stepping C only +0.6 ps on the cut at SS, where
sign-off's own extraction gives +8.1 ps.
