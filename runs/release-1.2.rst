============================================
release-1.2: the grade's second layout
============================================

Release 1.2 replaces the 1.0 GHz grade's layout of release 1.1 with
grade-04b's, which has threshold recovery by slack and a hold repair
that adds delay only where the margin is missed. Release 1.0's steppings
are unchanged. Commit 24a476a was cloned into an empty folder, with an
empty build folder, and ``make signoff-1ghz`` ran at four threads for
the layout, from 12:55 to 13:35, and exited 0. One whole sign-off
run was active at a time; a run of the CI entry (``.ci/run``, in
another clone with an empty home folder) overlapped it and passed in 15
minutes 46 seconds.

1. The 1.0 GHz grade
====================

``make signoff-1ghz`` synthesized the grade at 1000 ps, laid it out to
GDS, ran the project's own checks on its layout, wrote and read back its
hand-off views and ran ``signoff run signoff/efu_1ghz.toml --release``.
The layout is grade-04b's, bit for bit: the final DEF (487ca201...) and
GDS (7188a734...) have the SHA-256 of the layout that signoff-1ghz-02
signed off. The release run is the whole sign-off with the release bars
on top. Its verdict lines follow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 49 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  macros       11 of 11 items passed, 63 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  crossings    8 of 8 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  slack        45 of 45 items passed, 185 s
   PASS  corners      11 of 11 items passed, 188 s
   PASS  bench        14 of 14 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  routing      6 of 6 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 507 s
   PASS  clocks       16 of 16 items passed, 507 s
   PASS  exceptions   3 of 3 items passed, 507 s
   PASS  sdc          21 of 21 items passed, 507 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  gatesim      20 of 20 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 694 s
   PASS  power        4 of 4 items passed, 775 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  rtl          7 of 7 items passed, 1765 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 86 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS efu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the release run's 18 figures with those that
signoff-1ghz-02 wrote to runs/signoff.csv, and all matched. The rtl check
left 211 of 17,614 compare points, this time in reduction's exponent
quotient, to 20,000 random cycles (signoff-1ghz-02: 275, in the rounding
stage). The mutants check left one survivor, review case M1, proved
unobservable.

The own checks all passed on the grade's layout: ``RESET PATHS PASS``,
the floorplan check (10 passed: macro rows, keep-outs, pin edges, port
registers within 4.5 um of their pins, routing layers M2 to M7, 50.6%
utilization at the start, 126 spare groups at 2.54% of cell area and
11.6 um at most from any cell, chains of 704, 703 (seven times) and 88
flops), the target check (SLVT 5.75% by count and 3.70% by area, core
1.301:1), ``SCAN SHIFT PASS`` on the final netlist through all nine
chains, ``XPROP PASS`` on the RTL and on the final netlist, and the
equivalence checker's ``EQUIVALENT (exit 0)`` for the final netlist
against the RTL. The hand-off read-back passed in 11 sessions.

The grade's views, as its manifest (stepping A of the 1.0 GHz grade,
checkout 24a476afd05c) lists them, are below.

.. table:: Hand-off views of the 1.0 GHz grade, release 1.2

   ==================== ========== ================================================================
   File                 Bytes      SHA-256
   ==================== ========== ================================================================
   efu.gds              61321860   7188a734ac4f0298a4a50c9a196f39e813b9064f5ca7c975046c56f5372ac211
   efu.lef              42888      8fe92bd3f0458efa087382dbe736b3428d64eda259c3278e0298c7ff56d0d82d
   efu.v                8792631    5c7ba64193a2b5e86f17830ee1517ad56c4e38496e3a4d249afdf05ad6bc4a9c
   efu_ff.lib           708361     16bec6598d433c8423d3c53d971db81cb14d5c21bb76c414631df199a9efd5c9
   efu_ff.spef          50163254   d6a4bf09a13f63d743fb806e58a0c92d20c1a72f02b74bfd8754a63db87db650
   efu_func.sdc         104674     66bea63818ef128cffe276bddf1a8727a88ccf644d62d966151054acfae1e470
   efu_shift.sdc        105042     574395c436527308c6c688394a94fc04ccb5fb9d201aec59043f3afacb6cbf87
   efu_shift_ff.lib     843981     2d81fcf6ec1a7c20e5f66ef6e8281cd8ec123f948c4020988d25c1f419ffc0f4
   efu_shift_ss.lib     809510     9f005120feba5757bf56f8709c7153dc6fb04d3514bf0ecde8bbf230cfaabf60
   efu_ss.lib           676630     b559ef5d6eecc2e5979cbc6717c7e5d83289c1c1beaa067398fcb1f873654d1f
   efu_ss.spef          50163252   4f2a75b18a19cd390d35228283d03bf209a7a1237533f05566588621eec23294
   efu_tt.lib           698094     58296d7dd520b61b8863d35cdb55e8af6d8f00dee02156aba04549a64fe18479
   efu_tt.spef          50163249   86488a91b78bd48b9560b8f518dc51bb51bea79df57400f7f5ffdc72b73067eb
   ==================== ========== ================================================================

The abstract efu.lef is again the same file as stepping A's (8fe92bd3...),
so the grade keeps stepping A's outline, pins and obstructions. The
netlist, SPEF, SDC and timing models differ from release 1.1's, since
the layout is new.

2. Release 1.0's steppings
==========================

Three files that ``make signoff`` of release 1.0 reads changed since
release 1.1: the Makefile and tools/pnr.mk, which now run the own
floorplan, placement and target checks in the layout tool, and add the
grade's hold-repair hook, which is off unless a layout's settings ask for
it, and signoff/efu.toml, whose four fault commands run those checks the
same way. Every other change is to files of the grade, documents, runs
or report scripts that no target of release 1.0 reads. A clean checkout
of commit 75af582, which holds all three changes, was built with ``make
layouts`` and ``make handoff`` (17 minutes). Stepping A's final DEF
(be571597...) and stepping B's (544dc675...) are those of route-07 and
eco-b-01, and all 26 views of both steppings have the SHA-256 that
release-1.0 and release-1.1 list. The fault commands of stepping A were
run on that build's layout at commit e29955e, where they first ran in the
layout tool (``signoff run signoff/efu.toml --only faults``: ``PASS
faults 9 of 9 items passed, 39 s``). No whole sign-off of release 1.0's
steppings was run, since their layouts and views are unchanged.

3. Not run
==========

Stepping B was not built on the grade. No timing mode for scan capture
was run, as in the earlier releases, since the specification does not
ask for one, and flat timing across a hierarchy does not apply to a flat
block. The SRAM timing and power of every run rest on the typical-only
views and the specification's per-macro estimates. The grade's leakage
at SS comes from the power check at SS run on grade-04b's identical
files (signoff-1ghz-02), not from the release run, which checks power at
TT.
