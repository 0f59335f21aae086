=====================================
Tamarack-EFU Floorplan and Clocking
=====================================

1. Design
=========

The ``efu`` block is one flat ASAP7 layout. Operands enter and results
leave on the west edge, where the capture and result registers sit beside
their pins. Classification, reduction and reconstruction fill a west zone
about 54 um wide. East of it, the nine table macros stand in two rows
along the north and south core edges, and the multiplier array fills the
band between the rows. The register port has its pins on the north edge
of the west zone, and the scan pins lie on the south edge of the same
zone.

The layout scripts are in ``flow/``. They find every object by query: the
macros by master type and by the table number in their instance names,
the ports by name and the flops by master. The numbers below are those of
the three-unit netlist (run place-02).

2. Outline
==========

2.1 Area at the start
---------------------

The outline is sized for 50% utilization when placement starts, counting
standard cells, spare cells, tap and end cells and macros over the core.
The standard cells are counted after the scan swap of section 6, since it
is made at the floorplan. The contributions are listed below.

.. table:: Area at the start of placement

   ================================================== ============
   Item                                               Area (um2)
   ================================================== ============
   Logic cells, 32,071 after sizing at the floorplan       3,966
   Scan flops, 5,587 after the swap                        2,037
   Tap and end cells, 4,031                                  118
   Spare groups, 126 at 1.268 um2                            160
   Macros, eight 256x64 and one 256x32                     5,969
   Total                                                  12,250
   ================================================== ============

2.2 Core and die
----------------

At 50% the total asks for a core of 24,500 um2, which at 1.3:1 is
178.5 um by 137.3 um. The core is rounded to whole sites (0.054 um) and
rows (0.27 um), and the die adds 2.16 um on every side for pin access.

.. table:: Outline

   ========== =================== ============== ==============
   Outline    Size (um)           Grid           Area (um2)
   ========== =================== ============== ==============
   Core       178.416 x 137.160   3,304 x 508     24,472
   Die        182.736 x 141.480                   25,854
   ========== =================== ============== ==============

The resulting utilization is 50.1% and the aspect ratio is 1.30.

3. Zones and macro rows
=======================

3.1 Zones
---------

The block has three zones, listed below.

.. table:: Zones

   ============ ====================================== ====================================
   Zone         Place                                  Contents
   ============ ====================================== ====================================
   West         x below 54.1 um, full height           port registers, classification,
                                                       reduction, reconstruction, register
                                                       port
   Macro rows   north and south edges, from x = 56.3   nine table macros in facing pairs
   Array band   between the rows, y from 46.2 to 95.3  multipliers, operand selects,
                                                       element pipelines
   ============ ====================================== ====================================

The west zone keeps its planned width of 56 um unless the longer macro row
would then pass the east core edge. With this core it is 54.1 um. The
placer is free inside the zones, except for two kinds of register that are
moved after global placement and then legalized. The 154 operand and
result registers go to the west core edge level with their pins, so that
no logic stands between a pin and its register. The 512 read capture
registers of the tables go into the pin channels, level with their read
data pins.

3.2 Macro rows
--------------

Every macro has its signal pins on M4 along one vertical edge, so it is
placed either unrotated (R0, pins to the west) or mirrored about its
vertical axis (MY, pins to the east). The macros form facing pairs whose
pin edges share a 14 um channel for the read capture registers and hold
buffers, and the backs of neighbouring pairs abut. The constant tables are
the first pair of the north row, nearest the west zone, which reads them
in reconstruction. The c6 macro has no partner, so it faces a channel of
its own at the west end of the south row. The rows are listed from west to
east in the table below.

.. table:: Macro placement (lower left corner)

   ===== ============== ================= ============= ===========
   Row   Table          Macro             Orientation   x, y (um)
   ===== ============== ================= ============= ===========
   North constant high  fakeram_256x64    MY            58.158, 97.296
   North constant low   fakeram_256x64    R0            88.878, 97.296
   North c0             fakeram_256x64    MY            105.598, 97.296
   North c1             fakeram_256x64    R0            136.318, 97.296
   South c6             fakeram7_256x32   R0            72.158, 2.160
   South c2             fakeram_256x64    MY            80.518, 2.160
   South c3             fakeram_256x64    R0            111.238, 2.160
   South c4             fakeram_256x64    MY            127.958, 2.160
   South c5             fakeram_256x64    R0            158.678, 2.160
   ===== ============== ================= ============= ===========

The north row is 94.88 um long and the south row 117.24 um. Macro origins
lie on multiples of the M4 pitch (0.048 um) in y, so the pins of both
orientations are on routing tracks. The north row therefore ends 0.024 um
below the core edge. No row is cut within 2 um of a macro, which is the
keep-out on every side.

4. Pins
=======

Pins sit on the routing tracks of their layer, spread evenly over their
span and centred in it. Buses are placed most significant bit first, from
the north end of the west edge and from the west end of the north and
south edges.

