=============================================================
wide-01: four macro arrangements of the wide-table derivative
=============================================================

The wide-table derivative's five macros were laid out to global route in
the four arrangements of the floorplan description, section 12.3, at
four threads, and judged by the rule fixed there before the runs: no
gcell edge short of tracks after global route, then the best setup slack
at SS at global route, and within 5 ps of it the fewest hold buffers.
The arrangements other than the settings' own were given to make::

   make GRADE=wide PNR_WORK=build/wide/flow-w1 EFU_ARRANGEMENT=north \
     EFU_ROW_ALIGN="north west south west" EFU_ROW_LEVEL=edge pnr-place pnr-cts pnr-grt
   make GRADE=wide PNR_WORK=build/wide/flow-w2 EFU_ARRANGEMENT=south \
     EFU_ROW_ALIGN="north west south west" EFU_ROW_LEVEL=edge pnr-place pnr-cts pnr-grt
   make GRADE=wide PNR_WORK=build/wide/flow-w3 EFU_ARRANGEMENT=south-mirrored pnr-place pnr-cts pnr-grt

W1b is the settings' own (``EFU_ARRANGEMENT = north``, row at the east
edge, macros level on the band's side). The figures at placement come
from ``make pnr-report``, those at the tree and at global route from the
flow's logs and reports, and the macro paths from ``make pnr-macro-paths``
on the global route (global-route parasitics, SS).

1. First judgement, with the macro derate missed
=================================================

