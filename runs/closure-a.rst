=====================================================
closure-a: where stepping A's margins and cells go
=====================================================

The layout of route-06 passed the whole sign-off in signoff-04. This
record takes that layout apart by endpoint class: where the setup and
hold margins lie, where the 1,285 hold buffers sit and what put them
there, where global routing ran out of tracks, and which DRC markers
sign-off counts as the stock class. No design or flow file was changed
for it.

Every table below is printed by ``scripts/report_closure.py``. It read
the output folder of signoff-04 (build/signoff/efu) and the final layout
(build/final/efu.def, whose digest is the one that sign-off recorded, and
build/final/efu.v, every instance of which is placed in that DEF). Slacks
per endpoint come from sign-off's own timing of each mode and corner,
which lists the worst path of every endpoint, so no second timing run was
needed for them. For the hold buffers, the script ran OpenSTA's ``sta``
at FF in both modes on the final netlist, with the SPEF, Liberty files
and SDC that sign-off used, and reported the worst hold path of every
endpoint that a hold buffer feeds. Its worst hold slack is 11.6 ps in
each mode, as sign-off's. The script was run with ``--congestion`` naming
the report of section 3 and ``--work`` naming a build folder for the
timer's files, and took 65 s.

1. Timing by endpoint class
===========================

An endpoint on an SI pin is counted as scan shift, and any other by the
unit it belongs to. Macro pins are table read capture. Output ports are
the register port (``reg_*``), scan shift (``scan_out``) or the result
port. The two reset synchronizers belong to none of these classes and
have a row of their own.

The ten worst setup endpoints in func at SS are listed below, with the class of each endpoint.

.. table:: Ten worst setup endpoints, func at SS

   ==== ============================= =============================== ================================= ==========
   Rank Class                         Endpoint                        Startpoint                        Slack (ps)
   ==== ============================= =============================== ================================= ==========
   1    Operand capture and reduction u_reduce.stage3_t[53]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 33.6
   2    Operand capture and reduction u_reduce.stage3_t[55]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 33.6
   3    Operand capture and reduction u_reduce.stage3_t[48]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 34.3
   4    Operand capture and reduction u_reduce.stage3_t[49]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 35.2
   5    Operand capture and reduction u_reduce.stage3_t[51]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 35.4
   6    Operand capture and reduction u_reduce.stage3_t[50]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 37.6
   7    Operand capture and reduction u_reduce.stage3_t[54]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 39.6
   8    Operand capture and reduction u_reduce.stage3_t[39]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 40.5
   9    Operand capture and reduction u_reduce.stage3_t[47]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 40.8
   10   Operand capture and reduction u_reduce.stage3_t[44]$_DFF_P_/D u_reduce.stage2_rcp[6]$_DFF_P_/QN 41.2
   ==== ============================= =============================== ================================= ==========

The ten worst hold endpoints in func at FF are listed below, with the class of each endpoint.

.. table:: Ten worst hold endpoints, func at FF

   ==== ============= ===================================== ============= ==========
   Rank Class         Endpoint                              Startpoint    Slack (ps)
   ==== ============= ===================================== ============= ==========
   1    Register port u_regport.request_wdata[31]$_DFF_P_/D reg_wdata[31] 11.6
   2    Register port u_regport.request_wdata[21]$_DFF_P_/D reg_wdata[21] 12.6
   3    Register port u_regport.request_wdata[22]$_DFF_P_/D reg_wdata[22] 12.7
   4    Register port u_regport.request_wdata[20]$_DFF_P_/D reg_wdata[20] 13.4
   5    Register port u_regport.request_wdata[19]$_DFF_P_/D reg_wdata[19] 13.5
   6    Register port u_regport.request_addr[8]$_DFF_P_/D   reg_addr[8]   13.6
   7    Register port u_regport.request_addr[9]$_DFF_P_/D   reg_addr[9]   13.6
   8    Register port u_regport.request_addr[12]$_DFF_P_/D  reg_addr[12]  13.7
   9    Register port u_regport.request_addr[15]$_DFF_P_/D  reg_addr[15]  13.7
   10   Register port u_regport.request_addr[5]$_DFF_P_/D   reg_addr[5]   13.7
   ==== ============= ===================================== ============= ==========

