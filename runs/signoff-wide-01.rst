=====================================================================
signoff-wide-01: the wide-table derivative, faults of two own checks
=====================================================================

``signoff run signoff/efu_wide.toml --record`` at commit bb23bf8, on
wide-01's layout W1b, ended::

   PASS  rtl          7 of 7 items passed, 1025 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  faults       5 of 9 items passed, 19 s
           error scan_chain_cut: the command fails without the fault: FAIL  no model for fakeram_256x128; ...
           error scan_flop_falling_edge: the command fails without the fault: FAIL  no model for fakeram_256x128; ...
           fail reset_port_into_macro: the command exited with 0 and did not print 'macro pins reached from a reset port'
           fail reset_clear_into_macro: the command exited with 0 and did not print 'macro pins reached from a reset port'
   SIGNOFF FAIL efu_wide (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the layout and the sources passed. The four failures are
planted faults of two of the project's own checks, whose commands the
configuration runs directly, without make. The Makefile exports the
derivative's macro list (``MACRO_NAMES``), and both checks took it from
there:

- the scan shift check loaded the models of the block's two macros, so
  it stopped on the derivative's clean netlist before any fault was
  planted;
- the reset-path check read the Liberty of the block's two macros, so
  the 256x128 macros had no pins in the timer and the planted path into
  one of them was not seen. Only c6's 75 input pins were checked.

The scan shift check now loads every fakeram model of tb/models, and the
reset-path check reads the Liberty of every fakeram master that its
netlist instantiates (commit a6f2379). On the derivative's netlist the
reset-path check then checks 599 macro input pins and reports the planted
path into ``u_tables.g_table[7].g_pair.u_sram.u_macro/we_in``; on the
block's netlist it checks 643, as before. The whole run was repeated as
signoff-wide-02.

The run also recorded the derivative's first figures in
runs/signoff.csv. signoff-wide-02 ran on the same layout and wrote the
same figures.
