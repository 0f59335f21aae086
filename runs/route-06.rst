==============================================
route-06: supply via stacks and a denser mesh
==============================================

signoff-03 left two items open, both in the power grid of
``flow/pdn.tcl``::

   fail rule/M6.W.2: 111 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   fail drop/VDD: 3.9097 % (at most 3), 27.4 mV at u_tables.g_table[3].g_wide.u_sram.u_macro (119.598, 23.328)

The DRC markers sat in the stacked vias from the M5 straps to the M8
mesh, whose M6 and M7 landings were as tall as the 1.6 um M8 strap,
against the 0.64 um that M6 may be wide across its direction. The drop
was worst at the supply pins of table c3. The macro grid's M5 straps
(0.12 um at a 4 um pitch) reached the mesh only through the core straps
around the macro, and the M8/M9 mesh ran at 21.6 um, so each macro's
1.5 mW came down few and long paths.

Three changes were made together, at commit e80d43d. The M5-to-M8
connection is limited to six rows of cuts, which keeps the landings
inside the width rule. The macro straps are 0.216 um wide at a 2 um
pitch and join M8 directly with the same six-row stacks. The M8 and M9
mesh runs at 10.8 um, which doubles the stacks and gives each supply 17
pin shapes on M9 instead of 9. M8 and M9 carry no signals, so the denser
mesh costs no routing tracks, but its stacks block more of M6 and M7.

``make pnr-all`` rebuilt the layout in 2 minutes 41 s, and
``signoff run --only drc,ir,routing,grid`` then passed every item but
the four rows that ``signoff/pending`` still held for the old figures.

.. table:: route-05 and route-06

   ================================== ============= =============
   Figure                             route-05      route-06
   ================================== ============= =============
   M6.W.2 markers                     111           0
   V7.M7.EN.1 markers                 10            0
   Static drop, VDD                   3.91%         0.48%
   Supply pins on M9, each net        9             17
   Edges over capacity, global route  3             2
   Router violations                  0             0
   Setup WNS by the flow, SS          +35.7 ps      +20.9 ps
   Hold WNS by the flow               +13.4 ps      +12.0 ps
   ================================== ============= =============

The pending list was emptied, and the whole sign-off of this layout is
signoff-04.
