==============
Run table
==============

Each row is one run of the flow, named by its record. Slacks are at the
slow corner (SS, 0.63 V, 100 C) in the functional mode, in ps. Cells are
standard cells without taps, fill or macros; area is standard-cell area.
Figures that rest on the typical-only SRAM views are estimates.

.. table:: Runs

   ========== ======== =========== ======== ========= ====== ======== ===== ========= ========= ================================
   Run        Commit   Stage       WNS (ps) TNS (ps)  Hold   Overflow DRC   Cells     Area um2  Decision
   ========== ======== =========== ======== ========= ====== ======== ===== ========= ========= ================================
   synth-01   f4020fb  synthesis   −95 [1]  −10,893   .      .        .     31,973    4,625     three multiply-add units
   place-01   f4020fb  placement   −4.9     −5.0      −2.4   .        .     34,836    5,384     outline from area at 50%
   synth-02   39f5df6  synthesis   0 [2]    .         .      .        .     37,625    5,594     .
   place-02   c42bf4d  placement   −27.0    −540      −7.6   .        .     40,990    6,317     placed WNS within 5%
   route-01   c42bf4d  GDS         +29.0    0         −31.8  1        0     43,976    6,566     scan port buffers, routed ECO
   route-02   c42bf4d  GDS         +35.7    0         +13.6  1        0 [3] 44,780    6,636     own driver for each macro clock
   route-03   c42bf4d  GDS         +34.7    0         +13.4  4        0 [3] 44,440    6,608     ECO in common commands
   route-04   c42bf4d  GDS         +34.7    0         +13.4  4        0 [3] 44,528    6,615     flow unchanged for new RTL
   route-05   9ae505a  GDS         +46.0    0         +12.9  3        0 [3] 43,706    6,545     grid drc and drop open
   route-06   e80d43d  GDS         +33.6    0         +11.6  2        0     43,659    6,534     SIGNOFF PASS (signoff-04)
   route-07   79051fe  GDS         +43.0    0         +11.3  1        0     42,580    6,470     SIGNOFF PASS (signoff-05)
   eco-b-01   c281360  GDS, B      +43.0    0         +11.3  .        0     42,580    6,470     SIGNOFF PASS (efu_b), metal
                                                                                                only, from route-07
   release-   601ccae  GDS, A and  +43.0    0         +11.3  1        0     42,580    6,470     make signoff from a clean
   1.0 [4]             B                                                                        checkout, release bars passed
   grade-00   15da758  GDS, timed  −68.0    −6,288    +11.3  1        0     42,580    6,470     route-07 at 1.0 ns: reduction,
                       at 1.0 ns                                                                array, reconstruction miss
   grade-01   15da758  GDS         +19.5    0         +12.4  . [5]    0     44,670    6,649     synthesis at the grade's
              [5]                                                                               period closes every class
   grade-02   15da758  GDS         +31.4    0         +12.4  2        0     44,535    6,641     repair margin of 30 ps; the
                                                                                                grade's layout
   signoff-   15da758  GDS         +31.4    0         +12.4  2        0     44,535    6,641     SIGNOFF PASS (efu_1ghz)
   1ghz-01
   release-   9fe2176  GDS, grade  +31.4    0         +12.4  2        0     44,535    6,641     make signoff-1ghz and make
   1.1 [6]             A and B                                                                  signoff from a clean checkout
   grade-03   c814f2b  GDS         +39.0    0         +11.5  2        . [8] 43,776    6,593     threshold recovery by slack:
              [7]                                                                               802 hold buffers
   grade-03b  c814f2b  GDS         +37.1    0         +11.5  2        0     43,784    6,593     recovery also after routing:
              [7]                                                                               810
   grade-03c  c814f2b  GDS         +42.0    0         +11.5  1        0     43,828    6,596     recovery also before global
              [7]                                                                               route: 831
   grade-04   c814f2b  GDS         +43.3    0         +7.4   1        0     43,413    6,566     hold repair without padding:
              [7]                                                                               426
   grade-04b  c814f2b  GDS         +42.4    0         +7.4   1        0     43,413    6,566     with recovery after routing;
              [7]                                                                               the grade's layout
   grade-05a  c814f2b  GDS         +41.7    0         +7.3   1        0     43,869    6,594     capture gate drives its
              [7]                                                                               registers: 524, rejected
   grade-05b  c814f2b  GDS         +40.2    0         +7.2   3        0     44,122    6,597     stage gates on one leaf: 466,
              [7]                                                                               rejected
   grade-05c  c814f2b  GDS         +44.2    0         +7.4   2        0     44,116    6,593     stronger capture gate: 445,
              [7]                                                                               rejected
   signoff-   75c3ffa  GDS         +42.4    0         +7.4   1        0     43,413    6,566     SIGNOFF PASS (efu_1ghz),
   1ghz-02                                                                                      grade-04b rebuilt
   release-   24a476a  GDS, grade  +42.4    0         +7.4   1        0     43,413    6,566     make signoff-1ghz from a clean
   1.2 [9]                                                                                      checkout, release bars passed
   eco-b-     cd8862b  GDS, grade  +43.0    0         +7.4   .        0     43,413    6,566     metal only from grade-04b,
   1ghz-01             B                                                                        spares chosen by timing
   signoff-   cd8862b  GDS, grade  +43.0    0         +7.4   .        0     43,413    6,566     SIGNOFF FAIL: sticky run finds
   1ghz-b-01           B                                                                        no reg_clk drift at 1.0 ns
   signoff-   9124141  GDS, grade  +43.0    0         +7.4   .        0     43,413    6,566     SIGNOFF PASS (efu_1ghz_b)
   1ghz-b-02           B
   release-   38a3b2e  GDS, grade  +43.0    0         +7.4   .        0     43,413    6,566     make signoff-1ghz from a clean
   1.3 [10]            A and B                                                                  checkout, release bars passed
   compact-   5b59abe  global      +26.3    0         +10.0  1        .     41,468    6,350     release 1.0's rows on the 60%
   01 P1      [11]     route                                                                    core: more hold buffers
   compact-   5b59abe  global      +25.7    0         +10.2  4        .     41,424    6,348     constant tables facing the
   01 P2      [11]     route                                                                    west zone: chosen
   compact-   5b59abe  global      +19.4    0         +10.1  2        .     41,402    6,343     staggered channels: 6 ps
   01 P3      [11]     route                                                                    behind, rejected
   compact-   5b59abe  GDS         +39.5    0         +8.6   4        0     42,560    6,472     both recovery steps: tree
   02a                                                                                          grows, signoff-compact-01
   compact-   5b59abe  GDS, flow   +21.5    0         .      3        0     42,713    .         no recovery, padded hold
   02b        [12]                                                                              repair: 708 hold buffers
   compact-   5b59abe  GDS, flow   +26.4    0         .      1        0     42,345    .         no recovery: 248 uW of
   02c        [12]                                                                              leakage at SS
   compact-   11e88d0  GDS         +36.1    0         +8.9   1        0     42,345    6,449     recovery on the routed block
   02d                                                                                          only: the derivative's layout
   eco-b-     11e88d0  GDS,        .        .         .      .        0     42,345    6,449     metal only from 02d, spares
   compact-01          compact B                                                                chosen by timing
   signoff-   5b59abe  GDS         +39.5    0         +8.6   4        0     42,560    6,472     SIGNOFF FAIL: planted faults
   compact-01                                                                                   without the settings
   signoff-   11e88d0  GDS         +36.1    0         +8.9   1        0     42,345    6,449     SIGNOFF PASS (efu_compact)
   compact-02
   signoff-   11e88d0  GDS,        +36.1    0         +8.9   .        0     42,345    6,449     SIGNOFF PASS (efu_compact_b)
   compact-b-          compact B
   01
   release-   37e571c  GDS,        +36.1    0         +8.9   1        0     42,345    6,449     make signoff-compact from a
   1.4 [13]            compact A                                                                clean checkout, release bars
                       and B                                                                    passed
   eco-c-     69e8553  GDS,        .        .         .      .        0     42,345    6,449     metal only from compact B,
   compact-01          compact C                                                                spares chosen by timing
   signoff-   722f72a  GDS,        +36.1    0         +9.0   .        0     42,345    6,449     SIGNOFF PASS (efu_compact_c)
   compact-c-          compact C
   01
   release-   2daad42  GDS,        +36.1    0         +8.9   1        0     42,345    6,449     make signoff-compact from a
   1.5 [14]            compact A,                                                               clean checkout, release bars
                       B and C                                                                  passed for all three
   wide-01    a0b6e7a  global      +24.5    0         +10.0  3        .     .         .         first judgement, macro derate
   W1 [15]             route                                                                    missed: W3 chosen, then redone
   wide-01    9d53ac4  global      +18.0    0         .      5        .     41,903    6,415     rows from the west zone, each
   W1 [15]             route                                                                    macro flush with its edge
   wide-01    9d53ac4  global      +28.8    0         .      9        .     42,387    6,457     south row: read data pins
   W2 [15]             route                                                                    away from the band
   wide-01    9d53ac4  global      +25.1    0         .      25       .     42,244    6,443     north row at the east edge, c6
   W1b [15]            route                                                                    level: chosen
   wide-01    9d53ac4  global      +14.1    0         .      35       .     42,217    6,441     south row mirrored about the
   W3 [15]             route                                                                    horizontal axis
   wide-01    9d53ac4  GDS, flow   +29.7    0         .      25       0     42,756    .         W1b without the routed
   norec [15]                                                                                   recovery: more leakage
   wide-01    9d53ac4  GDS, flow   +28.5    0         .      .        0     43,488    .         W1b with the padded hold
   pad [15]                                                                                     repair: 1,059 hold buffers
   wide-02    377483f  plans of    .        .         .      .        .     .         .         a spare for every role of
                       B and C                                                                  steppings B and C
   signoff-   bb23bf8  GDS         +40.0    0         +7.6   25       0     42,755    6,522     SIGNOFF FAIL: planted faults
   wide-01                                                                                      of two own checks
   signoff-   a6f2379  GDS         +40.0    0         +7.6   25       0     42,755    6,522     SIGNOFF PASS (efu_wide)
   wide-02
   release-   2808903  GDS, wide   +40.0    0         +7.6   25       0     42,755    6,522     make signoff-wide from a clean
   1.6 [16]            A                                                                        checkout, release bars passed
   wide-03a   00ce861  GDS, flow   +30.7    0         .      .        .     42,755    6,522     1.6's routed block, cells left
              [17]                                                                              tried singly: 342 uW (est.)
   wide-03b   00ce861  GDS, flow   +34.9    0         +10.1  33       0     43,071    6,536     registers to RVT after
              [17]                                                                              placement: 311 uW (est.)
   wide-03c   d02a170  GDS, flow   +16.8    0         +10.2  43       .     43,091    .         registers also singly at
                                                                                                placement: rejected
   wide-03d   8b04651  GDS, flow   +32.5    0         +10.1  33       0     43,071    6,536     routed cells tried singly:
                                                                                                239 uW at SS, chosen
   signoff-   8b04651  GDS         +42.1    0         +8.8   33       0     43,071    6,536     SIGNOFF PASS (efu_wide)
   wide-03
   release-   7341ea4  GDS, wide   +42.1    0         +8.8   33       0     43,071    6,536     make signoff-wide from a clean
   1.7 [18]            A                                                                        checkout, release bars passed
   eco-b-     0ab9c37  GDS,        .        .         .      .        0     43,071    6,536     metal only from 03d, spares of
   wide-01             wide B                                                                   the plan at placement
   signoff-   0ab9c37  GDS,        +42.1    0         +8.8   .        0     43,071    6,536     every check passed but the
   wide-b-01           wide B                                                                   record, then written
   eco-c-     2c527b7  GDS,        .        .         .      .        0     43,071    6,536     metal only from wide B, five
   wide-01             wide C                                                                   decode gates
   signoff-   2c527b7  GDS,        +42.1    0         +8.8   .        0     43,071    6,536     SIGNOFF PASS (efu_wide_c)
   wide-c-01           wide C
   release-   ba7bc5e  GDS, wide   +42.1    0         +8.8   33       0     43,071    6,536     make signoff-wide from a clean
   1.8 [19]            A, B and C                                                               checkout, release bars passed
                                                                                                for all three
   reset-     a07891b  GDS, block  +9.9     0         +12.2  2        0     43,045    6,512     reset cuts bounded: SIGNOFF
   bounds-01           A and B                                                                  PASS (efu, efu_b)
   [20]
   reset-     a07891b  GDS, grade  +33.7    0         −5.7   4        0     43,825    6,585     SIGNOFF FAIL: removal in shift
   bounds-01           A                                                                        at the core reset synchronizer
   [20]
   reset-     57b6ddc  GDS, grade  +10.5    0         +9.2   4        0     43,825    6,585     removal repaired by flavor:
   bounds-01           A and B                                                                  SIGNOFF PASS (efu_1ghz, _b)
   [20]
   reset-     c05a52f  GDS,        +21.8    0         +9.4   1        0     42,131    6,446     port register put back: SIGNOFF
   bounds-01           compact                                                                  PASS (efu_compact, _b, _c)
   [20]                A, B and C
   reset-     a07891b  GDS, wide   +8.4     0         +10.0  2        0     43,113    6,549     SIGNOFF PASS (efu_wide, _b,
   bounds-01           A, B and C                                                               _c)
   [20]
   ========== ======== =========== ======== ========= ====== ======== ===== ========= ========= ================================

