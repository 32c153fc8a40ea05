.. ===========================================================================
.. oqm_bank_clock_tree.rst  bank clock tree against its 250 ps window
.. ===========================================================================

==================
Bank clock tree
==================

Inside a bank the tree must reach every flop and SRAM clock pin 250 ps
+/- 15 ps after the bank's clock pin, at the slow corner, with the skew
within 60 ps under the sign-off derates (5%, 10% on the SRAM views). The
tree of ``flow/oqm_bank/clock.tcl`` is built as follows.

1. Clock wires are estimated on M5 (19 ohm/um) in place of the platform's
   51 ohm/um.
2. The eight SRAM clock pins leave the clock net before the tree is built.
3. The tree builder builds one tree of LVT buffers (BUFx8 to BUFx24) to the
   flops and the 58 clock gates, and spends no skew on purpose.
4. The flavour of the trunk (the buffer levels that every sink passes) and
   of the leaf buffers is chosen so that the flops' mean lies at 255 ps on
   estimated wires.
5. Each SRAM gets a buffer of its own, fed from the same net as the free
   leaf buffer nearest its clock pin, in the size and flavour that brings it
   nearest the flops' mean.
6. After detailed routing the trunk and leaf flavours are chosen again on
   extracted wires, so that the range of all sinks centres on 250 ps.

Arrivals below are the midpoint of early and late arrival with the derates,
as sign-off takes them. Earliest and latest are the early and late arrivals
themselves.

1 Failures on the way
=====================

RVT tree
   The tree builder's tree of RVT buffers (BUFx8 to BUFx24) reached the
   flops at 289.7 to 325.1 ps (mean 298.4 ps). Each of its eight levels takes
   35 to 48 ps at the slow corner, and the binary tree at the top of it has a
   level with one buffer, the trunk from the north-edge pin to the centre.
   Larger leaf clusters, stronger or inverting buffers, longer buffer
   distances and wider wires left it between 293 and 380 ps. LVT buffers of
   the same sizes gave 237.8 to 263.6 ps (mean 244.1 ps), and SLVT 212 ps.

SRAMs on the flops' leaves
   Hung on the output of the nearest leaf buffer, each SRAM's clock pin
   (25 fF) slowed that leaf, and the SRAMs' late arrival reached 444 ps
   against about 400 ps for the latest flop (RVT tree). A buffer for each
   SRAM beside a leaf, on the leaf's input net, brings them within 0 to
   11 ps of the flops' mean. Only leaves that no clock gate feeds are used,
   since the SRAMs run on the free clock.

Skew limit
   With ``-max_skew 25`` the tree builder kept 40 ps back for routing and
   padded the whole tree, to a mean of 290.5 ps. With no limit it spent
   skew on the data paths (flops 232.7 to 262.4 ps). With a limit of 0 the
   flops lay at 240.3 to 264.1 ps.

Depth from one netlist to the next
   The same script gave a mean of 245.3 ps on one RTL revision and 267.3 ps
   on the next, one tree level more. The flavour of the trunk levels (about
   4 ps a level, SLVT against LVT) and of all leaf buffers (about 6 ps) now
   sets the last 30 ps, and a pad buffer at the root stands ready where the
   tree comes out early.

Routing
   Routing took 4 to 6 ps off the estimated mean in three runs, and widened the
   spread of the flops from 16 to 23 ps, which left the first routed trees
   at 231.8 to 250.8 ps and 241.8 to 265.4 ps, outside the window. Since
   the flavours share their pins, they are chosen again after routing with
   no new wire. A round of the router's own tree repair cut the spread to
   18 ps but moved the mean up by 11 ps and cost 10 ps of setup slack, so it
   is not used.

2 Result
========

The routed figures of the decisive run are listed below, from the final
database with extracted parasitics. The trunk has three levels in SLVT and
the leaf buffers are SLVT; the rest of the tree is LVT.

.. table:: Clock arrival after routing

   ========  ======  ========  ===========  ===========  ===========  =========  ==========
   Corner    Sinks   Count     Earliest     Min          Mean         Max        Latest
   ========  ======  ========  ===========  ===========  ===========  =========  ==========
   slow      flops   15,585    217.8 ps     237.9 ps     247.2 ps     261.7 ps   279.8 ps
   slow      SRAMs   8         228.0 ps     246.3 ps     250.5 ps     252.8 ps   271.8 ps
   typical   all     15,593    168.0 ps     183.0 ps     189.7 ps     201.1 ps   215.6 ps
   fast      all     15,593    141.3 ps     153.1 ps     158.9 ps     170.0 ps   182.3 ps
   ========  ======  ========  ===========  ===========  ===========  =========  ==========

Every flop and SRAM lies in the window of 235 to 265 ps at the slow corner,
with 2.9 and 3.3 ps to spare at its ends. The skew figures are listed below.
Sign-off's ``clock_skew_ns`` is the spread of the flops' midpoints. The skew
with derates and reconvergence credit is that of ``report_clock_skew`` over
flops and SRAMs joined by a path, with the clock gates' enable checks set
aside (they count from the gate's own clock pin, about 85 ps into the tree).

.. table:: Skew

   ==========================================  =======  ========  =======  =====
   Figure                                      Slow     Typical   Fast     Limit
   ==========================================  =======  ========  =======  =====
   Spread of the flops' midpoints              23.8 ps  18.1 ps   16.9 ps  60 ps
   Skew with derates and CRPR                  50.9 ps  38.7 ps   32.7 ps  60 ps
   Latest late less earliest early, no CRPR    62.0 ps  47.6 ps   41.0 ps
   ==========================================  =======  ========  =======  =====

Sign-off, run on the same layout for ``slack``, ``electrical`` and
``clocks``, passed all three and gave the figures below.

.. table:: Sign-off's clock figures

   ===========================================  ==========
   Figure                                       Value
   ===========================================  ==========
   Mean flop arrival, SS / TT / FF              247.5 / 190.3 / 159.7 ps
   ``clock_skew_ns``                            25.0 ps
   ``port_skew_ns`` (limit 44.6 ps)             11.5 ps
   ``clock_slew_ps`` at TT (limit 60 ps)        34.6 ps
   Setup slack, SS                              49.0 ps
   Hold slack, FF                               6.0 ps
   ===========================================  ==========

The tree has 569 buffers and the eight SRAM buffers, 398 of them SLVT and
179 LVT, with about 24,700 um of wire. Its largest slew at a register is
46 ps at the slow corner.

3 Open
======

The plan names RVT for the clock tree. An RVT tree misses the window by
about 45 ps, so the bank's tree is LVT with an SLVT trunk and SLVT leaves
(398 SLVT cells, 0.5% of the bank's cells). Either the plan's threshold
rule or its bank budget must change, and the top's tree must be built
against the arrival of the bank views, not against 250 ps alone. The
figures rest on the SRAMs' typical-only views with a 10% derate, so they
are estimates. The reconvergence credit is the timer's, between registers
that share a path, and the last row shows the figure without it.
