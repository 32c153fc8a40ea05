.. ===========================================================================
.. vireo_oqm_clock_tree.rst  top clock trunk, bank branches and trees
.. ===========================================================================

================
Top clock tree
================

The top must deliver ``clk`` to the four bank clock pins at 300 +/- 10 ps
and to its own registers and SRAM clock pins at 550 +/- 20 ps from the block's
clock pin, at the slow corner, with each bank's boundary registers on that
bank's branch. ``flow/vireo_oqm/clock.tcl`` builds it as follows.

1. A trunk runs from the clock pin (x 245 um, south edge) over ``u_bank1`` to
   a hub in the middle of the band (245, 191.3 um). The hub drives one branch
   a bank, each a chain of BUFx16f every 60 um along the band to the point
   nearest its bank's pin, and the root of the top's own tree.
2. A second buffer beside the hub, fed from the trunk ahead of the hub,
   drives one buffer for each of the 13 clock gates.
3. Each bank's boundary registers (383 a bank, those that drive its inputs
   or take its outputs, found with ``get_fanin`` and ``get_fanout``) get a
   root of their own on their bank's branch.
4. The SRAM clock pins leave the clock net. The tree builder then builds the
   top's tree, the four boundary trees, the trees behind the gates and
   ``ctl_clk`` on RVT buffers.
5. The bank pins aim at 304.6 ps and every register and SRAM at 545.4 ps.
   These split between the two windows the difference between 250 ps and the
   middle of the bank's own range, 222.3 to 259.4 ps by the clock tree paths
   of its slow Liberty at the pin's slew, so that the banks' registers and the
   top's arrive together.
6. Pads (BUFx4, the last one sized from BUFx2 SLVT to BUFx8) bring each group
   to its target: the trunk first, by as much as every group allows less
   6 ps, then each branch, each boundary root, the top's root and each gate.
   A branch that stays late takes a smaller, LVT or SLVT end buffer, and a
   late gate's tree takes LVT or SLVT buffers.
7. Each SRAM gets a BUFx12f beside the nearest leaf buffer of ungated
   registers, fed from that leaf's input net, moved up the tree until it is
   no longer late, and padded to the target.
8. Every trunk, branch, feed and pad cell is set ``dont_touch``, and the tree
   builder spends no skew on purpose (``-max_skew 0``), so the repairs that
   follow leave the tree as it is.

Arrivals are the midpoint of early and late arrival with the sign-off
derates, on placement wire estimates with clock wires priced on M5.

1 Failures on the way
=====================

Gated branches
   With the gates' output nets among the tree builder's nets and the gates
   on the top's tree, the top's tree was balanced to 318.7 to 335.0 ps
   without the trees behind the gates (80 to 287 ps), so gated registers
   reached up to 712 ps. The builder does not count the tree behind a gate,
   in either order of the nets. The gates were taken off the top's tree,
   fed early and padded one by one.

Boundary registers far from their bank
   The placer puts the boundary registers by their logic, up to 550 um from
   their bank's pin (for ``u_bank2`` most of them 300 to 450 um away). Their
   trees take 258 to 370 ps, so hung at the end of a branch (about 270 ps)
   they reached 589 ps. Each boundary root now taps its branch at the latest
   buffer that still lets its registers meet the target: ``u_bank0`` at the
   third buffer, ``u_bank1`` and ``u_bank3`` at the first, ``u_bank2`` at the
   branch's head at the hub.

Legalization at the hub
   The pads of one branch, placed at the hub, moved the cells of another by
   legalization and made ``u_bank2``'s pin 12 ps late, with nothing left to
   take away. The trunk now stops 6 ps short, and the branch's end buffer
   takes the size and flavour nearest the target.

SRAMs on a leaf's net
   Wired straight to a leaf buffer's input net, the SRAM pins arrived 22 to
   66 ps late and slowed the leaves beside them. Each SRAM now has a buffer
   of its own.

Gates on the next placement
   On the next RTL revision the ``u_ctl`` counters' flops spread over 450 to
   520 um of wire, and their gated trees took 214 to 335 ps. The gates, fed
   from the hub, came 30 to 152 ps late, the descriptor store's SRAMs 45 to
   146 ps late, and hold repair took 8.25% of the cell area. Feeding the
   gates from the trunk ahead of the hub cured the gates, but the 13 feeds
   slowed the trunk, so every other group missed by up to 47 ps (7.08% hold
   buffers). The feeds now hang on a buffer of their own beside the hub, the
   SRAM buffers are BUFx12f and may climb to the hub, and a late gate's tree
   goes to LVT or SLVT.

2 Result
========

The figures below are those of the decisive run (75,676 cells), after the
tree and after setup and hold repair in both modes at both corners. The tree
did not move during the repair.

.. table:: Clock arrival at the clock stage (ps)

   ====================================  =====  ================  ================
   Sinks                                 Count  Slow, min to max  Fast, min to max
   ====================================  =====  ================  ================
   ``u_bank0`` clock pin                 1      301.0             182.3
   ``u_bank1`` clock pin                 1      300.8             176.6
   ``u_bank2`` clock pin                 1      301.3             188.4
   ``u_bank3`` clock pin                 1      300.1             181.6
   Top registers, ungated                8,102  535.1 to 564.0    307.4 to 344.0
   Registers behind the 13 gates         1,086  540.5 to 552.5    319.7 to 338.1
   Boundary registers, four banks        1,532  539.6 to 562.7    305.6 to 343.4
   SRAM clock pins                       5      546.1 to 547.3    323.2 to 353.6
   ``ctl_clk`` registers                 83     106.3 to 108.0    57.5 to 61.4
   ====================================  =====  ================  ================

With its Liberty's clock tree paths, each bank's own registers lie between
504.2 ps (earliest, early derate) and 596.4 ps (latest, late derate), against
495.3 to 607.6 ps for the top's registers. These are estimates before
routing and before a flat run with extracted parasitics, which is the
measure that the specification names.

.. table:: Clock stage before and after the gate and SRAM fix

   =====================  ==============  ==============
   Figure                 Before          After
   =====================  ==============  ==============
   Latest gated group     698.8 ps        552.5 ps
   SRAM clock pins        541.6 to 691.8  546.1 to 547.3
   Bank pins              300.1 to 309.8  300.1 to 301.3
   Setup WNS, slow        -384.5 ps       -184.2 ps
   Hold WNS               +1.0 ps         +1.2 ps
   Hold buffers           8.25%           5.76%
   SLVT share             12.8%           15.8%
   =====================  ==============  ==============

The setup misses of both runs lie on RTL paths across the die (core table to
crossbar and the add tracker), not on the clock. Paths from the top's
logic into the boundary registers pay for the early divergence at the hub:
the worst one saw a late launch at 586 ps against an early capture at
510 ps. The stage takes three minutes.
