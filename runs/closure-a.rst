=====================================================
closure-a: where stepping A's margins and cells go
=====================================================

The layout of route-07 passed the whole sign-off in signoff-05, with
+43.0 ps of setup slack in func at SS and +11.3 ps of hold slack at FF.
It differs from route-06 (signoff-04) in one flow change only. Each scan
chain is regrouped by clock leaf once the clock tree is built
(``flow/scan_restitch.tcl``, commit 79051fe), which is the fix at the
cause that this record proposed for the shift-link hold buffers of
route-06. The record takes route-07 apart by endpoint class: where the
setup and hold margins lie, where the 705 hold buffers sit and what put
them there, what the regrouping gave, where global routing ran out of
tracks, and which DRC markers sign-off counts as the stock class. No
design or flow file was changed for it.

Every table of sections 1, 2, 4 and 5 but the one of repair steps is
printed by ``scripts/report_closure.py``. It read the output folder of
signoff-05 (build/signoff/efu) and the final layout (build/final/efu.def, whose
digest is the one that sign-off recorded, and build/final/efu.v, every
one of whose 42,589 instances is placed in that DEF). Slacks per endpoint
come from sign-off's own timing of each mode and corner. For the hold
buffers, the script ran OpenSTA's ``sta`` at FF in both modes on the
final netlist, with the SPEF, Liberty files and SDC that sign-off used,
and reported the worst hold path of every endpoint that a hold buffer
feeds. Its worst hold slack is 11.3 ps in each mode, as sign-off's. The
script was run with ``--work`` naming a build folder for the timer's
files, read the flow's own congestion report by default, and took 63 s.

The script's walk of the scan links was changed for this layout. The
regrouping connects each scan input to the nearest buffered copy of the
previous flop's output, and the repair later adds inverter pairs, so a
link now passes repeaters and inverters as well as hold buffers. The walk
used to stop at the first cell that was not a hold buffer and dropped
such links. It now follows buffers and inverters, counts only the hold
buffers on the way, and fails when a scan input leads to neither a scan
flop nor a scan input port, when a flop feeds two scan inputs, or when a
flop lies on no chain. Each of these three failures was seen on a copy of
the netlist with one scan input tied off, joined to a second link, or
looped back to the tail of its chain. The row of the shift links in the
table of fixes now takes the fewest links between leaves that the chains
allow, as they keep their flops, and says when the layout already has
them.

1. Timing by endpoint class
===========================

An endpoint on an SI pin is counted as scan shift, and any other by the
unit it belongs to. Macro pins are table read capture. Output ports are
the register port (``reg_*``), scan shift (``scan_out``) or the result
port. The two reset synchronizers belong to none of these classes and
have a row of their own.

The ten worst setup endpoints in func at SS are listed below, with the class of each endpoint.

.. table:: Ten worst setup endpoints, func at SS

   ==== ============================= ======================================== ============================================ ==========
   Rank Class                         Endpoint                                 Startpoint                                   Slack (ps)
   ==== ============================= ======================================== ============================================ ==========
   1    Operand capture and reduction u_reduce.stage3_t[55]$_DFF_P_/D          u_reduce.stage2_rcp[6]$_DFF_P_/QN            43.0
   2    Operand capture and reduction u_reduce.stage3_remainder[111]$_DFF_P_/D u_reduce.stage2_trig_quotient[11]$_DFF_P_/QN 44.1
   3    Operand capture and reduction u_reduce.stage3_remainder[94]$_DFF_P_/D  u_reduce.stage2_exp_quotient[9]$_DFF_P_/QN   44.2
   4    Operand capture and reduction u_reduce.stage3_remainder[115]$_DFF_P_/D u_reduce.stage2_trig_quotient[11]$_DFF_P_/QN 44.5
   5    Operand capture and reduction u_reduce.stage3_remainder[99]$_DFF_P_/D  u_reduce.stage2_exp_quotient[9]$_DFF_P_/QN   48.1
   6    Operand capture and reduction u_reduce.stage3_remainder[119]$_DFF_P_/D u_reduce.stage2_trig_quotient[11]$_DFF_P_/QN 48.9
   7    Operand capture and reduction u_reduce.stage3_t[51]$_DFF_P_/D          u_reduce.stage2_mantissa[5]$_DFF_P_/QN       48.9
   8    Operand capture and reduction u_reduce.stage3_t[43]$_DFF_P_/D          u_reduce.stage2_mantissa[5]$_DFF_P_/QN       50.8
   9    Operand capture and reduction u_reduce.stage3_t[44]$_DFF_P_/D          u_reduce.stage2_mantissa[5]$_DFF_P_/QN       51.2
   10   Operand capture and reduction u_reduce.stage3_t[53]$_DFF_P_/D          u_reduce.stage2_rcp[2]$_DFF_P_/QN            51.3
   ==== ============================= ======================================== ============================================ ==========