[1] Ideal clocks, wires by fan-out, before repair. The synthesis estimate
of the layout meets 1111 ps with 4 ps to spare.

[2] The synthesis estimate of the layout meets 1111 ps with 1 ps to spare.

Placement rows are at the slow corner with placement parasitics and ideal
clocks; hold is the fast corner's worst slack. Synthesis areas are
Liberty areas, placement areas are LEF areas.

Layout rows are timed by sign-off on the extracted layout. Hold is the
worst over both modes and all corners (route-01: the shift mode at SS).
Overflow counts the gcell edges that global routing leaves over their
adjusted capacity, all with free tracks. DRC is the router's count after
detailed routing.

[3] The sign-off deck found 117 markers of M6.W.2 and 12 of V7.M7.EN.1
in the supply via stacks from M5 to M8 in route-02 to route-04
(signoff-01, signoff-02), and 111 and 10 in route-05 (signoff-03).

[4] The row is release-1.0. Both steppings reproduced route-07 and
eco-b-01 and their figures exactly.

[5] grade-01 ran with flow/config_1ghz.mk holding only the include of
the 900 MHz settings and the period, that is commit 15da758 without its
setup margin. Its global-route report was overwritten by grade-02 before
it was read.

The grade rows are timed at the grade's limits (1.0 ns), by
``signoff run signoff/efu_1ghz.toml``; grade-00 is route-07's layout.

