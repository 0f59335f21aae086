===============================================================
release-1.5: stepping C of the compact derivative, with A and B
===============================================================

Release 1.5 adds stepping C of the compact derivative, a metal-only
change of its stepping B in which ``CONTROL.OOR_HIGH`` chooses the sin
and cos out-of-range threshold. The derivative's steppings A and B are
those of release 1.4, rebuilt bit for bit, and releases 1.0 to 1.3 are
unchanged. The run below cloned commit 2daad42 into an empty folder,
with an empty build folder and the lock folder beside the clone, and ran
``make signoff-compact`` at four threads for the layout. It took
92 minutes and exited 0. One whole sign-off run was active at a time.

1. Layouts and own checks
=========================

Synthesis gave the block's netlist (a648b8ba..., as in release 1.4).
Steppings A and B of the derivative came out as released in 1.4: final
DEFs c893cf26... and 1a37a847..., GDS f2f43fcc... and 3cdb53aa....
Stepping C's RTL was synthesized from its patched copy (f0e49223...),
and stepping C was built from stepping B's final database as
eco-c-compact-01 built it: final DEF 1af123f5..., GDS 52595be4....

The own checks of A and B passed as in release 1.4, with section 3 of
doc/spares.rst equal to the layouts and the slack table of stepping B's
change equal, byte for byte, to runs/eco-b-compact-01-paths.rst. The
own checks of stepping C (``grade-own-checks-c``) passed: ``RESET PATHS
PASS`` on C's synthesized netlist, the floorplan check on C's final
layout with ``CHECK_STEPPING=C`` (10 passed, 12 groups with connected
spares), the target check (SLVT 3.56% by count, 2.73% by area,
1.300:1), ``SCAN SHIFT PASS`` and ``XPROP PASS`` on C's final netlist,
``PASS xor_below_m1: 31 layers below M1 equal`` against A's GDS and
against B's, section 4 of doc/spares.rst equal to the layouts,
``EQUIVALENT (exit 0)`` for C's final netlist against C's RTL with both
spare registers named, the slack table of the change equal, byte for
byte, to runs/eco-c-compact-01-paths.rst, and ``PASS run_mutants: 27 of
27 mutants killed``. The runs that killed each mutant are listed below.

.. table:: Mutants of stepping C's RTL and the runs that failed on them

   =============================== =====================================================
   Mutant                          Runs that failed
   =============================== =====================================================
   ``control_at_0003``             core_reset, oor, reg_reset, scan_exit, sticky, tables
   ``control_bit0_ignored``        oor
   ``control_bit13_ignored``       oor
   ``control_bit15_ignored``       oor
   ``control_bit1_ignored``        oor, tables
   ``control_keeps_staged``        oor
   ``core_reset_ignored``          core_reset, reg_reset, scan_exit
   ``outcome_in_flight``           core_reset, oor, reg_reset, sticky
   ``port_reset_clears``           reg_reset
   ``readback_inverted``           core_reset, oor, reg_reset, scan_exit
   ``readback_missing``            core_reset, oor, reg_reset, scan_exit
   ``readback_ungated``            oor
   ``reset_from_port``             core_reset, reg_reset
   ``reset_value_1``               core_reset, cos, oor, reg_reset, scan_exit, sin, special, sticky
   ``status_bit0_ignored``         core_reset, oor, reg_reset, scan_exit
   ``status_clear_clears_control`` oor
   ``sticky_clear_clears_control`` oor
   ``threshold_bit0_only``         oor, sticky
   ``threshold_bit1_only``         oor, sticky
   ``threshold_from_port``         sticky
   ``threshold_high_always``       core_reset, cos, oor, reg_reset, scan_exit, sin, special, sticky
   ``threshold_inverted``          core_reset, cos, oor, reg_reset, scan_exit, sin, special, sticky
   ``threshold_late``              sticky
   ``threshold_low_always``        core_reset, oor, reg_reset, sticky
   ``write_data_bit1``             core_reset, oor, reg_reset, scan_exit, sticky
   ``write_ignores_we``            core_reset, oor, reg_reset
   ``write_unqualified``           core_reset, reg_reset
   =============================== =====================================================

The hand-off read-back passed in 11 sessions for each of the three
steppings.

2. Sign-off
===========

The release runs' verdict lines follow. For stepping A and stepping B,
whose runs gave the figures of release 1.4, the lines that differ in
kind from a plain run and the verdicts::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 19 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       7 of 7 items passed, 100 s
   PASS  faults       1 of 1 items passed, 111 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_compact_b: 31 passed; not applicable: antenna, rebuilt, levels

and the whole run of stepping C::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  crossings    8 of 8 items passed, 81 s
   PASS  macros       11 of 11 items passed, 91 s
   PASS  frozen       7 of 7 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        45 of 45 items passed, 103 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  routing      6 of 6 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 268 s
   PASS  constrained  19 of 19 items passed, 268 s
   PASS  sdc          21 of 21 items passed, 268 s
   PASS  drc          3 of 3 items passed, 397 s
   PASS  gatesim      24 of 24 items passed, 429 s
   PASS  power        4 of 4 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 444 s
   PASS  ir           2 of 2 items passed, 487 s
   PASS  rtl          7 of 7 items passed, 1047 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 220 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_compact_c: 31 passed; not applicable: antenna, rebuilt, levels

