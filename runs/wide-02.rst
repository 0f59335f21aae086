====================================================================
wide-02: plans of steppings B and C on the wide-table derivative
====================================================================

The plan steps of steppings B and C ran on the wide-table derivative's
routed database (wide-01, W1b) with ``make GRADE=wide wide-plans`` at
commit 377483f with the settings' ``ECO_SPARE_CANDIDATES = 4``. The plan
of B reads stepping A's final database. Stepping B was then built in its
own variant as in the compact derivative, and the plan of C reads that.
Neither stepping is handed over or signed off: the derivative is
delivered as stepping A, and these plans show that its base layers hold
what both metal-only changes need. Each plan chooses its spares by the
timing of their paths at placement parasitics, from the four nearest
candidates of each role, and changes nothing in the database it reads.

1. Stepping B
=============

The plan found the threshold's loads on their tie cells and the
``STATUS`` clear term, and kept its margin over the plan by distance::

   Threshold bit 0: u_reduce._19589_/B3 from u_reduce._19589__38 to u_reduce._19590__13 (0.9 um)
   Threshold bit 1: u_reduce._19587_/B from u_reduce._19587__41 to u_reduce._19590__13 (1.2 um)
   Threshold bit 1: u_reduce._19589_/A2 from u_reduce._19589__42 to u_reduce._19590__13 (0.9 um)
   Threshold bit 1: u_reduce._19589_/A3 from u_reduce._19589__43 to u_reduce._19590__13 (0.9 um)
   STATUS clear term: complete on u_regport._0046_
   STATUS clear term: select on u_regport._0058_
   STATUS clear term: write on _1434_
   Stepping A at placement parasitics: 301 slacks at 152 pins
   Plan by distance: margin 25.3 ps at spare_093_flop/QN hold
   Plan: margin 25.3 ps at u_regport.request_we$_DFF_P_/QN hold, against 25.3 ps by distance, after 85 trials

Every role has a spare (``6_0_stepping_b_plan.txt``)::

   flop           spare_093_flop
   set_gate       spare_071_nor2_0
   write_gate     spare_113_nor2_0
   access_gate    spare_114_nand2_1
   access_inv     spare_104_inv_1
   clear_gate_n   spare_103_nand2_0
   clear_inv      spare_093_inv_0
   keep_gate      spare_093_nor2_0
   next_gate      spare_082_ao22
   read_inv       spare_074_inv_0
   read_gate      spare_064_ao22
   valid_copy     _0867_
   oor_copy       _0866_
   we_copy        _0855_
   wd1_copy       _0320_
   reset_copy     net885

