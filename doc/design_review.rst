===================================
Tamarack-EFU Design Review Record
===================================

1. Scope
========

The plan of the block was reviewed against its requirements before design
work started, by working concrete cases through it. A second reading of the
plan added the cases D1 to D3, and the cases F1 to F5 were found while the
specification was written and the layout was signed off. Each fault below
was shown with a failing case and the plan was corrected. Cases M1 to M3
are mutants that the mutants check of the sign-off command left alive,
and case M4 a mutant of the two-unit build that no test of CI ran. None
of them needed a change to the design. Cases B1 to B5 are limits of
stepping B's testbench. Cases B2 to B5 were found when stepping B's bench
was reviewed at the core clock of the 1.0 GHz grade. Cases C1 to C7 were
found when the floorplan of the compact derivative (floorplan
description, section 11) was reviewed against the specification before
its layout, and cases V1 to V9 when the plan of the derivative's
stepping C (specification, section 9.2, and interface description,
sections 4.2, 4.7 and 6) was reviewed against the requirements, the
specification and the interface description before its layout. Cases
T1 to T7 were found when the plan of the wide-table derivative
(specification, section 12, interface description, sections 4.4 and 6,
and floorplan description, section 12) was reviewed against the
requirements before its layout, and section 3 lists the cases of that
review that showed no fault. Cases W1 to W8 were found when the wide-table
derivative's table unit (specification, section 12, and interface
description, sections 4.1 to 4.7, 6 and 7) was read against the stepping B
and C patches before their layouts. W5 to W8 are listed below and W1 to
W4, which showed no fault, in section 3. These case numbers are not the
floorplan arrangements W1 to W3 of the floorplan description, section 12.
The last column names the test or run that covers the
case. The runs are those of the top-level testbench (tb/efu_tb.sv, named
by their ``+test`` plusarg), the numeric error sweep (model/sweep.py), the
project's own checks (Makefile targets) and the checks of the sign-off
command.

2. Findings
===========