[6] The row is release-1.1, with the grade's figures. It repeated
grade-02, route-07 and eco-b-01 and their sign-off figures.

[7] Each grade-03 to grade-05 run used the settings of commit c814f2b,
with the changes its record names given to make. grade-03 ran from
synthesis. The others started from a stage that grade-03 had saved:
grade-03b from its global route, grade-03c from its tree, and grade-04
to grade-05c from its placement.

[8] grade-03's router log was removed before it was read. Its overflow
is that of its global route, which grade-03b took over.

[9] The row is release-1.2, with the grade's figures. It repeated
grade-04b's layout and signoff-1ghz-02's figures. Release 1.0's
steppings were rebuilt from commit 75af582 with their layouts and views
unchanged.

[10] The row is release-1.3, with the figures of the grade's stepping
B. It repeated grade-04b and eco-b-1ghz-01 and the figures of
signoff-1ghz-02 and signoff-1ghz-b-02. An earlier run of the same
target at commit abebda0 failed only the record bar of stepping B,
whose recorded figures were committed after it. Release 1.0's steppings
were rebuilt from commits cd8862b and 38a3b2e with their layouts and
views unchanged.

[11] The compact rows are the derivative's, on its own outline
(21,674 um2 against 25,853 um2), timed at the block's limits. The
compact-01 rows are at global route, with the flow's own estimate after
the repair at the tree; their hold column is the flow's hold slack at
that stage and their overflow counts the edges over adjusted capacity
after the router's passes, none short of tracks.

