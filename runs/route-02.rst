==================================================
route-02: scan port buffers and the routed repair
==================================================

The changes that route-01 asked for were made and the flow was run again
from the placement, at commit c42bf4d. Twenty scan ports (``scan_en``,
``scan_mode``, ``scan_in[0]`` to ``[8]`` and ``scan_out[0]`` to ``[8]``)
got a BUFx2 at their pins before the clock tree. The ECO stage then
repaired the routed layout on extracted parasitics, first in the shift
mode and then in the functional mode.

The shift round started from a hold slack of −41.0 ps (TNS −157 ps) by
the flow's own extraction, inserted 834 hold buffers in one round and
ended at +14.1 ps. It also delayed the release of ``rst_n`` at the core
reset synchronizer, whose removal check then met by 61 ps. The padding is
mostly on the short links between neighbouring scan flops, whose SI hold
check the functional mode does not time. The functional round found
nothing to repair (setup +26.0 ps, hold +14.1 ps). Both rounds routed
their changes with no violation left.

.. table:: Sign-off timing before and after (ps)

   ======================== ========== ==========
   Item                     route-01   route-02
   ======================== ========== ==========
   setup/func/SS            +29.0      +35.7
   hold/func/FF             +9.0       +13.6
   hold/shift/SS            −31.8      +36.5
   hold/shift/FF            −21.9      +13.6
   removal/shift/TT         −11.1      +27.4
   port_buffers             17 ports   pass
   ======================== ========== ==========

``signoff run --only slack,electrical`` passed with 45 of 45 and 13 of 13
items. The block has 44,780 standard cells (6,636 um2), 6.2% of them
SLVT.

The first whole sign-off run on this layout took 10.5 minutes and failed
in four ways. The netlist checks (rtl, structure, crossings, equiv,
gatesim, power, ir) stopped in Yosys on a name clash::

   ERROR: Cannot add cell `\spare_000_tie' because a signal with the same name was already created

The placement was made before the spare groups' tie nets were renamed
(``spare_NNN_low``), so each tie cell had the name of its own net. The
parasitics check failed on the same 126 nets. Placement was run again
with the renamed nets.

The clock slew check failed at TT on 65 pins::

   fail slew/func/TT: 125.23 ps (at most 60), spare_122_flop/CLK; 65 of 5719 pins over

All 65 are on the three leaves that carried macro clock pins. Each fakeram
clock pin takes 25 fF, about fifty register clock pins, and two of the
leaves carried two macros each. Each macro now gets a BUFx12f of its own
beside the chosen leaf's buffer, on that buffer's input net (route-03).

The drc check failed on two rules that stock blocks do not break::

   fail rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 12 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Every marker lies in the via stacks that join the M5 straps to the M8
mesh. Their M6 and M7 landings are as tall as the M8 strap (1.54 um),
against the 0.64 um that M6 may be wide across its direction. Routing,
placement, grid, macros, lvs, slack, electrical, sdc, constrained,
exceptions, design, bench, coverage and mutants passed. The record check
needs ``runs/signoff.csv``, which a run with ``--record`` writes.
