.. ===========================================================================
.. runs.rst  table of the flow's runs
.. ===========================================================================

==========
Flow runs
==========

Every run of the flow that decided something is listed below, the latest
last. Timing is at the slow corner (SS, 0.63 V, 100 C) with the sign-off
derates (5%, and 10% on the SRAM views) and the setup and hold uncertainty,
on ideal clocks and placement wire estimates. SRAM timing rests on
typical-only views, so every slack here is an estimate. Overflow is that of
a trial global route of the placed database on M2 to M5, in tracks; no run
has been routed yet, so there is no DRC count. Area is the standard-cell
area with taps, beside 4,213 um2 of SRAMs, and utilization counts both over
the 21,828 um2 core.

.. table:: Runs of ``oqm_bank`` at ``ENTRIES_PER_BANK`` 1024

   ==================================  =========  =======  ========  ========  =========  ====  ==========  =====
   Run                                 Stage      WNS      TNS       Hold WNS  Overflow   DRC   Area (um2)  Util
   ==================================  =========  =======  ========  ========  =========  ====  ==========  =====
   First synthesis, 87,863 cells       synth      -84      n/a       n/a       n/a        n/a   12,086      n/a
   First placement, retirement block   place      -72.2    -765.0    -9.5      135,680    n/r   14,028      83.6%
   No rows between macro pairs         place      -53.7    -439.2    -6.7      110,913    n/r   13,711      82.1%
   New RTL, retirement block           place      -77.5    -1,105.3  -7.9      91,372     n/r   13,472      81.0%
   Same netlist, no retirement block   place      +16.7    0.0       -7.0      0          n/r   13,440      80.9%
   Latest RTL, pin channels plain      place      -1.1     -1.1      -7.4      0          n/r   13,412      80.7%
   ==================================  =========  =======  ========  ========  =========  ====  ==========  =====

Slack is in ps. The synthesis row gives synthesis's own estimate of the
miss after layout and the cell area of its netlist. The records of the decisive
runs are *First placement of the bank* and *Retirement block*.

From here on the bank is synthesized at ``ENTRIES_PER_BANK`` 832 and laid
out in the 162 x 162 um outline of *Bank outline*, through the clock tree and
routing. These runs time both modes at the slow and fast corners, with
propagated clocks from the clock tree on; setup is the worst of the slow
corner, hold the worst of both corners, and DRC the router's violations after
fill. Area is the standard-cell area with taps, and utilization counts the
4,213 um2 of SRAMs too over the 25,549 um2 core. The RTL was under revision
during these runs, so their netlists differ. Their records are *Bank
outline*, *Bank clock tree* and *Bank routing and views*.

.. table:: Runs of ``oqm_bank`` at ``ENTRIES_PER_BANK`` 832

   ===========================================  =========  =======  ======  ========  ========  ====  ==========  =====
   Run                                          Stage      WNS      TNS     Hold WNS  Overflow  DRC   Area (um2)  Util
   ===========================================  =========  =======  ======  ========  ========  ====  ==========  =====
   First synthesis at 832, 71,649 cells         synth      -204.8   n/a     n/a       n/a       n/a   10,018      n/a
   New outline, 162 x 162 um                    place      -2.0     -2.0    -9.3      n/r       n/r   11,595      61.9%
   RVT tree, trial on that placement            clock      n/r      n/r     n/r       n/r       n/r   n/r         n/r
   LVT tree, first route, 73,224 cells          final      +20.4    0.0     +6.2      0         0     12,172      64.1%
   Flavour tuning, 72,585 cells                 final      +39.6    0.0     -7.1      0         0     12,091      63.8%
   Repair after tuning, sign-off slew failure   final      +39.6    0.0     +6.2      0         0     12,091      63.8%
   Constant ports' nets repaired, 18 pins left  final      +42.2    0.0     +7.0      0         0     12,145      64.0%
   Scan enable set free for repair (decisive)   place      +9.8     0.0     +17.7     n/r       n/r   11,683      62.2%
   Same run                                     clock      +22.3    0.0     +5.5      n/r       n/r   11,967      63.3%
   Same run, global route before repair         route      -35.0    -185.3  -2.6      0         n/r   11,967      63.3%
   Same run                                     route      +47.2    0.0     +7.3      0         0     12,145      64.0%
   Same run                                     final      +49.0    0.0     +7.0      0         0     12,145      64.0%
   ===========================================  =========  =======  ======  ========  ========  ====  ==========  =====

