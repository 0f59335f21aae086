===========================================
grade-05: clock structures for the captures
===========================================

grade-04 left two kinds of hold buffer that come from the clock tree.
The operand captures sit below their clock gate, ``u_capture_gate``,
behind an ICGx2, a BUFx16f and a BUFx6f, and get their clock 17.6 ps
(median) after the mean arrival that the 0 ps minimum input delay
counts from, which costs two or three buffers on each operand bit (157
in all). Transfers between consecutive pipeline stages see up to 20 ps
of clock skew at FF. The gate's own clock can't be taken earlier: its
enable from ``op_valid`` kept +34.8 ps of setup at SS on grade-04's
tree (placement parasitics), and one level nearer the root is about
40 ps earlier at SS.

Three changes were tried after the tree, each by a hook on top of
grade-04's settings (commit c814f2b, ``flow/clock_repair_1ghz.tcl``).
Each was judged first at the tree, where the repair added 440, 389 and
380 hold buffers against grade-04b's 371, and then run to GDS, since a
run takes a few minutes, and timed by sign-off.

* grade-05a: the capture gate drives its 75 registers itself, sized up
  to ICGx5, with the six buffers below it removed
  (``EFU_DIRECT_GATES``). The gate's delay rose to about 41 ps at SS, and
  the registers' clock slew set their hold time at 10.2 ps against
  4.3 ps. Port inputs took 347 buffers against 259.
* grade-05b: the five gates of reduction's stages and the five of
  reconstruction's are each moved onto the leaf of the first gate of
  their unit, so that the clock path down to the gates is common to
  consecutive stages (``EFU_SHARED_GATE_GROUPS``). Skew between the
  stages fell at the 90th percentile, but the tables' write data and
  the scan links took more buffers.
* grade-05c: the capture gate alone becomes an ICGx5 in SLVT
  (``EFU_GATE_CELLS``), on top of grade-04b. The captures moved earlier,
  but so did the mean arrival, of which they are 75 of the registers on
  port paths. Their buffers fell from 157 to 150.

.. table:: grade-04b and the three clock structures

   ============================== ========= ========= ========= =========
   Figure                         grade-04b grade-05a grade-05b grade-05c
   ============================== ========= ========= ========= =========
   Setup WNS, func SS (ps)        +42.4     +41.7     +40.2     +44.2
   Hold WNS, FF (ps)              +7.4      +7.3      +7.2      +7.4
   Hold buffers                   426       524       466       445
   Operand capture buffers        157       245       157       150
   Macro input buffers            144       141       163       160
   Scan link buffers              21        31        31        25
   SLVT cells                     2,496     3,252     3,205     2,938
   Standard cells                 43,413    43,869    44,122    44,116
   ============================== ========= ========= ========= =========

grade-05a and grade-05b ran without the recovery after detailed
routing, as grade-04 did. The skew between stages is below for
grade-02, grade-04b and grade-05b, from ``scripts/report_closure.py
--hold-only`` on sign-off's parasitics. Each figure is the capture
clock arrival less the launch arrival, after pessimism removal, on the
worst hold path at FF of each stage register whose start is in the
same unit.

.. table:: Clock skew between pipeline stages at FF (ps)

   ============================== ================ ================ ================
   Registers                      grade-02         grade-04b        grade-05b
                                  median / 90% /   median / 90% /   median / 90% /
                                  largest          largest          largest
   ============================== ================ ================ ================
   Reduction, stage 2 to output   11.5 / 17.9 /    11.5 / 15.2 /    11.1 / 13.3 /
   (723 paths)                    20.2             18.2             16.3
   Reconstruction, stages 2 to 5  11.1 / 12.8 /    9.9 / 15.6 /     10.3 / 12.8 /
   (430 paths)                    16.6             20.6             14.0
   ============================== ================ ================ ================

The skew between stages is not a tree out of balance. Timed at FF
with the flow's own extraction of each final database, the mean early
clock arrivals of reduction's stage 2 and stage 3 registers (298 and
251 below their gates) differ by 3.0 ps on grade-02 and by 0.0 ps on
grade-04b. On grade-02's ``stage2_tag[6]`` to ``stage3_tag[6]`` the
rest of the 20.6 ps came from the 5% early and late derates on the 75
to 95 ps of clock path below the root buffer, where the two branches
part, and from the spread inside each group. On grade-04b's tree the
two gates share a leaf buffer, the credit for the common path rose from
4.1 to 7.1 ps, and that transfer's skew after it fell from 16.5 to
9.3 ps. With the repair no longer
padding, these transfers keep their hold slack without buffers (2 in
grade-04b, against 376 in grade-02), so grade-05b's lower skew buys
nothing, and its other costs stand.

None of the three is kept, and the hooks were removed in commit
49f0c76. The operand captures keep 157 hold buffers. A capture clocked
at the mean would need an ungated register with a load-enable
multiplexer, an RTL change of the grade's clock gating, which was not
made.

Global routing left at most 3 gcell edges over their adjusted capacity,
each with free tracks, and the router ended with 0 violations in all
three runs.
