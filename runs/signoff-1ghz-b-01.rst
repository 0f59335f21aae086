===================================================================
signoff-1ghz-b-01: the grade's stepping B, sticky run without drift
===================================================================

``signoff run signoff/efu_1ghz_b.toml --record`` at commit cd8862b, on
eco-b-1ghz-01's layout, took 33 minutes and ended::

   PASS  frozen       7 of 7 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 224 s
   FAIL  bench        15 of 16 items passed, 225 s
           fail run/test=sticky,seed=12,reg_phase_ps=3541: BENCH FAIL at 1595.520 ns: bench fault: no reg_clk edge for sweep group 0, after: sweep pass in group 0, request sampled -1 ps after a clk edge
   ERROR coverage     1 of 2 items passed, 186 s
   ERROR mutants      0 of 1 items passed, 576 s
   FAIL  gatesim      22 of 24 items passed, 617 s
   PASS  rtl          7 of 7 items passed, 1908 s
   PASS  faults       1 of 1 items passed, 232 s
   SIGNOFF FAIL efu_1ghz_b (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

Every other check passed, slack, frozen, DRC, LVS and IR drop included,
with a setup slack of +43.0 ps in the functional mode at SS and a hold
slack of +7.4 ps. The four failures are one run of stepping B's bench.
Its sticky run sweeps a STATUS access across an out-of-range result,
and takes each request from a ``reg_clk`` edge whose sample lies at
least 50 ps from a ``clk`` edge. At 900 MHz the two clocks drift against
each other by 1 ps every two cycles, so such an edge is always near. At
the grade's 1.0 ns, ``reg_clk``'s 5.0 ns is exactly five ``clk``
periods, so the phase never moves. With ``+reg_phase_ps=3541`` every
sample falls 41 ps after a ``clk`` edge and no edge qualifies. The same
run on stepping B's RTL with ``+period_ns=1.0`` gives the same fault in
the simulator alone.

The bench now lets ``reg_clk`` slip once by half a ``clk`` period when a
sweep pass finds no request clear of the margin, and a sweep step does
the same when a slow drift has brought its own samples near an edge
(eco/tb.patch, commit 9124141). The change was reviewed at the grade's
clock, and the review's cases are B2 to B5 in doc/design_review.rst.
The sticky run then passes on stepping B's RTL at 1.0 ns with one slip,
at 1.001, 0.999, 1.002 and 0.998 ns with two to ten, and at 1.111 ns with
none, where its log is the same, byte for byte, as release 1.0's bench
gives. At 1.0 ns it passes for seeds 1 to 16 at ``+reg_phase_ps`` 3541
and 3041, each with out-of-range results during 4 of its 6 core resets.
The layout is unchanged, so signoff-1ghz-b-02 repeats the whole run on
it with the new bench.
