===================================
Tamarack-EFU Integration Notes
===================================

1. Design
=========

The block ``efu`` is the double-precision elementary-function unit of one
vector lane, hardened flat in ASAP7. Operands enter and results leave on
its west edge at 900 MHz (``clk``). The nine table SRAMs are loaded and
status is read through a 200 MHz register port on the north edge
(``reg_clk``), and the scan pins lie on the south edge. Its function and
ports are specified in the *Tamarack-EFU Specification* and the
*Tamarack-EFU Interface*, and its layout is derived in *Tamarack-EFU
Floorplan and Clocking*.

The block is delivered in two steppings, A and B, which share the
outline, the pins and every layer below M1 (section 11). Stepping A is
signed off by the whole sign-off run of configuration ``efu`` in run
reset-bounds-01. Stepping B was built from that layout and signed off by
its own whole sign-off run in the same record (``efu_b``, section 11).
Unless a table says otherwise, the figures below are those of stepping A,
taken from reset-bounds-01 or read from the final DEF and netlist of its
layout. Figures marked as estimates rest on the SRAMs' typical-only views
(section 12).

2. Outline
==========

The outline is a plain rectangle. Its corners are listed below, with the
lower left corner of the die at the origin (reset-bounds-01).

.. table:: Outline

   ======= ================== =================== ==================== ============
   Outline Lower left (um)    Upper right (um)    Size (um)            Area (um2)
   ======= ================== =================== ==================== ============
   Die     0, 0               182.736, 141.480    182.736 x 141.480    25,853.5
   Core    2.160, 2.160       180.576, 139.320    178.416 x 137.160    24,471.5
   ======= ================== =================== ==================== ============

Every cell of the block lies inside the core, and the supply straps end
at its edge. The ring of 2.16 um between core and die edge holds no
cells, and the signal pins reach 0.24 um into it. The positions of the
nine macros inside the core are given in Floorplan and Clocking,
section 3.2.

3. Pins
=======

The block has 263 signal pins, counted from the final DEF, and the
supply pins of section 4. Every signal pin is a rectangle 0.240 um deep
and 0.024 um wide on the die edge, centred on a routing track of its
layer. The pins are listed below by interface.

.. table:: Signal pins by interface

   ================= ================================================ ===== ====== ====== ========== =================
   Interface         Ports                                            Pins  Edge   Layer  Pitch (um) Centres (um)
   ================= ================================================ ===== ====== ====== ========== =================
   Operand           ``op_valid``, ``op_ready``, ``op_func``,         77    west   M4     0.816      y 72.780 to
                     ``op_tag``, ``op_data``                                                         134.796
   Core clock, reset ``clk``, ``rst_n``                               2     west   M4     0.816      y 71.964, 71.148
   Result            ``res_valid``, ``res_oor``, ``res_flags``,       79    west   M4     0.816      y 6.684 to 70.332
                     ``res_tag``, ``res_data``
   Register port     ``reg_clk``, ``reg_rst_n``, ``reg_req``,         85    north  M5     0.624      x 2.796 to 55.212
                     ``reg_we``, ``reg_ack``, ``reg_addr``,
                     ``reg_wdata``, ``reg_rdata``
   Scan              ``scan_en``, ``scan_mode``, ``scan_in``,         20    south  M5     2.640      x 4.812 to 54.972
                     ``scan_out``
   ================= ================================================ ===== ====== ====== ========== =================

The ports follow each other in the order of the table, buses most
significant bit first, from the north end of the west edge and from the
west end of the north and south edges. The pin pitch is the same across
the whole of each edge.

The block was signed off with every input driven by a BUFx4 cell and
every output loading 5 fF, against the port budgets of the Interface,
section 8. Every port is registered at the edge of the block.

4. Power
========

4.1 Supply pins and grid
------------------------

``VDD`` and ``VSS`` are the only supplies. Their pins are the straps of
the top mesh of the block, listed below. The top connects to the 17
straps of each net on M9, either on M9 itself or through V9 from the Pad
layer above. The M8 straps are pins as well, but they lie under M9 and
need no connection of their own.

.. table:: Supply pin shapes

   ====== ====== ========== ====== ========== ========== ================== =====================
   Net    Layer  Direction  Straps Width (um) Pitch (um) First strap (um)   Extent (um)
   ====== ====== ========== ====== ========== ========== ================== =====================
   VDD    M9     vertical   17     1.6        10.8       x 5.96 to 7.56     y 2.151 to 139.329
   VSS    M9     vertical   17     1.6        10.8       x 3.36 to 4.96     y 2.151 to 139.329
   VDD    M8     horizontal 13     1.6        10.8       y 5.96 to 7.56     x 2.160 to 180.576
   VSS    M8     horizontal 13     1.6        10.8       y 3.36 to 4.96     x 2.160 to 180.576
   ====== ====== ========== ====== ========== ========== ================== =====================

Below the mesh, straps on M5 and M6 at a 5.4 um pitch reach the cell
rails on M1 and M2, and M5 straps of their own cross each macro. The
grid is derived in Floorplan and Clocking, section 5.

4.2 Power at the workload
-------------------------

The block draws 41.4 mW at TT (0.70 V, 25 C) at the testbench's
sustained workload, with the activity of that run on every pin. The
split below is the sign-off command's own report in reset-bounds-01, by
cell group and by instance. Stepping B draws the same to within 0.01 mW
(reset-bounds-01, ``efu_b``).

.. table:: Power at the workload (reset-bounds-01)

   ================================ ========== ==============================================
   Part                             Power (mW) Basis
   ================================ ========== ==============================================
   Clock network                    1.63       cells of the clock network
   Registers                        3.21       flip-flops
   Combinational logic              0.73       all other standard cells
   Logic                            5.56       sum of the three rows above
   Macro views                      22.98      internal power of the nine typical-only views,
                                               2.55 mW for each instance
   Specification's macro estimate   12.90      1.5 mW for each of the eight 256x64 macros
                                               and 0.9 mW for the 256x32
   Macros                           35.88      sum of the two rows above
   Block                            41.44      logic and macros
   ================================ ========== ==============================================

