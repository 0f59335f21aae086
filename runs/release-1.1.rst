==========================================
release-1.1: the 1.0 GHz grade and 1.0
==========================================

Release 1.1 adds the 1.0 GHz grade to the two steppings of release 1.0.
Commit 9fe2176 was cloned into an empty folder, with an empty build
folder, and two targets were run in turn at four threads for the layout:
``make signoff-1ghz`` for the grade, from 07:03 to 07:39, and then
``make signoff`` for release 1.0's steppings, from 07:39 to 10:09. One
whole sign-off run was active at a time. Both targets exited 0.

1. The 1.0 GHz grade
====================

``make signoff-1ghz`` synthesized the grade at 1000 ps, laid it out to
GDS, ran the project's own checks on its layout, wrote and read back its
hand-off views and ran ``signoff run signoff/efu_1ghz.toml --release``.
It took 36 minutes and exited 0. The layout is grade-02's, bit for bit:
the final DEF (596c5471...) and GDS (023fbd4c...) have the SHA-256 of
the working build that signoff-1ghz-01 signed off. The release run is
the whole sign-off with the release bars on top, so the plain run was
not repeated before it. Its verdict lines follow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  macros       11 of 11 items passed, 61 s
   PASS  crossings    8 of 8 items passed, 100 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 159 s
   PASS  slack        45 of 45 items passed, 164 s
   PASS  bench        14 of 14 items passed, 165 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  routing      6 of 6 items passed, 377 s
   PASS  constrained  19 of 19 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 458 s
   PASS  exceptions   3 of 3 items passed, 458 s
   PASS  sdc          21 of 21 items passed, 458 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  gatesim      20 of 20 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  power        4 of 4 items passed, 677 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  rtl          7 of 7 items passed, 1481 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 156 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks all passed on the grade's layout: ``RESET PATHS PASS``
(643 macro input pins), the floorplan check (10 passed: macro rows, keep-outs,
pin edges, port registers within 4.5 um of their pins, routing layers M2
to M7, 50.6% utilization at the start, 126 spare groups at 2.54% of cell
area and 11.6 um at most from any cell, chains of 704, 703 (seven times)
and 88 flops), the target check (SLVT 9.23% by count and 6.03% by area,
core 1.301:1), ``SCAN SHIFT PASS`` on the final netlist through all nine
chains, ``XPROP PASS`` on the RTL and on the final netlist, and the
equivalence checker's ``EQUIVALENT (exit 0)`` for the final netlist
against the RTL. The hand-off read-back passed in 11 sessions.

The grade's views, as its manifest (stepping A of the 1.0 GHz grade,
checkout 9fe2176243e0) lists them, are below.

.. table:: Hand-off views of the 1.0 GHz grade

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              61992712   023fbd4c5e687387ca1ffbc2e2dc6f0e8796a0e9710a39506e60b42665cd76f6
   efu.lef              42888      8fe92bd3f0458efa087382dbe736b3428d64eda259c3278e0298c7ff56d0d82d
   efu.v                8870118    94f0c394108629a9c45b1bacc85ba7437d9f7691468f80d5cee3ae45450e3170
   efu_ff.lib           713665     c3efcc49ecc9222540c43e4929826a5d9a987e12798bbc4bbfa98c766c781caa
   efu_ff.spef          50789933   68a8d2b735ced14e57c6bc059d82299a580f6e4350488337ca1ba753ae4460e2
   efu_func.sdc         106420     4abf7383574ce44fed65dde140b8148cbf0e976693e05f69816e16cd7d9a1500
   efu_shift.sdc        114384     c33c4e13673f002df07140c7769d8232f3b5b3cf64af3a4ee02f5030366304ec
   efu_shift_ff.lib     849722     f49544784244ba537c76d44e78dfb1db71a70227fb7f8cc367b3845a5e1a558a
   efu_shift_ss.lib     813581     b710cf44997412a0af125458eb0f254bf628f22b0fe35bdbdbe70f811cada20d
   efu_ss.lib           677117     2501baea37a102ae3adb4c234f81f0a5aa2b13f9e2a4e02512c814bfbc5fe70c
   efu_ss.spef          50789842   9fe74f949a4dfea66a5eeef862465f74f869b4b577fc97a62967b2b177005e33
   efu_tt.lib           697305     b79571963345846c10ed65197d399547dd6f09225225f8e7cc068196e890745b
   efu_tt.spef          50789836   df8a5989b4ca21e27f1a60e6fee6991ac736ecfcde20f56f88811f70659f3fc0
   ==================== ========== ================================================================

