==========================================
route-03: a clock driver for each macro
==========================================

In route-02 sign-off found 65 register clock pins over the 60 ps slew
limit at TT, all on the three ``clk`` leaves that also drove macro clock
pins. Each fakeram clock pin takes 25 fF, and two leaves drove two macros
each::

   fail slew/func/TT: 125.23 ps (at most 60), spare_122_flop/CLK; 65 of 5719 pins over

The leaves themselves were right for the macros, because their registers
are the read capture registers in the pin channels. So each macro now
gets a BUFx12f of its own, placed at its clock pin outside the keep-out
and driven from the input net of the chosen leaf's buffer, one level up
the same branch (``flow/clock_repair.tcl``). The flow was run again from
the placement, which now carries the renamed spare tie nets, at commit
c42bf4d.

The change also cut the hold repair. The macros are now clocked at about
the latency of their leaves, so the inputs that need 50 ps of hold at the
macro no longer stand behind a late macro clock.

.. table:: route-02 and route-03

   ================================== ========== ==========
   Figure                             route-02   route-03
   ================================== ========== ==========
   Hold WNS after the tree, flow      −100.6 ps  −41.3 ps
   Hold buffers at the tree           1,226      841
   Hold buffers at global route       896        947
   Hold buffers in the shift ECO      834        794
   Clock slew at TT, worst            125.2 ps   33.8 ps
   Clock pins over 60 ps              65         0
   setup/func/SS, sign-off            +35.7 ps   +34.7 ps
   hold/func/FF, sign-off             +13.6 ps   +13.4 ps
   Global route edges over capacity   1          4
   Router violations                  0          0
   Standard cells                     44,780     44,440
   Standard-cell area                 6,636 um2  6,608 um2
   SLVT share                         6.2%       6.3%
   ================================== ========== ==========

``signoff run --only slack,electrical,clocks,parasitics`` passed all four
checks (45, 13, 16 and 3 items). The four gcell edges left over capacity
by global routing have free tracks, and detailed routing has no
violation on them.