The sign-off configuration adds the specification's estimate to what the
macro views state, so the macros' share counts both. A chip team with
its own SRAM figures takes the logic's 5.56 mW and adds its own figure
for each of the nine memories in place of the 35.88 mW. The IR drop
below rests on the whole 41.4 mW.

4.3 Static IR drop
------------------

The static drop inside the block is listed below. Sign-off computed it
in run reset-bounds-01 at 0.70 V with 41.4 mW drawn at the testbench's
sustained workload, with ideal supplies at the 17 M9 straps of each net.
Both figures are estimates (section 12).

.. table:: Static IR drop of the block

   ====== =========== ============ ============================ =======================
   Rail   Worst drop  Share        Place                        Specification's limit
   ====== =========== ============ ============================ =======================
   VDD    2.51 mV     0.36%        macro clock driver of c3,    3%
                                   (108.6, 44.6) um
   VSS    3.08 mV     0.44%        macro clock driver of c3,    3%
                                   (108.6, 44.3) um
   ====== =========== ============ ============================ =======================

The drops of the levels of a hierarchy add. The level above therefore
budgets its own drop, down to the block's M9 straps, against what the
block leaves of the chip's limit. If the chip holds the specification's
3% per rail from its supply to every cell, the grid above the block may
drop at most 2.64% (18.5 mV at 0.70 V) on VDD and 2.56% (17.9 mV) on
VSS where it meets the block. The figure of the block assumes that every
one of its M9 straps is fed. The average current at the workload is about
59 mA on each rail (estimate).

5. Layers and keep-outs
=======================

The block uses every metal layer from M1 to M9, as listed below.
Sign-off found no signal wire above M7 and no supply wire above M9
(reset-bounds-01).

.. table:: Layers used inside the block

   ====== =========== ==============================================================
   Layer  Direction   Use
   ====== =========== ==============================================================
   M1     vertical    cell pins, supply rails
   M2     horizontal  signals, supply rails
   M3     vertical    signals
   M4     horizontal  signals, clocks, west pins, macro pins
   M5     vertical    signals, clocks, supply straps, north and south pins
   M6     horizontal  signals, clocks, supply straps
   M7     vertical    signals, clocks
   M8     horizontal  supply mesh and pins
   M9     vertical    supply mesh and pins
   ====== =========== ==============================================================

The abstract obstructs every layer from M1 to M9 over the whole outline,
so the top routes no wire of its own across the block and reaches the
signal pins from outside the die edge. The top's supply meets the block
only on the M9 straps. Inside, each macro has a keep-out of 2 um on every
side, which concerns the block alone.

6. Clocks
=========

The two clocks and their insertion delay are listed below. The insertion
delay is the mean clock arrival at the registers from the clock pin,
measured by sign-off on the extracted layout in run reset-bounds-01. It
is the same in both modes.

.. table:: Clocks

   =========== ========================== ========== ======== ======== ======== ========
   Clock       Pin                        Functional Shift    SS       TT       FF
   =========== ========================== ========== ======== ======== ======== ========
   ``clk``     west edge, y = 71.964 um   1.111 ns   10.0 ns  192 ps   142 ps   114 ps
   ``reg_clk`` north edge, x = 2.796 um   5.0 ns     10.0 ns  102 ps   75 ps    60 ps
   =========== ========================== ========== ======== ======== ======== ========

The two clocks are asynchronous. The only crossing is the register-port
handshake inside the block (Specification, section 7.1), so the top
needs no phase relation between them. At SS the ``clk`` tree has 24 ps
of skew, its port registers lie within 10.7 ps of the mean arrival in
both modes, and clock slew is at most 34.8 ps at TT.

The port budgets of the Interface, section 8, count from the mean
arrival in the table, and the minimum input and output delays are 0 ps
against it. The timing models carry the tree latency on their clock
pins, so a top tree balanced against them reaches the block's ``clk``
pin that much earlier than the top's own registers. The narrowest hold
at the ports is 13.4 ps at FF (``reg_wdata[23]``, reset-bounds-01).

7. Resets
=========

Each clock domain has its own active-low reset, listed below. Each is
asserted asynchronously and released through a reset synchronizer in
its own domain (Specification, section 7.2).

.. table:: Resets

   ============= ========================= ============ ================== ================================================
   Reset         Pin                       Domain       Shortest low time  First transfer after release
   ============= ========================= ============ ================== ================================================
   ``rst_n``     west edge, y = 71.148 um  ``clk``      two ``reg_clk``    ``op_ready`` high in the cycle after the fifth
                                                        cycles (10 ns)     ``clk`` edge after ``rst_n`` rises
   ``reg_rst_n`` north edge, x = 3.420 um  ``reg_clk``  the clear pin's    ``reg_ack`` of a request raised at once rises at
                                                        pulse width        the eighth or ninth ``reg_clk`` edge
   ============= ========================= ============ ================== ================================================

A shorter low time of ``rst_n`` resets the core but can pass unseen by
the register port, which takes the core reset state through a
``reg_clk`` synchronizer, so ``reg_ack`` can then rise while the core is
in reset. When ``rst_n`` falls again before the fifth ``clk`` edge after
it rises, ``reg_ack`` can likewise rise for one ``reg_clk`` cycle before
the core has left reset, for an access that the core completed before
the reset (Interface, section 6.1). ``reg_rst_n`` needs no figure of its
own beyond the pulse width of its synchronizer's clear pins, because the
synchronizer holds the port in reset for at least two ``reg_clk`` cycles
after any pulse.

Either reset can be asserted alone while the other domain runs. What each
does at the ports, an access that it cuts included, is given in the
Interface, sections 6.1 and 6.2. No order between the two resets is
required, at power-up or later. Both clocks must run while a reset is
asserted and after its release, because every register but the first
two stages of each synchronizer resets synchronously. The core is in
reset from the second ``clk`` edge after ``rst_n`` falls.

