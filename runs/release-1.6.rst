==================================================
release-1.6: the wide-table derivative, stepping A
==================================================

Release 1.6 adds the wide-table derivative (``efu_wide``), the compact
derivative with its tables in four 256x128 macros and the 256x32 macro
of c6, as stepping A. Releases 1.0, 1.3 and 1.5 are unchanged. The run
below cloned commit 2808903 into an empty folder, with an empty build
folder and the lock folder beside the clone, and ran ``make
signoff-wide`` at four threads for the layout. It took 37 minutes and
exited 0. One whole sign-off run was active at a time, and a CI run
shared the machine for its first 16 minutes.

1. Layout and own checks
========================

Synthesis of ``design_wide.json`` gave the netlist of signoff-wide-02
(6f1b3ebe...), and the layout came out as wide-01's W1b, bit for bit:
final DEF b83c965c..., GDS 34a353b7.... The own checks
(``make GRADE=wide wide-own-checks``) passed: ``RESET PATHS PASS`` on
the synthesized netlist, the floorplan check on the placed layout (10
passed), the target check on the final layout (SLVT 3.92% by count,
2.45% by area, 1.300:1), ``SCAN SHIFT PASS`` and ``XPROP PASS`` on the
RTL and the final netlist, ``EQUIVALENT (exit 0)`` for the final netlist
against the RTL, section 5 of doc/spares.rst equal to the layout,
``UNIT PASS: 9 groups`` at periods 3 and 4, and ``PASS run_mutants: 19
of 19 mutants killed``.

The plan steps of steppings B and C (``make GRADE=wide wide-plans``)
gave the plans of runs/wide-02.rst, file for file: B's after 85 trials
with 25.3 ps over the floor, and C's after 48 trials with 21.6 ps.
Stepping B, built from its plan in its own variant, routed 33 nets again
with no router violation and gave the final DEF b3497645... of wide-02.

2. Release run
==============

``signoff run signoff/efu_wide.toml --release`` ended::

   PASS  slack        45 of 45 items passed, 110 s
   PASS  drc          3 of 3 items passed, 357 s
   PASS  gatesim      20 of 20 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 406 s
   PASS  ir           2 of 2 items passed, 433 s
   PASS  rtl          7 of 7 items passed, 1138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 46 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with those that
signoff-wide-02 wrote to runs/signoff.csv, and all 18 lie within its
bounds: setup +40.0 ps at SS, hold +7.6 ps at FF, 42,755 placed cells,
329,805 um of wire and 31.07 mW at the workload.

3. Hand-off views
=================

The views were written and read back in 11 sessions (``hand-off
read-back ... PASS``). Their manifest names stepping A of the wide-table
derivative. The abstract is the compact derivative's file, byte for
byte. The views are listed below.

.. table:: Hand-off views of the wide-table derivative, release 1.6

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              58807566   34a353b75ee7bddc999e896152bdd6b9ba1577495fb6712ddd597b21cc7fadf3
   efu.lef              42506      4aea22ccd0844ca3857b688a23b01916a08eebeae73c5999e19b220061857e65
   efu.v                8686043    25ddc418702470baaf239ad32ce7332bef06d24330c9e7d9265628c09bbffdf5
   efu_ff.lib           717926     294ef35289fff3d57a0b68584eb49a6ad5b4f84972a32a8e0b6384afbdbfde41
   efu_ff.spef          51716399   76d4b52a35bd9ecf7d6e2b7cff509a442494dca685142de3115ccb89a83142b8
   efu_func.sdc         108422     b4c70c9d4b75369f0bef2d5ac55f450f893d3c88e3683816a054359050d1fdab
   efu_shift.sdc        113872     7ba89bf8bcb142abb12ca728fa80e1faa83453b02ff90b795a1d6a76db439c28
   efu_shift_ff.lib     858406     6c54807f93bb80fb226e63cb5c2aa9ff77c70415c2b7d9ce61478434ad237578
   efu_shift_ss.lib     820517     8e1e082c610d502d283f917d92c0173de9acde05e4ecfde04ed8c02b4553e189
   efu_ss.lib           681476     f6d45873247dfd720c688c33f8a2114cab2d2c6bf1d4b96528916cd2cd5b2844
   efu_ss.spef          51716299   1d19b62e4eae2a6a5c118fc54d76a744cf6a2a1c74b4f61f58a1de4fe4670b01
   efu_tt.lib           700548     e4983b64774a7f2a316a4931828a14258de618d4574287e3f94480675c1697cb
   efu_tt.spef          51716353   5850b39472cda54889f072bba70cf45d921804036a269549f96573367ea0e27c
   ==================== ========== ================================================================

4. Releases 1.0, 1.3 and 1.5
============================

The derivative's work changed files that the earlier releases' targets
read: the Makefile, tools/synth.tcl, tools/tools.mk, tools/pnr.mk,
constraints/efu_common.sdc, flow/zones.tcl, flow/macros.tcl,
flow/pins.tcl, flow/pdn.tcl, flow/port_registers.tcl,
flow/clock_repair.tcl and the checks and view scripts under scripts/. A
clean checkout of commit a553063, which holds every change to the files
that make the layouts and views, was built with ``make layouts`` and
``make handoff``, with ``make GRADE=1ghz grade-layout`` and ``make
GRADE=1ghz handoff``, and with ``make GRADE=compact grade-layout
grade-layout-c`` and ``make GRADE=compact handoff STEPPING='A B C'``, the
three side by side after the block's synthesis (17 minutes in all). The
block's synthesis gave a648b8ba... again. All seven final DEFs are those
released: be571597... and 544dc675... (release 1.0), 487ca201... and
5f8ba4bc... (release 1.3), and c893cf26..., 1a37a847... and 1af123f5...
(release 1.5). All 91 views have the sizes and SHA-256 that the release
records list (the block's GDS and shift models as release-1.1 lists
them, the compact derivative's A and B as release-1.4 lists them). Only
the manifests, which name the checkout, differ.

Later commits changed the scan shift and reset-path checks (commit
a6f2379), which write no layout or view. They were run on that
checkout's layouts: ``SCAN SHIFT PASS`` on the block's, the grade's and
the compact derivative's stepping C final netlists, and ``RESET PATHS
PASS`` on the block's (643 macro pins) and the grade's synthesized
netlists. tools/sim.mk changed later only in the unit-test recipes
(commit fb05fed), which no release target runs. The other new files (``design_wide.json``, rtl/wide/,
flow/config_wide.mk, flow/grade_wide.mk and the derivative's sign-off
configurations) are read only with ``GRADE=wide`` or its own targets.

5. Not run
==========

The derivative's steppings B and C were planned, and B was built in its
variant, but neither was extracted, proved equivalent, signed off or
handed over. Releases 1.0, 1.3 and 1.5 were rebuilt to their views
without their sign-off runs, which their own releases ran on the same
layouts.
