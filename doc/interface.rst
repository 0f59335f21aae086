=================================
Tamarack-EFU Interface
=================================

1. Overview
===========

The block ``efu`` has an operand port and a result port on the core clock
``clk`` (900 MHz), a register port on ``reg_clk`` (200 MHz, asynchronous to
``clk``) and a scan port. Each clock domain has its own active-low reset. This
document gives everything that is seen at the ports and registers. The
numeric results and table formats are defined in the numeric description
(doc/numerics.rst).

2. Ports
========

The ports are listed below. Every input is timed against the clock in the
last column.

.. table:: Ports

   =============== ===== ===== ======== =========== =====================================================
   Port            Dir   Width Edge     Clock       Function
   =============== ===== ===== ======== =========== =====================================================
   ``clk``         in    1     west                 core clock, 1.111 ns
   ``rst_n``       in    1     west     async       core reset, active low
   ``op_valid``    in    1     west     ``clk``     operand offered
   ``op_ready``    out   1     west     ``clk``     operand taken when both are high at an edge
   ``op_data``     in    64    west     ``clk``     binary64 operand
   ``op_func``     in    3     west     ``clk``     function code
   ``op_tag``      in    8     west     ``clk``     tag, returned with the result
   ``res_valid``   out   1     west     ``clk``     result present for one cycle
   ``res_data``    out   64    west     ``clk``     binary64 result
   ``res_flags``   out   5     west     ``clk``     invalid, divide-by-zero, overflow, underflow, inexact
   ``res_tag``     out   8     west     ``clk``     tag of the operand
   ``res_oor``     out   1     west     ``clk``     sin or cos operand out of range
   ``reg_clk``     in    1     north                register clock, 5 ns
   ``reg_rst_n``   in    1     north    async       register-port reset, active low
   ``reg_req``     in    1     north    ``reg_clk`` request
   ``reg_we``      in    1     north    ``reg_clk`` write when high, read when low
   ``reg_addr``    in    16    north    ``reg_clk`` word address
   ``reg_wdata``   in    32    north    ``reg_clk`` write data
   ``reg_ack``     out   1     north    ``reg_clk`` acknowledge
   ``reg_rdata``   out   32    north    ``reg_clk`` read data, valid while ``reg_ack`` is high
   ``scan_en``     in    1     south    static      scan shift enable
   ``scan_mode``   in    1     south    static      scan test mode
   ``scan_in``     in    9     south    see 7       chain inputs
   ``scan_out``    out   9     south    see 7       chain outputs, 0 unless ``scan_mode`` is high
   =============== ===== ===== ======== =========== =====================================================

``res_flags`` bit 4 is invalid, bit 3 divide-by-zero, bit 2 overflow, bit 1
underflow and bit 0 inexact.

3. Operand and result ports
===========================

3.1 Transfers
-------------

An operand is captured at a ``clk`` edge at which ``op_valid`` and
``op_ready`` are both high. ``op_ready`` comes from a register, so it never
depends on ``op_valid`` in the same cycle. It is high for one cycle in every
three, in a fixed phase of the unit's own cycle count, and low in the other
two. The sender may hold ``op_valid`` high, or raise it at any time. The
unit therefore takes at most one operand every 3 cycles (300 Mresults/s).

The result of an operand captured at edge 0 is presented after edge 23:
``res_valid`` is high in the cycle that follows edge 23, with ``res_data``,
``res_flags``, ``res_tag`` and ``res_oor``. The latency L = 23 is the same for
every function code and operand. Results leave in the order in which their
operands were captured. There is no backpressure. In cycles in which
``res_valid`` is low, the other result outputs hold their last value.

3.2 Function codes
------------------

The function codes are listed below.

.. table:: Function codes

   ====== ======== =================================================
   Code   Function Result
   ====== ======== =================================================
   0      exp      e^x
   1      log      natural logarithm
   2      sin      sine, argument in radians
   3      cos      cosine, argument in radians
   4 to 7 reserved default quiet NaN 0x7FF8000000000000, invalid set
   ====== ======== =================================================

Every finite result is within 1 ulp of the exact value and is the
round-to-nearest-even rounding of the unit's own approximation. Special
operands, exceptions and flags are listed in the numeric description.

