==================================================
route-05: the whole flow on the netlist of 8fe8ad5
==================================================

The RTL moved on while route-01 to route-04 were made. The netlist was
synthesized again from the RTL of commit 8fe8ad5, where the reset
synchronizers' scan bypass is built on fixed cells, and ``make pnr-all``
took it from the floorplan to the hand-off views in a fresh folder in
2 minutes 51 s at four threads. No layout script or setting was changed
for it.

.. table:: route-04 and route-05 by the flow (ps)

   ================================== ========== ==========
   Figure                             route-04   route-05
   ================================== ========== ==========
   Hold WNS after the tree            −41.3      −24.3
   Hold buffers at the tree           841        479
   Hold buffers at global route       947        422
   Shift hold before the ECO          −41.6      −19.9
   Hold buffers in the shift ECO      821        375
   Hold buffers in the functional ECO 61         31
   Setup WNS, routed, SS              +27.0      +35.7
   Hold WNS, routed                   +13.6      +13.4
   Edges over capacity, global route  4          3
   Router violations                  0          0
   Standard cells                     44,528     43,706
   Standard-cell area                 6,615 um2  6,545 um2
   SLVT share                         6.3%       7.0%
   ================================== ========== ==========

The clk tree has a latency of 186 to 208 ps with 22 ps of skew, and
detailed routing left 398,193 um of wire.

Sign-off timed the layout as below (signoff-03). No endpoint misses in
either mode, and the clock, electrical, parasitics and routing checks
passed.

.. table:: route-05 at sign-off (ps)

   ====== ========== ========== ========== ==========
   Mode   Setup SS   Hold SS    Hold TT    Hold FF
   ====== ========== ========== ========== ==========
   func   +46.0      +33.3      +21.6      +12.9
   shift  +3,525     +32.6      +21.6      +12.9
   ====== ========== ========== ========== ==========
