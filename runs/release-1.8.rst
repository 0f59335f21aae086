==========================================================================
release-1.8: the wide-table derivative in steppings A, B and C
==========================================================================

Release 1.8 adds the wide-table derivative's steppings B and C to its
stepping A of release 1.7, which it repeats bit for bit. Steppings B and
C are metal-only changes, B of A's final database and C of B's, by the
patches and scripts that built the compact derivative's steppings
(runs/eco-b-wide-01.rst, runs/eco-c-wide-01.rst). Releases 1.0 to 1.7
are unchanged. The run below cloned commit ba7bc5e into an empty
folder, with an empty build folder and the lock folder beside the
clone, and ran ``make signoff-wide`` at four threads for the layout. It
took 142 minutes and exited 0. One whole sign-off run was active at
a time. The rebuild of releases 1.0, 1.3 and 1.5 (section 5) and a dry
run of CI shared the machine during its first 45 minutes.

1. Layouts
==========

Synthesis of ``design_wide.json`` gave the netlist of release 1.7
(6f1b3ebe...), and stepping A came out as release 1.7's, bit for bit:
final DEF 9b3dd50f..., GDS 2113e58d.... Stepping B was built from it and
stepping C from B, with the spares of the plans and the same layouts as
eco-b-wide-01 and eco-c-wide-01. The final files are listed below.

.. table:: Final layouts of release 1.8

   ======== ============ ============ ============ ================================
   Stepping DEF          GDS          Nets routed  Spares connected
                                      again
   ======== ============ ============ ============ ================================
   A        9b3dd50f...  2113e58d...  .            .
   B        09599907...  1dd29424...  33           11, sticky bit in spare_093_flop
   C        c7fbcb10...  543ab279...  29 (60       13 more, ``OOR_HIGH`` in
                                      against A)   spare_123_flop
   ======== ============ ============ ============ ================================

The plans gave the margins of runs/wide-03.rst, section 7: 29.5 ps for
B after 95 trials and 35.4 ps for C after 51 trials, at placement
parasitics. Both changes routed with 0 router violations.

2. Own checks
=============

``make GRADE=wide wide-own-checks`` ran every check of the three
steppings and passed::

   RESET PATHS PASS                                   (A, B and C)
   check_floorplan: 10 passed, 0 failed               (A placed, B and C final)
   SCAN SHIFT PASS                                    (A, B and C)
   XPROP PASS                                         (RTL and final netlist of A, B and C)
   Verdict: EQUIVALENT (exit 0)                       (A, B with u_regport.oor_sticky, C with both bits)
   PASS  xor_below_m1: 31 layers below M1 equal      (A and B, A and C, B and C)
   spares_report: section 5. The wide-table derivative of doc/spares.rst equals the layouts
   spares_report: section 6. The wide-table derivative, stepping C of doc/spares.rst equals the layouts
   PASS  run_mutants: 27 of 27 mutants killed         (hand-made mutants of C)
   UNIT PASS: 9 groups                                (table unit, periods 3 and 4)
   UNIT PASS                                          (whole derivative with C's and B's register port)
   PASS  run_mutants: 19 of 19 mutants killed         (table unit, on the RTL of A, B and C)

The paths of the changes (``stepping-b-paths``, ``stepping-c-paths``
and ``stepping-c-paths-a``) gave the tables of runs/eco-b-wide-01-paths.rst,
eco-c-wide-01-paths.rst and eco-c-wide-01-paths-a.rst byte for byte. The
targets check gave an SLVT share of 1.96% by count for each stepping.

3. Release runs
===============

``signoff run --release`` of ``signoff/efu_wide.toml``,
``efu_wide_b.toml`` and ``efu_wide_c.toml``, one after the other,
ended::

   SIGNOFF PASS efu_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS efu_wide_b: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS efu_wide_c: 31 passed; not applicable: antenna, rebuilt, levels

The record check of each compared the run's figures with those in
runs/signoff.csv (signoff-wide-03, signoff-wide-b-01 and
signoff-wide-c-01), and all lie within its bounds. The main figures are
listed below.