3.3 Out-of-range operands
-------------------------

``res_oor`` is high for a sin or cos operand that is finite and whose
magnitude is at or above the threshold. The compare uses the biased
exponent only. The threshold differs between the steppings, as given below.

.. table:: Out-of-range threshold

   ======== ================ ===========================
   Stepping Threshold        Biased exponent at or above
   ======== ================ ===========================
   A        2^20             1043
   B        2^17             1040
   C        2^17 or 2^20     1040 when ``OOR_HIGH`` is 0,
                             1043 when it is 1 (section 4.7)
   ======== ================ ===========================

Such a result is replaced by microcode. ``res_data`` then holds the operand
unchanged and ``res_flags`` is 0. The result is formed through coefficient
entry 217 and constant entry 236, so it is the operand only while those
entries hold the words of the table image. Infinities and NaNs never set
``res_oor``. In steppings B and C every result that leaves with ``res_oor``
high also sets ``OOR_STICKY`` (section 4.6).

Stepping C is built for the compact and the wide-table derivatives. After
a core reset, and until a 1 is written to ``CONTROL`` bit 0, it behaves
exactly as stepping B, cycle by cycle and bit by bit.

4. Register port
================

4.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` valid. They must stay stable while ``reg_req`` is high.
2. The unit carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge that raises ``reg_ack`` until the edge
   that lowers it.
3. The master lowers ``reg_req``.
4. The unit lowers ``reg_ack`` at the first ``reg_clk`` edge that samples
   ``reg_req`` low. A new request may be raised in the cycle after
   ``reg_ack`` is seen low. ``reg_rdata`` is 0 while ``reg_ack`` is low.
   While ``reg_ack`` is high for a write, ``reg_rdata`` repeats the word
   returned by the last read that the core carried out.

The request crosses into the core through a two-stage synchronizer, the
access waits for the next phase-1 core cycle, and the acknowledge crosses
back through a two-stage synchronizer. ``reg_ack`` rises three or four
``reg_clk`` cycles after the edge that samples ``reg_req`` high, depending
on the phase of the two clocks, or up to seven when the request is
raised within two cycles after ``reg_ack`` is seen low, because a new
request waits until the core's acknowledge of the last one has returned
low. In the
wide-table derivative a table commit completes only after its write slot
(section 4.4), one element period after the access is issued, which
adds at most one ``reg_clk`` cycle: ``reg_ack`` of a commit rises four or
five cycles after the sampling edge, and up to eight when it is raised
within two cycles after ``reg_ack`` is seen low. Table
accesses never hold off an operand.

4.2 Register map
----------------

Addresses are 16-bit word addresses. The map is given below. Unmapped
addresses read 0 and ignore writes.

.. table:: Register map

   ================= ======================= ====== ==================================================
   Address           Name                    Access Contents
   ================= ======================= ====== ==================================================
   0x0000            ``STATUS``              R/W1C  status bits, table below
   0x0001            ``CONTROL``             R/W    stepping C: control bits, table below; steppings A
                                                    and B: unmapped
   0x2000 + 0x200·n  table n, entry e, half  R/W    ``0x2000 + 0x200·n + 2·e + h`` for table n = 0 to
   + 2·e + h                                        8, entry e = 0 to 255 and half h (0 low, 1 high)
   ================= ======================= ====== ==================================================

The tables are numbered as below. Every table has 256 entries.

.. table:: Tables

   ===== ================== ======= ====== ============================================
   Table Contents           Macro   Bits   Addresses
   ===== ================== ======= ====== ============================================
   0     c0                 256x64  64     0x2000 to 0x21FF
   1     c1                 256x64  64     0x2200 to 0x23FF
   2     c2                 256x64  64     0x2400 to 0x25FF
   3     c3                 256x64  64     0x2600 to 0x27FF
   4     c4                 256x64  64     0x2800 to 0x29FF
   5     c5                 256x64  64     0x2A00 to 0x2BFF
   6     c6                 256x32  32     0x2C00 to 0x2DFF
   7     constant, high     256x64  64     0x2E00 to 0x2FFF
   8     constant, low      256x64  64     0x3000 to 0x31FF
   ===== ================== ======= ====== ============================================

The ``STATUS`` bits are listed below. Bits not listed read 0.

.. table:: STATUS register

   ===== ================ ====== ==========================================================
   Bit   Name             Access Meaning
   ===== ================ ====== ==========================================================
   0     ``STAGE_ERROR``  W1C    a high-half write without a matching staged low half was
                                 dropped
   1     ``OOR_STICKY``   W1C    steppings B and C: a result has left with ``res_oor``
                                 high (section 4.6); stepping A: reads 0 and ignores
                                 writes
   2     ``STAGED``       R      a low half is staged and waits for its high half
   ===== ================ ====== ==========================================================

Writing 1 to a W1C bit clears it. Writing 0 leaves it. If a bit is set by
the hardware in the same core cycle in which a write clears it, it stays set.

The ``CONTROL`` bits of stepping C are listed below. Bits 31 to 1 read 0
and ignore writes. ``CONTROL`` is selected at address 0x0001 alone, so every
other address outside the tables (0x0002 to 0x1FFF and 0x3200 to 0xFFFF,
0x0003 and 0x8001 included) stays unmapped, and 0x2001 stays the high half
of table 0, entry 0. ``CONTROL`` is a register of its own and not a ``STATUS`` bit, so
the write-one-to-clear writes of ``STATUS`` never change it.

.. table:: CONTROL register (stepping C)

   ===== ============== ====== ========== ===========================================================
   Bit   Name           Access ``rst_n``  Meaning
   ===== ============== ====== ========== ===========================================================
   0     ``OOR_HIGH``   R/W    0          out-of-range threshold of sin and cos: 0 selects 2^17
                                          (biased exponent 1040), 1 selects 2^20 (1043)
   ===== ============== ====== ========== ===========================================================

The core reset ``rst_n`` clears the bit, and the register-port reset
keeps it (section 6).

4.3 Table writes and reads
--------------------------

A 64-bit table word is written as two register writes. The write of the low
half (h = 0) is staged: the staging register takes the data, the table and
the entry, and is marked valid. The write of the high half (h = 1) to the
same table and entry commits both halves to the macro in one write and
clears the staging register. Every other access, a read of any address
included, clears the staging register's valid bit. A read of ``STATUS``
returns ``STAGED`` as it stood before that read. A high-half write
that finds no valid staged low half of the same table and entry is dropped,
writes nothing and sets ``STAGE_ERROR``.

Table 6 (c6) holds 32-bit words. A write of its low half writes the word at
once and clears the staging register's valid bit. Its high half reads 0 and ignores writes without setting
``STAGE_ERROR``, and an access to it clears the staging register like any
other.

A table read of half h returns bits 32h+31 to 32h of the stored word.
An access to ``STATUS`` or ``CONTROL`` clears the staging register's valid
bit like any other access that is not a staged low-half write.

4.4 Order against elements in flight
------------------------------------

The macros are read by elements at fixed offsets from capture and by the
register port in phase-1 cycles, so no element and no register access ever
meet on a macro port. Their order is defined as follows:

- An element captured at a ``clk`` edge at or after the ``reg_clk`` edge
  that raises ``reg_ack`` of the committing write uses the new word.
- An element captured before ``reg_req`` of the committing write rose uses
  the old word if its last table read (edge 17) precedes the commit, and
  otherwise the new one. Because the two clocks are asynchronous this order
  is free, and an element in flight during a write may see old coefficients
  with new constants. Tables are written while no elements are in flight.
- A read returns the word as it stood at the phase-1 cycle that served it.

In the wide-table derivative (specification, section 12) two tables share
each 128-bit row, and a commit writes its own half by reading the row in
one phase-1 cycle and writing it back in the next one, one element
period (three ``clk`` cycles) later. The row changes only at the write, so the rules above hold
with the write's cycle as the commit:

- An element that reads the row between the read and the write uses the
  old row, both halves, and the partner table's half is the same before
  and after the write.
- An element whose table read follows the write uses the new word, and an
  element captured at a ``clk`` edge at or after the ``reg_clk`` edge that
  raises ``reg_ack`` of the commit uses it too.
- A commit never changes the partner table's half, whatever the order of
  commits to the two tables of a pair. A read of either half returns the
  row as it stood at the phase-1 cycle that served it.

4.5 Access cut by a reset
-------------------------

The outcome of a register access cut by a reset of either domain is given
in section 6.

4.6 Out-of-range sticky bit (steppings B and C)
-----------------------------------------------

``OOR_STICKY`` is a core-side register bit. In the rules below, edge n is
the ``clk`` edge that presents a result, and the core cycle that serves a
register access is the cycle in which the core completes it. For
``STATUS`` and ``CONTROL`` that is the cycle after the phase-1 cycle that
issues the access, and it ends at the edge that starts the acknowledge
back. The master cannot see which core cycle that
is, only that it lies between the ``reg_clk`` edge that samples ``reg_req``
high and the edge that raises ``reg_ack``.

.. table:: Events that meet on OOR_STICKY

   ============================================ ==========================================================
   Case                                         Outcome
   ============================================ ==========================================================
   result with ``res_valid`` and ``res_oor``    the bit is set at edge n + 1
   high at edge n
   result with ``res_oor`` high and             never sets the bit; ``res_oor`` keeps the value of the last
   ``res_valid`` low                            result between results
   write of ``STATUS`` with bit 1 set, served   the bit is cleared at the edge that ends that cycle
   in the core cycle from edge m to m + 1
   that write and a result at edge m            the bit stays set: a set wins over a clear in the same
                                                cycle, so a result at edge m or later is never lost, and
                                                one at edge m - 1 or earlier is cleared
   write of ``STATUS`` with bit 1 clear         the bit is unchanged
   read of ``STATUS`` served in the core cycle  returns the bit as it stands in that cycle, which counts
   from edge k to k + 1                         results up to edge k - 1; a result at edge k is seen by
                                                the next read
   core reset (``rst_n``) alone                 the bit is cleared at the second ``clk`` edge after
                                                ``rst_n`` falls and stays clear during reset; results that
                                                leave after the first edge do not set it
   register-port reset (``reg_rst_n``) alone    the bit is kept, and results go on setting it
   first access after a core reset ends         a read returns 0 unless a result with ``res_oor`` has left
                                                since the release
   first access after a register-port reset     a read returns the kept bit, with any results that left
   ends                                         during the port reset
   ============================================ ==========================================================

Results leave in one fixed phase of the unit's three-cycle count and
register accesses are served in another, so a result never meets a
clearing write or a read in the same core cycle. Those two rows are given
for completeness. The testbench cannot reach them and checks instead that
the outcome changes exactly once as a result moves past a read or a
clearing write.

The bit's reset is taken from the core reset synchronizer, because the
spare flop that holds it has no reset pin. Like every other core register
it is in a core scan chain.

4.7 Out-of-range threshold select (stepping C)
----------------------------------------------

``OOR_HIGH`` is a core-side register bit, clocked by ``clk`` without a clock
gate. The library writes ``CONTROL``
once at boot, after the tables are loaded and before the first sin or cos
operand, and again after every core reset, because a core reset clears it.
The compare reads the bit in the cycle after an operand is captured, so the
threshold is fixed for each operand at its capture and every operand keeps
its outcome while it is in flight. The rules below use the core cycle that
serves a register access, as in section 4.6.

.. table:: Operands against a write of CONTROL

   ================================================= ===========================================================
   Case                                              Outcome
   ================================================= ===========================================================
   write of ``CONTROL`` served in the core cycle     the bit takes write data bit 0 at edge m + 1
   from edge m to m + 1
   operand captured at edge m + 1 or later           compared against the new threshold
   operand captured at edge m or earlier             compared against the old threshold
   operand captured at a ``clk`` edge at or after    compared against the new threshold
   the ``reg_clk`` edge that raises ``reg_ack`` of
   the write
   operand captured at a ``clk`` edge before the     compared against the old threshold
   ``reg_clk`` edge that samples ``reg_req`` of the
   write high
   operand captured between those two edges          either threshold, because the master cannot see the
                                                     serving cycle
   read of ``CONTROL``                               returns the bit as it stands in the serving cycle
   write of ``CONTROL``                              while ``reg_ack`` is high, ``reg_rdata`` repeats the word of
                                                     the last read, as for any write (section 4.1)
   write of ``STATUS``, any data                     ``OOR_HIGH`` is unchanged
   write of ``CONTROL``, any data                    ``STATUS`` is unchanged, but ``STAGED`` is cleared as by
                                                     any access
   ================================================= ===========================================================

A result's ``res_oor`` and ``OOR_STICKY`` follow the threshold that its
operand was compared against. ``OOR_HIGH`` is in a core scan chain, and the
core reset that must end scan (section 7) clears it.

5. Clocks
=========

``clk`` runs at 900 MHz in the functional mode and at 100 MHz in scan shift.
``reg_clk`` runs at 200 MHz in the functional mode and at 100 MHz in scan
shift. The two are asynchronous. Only the register-port handshake crosses
between them.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a reset
synchronizer on ``clk``. The register port keeps running.

.. table:: Effect of rst_n alone

   =========================== ======================================================================
   Item                        Effect
   =========================== ======================================================================
   ``op_ready``                falls at the pin at most 391 ps after ``rst_n`` falls at the pin
                               (280 ps in the 1.0 GHz grade), which with the port's output delay
                               of 720 ps is one ``clk`` period, and stays low until after
                               release; an operand offered at a ``clk`` edge less than one period
                               after ``rst_n`` fell may be captured and is then discarded without
                               a result, like an element in flight
   elements in flight          discarded; results of elements captured before ``rst_n`` fell may
                               still leave in the two cycles after it falls, and none after that
   ``res_valid``               low from the second ``clk`` edge after ``rst_n`` falls until the
                               first new result
   ``res_data``, ``res_tag``,  hold their last value
   ``res_flags``, ``res_oor``
   staging register            cleared
   ``STATUS``                  bits cleared (``OOR_STICKY`` in steppings B and C too)
   ``CONTROL``                 stepping C: ``OOR_HIGH`` cleared at the second ``clk`` edge after
                               ``rst_n`` falls, so operands captured after the release are compared
                               against 2^17 until ``CONTROL`` is written again; a write of
                               ``CONTROL`` that the core completed before the reset is lost, and one
                               that it had not completed is carried out after the release
   table contents              kept
   register access in flight   if the core had completed it, ``reg_ack`` rises once the core has
                               left reset and a read returns the word; otherwise the core carries
                               out the access after it leaves reset (a write that had already
                               reached the macro is carried out again); either way ``reg_ack``
                               rises at most five ``reg_clk`` cycles after the core has left reset
                               (the fifth ``clk`` edge after ``rst_n`` rises)
   ``reg_ack``                 low from two ``reg_clk`` cycles and one ``clk`` cycle after each fall
                               of ``rst_n`` until the fifth ``clk`` edge after the rise that follows
                               it, even when ``rst_n`` falls again before that edge; before such a
                               window begins it may still rise for an access that the core completed
                               before that fall, with its read word; never rises for an access that
                               the core did not complete; changes only on ``reg_clk`` edges
   release                     ``op_ready`` is first high in the cycle that follows the fifth
                               ``clk`` edge after ``rst_n`` rises; an operand offered then is
                               captured and computed normally
   =========================== ======================================================================

A write of a high half that is cut by a core reset can have reached the
macro. It is then carried out again after the reset and, because the
staging register was cleared, is dropped and sets ``STAGE_ERROR``. Software
that sees a core reset during table loading reloads the tables.

In the wide-table derivative a commit whose read has been carried out is
written one element period (three ``clk`` cycles) later. A core reset before that write
cancels it, and the row keeps both old halves. A core reset in the last
cycle before the write lets it through, and the row holds the new word.
In both cases the partner table's half is unchanged, and the access is
carried out again after the release and dropped in the same way
(specification, section 12.3).

6.2 Register-port reset
-----------------------

``reg_rst_n`` is asserted asynchronously and released through a reset
synchronizer on ``reg_clk``. The core keeps computing, and operands and
results are not affected.

.. table:: Effect of reg_rst_n alone

   =========================== ======================================================================
   Item                        Effect
   =========================== ======================================================================
   ``reg_ack``                 falls at the pin at most 2,750 ps after ``reg_rst_n`` falls at the
                               pin, which with the port's output delay of 2,250 ps is one
                               ``reg_clk`` period, and stays low until after release; a master
                               that samples it less than one period after ``reg_rst_n`` fell may
                               still see it high, for an access that the reset abandons
   ``reg_rdata``               0 during reset; falls within the same bound as ``reg_ack``
   register access in flight   abandoned; a write may or may not have reached the tables, and a
                               table word then holds either its old or its new value, the
                               partner half in the wide-table derivative unchanged; a table
                               write that is carried out has taken effect one ``reg_clk`` cycle
                               and three ``clk`` cycles after ``reg_rst_n`` falls, and one element
                               period later in the wide-table derivative, whose issued commit a
                               port reset does not cancel (specification, section 12.3)
   staging register            cleared within one ``reg_clk`` cycle and three ``clk`` cycles after
                               ``reg_rst_n`` falls, a low-half write in flight included, so
                               ``STAGED`` reads 0 after the reset
   ``STATUS``                  kept (``OOR_STICKY`` in steppings B and C too)
   ``CONTROL``                 stepping C: kept, and operands go on using it; a write of
                               ``CONTROL`` acknowledged before the reset has been carried out; one
                               in flight may or may not be carried out, and if it is,
                               it takes effect no later than one ``reg_clk`` cycle and three
                               ``clk`` cycles after ``reg_rst_n`` falls, so operands captured
                               before then may use either threshold
   release                     a request raised in the first ``reg_clk`` cycle after release is
                               carried out normally; the port takes no request until it has seen
                               the crossed acknowledge low, so ``reg_ack`` of the first request
                               after release rises at the eighth or ninth ``reg_clk`` edge, edge 1
                               being the first that samples ``reg_rst_n`` high
   =========================== ======================================================================

6.3 Both resets
---------------

When the two resets overlap, the core side follows section 6.1 and the port
side section 6.2. When ``reg_rst_n`` falls at least one ``reg_clk`` cycle and
three ``clk`` cycles before the core leaves reset (the fifth ``clk`` edge
after ``rst_n`` rises), the port reset has dropped the request by then, so
an access in flight is not carried out after the releases. In stepping C
``CONTROL`` then reads 0 after both releases, since any write that the core
completed before the core reset is cleared by it. With a shorter overlap
the access in flight may still be carried out when the core leaves reset,
as in section 6.2.

7. Scan
=======

Scan is full, with nine chains that never mix clocks. Chains 0 to 7 are on
``clk`` and chain 8 on ``reg_clk``. In the shift mode ``scan_en`` and
``scan_mode`` are both 1 and both clocks run at 100 MHz. In ``scan_mode``
the reset synchronizers are bypassed, table writes are blocked and the
scan outputs are enabled. In the functional mode ``scan_en`` and
``scan_mode`` are 0 and ``scan_out`` is 0. ASAP7 scan flops have an inverting
output, so a chain may invert the pattern between its input and output.

To leave scan without writing the tables, ``rst_n`` is held low for at least
one ``clk`` edge before ``scan_mode`` falls and for four edges after it.
The chains also load the register port's request, address and data
registers, which can hold a request that the core would carry out once it
leaves reset. To drop it, ``reg_rst_n`` is held low with ``rst_n``, and
``scan_en`` is low, until two ``reg_clk`` edges have passed after
``scan_mode`` falls. In stepping C this also leaves ``OOR_HIGH`` at 0.

8. Timing at the ports
======================

Every input is driven by a BUFx4 cell and every output drives 5 fF. The
external budgets are given below.

.. table:: External delays

   ===================== ======= ============ =============
   Ports                 Mode    Input delay  Output delay
   ===================== ======= ============ =============
   ``op_*``, ``res_*``   func    720 ps       720 ps
   ``reg_*``             func    2250 ps      2250 ps
   every port            shift   3000 ps      3000 ps
   ===================== ======= ============ =============