The ten worst hold endpoints in func at FF are listed below, with the class of each endpoint.

.. table:: Ten worst hold endpoints, func at FF

   ==== ============= ============================================ ================= ==========
   Rank Class         Endpoint                                     Startpoint        Slack (ps)
   ==== ============= ============================================ ================= ==========
   1    Scan shift    u_array.g_three.u_mul0.cut_q[528]$_DFF_P_/SI spare_036_flop/QN 11.3
   2    Register port u_regport.request_wdata[31]$_DFF_P_/D        reg_wdata[31]     11.7
   3    Scan shift    u_array.g_three.u_mul1.cut_q[451]$_DFF_P_/SI spare_076_flop/QN 11.8
   4    Scan shift    u_array.g_three.u_mul1.cut_q[104]$_DFF_P_/SI spare_096_flop/QN 11.8
   5    Scan shift    u_array.g_three.u_mul1.cut_q[7]$_DFF_P_/SI   spare_081_flop/QN 11.9
   6    Scan shift    u_array.g_three.u_mul2.cut_q[139]$_DFF_P_/SI spare_046_flop/QN 12.1
   7    Scan shift    u_array.g_three.u_mul2.cut_q[220]$_DFF_P_/SI spare_021_flop/QN 12.1
   8    Scan shift    u_array.g_three.u_mul2.cut_q[82]$_DFF_P_/SI  spare_034_flop/QN 12.3
   9    Scan shift    u_array.g_three.u_mul1.cut_q[296]$_DFF_P_/SI spare_063_flop/QN 12.5
   10   Register port u_regport.request_wdata[21]$_DFF_P_/D        reg_wdata[21]     12.6
   ==== ============= ============================================ ================= ==========

The ten worst hold endpoints in shift at FF are listed below, with the class of each endpoint.

.. table:: Ten worst hold endpoints, shift at FF

   ==== ============= ============================================ ================= ==========
   Rank Class         Endpoint                                     Startpoint        Slack (ps)
   ==== ============= ============================================ ================= ==========
   1    Scan shift    u_array.g_three.u_mul0.cut_q[528]$_DFF_P_/SI spare_036_flop/QN 11.3
   2    Register port u_regport.request_wdata[31]$_DFF_P_/D        reg_wdata[31]     11.7
   3    Scan shift    u_array.g_three.u_mul1.cut_q[451]$_DFF_P_/SI spare_076_flop/QN 11.8
   4    Scan shift    u_array.g_three.u_mul1.cut_q[104]$_DFF_P_/SI spare_096_flop/QN 11.8
   5    Scan shift    u_array.g_three.u_mul1.cut_q[7]$_DFF_P_/SI   spare_081_flop/QN 11.9
   6    Scan shift    u_array.g_three.u_mul2.cut_q[139]$_DFF_P_/SI spare_046_flop/QN 12.1
   7    Scan shift    u_array.g_three.u_mul2.cut_q[220]$_DFF_P_/SI spare_021_flop/QN 12.1
   8    Scan shift    u_array.g_three.u_mul2.cut_q[82]$_DFF_P_/SI  spare_034_flop/QN 12.3
   9    Scan shift    u_array.g_three.u_mul1.cut_q[296]$_DFF_P_/SI spare_063_flop/QN 12.5
   10   Register port u_regport.request_wdata[21]$_DFF_P_/D        reg_wdata[21]     12.6
   ==== ============= ============================================ ================= ==========

Each class is listed below with its worst slack in ps and the number of its endpoints under 50 ps.

