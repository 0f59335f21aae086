===================================================
release-1.3: both steppings of the 1.0 GHz grade
===================================================

Release 1.3 adds the grade's stepping B, a metal-only change of
grade-04b's routed database (eco-b-1ghz-01), to the grade's stepping A
of release 1.2. Release 1.0's steppings are unchanged. Each run below
cloned a commit into an empty folder, with an empty build folder, and
ran ``make signoff-1ghz`` at four threads for the layout. One whole
sign-off run was active at a time.

1. Runs
=======

The first run, of commit abebda0, took 72 minutes and exited 2. Both
layouts, every own check and both hand-off view sets passed, and the
grade's stepping A passed its release run. Stepping B's release run
passed 29 checks and failed one release bar::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for efu_1ghz_b: run once with --record, and commit it
   SIGNOFF FAIL efu_1ghz_b (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, levels

signoff-1ghz-b-02 had written those rows, but they were committed after
abebda0 (commit 7bac7bb). That clone also had no lock folder beside it,
so the lock check of both release runs was not applicable. Its layouts,
views and figures are those of the second run.

The second run, of commit 38a3b2e, which holds the recorded rows, with
the lock folder beside the clone, took 80 minutes and exited 0. Its
layouts, own checks and views are those of the first run, file for file.

2. The grade's stepping A
=========================

The layout is grade-04b's, bit for bit: the final DEF (487ca201...) and
GDS (7188a734...) are those of release 1.2, and all 13 hand-off views
have the SHA-256 that release-1.2 lists, with the manifest naming the
new checkout. The release run's verdict lines, without those of the
checks that do not apply, follow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  macros       11 of 11 items passed, 73 s
   PASS  crossings    8 of 8 items passed, 116 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        45 of 45 items passed, 182 s
   PASS  corners      11 of 11 items passed, 183 s
   PASS  bench        14 of 14 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  exceptions   3 of 3 items passed, 479 s
   PASS  constrained  19 of 19 items passed, 479 s
   PASS  clocks       16 of 16 items passed, 480 s
   PASS  sdc          21 of 21 items passed, 480 s
   PASS  drc          3 of 3 items passed, 675 s
   PASS  gatesim      20 of 20 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  power        4 of 4 items passed, 722 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  rtl          7 of 7 items passed, 1752 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 22 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

3. The grade's stepping B
=========================

Stepping B was built from that database as eco-b-1ghz-01 built it: the
same plan, the same 11 spares and the same final DEF (5f8ba4bc...) and
GDS (0ad5f9b5...). The own checks of both steppings passed: ``RESET
PATHS PASS`` for both netlists, the floorplan check on grade A's placed
layout and on stepping B's final layout (10 passed each, 7 groups with
connected spares in B), the target check on both final layouts (SLVT
5.75% by count, 3.70% by area, 1.301:1), ``SCAN SHIFT PASS`` and
``XPROP PASS`` on both final netlists, ``EQUIVALENT (exit 0)`` for each
final netlist against its own RTL, ``PASS xor_below_m1: 31 layers below
M1 equal``, section 2 of doc/spares.rst equal to the layouts, and the
slack table at the points of the change equal, byte for byte, to
runs/eco-b-1ghz-01-paths.rst. The release run's verdict lines follow in
the same way::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  macros       11 of 11 items passed, 101 s
   PASS  crossings    8 of 8 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        45 of 45 items passed, 147 s
   PASS  corners      11 of 11 items passed, 161 s
   PASS  frozen       7 of 7 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  design       14 of 14 items passed, 192 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 266 s
   PASS  routing      6 of 6 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 406 s
   PASS  constrained  19 of 19 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 406 s
   PASS  sdc          21 of 21 items passed, 406 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 643 s
   PASS  mutants      2 of 2 items passed, 648 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  rtl          7 of 7 items passed, 1687 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 202 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_1ghz_b: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared the release run's figures with those that
signoff-1ghz-b-02 wrote to runs/signoff.csv. The hand-off read-back
passed in 11 sessions for each stepping. Stepping B's views, as its
manifest (stepping B of the 1.0 GHz grade) lists them, are below.

