=====================================
Tamarack-EFU Specification
=====================================

1. Design
=========

Tamarack-EFU evaluates exp, log, sin and cos in IEEE binary64 for one lane of
a vector core. It is one flat hardened block named ``efu`` in ASAP7, clocked
at 900 MHz (1.111 ns). Operands enter on a valid/ready port, and each result
leaves exactly L = 23 clock cycles after its operand was captured, on a valid
port with no backpressure. The unit accepts one operand every 3 cycles. A
200 MHz register port, asynchronous to the core clock, loads the coefficient
tables at boot and reads status.

The RTL is frozen at commit 39f5df6. From there on an RTL change needs a
reason from a report, a review or a failing test, and is recorded in
runs/.

The ports, the register map and the behaviour seen at them are specified in
the interface description (doc/interface.rst). This document specifies the
units, the numeric method, the pipeline, the memories, clocking and resets,
the floorplan and the provisions for stepping B.

2. Units
========

The block contains five units. Every unit is one or more modules, one module
per file.

.. table:: Units and modules

   ===================== ====================================== ==========================================================
   Unit                  Modules                                Contents
   ===================== ====================================== ==========================================================
   Classify, reduction   ``efu_reduce``                         operand capture, unpack, special cases, out-of-range
                                                                compare, reductions, normalization of t, both indexes
   Coefficient banks     ``efu_tables``                         nine SRAM wrappers, table write staging, read slotting
   Multiplier array      ``efu_array``, ``efu_sched``,          admission, modulo schedule, two multiply-add units,
                         ``efu_mul``                            operand multiplexers, element pipelines
   Reconstruction        ``efu_recon``                          constant terms, normalization, rounding, exponent,
                                                                flags, result register
   Register port         ``efu_regport``                        ``reg_clk`` front end, four-phase crossing, status
   ===================== ====================================== ==========================================================

SRAMs, clock gates, synchronizers, reset synchronizers and the tie-cell
constant are instantiated only through the wrappers ``efu_sram_256x64``,
``efu_sram_256x32``, ``efu_clock_gate``, ``efu_sync``, ``efu_reset_sync`` and
``efu_tie_const``.

3. Multiply-add unit
====================

3.1 Operation
-------------

Every product of the polynomial is one fused multiply-add

   Y = FMA(A, B, C)

with A and B 56-bit two's complement operands, C a 64-bit two's complement
addend and Y a 64-bit two's complement result. The partial product bits are
those of the Baugh-Wooley form. For i and j from 0 to 55, pp(i, j) is
a[i] AND b[j], inverted when exactly one of i and j equals 55. Only the
columns i + j >= 44 are built. The sum

   S = ( sum over i + j >= 44 of pp(i, j) * 2^(i+j)
         + 2^111 + 2^56 + 2^48 + 2^45 + C * 2^48 ) mod 2^112

is formed in one compressor tree, with C entering as one more row, and
Y = S[111:48]. The constants 2^111 and 2^56 complete the Baugh-Wooley form.
The constant 2^48 + 2^45 compensates the mean of the dropped columns (about
2^47.4) and rounds the dropped half of the result. The definition is exact:
the reference model computes the same sum bit for bit, and A and B may be
exchanged without changing Y.

A result used again as a multiplier operand is taken as its upper 56 bits,
Y[63:8]. A result used as an addend is taken whole.

3.2 Polynomial
--------------

The polynomial p(t) = c0 + c1 t + ... + c6 t^6 is evaluated by Estrin's
scheme in three dependent levels. t is a 56-bit two's complement value.
The coefficient words come from the tables: c0, c2 and c4 are 64-bit
addends, c1, c3 and c5 are 56-bit operands (bits 55:0 of their words) and
c6 is a 24-bit operand (bits 23:0 of its word) extended with 32 zero bits
below it. Binary points are fixed per function and level, so the array
contains no shifter. All scaling is carried by the table contents.