.. table:: Pin edges

   ====== ======================================================= ===== ====== ========== ===========
   Edge   Ports, in order                                         Pins  Layer  Pitch (um) Span (um)
   ====== ======================================================= ===== ====== ========== ===========
   West   op_valid, op_ready, op_func, op_tag, op_data, clk,      158   M4     0.816      core height
          rst_n, res_valid, res_oor, res_flags, res_tag,
          res_data
   North  reg_clk, reg_rst_n, reg_req, reg_we, reg_ack,           85    M5     0.624      west zone
          reg_addr, reg_wdata, reg_rdata
   South  scan_en, scan_mode, scan_in, scan_out                   20    M5     2.640      west zone
   ====== ======================================================= ===== ====== ========== ===========

The supply pins are the M8 and M9 mesh of section 5.

5. Power grid
=============

The grid has rails on M1 and M2, straps on M5 and M6 and a mesh on M8 and
M9, which carries the block's supply pins. M7 has no supply wire and stays
a signal layer, so signals route on M2 to M7. M6 and M8 both run east to
west and never cross, so the M5 straps reach M8 through stacked vias. Each
macro gets M5 straps of its own across its M4 supply bars, kept 2 um in
from both edges to stay clear of its signal pins. The layers are listed
below.

.. table:: Power grid

   ====== =========== ========= ============= =========== ============ =============================
   Layer  Direction   Width     Pair spacing  Pitch       Offset       Connects to
   ====== =========== ========= ============= =========== ============ =============================
   M1     vertical    0.018     rails         0.54        0            M2
   M2     horizontal  0.018     rails         0.54        0            M5
   M5     vertical    0.120     0.072         5.4         0.3          M6, M8 (cut pitch 0.078,
                                                                       six rows)
   M6     horizontal  0.288     0.096         5.4         0.513        M5
   M8     horizontal  1.6       1.0           10.8        2.0          M9 (cut pitch 0.114)
   M9     vertical    1.6       1.0           10.8        2.0          block pins
   M5     vertical    0.216     0.072         2.0         2.0 (macro)  macro M4 bars, M6, M8
                                                                       (six rows)
   ====== =========== ========= ============= =========== ============ =============================

Widths, spacings, pitches and offsets are in um. The cut pitches keep the
V6, V7 and V8 arrays at the spacing of the design rules, and six rows of
cuts keep the M6 and M7 landings of the stacks from M5 to M8 inside the
width rule of M6. Each net has 17 pin shapes on M9. The macro straps join
M8 directly, because each macro draws 1.5 mW (0.9 mW for c6) through
them. With these, the static drop is 0.48% on each rail at sign-off
(run signoff-04), against 3.91% with a 21.6 um mesh and macro straps
that reached it only through the core straps (signoff-03).

6. Scan
=======

6.1 Scan flops
--------------

ASAP7 scan flops (SDFHx1 to SDFHx4) have only a QN output, so every chain
inverts at each stage. After the floorplan, each DFFHQNx flop is rebuilt
as the SDFH flop of the same drive and threshold flavor, under its own
name and on its own nets. The flops of the two reset synchronizers stay
plain. Their first two stages take the asynchronous reset, which no ASAP7
scan flop has, and their third stage follows them.

6.2 Chains
----------

Nine chains are stitched by location after global placement. The scan
flops of each clock are walked through horizontal bands 5.4 um high, west
to east and east to west in turn. The ``clk`` walk is cut into eight
chains of equal length, and the ``reg_clk`` flops form chain 8, so no
chain mixes clocks. A chain whose last flop would be the first stage of a
synchronizer trades it with the flop before it. Every SE pin is tied to
``scan_en``, which the placement repair then buffers as a tree.
``scan_in[i]`` drives the head of chain i, and the tail reaches
``scan_out[i]`` through an AND2 with ``scan_mode``, which replaces the
constant that the RTL drives there.

.. table:: Chains

   ======= ========== =============== =======================
   Chain   Clock      Flops           Output
   ======= ========== =============== =======================
   0       clk        704             scan_out[0]
   1 to 7  clk        703 each        scan_out[1] to [7]
   8       reg_clk    88              scan_out[8]
   ======= ========== =============== =======================

Before the tree exists, neighbours in a chain often sit on different clock
leaves, and every such link needs hold buffers in shift. Once the tree is
built (``flow/scan_restitch.tcl``, before the repair after the tree), each
chain keeps its flops and its length, and its flops are regrouped so that
those on one clock net follow each other in their earlier order. This
cuts the links between clock nets from 4,088 to 450 and the hold buffers
of the routed block from 1,285 to 705 (runs closure-a and signoff-05).

The 5,713 scan flops include the 126 spare flops. The chains are traced
from the netlist and shifted through in simulation by ``make scan-shift``,
which measures each chain's length and inversion.

7. Spare cells
==============