The abstract efu.lef is the same file as stepping A's (8fe92bd3...), so
the grade has stepping A's outline, pins and obstructions.

2. Release 1.0 rebuilt
======================

``make signoff`` then rebuilt both steppings in the same checkout, ran
the whole sign-off of each, the own checks, the hand-off of both
steppings and the release bars of both, as release-1.0 did. It took
150 minutes and exited 0. Stepping A's final DEF
(be571597...) and stepping B's (544dc675...) are those that signoff-05
and eco-b-01 signed off. The last lines of the four sign-off runs, in
the order they ran, are below. Every other line of each run was PASS or
N/A, with the same N/A checks as in release-1.0::

   signoff run signoff/efu.toml
   SIGNOFF PASS efu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/efu_b.toml
   SIGNOFF PASS efu_b: 31 passed; not applicable: antenna, rebuilt, levels
   signoff run signoff/efu.toml --release
   SIGNOFF PASS efu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/efu_b.toml --release
   SIGNOFF PASS efu_b: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed on both layouts: the reset paths of both
steppings' netlists, the floorplan and target checks, the scan shift of
all nine chains and the four-state reset of both, 31 layers below M1
equal between A and B, the spare list equal to doc/spares.rst (11 used,
1,375 left), the equivalence checker's ``EQUIVALENT (exit 0)`` for B's
final netlist against B's RTL, and the mutant proof of review case M1.
The hand-off read-back passed for both steppings in 11 sessions each.

Every view of both steppings has the size and SHA-256 that the manifests
of release-1.0 list, but two. The GDS of each has the same size and
another checksum, because its header dates are now written as zero
(stepping A b4387543..., stepping B 8136f1aa...; release-1.0 recorded
12cc3cf8... and 564b703b..., which carry the date of that run). The
shift-mode models efu_shift_ss.lib and efu_shift_ff.lib are new. Their
checksums are listed below.

.. table:: New views of release 1.0's steppings

   ==================== ========== ===== ================================================================
   File                 Bytes      Step  SHA-256
   ==================== ========== ===== ================================================================
   efu.gds              59401558   A     b43875436b1eb4dea7f60ceef2cb118fee92f9189af01819419f832f3e373d7b
   efu_shift_ss.lib     809264     A     21a8e94735ef0d955581f94ece3dc9994f570470a8084a688b647e692d5ee13d
   efu_shift_ff.lib     826499     A     8f361c52a8e785933341a4eea34aee35d72ec1e792e8225aa686009583b2ddab
   efu.gds              59413664   B     8136f1aa5d9afc7b7d0da8a600019f5a2bbe11d45bf17daf898620f0286d3f93
   efu_shift_ss.lib     809293     B     84e33731752f971c1b686c4256ec46337e69bdac736b6d48fe3322df9ed41e9e
   efu_shift_ff.lib     826453     B     a27eb657575a5dfba6700b77f5e63867050b8dd5eaea1a7b6a47847ebe07165c
   ==================== ========== ===== ================================================================

Stepping A's GDS checksum b4387543... is also what two separate merges
of route-07's database gave once their dates were cleared, so a later
rebuild can be held to it.

3. Not run
==========

Stepping B was not built on the grade. The grade's target runs the
release run alone, which is the whole sign-off with the release bars,
and not a plain sign-off run before it. No timing mode for scan capture
was run, as in release-1.0, since the specification does not ask for
one, and flat timing across a hierarchy does not apply to a flat block.
The SRAM timing and power of every run rest on the typical-only views
and the specification's per-macro estimates. The 1.0 GHz figures of the
grade's release run equal those of signoff-1ghz-01 but the simulation
time (its record check passed, 18 of 18). The figures of release 1.0's
steppings equal those that the sign-off runs of release 1.0 reported,
but the simulation time and the mutant score (96.7% of the sampled
mutants killed, against 93.3%), which differed between the runs.