Table contents are kept across a reset of either domain and are
undefined at power-up. After power-up the resets are released, the nine
tables are loaded through the register port while no operand is offered,
and operands follow. A core reset during table loading calls for the
tables to be loaded again (Interface, section 6.1). A register-port reset
during table loading calls for the word in flight to be written again,
both halves, or for the tables to be loaded again (Interface, section
6.2).

In the functional mode the path from each reset pin to its synchronizer
is bounded inside the block to one core period (1,111 ps), and the
release has no timing relation to either clock. The cut of ``op_ready``
by ``rst_n`` is bounded from pin to pin to 391 ps (280 ps in the 1.0 GHz
grade), and that of ``reg_ack`` and ``reg_rdata`` by ``reg_rst_n`` to
2,750 ps, so that with each port's output delay the port is seen low one
period of its clock after the reset falls (Interface, section 6). These
paths pass the clear arc of a synchronizer flop, which a timer follows
only when told to. The functional hand-off SDC sets
``sta_preset_clear_arcs_enabled`` for OpenSTA, and the functional timing
models carry them as combinational arcs from ``rst_n`` and
``reg_rst_n``. In scan shift the synchronizers are bypassed, and both
resets are timed against their clocks like the scan inputs.

8. Register port
================

The register port is a four-phase handshake on ``reg_clk``
(Interface, section 4.1). Seen from the master, an access runs as
follows:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata``, and holds all four while ``reg_req`` is high.
2. The block raises ``reg_ack`` three or four ``reg_clk`` cycles after
   the edge that samples ``reg_req`` high, and up to seven when the
   request is raised within two cycles after ``reg_ack`` of the last one
   is seen low. In the wide-table derivative a table commit takes one
   cycle more: four or five, and up to eight. A read returns
   ``reg_rdata`` while ``reg_ack`` is high.
3. The master lowers ``reg_req``, and the block lowers ``reg_ack`` at the
   next edge that samples it low.
4. The next request may be raised in the cycle after ``reg_ack`` is seen
   low.

A 64-bit table word is written as its low half, then its high half at
the same table and entry, which commits both (Interface, section 4.3).
The register map and ``STATUS`` are in section 4.2, and the order of
table writes against operands in flight in section 4.4. The master is
clocked by ``reg_clk`` and meets the register port's budgets of the
Interface, section 8.

9. Scan
=======

Scan is full, with nine chains that never mix clocks. In the functional
mode ``scan_en`` and ``scan_mode`` are held at 0, and every ``scan_out``
pin is 0. For shift both are 1 and both clocks run at 100 MHz. The
chains are listed below.

.. table:: Scan chains

   ======= =========== ============ =====================================
   Chain   Clock       Flops        Pattern at ``scan_out``
   ======= =========== ============ =====================================
   0       ``clk``     704          as shifted in
   1 to 7  ``clk``     703 each     inverted
   8       ``reg_clk`` 88           as shifted in
   ======= =========== ============ =====================================

The lengths were traced in the final netlists of both steppings, from
each ``scan_out`` pin back through the QN to SI links to its
``scan_in`` pin. They are the same in both steppings. All 5,713 scan
flops lie on a chain, the 126 spare flops included. ASAP7 scan flops
have only an inverting output, so a chain of odd length inverts the
pattern.

A full load takes 704 shift cycles on ``clk`` and 88 on ``reg_clk``. In
shift every port is timed against the clock of its chain, with the shift
budgets of the Interface, section 8. Shift setup slack is +3,449 ps at
SS and hold slack +12.2 ps at FF (reset-bounds-01). Only the functional
and shift modes are signed off, so a capture cycle with ``scan_mode`` at
1 and ``scan_en`` at 0 has no timing mode of its own. In ``scan_mode``
the table writes are blocked. The sequence that leaves scan without
writing the tables is given in the Interface, section 7.

10. Hand-off views
==================

``make handoff`` writes the views of stepping A into build/handoff/A and
those of stepping B into build/handoff/B. Each set is written from one
copy of the routed database of its stepping, and each corner in a
session of its own with only that corner loaded. The views are listed
below.

.. table:: Hand-off views of one stepping

   ====================== ========================================================= ===================================
   File                   Contents                                                  Use
   ====================== ========================================================= ===================================
   ``efu.gds``            layout, with each table macro as an empty cell of its     merge at the top, with the
                          own name (``fakeram_256x64``, ``fakeram7_256x32``)        memories' own layouts
   ``efu.lef``            abstract: outline, pins, supply pins on M8 and M9,        top floorplan and routing
                          obstruction on M1 to M9 over the outline
   ``efu.v``              netlist without fill, tap and decap cells                 top netlist, flat timing,
                                                                                    gate-level simulation
   ``efu_ss.lib``         timing model at SS, 0.63 V, 100 C                         top timing, functional mode
   ``efu_tt.lib``         timing model at TT, 0.70 V, 25 C                          top timing, functional mode
   ``efu_ff.lib``         timing model at FF, 0.77 V, 0 C                           top timing, functional mode
   ``efu_shift_ss.lib``   timing model of scan shift at SS, 0.63 V, 100 C           top timing, scan shift
   ``efu_shift_ff.lib``   timing model of scan shift at FF, 0.77 V, 0 C             top timing, scan shift
   ``efu_ss.spef``,       parasitics at each corner                                 flat timing with ``efu.v``
   ``efu_tt.spef``,
   ``efu_ff.spef``
   ``efu_func.sdc``       stand-alone constraints of the functional mode            timing of the block alone
   ``efu_shift.sdc``      stand-alone constraints of scan shift                     timing of the block alone
   ``manifest.txt``       size and SHA-256 of every view, source database           check of a delivery
   ====================== ========================================================= ===================================

