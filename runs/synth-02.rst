==========================================
synth-02: three multiply-add units
==========================================

The RTL with NUM_MULTIPLIERS = 3 (commit 39f5df6) was synthesized with the
same script as synth-01 (``make synth``).

.. table:: Cells by unit, three multiply-add units

   ================ ================ ==================
   Instance         Cells            Area (um2)
   ================ ================ ==================
   u_array          19,150           2,919
   of it each mul   6,109 to 6,168   920 to 930
   u_reduce         11,872           1,617
   u_recon          5,097            758
   u_tables         871              85 (and the macros)
   u_regport        456              81
   total            37,625           5,594 (and 9 macros)
   ================ ================ ==================

The estimate of synth-01 (about 38,600 cells) held within 3%. Of the cells,
5,593 are registers. No SLVT cell is used by synthesis, and the estimate
of the layout meets 1111 ps with 1 ps to spare. The reset-path check
(``make reset-paths``) passes on this netlist.

An earlier netlist of the same day failed the reset-path check: the
scan-bypass multiplexer of the core reset synchronizer, built as an OA222
with a consensus term, left a structural path from ``rst_n`` to every
macro ``we_in`` pin that case analysis could not cut. The write enable now
takes the reset synchronizer's last register directly, without the bypass,
so the path is gone by structure.