Stepping B as built from this plan routed 33 nets again with no router
violation, and its sticky flop ``spare_093_flop`` sits on
``clknet_leaf_35_clk`` at position 63 of chain 2. The slack of every
point of the change at placement parasitics, SS for setup and FF for
hold, against stepping A (ps)::

   Point of the change                                      Setup before Setup after Hold before Hold after
   rebuffer885/Y                                                 482.3      480.3      177.5      178.0
   spare_064_ao22/A1                                                 -      636.3          -          -
   spare_064_ao22/A2                                                 -      836.6          -       63.0
   spare_064_ao22/B1                                                 -       61.2          -      184.5
   spare_064_ao22/B2                                                 -       54.0          -      182.7
   spare_064_ao22/Y                                                  -       54.0          -       63.0
   spare_071_nor2_0/A                                                -      828.9          -       80.6
   spare_071_nor2_0/B                                                -      793.8          -       81.2
   spare_071_nor2_0/Y                                                -      793.8          -       80.6
   spare_074_inv_0/A                                                 -      836.6          -       63.0
   spare_074_inv_0/Y                                                 -      836.6          -       63.0
   spare_082_ao22/A1                                                 -      494.2          -      188.9
   spare_082_ao22/A2                                                 -      793.8          -       80.6
   spare_082_ao22/B1                                                 -      495.0          -      191.3
   spare_082_ao22/B2                                                 -      495.4          -       84.1
   spare_082_ao22/Y                                                  -      494.2          -       80.6
   spare_093_flop/D                                                  -      494.2          -       80.6
   spare_093_flop/QN                                             980.4      826.0       17.8       36.0
   spare_093_inv_0/A                                                 -      495.4          -      127.6
   spare_093_inv_0/Y                                                 -      495.4          -      127.6
   spare_093_nor2_0/A                                                -      826.0          -       84.1
   spare_093_nor2_0/B                                                -      495.4          -      127.6
   spare_093_nor2_0/Y                                                -      495.4          -       84.1
   spare_103_nand2_0/A                                               -      495.4          -      127.6
   spare_103_nand2_0/B                                               -      733.6          -          -
   spare_103_nand2_0/Y                                               -      495.4          -      127.6
   spare_104_inv_1/A                                                 -      495.4          -      127.6
   spare_104_inv_1/Y                                                 -      495.4          -      127.6
   spare_113_nor2_0/A                                                -      776.7          -          -
   spare_113_nor2_0/B                                                -      733.6          -          -
   spare_113_nor2_0/Y                                                -      733.6          -          -
   spare_114_nand2_1/A                                               -      495.4          -      127.6
   spare_114_nand2_1/B                                               -      507.9          -          -
   spare_114_nand2_1/Y                                               -      495.4          -      127.6
   u_recon.oor_5$_DFF_P_/QN                                      169.0      135.8       31.1       42.0
   u_recon.valid_5$_SDFF_PP0_/QN                                 187.1      159.7       26.9       38.9
   u_reduce._19587_/Y                                                -          -          -          -
   u_reduce._19589_/Y                                                -          -          -          -
   u_regport._0369_/Y                                            529.5      491.2       55.4       66.9
   u_regport._0381_/Y                                            341.5      141.0          -          -
   u_regport._0400_/Y                                            139.6       54.0      161.7      182.7
   u_regport.hold_data\[1\]$_DFF_P_/D                            139.6       54.0      161.7       63.0
   u_regport.request_wdata\[1\]$_DFF_P_/QN                       898.5      733.6       37.6       51.5
   u_regport.request_we$_DFF_P_/QN                               708.8      677.5       24.9       35.3

2. Stepping C
=============

The plan of C found the threshold's loads on the tie-low output of
stepping B and the ``CONTROL`` decode, with five decode gates where the
compact derivative needs six, because this netlist's select tree has
five other terms. The plan by distance missed the floor by 22.8 ps at the
read gate, and 48 trials moved the flop, the write, keep and next gates,
the inverter and the read gate to spares that keep 21.6 ps::

   Threshold bit 0: u_reduce._19589_/B3 on u_reduce._19590__13
   Threshold bit 1: u_reduce._19587_/B on u_reduce._19590__13
   Threshold bit 1: u_reduce._19589_/A2 on u_reduce._19590__13
   Threshold bit 1: u_reduce._19589_/A3 on u_reduce._19590__13
   STATUS clear term: complete on u_regport._0046_
   STATUS clear term: select on u_regport._0058_
   STATUS clear term: write on _1434_
   CONTROL decode: address bit 0 from _0303_, terms u_regport._0056_, u_regport._0055_, _0304_, _0314_, _0313_
   Stepping B at placement parasitics: 295 slacks at 152 pins
   Plan by distance: margin -22.8 ps at spare_113_ao22/B2 setup
   Plan: margin 21.6 ps at u_regport.request_addr\[1\]$_DFF_P_/QN hold, against -22.8 ps by distance, after 48 trials

Every role has a spare (``6_0_stepping_c_plan.txt``)::

   flop           spare_112_flop
   decode_1       spare_124_nand2_1
   decode_2       spare_123_nand2_1
   decode_3       spare_123_nor2_0
   decode_4       spare_123_nand2_0
   decode_5       spare_123_nor2_1
   access_gate    spare_124_nand2_0
   write_gate     spare_113_nor2_1
   keep_gate      spare_112_nor2_1
   next_gate      spare_112_ao22
   control_inv    spare_101_inv_2
   select_inv     spare_124_inv_0
   read_gate      spare_124_ao22
   wd0_copy       _1437_
   reset_copy     _1430_
   addr0_copy     _0303_