Each spare group holds the cells below, abutted in one row. ASAP7 has no
MUX2, so an AO22 and a third inverter for its select stand in for one.
All inputs are tied low by the group's own tie cell. The gates and the
tie cell are dont_touch. The flop is not, so that the clock tree reaches
it, and it sits on the ungated ``clk`` net and in a core chain.

.. table:: Spare group

   ============ ======= ============
   Cell         Count   Area (um2)
   ============ ======= ============
   NAND2x1      2       0.175
   NOR2x1       2       0.175
   INVx1        3       0.131
   AO22x1       1       0.131
   XOR2x1       1       0.175
   BUFx2        1       0.073
   SDFHx1       1       0.365
   TIELOx1      1       0.044
   Group        12      1.269
   ============ ======= ============

The area share, not the reach, sets the pitch. A share of 2.5% of the
6,133 um2 of cells at global placement asks for 121 groups. The grid
spans the whole core, and a grid point on a macro moves to the macro's
nearest edge outside its keep-out, so that cells beside the macros keep a
group within reach. Starting from the pitch that spreads the groups over
the core, the pitch shrinks in steps of 1% until the grid holds enough
groups. This gives a pitch of 11.9 um and 126 groups, which are 2.60% of
the placed cell area. The farthest cell lies 11.1 um from a group, within
the 20 um reach.

8. Clocking
===========

8.1 Clock entry
---------------

``clk`` enters near the middle of the west edge (y = 72.0 um), close to the
port registers and to the west zone, and about midway between the macro
rows. ``reg_clk`` enters at the west end of the north edge, beside the
register port. Placement runs with ideal clocks.

8.2 Trees
---------

Both trees are built after placement of LVT buffers alone (BUFx4, BUFx6f,
BUFx8 and BUFx12f, with a BUFx16f at the root). No inverter is used, so
every leaf has the polarity of its port. Skew is bounded to 30 ps, the
spread about the mean arrival that sign-off allows the port registers.
Clock wires are estimated as M5 wires (19 ohm/um) in place of the
platform's average of 51 ohm/um, and are routed on M4 to M7. The trees
of the routed layout (run route-05) are listed below, at the slow corner.

.. table:: Clock trees

   ========= ====== ======= ======= ======= ============== ======
   Clock     Sinks  Buffers Leaves  Depth   Latency (ps)   Skew
   ========= ====== ======= ======= ======= ============== ======
   clk       5,628  339     291     4 to 6  186 to 208     22 ps
   reg_clk   91     7       5       3       108 to 112     4 ps
   ========= ====== ======= ======= ======= ============== ======

The nine macro drivers of section 8.3 come on top of these buffers. The
27 clock gates of the RTL are sinks of their trees, and their gated
branches are balanced against the rest. Every register reached by a gate
is clocked up to 135 ps after the gate (``clk``) and 58 ps
(``reg_clk``), which the tree reports as skew but which the enable paths
of the gates can afford. The 126 spare flops are on the ungated ``clk``
net from placement and are leaves of the ``clk`` tree like any register.

8.3 Macro clocks
----------------

The tree builder would give the nine table macros a tree of their own,
clocked well ahead of the registers that read and write them. Their clock
pins are disconnected before the tree is built. Afterwards each macro
gets a BUFx12f of its own, placed at its clock pin just outside the
keep-out and driven from the input net of the ``clk`` leaf with a
register or driver nearest that pin. The macro is then clocked one buffer
below the same branch as the registers beside it. A leaf qualifies only
if it reaches ``clk`` through buffers alone, so no macro is gated or
inverted. The macro needs a driver of its own because its clock pin takes
25 fF, about fifty register clock pins. The choice is listed below.

.. table:: Macro clock drivers

   =============================== ======================= ===================
   Tables                          Branch                  Nearest cell (um)
   =============================== ======================= ===================
   constant high, constant low     one leaf's input net    14.6, 17.6
   c0, c1                          one leaf's input net    14.3, 18.5
   c2 to c6                        a leaf's input net each 2.3 to 8.4
   =============================== ======================= ===================

The macros then take about the latency of the register leaves, so their
hold needs (about 50 ps at every input) are met by the repair with delay
on the data side.

8.4 Repair after the tree
-------------------------

Port budgets count from the mean clock arrival at the registers, which
exists only once the tree is built. The flow therefore skips its own
repair at the tree step. The hook of that step sets ``clock_tree_built``,
reads ``constraints/efu_func.sdc`` again, repairs setup and hold at the
slow and fast corners together with a hold margin of 10 ps, and legalizes.
The figures below are the flow's own, at this step of the released
layouts (route-07 for stepping A, grade-04b for the 1.0 GHz grade), with
placement parasitics. Hold buffers are added again at global route and
in the two ECO modes on the routed block.

.. table:: Repair after the tree

   ================================ ================ ================
   Figure                           Stepping A       1.0 GHz grade
   ================================ ================ ================
   Setup WNS at SS, before / after  -37.7 / +27.3 ps -88.1 / +37.8 ps
   Hold WNS, before / after         -25.6 / +10.1 ps -22.7 / +10.0 ps
   Hold buffers at the tree         407              371
   at global route                  160              38
   in the shift-mode ECO            118              17
   in the functional ECO            20               0
   Hold buffers in the layout       705              426
   ================================ ================ ================

