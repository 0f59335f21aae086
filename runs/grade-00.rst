=================================================
grade-00: route-07 timed at 1.0 ns, unchanged
=================================================

The 1.0 GHz grade starts from a measure. The final layout of route-07
(stepping A of release 1.0, DEF digest be571597) was timed by the
sign-off command at the grade's limits, with the functional SDC read at
a core period of 1000 ps and nothing else changed::

   signoff run signoff/efu_1ghz.toml --only timing -D layout=build/final

Timing was the only group that failed::

   FAIL  slack        44 of 45 items passed, 133 s
         fail setup/func/SS: -0.067977 ns (at least 0), u_reduce.stage2_rcp[6]$_DFF_P_/QN to
         u_reduce.stage3_t[55]$_DFF_P_/D; 209 of 11951 endpoints miss, by 6.288 ns in all

Slack by endpoint class, printed by ``scripts/report_closure.py
--slacks-only`` from that run, is given below. The classes are those of
runs/closure-a.rst. Hold is unchanged, since the fast corner does not
depend on the period.

.. table:: Slack by endpoint class, route-07 at 1.0 ns (ps)

   ============================= ============= ========== =========== ============
   Class                         Setup SS func Failing    Hold FF     Hold FF
                                                          func        shift
   ============================= ============= ========== =========== ============
   Operand capture and reduction −68.0         154        +21.3       +21.3
   Scheduler selects and array   −32.2         13         +20.5       +20.5
   Table read capture            +256.3        0          +23.8       +23.8
   Reconstruction                −28.4         42         +21.0       +21.0
   Result port                   +46.5         0          +51.1       +51.1
   Register port                 +186.6        0          +11.7       +11.7
   Scan shift                    +433.2        0          +11.3       +11.3
   Reset synchronizers           +799.5        0          +15.8       +15.8
   ============================= ============= ========== =========== ============

The worst path of each failing class was read before anything changed.
Each ends in a chain of full adders (FAx1) of a carry-save tree or a
final adder, which take 50 to 137 ps a stage at SS in RVT.

- Reduction, −68.0 ps: ``stage2_rcp[6]`` to ``stage3_t[55]``, the
  reciprocal-times-mantissa product of the log reduction. A select that
  drives 48 loads through one repeater, four FAx1 stages and nine
  AND-OR levels of the final adder, 984 ps of data path against 916 ps.
  Most of its cells are already LVT or SLVT, and its launch clock comes
  33 ps after its capture clock.
- Array, −32.2 ps: ``t_hold[48]`` to ``u_mul2.cut_q[46]``, the partial
  product tree of a multiplier. A select buffer with a fan-out of 22,
  then five FAx1 cells in RVT, which take 605 ps of the 926 ps path.
- Reconstruction, −28.4 ps: ``u_side.side_q[19]`` to ``row_sum_1[125]``.
  A side-band bit that fans out to 170 loads through four repeaters (370
  ps), then three FAx1 cells in RVT.

The operand and result ports, whose budget inside the block shrinks from
391 to 280 ps, pass: their registers sit within 15 um of the pins, and
the result port keeps +46.5 ps.

The netlist was synthesized for 1111 ps, and its estimate met that period
with 1 ps to spare, so its cones were sized and given thresholds for the
900 MHz clock. Two thirds of the placed cells are RVT (27,721 of 41,294
at placement, taps out, against 10,659 LVT and 2,914 SLVT). The first
fix is therefore to synthesize at the grade's own period, which lets
synthesis pick LVT for the failing cones, and then let repair carry the
rest with its threshold swaps (grade-01).
