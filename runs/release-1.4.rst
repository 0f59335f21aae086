=====================================================
release-1.4: both steppings of the compact derivative
=====================================================

Release 1.4 is the compact derivative, the 900 MHz block's netlist on an
outline of 21,674 um2, in both steppings. Releases 1.0 to 1.3 are
unchanged. The run below cloned commit 37e571c into an empty folder,
with an empty build folder and the lock folder beside the clone, and ran
``make signoff-compact`` at four threads for the layout. It took
50 minutes and exited 0. One whole sign-off run was active at a
time.

1. Layouts and own checks
=========================

Synthesis gave the block's netlist (a648b8ba..., the same file as the
block's own synthesis in release 1.0's rebuild). The derivative's
stepping A was laid out from it with layout 02d of compact-02, and
stepping B was built from that database as eco-b-compact-01 built it:
the final DEFs (c893cf26... and 1a37a847...) and GDS files are those of
the signed-off runs, bit for bit. The own checks of both steppings
passed: ``RESET PATHS PASS`` for both netlists, the floorplan check on
A's placed layout and on B's final layout (10 passed each, utilization
59.9% against an aim of 60%), the target check on both final layouts
(SLVT 3.56% by count, 2.73% by area, 1.300:1), ``SCAN SHIFT PASS`` and
``XPROP PASS`` on both final netlists, ``EQUIVALENT (exit 0)`` for each
final netlist against its own RTL, ``PASS xor_below_m1: 31 layers below
M1 equal``, section 3 of doc/spares.rst equal to the layouts, and the
slack table at the points of the change equal, byte for byte, to
runs/eco-b-compact-01-paths.rst. The hand-off read-back passed in 11
sessions for each stepping.

2. Sign-off
===========

The release runs' verdict lines follow, for stepping A::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  macros       11 of 11 items passed, 42 s
   PASS  crossings    8 of 8 items passed, 74 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 103 s
   PASS  slack        45 of 45 items passed, 108 s
   PASS  corners      11 of 11 items passed, 111 s
   PASS  bench        14 of 14 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 163 s
   PASS  routing      6 of 6 items passed, 169 s
   PASS  constrained  19 of 19 items passed, 301 s
   PASS  clocks       16 of 16 items passed, 301 s
   PASS  exceptions   3 of 3 items passed, 301 s
   PASS  sdc          21 of 21 items passed, 301 s
   PASS  drc          3 of 3 items passed, 379 s
   PASS  power        4 of 4 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 411 s
   PASS  gatesim      20 of 20 items passed, 414 s
   PASS  ir           2 of 2 items passed, 435 s
   PASS  rtl          7 of 7 items passed, 1013 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 18 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and for stepping B::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  macros       11 of 11 items passed, 71 s
   PASS  crossings    8 of 8 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  frozen       7 of 7 items passed, 106 s
   PASS  slack        45 of 45 items passed, 109 s
   PASS  corners      11 of 11 items passed, 119 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  bench        16 of 16 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  routing      6 of 6 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  constrained  19 of 19 items passed, 267 s
   PASS  sdc          21 of 21 items passed, 267 s
   PASS  drc          3 of 3 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  power        4 of 4 items passed, 425 s
   PASS  ir           2 of 2 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 1061 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 112 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_compact_b: 31 passed; not applicable: antenna, rebuilt, levels

The record checks compared the release runs' figures with those that
signoff-compact-02 and signoff-compact-b-01 wrote to runs/signoff.csv.

3. Hand-off views
=================

The views of stepping A, as its manifest (stepping A of the compact
derivative) lists them, are below.

.. table:: Hand-off views of the compact derivative's stepping A, release 1.4

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              57342438   f2f43fccd79e1e6d1e9049364cf500bdc277ce4ecea2b5dbacc4fbdd87cb86d3
   efu.lef              42506      4aea22ccd0844ca3857b688a23b01916a08eebeae73c5999e19b220061857e65
   efu.v                8604284    e402e31c4e70ddb82ed7e1bcf029ada9486213ccc3afe7dd3a189c8930dabb45
   efu_ff.lib           713600     7bff492a7776faebf87405ca82010354e83b8bbc9c266eb0c750c979dca1ca12
   efu_ff.spef          49692651   5b1069966ee1fe3993ec62f778aabf48061d34902bb02eaf8ebe29784523f3ef
   efu_func.sdc         106586     6a047c8338533232892cfa0560edb4feca1317aa716c4d0bfec54dae5317364b
   efu_shift.sdc        114728     04150eb29b874d0e2642d849faf45f48924fe6e8f7831fa21ba3d608378ffa59
   efu_shift_ff.lib     855838     c4fe626c4ebc8f96e89e1bda5797f1fbe807b7faf3f71642cafa1931a43d03fc
   efu_shift_ss.lib     812590     ee66f230332d2f2aeee22810c803876a755a9c2d9bf53de8cfbf8878ecbd44a3
   efu_ss.lib           673196     57832be3a26d668191e5ee0da54fefc41245d592bc445d9060ff742a4fe3f724
   efu_ss.spef          49692584   7090644dac9bf63219431fac748a68dd39f0c5806b0bf339df2ec582369025b0
   efu_tt.lib           698719     b3e68033a29b879ac86440a249218c35ce0cd524b47c6e1ed802e157200f4e31
   efu_tt.spef          49692574   674a1464e34262dcdfa0f254c5bbe6262351e211bacb27d787e42dc29e6f65f4
   ==================== ========== ================================================================