The grade's repair adds hold delay only at ends under the 10 ps margin,
where stepping A's also pads ends that already meet it. Its setup before
the repair is lower, because the threshold recovery ahead of the tree
(section 8.5) leaves paths with 45 ps under ideal clocks, and the built
tree's skew takes more than that from some of them.

8.5 Threshold recovery of the 1.0 GHz grade
-------------------------------------------

Synthesis at 1.0 ns takes LVT on cones with far more slack than they
need. In the grade's flow, every cell whose worst path keeps 45 ps moves
one flavor up (SLVT to LVT, LVT to RVT) before the tree, registers
included, and every combinational cell whose worst path keeps 35 ps on
extracted parasitics moves again after detailed routing and before
fill. Clock tree cells, clock gates, spares and ties keep their flavor.
The bounds lie 15 and 5 ps above the repair's 30 ps setup margin. In the
grade's layout the recovery kept 7,138, 6,583 and 789 swaps, and the
final mix is 8,995 LVT, 31,922 RVT and 2,496 SLVT cells
(runs/grade-04.rst).

9. Placement
============

9.1 Results
-----------

The flow runs through detailed placement at four threads. The figures
below are from the placed layout with placement parasitics, at the slow
corner for setup and the fast corner for hold, with ideal clocks.

.. table:: Placement results

   ======================================= =====================
   Figure                                  Value
   ======================================= =====================
   Standard cells (no taps or end cells)   40,990
   Standard cell area                      6,317 um2
   SLVT share of cells                     5.4%
   Setup WNS, TNS at SS                    -27.0 ps, -540 ps
   Hold WNS, TNS                           -7.6 ps, -57 ps
   ======================================= =====================

The worst setup paths end at ``u_reduce.stage2_exp_quotient`` and
``u_reduce.stage3_remainder``, the constant products of the exp and
sin/cos reductions, and start at SDFHx1 scan flops whose clock-to-output
is about 135 ps. The hold misses are left to the repair after the clock
tree. The figures come from run place-02 (runs/place-02.rst).

9.2 Checks
----------

``scripts/check_floorplan.tcl`` reads the placed DEF and the floorplan DEF
and checks the macro rows against section 3, the keep-outs, the pin edges
and layers, the port registers (15 um), the flow's signal layers, the
utilization at the start (50% within 2 points), the spare groups, share
(2 to 3%) and reach (20 um), and the chains. It passes on the layout of
section 9.1. It fails on a copy with one pin moved to the north edge, on a
copy with one macro turned by 180 degrees, on the layout placed before the
port registers were moved (43 registers beyond 15 um) and on a missing
DEF. dont_touch does not survive in DEF, so it is not checked there.

10. Routing
===========

10.1 Layers and stages
----------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. Supply wires use
M1, M2, M5, M6, M8 and M9 (section 5). Before the clock tree, every scan
port gets a buffer at its pin, because the placement repair skips ports
that the functional SDC holds by case analysis. The stages and their
saved databases are listed below. Each make target starts from the
database of the stage before it.

.. table:: Stages from the clock tree to the GDS

   ================ ========================= ==================================
   Target           Database written          Step
   ================ ========================= ==================================
   ``pnr-cts``      ``4_cts.odb``             port buffers, trees, repair
   ``pnr-grt``      ``5_1_grt.odb``           global route, repair, antennas
   ``pnr-route``    ``5_2_route_drt.odb``     detailed route
   ``pnr-eco``      ``5_2_route.odb``         shift and functional repair
   ``pnr-fill``     ``5_route.odb``           filler and decap cells
   ``pnr-final``    ``6_final.odb``, DEF, v   extraction, final report
   ``pnr-gds``      ``6_final.gds``           GDS merge
   ``final-copies`` ``build/final/efu.*``     copies named by ``signoff/efu.toml``
   ================ ========================= ==================================

The hand-off views of both steppings are written by ``make handoff``
(integration notes, section 10).

10.2 Global and detailed routing
--------------------------------

The first global routes overflow by 5,622 tracks, mostly along the M4
pins of the south pin channels and across the array band. The router's
own passes take that to three gcell edges, each one track over its
adjusted capacity (75% of the tracks) and each with free tracks. They lie
at y = 67.8 to 70.1 um (x = 99.2, 110.0 and 120.8 um), under the M8 strap
pair at y = 68.2 to 72.3 um and at the height where ``clk`` enters. On
the netlist before, a trial with the via stacks under that pair cut to
six rows left the same edges, and a tree without non-default rules left
one, so neither is their cause. Detailed routing ends with no violation and
398,000 um of wire. The usage of each layer is listed below.

