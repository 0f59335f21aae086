===========================================
place-02: placement of the three-unit block
===========================================

The netlist of synth-02 was placed on a core of 178.4 x 137.2 um (3,304
sites by 508 rows), derived from its area for 50% starting utilization
at 1.3:1 (doc/floorplan.rst section 2), at commit c42bf4d.

.. table:: place-02 at the slow corner, ideal clocks

   ============================ ===================
   Figure                       Value
   ============================ ===================
   Standard cells               40,990
   Standard-cell area           6,317 um2
   Utilization at start         50.1%
   SLVT share                   5.4%
   Setup WNS, TNS               −27.0 ps, −540 ps
   Hold WNS, TNS (fast)         −7.6 ps, −57 ps
   Spare groups                 126, 2.60% of cell area, farthest cell 11.1 um
   Chains                       704, 703 x 7 on clk, 88 on reg_clk
   ============================ ===================

The worst paths end in the exp quotient and the sin/cos remainder of the
reduction::

   u_reduce.stage2_exp_quotient[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1048.64 1075.69  -27.05 (VIOLATED)
   u_reduce.stage2_exp_quotient[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1055.12 1081.00  -25.88 (VIOLATED)
   u_reduce.stage3_remainder[126]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1053.70 1074.57  -20.88 (VIOLATED)

The first starts at an SDFHx1 with 135 ps of clock-to-output and runs
through the 35 by 31 constant product of k and its rounding, 26 cells in
one stage. The miss is 2.4% of the period, inside the 5% that the trial
allows, so the RTL was left as it is. Moving the rounding of k into the
next stage is the fix if the miss grows after the clock tree.

The checks of this layout passed: the floorplan check (10 of 10), the
placed-design check (7 of 7: macros, legality, supply pins, both supply
grids, SDC read, no unconstrained endpoint), ``signoff run --early`` on
the placed DEF (lock, placement, sdc, constrained and exceptions; verdict
SIGNOFF PARTIAL) and the equivalence of the placed netlist, with scan
swapped and chains stitched, to the RTL (EQUIVALENT, exit 0). Static IR
drop, the clock tree and routing were not run.

The placed-design check first failed on this flow: 2,586 supply pins of
the cells added after global placement (spares, scan output gates and
the scan-enable tree) were on no net. The placement hook now ends with
``global_connect``.