The ten worst hold endpoints in shift at FF are listed below, with the class of each endpoint.

.. table:: Ten worst hold endpoints, shift at FF

   ==== ============= ===================================== ============= ==========
   Rank Class         Endpoint                              Startpoint    Slack (ps)
   ==== ============= ===================================== ============= ==========
   1    Register port u_regport.request_wdata[31]$_DFF_P_/D reg_wdata[31] 11.6
   2    Register port u_regport.request_wdata[21]$_DFF_P_/D reg_wdata[21] 12.6
   3    Register port u_regport.request_wdata[22]$_DFF_P_/D reg_wdata[22] 12.7
   4    Register port u_regport.request_wdata[20]$_DFF_P_/D reg_wdata[20] 13.4
   5    Register port u_regport.request_wdata[19]$_DFF_P_/D reg_wdata[19] 13.6
   6    Register port u_regport.request_addr[8]$_DFF_P_/D   reg_addr[8]   13.6
   7    Register port u_regport.request_addr[9]$_DFF_P_/D   reg_addr[9]   13.6
   8    Register port u_regport.request_addr[12]$_DFF_P_/D  reg_addr[12]  13.7
   9    Register port u_regport.request_addr[15]$_DFF_P_/D  reg_addr[15]  13.7
   10   Register port u_regport.request_addr[5]$_DFF_P_/D   reg_addr[5]   13.7
   ==== ============= ===================================== ============= ==========

Each class is listed below with its worst slack in ps and the number of its endpoints under 50 ps.

.. table:: Slack by endpoint class

   ============================= ============= ========== ============ ============ ============= ============
   Class                         Setup SS func < 50 ps    Hold FF func < 50 ps      Hold FF shift < 50 ps
   ============================= ============= ========== ============ ============ ============= ============
   Operand capture and reduction +33.6         19 of 1165 +21.3        338 of 1165  +21.3         338 of 1165
   Scheduler selects and array   +74.0         0 of 2752  +21.5        237 of 2752  +21.5         237 of 2752
   Table read capture            +334.3        0 of 1280  +25.3        190 of 1194  +25.3         187 of 1185
   Reconstruction                +65.4         0 of 917   +22.7        239 of 917   +22.7         239 of 917
   Result port                   +125.2        0 of 80    +49.5        2 of 80      +49.5         2 of 80
   Register port                 +296.5        0 of 162   +11.6        60 of 126    +11.6         60 of 126
   Scan shift                    +731.8        0 of 5704  +14.2        5190 of 5704 +14.2         5199 of 5722
   Reset synchronizers           +904.5        0 of 8     +22.9        4 of 4       +22.9         8 of 8
   ============================= ============= ========== ============ ============ ============= ============

The setup margin of the block is the log reduction's reciprocal
product. The ten worst setup endpoints all capture ``stage3_t`` from
``stage2_rcp[6]``, and only reduction has endpoints under 50 ps at SS.
Every other class keeps 65 ps or more. Hold at FF is set by the register
port's input registers, which take ``reg_wdata`` and ``reg_addr`` with a
minimum input delay of 0, and both modes give the same ten paths. The SI
pins are timed for hold in func as well, because the case analysis on
``scan_en`` does not remove the hold check of the SI pin, so most scan
shift endpoints are under 50 ps in both modes.

2. Hold buffers
===============

The hold buffers are the instances named ``hold`` and a number, with a
BUFx2 (995) or BUFx4 (290) RVT master. A chain is a buffer fed by a cell
that is not one, together with the buffers after it. Its endpoint is
found by following its loads to a register, macro or port, and its cause
from its source (traced back through buffers and inverters) and its
endpoint.