.. table:: Global route usage

   ====== =========== ======
   Layer  Direction   Usage
   ====== =========== ======
   M2     horizontal  12.3%
   M3     vertical    26.7%
   M4     horizontal  25.0%
   M5     vertical    20.6%
   M6     horizontal  22.3%
   M7     vertical    25.4%
   ====== =========== ======

ASAP7 has no antenna rules, so the antenna repair after global routing
finds nothing. Rows are filled with filler and decap cells. The platform
has no metal fill rules, so no metal fill is added. The fakeram macros have
no layout and stay black boxes in the GDS.

10.3 Repair on the routed layout
--------------------------------

The flow before routing times the functional mode alone. The ECO stage
(``flow/eco.tcl``) therefore repairs the routed layout twice on extracted
parasitics, first with the shift SDC and then with the functional one.
Each round notes the place and master of every cell, repairs setup and
hold with the flow's margins, legalizes, and routes again the nets of
every new, moved or resized cell. The shift round pads the scan inputs
and the short chain links (118 hold buffers in route-07) and delays the
reset release at the core reset synchronizer for removal. The functional
round finds no violation but pads narrow hold endpoints with 20 buffers.
The routed results of run route-07 are listed below, as timed by sign-off
with its own extraction (signoff-05).

.. table:: Routed timing (ps)

   ====== ========== ========== ========== ==========
   Mode   Setup SS   Hold SS    Hold TT    Hold FF
   ====== ========== ========== ========== ==========
   func   +43.0      +33.4      +20.2      +11.3
   shift  +3,516     +33.4      +20.2      +11.3
   ====== ========== ========== ========== ==========

No endpoint misses in either mode, so the total negative slack is 0. The
routed block has 42,580 standard cells (6,470 um2), 7.8% of them SLVT by
count. The hand-off views are written from the final database, each corner in a
session of its own and from the final SDC without its
``set_driving_cell`` lines, so that the model does not count the clock
port's driver into its arcs.

11. Compact derivative
======================

11.1 Design
-----------

``efu_compact`` is the 900 MHz block on a smaller outline. Its netlist,
function, clocks, modes, constraints, pins and macros are those of the
block, and only the outline and what follows from it differ: the macro
arrangement, the zones, the pin spans, the spare grid and the power grid's
extent. It is laid out by the same scripts as the block, with the settings
of ``flow/config_compact.mk``, in ``build/compact``. Its limits are the
block's, with the outline goal of the specification's section 11 (a die
of at most 21,700 um2), and it is signed off in both steppings by
``signoff/efu_compact.toml`` and ``signoff/efu_compact_b.toml``.

11.2 Outline
------------

The outline is sized for 60% utilization when placement starts, from the
same start total as section 2.1 (12,250 um2). At 60% this asks for a core
of 20,417 um2, which at 1.3:1 is 162.9 um by 125.3 um. Rounded to sites and
rows as in section 2.2, the outline is listed below.

.. table:: Outline of the derivative

   ========== =================== ============== ==============
   Outline    Size (um)           Grid           Area (um2)
   ========== =================== ============== ==============
   Core       162.918 x 125.280   3,017 x 464     20,410
   Die        167.238 x 129.600                   21,674
   ========== =================== ============== ==============

The die lies 26 um2 inside the specification's limit of 21,700 um2, so
one more row (21,719 um2) would break it. The die area is judged by the
sign-off command against that limit. The aspect ratio is 1.300, and the start total over the core is 60.0%. The
tap and end cells scale with the rows (about 100 um2), which leaves the
utilization at about 59.9%.

11.3 Constraints of the smaller core
------------------------------------

Each macro is 42.0 um tall and may only be placed unrotated or mirrored
(section 3.2), so a column of three does not fit in 125.3 um and the
macros stay in two rows on the north and south core edges. The band
between the rows is 41.3 um, or 37.3 um inside the keep-outs, against
53.1 um and 49.1 um in the block. Release 1.0's rows (94.9 um north,
117.2 um south) would leave a west zone of 45.6 um, a band as long as the
south row and a region of 896 um2 east of the north row.

The array is the largest unit (2,919 um2 at synthesis, about 3,300 um2
once placed and repaired). In release 1.0's rows it would fill the band
and that region at about 63%. The derivative shortens one row and opens
the rest of the core beside the band, which lowers the array's density
to about 57%. The open region relieves density only: the array's first
stage is fed from the channels of the pairs, which open into the band.

11.4 Macro arrangement
----------------------

The arrangement follows the data flow. The reduction in the west zone
sends one address to every table. The seven coefficient tables feed the
array and the two constant tables feed reconstruction, which is also in
the west zone. Each constant table is therefore placed unrotated at the
west end of a row, with its pins facing the west zone, where its capture
registers sit beside reconstruction. The coefficient tables follow in
facing pairs, c0 to c3 in the north row and c4, c5 and c6 in the south
row. c6 is mirrored at the east end of the south row and faces the open
region to the south-east, which the array shares. The rows start at the
same x, the east edge of the west zone. The rows are listed below, from
west to east.