The functional models are written from ``efu_func.sdc`` and the shift
models from ``efu_shift.sdc``, each without its ``set_driving_cell``
lines, so that the driver of the clock port is not counted into their
arcs. In the functional models the ``scan_in`` pins carry no arc and
``scan_out`` is constant 0. In the shift models every scan pin is timed
against the clock of its chain, with both clocks at the 100 MHz of
shift. Shift is signed off for setup at SS and for hold at FF, so its
models are written at those two corners only. The kit's extraction rules
hold one RC model, which sign-off also used at all three corners, so the
three SPEF files carry the same parasitics. The memories are black boxes
in the GDS, and the DRC and LVS of both steppings in reset-bounds-01
took them as their LEF pins. The dates in the GDS library and cell headers are
written as zero, so an unchanged layout gives an unchanged checksum in
the manifest.

The views to use in each mode are listed below.

.. table:: Views by mode

   ========== ========================================== ==================================================
   Mode       Top timed with the models                  Flat timing with ``efu.v`` and SPEF
   ========== ========================================== ==================================================
   func       ``efu_ss.lib``, ``efu_tt.lib``,            ``efu_func.sdc`` alone for the block, or its
              ``efu_ff.lib`` and the top's own SDC       crossing and reset bounds and case analysis in
                                                         the top's functional SDC
   shift      ``efu_shift_ss.lib``, ``efu_shift_ff.lib`` ``efu_shift.sdc`` alone for the block, or its
              and the top's own shift SDC                bounds and case analysis in the top's shift SDC
   ========== ========================================== ==================================================

The two SDC files name the clocks ``clk`` and ``reg_clk`` at their ports
and hold the port budgets against the clock pin of one port register of
each domain (``-reference_pin``). In a flat analysis the top's clocks and
budgets replace those lines.

The models are written with the derates of sign-off in place, which are
5% OCV on every cell and net (0.95 early, 1.05 late) and 10% on the
macros' cell delays (0.90 early, 1.10 late). No port arc passes through
a macro, so the macros' derate changes no arc. The block's OCV reaches
the arcs of the models as listed below.

.. table:: Derates in the timing models

   ============================== ============================ ==========================================
   Arcs                           Derate held in the model     Derate at the top
   ============================== ============================ ==========================================
   setup and hold of the inputs   5% OCV, as in sign-off       none, so no ``-cell_check`` derate may
                                                               reach the ``efu`` cell
   clock to output                none                         5% OCV on cell delays (0.95 early,
                                                               1.05 late)
   ============================== ============================ ==========================================

A top that sets its OCV on the whole design (``set_timing_derate
-early 0.95`` and ``-late 1.05``, with no ``-cell_check``) therefore
times the block as sign-off did, because that derate scales the
clock-to-output arcs of the models and leaves their setup and hold arcs
as they are. The table was checked on the functional model of stepping A
at SS, from the views of the layout signed off in reset-bounds-01, and
the shift models are written by the same step. A model written from the
same SDC without its derate lines had the same clock-to-output tables,
while its setup and hold tables moved by about 14 ps (first rise entry
of ``op_data[0]``: setup -15.4 ps with the derate and -29.6 ps without,
hold 72.2 ps and 57.5 ps). A model written without the macros' derate
alone was the same as ``efu_ss.lib``. On ``efu.v`` and ``efu_ss.spef``
the timer gives a latest arrival of 345.3 ps at ``res_valid`` (5 fF)
with the derate and 328.9 ps without it. A top that
reads ``efu_ss.lib`` with a whole-design derate of 1.05 late gets a
clock-to-output arc 5% longer and the same setup and hold arcs.

11. Steppings
=============

Stepping B is a metal-only change of the routed database of stepping A
(Specification, section 9). The two are compared below.

.. table:: Steppings A and B

   ================================== ============================== ================================================
   Item                               Stepping A                     Stepping B
   ================================== ============================== ================================================
   sin and cos out-of-range threshold 2^20, biased exponent 1043     2^17, biased exponent 1040
   ``STATUS`` bit 1                   reads 0, ignores writes        ``OOR_STICKY``, write one to clear
   Cells and placement                .                              the same as A
   Layers below M1                    .                              the same as A
   Outline, pins, abstract            .                              the same as A
   Metal                              .                              tie outputs and 11 spare cells reconnected,
                                                                     30 nets routed again
   Netlist                            .                              connections of the threshold and the sticky
                                                                     bit changed
   Timing models and SPEF             .                              differ from A only by the nets routed again
   SDC                                .                              the same as A but for the title
                                                                     line, which names the stepping
   Whole sign-off run                 reset-bounds-01, ``efu``       reset-bounds-01, ``efu_b``
   ================================== ============================== ================================================

The threshold and the sticky bit are specified in the Interface,
sections 3.3, 4.2 and 4.6. The counts of reconnected spares and rerouted
nets are those reported by the layout step of stepping B, and the
frozen check of stepping B's sign-off counts the same 30 nets with no
cell added, removed, moved or resized. That sign-off gives the figures
of sections 4 and 9 unchanged at the precision shown, those of sections
6 and 12 within 0.1 ps, and the same worst setup slack in the functional
mode at SS as stepping A (+9.9 ps). A top built
for one stepping takes the other by swapping the GDS, netlist, timing
models and SPEF, and its floorplan, routing and supply stay as they are.

12. Estimates
=============

The table SRAMs have typical-only views, and the figures that rest on
them are estimates. They are listed below.

.. table:: Figures that rest on the SRAMs' typical views

   ==================== ============================================== ==================================================
   Figure               Value                                          Basis
   ==================== ============================================== ==================================================
   SRAM timing          macro cell delays derated by 10% (0.90 early,  typical view at every corner, on top of the 5%
                        1.10 late)                                     OCV of the cells. No port arc passes through a
                                                                       macro. The worst setup slack at SS is +418.3 ps
                                                                       at the macro pins and +778.3 ps at the read
                                                                       capture registers (reset-bounds-01)
   Power at the         41.4 mW at TT, 35.9 mW of it in the macros     the macros' typical views plus the
   workload             (section 4.2)                                  specification's 1.5 mW per 256x64 macro and
                                                                       0.9 mW for the 256x32 (reset-bounds-01)
   Static IR drop       0.36% on VDD, 0.44% on VSS                     that power (reset-bounds-01)
   ==================== ============================================== ==================================================