.. table:: Main figures of release 1.8

   ============================== ========================== ========================== ==========================
   Figure                         Stepping A                 Stepping B                 Stepping C
   ============================== ========================== ========================== ==========================
   Setup, func SS / TT / FF       +42.1 / +181.1 / +232.0 ps +42.1 / +180.6 / +232.4 ps +42.1 / +180.4 / +232.4 ps
   Setup, shift SS / TT / FF      +3,512 / +3,662 / +3,746   +3,512 / +3,662 / +3,746   +3,511 / +3,662 / +3,745
                                  ps                         ps                         ps
   Hold, SS / TT / FF, both modes +26.0 / +16.1 / +8.8 ps    +27.0 / +16.1 / +8.8 ps    +26.5 / +16.2 / +8.8 ps
   TNS                            0                          0                          0
   Cells added, removed, moved,   .                          0 against A                0 against A
   resized (frozen check)
   Nets routed again against A    .                          33                         60
   Wire length                    328,620 um                 328,996 um                 329,240 um
   Static IR drop, VDD / VSS      0.37% / 0.38%              0.37% / 0.38%              0.37% / 0.38%
   Power at the workload, TT      30.95 mW (estimate)        30.95 mW (estimate)        30.95 mW (estimate)
   DRC, LVS                       pass                       pass                       pass
   ============================== ========================== ========================== ==========================

4. Hand-off views
=================

The views of all three steppings were written and read back in 11
sessions each (``hand-off read-back ... PASS``), each timing model from
one corner's session. Stepping A's views have the sizes and SHA-256 of
release 1.7's, all 13. The abstract of all three is the compact
derivative's file, byte for byte (efu.lef, 4aea22cc...). The views of B
and C are listed below.

.. table:: Hand-off views of stepping B, release 1.8

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              59957244   1dd29424db08799d161e73bf78148571d759adb7c0ef78f8f819b13fe1f12642
   efu.lef              42506      4aea22ccd0844ca3857b688a23b01916a08eebeae73c5999e19b220061857e65
   efu.v                8729233    92280ae2960027f13670608ebf2338d1d54fcf1b9f490be74f3bf6fc5d720cb4
   efu_ff.lib           692786     6a526265ffe269905e26e0a8e9b9a896a607b707957e400d660b306b39268687
   efu_ff.spef          51264507   ff2d2f74e61efb0414be313714601ee288f2d91333c395fc0ed0f92b020da05b
   efu_func.sdc         106238     4218274eac4b4491969f24181af0c21fe9aeaa51a745b7519cc33c7c0377afe8
   efu_shift.sdc        114732     4327cbe2bba2107471fea686f2388c4210ee65b6bfb4cee676ffea8db6f44248
   efu_shift_ff.lib     828642     fecbdb87ce263ec5aabd49a43f341e6e62c341e1d7747b1c345bc9af2cbd9788
   efu_shift_ss.lib     832464     ff6dfee63f3a44b779749a3489fc7cce71c121e9fc87c560c3a217a7e7d222be
   efu_ss.lib           695562     69d429e3782f305fe6370049fae9d466e3f29df508ef4d3f95069f8109ff40aa
   efu_ss.spef          51264460   7b85cfe736736fd3a35fafbdd0f1919bdc285578e563df1bd47e45e4e1d21ff4
   efu_tt.lib           696927     d8309441ab305d884306de88bd0956a19d764cf5ea39968a13b514a324f32afb
   efu_tt.spef          51264450   2e23840f65bfb3407fb87d92f92e767c0fe36a6f91aab43dd99f87603be22058
   ==================== ========== ================================================================

