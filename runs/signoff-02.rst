==========================================
signoff-02: whole sign-off of the hand-off
==========================================

``signoff run signoff/efu.toml --record`` was run on the layout of
route-04, with the failing items of signoff-01 listed in
``signoff/pending``. It took 28.5 minutes and ended::

   OPEN  crossings    1 of 3 items passed, 112 s
   OPEN  drc          3 of 5 items passed, 647 s
   OPEN  ir           0 of 2 items passed, 720 s
   PASS  rtl          7 of 7 items passed, 1701 s
   SIGNOFF OPEN efu (not signed off): 25 passed; open: crossings, ir, drc

The open items carry the same figures as in signoff-01: 117 markers of
M6.W.2 and 12 of V7.M7.EN.1, a drop of 3.91% on VDD and 3.83% on VSS, and
841 unlisted crossings. Every other check passed, or had nothing to judge
(antenna, frozen, rebuilt, levels, faults). The figures below were
recorded in ``runs/signoff.csv``.

.. table:: Recorded figures

   ===================== ==============
   Figure                Value
   ===================== ==============
   setup_slack_ns        0.034723
   hold_slack_ns         0.01339
   cell_area_um2         6,614.5
   core_area_um2         24,472
   wire_length_um        398,960
   power_mw              41.54
   timed_endpoints       24,145
   ===================== ==============

The block is not signed off until the grid passes drc and the drop limit
and the register port's crossings are listed.