.. table:: Products of one element

   ===== ======= ================================================ ==========
   Level Name    Operation                                        Offset
   ===== ======= ================================================ ==========
   1     t2      FMA(t, t, 0)                                     0
   1     p01     FMA(c1, t, c0)                                   0
   1     p23     FMA(c3, t, c2)                                   1
   1     p45     FMA(c5, t, c4)                                   1
   2     t4      FMA(t2[63:8], t2[63:8], 0)                       3
   2     q0      FMA(p23[63:8], t2[63:8], p01)                    6
   2     q1      FMA({c6, 32'b0}, t2[63:8], p45)                  6
   3     p       FMA(q1[63:8], t4[63:8], q0)                      11
   ===== ======= ================================================ ==========

The offset is the cycle, counted from the element's arrival at the array,
in which a product's operands are selected. A multiply-add takes 3 cycles,
and its result register is loaded at the end of the third. The offsets
above are those of the two-multiplier build. The three-multiplier build
uses the offsets of section 3.3, and its level-3 result is ready 11 cycles
after the element arrives.

3.3 Modulo schedule
-------------------

The number of multiply-add units is the parameter ``NUM_MULTIPLIERS``. The
first synthesis gave 31,924 cells with two units, and about 38,500 were
estimated with three, so the block is built with three to come nearest
the plan's estimate of about 50,000 placed cells. The period P is 3 with
three units and 4 with two.

Three is the top of the parameter's range, so that estimate cannot be
reached and the planned size is corrected to about 43,000 placed cells.
Synthesis gives 37,625 cells with three units (run synth-02). Scan, the
spare groups (1,512 cells), the clock tree, the port buffers and timing
repair bring the placed count to 42,580 (run signoff-05), taps and fill
not counted. Nothing was added to reach a size and no function was cut. The figures in this document are those of P = 3 unless a table
gives both.

Operands are admitted only in one fixed phase of a free-running modulo-P
counter, so elements reach the array exactly P cycles apart or a multiple
of it. The products of an element fill the slots of one period exactly
(nine slots for eight products with three units, eight for eight with
two), so no two elements ever meet on a multiplier, admission needs no
reservation search and cannot lock into a slower pattern.

.. table:: Product offsets and multipliers

   ======= ================ ================
   Product P = 3            P = 4
   ======= ================ ================
   t2      0, unit 0        0, unit 0
   p01     0, unit 1        0, unit 1
   p23     0, unit 2        1, unit 0
   p45     1, unit 0        1, unit 1
   t4      4, unit 1        3, unit 0
   q1      4, unit 2        6, unit 1
   q0      5, unit 0        6, unit 0
   p       8, unit 1        11, unit 1
   ======= ================ ================

With three units, t is held from edge 7, c6 from edge 10, t2, p01 and p23
from edge 11, and t4 and q1 from edge 15. p45 and q0 are taken from unit
0's result register in the cycle after they are made, and unit 2 is idle
in the third slot of each period.

The schedule decodes each unit's operand selects one cycle early from the
phase counter and registers them one-hot, with copies so that no select
register drives more than 32 multiplexer bits.

4. Pipeline
===========

4.1 Edge numbering
------------------

Edge 0 is the ``clk`` edge at which ``op_valid`` and ``op_ready`` are both
high and the operand is captured. Edge n is the n-th edge after it. A value
"at edge n" is in a register loaded at edge n.

.. table:: Pipeline of one element

   ================ =============== ======================================================
   Edge, P = 3      Edge, P = 4     Event
   ================ =============== ======================================================
   0                0               operand, function code and tag captured next to the
                                    west pins
   1                1               classification, special cases, out-of-range compare
   2 to 5           2 to 5          reduction; t, coefficient index, constant index and
                                    side-band at 5
   6                6               coefficient macros clocked with the coefficient index
   7                7               c0 to c6 captured; the element arrives at the array
   7 to 18          7 to 21         polynomial; p at the last edge
   17               20              constant macros clocked with the constant index
   18               21              constant high and low captured
   19 to 22         22 to 25        reconstruction, normalization, rounding, flags
   23               26              result registers next to the west pins
   ================ =============== ======================================================

The latency L is 23 cycles (26 with P = 4) for every function and
operand, special cases included. The phase counter is 0 in the cycle that
ends at a capture edge. The coefficient macros are read in phase 0 cycles
and the constant macros in phase 2 cycles, and register-port table
accesses use phase 1 cycles, in which no element reads a macro, so they
never hold off an admission. (With P = 4 the phases are 2, 0 and 1.) The
constant index is carried from reduction to the constant read in three
registers loaded at edges 8, 11 and 14 (8, 12 and 16 with P = 4).

4.2 Side-band
-------------

What reconstruction needs besides p and the constant terms travels as the
side-band from edge 5 to the edge of p. Elements are exactly P cycles
apart or a multiple of it, so a four-entry store written once per element
and read 12 cycles (16 with P = 4) later holds it. The fields are defined
with the numeric formats in section 5.

5. Numeric method
=================

The numeric formats, the reductions, the table contents and reconstruction
are specified in doc/numerics.rst.
Each function reduces its argument to a small value r, normalizes it to t,
and evaluates a degree-six polynomial whose set is chosen by the
coefficient index. Reconstruction adds p to a 128-bit constant chosen by a
separate constant index, and for log to E·ln2, then normalizes and rounds
to nearest even. Near log(1) and sin(0) the sets are per binade of r, so
that the result keeps its relative accuracy, and 2^-b is applied through
the exponent. The exponent-and-remainder split of exp and its
reconstruction through e^r − 1 follow *Return of the hardware
floating-point elementary functions* (Detrey, de Dinechin and Pujol, part
"Double-precision exponential").

6. Memories
===========

The nine tables are ASAP7 fakeram macros behind one wrapper per size.

.. table:: Table macros

   =================== =================== ===== ============== ====================
   Tables              Macro               Count Size (um)      Power (estimate)
   =================== =================== ===== ============== ====================
   c0 to c5            ``fakeram_256x64``  6     16.72 x 42.0   1.5 mW each
   c6                  ``fakeram7_256x32`` 1     8.36 x 42.0    0.9 mW
   constant high, low  ``fakeram_256x64``  2     16.72 x 42.0   1.5 mW each
   =================== =================== ===== ============== ====================

The macros have typical views only, so their timing and power are
estimates and carry a 10% derate. Every signal pin lies on M4 along the
west edge of the macro, so any orientation that keeps that edge vertical
keeps the pins on one side. The block places its macros unrotated or
mirrored about their vertical axis. Each macro is read once per element,
at a fixed offset from capture that is the same for every function. The read data of
a macro is undefined after a cycle without enable, so it is captured only
after an enabled read. The macro model ORs a write into the stored word,
so every write is a whole word. Table contents are kept across a reset of
either domain.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The block has two clocks, ``clk`` at 900 MHz and ``reg_clk`` at 200 MHz,
which are asynchronous. The core clock is one eighth of the 7.2 Gb/s pin
rate of the memory fabric. Only the register-port handshake crosses
between them. The request enters the core through a two-stage synchronizer
(``efu_sync``) and the acknowledge returns the same way. Address, write
flag, write data and read data are held stable by the handshake and cross
as qualified data, bounded in time by the constraints.

7.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released
through ``efu_reset_sync`` in its own domain. The synchronizer has two
outputs. The first asserts at once and releases on the clock. It only
gates ``op_ready`` (core), and ``reg_ack`` and ``reg_rdata`` (register
port), so that neither port completes a transfer in the part-cycle after
its reset falls. The functional constraints bound each such path from
the reset pin through the clear arc of the second stage to the output
pin, to one period of the port's clock less its output delay. The
second follows the first by one register, so both of its edges fall on
clock edges. It drives every synchronous reset and the macro write
enables, so that an asynchronous reset edge never reaches a macro inside
its setup or hold window. The other registers reset synchronously, because
ASAP7 scan flops have no asynchronous reset, except the result registers
(``res_data``, ``res_flags``, ``res_tag``, ``res_oor``) and the core-side
read holding register, which have no reset and hold their last value.

The core reset state is synchronized into ``reg_clk`` before it gates
``reg_ack``, so ``reg_ack`` changes only on ``reg_clk`` edges. The
register-port reset state is synchronized into ``clk``, where it clears the
staging register's valid bit and the core side of the handshake. The
behaviour of each reset alone is given in the interface description,
section 6.

7.3 Modes
---------

The timing modes are given below.

.. table:: Timing modes

   ====== ========== =========== ============= ===========================================
   Mode   ``clk``    ``reg_clk`` ``scan_en``,  Use
                                 ``scan_mode``
   ====== ========== =========== ============= ===========================================
   func   1.111 ns   5.0 ns      0, 0          normal operation (1.0 ns in the
                                               1.0 GHz grade, section 10)
   shift  10.0 ns    10.0 ns     1, 1          scan shift through nine chains
   ====== ========== =========== ============= ===========================================

Scan is full. Chains 0 to 7 are on ``clk`` and chain 8 on ``reg_clk``, so
no chain mixes clocks. In ``scan_mode`` the reset synchronizers are
bypassed, table writes are blocked and the scan outputs are enabled. Clock
gates are ICG cells behind ``efu_clock_gate``, whose test enable is
``scan_en``. The reset synchronizer flops are not scan flops.

8. Floorplan
============

The floorplan, the power grid and the spare cells are derived in the
floorplan description (doc/floorplan.rst).

9. Stepping B provisions
========================

Stepping B is a metal-only change of the routed database of stepping A.
Stepping A provides for it as follows.

.. table:: Provisions for stepping B

   ============================== ===============================================================
   Change                         Provision in stepping A
   ============================== ===============================================================
   Threshold 2^20 to 2^17         the compare takes the biased exponent against an 11-bit constant
                                  on tie cells behind ``efu_tie_const`` (1043), kept through
                                  synthesis; the layout flow gives each load of a tie net its own
                                  tie cell, so stepping B moves the loads of bits 1 and 0 to
                                  neighbouring tie-low outputs (1040)
   Sticky out-of-range bit        ``STATUS`` bit 1 has a position in the core-side read holding
                                  register and in the ``reg_clk`` read data register, and the
                                  write-one-to-clear decode of ``STATUS`` already serves bit 0
   Spare flop                     spare scan flops sit on ``clk`` leaves and in core chains, so
                                  the new bit needs no clock or scan edit
   ============================== ===============================================================

9.1 Stepping B as built
-----------------------

Stepping B's RTL is stepping A's with the patch eco/rtl.patch, and its
testbench adds the patch eco/tb.patch. ``make stepping-b-sources`` applies
them to a copy under build/b/src. The layout is made by
``flow/stepping_b.tcl`` from stepping A's final database. It touches no
cell. It moves the four loads of threshold bits 1 and 0 to a tie-low
output, and builds the sticky bit from one spare flop and ten spare gates,
chosen by distance to the registers that they join. The next state of
the bit is

   next = reset_n AND (set OR (sticky AND NOT clear))

with set = ``res_valid`` AND ``res_oor`` and clear = completed access AND
write AND ``STATUS`` selected AND write data bit 1. Because every spare
flop has only a QN output, the gates are built as below.

.. table:: Spare gates of the sticky bit

   ============= ======================================================
   Gate          Function
   ============= ======================================================
   NOR2          set, from the QN outputs of the result valid and
                 out-of-range registers
   NOR2          write AND write data bit 1, from the QN outputs
   NAND2, INV    completed access AND ``STATUS`` selected, from the
                 inputs of bit 0's clear term
   NAND2, INV    clear
   NOR2          sticky AND NOT clear, from the flop's QN
   AO22          next state, with ``reset_n`` of the core reset
                 synchronizer on both terms
   INV, AO22     ``STATUS`` bit 1 into the read holding register: the
                 register's old input, ORed with sticky AND ``STATUS``
                 selected
   ============= ======================================================

Where the spares are chosen by the timing of their paths, as in the
1.0 GHz grade and the wide-table derivative, the set term can instead be
an AO22 of true copies of the two result registers, with its second term
held at 0 (section 10). The cells used and left are listed in
doc/spares.rst, which ``scripts/spares_report.py`` generates from both
steppings' final layouts.
The nets that gained or lost a pin are routed again, and the layers below
M1 of the two steppings' GDS are compared by ``make xor-below-m1``.

9.2 Stepping C of the derivatives
---------------------------------

Stepping C lets the math library choose the sin and cos out-of-range
threshold at run time, between 2^17 (stepping B) and 2^20 (stepping A),
through ``CONTROL.OOR_HIGH`` at register address 0x0001 (interface
description, sections 4.2 and 4.7). It is built for the compact and the
wide-table derivatives, each time as a metal-only change of that
derivative's stepping B routed database, and its core reset value gives
stepping B's behaviour.

Its RTL is stepping B's with the patch eco/c/rtl.patch, and its testbench
adds eco/c/tb.patch. ``make GRADE=compact stepping-c-sources`` (or
``GRADE=wide``) applies the patches of section 9.1 and then these two to a
copy under build/compact/c/src (or build/wide/c/src). The RTL keeps ``efu_tie_const`` at 1040 and takes
threshold bits 1 and 0 from the new bit instead of from its tie cells.
1040 and 1043 differ only in those two bits. The next state and the read
are

   next = reset_n AND (write ? data bit 0 : bit)

   read = (``STATUS`` selected ? status : table word) OR (``CONTROL``
   selected AND bit)

with write = completed access AND write AND ``CONTROL`` selected, where
``CONTROL`` selected is true at address 0x0001 alone. The completed access
is ANDed with ``reset_n`` in the handshake, so it is low in every cycle in
which ``reset_n`` is low. The read holding register is loaded only by a
completed read, through its clock gate, and the tables' word of an
unmapped address is 0 before it, which the read relies on. The register is
held in one spare scan flop in a core scan chain, on a ``clk`` leaf that
the tree reaches without a clock gate, and its logic is built from spare
gates as below. The spare groups hold an AO22 and a third inverter where
the requirements list a MUX2, which ASAP7 lacks (floorplan description,
section 7).

.. table:: Spare gates of OOR_HIGH

   ============== ============================================================
   Gate           Function
   ============== ============================================================
   NAND2, NOR2    ``CONTROL`` selected, complemented: the other inputs of
                  every AND gate on the ``STATUS`` select's path from the
                  root to address bit 0, and the complement of address bit
                  0 that the tree takes there
   NAND2          completed access AND write, complemented
   NOR2           write of ``CONTROL``
   NOR2           bit AND NOT write, from the flop's QN
   AO22           next state: write AND data bit 0, OR ``reset_n`` AND the
                  term above
   INV            the bit, from the flop's QN, to the threshold pins of
                  bits 1 and 0 and the read
   INV            ``CONTROL`` selected
   AO22           read holding register bit 0: its old input, ORed with the
                  bit AND ``CONTROL`` selected
   ============== ============================================================

During a core reset the completed access is low, so the write term is 0
and ``reset_n`` on the other term clears the bit. The ``STATUS`` select is
true only when every address bit is 0. Where every gate on its path to
address bit 0 is an AND, the other inputs of those gates are together
true exactly when bits 15 to 1 are 0, and their AND with bit 0 selects
0x0001 alone. The script reads the tree from the database, stops if a
gate on the path is not an AND, and takes the bit-0 input of the tree in
its polarity there. The equivalence of C's final netlist with C's RTL
proves the decode. In the compact derivative the AND gates on the path
have six other inputs, which take six decode gates, and in the
wide-table derivative five, which take five (runs/reset-bounds-01.rst).
The inverter's output takes the pins that stepping B moved to a
tie-low output, three in the compact derivative and four in the
wide-table derivative, so the operand's path through the compare gains
no gate. The change adds these paths:

- the flop through its inverter and the compare into the registers of the
  first reduction stage (a ``clk`` path of one cycle). The compare lies in
  the stage from edge 0 to edge 1, after the operand capture register, not
  on the port's path into it
- the address, write flag and write data registers of the ``reg_clk``
  request through the decode into the flop and into read holding bit 0,
  qualified by the handshake as for ``STATUS`` (section 7.1)
- the completed access and the core reset synchronizer into the flop
- the flop into read holding bit 0

The spares are chosen by the timing of these paths at placement
parasitics, from the spares nearest to each gate's inputs. The flop's
clock leaf, scan chain and position and every spare used are given in
the record of the layouts (runs/reset-bounds-01.rst) and in the spare
list (doc/spares.rst, sections 4 and 6).

10. 1.0 GHz grade
=================

The 1.0 GHz grade runs ``clk`` at 1.0 ns, one eighth of an 8.0 Gb/s
HBM3E pin rate. It is stepping A's RTL, testbench, outline, pins, macros,
spare groups and scan chains. Every port sees the same behaviour cycle by
cycle (latency 23, one result every 3 cycles), so a top built for the
grade takes it in the same place. ``reg_clk`` stays at 5.0 ns and scan
shift at 10 ns.

10.1 Port budgets
-----------------

The operand and result ports keep their external delays of 720 ps,
because the lane's register-file read crossbar and bypass mux take the
same time at either clock. The time left inside the block for an operand
or result path is therefore the period less the external delay.

.. table:: Operand and result budget inside the block

   ============================ ========== ==========
   Item                         900 MHz    1.0 GHz
   ============================ ========== ==========
   Period                       1111 ps    1000 ps
   External delay               720 ps     720 ps
   Left inside the block        391 ps     280 ps
   Setup uncertainty            33 ps      33 ps
   Left for buffer, wire, flop  358 ps     247 ps
   ============================ ========== ==========

An operand is captured in the first register after its pin, and a result
leaves from a register, so each path is one port buffer, the wire to a
register within 15 um of the pin, and the register's setup time or
clock-to-output. The budgets count from the mean clock arrival at the
registers, so the tree's insertion delay is not charged to them.

10.2 What differs
-----------------

The grade is synthesized and laid out at 1000 ps from the same RTL, so
its netlist differs from stepping A's. Its layout settings add a setup
margin for repair, a threshold recovery by slack before the tree and on
the routed block, and a hold repair that adds delay only at ends under
its margin (flow/config_1ghz.mk, flow/grade_1ghz.mk, and the floorplan
document, section 8). The functional SDC takes
the period from one variable, and the crossing and reset bounds follow
it. The provisions for stepping B in section 9 are kept in the grade (the
threshold tie cells, the spare groups and the status register
positions), and the grade's stepping B is built from the grade's routed
database by the same scripts and patches. Its spares are chosen by the
timing of their paths on the grade's layout, so its set term is an AO22
on the result port's nets where the 900 MHz block's is a NOR2 on the
result registers' outputs (Spare cells of stepping B, section 2).

11. Compact derivative
======================

The compact derivative (``efu_compact``) is the 900 MHz block on a smaller
outline, for a top that places many copies. Its RTL, netlist, testbench,
clocks, modes, constraints, pins and macros are the block's, so every port
behaves as in the block cycle by cycle. Its outline is sized for 60%
utilization at the start of placement at 1.3:1, spares included, and its
die must not exceed 21,700 um2. All other limits are the block's. The
limits stand in ``signoff/efu_compact.limits.toml``, which the sign-off
configurations of all three steppings include (``efu_compact``,
``efu_compact_b`` and ``efu_compact_c``).

All three steppings are built and delivered. Stepping B of the derivative is
the patches of section 9 applied to the derivative's routed database by
the same scripts, with its own spares list and hand-off views. The
floorplan of the derivative is derived in the floorplan description,
section 11.

Stepping C of the derivative (section 9.2) is a metal-only change of its
stepping B, signed off at the same limits, with a frozen check against its
stepping A.

12. Wide-table derivative
=========================

12.1 Design
-----------

The wide-table derivative (``efu_wide``) is the compact derivative with
its nine table macros replaced by five. A top that places many copies of
the block then carries five memory instances per copy instead of nine,
each with its own test collar, halo and pin channel. The function at the
ports, the clocks, modes, constraints, outline and pins are the compact
derivative's, and its abstract is the same, so a top takes either into
the same slot. Its limits stand in ``signoff/efu_wide.limits.toml``: the
compact derivative's, with the macro powers of section 12.2.

The derivative's RTL is the block's with two files replaced by files of
its own, listed in ``design_wide.json``. ``rtl/wide/efu_tables.v``
replaces the table unit, and ``rtl/wide/efu_sram_256x128.v`` replaces the
256x64 wrapper. Every other file, the top included, is the block's, so
the block's RTL and its synthesized netlist are unchanged. The derivative
is synthesized from its own description and laid out with the settings
of ``flow/config_wide.mk`` in ``build/wide``. It is delivered in
steppings A, B and C, and its steppings B and C are metal-only changes of
its routed databases by the patches and scripts of sections 9.1 and 9.2.

12.2 Memories
-------------

Tables that are read in the same cycle share a macro. The coefficient
tables are all read at edge 6 and the two constant tables at edge 17
(section 4.1), so c0 to c5 and the constants pair up, and c6 keeps the
256x32 macro.

.. table:: Table macros of the wide-table derivative

   ========== ======================== ========= ============== ============== ==================
   Number     Tables (bits 63:0,       Macro     Count          Size (um)      Power (estimate)
              bits 127:64)
   ========== ======================== ========= ============== ============== ==================
   0          c0, c1                   256x128   1              16.72 x 84.0   3.0 mW
   2          c2, c3                   256x128   1              16.72 x 84.0   3.0 mW
   4          c4, c5                   256x128   1              16.72 x 84.0   3.0 mW
   6          c6                       256x32    1              8.36 x 42.0    0.9 mW
   7          constant high, low       256x128   1              16.72 x 84.0   3.0 mW
   ========== ======================== ========= ============== ============== ==================

The 256x128 macro is ``fakeram_256x128``. Its views give the timing and
the energy per access of ``fakeram_256x64``, and its power is taken as
two 256x64 macros' worth, since each access moves twice the bits. A
macro is numbered by its first table, and its instance is
``u_tables.g_table[N].g_pair.u_sram`` (``g_narrow`` for c6). An element
reads whole rows, so each capture register takes its half of the row,
and the register port reads a half of either table.

12.3 Write of one half
----------------------

The macro has no write mask, so a table commit (interface description,
section 4.3) cannot write its own 64 bits alone. The table unit does a
read-modify-write in the register port's phase-1 cycles, which no element
uses. With edge i the phase-0 edge at which the commit is issued:

.. table:: Commit of a paired table (P = 3)

   ======== ====== ==============================================================
   Edge     Phase  Event
   ======== ====== ==============================================================
   i        0      commit issued: table, entry and high half registered
   i + 1    1      read slot: the macro is clocked with the entry, no write
   i + 2    2      the partner table's half of the row is captured
   i + 3    0      write slot issued; no other access is issued
   i + 4    1      write slot: the row is written, the partner half as read
                   at i + 1 and the committed half from the staging register
                   and the high-half data
   i + 5    2      the access completes and ``reg_ack`` follows
   ======== ====== ==============================================================

With P = 4 the slots are the same phases, and the write slot is one
period after the read slot. A commit takes one period more than in the
block. Reads, low-half writes, writes of c6 and accesses to
``STATUS`` and ``CONTROL`` take one slot as in the block. No other write
can reach the row between the read and the write, because the register
port carries out one access at a time and issues nothing while the row is
on its way back. An element that reads the row between the two slots
reads it at edge i + 2 (constants) or i + 3 (coefficients) and sees the
old row, in which the partner half is the same as after the write.

A reset of either domain clears only the staging register's valid bit.
Its table, entry and data fields keep their contents until the next
low-half write, which cannot be issued before the commit completes, so
the write slot always writes the staged half that the commit matched.

A core reset cancels the write if the table unit sees it at the edge that
issues the write slot (i + 3) or earlier, and the row then keeps both old
halves. A core reset that falls in the cycle that ends at edge i + 4 comes
too late for the macro's write enable, and the row then holds the new
word with the partner half kept. Either way the access does not complete,
and the register port carries it out again once the core has left reset.
The staging register's valid bit has been cleared by the reset, so the
high half is dropped and sets ``STAGE_ERROR``, as for a block commit cut
by a core reset. A register-port reset does not cancel a commit once it
is issued, as in the block, and the row then holds the new word.
The acknowledge is lost with the port's reset.

12.4 Added registers
--------------------

The table unit adds the registers below. All are scan flops on ``clk``
in the core chains. ``merge_wait``, ``merge_slot`` and ``merge_done``
are cleared by the core reset synchronizer's output. ``port_merge`` and
``merge_keep`` are loaded through clock gates before they are used, so
they have no reset. Table writes are gated by the core
reset and by ``scan_mode`` as in the block, so leaving scan or a reset
writes no row whatever the chains loaded.

.. table:: Registers added by the wide-table unit

   =============== ===== ===================================================
   Register        Bits  Function
   =============== ===== ===================================================
   ``port_merge``  1     the issued access is a commit of a paired table
   ``merge_wait``  1     the row has been read and waits for its write slot
   ``merge_slot``  1     write slot
   ``merge_done``  1     the access completes
   ``merge_keep``  64    the partner table's half of the row
   =============== ===== ===================================================