The RVT trial reached the flops at 296 ps on average against the bank's
window of 250 +/- 15 ps. The first route met timing but left the flops at
231.8 to 250.8 ps. Sign-off, run on the two layouts after the repair, read
setup slack of 46 and 45 ps and hold slack of 5.0 and 6.7 ps, and failed them
only on the slew of the scan enable's tree (22 and 18 pins). On the decisive
layout it passes ``slack``, ``electrical`` and ``clocks``, with 49.0 ps of
setup and 6.0 ps of hold slack.

The top, ``vireo_oqm``, is laid out around the 162 x 162 um bank of these
runs, read as its abstract and its timing models. Its runs are listed below.
Timing is that of both modes at the slow and fast corners, as for the bank,
with placement estimates up to the clock stage and global routes after it.
Overflow is that of the route stage's global route, in tracks. Area is the
standard-cell area with taps, beside 121,317 um2 of banks and SRAMs, and
utilization counts both over the 179,397 um2 core. The RTL of the top was
under revision during these runs, and each new revision was synthesized
afresh.

.. table:: Runs of ``vireo_oqm``

   ===========================================  =========  =======  ==========  ========  ========  ======  ==========  =====
   Run                                          Stage      WNS      TNS         Hold WNS  Overflow  DRC     Area (um2)  Util
   ===========================================  =========  =======  ==========  ========  ========  ======  ==========  =====
   Banks of 162 um, derived floorplan           floorplan  fail     n/r         n/r       n/r       n/r     n/r         n/r
   Same, 70,971 cells placed                    place      -506.7   -154,422.9  +16.8     n/r       n/r     10,365      73.4%
   Next RTL, 68,831 cells placed                place      -522.2   -129,571.6  +14.4     n/r       n/r     10,132      73.3%
   Same, gates fed from the hub                 clock      -384.5   -101,362.9  +1.0      n/r       n/r     11,158      73.8%
   Same, gates on their own feed (decisive)     clock      -184.2   -84,436.9   +1.2      n/r       n/r     10,675      73.6%
   Same, global route before repair             route      -322.0   -140,469.3  -22.0     0         n/r     10,675      73.6%
   Same, after repair on global routes          route      -134.0   -38,502.6   +4.4      0         n/r     12,240      74.4%
   Same, detailed route                         route      n/r      n/r         n/r       0         1       n/r         n/r
   Next RTL, 70,391 cells placed                place      -248.6   -36,536.4   +13.7     n/r       n/r     10,301      73.4%
   Same                                         clock      -131.5   -20,449.8   +4.0      n/r       n/r     11,238      73.9%
   Same                                         route      n/r      n/r         n/r       793       n/r     n/r         n/r
   Next RTL, M2 to M4 closed under the notch    clock      -282.8   -88,504.9   +1.1      n/r       n/r     11,276      73.9%
   Same                                         route      n/r      n/r         n/r       522       n/r     n/r         n/r
   Same, routability-driven placement           place      -248.4   n/r         n/r       n/r       n/r     n/r         n/r
   Same, overflow let through (trial)           route      -727.1   -195,082.7  +1.3      522       65,294  13,139      74.9%
   ===========================================  =========  =======  ==========  ========  ========  ======  ==========  =====

Slack is in ps. The first floorplan stopped on a bank placed outside the core
(*Top floorplan, 162 um bank*). The clock rows are recorded in *Top clock
tree*. Repair on global routes took the hold buffers from 5.8% to 8.6% of
the cell area. The one detailed route left one short on M3 at the mouth of
the channel between ``u_bank1`` and ``u_bank2``, and extraction refused the
layout, so that run has no routed figures. Later runs' global routes stopped
with overflow at the east end of the band, where ``u_bank2``'s port wires
and the south strip's come up over the lower banks on M7 (*Top routing*).
Routability-driven placement left the placed database unchanged. The trial
that let the overflow through to the detailed router was stopped by
extraction on 13,526 shorts after two routes that ended at 65,294 markers.

The bank was laid out again on the same outline after the flow began to
estimate wires from the kit's extraction rules (*Top routing*, section 5),
and again on the RTL whose move pool asks for places at the SWITCH.