.. table:: Macro rows of the derivative (lower left corner)

   ===== ============== ================= ============= =================
   Row   Table          Macro             Orientation   x, y (um)
   ===== ============== ================= ============= =================
   North constant high  fakeram_256x64    R0            53.460, 85.440
   North c0             fakeram_256x64    MY            70.180, 85.440
   North c1             fakeram_256x64    R0            100.900, 85.440
   North c2             fakeram_256x64    MY            117.620, 85.440
   North c3             fakeram_256x64    R0            148.340, 85.440
   South constant low   fakeram_256x64    R0            53.460, 2.160
   South c4             fakeram_256x64    MY            70.180, 2.160
   South c5             fakeram_256x64    R0            100.900, 2.160
   South c6             fakeram7_256x32   MY            117.620, 2.160
   ===== ============== ================= ============= =================

The north row is 111.6 um long and ends 0.018 um inside the east core
edge. The south row is 72.5 um long. The west zone is 51.3 um wide (the
core width less the longer row, on the site grid), and the register port
and scan pins share its north and south edges. Three 14 um channels
remain, two in the north row and one in the south row, and each holds the
capture registers and hold buffers of two macros as in section 3.2.

The regions left for the standard cells, net of the keep-outs, are
listed below.

.. table:: Regions of the derivative

   ============ ================================= ============ ======================================
   Region       Place                             Area (um2)   Contents
   ============ ================================= ============ ======================================
   West zone    x below 53.5 um, full height      6,250        port registers, classification,
                                                               reduction, reconstruction, register
                                                               port, constant capture registers
   Band         y from 46.2 to 83.4 um, east of   4,160        multipliers, operand selects,
                the west zone                                  element pipelines
   South-east   x above 128.0 um, y below 46.2 um 1,630        array and c6 capture registers
   Channels     three, 10 um by 44 um             1,320        capture registers, hold buffers
   ============ ================================= ============ ======================================

Together these are 13,360 um2, which the 6,470 um2 of cells of a routed
block would fill to 48% (37% in the block).

11.5 Arrangements judged at placement
-------------------------------------

Two other arrangements are placed with the same settings and judged
against the one above at placement and at global route, from the placed
slack, the congestion map and the layout picture. The rule is fixed before
the runs: among the arrangements whose global route leaves no gcell
edge short of tracks, the one with the best setup slack at global route
is taken, and within 5 ps of it the one with fewer hold buffers. Edges
over their adjusted capacity that still have free tracks are counted
but do not exclude an arrangement.

.. table:: Arrangements

   ==== ====================================================== ==============================
   Name Rows                                                   Regions
   ==== ====================================================== ==============================
   P1   release 1.0's rows (section 3.2), both from the west   west zone 45.6 um, band 117 um
        zone                                                   long, 896 um2 north-east
   P2   the rows of section 11.4                               as listed in section 11.4
   P3   north row of section 11.4; south row constant low R0,  c4 and c5 channel between the two
        c6 MY on a channel of its own, c4 MY, channel, c5 R0   north channels, 1,016 um2
                                                               south-east
   ==== ====================================================== ==============================

11.6 Pins, grid and spares
--------------------------

Pins keep their edges, order, layers and track rule (section 4). The 158
pins of the west edge spread over the 125.3 um core height at 0.768 um
(16 M4 tracks), against 0.816 um in the block. The 85 pins of the
register port spread over the west zone at 0.576 um and the 20 scan pins
at 2.4 um.

The power grid keeps the layers, widths and pitches of section 5, so each
strap serves the same width of cells. The block draws about the same
power on 83% of the core area, so the current density rises by a fifth
and the current of each M8 and M9 strap pair by about 9%. The block's
drop was 0.48% on each rail (section 5), which scales to an estimate of
about 0.6%, well within the 3% limit. The drop of the derivative is
measured by the sign-off run. The macro straps are unchanged.

The spare grid is derived as in section 7, from the cell area at global
placement and the smaller core. The same share (2.5%) asks for about 121
groups, so the pitch falls to about 11 um.

11.7 Settings
-------------

``flow/config_compact.mk`` includes the block's settings and changes the
outline, the macro rows and the utilization aim of the floorplan check.
Of the 1.0 GHz grade's steps it takes the hold repair that adds delay
only at ends under the margin and the threshold recovery on the routed
block (section 8.5), and leaves out the recovery before the tree.
The scripts read the rows, the channel width, the west zone's limit and
the utilization aim from these settings, and fall back to the block's
values when a setting is absent, so the block and the 1.0 GHz grade are
built as before.

11.8 Results
------------

The three arrangements of section 11.5 were placed and routed globally
with the same settings. Their figures at global route are listed below
(runs/compact-01.rst).

.. table:: Arrangements at global route

   ==== ================== ============== ==================== ===================
   Name Setup WNS at SS    Hold buffers   Edges over capacity  Edges short of
                                                               tracks
   ==== ================== ============== ==================== ===================
   P1   +26.3 ps           444            1                    0
   P2   +25.7 ps           345            4                    0
   P3   +19.4 ps           390            2                    0
   ==== ================== ============== ==================== ===================

