===================================
Tamarack-EFU Design Review Record
===================================

1. Scope
========

The plan of the block was reviewed against its requirements before design
work started, by working concrete cases through it. A second reading of the
plan added the cases D1 to D3, and the cases F1 to F4 were found while the
specification was written. Each fault below was shown with a failing case
and the plan was corrected. The last column names the test or run that
covers the case. The runs are those of the top-level testbench (tb/efu_tb.sv,
named by their ``+test`` plusarg), the numeric error sweep (model/sweep.py)
and the project's own checks under scripts/.

2. Findings
===========

The findings are listed below with their severity.

.. table:: Review findings

   ==== ======== ============================================== ============================================== ==========================================
   Id   Severity Failing case                                   Fix                                            Covered by
   ==== ======== ============================================== ============================================== ==========================================
   R1   serious  log(8.0) returned 0.0, because reconstruction  reduction passes E to reconstruction in the    ``special`` run (log at 2^k for k = −1074,
                 added only −ln(rcp) and never E·ln2            side-band and reconstruction adds E·ln2 as a   −1, 3, 1023 and log(e)); ``log`` run; sweep
   R2   serious  sin(2.0) returned 0.416 and cos(1.0) 0.841,    the polynomial set follows func[0] XOR k[0],   ``special`` run (±1 to ±5 and next to
                 because the set followed the function code     the sign follows the function, k[1:0] and the  kπ/2 for k = 0 to 3); ``sin``, ``cos``
                 alone                                          sign of r                                      runs; sweep
   R3   serious  a transfer could complete at the edge where a  ``op_ready`` and ``reg_ack`` are cut by the    ``core_reset`` and ``reg_reset`` runs
                 reset takes effect, and a stale acknowledge    reset state, and the read holding register     (reset between edges at several phases)
                 could leave the register port during reset     has no reset
   R4   serious  log(1 + 2^−40) was 2^20 ulp out, because a     separate coefficient and constant indexes,     ``special`` run (log(1 ± 2^−k), sin(2^−k)
                 fixed-point t loses relative accuracy near     per-binade coefficient sets near log(1) and    for k = 8 to 52, cos(π/2 + δ)); sweep
                 log(1) and sin(0)                              sin(0), 2^−e applied through the exponent;     entry counts per index
                                                                the sweep needed 82 log and 72 sine sets,
                                                                244 of 256 coefficient entries in all
   R5   serious  low(A), core reset, high(A) committed a word   staging register holds table, entry and a      ``tables`` run (the four sequences, each
                 with a reset low half, and low(A), high(B)     valid bit, cleared by any other access and     with a read-back, a STATUS read and an
                 wrote A's low half into B                      either reset; unmatched high halves are        element in that segment)
                                                                dropped and set a sticky error bit
   R6   minor    throughput measured from the first capture     cycles per result measured from the first to   ``workload`` run
                 gave 4.023 cycles per result against a limit   the last result of a saturated window of
                 of 4.0                                         N ≥ 1,000 results
   R7   minor    leaving scan with a 1 shifted into a write     macro write enables also gated by the core     ``scan_exit`` run
                 enable wrote one word per macro                reset
   R8   minor    sin(qNaN) set ``res_oor``                      the compare is qualified by exponent ≠ 2047    ``special`` run (±Inf, qNaN, sNaN, ±0,
                                                                outside the tie-cell wrapper                   subnormals)
   R9   minor    the spare group named a MUX2, which ASAP7      an AO22x1 and a third inverter stand in for    floorplan check (masters of each group)
                 lacks                                          the MUX2
   R10  minor    a 14 um spare pitch gave under 2% of cell      the pitch follows the area share, about 12 um  floorplan check (spare share and largest
                 area                                           for 2.5%                                       distance to a group)
   D1   serious  with greedy admission and free product slots,  admission only in one phase of a modulo-4      ``workload`` run; ``exp`` run (``op_valid``
                 ``op_valid`` rising 7 cycles after an element  counter, with products placed to fill the      raised at every offset after an element)
                 locked the unit at one result per 7 cycles     eight slots of each period exactly
   D2   serious  a core reset dropped ``reg_ack`` asynchronously the core reset state is synchronized into     ``core_reset`` run (``reg_ack`` changes only
                 inside the setup window of the register        ``reg_clk`` before it gates ``reg_ack``        at ``reg_clk`` edges)
                 master's flops
   D3   serious  an asynchronous reset edge inside a macro's    the write strobe, address and data registers   reset path check (no path from ``rst_n``
                 setup window could cut a table write and leave and the write-enable gate use a core reset     to a macro pin except through registers)
                 a mix of old and new bits                      whose both edges fall on ``clk`` edges
   F1   minor    a register-port table access that holds off    table accesses use phase-1 cycles, in which    ``workload`` run (one STATUS read in the
                 one admission costs 4 cycles of throughput     no element reads a macro                       window); ``tables`` run
   F2   minor    the macro's read data is undefined in a cycle  read data is captured only after an enabled    ``tables`` run; four-state simulation
                 after its enable was low                       read
   F3   minor    the macro model ORs a write into the old word  every write is a whole word, committed from    ``tables`` run (read-back after
                                                                the staging register                           overwrite)
   F4   minor    the plan's latency budget of 27 counted the    the latency is counted in edges, L = 26        every run (``FIGURE latency_cycles``)
                 capture stage as a cycle
   ==== ======== ============================================== ============================================== ==========================================