.. table:: Later runs of ``oqm_bank`` at ``ENTRIES_PER_BANK`` 832, and 800 from the row so marked

   ===========================================  =========  =======  ======  ========  ========  ====  ==========  =====
   Run                                          Stage      WNS      TNS     Hold WNS  Overflow  DRC   Area (um2)  Util
   ===========================================  =========  =======  ======  ========  ========  ====  ==========  =====
   Estimates from extraction rules              final      +36.6    0.0     +6.4      0         0     n/r         63.7%
   Places asked at the SWITCH, 71,662 cells     final      +14.4    0.0     +7.8      0         0     12,020      63.5%
   Same, 5 supply vias off M4 wire ends (eco)   final      +14.4    0.0     +7.8      0         0     12,020      63.5%
   Waiting DONE released early, 83,717 cells    final      +44.4    0.0     +8.2      0         0     12,215      64.3%
   Add queue of eight places, 84,048 cells      final      +24.1    0.0     +7.9      0         0     12,375      64.9%
   Overflow count by select, 84,145 cells       final      +21.2    0.0     +6.9      0         0     12,378      64.9%
   Rotating searches at 832, 94,804 cells       final      +19.1    0.0     +7.6      0         0     13,374      68.8%
   One find-first a group, 800, 83,996 cells    final      +7.2     0.0     +9.1      0         0     12,208      64.3%
   Leaving heads as the work search, 84,785     final      +24.1    0.0     +7.8      0         0     12,365      64.9%
   ===========================================  =========  =======  ======  ========  ========  ====  ==========  =====

The top was then laid out in the 520 x 381 um outline of *Top floorplan,
162 um bank*, section 2. The runs are listed below, in the same terms as
the top's earlier table, with utilization over the new core of 196,150 um2.
Every final row is timed on extracted parasitics
in both modes at the slow, typical and fast corners.

.. table:: Runs of ``vireo_oqm`` in the 520 x 381 um outline

   =============================================  =========  =======  ==========  ========  ========  ====  ==========  =====
   Run                                            Stage      WNS      TNS         Hold WNS  Overflow  DRC   Area (um2)  Util
   =============================================  =========  =======  ==========  ========  ========  ====  ==========  =====
   New outline, 65,501 cells placed               place      -121.9   -2,265.9    +17.5     n/r       n/r   9,813       66.7%
   Same                                           clock      -65.9    -5,197.3    +3.7      n/r       n/r   n/r         n/r
   Same, first route (8.93% hold buffers)         route      +20.1    0.0         +5.3      0         0     11,484      67.7%
   Chains stitched by clock leaf                  clock      -41.0    -908.6      +2.4      n/r       n/r   10,807      n/r
   Same (4.53% hold buffers)                      route      +7.2     0.0         +7.2      0         0     10,942      67.4%
   Estimates from extraction rules                final      +5.6     0.0         +5.5      0         0     n/r         n/r
   Same, deep boundary trees tap the trunk        final      +9.9     0.0         -11.7     0         0     10,565      67.2%
   Port buffers, clock nets named apart           final      +7.4     0.0         +8.5      0         0     10,615      67.3%
   Places asked at the SWITCH, 75,921 cells       final      +7.9     0.0         +7.0      0         0     10,734      67.3%
   Revised grid, hub buffers spread               final      +23.7    0.0         +13.9     0         0     10,837      67.4%
   Same, one clock cell in LVT (eco)              final      +23.7    0.0         +13.9     0         0     10,837      67.4%
   Clock mended at its causes (release 1.0)       final      +15.4    0.0         +14.5     0         0     10,763      67.3%
   Repairs of 04805ba, port nets kept (bf0fbb7)    final      +9.9     0.0         +12.0     0         0     11,187      67.6%
   Bank of 8e1f02e, eco stage stopped             route      -3.9     -5.1        +12.2     0         0     11,509      67.7%
   Bank of 1edb85f, relays on long gate feeds     final      +6.9     0.0         +4.6      0         0     11,411      67.7%
   Bank of d42e9b7, 78,088 cells                  final      +16.1    0.0         +12.6     0         0     11,053      67.5%
   Bank of 058f2d9, pins aimed at 300 ps          final      +12.1    0.0         +12.1     0         0     10,929      67.4%
   Bank of 07945bd, pins with own drivers         final      +10.9    0.0         +12.0     0         0     11,204      67.6%
   Same, sign-off's misses in the eco stage       final      +10.9    0.0         +12.0     0         0     11,204      67.6%
   Response ports 60 ps tighter in placement      final      +8.7     0.0         +12.1     0         0     11,183      67.6%
   Same, response registers held over channels    final      +13.5    0.0         -1.5      0         0     11,785      67.9%
   Row before last, input margin at clock stage   final      +1.9     0.0         +12.2     0         0     11,185      67.6%
   Port margins on global routes (0737438)        final      +22.8    0.0         +12.0     0         0     11,069      67.5%
   Same, eco list of two sign-off runs (4b99171)  final      +22.8    0.0         +12.0     0         0     11,069      67.5%
   =============================================  =========  =======  ==========  ========  ========  ====  ==========  =====