The views of stepping B are below. The abstract is stepping A's file.
The two SDC files differ from stepping A's only in their title line,
which names the stepping.

.. table:: Hand-off views of the compact derivative's stepping B, release 1.4

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              57362764   3cdb53aa6eac0653ef7ca54af7bc2252b5040cd780d0c932151482e5ab782d18
   efu.lef              42506      4aea22ccd0844ca3857b688a23b01916a08eebeae73c5999e19b220061857e65
   efu.v                8604948    87ab62242a5a6737f5398ee97009a259f9ae668385f04258697316834feaaf75
   efu_ff.lib           713101     9cd007e059d01deda33a130bffe65ff78f14d481bcc9f2a0513da3371a3dda06
   efu_ff.spef          49721976   a0c091308ac7c162e91f6e30f3b3e44b548410dd267e08bdd1a0b8b86eb5481b
   efu_func.sdc         106586     18d6004d20523648488da3853af436ddd2dec20bba6ac13d7c146e35950f6861
   efu_shift.sdc        114728     0a99a47a1ad8744153d9b4204f6f9da05aecf35229aecb65b78aef713fcf5d07
   efu_shift_ff.lib     855390     8c6e733a3b206535f8a0c3c2e26a024390ad77a044be00b69486862eab53bc27
   efu_shift_ss.lib     812659     57634e7da249f81dc8cda94c3426364c0a6e30e8ece8fcafae61ce2167e4be37
   efu_ss.lib           673338     59726b614ce5e05f414702a161110f49a7d479a097d3014253366c538809ce49
   efu_ss.spef          49721909   4bbe0fd12b4e55c5a792cb9c9fa84e6bc76e61f51667255e1256d3c5dc108f00
   efu_tt.lib           698436     fd10bc3830a6b1d3ec1590238f79cba8807cd10075850d54ac824fd0d33b62ff
   efu_tt.spef          49721899   90c135e5bafd2b545b36239d20027b8bb7d5b82c35ab82d2d7bcdc01f12f5f8d
   ==================== ========== ================================================================

4. Releases 1.0 and 1.3
=======================

Files that ``make signoff`` and ``make signoff-1ghz`` read were changed
for this release: the Makefile, tools/tools.mk, flow/zones.tcl,
flow/macros.tcl, scripts/check_floorplan.tcl and doc/spares.rst. The
floorplan scripts take the rows, their alignment, the channel width,
the west zone's limit and the utilization aim from a layout's settings,
with the block's values as defaults. A clean checkout of commit
8ec0784, which holds every change to those files but the new section 3
of doc/spares.rst, was built with ``make layouts`` and ``make handoff``
(12 minutes), and another with ``make GRADE=1ghz grade-layout`` and
``make GRADE=1ghz handoff`` (12 minutes). They gave release 1.0's final
DEFs (be571597... and 544dc675...) and release 1.3's (487ca201... and
5f8ba4bc...), and all 26 views of each pair of steppings with the
SHA-256 that release-1.1, release-1.2 and release-1.3 list. Only the
manifests, which name the checkout, differ. Sections 1 and 2 of
doc/spares.rst are unchanged, and ``make spares-list`` and ``make
GRADE=1ghz spares-list`` found them equal to those layouts. The other
new files (flow/config_compact.mk, flow/grade_compact.mk,
design_compact.json and the derivative's sign-off configurations) are
read only with ``GRADE=compact``.

5. Not run
==========

No timing mode for scan capture was run, as in the earlier releases,
and flat timing across a hierarchy does not apply to a flat block. The
SRAM timing and power rest on the typical-only views and the
specification's per-macro estimates. The leakage and power at SS of
both steppings come from their power checks at SS run on the same files
(signoff-compact-02 and signoff-compact-b-01), not from the release
runs, which check power at TT. A CI run of commit e82aae7 from a clean
clone with an empty HOME passed in 16 minutes 48 seconds, with the
derivative's lock check, placement, ``signoff run --early`` and
floorplan check.
