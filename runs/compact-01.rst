====================================================
compact-01: three macro arrangements of the 60% core
====================================================

The compact derivative's core (162.918 um by 125.280 um) was laid out to
global route with three macro arrangements (floorplan description,
section 11.5), from the block's netlist (``build/synth/efu.v``) and the
settings of commit 5b59abe at four threads. P2 is the plan of section
11.4. P1 and P3 are the same run with other rows given to make::

   make GRADE=compact PNR_WORK=build/compact-p1/flow \
     "EFU_NORTH_ROW={7 MY} {gap} {8 R0} {0 MY} {gap} {1 R0}" \
     "EFU_SOUTH_ROW={gap} {6 R0} {2 MY} {gap} {3 R0} {4 MY} {gap} {5 R0}" pnr-place pnr-cts pnr-grt
   make GRADE=compact PNR_WORK=build/compact-p3/flow \
     "EFU_SOUTH_ROW={8 R0} {6 MY} {gap} {4 MY} {gap} {5 R0}" pnr-place pnr-cts pnr-grt

Each placed layout passed the floorplan check with the derivative's
settings (10 of 10, utilization 59.9 to 60.0% against an aim of 60%). The
figures at placement come from ``make pnr-report`` (placement parasitics,
ideal clocks), those at the tree and at global route from the flow's own
reports.

.. table:: Arrangements at placement and global route

   ===================================== =============== =============== ===============
   Figure                                P1              P2              P3
   ===================================== =============== =============== ===============
   West zone                             45.6 um         51.3 um         51.3 um
   Spare groups                          123             126             123
   Standard cells placed                 41,468          41,424          41,402
   Standard-cell area                    6,350 um2       6,348 um2       6,343 um2
   Setup WNS / TNS, placed, SS (ps)      −54.2 / −1,297  −15.6 / −86     −78.8 / −872
   Hold WNS, placed, FF                  −5.8 ps         +1.0 ps         +1.3 ps
   Setup WNS after the tree's repair     +31.2 ps        +26.9 ps        +18.8 ps
   Hold buffers at the tree / at GRT     380 / 64        283 / 62        322 / 68
   First global routes, over capacity    3,855 tracks    6,440 tracks    4,657 tracks
   Edges over capacity after the passes  1               4               2
   Edges short of tracks after them      0               0               0
   Setup WNS at global route             +26.3 ps        +25.7 ps        +19.4 ps
   ===================================== =============== =============== ===============

In every arrangement the placed misses are in reduction, in the west
zone: ``stage3_remainder`` in P1, ``stage3_t`` in P3, and
``stage2_trig_quotient`` and ``stage2_exp_quotient`` in P2. P1's zone is
5.7 um narrower, which packs reduction closer to its limit. In P3 the
c4/c5 channel moves east, and the array pulls reduction's outputs
further from its cones. The pictures show reduction in the north-west,
reconstruction in the south-west and the array filling the band, the
channels' mouths and, in P2, the open south-east region.

The paths from the 512 read capture registers into the array, which
the review's case C5 asked for, were timed on each placed layout in a
laypnr session of its own (``report_checks`` and ``find_timing_paths``
from ``u_tables.tab_*``, placement parasitics, SS). Their worst slack
by table is listed below.

.. table:: Worst setup slack from the read capture registers, placed (ps)

   ====== ================= ======== ======== ========
   Table  First stage fed   P1       P2       P3
   ====== ================= ======== ======== ========
   c0     unit 1            +309.5   +253.4   +247.3
   c1     unit 1            +56.5    +121.9   +103.1
   c2     unit 2            +190.1   +279.8   +293.8
   c3     unit 2            +145.3   +140.9   +108.6
   c4     unit 0            +270.0   +233.2   +311.3
   c5     unit 0            +62.9    +59.8    +78.2
   c6     ``c6_hold``       +769.1   +775.0   +689.7
   ====== ================= ======== ======== ========

The c5 registers feed unit 0 with the least slack in every arrangement.
P3's staggered channel gives them 18 ps more than P2, but no capture
path is near the limit, and P3 lost more in reduction.

No arrangement left an edge short of tracks, and the edges over their
adjusted capacity (1, 4 and 2) all had free tracks, as in route-07. The
rule of section 11.5 therefore chose by setup slack at global route:
P1 and P2 lie 0.6 ps apart, and P2 took 345 hold buffers against P1's
444. P3 was 6.3 ps behind. P2 was taken and routed (compact-02).
