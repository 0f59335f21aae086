==============================================
route-07: scan chains regrouped by clock leaf
==============================================

The closure record of route-06 (runs/closure-a.rst) traced 720 of the
1,285 hold buffers to scan links between neighbouring flops. The chains
were stitched by location after global placement, before the clock tree
existed, so 4,088 links joined flops on different clock nets. Such a
link sees the skew between two leaves and needed padding in shift, while
only 3 of 1,543 links within one leaf did.

``flow/scan_restitch.tcl`` now runs in the hook after the clock tree, ahead
of the repair there (commit 79051fe). It traces every chain back from its
output gate, keeps the chain's flops and length, and regroups them so that
the flops of one clock net follow each other in their earlier order. Each
flop's scan input takes the nearest buffered copy of the previous flop's
output, and repeaters left without a load are removed. The flow log of the
tree stage reads::

   [INFO FLW-0955] Scan links between clock nets: 4088 before, 450 after; 23 repeaters removed.

The stages from the tree on were run again with ``make pnr-cts`` to
``make pnr-gds`` at four threads (1 minute 42 s). ``make scan-shift`` on
the new netlist traced and shifted all nine chains with their old lengths
(704, 703 for chains 1 to 7, and 88). The whole sign-off of this layout is
signoff-05.

.. table:: route-06 and route-07

   ================================== ============= =============
   Figure                             route-06      route-07
   ================================== ============= =============
   Scan links between clock nets      4,088         450
   Hold buffers                       1,285         705
   Standard cells                     43,659        42,580
   Standard-cell area                 6,534 um2     6,470 um2
   Wire length (sign-off)             398,004 um    331,760 um
   Setup WNS, func SS (sign-off)      +33.6 ps      +43.0 ps
   Hold WNS, FF (sign-off)            +11.6 ps      +11.3 ps
   Edges over capacity, global route  2             1
   Router violations                  0             0
   ================================== ============= =============

The one gcell edge left over its adjusted capacity by the global route has
free tracks beside it ("0 edges short of tracks" in the flow log), and
detailed routing ends with no violation. Nothing was given away in setup
margin. The placement before the tree is the same as in route-06.