13. 1.0 GHz grade
=================

The 1.0 GHz grade is stepping A's function with ``clk`` at 1.0 ns
(Specification, section 10). A top built for the grade takes it in the
place of stepping A. What stays the same and what differs is listed
below, from reset-bounds-01 and the grade's hand-off views.

.. table:: The 1.0 GHz grade against stepping A

   ============================== ============================== ==============================
   Item                           Stepping A (900 MHz)           1.0 GHz grade
   ============================== ============================== ==============================
   Abstract (``efu.lef``)         outline, pins, supply pins,    the same file, byte for byte
                                  obstructions
   Pins and their edges           section 3                      the same
   Supply                         M9 straps, section 4.1         the same grid
   Scan                           nine chains, 704, 703 (x7), 88 the same chains and lengths
   Cycle behaviour at the ports   latency 23, one result every   the same, under the same
                                  3 cycles                       testbench
   ``clk`` in ``efu_func.sdc``    1.111 ns                       1.0 ns; crossing and reset
                                                                 bounds 1.0 ns
   Netlist, timing models, SPEF   from stepping A's layout       from the grade's own layout
   ``clk`` mean arrival at the    192 / 142 / 114 ps             197 / 146 / 118 ps
   port registers, SS / TT / FF
   ``reg_clk`` mean arrival, SS / 102 / 75 / 60 ps               118 / 87 / 70 ps
   TT / FF
   Port registers from the mean   at most 10.7 ps                at most 10.2 ps
   arrival, both modes
   Narrowest hold at the ports    13.4 ps (``reg_wdata[23]``)    9.2 ps (``op_data[58]``)
   (FF)
   Hold buffers                   1,273                          502
   LVT / RVT / SLVT cells         13,679 / 27,085 / 2,281        8,199 / 32,654 / 2,972
   SLVT share of placed standard  5.30% by count, 3.17% by area  6.78% by count, 4.83% by area
   cells
   Placed standard cells          43,045                         43,825
   Power at the workload (TT)     41.44 mW: logic 5.56, macros   44.32 mW: logic 6.02, macros
                                  35.88                          38.30
   Leakage at SS, standard cells  466 uW (1,626 uW)              440 uW (1,600 uW)
   (with the macro views)
   Leakage at TT, standard cells  59 uW (1,219 uW)               60 uW (1,220 uW)
   (with the macro views)
   Static IR drop                 0.44%                          0.55%
   ============================== ============================== ==============================

The logic's 6.02 mW is 1.90 mW of clock network, 3.37 mW of registers
and 0.76 mW of other cells. The macros' share is again the views' own
power plus the specification's fixed estimate of 12.90 mW, which does
not follow the clock, so a chip team replaces it with its own SRAM
figures at 1.0 GHz. Leakage is the power check's on the same workload,
at TT and, by its own configuration, at SS (0.63 V, 100 C), on the
layouts of reset-bounds-01 for both columns. The macro views leak a
fixed 1,160.1 uW at every corner. All power figures rest on the macros'
typical views and are estimates.

The grade's stepping B is a metal-only change of the grade's routed
database, made by the same scripts and patches as stepping B of section
11. A top built for the grade takes its stepping B by swapping the GDS,
netlist, timing models and SPEF, as in section 11. The two steppings of
the grade are compared below, from the sign-off runs of reset-bounds-01
and the layout step of stepping B.

