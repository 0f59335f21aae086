============================================================================
signoff-compact-01: the derivative's stepping A, faults without its settings
============================================================================

``signoff run signoff/efu_compact.toml --record`` at commit 5b59abe, on
compact-02's layout, took 31 minutes and ended::

   PASS  slack        45 of 45 items passed, 160 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  ir           2 of 2 items passed, 643 s
   PASS  rtl          7 of 7 items passed, 1781 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       7 of 9 items passed, 36 s
           error floorplan_macro_r90: the command fails without the fault: make: *** [tools/pnr.mk:312: layout-check] Error 1
           error floorplan_pin_east: the command fails without the fault: make: *** [tools/pnr.mk:312: layout-check] Error 1
   SIGNOFF FAIL efu_compact (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the layout passed: setup +39.5 ps in the functional mode
at SS, hold +8.6 ps at FF, a die of 21,674 um2 against the goal of
21,700 um2, DRC and LVS, and a static drop of 0.556%. The two errors are
planted faults of the floorplan check. Their commands ran ``make
layout-check`` without ``GRADE=compact``, so the clean copy was held to
the block's rows, zone and 50% aim, and failed before any fault was
planted::

   FAIL  macro_rows   ... off plan: 9 {table 6 at 117.62 2.16 MY} ...
   FAIL  pin_edges    ... off their edge: 7 {reg_rdata[0] on M5 at 51.12 129.36} ...
   FAIL  utilization  59.9% at the start ..., aim 50% +- 2

The four layout-check commands of ``signoff/efu_compact.toml`` now name
``GRADE=compact`` (commit 7ba9b2a), so the check reads the derivative's
settings as ``make GRADE=compact grade-own-checks`` does. The whole run
was repeated as signoff-compact-02.
