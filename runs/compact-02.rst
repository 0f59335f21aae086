============================================================
compact-02: arrangement P2 to GDS, and the grade's two steps
============================================================

Arrangement P2 (compact-01) was routed to GDS with the derivative's
settings of commit 5b59abe, which took over both steps that the grade's
records justified: threshold recovery by slack, before the tree (45 ps)
and on the routed block (35 ps), and a hold repair that adds delay only
at ends under the margin. Each stage ran from the database of the stage
before it, at four threads, in under ten minutes in all. Detailed routing
ended with no violation, and the global route left one edge over its
adjusted capacity with free tracks.

To see what each step gives on this layout, the same placement was
routed again without them, each run in a folder of its own and with the
settings given to make. The four layouts are compared below, from the
flow's final report on its own extraction at SS. The flow's power
figures use its default activity, so only their differences count.

.. table:: The grade's steps on the derivative (flow figures at SS)

   ============================== ========== ========== ========== ==========
   Figure                         02a        02b        02c        02d
   ============================== ========== ========== ========== ==========
   Recovery before the tree       yes        no         no         no
   Recovery on the routed block   yes        no         no         yes
   Hold repair under margin only  yes        no         yes        yes
   Setup WNS, func SS             +30.0 ps   +21.5 ps   +26.4 ps   +26.2 ps
   Hold buffers                   365        708        339        339
   Clock tree buffers             365        247        247        247
   Standard cells                 42,560     42,713     42,345     42,345
   LVT / RVT / SLVT               6,280 /    8,477 /    8,478 /    6,170 /
                                  34,791 /   31,995 /   31,626 /   34,668 /
                                  1,489      2,241      2,241      1,507
   Standard-cell leakage          200.0 uW   248.4 uW   248.4 uW   201.4 uW
   Clock network power            2.02 mW    1.69 mW    1.69 mW    1.69 mW
   Logic power                    83.5 mW    82.7 mW    82.6 mW    82.0 mW
   ============================== ========== ========== ========== ==========

The hold repair under the margin halves the hold buffers (708 to 339,
02b against 02c), as it did in the grade. The recovery on the routed
block kept 3,363 and 413 swaps in 02d and takes the standard cells'
leakage down by 19% (02c against 02d) at no cost in setup slack. The
recovery before the tree kept 5,389 swaps, but once the routed recovery
runs it saves only 1.4 uW more (02a against 02d), because the routed
recovery finds the same cells with slack to spare. Its hook, which also
estimates parasitics ahead of the tree builder, left a tree of 365
buffers against 247, and 0.33 mW more clock network power. Why the tree
grows there was not isolated.

The derivative therefore keeps the hold repair under the margin and the
recovery on the routed block, and leaves out the recovery before the
tree (flow/config_compact.mk, commit 11e88d0). The derivative's layout is
02d, rebuilt in build/compact from the saved placement with that commit.
The first whole sign-off run, signoff-compact-01, was made on 02a before
this choice.
