.. ===========================================================================
.. flat_timing.rst  flat timing of both levels and layout measures
.. ===========================================================================

=================================
Flat timing and layout measures
=================================

The block is timed flat with the top's netlist and the bank's netlist linked
together, the bank instantiated as ``u_bank0`` to ``u_bank3``, the top's SPEF
on its own nets and the bank's SPEF read into each instance by path. Each run
loads one corner's Liberty (SS, TT or FF, the kit's three flavours and the four
SRAM views) and one mode's SDC of the top, with propagated clocks and the
sign-off derates that the SDC sets (5% early and late on cells and nets, 10%
on the SRAM views). ``make flat-timing`` runs ``scripts/flat_timing.tcl``
once for each of func and shift at slow, typical and fast (the typical
corner since section 10), and ``make measure-NAME``
runs ``scripts/measure_level.tcl`` on a level's last database. Both print
``MEASURE NAME VALUE LIMIT PASS|FAIL`` and fail on any miss, missing input or
error.

1 Definitions
=============

The figures are defined as follows.

.. table:: Measured figures

   ====================  ==========================================================  ===========
   Figure                Definition                                                  Limit
   ====================  ==========================================================  ===========
   ``flat_insertion``    Latest late arrival at any flop or SRAM clock pin of        650 ps
                         ``clk``, from the block's clock pin
   ``flat_skew``         Latest late arrival less earliest early arrival over every  120 ps
                         flop and SRAM pin of the block, less the late minus early
                         arrival at the deepest pin that all of them share
   ``flat_skew/BANK``    The same over the sinks of one bank instance                60 ps
   ``flat_setup_wns``,   Worst slack of the flat design                              0 ps
   ``flat_hold_wns``
   ``hold_buffer_area``  Area of the cells that hold repair inserted (named          under 7%
                         ``hold`` and a number) over the standard-cell area,
                         without fill, taps, decaps and macros
   ``slvt_share``        Cells of the SLVT flavour (``_SL``) over all standard       25%
                         cells, by count
   ``channel_width``     Widest plain channel of the top, in um                      12 um
   ====================  ==========================================================  ===========

Clock gates are no sinks. The common part of the tree cancels its derates
between any two sinks, and the part that every sink of a group shares is
shorter than that of any pair in it, so the skew figure never reads low.
A gap is the space between a side of a bank or SRAM and the first thing it
faces, another bank or SRAM or the outline with its notch. A gap that holds
no cell other than fill, taps and decaps is a plain channel, and abutting
objects count as a channel of width 0. Gaps that hold logic are listed in
``channels.txt`` and not judged. The bank's utilization is sign-off's own
figure ``utilisation_pct`` (cells, taps and macros over the core) and has no
script here.

2 Databases
===========

The top had no final stage when these runs were made, so its netlist was
written from the databases below and its parasitics taken from the route
stage's extraction. The bank's final netlist and SPEF served in every run.

.. table:: Databases of the runs

   =========================  =================================================  ===================
   Run                        Top                                                Top parasitics
   =========================  =================================================  ===================
   Estimate                   Global route, 96,683 cells, before detailed route  Estimated from the
                                                                                 global routes
   Routed                     Route stage, 83,657 cells, no router violation     Extracted
   =========================  =================================================  ===================

The estimate was run with ``FLAT_ESTIMATE=1``, which marks every line as an
estimate. Each run took about 20 s and 2.3 GB.

3 Results
=========

The flat results of the routed top at both corners are listed below. The
shift mode gives the same clock figures and hold slack as the functional
mode, with 5,495.7 ps (slow) and 5,688.4 ps (fast) of setup slack.

.. table:: Flat results, functional mode, routed top

   =======================  ===============  ===============  ==========
   Figure                   Slow             Fast             Limit
   =======================  ===============  ===============  ==========
   Setup WNS                20.9 ps          156.1 ps         0
   Hold WNS                 4.5 ps           4.0 ps           0
   Insertion                606.2 ps         364.0 ps         650 ps
   Flat skew                212.8 ps (FAIL)  113.5 ps         120 ps
   Skew in each bank        53.7 ps          36.0 ps          60 ps
   =======================  ===============  ===============  ==========