The first runs used the netlist synthesized at commit 9b9ed58. W1 and W2
were run before the rows were levelled, with what the settings now give
as the west alignment and ``EFU_ROW_LEVEL = edge``, and W3 with the
macro clock driver placed on the pin side of a mirrored macro (commit
95374c3). W1 was routed while W3 was still being placed (no violation,
+32.7 ps in the flow's report). The rule then took W3, with +24.9 ps at
global route and W1 1.6 ps behind it, because W3 had 418 hold buffers
against 489, and W3 was routed too (no violation, +29.8 ps).

.. table:: First judgement at placement and global route

   ===================================== =============== =============== =============== ===============
   Figure                                W1              W2              W1b             W3
   ===================================== =============== =============== =============== ===============
   Setup WNS / TNS, placed, SS (ps)      −1.4 / −2.0     −44.3 / −543    −44.4 / −765    −50.1 / −348
   Hold buffers at the tree / at GRT     426 / 63        327 / 53        334 / 93        348 / 70
   Edges over capacity / short of        3 / 0           1,447 / 0       15 / 0          72 / 0
   tracks after global route
   Setup WNS at global route             +24.5 ps        +21.1 ps        +8.7 ps         +24.9 ps
   ===================================== =============== =============== =============== ===============

A whole sign-off run on the routed W1, stopped once its results were
read and not recorded, had failed its sdc check::

   fail read/func: constraints/efu_common.sdc:28: cell 'fakeram_256x64' not found
   fail derate/func: u_tables.g_table[0].g_pair.u_sram.u_macro, ... derated 5%, with a
        typical view only (at least 10% each way)

The constraint named the block's two macro masters, so the 256x128
macros kept the standard cells' 5% derate in synthesis and layout. The
pattern now takes every fakeram master (commit b342026), which leaves
the block's netlist unchanged (a648b8ba). The derivative's netlist
changed (6ef6bb58 to 6f1b3ebe), so all four arrangements were judged
again.

2. Second judgement
===================

.. table:: Arrangements at placement and global route (netlist 6f1b3ebe)

   ===================================== =============== =============== =============== ===============
   Figure                                W1              W2              W1b             W3
   ===================================== =============== =============== =============== ===============
   Floorplan check                       10 of 10        10 of 10        10 of 10        10 of 10
   Utilization at the start              60.3%           60.4%           60.3%           60.3%
   Spare share, farthest cell            2.49%, 11.2 um  2.64%, 10.2 um  2.63%, 10.8 um  2.63%, 11.0 um
   Standard cells placed                 41,903          42,387          42,244          42,217
   Standard-cell area                    6,415 um2       6,457 um2       6,443 um2       6,441 um2
   Setup WNS / TNS, placed, SS (ps)      −48.9 / −1,050  −48.4 / −889    −30.7 / −160    −20.8 / −190
   Hold WNS, placed, FF                  −7.6 ps         +0.2 ps         −7.7 ps         +2.1 ps
   Hold buffers at the tree / at GRT     364 / 72        326 / 44        258 / 30        337 / 147
   First routes, over capacity (tracks,  3,830 / 468     18,141 / 2,410  8,318 / 1,255   7,033 / 603
   edges short of tracks)
   Edges over capacity / short of        5 / 0           9 / 0           25 / 0          35 / 0
   tracks after global route
   Wire length at global route           403,329 um      443,585 um      420,614 um      425,121 um
   Setup WNS at global route             +18.0 ps        +28.8 ps        +25.1 ps        +14.1 ps
   Macro paths: into the macros          +358.5 ps       +310.9 ps       +231.1 ps       +337.9 ps
   Macro paths: out of the macros        +355.7 ps       +427.9 ps       +448.8 ps       +438.9 ps
   Macro paths: from capture registers   +105.4 ps       +44.1 ps        +83.8 ps        +63.3 ps
   ===================================== =============== =============== =============== ===============

No arrangement left an edge short of tracks. W2 has the best setup slack
at global route, and W1b, 3.7 ps behind it, has 288 hold buffers against
370, so the rule takes W1b. The row then ends at the east core edge, and
c6 stands level with the 256x128 macros, which are the review's fixes of
T3 and T4.

The worst paths at global route lie in reduction, in the west zone, in
every arrangement (``stage2_rcp`` to ``stage3_t`` in W1b and W2,
``stage2_mantissa`` in W1, ``stage2_exp_quotient`` in W3). The same
arrangement moved by up to 10.7 ps between the two netlists (W3 from
+24.9 to +14.1 ps, W2 from +21.1 to +28.8 ps), more than the arrangements
differ by, so the whole-block slack does not tell them apart, as the
review's case T5 said. The slack from the capture registers into the
array does: it is best where the read data pins face the band (W1,
105.4 ps) and worst in W2 (44.1 ps), whose pins face away from it. The
rule was kept as fixed before the runs, and its choice, W1b, has the
second-best capture slack.

The pictures at placement (``scripts/picture.tcl``) show reduction in
the north-west and reconstruction in the south-west in every
arrangement. In W1 and W1b the array fills the band below the row and
rises into the channels. In W2 it splits between the band above the row
and the south-west, where it pushes reconstruction north. In W3 it fills
the band above the row and the channels' mouths.

3. Route and the steps kept
===========================

W1b was routed from its global route with the derivative's settings, in
``build/wide/flow``, with no router violation and +29.9 ps of setup at
SS in the flow's own report. Its sign-off is signoff-wide-01.

The derivative keeps two steps that the compact derivative's records
justified on its own layout (compact-02): the hold repair that adds
delay only at ends under the margin, and the threshold recovery on the
routed block. To see what each gives on this layout, W1b was routed again
without the recovery (from the global route's database, with
``POST_DETAIL_ROUTE_TCL`` and ``PRE_FILLCELL_TCL`` empty) and with the
flow's padded hold repair (from the placement, with
``HOLD_REPAIR_PADDING`` empty), each in a folder of its own. The figures
are the flow's, at SS, and the cell counts come from each final DEF. The
flow's power uses its default activity, so only the differences count.

.. table:: The compact derivative's steps on W1b (flow figures at SS)

   ============================== =============== =============== ===============
   Figure                         W1b             No recovery     Padded hold
                                                                  repair
   ============================== =============== =============== ===============
   Setup WNS, func SS             +29.9 ps        +29.7 ps        +28.5 ps
   Hold buffers                   327             328             1,059
   Standard cells                 42,755          42,756          43,488
   LVT / RVT / SLVT               11,745 /        13,704 /        11,817 /
                                  29,336 / 1,674  26,015 / 3,037  30,005 / 1,666
   Standard-cell leakage          308.7 uW        385.6 uW        308.7 uW
   ============================== =============== =============== ===============

The recovery moves 1,959 LVT and 1,363 SLVT cells to RVT at 0.2 ps of
setup and cuts the standard-cell leakage by a fifth, and the repair under
the margin needs less than a third of the padded repair's hold buffers.
Both steps are kept.
