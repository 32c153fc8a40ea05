.. ===========================================================================
.. netlist_checks.rst  equivalence, scan shift and reset runs
.. ===========================================================================

====================================
Equivalence, scan and reset checks
====================================

The last netlist of each level was proved equal to the RTL, every scan chain
of both levels was shifted in simulation, and the RTL was simulated through
both resets from an unknown start. The bank's last stage was ``final``
(netlist of 13:03). The top had been placed but not routed, so its netlist
was written from the placed database (12:49), with the bank's final netlist
beside it in the scan run. Every run used 4 threads.

1 Results
=========

The results of the runs on the present netlists and RTL are listed below.
Times are those of the checker or simulator alone, with the whole target's
wall time in parentheses.

.. table:: Runs on the present design

   ========================  ================================================  ==================
   Target                    Result                                            Time
   ========================  ================================================  ==================
   ``equiv-oqm_bank``        Equivalent at ``ENTRIES_PER_BANK`` = 832;         22.7 s (34 s)
                             fails, the RTL's default is 1024
   ``equiv-vireo_oqm``       Equivalent, banks compared at their pins          12.1 s (23 s)
   ``scan-sim-oqm_bank``     Pass, 6 chains of 2,597 and 2,598 flops           3.7 s (10 s)
   ``scan-sim-vireo_oqm``    Pass, 32 chains, 73,143 flops                     5.5 s (16 s)
   ``reset-sim``             Pass                                              1.0 s (1 s)
   ========================  ================================================  ==================

The bank target fails by design. The flow synthesizes the bank with
``ENTRIES_PER_BANK`` at 832 while the RTL's default, which the top takes
because it instantiates the bank without an override, is 1024. The netlist
is proved equal to the RTL at 832, but the RTL as written describes a
different bank, and the top's ``CONFIG`` register reports 1024 entries per
bank. The target passes once the two agree.

The traced chains matched the flow's own counts (``scan chain lengths: 2597
2598 2597 2598 2597 2598`` in the bank's placement, 1,531 to 1,533 and 83 at
the top). The top's chain lines read as follows.

.. code-block:: text

   scan_chains: vireo_oqm, 32 chains, 73143 flops, lengths 2597 2598 ... 1532 1533 1531 1531 1531 1531 1531 83
   SCAN PASS: 32 chains, 2662 shifts
   RESET PASS: control outputs known at 97 clk and 19 ctl_clk edges, clock gates open at 4304 gate edges in reset, 64 gated slots of each bank known

2 Top proof without stages
==========================

The first proof of the top gave no answer after 828 s. The synthesis stages
that guide the search name ``oqm_bank``, which synthesis read from the
bank's Liberty view, while the reference held the bank as a black box from
its RTL, so no stage could be read and the search ran unguided. The
reference and the proof now read the bank from the same Liberty view as
synthesis, which keeps it a box in both designs. The figures before and
after are listed below.

.. table:: Top proof before and after

   ==========================  =================  ==================
   Figure                      Bank from RTL box  Bank from Liberty
   ==========================  =================  ==================
   Stages read                 none               all
   Verdict                     no answer          equivalent
   Time                        828 s              12 s
   ==========================  =================  ==================

3 Failing inputs
================

Each check was run once on a bad input, all under ``build/``. Each failed as
listed below.

.. table:: Bad inputs

   =====================  =================================================  ========================================
   Target                 Bad input                                          Outcome
   =====================  =================================================  ========================================
   ``equiv-oqm_bank``     Final netlist with one AND2x2 made OR2x2           Not equivalent at ``evt_head_core[0]``,
                          (``equiv_bad/final.v``)                            exit 1 after 187 s
   ``scan-sim-oqm_bank``  ``SE`` of one flop of chain 4 tied low             1,058 mismatches on chain 4, the first a
                          (``scan_broken/final_se.v``)                       known value after 1,184 of 2,597 shifts
   ``scan-sim-oqm_bank``  One flop bypassed by its successor's ``SI``        Trace fails: the flop lies on no chain
                          (``scan_broken/final_skip.v``)
   ``reset-sim``          ``oqm_clock_gate`` with the reset left out of its  Every gate reported closed in reset,
                          enable (``reset/broken/oqm_clock_gate.v``)         exit 1
   =====================  =================================================  ========================================

With the broken clock gate, the sampled slot flops still came out known.
The gates' enables were unknown during reset, and the simulator takes a
rising edge from 0 to x as a clock edge, so the RTL flops took their reset
through an unknown clock. Only the check bound into each gate caught the
fault, which is why that check is part of the target.

4 Not checked
=============

* The top has not been routed. Its proof and scan run used the placed
  netlist, and both must be repeated on the routed and final netlists.
* The proofs hold ``scan_en`` low and drop ``scan_out``, so the scan paths
  are covered only by the shift simulation. The top's proof runs with the
  control rule off, so glitches and clock crossings are left to sign-off.
* The reset simulation runs on the RTL, at the RTL's 1024 entries, not on
  the netlists, and with both resets asserted together only. Its sample of
  gated flops covers the first and last slot of each clock gate group.
* The shift simulation has no delays and drives ``ctl_clk`` with ``clk``,
  so hold in shift and the capture cycle are not exercised.
