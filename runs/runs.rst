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