The clock table of the slow run shows where the spread comes from::

   group     sinks  earliest      mean    latest    spread   credit     skew  common pin
   all       73106     387.6     521.5     606.2     218.6      5.8    212.8  clock_entry/Y
   top       10734     387.6     526.1     606.2     218.6      5.8    212.8  clock_entry/Y
   sram         37     387.6     513.9     575.6     188.0     21.2    166.8  clock_hub/Y
   u_bank0   15593     474.6     523.6     575.9     101.4     47.7     53.7  u_bank0/clkbuf_1_0__f_clk/Y

The descriptor store's four SRAM clock pins arrive 387.6 to 416.9 ps early,
against 460 to 606 ps at the top's flops, and alone make 72 ps of the miss.
The top's flops themselves spread from 460.0 ps early (``u_desc_store``
input registers) to 606.2 ps late (``u_ctl`` counters), which is 140 ps
after credit and still over the limit. The banks' sinks stay within 464 to
584 ps. Every path into and out of each bank has positive slack in both
modes at both corners. The least are 31.4 ps of setup out of ``u_bank2`` at
the slow corner and 25.9 ps of hold into ``u_bank3`` at the fast corner. The
worst hold paths of the whole block start at the top's ports (``wa_data`` at
the slow corner, ``eg_data`` at the fast one), not at bank boundaries.

Against the estimate on global routes the routed top gained most in its tree
and its ports, as listed below.

.. table:: Estimate and routed top, functional mode, slow corner

   =================  ===========  ========
   Figure             Estimate     Routed
   =================  ===========  ========
   Setup WNS          -751.7 ps    20.9 ps
   Hold WNS (fast)    -4.1 ps      4.0 ps
   Insertion          710.3 ps     606.2 ps
   Flat skew          239.7 ps     212.8 ps
   Skew in a bank     53.7 ps      53.7 ps
   =================  ===========  ========

The layout measures of each level are listed below.

.. table:: Layout measures

   =====================  =====================  ===========  ==========
   Level and database     Hold buffer area       SLVT share   Channel
   =====================  =====================  ===========  ==========
   ``oqm_bank`` final     1.42% (2,247)          5.44%        not judged
   ``vireo_oqm`` route    8.93% (12,057), FAIL   9.60%        12.00 um
   =====================  =====================  ===========  ==========

The widest plain channels of the top are those between the lower banks,
12.00 um each, and the strip between ``u_bank2`` and the notch is 11.15 um.
On the clock-stage database of an earlier run the top's hold buffers took
6.81% of its cell area; the route stage's repairs take them past the limit.

4 Checks that fail
==================

Each script was seen to fail on bad input as listed below.

.. table:: Failing inputs

   ===================================================  ===================================================
   Input                                                Result
   ===================================================  ===================================================
   Top SPEF missing, no estimate                        ``no parasitics for the top``, exit 1
   Top SPEF missing, ``FLAT_ESTIMATE=1``                Runs; 96,996 top nets unannotated, lines marked
   Bank SPEF cut in the middle of a net                 Parse error of the SPEF reader, exit 1
   Bank SPEF of 20,000 of its 81,695 nets               ``245372 driven nets carry no parasitics``, exit 1
   SDC file missing                                     ``missing constraints/...``, exit 1
   ``PARTITION_SKEW_LIMIT=50``                          ``flat_skew/func/slow/u_bank0 53.7 50 FAIL``
   ``SLVT_LIMIT=5`` on the bank                         ``slvt_share/oqm_bank 5.44 5 FAIL``
   ``HOLD_BUFFER_LIMIT=1`` on the bank                  ``hold_buffer_area/oqm_bank 1.42 1 FAIL``
   ``CHANNEL_LIMIT=7`` on the top                       ``channel_width/vireo_oqm 8.00 7 FAIL``
   FIFO moved 15 um east (copy of a clock database)     ``channel_width/vireo_oqm 17.16 12 FAIL``
   Database missing                                     ``no database``, exit 1
   ===================================================  ===================================================

The measures agree with the flow's own summaries of the same databases:
12,057 hold buffers of 1,010.3 um2 and 9.6% SLVT at the top's route stage,
2,247 hold buffers and 5.4% SLVT at the bank's final stage.

5 Final layouts of both levels
==============================

``make flat-timing`` and ``make measure-NAME`` ran on the final databases
of the build of commit cb8bf87, both levels routed and extracted. The
figures are listed below (ps, and percent of cell area or of cells).

.. table:: Flat figures of the final layouts

   ========================  =========  =========  ==========
   Figure                    Slow       Fast       Limit
   ========================  =========  =========  ==========
   Setup WNS, func           +11.0      +148.2     0
   Hold WNS, func            +4.2       +7.0       0
   Insertion                 615.3      372.2      650
   Flat skew                 134.4      94.7       120
   Skew in each bank         47.9       n/r        60
   ========================  =========  =========  ==========

