==========================================
route-01: first routed layout and its gaps
==========================================

The placement of place-02 was taken through the clock tree, global and
detailed routing, fill, the final report and the GDS merge at commit
c42bf4d with the layout scripts of this run, and the final DEF was timed
by ``signoff run --only slack,electrical``.

The trees met their bound. The clk tree has 268 LVT buffers over 5,628
sinks, with a latency of 198 to 218 ps and 20 ps of skew at SS, and the
nine macro clock pins were hung on six clk leaves after it was built.
Repair after the tree took setup at SS from −52.5 ps to +25.3 ps and hold
from −63.4 ps to +9.7 ps. Global routing left one gcell edge one track
over its adjusted capacity, with free tracks. Detailed routing ended with
no violation, and the flow's final timing read +20.6 ps of setup and
+9.3 ps of hold.

The functional mode passed at every corner. The shift mode and the port
check did not::

   fail removal/shift/SS -0.008819 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESETN; 1 of 4 endpoints miss
   fail hold/shift/SS -0.0318 ns (at least 0), scan_in[5] to u_recon.u_side.entry2[32]$_DFF_P_/SI; 8 of 11829 endpoints miss
   fail hold/shift/FF -0.021862 ns (at least 0), scan_in[5] to u_recon.u_side.entry2[32]$_DFF_P_/SI; 5 of 11829 endpoints miss
   fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_in[3], scan_in[4], scan_in[5] and 12 more

The flow repairs with the functional SDC alone, in which the scan ports
are held by case analysis and the resets have no hold relation. So the
scan inputs reach the chain heads with no delay, the reset release is
not padded for removal, and the placement repair skips the scan ports
when it buffers the ports.

Two changes followed. A buffer is placed at the pin of every scan port
before the clock tree (``flow/port_buffers.tcl``). An ECO stage on the
routed database repairs the shift mode and then the functional mode on
extracted parasitics (``flow/eco.tcl``, route-02).

.. table:: route-01 at sign-off (extracted, ps)

   ============== ======== ======== ======== ========
   Mode           Setup SS Hold SS  Hold TT  Hold FF
   ============== ======== ======== ======== ========
   func           +29.0    +19.1    +13.6    +9.0
   shift          +3,495   −31.8    −24.4    −21.9
   ============== ======== ======== ======== ========

The run had 43,976 standard cells (6,566 um2), 7.8% of them SLVT.