No arrangement left an edge short of tracks, so the rule of section 11.5
chose P2, 0.6 ps behind P1 with 99 fewer hold buffers. With the settings
of section 11.7, P2 routes with no violation and is signed off with
+36.1 ps of setup at SS, +8.9 ps of hold at FF, a die of 21,674 um2 and
a static drop of 0.67%, against the estimate of about 0.6% in section 11.6
(runs/signoff-compact-02.rst). The worst setup path is in reduction, in
the west zone, as in the block.

12. Wide-table derivative
=========================

12.1 Design
-----------

``efu_wide`` is the compact derivative with its tables in five macros
(specification, section 12): four ``fakeram_256x128`` macros of 16.72 um
by 84.0 um, holding the pairs c0 and c1, c2 and c3, c4 and c5 and the
two constant tables, and the ``fakeram7_256x32`` macro of c6. Its outline,
pins, clocks and constraints are the compact derivative's (section 11),
so its abstract is the same. It is laid out by the block's scripts with
the settings of ``flow/config_wide.mk`` in ``build/wide``, and its own
synthesis. Its limits add a die of at most 21,700 um2 and the macro
powers of the 256x128 macro (3.0 mW) and of c6 (0.9 mW).

12.2 Constraints of the taller macros
-------------------------------------

The macro area is unchanged: four 256x128 macros take 5,618 um2, as the
eight 256x64 macros did, and with c6 the total stays 5,969 um2. The start
total of section 11.2 is therefore kept, and the core is the compact
derivative's 162.918 um by 125.280 um.

An 84 um macro is two thirds of the core height. A macro flush with the
north edge and one flush with the south edge would overlap by 42.72 um, so
no two macros can share a column, and the two facing rows of the compact
derivative do not fit. All five macros stand in one row of 4 x 16.72 +
8.36 um with two 14 um pin channels, 103.24 um in all. Each 256x128 macro
faces 256 data pins on its pin edge. In R0 and MY the 128 read data pins
fill the lowest 37 um of the edge, and the 128 write data pins, the
address and the controls lie above them. A mirror about the horizontal
axis (MX, or R180 for a macro whose pins face east) keeps the pins on
the same vertical edge and puts the read data pins at its north end, so
these orientations are allowed here as well. The macro's origin is then
set so that its flipped M4 pins still lie on the routing tracks.

12.3 Arrangements
-----------------

The arrangements follow the data flow of section 11.4. The constant pair
stands at the west end of the row, with its pins facing the west zone,
where reconstruction uses the constants. c0 and c1 face c2 and c3 across
a channel, and c4 and c5 face c6 across the second channel. The
arrangements differ in the edge that the row stands on, and so in the
side of the array band, and in the orientation that brings the read data
pins next to the band.

.. table:: Arrangements of the wide-table derivative

   ==== ============================================= ================================================
   Name Row                                           Data flow
   ==== ============================================= ================================================
   W1   constant pair R0, c0 and c1 MY, channel, c2   the array band lies south of the row, next to the
        and c3 R0, c4 and c5 MY, channel, c6 R0,      read data pins; the write data pins face the
        flush with the north core edge from the west  north edge, where the register port sits; the
        zone                                          region under c6 joins the band
   W2   the row of W1 flush with the south core edge  the array band lies north of the row, and the
                                                      read data pins are 49 um to 86 um from it
   W3   the row of W2 mirrored about the horizontal   the read data pins face the band at the north,
        axis (MX and R180), ending at the east core   the write data pins the south edge
        edge
   W1b  the row of W1 ending at the east core edge,   the strip east of the row is closed and c6's
        with c6 level with the taller macros          read data pins are level with the others, but
                                                      the region beside c6 moves from the band to the
                                                      north edge
   ==== ============================================= ================================================

W1b and W3 answer cases of the review (doc/design_review.rst, T3, T4 and
T6). In W1 the row starts at the east edge of the west zone, 56 um from
the west core edge, and ends 3.68 um inside the east core edge. The pins
keep the compact derivative's spans (section 11.6), which do not depend
on the rows. The regions of W1, net of the 2 um keep-outs, are listed
below. W2 has the same regions mirrored about the core's horizontal
centre line.

.. table:: Regions of W1

   ============ ================================== ============ ======================================
   Region       Place                              Area (um2)   Contents
   ============ ================================== ============ ======================================
   West zone    x below 56.2 um, full height       6,765        port registers, classification,
                                                                reduction, reconstruction, register
                                                                port, constant capture registers
   Band         y below 41.4 um, east of the west  4,278        multipliers, operand selects,
                zone                                            element pipelines
   Under c6     x above 151.0 um, y from 41.4 to   590          array, joined to the band
                83.4 um
   Channels     two, 10 um by 86 um                1,720        capture registers, hold buffers
   ============ ================================== ============ ======================================