The layout measurements of the same databases are listed below.

.. table:: Layout measurements of the final layouts

   ========================  ==========  ==========
   Figure                    Measured    Limit
   ========================  ==========  ==========
   Hold buffers, bank        1.01%       under 7%
   Hold buffers, top         3.98%       under 7%
   SLVT share, bank          4.31%       25%
   SLVT share, top           9.26%       25%
   Widest plain channel      12.00 um    12 um
   ========================  ==========  ==========

The shift mode gave the same clock figures. Every path across a bank
boundary has positive setup and hold slack. Flat skew misses at the slow
corner. Its earliest sink is a register of ``u_ctl.counter[6]``, whose gated
group lies at 514.7 ps (midpoint) against its target of 550 ps, 35 ps
earlier than the clock stage had it; its latest is a top register of
``u_egress`` at 615.3 ps late. The next earliest sinks lie at 490.2 ps
early, which would give about 119 ps. The gated groups of ``u_ctl`` are fed
over about 210 um of wire from their buffers at the hub, and their
estimates at the clock stage did not hold after routing.

6 Not yet measured
==================

The SRAM views are typical-only, so every slack and arrival rests on them
and is an estimate. The skew figure takes the credit of the part of the
tree that a whole group shares, not that of each pair, so it can read high
by the credit of the deeper common parts. Port delays follow
``at_mean_arrival``, which in the flat design counts the banks' registers
too, so the top's port paths are timed against a slightly different
reference than in the top's own sign-off run. Only ``clk`` is measured for
skew and insertion; ``ctl_clk`` reaches 83 flops of the control port alone.

7 Build of commit 6fbe7bd
=========================

``make flat-timing`` and ``make measure-NAME`` ran again on the final
databases of the build of commit 6fbe7bd, after the work-add revision and
the top's new routed margins. The figures are listed below.

.. table:: Flat figures, build of 6fbe7bd

   ========================  =========  =========  ==========
   Figure                    Slow       Fast       Limit
   ========================  =========  =========  ==========
   Setup WNS, func           +11.0      +151.5     0
   Hold WNS, func            +21.8      +2.7       0
   Insertion                 624.0      384.2      650
   Flat skew                 134.6      102.0      120
   Skew in each bank         47.9       34.0       60
   Hold buffers, top         4.77%                 under 7%
   SLVT share, top           5.09%                 25%
   ========================  =========  =========  ==========

The shift mode gave the same clock figures and hold slack. The earliest
sinks at the slow corner are the registers of ``u_ctl.counter[1]`` (483.2 ps
early), and the latest the ``u_add_tracker.seen_*`` registers on the banks'
boundary branches (623.7 ps late). Flat skew stays open.

8 Build of the revised grid
===========================

``make flat-timing`` and ``make measure-vireo_oqm`` ran on the top built
from commit 2707316's flow (the revised grid and the clock hub's padding),
with the bank of the earlier builds. The figures are listed below.

.. table:: Flat figures, build of the revised grid

   ========================  =========  =========  ==========
   Figure                    Slow       Fast       Limit
   ========================  =========  =========  ==========
   Setup WNS, func           +0.9       +145.8     0
   Hold WNS, func            +21.8      +7.8       0
   Insertion                 616.1      378.4      650
   Flat skew                 129.1      93.1       120
   Skew in each bank         47.9       34.0       60
   Hold buffers, top         3.88%                 under 7%
   SLVT share, top           10.43%                25%
   Plain top channels        12.00 um              12 um
   ========================  =========  =========  ==========

The shift mode gave the same clock figures and hold slack. The earliest
sinks at the slow corner now are the top's registers at the move pool, the
core table and the control port (480.8 ps early), and the latest the gated
``u_ctl.counter`` registers (616.1 ps late, 13 ps after the next group).
Flat skew stays open. The worst setup path, +0.9 ps, runs from
``u_core_table.rsp_core`` to the output port ``cc7_rsp_core``, timed
against the flat reference of section 6; paths across the partition
boundaries keep at least 63.6 ps of setup and 76.9 ps of hold at the slow
corner.

9 Top clock ECO
===============