[12] compact-02b and compact-02c are figures of the flow's final report
on its own extraction. They were not signed off.

[13] The row is release-1.4, with the figures of the derivative's
stepping A. It repeated layout 02d and eco-b-compact-01 and the figures
of signoff-compact-02 and signoff-compact-b-01. Release 1.0's and
release 1.3's steppings were rebuilt from commit 8ec0784 with their
layouts and views unchanged.

[14] The row is release-1.5, with the figures of the derivative's
stepping A. It repeated layout 02d, eco-b-compact-01 and
eco-c-compact-01 and the figures of signoff-compact-02,
signoff-compact-b-01 and signoff-compact-c-01. Release 1.0's and
release 1.3's steppings were rebuilt from commit 722f72a with their
layouts and views unchanged.

[15] The wide rows are the wide-table derivative's, on the compact
derivative's outline, timed at its locked limits. The wide-01 rows at
global route give the flow's setup estimate after the repair at the
tree, and their overflow counts the edges over adjusted capacity after
the router's passes, none short of tracks. The first W1 row is of the
first judgement, whose netlist the macro derate had missed
(runs/wide-01.rst, section 1); the other three arrangements of that
judgement are listed there. It ran on the scripts that commit a0b6e7a
took in, before the rows were levelled, which commit 9d53ac4 keeps as
``EFU_ROW_LEVEL = edge``. The norec and pad rows are figures of the
flow's final report on its own extraction, and were not signed off.