Together these are 13,353 um2, about the 13,360 um2 of the compact
derivative. A strip 1.68 um wide is left east of the row, above the
region under c6. It holds cells but no spare group, because a group is
4.7 um long and the spare script keeps every group inside the core and
outside the keep-outs. The band is 108.9 um long, 2.7 um shorter than the
compact's band. The array (about 3,300 um2 placed) would fill the band
alone to 77%, so it is expected to spread into the region under c6 and
the south of the west zone.

The rule that chooses between the arrangements is fixed before the runs,
as in section 11.5: among the arrangements whose global route leaves no
gcell edge short of tracks, the one with the better setup slack at SS at
global route is taken, and within 5 ps of it the one with fewer hold
buffers. If none qualifies, the one with the fewest edges short of
tracks is taken. The worst slack of the paths into and out of the macros
and from the capture registers is reported beside it for every
arrangement (``make GRADE=wide pnr-macro-paths``).

The chosen arrangement, W1b (section 12.5), places the macros as listed
below, from west to east.

.. table:: Macro row of the derivative (lower left corner)

   ================== ================= ============= =================
   Tables             Macro             Orientation   x, y (um)
   ================== ================= ============= =================
   constant high, low fakeram_256x128   R0            61.830, 43.440
   c0, c1             fakeram_256x128   MY            78.550, 43.440
   c2, c3             fakeram_256x128   R0            109.270, 43.440
   c4, c5             fakeram_256x128   MY            125.990, 43.440
   c6                 fakeram7_256x32   R0            156.710, 43.440
   ================== ================= ============= =================

The row ends at the east core edge (165.078 um). The two channels lie
from x = 95.27 to 109.27 um and from 142.71 to 156.71 um, and c6 stands
level with the 256x128 macros, so the region above it (10.4 um by 40 um)
opens onto the second channel.

12.4 Pins, grid and spares
--------------------------

The pins are the compact derivative's: the same edges, order, layers,
pitches and spans, so that the abstract does not change. The register
port and scan pins keep their span of 51.3 um from the west core edge,
set in the derivative's settings, although the west zone is 56 um wide.

The power grid keeps the layers, widths and pitches of section 5. The
macro grid crosses every macro with the same M5 straps at 2 um pitch,
over the full 84 um height. The total macro power is unchanged (12.9 mW),
and each 256x128 macro draws its 3.0 mW over twice the area of a 256x64
macro, so the power density under the macros is the compact derivative's.
The drop is therefore estimated at about the compact derivative's 0.67%,
until the sign-off run measures it.

The spare grid is derived as in section 7. A grid point on a macro moves
to the nearest edge outside its keep-out that lies inside the core, which
for an 84 um macro is its east or west side, or its side towards the band.
The channels and the cells beside the macros then keep a group within
reach.

12.5 Results
------------

The four arrangements of section 12.3 were placed and routed globally
with the derivative's settings, first from a netlist synthesized while
the constraints still derated only the block's two macro masters, and
again once they derated every fakeram master (runs/wide-01.rst). The
figures of the second judgement are listed below.

.. table:: Arrangements at global route

   ==== ================== ============== ==================== ========================
   Name Setup WNS at SS    Hold buffers   Edges over capacity, Worst slack from the
                                          short of tracks      capture registers
   ==== ================== ============== ==================== ========================
   W1   +18.0 ps           436            5, 0                 +105.4 ps
   W2   +28.8 ps           370            9, 0                 +44.1 ps
   W1b  +25.1 ps           288            25, 0                +83.8 ps
   W3   +14.1 ps           484            35, 0                +63.3 ps
   ==== ================== ============== ==================== ========================

No arrangement left an edge short of tracks, so the rule chose W1b, 3.7
ps behind W2 with 82 fewer hold buffers. The whole-block slack lies in
reduction in every arrangement and moved by up to 10.7 ps between the two
netlists of one arrangement, so it hardly tells the arrangements apart.
The slack from the capture registers into the array does, and is best
where the read data pins face the band. W1b routes with no violation and
is signed off with +40.0 ps of setup at SS, +7.6 ps of hold at FF, a die
of 21,674 um2 and a static drop of 0.58% (runs/signoff-wide-02.rst). Its
abstract is the compact derivative's, byte for byte. Of the compact
derivative's steps it keeps the hold repair under the margin, which
needs 327 hold buffers against 1,059 with the padded repair, and the
threshold recovery on the routed block, which cuts the standard cells'
leakage by a fifth at 0.2 ps of setup (runs/wide-01.rst, section 3).
The second layout, 03d, keeps the floorplan and adds two threshold
steps: registers with 45 ps of placed slack go to RVT after global
placement, and the routed recovery tries one at a time the cells that
its rounds leave fast. It is signed off with +42.1 ps of setup at SS,
+8.8 ps of hold at FF, 246 hold buffers and a static drop of 0.38%
(runs/wide-03.rst, runs/signoff-wide-03.rst).