The findings are listed below with their severity.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - log(8.0) returned 0.0, because reconstruction added only −ln(rcp) and never E·ln2.
     - Reduction passes E to reconstruction in the side-band, and reconstruction adds E·ln2 as a third term.
     - ``special`` run (log at 2^k for k = −1074, −1, 3, 1023 and log(e)), ``log`` run, error sweep
   * - R2
     - serious
     - sin(2.0) returned 0.416 and cos(1.0) 0.841, because the polynomial set followed the function code alone.
     - The set follows func[0] XOR k[0], and the sign follows the function, k[1:0] and the sign of r.
     - ``special`` run (±1 to ±5 and next to kπ/2 for k = 0 to 3), ``sin`` and ``cos`` runs, error sweep
   * - R3
     - serious
     - A transfer could complete at the edge where a reset takes effect, and a stale acknowledge could leave the register port during reset.
     - ``op_ready`` and ``reg_ack`` are cut by the reset state, and the read holding register has no reset. The functional constraints bound each cut from the reset pin to the output pin.
     - ``core_reset`` and ``reg_reset`` runs (reset between edges at several phases, access right after release), ``make reset-outputs`` on every stepping's hand-off views at SS, TT and FF
   * - R4
     - serious
     - log(1 + 2^−40) was 2^20 ulp out, because a fixed-point t loses relative accuracy near log(1) and sin(0).
     - Separate coefficient and constant indexes, per-binade sets near log(1) and sin(0), 2^−b applied through the exponent. The sweep needed 82 log and 72 sine sets, 244 of 256 coefficient entries.
     - ``special`` run (log(1 ± 2^−k), sin(2^−k) for k = 8 to 52, cos(π/2 + δ)), error sweep with entry counts
   * - R5
     - serious
     - low(A), core reset, high(A) committed a word with a reset low half, and low(A), high(B) wrote A's low half into B.
     - The staging register holds table, entry and a valid bit, cleared by any other access and by either reset. An unmatched high half is dropped and sets a sticky error bit.
     - ``tables`` run (the four sequences, each with a read-back, a STATUS read and an element in that segment)
   * - R6
     - minor
     - Throughput measured from the first capture gave 4.023 cycles per result against a limit of 4.0.
     - Cycles per result are measured from the first to the last result of a saturated window of N ≥ 1,000 results.
     - ``workload`` run (3.000 cycles per result, also with one STATUS read in the window)
   * - R7
     - minor
     - Leaving scan with a 1 shifted into a write enable wrote one word per macro.
     - Macro write enables are also gated by the core reset, taken after the synchronizer's last register.
     - ``scan_exit`` run, on the RTL and in the sign-off gate simulation of the final netlist
   * - R8
     - minor
     - sin(qNaN) set ``res_oor``.
     - The compare is qualified by exponent ≠ 2047 outside the tie-cell wrapper.
     - ``special`` run (±Inf, qNaN, sNaN, ±0, subnormals)
   * - R9
     - minor
     - The spare group named a MUX2, which ASAP7 lacks.
     - An AO22x1 and a third inverter stand in for the MUX2.
     - floorplan check (masters of each group)
   * - R10
     - minor
     - A 14 um spare pitch gave under 2% of cell area.
     - The pitch follows the area share (11.9 um for 2.5% in place-02).
     - floorplan check (2.60% of cell area, farthest cell 11.1 um from a group)
   * - D1
     - serious
     - With greedy admission and free product slots, ``op_valid`` rising 7 cycles after an element locked the unit at one result per 7 cycles.
     - Admission only in one phase of a modulo-P counter, with the products placed to fill the slots of each period.
     - ``exp`` run (``op_valid`` raised 1 to 7 cycles after a lone element, captures and results exactly 3 cycles apart), ``workload`` run
   * - D2
     - serious
     - A core reset dropped ``reg_ack`` asynchronously inside the setup window of the register master's flops.
     - The core reset state is synchronized into ``reg_clk`` before it gates ``reg_ack``.
     - ``core_reset`` run (``reg_ack`` changes only at ``reg_clk`` edges), crossings check
   * - D3
     - serious
     - An asynchronous reset edge inside a macro's setup window could cut a table write and leave a mix of old and new bits.
     - The write registers reset synchronously, and the write enable takes the core reset from the synchronizer's last register, without the scan bypass.
     - reset-path check (``make reset-paths``: no path from a reset pin to a macro pin but through a register)
   * - F1
     - minor
     - A register-port table access that holds off one admission costs a period of throughput.
     - Table accesses use phase-1 cycles, in which no element reads a macro.
     - ``workload`` run (one STATUS read in the window), ``tables`` run
   * - F2
     - minor
     - The macro's read data is undefined in a cycle after its enable was low.
     - Read data is captured only after an enabled read.
     - ``tables`` run, four-state reset check
   * - F3
     - minor
     - The macro model ORs a write into the old word.
     - Every write is a whole word, committed from the staging register.
     - ``tables`` run (read-back after overwrite)
   * - F4
     - minor
     - The plan's latency budget of 27 counted the capture stage as a cycle.
     - The latency is counted in edges, L = 23 with three units.
     - every run (``FIGURE latency_cycles``)
   * - F5
     - minor
     - The scan-bypass multiplexer of the reset synchronizers, built by synthesis with a consensus term, left a structural path from the raw reset pin into the register port's logic.
     - The bypass is built on fixed cells (an inverter and two AO22).
     - crossings check of the whole sign-off, reset-path check
   * - M1
     - none
     - Bit 16 of the level-3 flags of the trailing-zero count (``u_recon.u_norm.u_trailing.g_level[3].nonzero[16]``) stuck at 1 survived every testbench run. It makes the count 127 where magnitude bits 0 to 127 are zero, which turns a tie up only for a magnitude of 2^128 or more at an exponent offset of −1077 to −1086.
     - None. A magnitude that large needs p with 62 or 59 fraction bits, and reduction sends those with an offset of −1073 or more (sine of 2^-1074), so the mutant is equivalent over every reachable input.
     - ``make mutant-survivor`` (tests/unit/recon_mutant): the mutant is proved equal to reconstruction at the ports of ``efu_recon`` for every side-band word whose offset is −1076 or more wherever p has 62 or 59 fraction bits, and ``efu_reduce`` is proved to send no other word (21 s in all). Without that bound, with the bit stuck at 0, or with the bound at −1072, the proofs fail as they must.
   * - M2
     - minor
     - The register-port reset inverted at the scan bypass of its synchronizer (``u_reg_reset_sync.u_sync_select``, pin A2) survived every testbench run, because no run accessed the register port in ``scan_mode``, where that input alone sets the port's reset.
     - None in the design. The scan_exit run reads ``STATUS`` in ``scan_mode`` with ``reg_rst_n`` high, which must be acknowledged, and with it low, which must not.
     - scan_exit run; the mutants check of signoff-05's configuration catches it since commit 601ccae
   * - M3
     - none
     - In the wide-table derivative, ``~merge_issue`` inverted in the next state of ``u_tables.merge_wait`` survived every testbench run of signoff-wide-01's mutants check. With three units (P = 3) the pending flag then stays set for the phase-1 cycle after the write slot is issued, in which no access can be issued, and clears in the next one.
     - None. The mutant changes no output with P = 3. With P = 4 the flag clears before the write slot is issued, the write never happens and the commit is issued again without end.
     - hand-made mutant ``merge_wait_held`` (tests/mutants/wide), killed by the unit test's period-4 run
   * - M4
     - minor
     - With two units (``NUM_MULTIPLIERS`` = 2, P = 4), a fault in the two-unit branches, such as the load of ``t4_hold`` at edge 14 in ``u_array`` removed, leaves level 3 without t4, and every result at the ports is unknown in simulation. The block is built with three units, so the sign-off command's mutants check draws no mutant from those branches, and its bench, which cannot set a parameter of the design, never builds them.
     - None in the design. A patch of the top-level testbench (tests/two) builds the block with two units and expects latency 26 and one operand every 4 cycles. CI runs every run of the patched copy, and the array unit test at both periods.
     - ``make bench-two``, ``make unit-array``; hand-made mutant ``t4_hold_not_loaded`` (tests/mutants/two, ``make mutants-two``)
   * - B1
     - minor
     - In stepping B, a result and a write that clears ``OOR_STICKY`` never fall in one core cycle, because results leave in one phase of the three-cycle count and register accesses are served in another, so the bench cannot show that a set wins over a clear.
     - None. The rule is stated in the interface for completeness, and the bench checks that the outcome changes once as a result moves past a clearing write.
     - sticky run of stepping B's bench; the RTL's priority reaches the layout through the equivalence checks
   * - B2
     - minor
     - At the 1.0 GHz grade, ``reg_clk``'s 5.0 ns is exactly five ``clk`` periods, so the bench's ``reg_clk`` never drifts against ``clk``. With ``+reg_phase_ps=3541`` every request of the sticky run's sweep is sampled 41 ps after a ``clk`` edge, inside the sweep's 50 ps margin, and the run stopped with "bench fault: no reg_clk edge for sweep group 0".
     - A sweep pass whose requests would all be sampled within the margin first lets ``reg_clk`` slip once by half a ``clk`` period, as an asynchronous clock may. At 1.111 ns the slip never happens.
     - sticky run at 1.0 ns in the bench, gatesim, coverage and mutants checks of the grade's stepping B sign-off; at 1.111 ns its log is the same, byte for byte, as the bench of release 1.0 gives
   * - B3
     - minor
     - With a slow drift (``clk`` at 1.001, 0.999, 1.002 or 0.998 ns), the samples crossed the margin within a pass, after the pass had chosen its phase, and the sticky run failed with "no reg_clk edge for sweep group 0".
     - Each sweep step lets ``reg_clk`` slip in the same way when none of its four request edges is clear of the margin.
     - sticky run, seed 12, at those four periods on stepping B's RTL; its logs at 1.0 ns and 1.111 ns are unchanged by the step's slip
   * - B4
     - minor
     - At a 1.25 ns ``clk`` (``+reg_phase_ps=3166``, seed 7), the slip left the sticky run's later core resets at a cycle alignment where every ``rst_n`` fall came just after a result edge, so no out-of-range result left during any of them and the run failed with "bench fault: no out-of-range result left while rst_n was low".
     - None. 1.25 ns is no grade of the block, and the bench reports the lost case instead of passing without it. At 1.0 ns, out-of-range results left during 4 of the 6 core resets in each of the 32 runs tried (seeds 1 to 16 at two phases).
     - the bench's own fault check in the core-reset part of the sticky run; sticky run at 1.0 ns
   * - B5
     - minor
     - With ``clk`` slower than about 1.55 ns (2.0 and 2.5 ns were run), the sweep's lead of 8 ``reg_clk`` cycles gives fewer than the 29 ``clk`` cycles that its earliest result needs, and the sticky run fails with "bench fault: sweep capture edge already passed", in release 1.0's bench too.
     - None. No grade of the block runs ``clk`` slower than 1.111 ns.
     - the bench's own fault check in the sweep step
   * - C1
     - serious
     - The plan of the compact derivative sized its outline for 60% and a die of at most 21,700 um2, but the specification held only the block's 50% and named neither the derivative nor its limits, so the floorplan check at 50% within 2 points would fail on a start utilization of 59.9%.
     - The specification's section 11 states the derivative, its 60% start and its die limit, and names the limits file that both steppings' sign-off configurations include. The floorplan check takes the derivative's aim from its settings.
     - ``signoff run signoff/efu_compact.toml`` (die area goal), floorplan check on the derivative's placed layout (utilization 60% within 2 points)
   * - C2
     - minor
     - The die is 26 um2 inside the limit. A core of 465 rows would give 21,719 um2 with a start utilization of 59.8%, which the floorplan check alone would pass.
     - None in the check. The die area is the sign-off command's goal on the derivative's DEF, and the project writes no copy of that check. The outline is derived in the floorplan description, section 11.2.
     - ``signoff run signoff/efu_compact.toml`` and its ``--early`` run in CI on the placed DEF
   * - C3
     - minor
     - The region table counted the 2 um keep-outs as room for cells: the channels hold 1,320 um2 of rows, not 1,760, and all regions 13,360 um2, not 13,980.
     - The table gives the regions net of the keep-outs.
     - placement records of the derivative (placed cell area over the free area)
   * - C4
     - minor
     - Release 1.0's rows (P1) were said to leave no open region, but the north row ends 22.4 um from the east edge and leaves 896 um2 beside the band, so the array would be at about 63% there, not 75%. No rule chose among the arrangements.
     - The plan gives P1's region, and fixes the rule before the runs: no overflow at global route, then the best setup slack there, then fewer hold buffers within 5 ps.
     - placement and global-route records of P1, P2 and P3
   * - C5
     - minor
     - The south-east region of P2 touches only c6's pins, whose data waits in a hold register, while the c0/c1 and c4/c5 channels, which feed the first multiply stage directly, both lie at x = 88.9 to 98.9 um, so two multiply-add units compete for one column of the band.
     - The plan calls the region relief for density only, and adds P3, whose south row puts the c4/c5 channel between the two north channels.
     - placement and global-route records of P2 and P3, with the worst paths from the read capture registers
   * - C6
     - minor
     - The band of the block was quoted as 47.7 um, which matches neither its height between the rows (53.1 um) nor inside the keep-outs (49.1 um), and section 3.1 gave its top as 91.9 um against 95.3 um from the macro table.
     - Both sections now give the heights from the macro table.
     - floorplan check (macro rows and keep-outs)
   * - C7
     - minor
     - The plan took the block's drop as 0.52%, against 0.48% in section 5, and gave the estimate for the derivative as a result.
     - The plan quotes 0.48% and gives about 0.6% as an estimate until the sign-off run measures it.
     - IR check of ``signoff run signoff/efu_compact.toml``
   * - V1
     - serious
     - The plan built the ``CONTROL`` select from the ``STATUS`` select's terms "but the one with address bit 0". In a tree whose bit-0 gate also takes other address bits, dropping that gate drops those bits too, so 0x0003, 0x2001 or 0x8001 would alias ``CONTROL``, and taking bit 0 "from its register's QN output" named a pin, not a polarity.
     - The select is defined by its function, true at 0x0001 alone. The script takes the other inputs of every AND gate on the path from the tree's root to bit 0, stops if a gate on that path is not an AND, and takes bit 0 in the polarity that the tree uses there. In the derivative the path holds an AND3 and an AND5 with six other inputs.
     - equivalence of C's final netlist with C's RTL (``make GRADE=compact equivalence-c``); oor run, the check that every address one bit away from 0x0001, and 0x0002, neither writes nor reads ``OOR_HIGH``; mutants control_at_0003 and control_bit0, bit1, bit13 and bit15_ignored (``make GRADE=compact mutants-c``)
   * - V2
     - serious
     - The next-state gates leave ``reset_n`` out of the write term, which would differ from the equation in a cycle with ``reset_n`` low and a completed write.
     - None in the gates. The completed access is ANDed with ``reset_n`` in the handshake, so it is low in every cycle in which ``reset_n`` is low; the specification now says so.
     - equivalence of C's final netlist with C's RTL; core_reset run, the checks that a core reset clears ``OOR_HIGH``; mutant core_reset_ignored
   * - V3
     - serious
     - The gate table uses two AO22, and the requirements' spare group holds a MUX2 and no AO22.
     - None. ASAP7 has no MUX2, so each group holds an AO22 and a third inverter in its place (case R9). The specification now says so beside the table.
     - floorplan check (spare groups) on C's final DEF
   * - V4
     - minor
     - With ``reg_rst_n`` falling shortly before the core leaves reset, the core can still carry out a pending ``CONTROL`` write, so "reads 0 after both releases" does not hold, and no time bounded a write cut by the port reset.
     - Interface section 6.3 gives the overlap after which the access is dropped and ``CONTROL`` reads 0, and section 6.2 the time after which a cut write has taken effect if at all.
     - reg_reset run, the check that both resets leave ``OOR_HIGH`` 0 with or without a write in flight; the short overlap, where either outcome is allowed, is not run
   * - V5
     - minor
     - After a scan load, chain 8 can hold a pending request that the core carries out after a core reset alone, so leaving scan with only ``rst_n`` low could write ``CONTROL`` or a table.
     - Interface section 7 now holds ``reg_rst_n`` low with ``rst_n``, and ``scan_en`` low, until two ``reg_clk`` edges after ``scan_mode`` falls. This applies to every stepping.
     - scan_exit run, the check that leaving scan through a core reset leaves ``OOR_HIGH`` 0. No run loads a pending ``CONTROL`` write through chain 8, since the chains exist only in the stitched netlist; listed as open
   * - V6
     - minor
     - "After a core reset it behaves exactly as stepping B" fails for a write of 1 to 0x0001, the ``OOR_STICKY`` row and section 4.6 named stepping B alone, and the specification counted two steppings of the derivative.
     - The interface now says "until a 1 is written to ``CONTROL`` bit 0" and names stepping C in those places, and the specification names the three configurations. C's bench moves B's unmapped-address check off 0x0001.
     - tables run on C's sources
   * - V7
     - minor
     - The plan asked only for a flop on a ``clk`` leaf, and a leaf behind a clock gate would miss the boot write and the reset.
     - The change traces the flop's clock to the ``clk`` port through buffers and inverters and stops at anything else. ``spare_113_flop`` is reached through four buffers.
     - stepping C's layout log (runs/eco-c-compact-01.rst); the trace stopped on a register behind a clock gate in a trial session
   * - V8
     - minor
     - The read term is correct only if the read holding register loads only on a completed read and the tables' zero for an unmapped address comes before it.
     - None in the gates. Both hold in the RTL and the netlist, and the specification now states them.
     - equivalence of C's final netlist with C's RTL; every run's check that ``reg_rdata`` repeats the last read word while a write is acknowledged; mutant readback_ungated
   * - V9
     - minor
     - The requirements put the compare on the operand port's path, while the plan times the flop's path over a full cycle, and the plan gave no slack for the compare's stage and no timing after the route.
     - The specification states that the compare lies in the stage from edge 0 to edge 1. The change times, after its route, the operand's path into the registers that the compare feeds, the flop's path through the compare and the port's path into the capture registers, in B and in C.
     - ``make GRADE=compact stepping-c-paths`` (runs/eco-c-compact-01-paths.rst); sign-off of stepping C
   * - T1
     - serious
     - A register-port reset during a commit of the wide-table derivative was read as clearing the whole staging register, so a write slot issued after it would write the high half with a cleared low half, a word neither old nor new.
     - None in the RTL: a reset of either domain clears only the staging register's valid bit, in the block as in the derivative, and no low-half write can be issued before the commit completes. The specification (sections 7.2 and 12.3) now says so, and the interface (section 6.2) that a cut write leaves either the old or the new word with the partner half unchanged.
     - unit test ``make unit-tables-wide``, group "port reset across a commit" (133 cases, 24 between the read and the write, both periods); mutant ``reset_keeps_merge``
   * - T2
     - minor
     - A core reset that falls in the cycle before the write slot's edge does not cancel the write, because the macro write enable is gated by the registered reset, while the plan said that any core reset between the read and the write cancels it.
     - The specification (section 12.3) and the interface (section 6.1) now give the edge: a reset seen at the edge that issues the write slot cancels it, and a later one lets the new word through. In both cases the partner half is kept and the access is repeated, dropped and flagged.
     - unit test, group "core reset across a commit" (44 cases over every edge of the commit); mutant ``write_ignores_core_reset``
   * - T3
     - minor
     - In W1 c6 stood flush with the north edge, 44 um above the band, so its read data pins were not next to the band as the plan said, and its capture registers could not sit under it.
     - The macros of a row now line up with the tallest on the band's side (``EFU_ROW_LEVEL``), as in W1b and W3. The judgement at global route chose W1b.
     - runs/wide-01.rst (W1 against W1b); floorplan check ``macro_rows``
   * - T4
     - minor
     - W1's row ended 3.68 um inside the east core edge, a strip too narrow for a spare group, and the plan's rule for moving a grid point off a macro could send it across the core edge.
     - W1b's row ends at the east core edge. The spare script keeps every group inside the core, which the floorplan description (section 12.4) now states.
     - floorplan check ``spare_reach`` and ``spare_groups`` on every arrangement (runs/wide-01.rst)
   * - T5
     - minor
     - The rule between arrangements cited the compact derivative's rule "without overflow", which none of its arrangements had met, gave no outcome if none qualified, and judged by the whole block's slack, which the arrangements hardly change.
     - The compact derivative's section 11.5 states the rule as applied (no edge short of tracks), the derivative's adds a fallback, and the slack at the macros is reported beside it. The rule itself was kept as fixed before the runs. The runs showed the whole-block slack moving by up to 10.7 ps between two netlists of one arrangement.
     - ``make GRADE=wide pnr-macro-paths``; runs/wide-01.rst
   * - T6
     - minor
     - The orientation rule "R0 or MY only" rests on pins on one vertical edge, which a mirror about the horizontal axis keeps, so W2 was compared with its read data pins turned away from the band.
     - The macro rows take MX and R180, with the origin set so that the flipped pins lie on tracks, and W3 (the south row mirrored) was added. The specification (section 6) now states the block's choice without the wrong reason.
     - W3 in runs/wide-01.rst; floorplan check ``macro_rows`` (MX or R180)
   * - T7
     - minor
     - Figures of the plan: an overlap of 42.8 um (42.72), channels of 88 um (86), the region under c6 (590 um2), the regions' total (13,353 um2) and the band's length against the compact's, and "three slot flags" for the four one-bit registers listed.
     - Corrected in the floorplan description (sections 12.2 and 12.3) and the specification (section 12.4).
     - None needed
   * - W5
     - minor
     - In the wide-table derivative a table commit completes only after its write slot, so its ``reg_ack`` rose five ``reg_clk`` edges after the edge that sampled ``reg_req``, and six when it followed straight on the last access, against the three or four, and up to seven, that the interface gave.
     - The interface (section 4.1) and the integration notes (sections 8 and 15.2) now give the derivative's bound: a commit adds at most one ``reg_clk`` cycle, so four or five cycles, and up to eight straight on.
     - ``make unit-wide-steppings``, group W5 (acknowledge latency by access kind, idle and straight on, against those bounds)
   * - W6
     - minor
     - The interface (section 3.3), the specification (sections 9.2 and 12.1) and the integration notes (section 15.4) said that stepping C is built only for the compact derivative and that the wide-table derivative has stepping A's function, and section 9.2 gave the compact derivative's decode of six gates where the wide-table derivative's plan takes five.
     - The documents now name the wide-table derivative's steppings B and C and give each derivative's gates from its own change log.
     - equivalence of the final netlists of B and C with their RTL (``make GRADE=wide grade-own-checks-b grade-own-checks-c``)
   * - W7
     - minor
     - The interface (sections 4.6 and 4.7) took the serving core cycle of a ``STATUS`` or ``CONTROL`` access to be the phase-1 cycle that issues it, and so placed the clear of ``OOR_STICKY`` and the write of ``OOR_HIGH`` one ``clk`` edge early. The block and every derivative behave alike, and no outcome at the ports changes, because results and captures never fall in the two cycles between.
     - The interface now defines the serving cycle as the cycle in which the core completes the access, the cycle after the one that issues it, so the edges given stand.
     - ``make unit-wide-steppings``, group W7 (edges of the clear and of the write against the issuing cycle)
   * - W8
     - minor
     - No test ran the wide-table unit with the register port of stepping B or C: the unit test and the mutant runs of B and C use stepping A's register port, and the benches of B and C never put a commit straight before a ``CONTROL`` write or a sticky clear, nor cut a commit by a reset with the new bits set.
     - A testbench of the whole derivative on the patched sources of B and of C (tests/unit/wide_steppings) runs the cases W1 to W5 and W7.
     - ``make unit-wide-steppings`` on B's and C's sources