The slack of every point of the change at placement parasitics against
stepping B (ps)::

   Point of the change                                      Setup before Setup after Hold before Hold after
   _1575_/Y                                                      727.7      696.3          -          -
   _1577_/Y                                                      841.7      818.6          -          -
   spare_101_inv_2/A                                                 -      265.1          -       99.5
   spare_101_inv_2/Y                                                 -      265.1          -       99.5
   spare_112_ao22/A1                                                 -      522.8          -      106.7
   spare_112_ao22/A2                                                 -      885.3          -          -
   spare_112_ao22/B1                                                 -      815.0          -       79.6
   spare_112_ao22/B2                                                 -      513.0          -       59.0
   spare_112_ao22/Y                                                  -      513.0          -       59.0
   spare_112_flop/D                                                  -      513.0          -       59.0
   spare_112_flop/QN                                             979.1      265.1       19.5       34.7
   spare_112_nor2_1/A                                                -      883.1          -       59.0
   spare_112_nor2_1/B                                                -      513.0          -      110.1
   spare_112_nor2_1/Y                                                -      513.0          -       59.0
   spare_113_nor2_1/A                                                -      629.8          -          -
   spare_113_nor2_1/B                                                -      513.0          -      106.7
   spare_113_nor2_1/Y                                                -      513.0          -      106.7
   spare_123_nand2_0/A                                               -      766.4          -          -
   spare_123_nand2_0/B                                               -      629.8          -          -
   spare_123_nand2_0/Y                                               -      629.8          -          -
   spare_123_nand2_1/A                                               -      745.7          -          -
   spare_123_nand2_1/B                                               -      739.0          -          -
   spare_123_nand2_1/Y                                               -      739.0          -          -
   spare_123_nor2_0/A                                                -      629.8          -          -
   spare_123_nor2_0/B                                                -      739.0          -          -
   spare_123_nor2_0/Y                                                -      629.8          -          -
   spare_123_nor2_1/A                                                -      629.8          -          -
   spare_123_nor2_1/B                                                -      799.8          -          -
   spare_123_nor2_1/Y                                                -      629.8          -          -
   spare_124_ao22/A1                                                 -      698.2          -          -
   spare_124_ao22/A2                                                 -      737.4          -       99.5
   spare_124_ao22/B1                                                 -       47.2          -       58.4
   spare_124_ao22/B2                                                 -       43.5          -       57.6
   spare_124_ao22/Y                                                  -       43.5          -       57.6
   spare_124_inv_0/A                                                 -      629.8          -          -
   spare_124_inv_0/Y                                                 -      629.8          -          -
   spare_124_nand2_0/A                                               -      513.0          -      106.7
   spare_124_nand2_0/B                                               -      760.4          -          -
   spare_124_nand2_0/Y                                               -      513.0          -      106.7
   spare_124_nand2_1/A                                               -      690.7          -          -
   spare_124_nand2_1/B                                               -      629.8          -          -
   spare_124_nand2_1/Y                                               -      629.8          -          -
   u_core_reset_sync.u_sync_select/Y                             370.6      301.1       70.5       79.6
   u_reduce._19587_/B                                                -      265.1          -      214.9
   u_reduce._19587_/Y                                                -      265.1          -      192.1
   u_reduce._19589_/A2                                               -      273.6          -      192.2
   u_reduce._19589_/A3                                               -      280.8          -      187.9
   u_reduce._19589_/B3                                               -      294.8          -      184.9
   u_reduce._19589_/Y                                                -      265.1          -      148.8
   u_regport._0369_/Y                                            491.2      412.5       66.9       69.4
   u_regport._0378_/Y                                            141.0      115.0          -          -
   u_regport._0379_/Y                                            217.9      186.6          -          -
   u_regport._0391_/Y                                            121.2       43.5       37.8       57.6
   u_regport.hold_data\[0\]$_DFF_P_/D                            121.2       43.5       37.8       57.6
   u_regport.request_addr\[0\]$_DFF_P_/QN                        213.3      197.8       29.1       34.0
   u_regport.request_addr\[10\]$_DFF_P_/QN                       202.1      180.9       31.9       39.6
   u_regport.request_addr\[11\]$_DFF_P_/QN                       201.9      184.9       31.4       36.4
   u_regport.request_addr\[1\]$_DFF_P_/QN                        217.1      199.8       26.4       31.6

3. What was not run
===================

Stepping C was planned but not built, and neither stepping was routed to
GDS for hand-over, extracted, proved equivalent or signed off on this
derivative. The slacks above are at placement parasitics only.
