==========================================
place-01: first placement, two units
==========================================

The first full netlist (two multiply-add units, 31,973 cells) was taken
through floorplan, power grid, scan swap, global placement with spares and
chain stitching, and detailed placement, on a core of 171.4 x 131.8 um
derived for 50% starting utilization at 1.3:1 (doc/floorplan.rst).

.. table:: place-01 at the slow corner, ideal clocks

   ============================ ===================
   Figure                       Value
   ============================ ===================
   Standard cells               34,836
   Standard-cell area           5,384 um2
   Utilization at start         50.1%
   SLVT share                   5.3%
   Setup WNS, TNS               −4.9 ps, −5.0 ps
   Hold WNS, TNS (fast)         −2.4 ps, −3.6 ps
   ============================ ===================

The two failing endpoints were ``u_reduce.stage2_exp_quotient[8]`` and
``u_reduce.stage3_t[51]``, both starting at an SDFHx1 scan flop with 133 ps
of clock-to-output. The hold misses were the write data of the constant
high macro. The floorplan check passed all ten items.

With 34,836 placed cells the two-unit block was far from the planned
50,000, which confirmed the decision of synth-01 to build three units.
This layout is superseded by place-02.