3. Cases without a fault
========================

The review of the wide-table derivative worked the cases below through
the documents and found no fault in them. Each is covered as listed.

.. list-table:: Cases of the wide-table review without a fault
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Covered by
   * - A c0 commit then a c1 commit to the same entry, and the reverse
     - unit test, group "pairs, both halves and orders" (28 commits, every pair); mutants ``partner_own_half``, ``partner_wrong_pair``, ``committed_halves_swapped``
   * - A commit while an element reads the same row, at each phase
     - unit test, group "commits against element reads" (same-row reads before, between and after the slots, at both periods); mutants ``partner_captured_early``, ``partner_captured_late``, ``write_in_read_slot``
   * - A staged low half followed by an access to the partner table
     - unit test, group "staged half, then partner table" (40 dropped high halves); mutant ``stage_match_pair_level``
   * - c6 and the constant pair
     - unit test, groups "load of every table" and "pairs"; mutants ``c6_through_merge``, ``constant_write_address``, ``pair_mask_constants``
   * - Scan mode and shift through the new registers
     - unit test, group "scan_mode blocks the write"; scan shift check on the derivative's final netlist (``make GRADE=wide wide-own-checks``); mutant ``write_ungated_scan``
   * - An uninitialised partner half at boot in four-state simulation
     - unit test, group "boot, partner half unknown"; four-state reset check on the derivative's RTL and final netlist
   * - The 390 ps operand and result interiors
     - floorplan check ``port_registers``; sign-off slack on the derivative (signoff-wide-01)
   * - IR drop under a 3.0 mW macro
     - sign-off ir check with the locked macro powers (signoff-wide-01)
   * - The spares' 20 um rule beside the tall macros
     - floorplan check ``spare_reach`` (runs/wide-01.rst)