.. table:: Steppings A and B of the 1.0 GHz grade

   ============================== ============================== ================================
   Item                           Grade, stepping A              Grade, stepping B
   ============================== ============================== ================================
   Function                       stepping A's                   stepping B's (section 11)
   Cells and placement            .                              the same as A, 0 cells added,
                                                                 removed, moved or resized
   Layers below M1                .                              the same as A (31 layers of the
                                                                 kit's map, XOR empty)
   Outline, pins, abstract        .                              the same as A
   Metal                          .                              tie outputs and 11 spare cells
                                                                 reconnected, 30 nets routed
                                                                 again, 30 by the frozen check
   Set term of the sticky bit     .                              AO22 (``spare_039_ao22``) on the
                                                                 ``res_valid`` and ``res_oor``
                                                                 port nets
   Sticky flop                    .                              ``spare_087_flop``, leaf
                                                                 ``clknet_leaf_21_clk``, chain 2,
                                                                 position 383 of 703
   Setup, func SS / TT / FF       +10.5 / +90.8 / +132.5 ps      +10.5 / +90.8 / +132.5 ps
   Hold, func SS / TT / FF        +28.7 / +17.0 / +9.2 ps        +28.7 / +17.0 / +9.1 ps
   Hold, shift SS / TT / FF       +20.8 / +12.1 / +9.2 ps        +21.6 / +12.2 / +9.1 ps
   Worst change at the points of  .                              −5.0 ps setup at SS, on the
   the change (func)                                             ``res_oor`` port path
   Power at the workload, TT / SS 44.32 / 43.46 mW               44.32 / 43.46 mW
   Leakage at SS, standard cells  440 uW (1,600 uW)              440 uW (1,600 uW)
   (with the macro views)
   Leakage at TT, standard cells  60 uW (1,220 uW)               60 uW (1,220 uW)
   (with the macro views)
   Static IR drop                 0.55%                          0.55%
   ============================== ============================== ================================

The spares of the sticky bit were chosen by the timing of their paths,
so the set term loads the output buffers of ``res_valid`` and
``res_oor`` rather than the result registers. On placement parasitics a
NOR2 on the registers' QN outputs, the plan by distance, fell 44.7 ps
below its floor at ``u_recon.oor_5``, against 4.6 ps for the AO22 at the
``res_oor`` output buffer. The worst change at the points of the change
in the table above is timed on the flow's own extraction of both final
layouts. The spares used and left, and the pins moved, are listed in
Spare cells of stepping B, section 2. The grade's views of both
steppings are written by ``make signoff-1ghz`` into build/1ghz/handoff/A
and build/1ghz/handoff/B, with the same files and checks as section 10,
and the derates of section 10 hold for them in the same way.

The worst functional setup at SS is the bounded cut of ``op_ready`` by
``rst_n`` (section 7), which has 280 ps at 1.0 GHz, and the paths
between registers keep +41.0 ps. The cut and removal at the core reset
synchronizer in shift meet on one net, so after the functional repair of
the routed block the grade takes the synchronizer's first stage to the
flavor with the shortest removal time and the reset buffers before it
to slower flavors until each clear pin keeps the 10 ps hold margin
(``flow/eco_removal.tcl``). No cell moves and no wire changes.

14. Compact derivative
======================

The compact derivative (``efu_compact``) is the 900 MHz block on an
outline of 21,674 um2 in place of 25,853 um2 (Specification, section 11).
Its function, netlist, constraints, clocks, modes, scan chains and cycle
behaviour are stepping A's, so a top takes it as the block with a new
abstract. The figures below come from the whole sign-off runs of
configurations ``efu_compact`` and ``efu_compact_b`` in reset-bounds-01
and from the derivative's hand-off views, which ``make signoff-compact``
writes into build/compact/handoff/A and build/compact/handoff/B with the
files and checks of section 10.

14.1 Abstract
-------------

The outline is a plain rectangle, with the lower left corner of the die
at the origin and the same ring of 2.16 um between core and die edge as
the block. Its corners are listed below.

.. table:: Outline of the derivative

   ======= ================== =================== ==================== ============
   Outline Lower left (um)    Upper right (um)    Size (um)            Area (um2)
   ======= ================== =================== ==================== ============
   Die     0, 0               167.238, 129.600    167.238 x 129.600    21,674.0
   Core    2.160, 2.160       165.078, 127.440    162.918 x 125.280    20,410.4
   ======= ================== =================== ==================== ============

The pins keep their edges, layers, order and shape (section 3). Only
their pitch and place change with the shorter edges, as listed below
against the block.

.. table:: Pin positions of the derivative against the block

   ================= ====== ====== ================= ================= ================= =================
   Interface         Edge   Layer  Pitch, block (um) Pitch (um)        Centres, block    Centres (um)
                                                                       (um)
   ================= ====== ====== ================= ================= ================= =================
   Operand           west   M4     0.816             0.768             y 72.780 to       y 66.732 to
                                                                       134.796           125.100
   Core clock, reset west   M4     0.816             0.768             y 71.964, 71.148  y 65.964, 65.196
   Result            west   M4     0.816             0.768             y 6.684 to 70.332 y 4.524 to 64.428
   Register port     north  M5     0.624             0.576             x 2.796 to 55.212 x 2.748 to 51.132
   Scan              south  M5     2.640             2.400             x 4.812 to 54.972 x 4.572 to 50.172
   ================= ====== ====== ================= ================= ================= =================

The supply pins are the M9 straps of the same mesh (section 4.1), 15 a
net on the narrower die against 17. The macros stand in the two rows of
Floorplan and Clocking, section 11.4, so the obstructions of the
abstract differ from the block's.

14.2 Against the block
----------------------

The derivative is compared below with the block, as the sign-off runs
of reset-bounds-01 measured both.

.. table:: The derivative against the block

   ============================== ================== ================== ==================
   Item                           Block              Derivative, A      Derivative, B
   ============================== ================== ================== ==================
   Die area                       25,853 um2         21,674 um2         21,674 um2
   Placed standard cells          43,045             42,131             42,131
   Standard-cell area             6,512 um2          6,446 um2          6,446 um2
   Hold buffers                   1,273              393                393
   LVT / RVT / SLVT cells         13,679 / 27,085 /  11,525 / 29,166 /  the same cells
                                  2,281              1,440
   Wire length                    335,250 um         318,428 um         318,636 um
   Logic power at TT: clock,      5.56 mW: 1.63,     5.48 mW: 1.59,     5.49 mW: 1.59,
   registers, other cells         3.21, 0.73         3.19, 0.70         3.19, 0.70
   Power at the workload, TT      41.44 mW           41.36 mW           41.36 mW
   Leakage at SS, standard cells  466 uW (1,626 uW)  377 uW (1,537 uW)  377 uW (1,537 uW)
   (with the macro views)
   Leakage at TT, standard cells  59 uW (1,219 uW)   46 uW (1,206 uW)   46 uW (1,206 uW)
   (with the macro views)
   Static IR drop, worst rail     0.44% (VSS)        0.70% (VSS)        0.70% (VSS)
   Setup, func SS / TT / FF       +9.9 / +128.1 /    +21.8 / +144.3 /   +22.2 / +144.6 /
                                  +195.4 ps          +211.9 ps          +212.1 ps
   Setup, shift SS / TT / FF      +3,449 / +3,619 /  +3,530 / +3,670 /  +3,529 / +3,670 /
                                  +3,711 ps          +3,749 ps          +3,749 ps
   Hold, SS / TT / FF, both modes +35.6 / +20.4 /    +29.6 / +17.9 /    +29.6 / +17.9 /
                                  +12.2 ps           +9.4 ps            +9.4 ps
   ============================== ================== ================== ==================

The die is 16.2% smaller. The cells are the block's netlist after the
derivative's repair, so their count stays within 2.2% and their area
within 1.1%. The hold repair adds delay only at ends under its margin,
which leaves less than a third of the block's hold buffers, and the
threshold recovery on the routed block moves cells with slack to spare
to RVT, which takes the standard cells' leakage down (runs/compact-02.rst).
The shorter distances save 5.0% of wire and 0.08 mW of logic power,
about half of it in the clock network. In both layouts the worst setup
at SS is the bounded cut of ``op_ready`` by ``rst_n`` (section 7), which
keeps 11.9 ps more in the derivative. Between registers the derivative
keeps 31.8 ps at SS, in reconstruction, against 40.9 ps in the block's
reduction. The hold margins are lower because the repair no longer pads
ends that already meet the 10 ps margin of the flow. The drop is higher
because the same current flows through 15 M9 straps a net instead of
17, and stays well within the 3% limit. The macros' power is the views'
own and the specification's estimate, the same in every layout, and all
power figures are estimates.

14.3 Timing models
------------------

The derivative's views are written like the block's (section 10): one
session a corner, from the final SDC without ``set_driving_cell``, with
the same derates. A top that swaps the block for the derivative takes
the derivative's models and SPEF, since its clock arrival at the port
registers differs. The mean arrival of ``clk`` at the port registers is
180.4, 133.3 and 107.4 ps at SS, TT and FF, and that of ``reg_clk`` 86.4,
63.9 and 51.2 ps (reset-bounds-01). No port register strays more than
8.2 ps from its mean.

14.4 Stepping B
---------------

The derivative's stepping B is a metal-only change of its routed
database by the scripts and patches of section 11. Its spares were
chosen by the timing of their paths on the derivative's layout. The set
term of the sticky bit is a NOR2 (``spare_076_nor2_1``) on the QN output
of ``u_recon.valid_5`` and a buffered copy of that of ``u_recon.oor_5``,
and the bit sits in ``spare_107_flop`` on the leaf
``clknet_leaf_22_clk``, at position 282 of the 703 flops of chain 4. The
change connects 11 spare cells and moves 4 pins of stepping A's cells,
and 29 nets are routed again. At the points of the change the worst
setup slack at SS falls by 9.4 ps, to 145.6 ps on the ``res_valid`` port
path, on the flow's own extraction of the reset-bounds-01 layouts. The
spares used and left are listed in Spare cells of stepping B, section 3.
A top takes the derivative's stepping B by swapping its GDS, netlist,
timing models and SPEF, as in section 11.

14.5 Stepping C
---------------

The derivative's stepping C lets the math library choose the sin and cos
out-of-range threshold at run time, 2^17 as in stepping B or 2^20 as in
stepping A, through ``CONTROL.OOR_HIGH`` at register address 0x0001
(Interface, sections 4.2 and 4.7). It is a metal-only change of the
derivative's stepping B (Specification, section 9.2), so a top takes it
by swapping the GDS, netlist, timing models and SPEF of stepping B, and
its floorplan, routing and supply stay as they are. The abstract and
the SDC are stepping B's.

The library writes ``CONTROL`` once at boot, after the tables are loaded
and before the first sin or cos operand, and again after every core
reset, since a core reset clears ``OOR_HIGH`` to 0 (2^17). A reset stepping
C therefore behaves as stepping B until the library writes a 1. The
register-port reset keeps the bit. A write of ``CONTROL`` takes effect for
every operand captured after its ``reg_ack`` has risen and for none
captured before its ``reg_req`` was sampled, and an operand keeps the
threshold of its capture while it is in flight, so the library need not
drain the unit before the write. ``STATUS`` writes never change
``CONTROL``, and ``CONTROL`` writes never change ``STATUS``. To leave
scan, both resets are held low as in the Interface, section 7.

The change uses 14 spare cells that stepping B left: one scan flop,
``spare_114_flop``, on the leaf ``clknet_leaf_27_clk`` at position 584
of the 703 flops of chain 4, six gates of the address decode, four of
the write and the next state, the inverter to the threshold pins and two
gates of the read. It moves the three threshold pins that stepping B
tied low and the D pin of read holding bit 0, and routes 33 nets again
(layout step of stepping C in reset-bounds-01). The spares used and left
are listed in Spare cells of steppings B and C, section 4.


15. Wide-table derivative
=========================

The wide-table derivative (``efu_wide``) is the compact derivative with
its nine table SRAMs in five macros (Specification, section 12). Its
function, ports, clocks, modes, constraints, outline and pins are the
compact derivative's, and in each stepping its cycle behaviour at the
operand and result ports is the compact derivative's in that stepping.
A top that places many copies of the block then carries five memory
instances per copy, each with its own test and repair collar, halo and
pin channel, instead of nine. The figures below come from the whole
sign-off run of configuration ``efu_wide`` in reset-bounds-01 and from
the hand-off views that ``make signoff-wide`` writes into
build/wide/handoff/A, and those of steppings B and C from section 15.4.

15.1 Macros
-----------

The tables share macros as listed below. The instance names are those
of the final netlist and the GDS.

.. table:: Table macros of the derivative

   ================================================ ================= ================================
   Instance                                         Master            Tables (bits 63:0, 127:64)
   ================================================ ================= ================================
   ``u_tables.g_table[0].g_pair.u_sram.u_macro``    fakeram_256x128   c0, c1
   ``u_tables.g_table[2].g_pair.u_sram.u_macro``    fakeram_256x128   c2, c3
   ``u_tables.g_table[4].g_pair.u_sram.u_macro``    fakeram_256x128   c4, c5
   ``u_tables.g_table[6].g_narrow.u_sram.u_macro``  fakeram7_256x32   c6
   ``u_tables.g_table[7].g_pair.u_sram.u_macro``    fakeram_256x128   constant high, constant low
   ================================================ ================= ================================

The GDS holds each macro as an empty cell of its master's name, as in
section 10, so the top's merge takes the memories' own layouts of
``fakeram_256x128`` and ``fakeram7_256x32``. The macros stand in one row
flush with the north core edge, from the east core edge westwards
(Floorplan and Clocking, section 12.3), so the abstract's obstructions
cover the same layers as the compact derivative's.

15.2 What a top swaps
---------------------

The abstract is the compact derivative's file byte for byte (efu.lef,
4aea22cc...): the same outline, pins, supply pins and obstructions. A
top takes the derivative into the compact derivative's slot by swapping
the GDS, the netlist, the timing models and the SPEF, and the
stand-alone SDC if it times the block alone. The floorplan, the routing
and the supply of the top stay as they are. The timing models differ,
since the clock tree differs: the sign-off command's clock arrival of
``clk`` (``clock_arrival_clk_func_SS_ns``) is 179.5 ps at SS in the
derivative's run of reset-bounds-01, against 180.4 ps in the compact
derivative's.