The extremes of section 8 were the top's own sinks: the 32 registers behind
the clock gate of ``u_ctl.counter[4]``, latest at 616.1 ps, and about 260
boundary registers of ``u_bank0``, earliest at 480.8 ps. The banks' own
registers and SRAMs spanned 486.4 ps (``u_bank3``, early arrival) to
606.1 ps (``u_bank2``'s SRAM clock pins, late arrival), and the trunk that
every sink shares gives 6.2 ps of credit, so flat skew stays within 120 ps
once every top sink lies inside that span.

The stage ``eco`` (flow/vireo_oqm/eco.tcl), between routing and the final
stage, changes cell flavours alone, so no wire moves. It steps the clock
cells above a late group to faster flavours and the leaf buffer of an
early register (or the buffer ahead of it) to a slower one, within a
window of 488 to 604 ps, and keeps a change only where the sinks below come
nearer the window and every scene's worst setup and hold slack stays at or
above the lesser of its value and 5 ps. On the routed top it made one
change: the root buffer behind the gate of ``u_ctl.counter[4]`` went from
RVT to LVT, and those registers from 616.1 to 603.7 ps. The early boundary
registers of ``u_bank0`` sit on a tree that is RVT from its root, at the
trunk's start, so no slower flavour is left for them; 261 sinks stay below
488 ps and are listed in build/vireo_oqm/reports/eco.rpt. Slack at the top
was unchanged (setup +23.7 ps, hold +13.9 ps).

``make flat-timing`` and ``make measure-vireo_oqm`` on the rebuilt top, with
the bank of *Bank routing and views*, section 6, on commit d265286:

.. table:: Flat figures, build of the clock ECO

   ========================  =========  =========  ==========
   Figure                    Slow       Fast       Limit
   ========================  =========  =========  ==========
   Setup WNS, func           +14.4      +145.9     0
   Hold WNS, func            +21.8      +7.8       0
   Insertion                 606.1      378.4      650
   Flat skew                 119.2      93.1       120
   Skew in each bank         47.9       34.0       60
   ========================  =========  =========  ==========

The shift mode gave the same clock figures. Flat skew now meets its limit,
with 0.8 ps to spare at the slow corner: its ends are ``u_bank0``'s
boundary registers (480.8 ps early) and ``u_bank2``'s SRAM clock pins
(606.1 ps late), whose pin net runs unbuffered under the notch with a slew
of 97 ps. Both could only move with a change of cell size or an added
buffer, which needs the router again; that was not done. Setup rose from
+0.9 to +14.4 ps because the flat reference of the port budgets, the
register at the mean arrival, moved with the counter group. The boundary
crossings keep at least 54.3 ps of setup and 76.9 ps of hold at the slow
corner.

10 Top clock mended at its causes
=================================

The figure of section 9 left 0.8 ps of margin, and its three causes lay in
the top's clock structure, which section 9's flavour changes could not
reach. ``scripts/flat_timing.tcl`` takes off a group's spread only the
credit of the pin that every sink shares; with the clock gates fed from the
trunk ahead of its pads, that pin was the entry buffer, worth 5.8 ps. The
clock stage (flow/vireo_oqm/clock.tcl, commit 8604408) now:

* feeds the gates' buffer from the hub's net, so every sink of ``clk``
  shares the trunk up to the hub (credit 21.6 ps); each gate's pads absorb
  the extra 40 ps;
* hangs a boundary register on its bank's branch only within 150 um of the
  branch's end, and leaves the rest on the top's tree: ``u_bank0``'s
  boundary tree fell from 357 ps to 151 ps and taps its branch instead of
  the trunk's start (174 of its 384 registers moved, 311 of ``u_bank2``'s);
* puts each bank pin's pads ahead of the branch's last buffer, which keeps
  driving the pin. ``u_bank2``'s pin net had been driven by a BUFx2 pad
  over 70 um of wire above the bank; its registers' latest arrival by the
  bank's Liberty went from 591.3 to 580.6 ps at the clock stage.

Each change was judged at the clock stage (its latency report) and then
routed. The build below was made at 8 threads from the tree of commit
2976501 (bank byte for byte as before, DEF digest 1d4eef80); the top's
eco stage made 3 flavour changes. ``make flat-timing``, ``make flat-table``
and ``make measure-vireo_oqm`` gave:

.. table:: Flat figures, top clock mended (build of commit 2976501)

   ========================  =========  =========  =========  ==========
   Figure                    Slow       Typical    Fast       Limit
   ========================  =========  =========  =========  ==========
   Setup WNS, func           +14.1      +95.4      +131.3     0
   Hold WNS, both modes      +21.8      +16.0      +7.8       0
   Insertion                 603.2      449.9      369.3      650
   Flat skew                 98.7       80.5       81.3       120
   Skew in each bank         47.9       37.5       34.0       60
   ========================  =========  =========  =========  ==========

The shift mode was run too and gave the same clock and hold figures (setup
over 5,490 ps at its slower shift clock). Flat skew has 21.3 ps of margin
at the slow corner; its ends are now ``u_bank3``'s own registers (482.9 ps
early, the top's earliest sinks within 1 ps of them) and the top's egress
registers by the notch (603.2 ps late). Bank clock pins arrive at 291.6 to
299.0 ps at the slow corner (midpoint of early and late), inside the
300 +/- 10 ps window. The worst crossing is into and out of ``u_bank2``
(setup +29.0 and +25.3 ps at the slow corner; it was +63.6 ps with all its
boundary registers on its branch). Hold buffers are 3.71% of the top's
cell area (was 3.88%) and SLVT 8.74% of its cells; route-stage slack is
+15.4 ps setup and +14.5 ps hold. The release build's figures are in
section 11.

11 Release candidate build
==========================

``make signoff`` on the clean clone of commit 486d564 (*Sign-off runs*,
section 16) ran ``make flat-timing`` in both modes at the slow, typical and
fast corners and ``make flat-table``; every figure equals section 10's to
the digit, since the layouts are byte for byte the same. The table, with
the worst path into and out of each bank instance for every mode and
corner and each bank's clock pin arrival, is runs/flat_table_release.rst,
written by scripts/flat_table.py and committed as generated. The least
crossing slacks are +25.3 ps of setup out of ``u_bank2`` at the slow corner
and +49.0 ps of hold into ``u_bank3`` at the fast corner. ``make handoff``
then gathered both levels' views and these reports in 72 s.

12 Build of commit 4b99171
==========================

Findings RF-06 and RF-08 of the *vireo-oqm design review* were read by
``make flat-timing``. On the build of d42e9b7 it read -9.8 ps of setup at
the slow corner at bit 10 of group count 21 inside ``u_bank0`` and
``u_bank3`` (RF-06); the bank's group counts now select between counts made
ahead (commit 3d4e0ae). On the next build (bank of 07945bd, top flow of
63c0ab2) no path into, out of or inside a bank read under +16.7 ps, but
nine response ports of the top read under 0, the worst -26.9 ps at
``cc1_rsp_core[1]`` from ``u_core_table.rsp_core[3]`` (RF-08). Flat timing
counts the port budgets from the register at the mean clock arrival, which
in the flat design is a bank's (``u_bank3`` slot 792) and shares only the
clock trunk with the top's registers, so the path kept 20.4 ps of
reconvergence credit where the top's own timing gives it 69.7 ps. The
response registers sat in the middle band up to 230 um from their ports on
the south edge.

The top's flow now places and repairs the response ports 60 ps tighter than
their budget and, in the repair on global routes, the input ports 35 ps
tighter (commits 4b3e679 and 0737438; the trials between them are in *Flow
runs*). On the build of 4b99171, at 8 threads, every mode and corner
passes:

.. table:: Flat timing of the build of 4b99171 (ps)

   ========================  =========  =========  =========  ==========
   Figure                    SS         TT         FF         Limit
   ========================  =========  =========  =========  ==========
   Setup WNS, func           +22.8      +97.9      +134.7     0
   Hold WNS, both modes      +18.9      +15.1      +7.8       0
   Insertion                 603.9      456.7      373.5      650
   Flat skew                 93.7       88.9       87.0       120
   Skew in each bank         50.5       40.4       36.0       60
   ========================  =========  =========  =========  ==========

The worst setup path at the slow corner is inside the top, from
``u_add_tracker.seen_move[0]`` to ``u_xbar.mark_desc[15]``. The least
crossing slacks are +26.8 ps of setup out of ``u_bank2`` (to the egress
release queue) and +27.4 ps into it (from the move pool) at the slow
corner, and +50.1 ps of hold into ``u_bank0`` at the fast corner. The bank
pins arrive at 299.5 to 301.7 ps at the slow corner by the top's final
clock report (midpoint of early and late). The table of every mode and
corner, with each bank's crossings and pin arrivals, is
runs/flat_table_4b99171.rst, written by scripts/flat_table.py and committed
as generated.