.. table:: Hand-off views of stepping C, release 1.8

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              59971196   543ab2796741b13a526ccc496142305cce94590ade9d5d85581126a104149229
   efu.lef              42506      4aea22ccd0844ca3857b688a23b01916a08eebeae73c5999e19b220061857e65
   efu.v                8729999    a1b75361603dfd229c976055698736cb35835b67e76eee9bc033bb43d126c88e
   efu_ff.lib           693321     a9acc878557fbf3819a8c38f7ca424546a9f7c3a3865ac02ea13bdb1c1bec66e
   efu_ff.spef          51287043   1cd7df56a33ae23b61781ad647bfdf95a94a2136373ebbc270466b60edf8ac44
   efu_func.sdc         106238     e097630f2a18547aeb1a32e9f9abee920f6df779bf5a6180be2b4b71689779e6
   efu_shift.sdc        113872     8a5560bceb7caf57e49fbf9ed900dc3177be18af41231866dfe7529e71ffd1a3
   efu_shift_ff.lib     828756     d7ce9ab293edf02082e4e80a61633f00c2e417e16de64c3d5125db15ea3eaff8
   efu_shift_ss.lib     832383     96f149010101f5105f6c0aafe9ca6d7434069d6ba665c59c6674a718157a1300
   efu_ss.lib           695366     de26eec8614cfbeae70553a9550f17a8d857c2683dad26791df1b08284726108
   efu_ss.spef          51286996   1cf70da4e781e43e9eb172d76905131f8d134c0b3c5b44b3df02cdce36dd27ea
   efu_tt.lib           696537     b98d1873aee90f73b859aeb4da32923c907584b374fa82618d6931ca693c096a
   efu_tt.spef          51286986   f1145fa66263cd856c18e63bc061f5f9f81f78a85ef3e9cc0038ee7d38306337
   ==================== ========== ================================================================

The functional SDC of B and C differs from A's in its title line alone.
The scan shift SDC also takes another ``reg_clk`` register as the
reference of the register port's budgets (``u_regport.u_ack_sync.stage1``
in B, ``u_regport.ack_armed`` in C, ``u_regport.u_core_reset_sync.stage2``
in A), since the hand-off script takes the register nearest the mean
clock arrival, and the arrivals move by fractions of a ps with the nets
routed again.

5. Releases 1.0, 1.3, 1.5 and 1.6
=================================

Since release 1.7's rebuild of the earlier releases (commit 7341ea4),
the work changed files that their targets read: the Makefile (the
stepping C targets serve any grade that lists C, stepping B's own
checks became a target of their own), tools/pnr.mk (the folder of the
paths sessions), tools/sim.mk (a new target), flow/grade_compact.mk
(the section of the spare list and the folder of C's mutants, as
settings), scripts/relocate_design.py (a grade whose files differ),
scripts/run_mutants.py (folders of mutants, the design file check, the
prepare step) and scripts/spares_report.py (the list's header). A clean
checkout of commit ba7bc5e was therefore built with ``make synth``, and
then side by side with ``make layouts`` and ``make handoff``, with
``make GRADE=1ghz grade-layout`` and ``make GRADE=1ghz handoff``, and
with ``make GRADE=compact grade-layout``, ``grade-layout-c`` and ``make
GRADE=compact handoff STEPPING='A B C'`` (16 minutes in all). All seven
final DEFs are those released: be571597... and 544dc675... (release
1.0), 487ca201... and 5f8ba4bc... (release 1.3), and c893cf26...,
1a37a847... and 1af123f5... (release 1.5). All 91 views have the
SHA-256 that the release records list. Only the manifests, which name
the checkout, differ. The commits after ba7bc5e change documents and
records alone, which no target reads but the spare list's compare, and
that list is unchanged since.

Release 1.6 builds from its own commit, 2808903, since flow/config_wide.mk
changed for release 1.7.

6. Not run
==========

The earlier releases were rebuilt to their views without their
sign-off runs, which their own releases ran on the same layouts. The
hand-made mutants of stepping C spoil logic that exists only in C, so
they ran on C's RTL alone; the table unit's mutants ran on A, B and C.
The unit test of the table unit reads the table unit with stepping A's
register port in the mutant runs of B and C, and the whole derivative
with B's and C's register port is tested by ``make unit-wide-steppings``
on the clean sources only. No scan chain of the netlists was loaded with
a pending commit or ``CONTROL`` write before leaving scan (design
review, cases V5 and W4).