The register port behaves as the compact derivative's, but a table
commit takes one element period longer in the core before ``reg_ack``
rises, because its half of the 128-bit row is written by a read and a
write in two phase-1 slots (Interface, section 4.4). That adds at most
one ``reg_clk`` cycle to the commit's acknowledge (section 8). Software that loads
the tables, as in section 8, needs no change. A table word holds either
its old or its new value after a reset cuts its commit, and the partner
table's half of the row never changes (Interface, section 6).

15.3 Power and drop
-------------------

The sign-off command takes 3.0 mW for each 256x128 macro and 0.9 mW for
c6, as the specification's limits state, for the static drop. With them,
the drop is 0.34% on VDD and 0.39% on VSS, against 0.58% and 0.70% in
the compact derivative, far within the limit of 3% (reset-bounds-01).
The macros' total is 12.9 mW in both. The macro views give a 256x128
access the energy of a 256x64 access, so the power at the workload is
30.95 mW at TT, of it 25.68 mW in the macros, against 41.36 mW and 35.88
mW in the compact derivative. That saving rests on the views alone and
is an estimate, as are all power figures that include the macros. The
standard cells' leakage is 30 uW at TT (674 uW with the macro views) and
244 uW at SS (888 uW), against 46 uW and 377 uW in the compact
derivative. Its registers take RVT after placement where their paths
allow, and the threshold recovery on the routed block tries one cell at
a time the cells that its rounds leave fast (runs/wide-03.rst).