.. table:: Slack by endpoint class

   ============================= ============= ========= ============ ============ ============= ============
   Class                         Setup SS func < 50 ps   Hold FF func < 50 ps      Hold FF shift < 50 ps
   ============================= ============= ========= ============ ============ ============= ============
   Operand capture and reduction +43.0         7 of 1165 +21.3        443 of 1165  +21.3         443 of 1165
   Scheduler selects and array   +78.8         0 of 2752 +20.5        363 of 2752  +20.5         363 of 2752
   Table read capture            +367.3        0 of 1280 +23.8        218 of 1194  +23.8         213 of 1185
   Reconstruction                +82.6         0 of 917  +21.0        364 of 917   +21.0         364 of 917
   Result port                   +157.5        0 of 80   +51.1        0 of 80      +51.1         0 of 80
   Register port                 +297.6        0 of 162  +11.7        60 of 126    +11.7         60 of 126
   Scan shift                    +544.2        0 of 5704 +11.3        5553 of 5704 +11.3         5562 of 5722
   Reset synchronizers           +910.5        0 of 8    +15.8        4 of 4       +15.8         8 of 8
   ============================= ============= ========= ============ ============ ============= ============

Reduction still sets the setup margin. The worst endpoint captures
``stage3_t`` from ``stage2_rcp[6]`` (the log reduction's reciprocal
product) at 43.0 ps, and the Cody-Waite remainders ``stage3_remainder``
follow from 44.1 ps. Only reduction has endpoints under 50 ps at SS (7
of 1,165), and every other class keeps 78 ps or more. At FF two groups
share the hold margin. Links from a spare flop to a register on the same
leaf, with no buffer between them, hold 11.3 to 12.5 ps, and the register
port's input registers, which take ``reg_wdata`` and ``reg_addr`` with a
minimum input delay of 0, hold 11.7 ps and more. All 126 spare flops are
LVT scan flops, and the eight registers that they feed in the lists are
RVT. The SI
pins are timed for hold in func as well, because the case analysis on
``scan_en`` does not remove the hold check of the SI pin, so both modes
give the same ten paths and most scan shift endpoints are under 50 ps.

2. Hold buffers
===============

The hold buffers are the instances named ``hold`` and a number, with a
BUFx2 (441) or BUFx4 (264) RVT master. A chain is a buffer fed by a cell
that is not one, together with the buffers after it. Its endpoint is
found by following its loads to a register, macro or port, and its cause
from its source (traced back through buffers and inverters) and its
endpoint.

The 705 hold buffers form 373 chains. Each chain is counted under the class of the endpoint it feeds and under its cause.

.. table:: Hold buffers by endpoint class and cause

   ============================= =========== =========== ============ ============ ========== ===
   Class                         Shift links Port inputs Macro inputs Gated branch Other skew All
   ============================= =========== =========== ============ ============ ========== ===
   Operand capture and reduction .           220         .            7            17         244
   Scheduler selects and array   .           .           .            .            5          5
   Table read capture            .           .           225          .            5          230
   Reconstruction                .           .           .            .            1          1
   Register port                 .           100         .            .            .          100
   Scan shift                    109         11          .            .            .          120
   Reset synchronizers           .           4           .            .            1          5
   All                           109         335         225          7            29         705
   ============================= =========== =========== ============ ============ ========== ===