The record checks compared the release runs' figures with those that
signoff-compact-02, signoff-compact-b-01 and signoff-compact-c-01 wrote
to runs/signoff.csv. Stepping C's release run used the final testbench
patch, and its figures equal those of signoff-compact-c-01 but the
simulation time (setup +36.1 ps, hold +9.0 ps, 41.12 mW, 316,751 um of
wire, 60 nets routed again against A).

3. Hand-off views
=================

The views of steppings A and B have the bytes and SHA-256 that
release-1.4 lists, all 26 of them. Only their manifests, which name the
checkout, differ. The views of stepping C, as its manifest (stepping C
of the compact derivative) lists them, are below. Its abstract is
stepping A's and B's, byte for byte.

.. table:: Hand-off views of the compact derivative's stepping C, release 1.5

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              57385390   52595be4ab05bb16b8e4ffe34c8af46db8adbd2d4468255331aa13535003b981
   efu.lef              42506      4aea22ccd0844ca3857b688a23b01916a08eebeae73c5999e19b220061857e65
   efu.v                8605764    310bdfdbf9cf222bbc35e2110e40146e139f33b60737e4e35124fc8f11708b8e
   efu_ff.lib           713139     850b4fd8efbc6ae6c862958b8d4bec7e1d68cbd6aacf49337d73786d0aefbbf7
   efu_ff.spef          49749526   1fe91387f1d3d263998d0274cac873e6b453cbbb743398585541fafa851a23d3
   efu_func.sdc         106586     d1dbe587dd3af500eb9b0f9b8b58f9af96f1f178cc172d34c8e1a69d59cb3012
   efu_shift.sdc        114728     43d139f3e7a0dbedee1b491734fdcfae0512e65a5e04521b1fc3de39fc9effe8
   efu_shift_ff.lib     855342     4488c7f95848a4e80a3e6037c8d83f4cba60dd54f8a7e3451d75b557d2397a74
   efu_shift_ss.lib     812780     2bc02fd74efaf1ff1e3ed941583c9e5003a970ead019998872f281973e66e798
   efu_ss.lib           673443     bcebea1ef16cc6b789ba5536a6ef8f4e2c0bcc4e7f48acf87b75053bb77d8508
   efu_ss.spef          49749461   71b8ccc1ad836295b4c9f9407bb5de6ffff7e3f8167a9a1b6cf75373604c22cf
   efu_tt.lib           698270     4bdc6ddbabc31d1f7878545ec2026712a0126f7c34fbd7570707c0d1011f427d
   efu_tt.spef          49749449   b4aae040522c124a9f0582047ecb030d82d82a42d8ee4c96a89fe5843e8afb7f
   ==================== ========== ================================================================

4. Releases 1.0, 1.3 and 1.4
============================

Files that ``make signoff`` and ``make signoff-1ghz`` read were changed
for this release: the Makefile, tools/pnr.mk, the stepping B scripts
(now flow/stepping_common.tcl, flow/stepping_b_roles.tcl,
flow/stepping_b_plan.tcl, flow/stepping_b.tcl and flow/stepping_paths.tcl
with scripts/stepping_paths.py), tools/eqcheck/name_spare.py,
scripts/spares_report.py, scripts/check_floorplan.tcl and
doc/spares.rst. A clean checkout of commit 722f72a, which holds every
change to those files, was built with ``make layouts`` and ``make
handoff``, and with ``make GRADE=1ghz grade-layout`` and ``make
GRADE=1ghz handoff`` (about 20 minutes for the four together). They
gave release 1.0's final DEFs (be571597... and 544dc675...) and release
1.3's (487ca201... and 5f8ba4bc...), and all 52 views of the four
steppings with the SHA-256 that release-1.0 to release-1.3 list (the
block's GDS and shift models as release-1.1 lists them). Release 1.4's
steppings are rebuilt by this release's own run, above. Sections 1 to 3
of doc/spares.rst are unchanged. The compact grade's settings now list
stepping C, so ``make signoff-compact`` builds all three steppings.

CI was run once on commit 2daad42: ``.ci/run`` in a clean clone with an
empty HOME and the lock folder beside it passed in 854 s, while the
release run was active on the same machine. It now also runs the lock,
design and bench checks of stepping C on its patched copy.

5. Not run
==========

No timing mode for scan capture was run, and flat timing across a
hierarchy does not apply to a flat block. The SRAM timing and power rest
on the typical-only views and the specification's per-macro estimates.
No run loads a pending ``CONTROL`` write through scan chain 8 before
leaving scan, and the short overlap of both resets is not run (design
review, cases V5 and V4).