The cases below, of the reading of the wide-table unit against the
stepping B and C patches, showed no fault. Each was also run on the
patched RTL of stepping C.

.. list-table:: Cases of the wide-table steppings without a fault
   :header-rows: 1
   :widths: 6 30 40 24

   * - Id
     - Case
     - Why it cannot fail
     - Covered by
   * - W1
     - A table commit, whose read and write take two phase-1 slots, straight before or after a ``CONTROL`` write or a sticky clear on the register port
     - Every term of the steppings (the clear, the ``CONTROL`` write and the read holding register) takes the core's completion of the access, which a commit raises only after its write slot. An access to 0x0000 or 0x0001 is never a commit, and the next request is taken only once the core's acknowledge of the last one has risen and fallen.
     - ``make unit-wide-steppings``, group W1
   * - W2
     - ``STATUS`` at 0x0000 and ``CONTROL`` at 0x0001 against the table decode of the 256x128 rows
     - The table decode takes every address bit and covers 0x2000 to 0x31FF alone, so an address outside it gives no table, a read word of exactly 0 (which stepping C's read gate ORs ``CONTROL`` into) and no staging or macro write. ``CONTROL`` is a full 16-bit compare.
     - ``make unit-wide-steppings``, group W2; C's bench, check of the addresses next to 0x0001
   * - W3
     - A core reset or a register-port reset between the read and the write of a commit, with ``OOR_STICKY`` and ``OOR_HIGH`` set
     - The outcomes are those of the interface, sections 6.1 and 6.2: a core reset cancels the write or lets it through by the edge given there, keeps the partner half and clears both bits, and a port reset lets the issued commit finish and keeps both bits.
     - ``make unit-wide-steppings``, group W3; unit test groups "core reset across a commit" and "port reset across a commit"
   * - W4
     - Leaving scan with a scan-loaded pending commit and both new bits set
     - The macro write enable takes the core reset synchronizer's last stage, which has no scan bypass and is low before ``scan_mode`` falls (interface, section 7), and the first edge with ``scan_en`` low resets the commit's flags and both bits.
     - ``make unit-wide-steppings``, group W4 (registers forced, since the RTL has no scan chains); the chains themselves are open as in V5