[16] The row is release-1.6, with the wide-table derivative's figures.
It repeated W1b's layout and the figures of signoff-wide-02. Releases
1.0, 1.3 and 1.5 were rebuilt from commit a553063 with their layouts and
views unchanged.

[17] The wide-03 rows are figures of the flow's final report on its own
extraction; their leakage is the power check's at SS for 03d and an
estimate for the others (runs/wide-03.rst, section 4). wide-03a ran as
a scratch stage on release 1.6's routed database. wide-03b ran at
commit 00ce861 with ``EFU_REGISTER_RECOVERY_SLACK = 45`` given to make,
which commit d02a170 then took into the settings.

[18] The row is release-1.7, with the wide-table derivative's figures.
It repeated 03d's layout and the figures of signoff-wide-03. Releases
1.0, 1.3 and 1.5 were rebuilt from commit 7341ea4 with their layouts and
views unchanged.

[19] The row is release-1.8, with the figures of the wide-table
derivative's stepping A. It repeated 03d's layout, eco-b-wide-01 and
eco-c-wide-01 and the figures of signoff-wide-03, signoff-wide-b-01 and
signoff-wide-c-01. Releases 1.0, 1.3 and 1.5 were rebuilt from commit
ba7bc5e with their layouts and views unchanged.

[20] The rows are runs/reset-bounds-01.rst, with the figures of each
level's stepping A. WNS is the functional setup at SS, which in every
layout is the bounded cut of ``op_ready`` by ``rst_n``. Each row's commit
is the one its layouts were built at, and commit 57b6ddc builds all ten
final layouts of the record bit for bit from a clean checkout. The
grade's first row is its first layout, whose run failed removal in
shift (hold column).