The chains are placed in the floorplan zones below (by the mean position of each chain's buffers).

.. table:: Hold buffers by floorplan zone

   ============================= ========= ========== =============== ===============
   Class                         West zone Array band North macro row South macro row
   ============================= ========= ========== =============== ===============
   Operand capture and reduction 244       .          .               .
   Scheduler selects and array   5         .          .               .
   Table read capture            5         .          225             .
   Reconstruction                1         .          .               .
   Register port                 100       .          .               .
   Scan shift                    61        40         13              6
   Reset synchronizers           5         .          .               .
   ============================= ========= ========== =============== ===============

For each cause, the medians over its chains of the worst hold path through the chain are listed below in ps, at FF in the mode where that path is worst. Data runs from the launch clock pin, or from the port's reference arrival, and includes the chain. Skew is the capture clock arrival less the launch arrival, after pessimism removal. Chain is the delay of the chain's buffers and the wires between them. The buffers whose chains would keep 0 ps, or the repair's 10 ps, without them are counted, and the largest need is the most that any chain's delay exceeds its slack. Off the path counts the chains that the worst path of their endpoint does not pass.

.. table:: Hold chains by cause

   ============================================ ====== ======= ===== ==== ==== =========== ===== ===== ================== =================== ============ ============
   Cause                                        Chains Buffers Data  Skew Hold Uncertainty Chain Slack Not needed at 0 ps Not needed at 10 ps Largest need Off the path
   ============================================ ====== ======= ===== ==== ==== =========== ===== ===== ================== =================== ============ ============
   Short shift paths between neighbouring flops 103    109     58.8  11.3 9.5  8.0         17.3  28.6  105                69                  1.6          0
   Zero minimum input delay at the ports        138    335     56.4  15.1 6.9  8.0         34.2  24.8  15                 5                   26.4         0
   Macro input hold requirement                 96     225     112.6 22.1 50.0 8.0         48.7  34.7  29                 20                  32.1         0
   Early derate on the macro views              0      0       .     .    .    .           .     .     .                  .                   .            .
   Skew into a gated branch                     7      7       63.5  20.0 5.1  8.0         13.0  30.1  7                  7                   -15.2        0
   Skew between other branches                  29     29      62.7  21.6 4.2  8.0         13.9  29.6  29                 29                  -12.7        0
   ============================================ ====== ======= ===== ==== ==== =========== ===== ===== ================== =================== ============ ============

The causes are these:

- Shift links (109 buffers). All lie on QN to SI links. 105 of them would
  still leave 0 ps without their chain, and the largest need is 1.6 ps,
  so nearly all are the repair's padding towards its 10 ps.
- Port inputs (335). The operand and register port capture registers,
  with ``scan_in`` and the two resets in shift. The data leaves the pin
  at the mean clock arrival (minimum input delay 0), the capture clock
  arrives a median 15 ps after that reference at FF, and only the input
  buffer lies between pin and register. The chains need up to 26.4 ps.
- Macro inputs (225). The worst endpoint of every one of these chains is
  an input of the four north macros (c0, c1 and the constant tables), on
  write data and addresses from the table write staging registers. The
  macro asks for 50 ps of hold, and its clock arrives a median 22 ps after
  the staging registers', because the north macros are clocked from
  leaves 14 to 19 um away (Floorplan and Clocking, section 8.3). The
  chains need up to 32.1 ps. The route-06 layout had 205 such buffers
  for a similar need (up to 30.5 ps), and the difference was not traced.
- Early derate on the macro views (none). The read paths keep 160.1 ps
  of hold slack at FF, since the macro's clock-to-output of 218 ps is
  far above the 10% that the derate takes off it.
- Skew between branches (36). Seven chains feed gated branches and 29
  others. All 36 would keep 0 ps without their buffers. No hold path
  crosses between ``clk`` and ``reg_clk``, whose hold relation the SDC
  removes.

The flow's logs give the buffers that each repair step added, listed
below for both layouts.

.. table:: Hold buffers by repair step

   ==================== ======== ========
   Repair               route-06 route-07
   ==================== ======== ========
   after the clock tree 464      407
   after global routing 378      160
   routed, shift mode   399      118
   routed, func mode    44       20
   all                  1,285    705
   ==================== ======== ========

The routed repair in shift mode found six endpoints short of its 10 ps
target (seven on route-06) and still added 118 buffers, because the
repair also pads endpoints that pass narrowly.

Every QN to SI link of the chains is counted below by whether its two flops hang on the same clock leaf net.

.. table:: Scan links by clock leaf

   ================== ===== ============== =======
   Launch and capture Links Buffered links Buffers
   ================== ===== ============== =======
   same leaf          5254  26             26
   different leaves   450   77             83
   ================== ===== ============== =======

The leaf still decides which links get a buffer. A link between leaves
got one 77 times in 450 (17%), as often as on route-06 (697 times in
4,088), and a link within a leaf 26 times in 5,254. Of those 26, 17
follow a spare flop.

A fix at each cause is estimated below. The delay named in a fix is the largest need of the cause's chains.

.. table:: Fixes at the cause

   ============================================ ======= ================================================================================ ================================================ =============
   Cause                                        Buffers Fix                                                                              Margin given away                                Buffers saved
   ============================================ ======= ================================================================================ ================================================ =============
   Short shift paths between neighbouring flops 109     in place, chains stitched leaf by leaf after the tree (450 links between leaves) none, shift setup slack 6.75 ns                  0
   Zero minimum input delay at the ports        335     minimum input delay of 26 ps from integration (36 ps with the repair's margin)   none, if the top guarantees it                   335
   Macro input hold requirement                 225     north macros clocked 32 ps earlier (42 ps with the repair's margin)              that much of the write paths' 466 ps setup slack 225
   Early derate on the macro views              0       none needed                                                                      read path hold slack 160.1 ps                    0
   Skew between branches                        36      none needed                                                                      36 of 36 chains keep 0 ps without them           0
   ============================================ ======= ================================================================================ ================================================ =============

The shift links now have their fix in place. The 450 links between
leaves are the fewest that the chains allow while each keeps its flops.
Fewer would need chains built from whole leaves, which means choosing a
chain's flops by leaf and not by band. About 210 crossings would then
remain, which at the rate above would save about 40 more buffers. That
was not tried, because nearly all of the remaining shift buffers are
padding.

The port chains would go with a minimum input delay of 26 ps (36 ps with
the repair's margin). The source at the top is a register of the lane's
read crossbar, so the top can very likely guarantee that much, but the
specification states no minimum, so the SDC keeps 0 and the buffers
stay until integration gives the figure. The macro chains answer the
macro's own 50 ps, which the typical-only view cannot narrow. Clocking
the north macros 32 ps earlier (42 ps with the repair's margin) would
save all 225, at the cost of as much of the write paths' 466 ps of setup
slack at SS, so it gives away margin and is not proposed. The chains on
skew between branches are the repair's padding and need no fix. The
macro figures rest on the typical-only views and are estimates.

3. Regrouping of the scan chains
================================

``flow/scan_stitch.tcl`` orders each chain through bands 5.4 um high
before the clock tree exists, so neighbours in a chain often hang on
different leaves. Once the tree is built, the flow now regroups the flops
of each chain so that those on one clock net follow each other in their
earlier order, before the repair after the tree. Each chain keeps its
flops, its length (704, seven of 703 and 88) and its ends. The step
reported 4,088 links between clock nets before and 450 after, and
removed 23 repeaters that lost their loads. The script, run on the final
netlist of the flow run that rebuilt route-06 (1,285 hold buffers,
398,004 um of wire), counts the same 4,088 links between leaves there.

Layout figures of both runs are listed below. Wire on nets that reach a
scan input was summed from the routed segments of the two DEFs, outside
the script.

.. table:: route-06 and route-07

   ================================================ ======== ========
   Figure                                           route-06 route-07
   ================================================ ======== ========
   Hold buffers on shift links                      720      109
   Hold buffers on port inputs                      344      335
   Hold buffers on macro inputs                     205      225
   Hold buffers on skew between branches            16       36
   Hold buffers, all                                1,285    705
   Shift links between clock nets                   4,088    450
   Shift links within one clock net                 1,616    5,254
   Standard cells                                   43,659   42,580
   Cell area (um2)                                  6,534    6,470
   Wire length (um)                                 398,004  331,760
   Wire on nets that reach a scan input (um)        127,989  73,696
   Gcell edges over capacity, first routes          2,162    1,409
   Gcell edges over capacity, end of global routing 0        1
   Power at the workload (mW)                       41.37    41.30
   ================================================ ======== ========

The worst slacks of both sign-off runs are listed below by mode and
corner. Those of route-07 come from signoff-05's report. A dot marks a
figure that signoff-04's record does not keep.

.. table:: Worst slack by mode and corner (ps)

   ===== ===== ====== ======== ========
   Check Mode  Corner route-06 route-07
   ===== ===== ====== ======== ========
   setup func  SS     +33.6    +43.0
   setup func  TT     .        +196.8
   setup func  FF     .        +230.8
   setup shift SS     +3,513   +3,515.7
   setup shift TT     .        +3,657.5
   setup shift FF     .        +3,737.7
   hold  func  SS     .        +33.4
   hold  func  TT     .        +20.2
   hold  func  FF     +11.6    +11.3
   hold  shift SS     .        +33.4
   hold  shift TT     .        +20.2
   hold  shift FF     +11.6    +11.3
   ===== ===== ====== ======== ========

The regrouping took 611 hold buffers off the shift links (720 to 109),
close to the 669 that route-06's estimate gave, and 580 off the whole
block. The wire fell by 66,244 um, of which 54,293 um on the nets that
reach a scan input and 8,051 um on the other nets of hold buffers. Global
routing started from 1,409 edges over capacity instead of 2,162. The
block has 1,079 fewer cells, 580 of them hold buffers, and 64 um2 less
cell area.

It gave away no setup margin. The setup slack at SS rose from +33.6 ps
to +43.0 ps in func and held at +3.5 ns in shift, and the shift setup of
the scan inputs keeps 6.75 ns. The only figure that moved the other way
is the func setup of the SI pins (the scan shift class of section 1),
from +731.8 ps to +544.2 ps. That figure is one link, from
``u_recon.u_side.side_q[19]`` to ``spare_122_flop``, which takes its data
from a buffered copy of the register's functional output, and the next
SI pin keeps 716 ps. Hold at FF fell by 0.3 ps to +11.3 ps, now set by
the spare flop links, which are within a leaf and carry no buffer.

4. Global route overflow
========================

The flow's global routing passes the first routes through extra rounds.
On route-07 the fifth extra round left one gcell edge one track over its
adjusted capacity (75% of the tracks), with no edge short of tracks, and
global routing ended with it. The router's summary puts the edge on M4.
The incremental routes after the repairs kept the same edge, and each
wrote a congestion report of its own with the same content. The script
read the report of the main route.

The congestion report (congestion.rpt) lists the gcell edges below, with the distance to the nearest macro, supply strap on M8 and supply via stack from M7 to M8.

.. table:: Global route edges over capacity

   ==== ================================== ========== ======== ========== ============= ======== ============== ================================================ ===========================================================================
   Edge Gcell (um)                         Direction  Tracks   Zone       Nearest macro M8 strap M7 to M8 stack Nets by driver                                   Cells within two gcells
   ==== ================================== ========== ======== ========== ============= ======== ============== ================================================ ===========================================================================
   1    (110.01, 67.83) to (110.58, 68.40) horizontal 14 of 13 array band c3 at 23.7 um 0.0 um   0.0 um         10 Scheduler selects and array, 4 repair buffers 23 Scheduler selects and array, 5 Register port, 3 repair and clock buffers
   ==== ================================== ========== ======== ========== ============= ======== ============== ================================================ ===========================================================================

The edge is horizontal, in the middle of the array band, on a crossing
of the supply grid. The M8 strap at y = 68.16 to 69.76 um covers its
upper half, an M6 strap its lower edge, and an M5 strap (x = 110.40 to
110.52 um) runs through it with its via stack up to M8. This is the
height where ``clk`` enters and where earlier runs had their overflow
(Floorplan and Clocking, section 10.2). One of the two transient edges of
route-06 lay two gcells above, in the same column. The stack takes via
access and tracks from the gcells around it, in rows dense with the
array's operand and select nets.

The edge is harmless. Its adjusted capacity holds back a quarter of the
tracks, so the extra wire has free tracks on the layer, and detailed
routing ended with no violation. Sign-off's routing check on this layout
gave these items::

   pass  rules: 0 violations
   pass  opens: 0 of 51218 signal nets open
   pass  shorts: 0 shorts

Nothing needs to be removed. The run table should record 1 for route-07.

5. DRC markers of the stock class
=================================

Sign-off runs the platform's KLayout deck and fails on any rule that
stock ASAP7 blocks do not break as well. The others are counted and not
judged, which is what the README's passing DRC stands on. For signoff-05
it noted::

   24157 markers lie in 14 rules that stock blocks break too, and are not judged

Sign-off notes that the deck ran on 57 of the die's 285 windows; --seed draws others. The 24,157 markers that it counts as the stock class are listed below by rule. For a rule of the cells' own layers, where names the cells under the marker. For a metal or via rule, it tells whether the marker touches a supply via or strap of the DEF on the rule's layers, lies over a macro, or lies on signal routing.

.. table:: DRC markers of the stock class

   ============ ======= ============================================================================================================= ===================================================================================
   Rule         Markers Rule text                                                                                                     Where
   ============ ======= ============================================================================================================= ===================================================================================
   V5.M6.AUX.2  6739    V5 must exactly be the same width as M6 along the direction perpendicular to the M6 length                    4537 signal wires and vias, 2130 supply via stacks, 71 over macros, 1 supply straps
   V4.M5.AUX.2  6628    V4 must exactly be the same width as M5 along the direction perpendicular to the M5 length                    6628 supply via stacks
   V2.M3.AUX.2  3305    V2 must exactly be the same width as M3 along the direction perpendicular to the M3 length                    3305 supply via stacks
   M1.S.2       2118    Min. spacing between two M1' edges, when one edge is > 36 nm : 25nm                                           2118 SDFH cells
   LIG.S.4-5    2055    Min. spacing between two LIG' edges, when both edge are =< 24 nm : 31nm                                       2055 SDFH cells
   V7.M8.AUX.2  1436    V7 must exactly be the same width as M8 along the direction perpendicular to the M8 length                    1436 supply via stacks
   M4.S.5       1144    Min. parallel run length of two M4 on adjacent tracks : 44nm                                                  1133 signal wires and vias, 11 supply straps
   LIG.LISD.S.7 250     Min. corner-to-corner spacing between LISD and LIG not on the same net : 15nm                                 218 TIELO cells, 32 TIEHI cells
   M5.S.5       244     Min. parallel run length of two M5 on adjacent tracks : 44nm                                                  244 signal wires and vias
   V6.M7.AUX.2  126     V6 must exactly be the same width as M7 along the direction perpendicular to the M7 length                    126 supply via stacks
   V0.S.1       77      Min. spacing between V0 instances on parallel M1 tracks, if they are not aligned with each other : 27nm       54 TIELO cells, 15 ICG cells, 8 TIEHI cells
   M4.S.3       28      Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm                                   15 supply straps, 13 signal wires and vias
   M4.S.4       6       Min. horizontal tip-to-tip spacing between two M4 on adjacent tracks : 40nm                                   4 supply straps, 2 signal wires and vias
   V1.S.4       1       Min. corner-to-corner spacing between two V1 instances—one with and another without, a 5 nm M2 end-cap : 27nm 1 DFFASRHQN cells
   ============ ======= ============================================================================================================= ===================================================================================

The markers fall into three groups:

- The kit's own cells. M1.S.2 and LIG.S.4-5 lie inside the SDFH scan
  flops, LIG.LISD.S.7 and V0.S.1 inside the tie cells and the clock
  gates, and V1.S.4 in one reset synchronizer flop. The layout uses these
  cells as the kit draws them.
- Via widths. An AUX.2 rule asks that a via be exactly as wide as the
  metal above it, across that metal. The supply via stacks break it on
  V2, V4, V6 and V7 and in 2,130 of the V5 markers, where the grid's wide
  straps meet vias of fixed size. Almost all other V5 markers (4,537 in
  the rows and 71 over macros) lie away from every supply shape, on
  signal vias from M5 to M6.
- Wire rules that the technology LEF does not give the router. M4.S.5
  and M5.S.5 ask for 44 nm of parallel run between wires on adjacent
  tracks, and M4.S.3 and M4.S.4 for 40 nm between wire ends on adjacent
  tracks.

signoff-04 counted 25,873 markers in the same 14 rules. The markers on
signal routing fell with the wire (V5 on signal vias from 5,909 to 4,537,
M5.S.5 from 360 to 244), and those of the supply stacks stayed within
12 of their count. The counts come from a fifth of the die, so the
whole die holds about five times as many.

6. Not checked
==============

The buffers counted as not needed were not removed. Those counts take
the slack less the chain's delay and leave out the lighter load that a
driver would see without the chain. A stitch of whole leaves was not
built, and its saving is a projection from the rates above. The output
folder of signoff-04 no longer exists, so the script was not run again
on route-06. Its figures here come from the script's run on signoff-04,
which this record held before, and from signoff-04's record. Its link
counts, wire split, global route and per-step counts come from the final
netlist, DEF and logs of the flow run that rebuilt it, whose wire length
and hold buffer count match signoff-04. The per-step buffer counts are
the repair's own totals and were not split by cause. The rise of the
macro input buffers from 205 to 225 was not traced. The script holds the
netlist to the DEF by instance names alone. The DRC counts cover the 57
windows that sign-off drew, and whether both runs drew the same windows
was not checked. Hold at SS and TT and setup in shift were not broken
down by class.