The records of these runs are *Top floorplan, 162 um bank* and *Top
routing*, sections 4 to 6, and for the two eco rows *Bank routing and
views*, section 6, and *Flat timing*, section 9, and for the release 1.0
row *Flat timing*, section 10, whose clock stage (far boundary registers on
the top's tree, bank pins driven by their branch's last buffer, clock gates
fed after the hub) took flat skew from 119.2 to 98.7 ps. The hold miss of
-11.7 ps lay on a scan input wired straight to ``u_bank2``'s pin without a
port buffer. Release 1.0 (commit 10f3b02) rebuilt that row's layouts of
both levels byte for byte in a clean clone (*Sign-off runs*, section 18).
The row of bf0fbb7 is the top built by the flow of that commit on the RTL of
commit 04805ba, around the bank of release 1.0, and its record is
*Sign-off runs*, section 19. The last three rows of each table are the
builds of the bank changes of commits 8e1f02e, 1edb85f and d42e9b7 and the
tops around them. The first of these tops stopped in its eco stage on a
clock cell that the clock stage keeps, with a control counter gate's feed
ending at 465 ps of slew, and the second met its limits with 23.6% SLVT.
The build of *Sign-off runs*, section 20, is the last row but three of the
bank's table and the last but three of the top's. The bank's utilization
here is the flow's figure after routing; the floorplan check reads it after
placement against 64%: 63.8% on the build of section 20.

The last three rows of each table follow findings RF-05 to RF-07 (*Sign-off
runs*, section 21). The engine's first rotating searches (commit 058f2d9)
placed the bank at 67.6% of its core, so their second find-first and
per-class starts were dropped (4142adb) and ``ENTRIES_PER_BANK`` set to 800
(c2394b9); scratch placements of that RTL read 65.2% at 832, 63.7% at 816
and 63.3% at 800. The search of leaving heads was then built as the work
search (07945bd), at 63.5% after placement. The top around the first bank
aimed its pins at 300 ps, and routing left them at 288.1 to 297.7 ps with
every branch buffer in RVT, so the eco stage could not step them later;
with a driver of its own for each pin (650e094) the eco stage brought the
routed pins from 294.9-309.0 ps to 300.6-302.4 ps. The last row adds the
eco stage's swaps on the paths that sign-off's timing of the row before
read under 10 ps (63c0ab2); it changes flavours alone, so its figures match
the row before to the tenth.

The last five rows of the top's table follow finding RF-08 (*Sign-off
runs*, section 21). Flat timing of the row of 63c0ab2 read -26.9 ps at the
response port ``cc1_rsp_core[1]``, since it counts the port budgets from a
bank's register at the mean clock arrival and so gives the response paths
about 50 ps less reconvergence credit than the top's own timing. With the
response ports 60 ps tighter in global placement and its repair (4b3e679),
flat timing read +5.6 ps, but sign-off's timing read -25.3 ps on 24 paths
from ``cc5_valid``, which climbed the channel between ``u_bank1`` and
``u_bank2`` to an inverter in the middle band and came back down. Two
trials did worse: the response registers held over the channels during
global placement (-6.9 ps flat, -1.5 ps of fast hold) and the input margin
in the clock stage's repair as well (that repair stopped at -49 ps under
its margin; flat -17.2 ps). The repair on global routes with both margins
(0737438) met flat timing at +22.8 ps; sign-off then read one miss
(-2.4 ps), and the eco stage's list of two sign-off runs (4b99171) left
+4.6 ps. Its swaps change flavours alone, so the last two rows match.