.. table:: Hand-off views of the 1.0 GHz grade's stepping B, release 1.3

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              61337510   0ad5f9b524a48e35e7a1ebcb5701519a7b6b7e8cab4d2f8ed4d36ffea5bb690c
   efu.lef              42888      8fe92bd3f0458efa087382dbe736b3428d64eda259c3278e0298c7ff56d0d82d
   efu.v                8793296    b561f0c5f2b8ac769b078e6167150af96009adbaf184149c0afca9e5b329bfca
   efu_ff.lib           708565     f061cae08ea988ba9e7c2cdb14c7254b794c3bb2fe75c2a78205f5d8044e11c3
   efu_ff.spef          50188955   5e307acc64521915fe816f5946fd048efc7f2da8fc4556fca6029b3725d41e6e
   efu_func.sdc         104674     548cc7cfcef67c6b89ad10f3f29bd99f4eb8138a25df4482b54d71ec4db6bd23
   efu_shift.sdc        105042     254a71ab5fef72f9e11285248e445091cfcac846af1e4652d54b6e31d9fde113
   efu_shift_ff.lib     844151     ee258a1fabf025c66e276f1b893212c877c0e9685671e7305f0b0e14ee6dd00e
   efu_shift_ss.lib     809609     c78dcbe6d49a5382a94cbadd1ec6a7f3dd688ce0e468339c221a8bfe317c9a34
   efu_ss.lib           676538     c73f7f527aa4fceef0444cc4a38dc0d3b42e7ce54e1dabdbe4781e23d693c72f
   efu_ss.spef          50188953   2172d3b163ee94133d587a82258052b5e7e012ced276dda76f73ba219c5e4e47
   efu_tt.lib           697961     daf8599f6e5b573f2cda8a5f6993a0a2d2d8da62390870c51c24d393a1443e77
   efu_tt.spef          50188949   2bda20c7fd5ad1143198fca1a0b758314adb98d7213de0c07581c5eccc43116a
   ==================== ========== ================================================================

The abstract is again stepping A's file (8fe92bd3...). The two SDC
files differ from stepping A's only in their title line, which names the
stepping. The netlist, SPEF and timing models differ from stepping A's
by the connections of the change and the nets routed again.

4. Release 1.0 and release 1.2
==============================

Files that ``make signoff`` of release 1.0 reads were changed for this
release: the Makefile, tools/pnr.mk, flow/stepping_b.tcl (now with
flow/stepping_b_common.tcl and flow/stepping_b_plan.tcl),
scripts/relocate_design.py, scripts/spares_report.py with
doc/spares.rst, scripts/check_floorplan.tcl,
scripts/check_reset_paths.tcl and eco/tb.patch. A clean checkout of
commit cd8862b, which holds the changes to the layout scripts, and one
of commit 38a3b2e, which holds all of them, were each built with ``make
layouts`` and ``make handoff`` (17 minutes each). Both gave stepping A's final DEF (be571597...) and
stepping B's (544dc675...) of route-07 and eco-b-01, the same 11 spares
and pins, and all 26 views of both steppings with the SHA-256 that
release-1.0 and release-1.1 list. Only the manifests, which name the
checkout, differ. ``make spares-list`` found section 1 of the new
doc/spares.rst equal to release 1.0's layouts. The bench change lets
``reg_clk`` slip only where no request of a sweep is clear of the
``clk`` edges, which never happens at 900 MHz, and its sticky run at
1.111 ns gives the same log, byte for byte, as before. Stepping B's
bench of release 1.0 passed in CI (``signoff run signoff/efu_b.toml
--only lock,design,bench``, 16 of 16).

Release 1.2 is the grade's stepping A, which ``make signoff-1ghz``
rebuilt above with its layout and views unchanged. Besides the files
above it reads flow/config_1ghz.mk and flow/grade_1ghz.mk, which gained
stepping B's settings, and flow/vt_recovery_routed.tcl, whose comment
changed.

5. Not run
==========

No timing mode for scan capture was run, as in the earlier releases,
and flat timing across a hierarchy does not apply to a flat block. The
SRAM timing and power of every run rest on the typical-only views and
the specification's per-macro estimates. The leakage and power at SS of
the grade's stepping B come from its power check at SS run on the same
files (signoff-1ghz-b-02), not from the release run, which checks power
at TT.