The 1,285 hold buffers form 954 chains. Each chain is counted under the class of the endpoint it feeds and under its cause.

.. table:: Hold buffers by endpoint class and cause

   ============================= =========== =========== ============ ============ ========== ====
   Class                         Shift links Port inputs Macro inputs Gated branch Other skew All
   ============================= =========== =========== ============ ============ ========== ====
   Operand capture and reduction .           231         .            2            4          237
   Scheduler selects and array   .           .           .            .            4          4
   Table read capture            .           .           205          .            3          208
   Reconstruction                .           .           .            .            2          2
   Register port                 .           99          .            .            .          99
   Scan shift                    720         10          .            .            .          730
   Reset synchronizers           .           4           .            .            1          5
   All                           720         344         205          2            14         1285
   ============================= =========== =========== ============ ============ ========== ====

The chains are placed in the floorplan zones below (by the mean position of each chain's buffers).

.. table:: Hold buffers by floorplan zone

   ============================= ========= ========== =============== ===============
   Class                         West zone Array band North macro row South macro row
   ============================= ========= ========== =============== ===============
   Operand capture and reduction 237       .          .               .
   Scheduler selects and array   3         1          .               .
   Table read capture            4         .          204             .
   Reconstruction                2         .          .               .
   Register port                 99        .          .               .
   Scan shift                    357       342        24              7
   Reset synchronizers           5         .          .               .
   ============================= ========= ========== =============== ===============

For each cause, the medians over its chains of the worst hold path through the chain are listed below in ps, at FF in the mode where that path is worst. Data runs from the launch clock pin, or from the port's reference arrival, and includes the chain. Skew is the capture clock arrival less the launch arrival, after pessimism removal. Chain is the delay of the chain's buffers and the wires between them. The buffers whose chains would keep 0 ps, or the repair's 10 ps, without them are counted, and the largest need is the most that any chain's delay exceeds its slack. Off the path counts the chains that the worst path of their endpoint does not pass.

.. table:: Hold chains by cause

   ============================================ ====== ======= ===== ==== ==== =========== ===== ===== ================== =================== ============ ============
   Cause                                        Chains Buffers Data  Skew Hold Uncertainty Chain Slack Not needed at 0 ps Not needed at 10 ps Largest need Off the path
   ============================================ ====== ======= ===== ==== ==== =========== ===== ===== ================== =================== ============ ============
   Short shift paths between neighbouring flops 700    720     61.1  13.7 9.6  8.0         17.5  30.3  707                524                 10.6         0
   Zero minimum input delay at the ports        138    344     57.6  15.3 6.9  8.0         39.8  26.5  22                 10                  25.0         0
   Macro input hold requirement                 100    205     115.5 22.4 50.0 8.0         44.0  35.4  40                 23                  30.5         1
   Early derate on the macro views              0      0       .     .    .    .           .     .     .                  .                   .            .
   Skew into a gated branch                     2      2       62.3  18.5 4.4  8.0         12.6  31.4  2                  2                   -18.3        0
   Skew between other branches                  14     14      64.2  18.9 5.4  8.0         13.8  32.7  14                 14                  -12.5        0
   ============================================ ====== ======= ===== ==== ==== =========== ===== ===== ================== =================== ============ ============

The causes are these:

- Shift links (720 buffers). Every one lies on a QN to SI link whose two
  flops hang on different clock leaf nets. Past their common point the
  two clock paths take the 5% early and late derates, which pessimism
  removal cannot cancel, so the capture clock counts a median 13.7 ps
  late against a link of about 44 ps. On the final layout 707 of the 720
  would still leave 0 ps without their chain, and 524 would leave the
  repair's 10 ps.
- Port inputs (344). The operand and register port capture registers,
  with ``scan_in`` and the two resets in shift. The data leaves the pin
  at the mean clock arrival (minimum input delay 0), the capture clock
  arrives a median 15 ps after that reference at FF, and only the input
  buffer lies between pin and register. The chains need up to 25 ps.
- Macro inputs (205). All of them feed the four north macros (c0, c1 and
  the constant tables), on write data and addresses from the table write
  staging registers. The macro asks for 50 ps of hold, and its clock
  arrives a median 22 ps after the staging registers', because the north
  macros are clocked from leaves 14 to 19 um away (Floorplan and
  Clocking, Macro clocks). The south macros take the same write data
  over longer wires, and their inputs keep 35 ps and more of hold slack.
- Early derate on the macro views (none). The read paths keep 160.5 ps
  of hold slack at FF, since the macro's clock-to-output of 218 ps is
  far above the 10% that the derate takes off it.
- Skew between branches (16). Two chains feed gated branches and
  fourteen others. All sixteen would keep 0 ps without their buffers.
  No hold path crosses between ``clk`` and ``reg_clk``, whose hold
  relation the SDC removes.

The stage databases of a later flow run, which rebuilt the same layout
(its DEF has sign-off's digest), show when the buffers came. The repair
after the clock tree added 464 (81 on shift links, 247 on port inputs
and 136 on macro inputs), the repair after global routing 378 (259 on
shift links), the routed repair in shift mode 399 (359 on shift links)
and the routed repair in func mode 44. The routed repair in shift mode
found seven endpoints short of its 10 ps target and still added 399
buffers, because the repair also pads endpoints that pass narrowly.

Every QN to SI link of the chains is counted below by whether its two flops hang on the same clock leaf net.

.. table:: Scan links by clock leaf

   ================== ===== ============== =======
   Launch and capture Links Buffered links Buffers
   ================== ===== ============== =======
   same leaf          1543  3              3
   different leaves   3635  693            713
   ================== ===== ============== =======

The leaf decides the shift links. Links within one leaf share their
clock path down to the leaf buffer and got a buffer 3 times in 1,543,
links across leaves 693 times in 3,635.

A fix at each cause is estimated below. The delay named in a fix is the largest need of the cause's chains.

.. table:: Fixes at the cause

   ============================================ ======= ============================================================================== ================================================ =============
   Cause                                        Buffers Fix                                                                            Margin given away                                Buffers saved
   ============================================ ======= ============================================================================== ================================================ =============
   Short shift paths between neighbouring flops 720     stitch leaf by leaf after the tree (211 leaves)                                none, shift setup slack 6.76 ns                  about 669
   Zero minimum input delay at the ports        344     minimum input delay of 25 ps from integration (35 ps with the repair's margin) none, if the top guarantees it                   344
   Macro input hold requirement                 205     north macros clocked 30 ps earlier (40 ps with the repair's margin)            that much of the write paths' 433 ps setup slack 205
   Early derate on the macro views              0       none needed                                                                    read path hold slack 160.5 ps                    0
   Skew between branches                        16      none needed                                                                    16 of 16 chains keep 0 ps without them           0
   ============================================ ======= ============================================================================== ================================================ =============

Only the shift links have a fix at the cause that gives away no margin.
``flow/scan_stitch.tcl`` orders each chain through bands 5.4 um high
before the clock tree exists, so neighbours in a chain often hang on
different leaves. Ordering each chain again once the tree is built, leaf
by leaf and by place within a leaf, before the hold repair, would cross
leaves about once a leaf (211 leaves) instead of 3,635 times. At the
rates seen above that keeps about 51 of the 720 buffers. Chain lengths,
chain ends and shift setup (6.76 ns of slack) stay as they are. The
estimate assumes that each leaf falls within one chain's band, which a
few leaves on band edges will not.

The port chains would go with a minimum input delay of 25 ps (35 ps with
the repair's margin). The source at the top is a register of the lane's
read crossbar, so the top can very likely guarantee that much, but the
specification states no minimum, so the SDC keeps 0 and the buffers
stay until integration gives the figure. The macro chains answer the
macro's own 50 ps, which the typical-only view cannot narrow. Clocking
the north macros 30 ps earlier (40 ps with the repair's margin) would
save all 205, at the cost of as much of the write paths' 433 ps of setup
slack at SS, so it gives away margin and is not proposed. The macro
figures rest on the typical-only views and are estimates.

3. Global route overflow
========================

The flow's global routing passes the first routes through extra rounds.
On this layout the fourth round leaves 2 gcell edges one track over
their adjusted capacity (75% of the tracks), and the fifth leaves none.
The incremental routes after the repairs also end with no overflow, so
the flow wrote no congestion report. The overflow of 2 in the run table
is therefore the fourth round's count, and the final global route has
none.

To place the two edges, global routing was repeated on a copy of the
clock-tree database of the later flow run, with the flow's layer
settings, stopped after four extra rounds and allowed to end with
overflow. It gave the flow's overflow round by round, and the router's
summary put one edge on M2 and one on M4. Its congestion report is the
one that the script read.

The congestion report (congestion_4.rpt) lists the gcell edges below, with the distance to the nearest macro, supply strap on M8 and supply via stack from M7 to M8.

.. table:: Global route edges over capacity

   ==== ================================== ========== ======== ========== ============= ======== ============== ======================================================================================= ============================================================================
   Edge Gcell (um)                         Direction  Tracks   Zone       Nearest macro M8 strap M7 to M8 stack Nets by driver                                                                          Cells within two gcells
   ==== ================================== ========== ======== ========== ============= ======== ============== ======================================================================================= ============================================================================
   1    (104.31, 68.97) to (104.88, 69.54) horizontal 13 of 12 array band c3 at 25.6 um 0.0 um   0.2 um         9 Scheduler selects and array, 2 repair buffers, 1 Table read capture, 1 clock          21 Scheduler selects and array, 10 repair and clock buffers, 2 Register port
   2    (110.01, 69.54) to (110.58, 70.11) horizontal 20 of 19 array band c3 at 25.4 um 0.0 um   0.0 um         11 Scheduler selects and array, 4 repair buffers, 3 Register port, 2 Table read capture 26 Scheduler selects and array, 3 repair and clock buffers, 2 Register port
   ==== ================================== ========== ======== ========== ============= ======== ============== ======================================================================================= ============================================================================

Both edges are horizontal, in the middle of the array band, under the
M8 supply strap at y = 68.16 to 69.76 um and beside the supply via
stacks from M5 to M8 there. This is where ``clk`` enters and where
earlier runs had their overflow (Floorplan and Clocking, Global and
detailed routing). The stacks land on M5, M6 and M7 at every crossing of
the M5 straps with that strap and take tracks and via access from the
gcells beside them, in rows dense with the array's operand and select
nets. The edges are harmless. The router's next round moved the extra
wires to neighbouring edges with free tracks, and detailed routing is
clean. Sign-off's routing check on this layout gave these items::

   pass  rules: 0 violations
   pass  opens: 0 of 52271 signal nets open
   pass  shorts: 0 shorts

Nothing needs to be removed. The run table should record the final
count, 0.

4. DRC markers of the stock class
=================================

Sign-off runs the platform's KLayout deck and fails on any rule that
stock ASAP7 blocks do not break as well. The others are counted and not
judged, which is what the README's passing DRC stands on. For signoff-04
it noted::

   25873 markers lie in 14 rules that stock blocks break too, and are not judged

Sign-off notes that the deck ran on 57 of the die's 285 windows; --seed draws others. The 25,873 markers that it counts as the stock class are listed below by rule. For a rule of the cells' own layers, where names the cells under the marker. For a metal or via rule, it tells whether the marker touches a supply via or strap of the DEF on the rule's layers, lies over a macro, or lies on signal routing.

.. table:: DRC markers of the stock class

   ============ ======= ============================================================================================================= ===================================================================================
   Rule         Markers Rule text                                                                                                     Where
   ============ ======= ============================================================================================================= ===================================================================================
   V5.M6.AUX.2  8140    V5 must exactly be the same width as M6 along the direction perpendicular to the M6 length                    5909 signal wires and vias, 2142 supply via stacks, 87 over macros, 2 supply straps
   V4.M5.AUX.2  6628    V4 must exactly be the same width as M5 along the direction perpendicular to the M5 length                    6628 supply via stacks
   V2.M3.AUX.2  3305    V2 must exactly be the same width as M3 along the direction perpendicular to the M3 length                    3305 supply via stacks
   M1.S.2       2171    Min. spacing between two M1' edges, when one edge is > 36 nm : 25nm                                           2171 SDFH cells
   LIG.S.4-5    2111    Min. spacing between two LIG' edges, when both edge are =< 24 nm : 31nm                                       2111 SDFH cells
   V7.M8.AUX.2  1448    V7 must exactly be the same width as M8 along the direction perpendicular to the M8 length                    1448 supply via stacks
   M4.S.5       1219    Min. parallel run length of two M4 on adjacent tracks : 44nm                                                  1206 signal wires and vias, 13 supply straps
   M5.S.5       360     Min. parallel run length of two M5 on adjacent tracks : 44nm                                                  360 signal wires and vias
   LIG.LISD.S.7 242     Min. corner-to-corner spacing between LISD and LIG not on the same net : 15nm                                 210 TIELO cells, 32 TIEHI cells
   V6.M7.AUX.2  126     V6 must exactly be the same width as M7 along the direction perpendicular to the M7 length                    126 supply via stacks
   V0.S.1       76      Min. spacing between V0 instances on parallel M1 tracks, if they are not aligned with each other : 27nm       52 TIELO cells, 15 ICG cells, 8 TIEHI cells, 1 DFFASRHQN cells
   M4.S.3       34      Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm                                   20 supply straps, 14 signal wires and vias
   M4.S.4       12      Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm                                   9 supply straps, 3 signal wires and vias
   V1.S.4       1       Min. corner-to-corner spacing between two V1 instances—one with and another without, a 5 nm M2 end-cap : 27nm 1 DFFASRHQN cells
   ============ ======= ============================================================================================================= ===================================================================================

The markers fall into three groups:

- The kit's own cells. M1.S.2 and LIG.S.4-5 lie inside the SDFH scan
  flops, LIG.LISD.S.7 and V0.S.1 inside the tie cells, the clock gates
  and a reset synchronizer flop, and V1.S.4 in one such flop. The layout
  uses these cells as the kit draws them.
- Via widths. An AUX.2 rule asks that a via be exactly as wide as the
  metal above it, across that metal. The supply via stacks break it on
  V2, V4, V6 and V7 and in 2,142 of the V5 markers, where the grid's
  wide straps meet vias of fixed size. Almost all other V5 markers (5,909
  in the rows and 87 over macros) lie away from every supply shape, on
  signal vias from M5 to M6. The few that were looked at sit where an M6
  wire ends on its via.
- Wire rules that the technology LEF does not give the router. M4.S.5
  and M5.S.5 ask for 44 nm of parallel run between wires on adjacent
  tracks, and M4.S.3 and M4.S.4 for 40 nm between wire ends on adjacent
  tracks.

The counts come from a fifth of the die, so the whole die holds about
five times as many.

5. Not checked
==============

The buffers counted as not needed were not removed, and no layout was
built with a new stitch order. Those counts take the slack less the
chain's delay and leave out the lighter load that a driver would see
without the chain. The stitch estimate is a projection from the rates
above. The per-stage counts come from the later flow run, which gave the
same DEF. The GDS in build/final was written again by that run and no
longer has sign-off's digest, so the script reads only the DEF and the
netlist, and it holds the netlist to the DEF by instance names alone.
The congestion report comes from the repeated route and not from the
flow's own run. The DRC counts cover the 57 windows that sign-off drew.
Hold at SS and TT and setup in shift were not broken down by class.
