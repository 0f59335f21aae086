==================================================================
release-1.7: the wide-table derivative's second layout, stepping A
==================================================================

Release 1.7 replaces the wide-table derivative's layout of release 1.6
with layout 03d of runs/wide-03.rst, whose standard cells leak 239 uW
at SS against 409 uW. Function, outline, pins, macros, spare groups,
scan chains and abstract are those of release 1.6. Releases 1.0 to 1.6
are unchanged. The run below cloned commit 7341ea4 into an empty folder,
with an empty build folder and the lock folder beside the clone, and ran
``make signoff-wide`` at four threads for the layout. It took 36 minutes
and exited 0. One whole sign-off run was active at a time. The rebuild
of releases 1.0, 1.3 and 1.5 (section 4) and a layout of release 1.6's
settings shared the machine.

1. Layout and own checks
========================

Synthesis of ``design_wide.json`` gave the netlist of release 1.6
(6f1b3ebe...), and the layout came out as 03d, bit for bit: final DEF
9b3dd50f..., GDS 2113e58d.... The own checks (``make GRADE=wide
wide-own-checks``) passed::

   RESET PATHS PASS
   check_floorplan: 10 passed, 0 failed
   PASS  spare_reach            largest distance to a group 10.9 um over 40843 cells, 0 beyond 20 um
   PASS  slvt_share     count 1.96% (845 of 43071 standard cells SLVT, limit 25%), area 1.37% (89.7 of 6535.8 um2)
   PASS  aspect_ratio   core 162.918 by 125.280 um, 1.300:1 (target 1.3:1 within 5%)
   SCAN SHIFT PASS
   XPROP PASS
   Verdict: EQUIVALENT (exit 0)
   spares_report: section 5. The wide-table derivative of doc/spares.rst equals the layouts
   UNIT PASS: 9 groups
   PASS  run_mutants: 19 of 19 mutants killed

The unit test passed at periods 3 and 4, and ``XPROP PASS`` on the RTL
and on the final netlist. The scan chains keep release 1.6's lengths
(713, 712 seven times, and 88).

The plan steps of steppings B and C (``make GRADE=wide wide-plans``)
found a spare for every role, B after 95 trials with a margin of 29.5
ps and C after 51 trials with 35.4 ps (runs/wide-03.rst, section 7).
Stepping B, built from its plan in its own variant, routed 33 nets
again with no router violation.

2. Release run
==============

``signoff run signoff/efu_wide.toml --release`` ended::

   PASS  slack        45 of 45 items passed, 110 s
   PASS  drc          3 of 3 items passed, 384 s
   PASS  gatesim      20 of 20 items passed, 395 s
   PASS  power        4 of 4 items passed, 418 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  ir           2 of 2 items passed, 464 s
   PASS  rtl          7 of 7 items passed, 1184 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 53 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with those that
signoff-wide-03 wrote to runs/signoff.csv, and all 18 lie within its
bounds. The main figures are those of signoff-wide-03: setup +42.1 ps
in the functional mode at SS, hold +8.8 ps at FF in both modes, 43,071
placed cells, 328,620 um of wire, 30.95 mW at the workload (estimate)
and a static drop of 0.37% on VDD and 0.38% on VSS.

3. Hand-off views
=================

The views were written and read back in 11 sessions (``hand-off
read-back ... PASS``). Their manifest names stepping A of the wide-table
derivative. The abstract is the compact derivative's file, byte for
byte (4aea22cc..., as in release 1.6 and in the compact derivative's
views of section 4). The views are listed below.

.. table:: Hand-off views of the wide-table derivative, release 1.7

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              59937674   2113e58dde9e65b0e0f970e6e905c183f63488d8e310dc3d4a49658788a3f5fe
   efu.lef              42506      4aea22ccd0844ca3857b688a23b01916a08eebeae73c5999e19b220061857e65
   efu.v                8728571    60c0681512c3edaeba5b72c38bf5eae5e330d06e446fb807e2828a451c833f1e
   efu_ff.lib           692835     28c13bf07c3b22c16fac5306d8596847627e4a1fa1c0bc361d2fdd576c529c93
   efu_ff.spef          51230267   98c81c50f7e875204b9a343f4477834bf39bad41410f5b737f6391f45fad1d58
   efu_func.sdc         106238     06ee0577b582e4493a4473e0bd7c8e83ba9de0be652cebb71b8f18e8d7922700
   efu_shift.sdc        115936     eb885695c484e1fc643cd1e3316c94e125232964723256397d4288d79acae7d2
   efu_shift_ff.lib     828466     78d9b07a3764ff1e550e8d8f015c9b1ce1b9807a47d42d796f05131b32eed508
   efu_shift_ss.lib     832294     5e652a442a3f84020a4c5a6e24ac358cd53ca60ca9bbc4ab9e5885f63b4ecac8
   efu_ss.lib           695335     78596d56aba113882297d0d288472e60348e25e13507b759ea4c4851c3b34a0b
   efu_ss.spef          51230218   b6df2fd7c4834bd8428bb6ff9a4c38ef5fdf5ca0a0c4a36241e89d87fd44173c
   efu_tt.lib           696794     1e4955717e0c7f8c6e40b3a576ce63cd6903019ae6389574c71a2baaaff53576
   efu_tt.spef          51230210   2929d775541fa4622dd7c8e46d0f10b4c92d8de1f1ec654aadd08f5d78e2d079
   ==================== ========== ================================================================

4. Releases 1.0, 1.3, 1.5 and 1.6
=================================

Since release 1.6's rebuild of the earlier releases (commit a553063),
the work changed files that their targets read: tools/pnr.mk (the
flavor report target), flow/place.tcl, flow/vt_recovery.tcl and
flow/vt_recovery_routed.tcl (steps that run only when a layout's
settings ask for them), flow/clock_tree.tcl (a comment) and
tools/sim.mk (the unit-array recipe). A clean checkout of commit 7341ea4
was therefore built with ``make layouts`` and ``make handoff``, with
``make GRADE=1ghz grade-layout`` and ``make GRADE=1ghz handoff``, and
with ``make GRADE=compact grade-layout grade-layout-c`` and ``make
GRADE=compact handoff STEPPING='A B C'``, one after the other after the
block's synthesis (31 minutes in all). All seven final DEFs are those
released: be571597... and 544dc675... (release 1.0), 487ca201... and
5f8ba4bc... (release 1.3), and c893cf26..., 1a37a847... and
1af123f5... (release 1.5). All 91 views have the sizes and SHA-256 that
the release records list (the block's GDS and shift models as
release-1.1 lists them, the compact derivative's A and B as release-1.4
lists them). Only the manifests, which name the checkout, differ.

Release 1.6 builds from its own commit, 2808903: flow/config_wide.mk
changed for this release. Its layout was also built at commit 7341ea4
with release 1.6's flow/config_wide.mk for the census of
runs/wide-03.rst, and gave its final DEF b83c965c... bit for bit.

5. Not run
==========

The derivative's steppings B and C were planned, and B was built in its
variant, but neither was extracted by sign-off, proved equivalent,
signed off or handed over. Releases 1.0, 1.3 and 1.5 were rebuilt to
their views without their sign-off runs, which their own releases ran
on the same layouts.
