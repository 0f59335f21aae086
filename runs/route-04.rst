=============================================
route-04: the routed repair in plain commands
=============================================

The ECO stage of route-02 and route-03 called a repair command of the
router's own, which the layout scripts must not name. ``flow/eco.tcl``
now does the same work with the common commands. It extracts and reads
the parasitics for each corner, notes the place and master of every
cell, starts an incremental global route, repairs setup and hold with
the flow's margins, legalizes, removes the wires of every net on a new,
moved or resized cell, ends the incremental route and routes in detail.
It then extracts again and reports. The skew bound of the clock tree
moved from ``flow/config.mk`` to the make include of the router for the
same reason. The flow was run again from the clock tree at commit
c42bf4d.

.. table:: ECO rounds of route-04 (flow extraction)

   ================ ======== ======== ======== ======== ========= ==========
   Round            Setup    Hold     Hold     Hold     Nets      Router
                    before   before   after    buffers  rerouted  markers
   ================ ======== ======== ======== ======== ========= ==========
   shift            +3,479   −41.6    +13.6    821      1,797     22, then 0
   func             +27.2    +13.6    +13.6    61       128       2, then 0
   ================ ======== ======== ======== ======== ========= ==========

Slacks are in ps. The functional round found no hold violation, but the
repair padded 92 endpoints that it judged to meet hold too narrowly for
coupling and variation, with 61 buffers. Setup is unchanged.

The whole sign-off of this layout (signoff-02) gave the same slacks as
route-03 to 0.1 ps: setup +34.7 ps at SS and hold +13.4 ps at FF in both
modes, with the clock slew at TT no worse than 33.8 ps. The block has
44,528 standard cells (6,615 um2), 6.3% of them SLVT, and 398,955 um of
wire. Global routing leaves the same four gcell edges one track over
their adjusted capacity.
