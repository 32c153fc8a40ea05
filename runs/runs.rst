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