15.4 Steppings
--------------

The derivative is delivered in steppings A, B and C, as the compact
derivative is, and a top takes the one that it builds. Steppings B and
C are metal-only changes of the derivative's routed databases, B of A
and C of B, by the patches and scripts of the compact derivative
(Specification, sections 9.1 and 9.2). What a top sees of each is
listed below.

.. table:: Steppings of the wide-table derivative

   ================================== ========================== ========================== ==============================
   Item                               Stepping A                 Stepping B                 Stepping C
   ================================== ========================== ========================== ==============================
   sin and cos out-of-range threshold 2^20 (biased exponent      2^17 (1040)                2^17, or 2^20 with
                                      1043)                                                 ``CONTROL.OOR_HIGH`` set
   ``STATUS`` bit 1                   reads 0, ignores writes    ``OOR_STICKY``, write one  as B
                                                                 to clear
   ``CONTROL`` at 0x0001              unmapped, reads 0          unmapped, reads 0          bit 0 ``OOR_HIGH``, R/W
   Reset values                       .                          ``OOR_STICKY`` 0 after     as B, and ``OOR_HIGH`` 0
                                                                 ``rst_n``, kept by         after ``rst_n``, kept by
                                                                 ``reg_rst_n``              ``reg_rst_n``
   Register bits held in spare flops  .                          ``spare_104_flop``,        as B, and ``spare_122_flop``,
                                                                 ``clknet_leaf_30_clk``,    ``clknet_leaf_33_clk``,
                                                                 chain from ``scan_in[2]``, chain from ``scan_in[2]``,
                                                                 position 115 of 712        position 237 of 712
   Cells, placement, layers below M1  .                          as A                       as A
   Outline, pins, abstract (efu.lef)  4aea22cc...                as A                       as A
   Metal                              .                          11 spares and the          13 more spares, the
                                                                 threshold's loads          threshold's loads and read
                                                                 reconnected, 33 nets       holding bit 0, 31 nets routed
                                                                 routed again               again (60 against A)
   GDS, netlist, timing models, SPEF  .                          differ from A              differ from B
   SDC                                .                          A's constraints; the       as B
                                                                 stand-alone copy names
                                                                 the stepping and may take
                                                                 another register nearest
                                                                 the mean clock arrival as
                                                                 the ports' reference
   Whole sign-off run                 reset-bounds-01,           reset-bounds-01,           reset-bounds-01,
                                      ``efu_wide``               ``efu_wide_b``             ``efu_wide_c``
   ================================== ========================== ========================== ==============================

A top built for one stepping takes another by swapping the GDS, the
netlist, the timing models and the SPEF, and the stand-alone SDC if it
times the block alone, and its floorplan, routing and supply stay as
they are. The three steppings have the same clock arrival of ``clk`` at
SS in the sign-off runs of reset-bounds-01 (179.5 ps), the same hold
slack at FF (+10.0 ps) and the same worst setup slack at SS between
registers (+39.7 ps). The worst setup at SS is the bounded cut of
``op_ready`` by ``rst_n`` in all three, +8.4 ps in A and B and +8.1 ps
in C. A top's own timing therefore moves only on the paths of the
changes. In B the worst of them passes the decode of the ``STATUS``
select (``u_regport._0376_`` and ``u_regport._0378_``), which now also
drives the clear and read gates of the sticky bit, and keeps 41.6 ps at
SS against 120.7 ps in A. In C the same decode also feeds the
``CONTROL`` decode and keeps 25.8 ps, and the path into read holding bit
0 keeps 73.7 ps. The operand's path through the threshold compare keeps
265.0 ps at SS in A, 271.2 ps in B and 264.5 ps in C. These path figures
are timed on the flow's own extraction of the three final layouts. The
library writes ``CONTROL`` in stepping C as section 14.5 describes. The
spares used and left are in Spare cells of steppings B and C, sections 5
and 6.
