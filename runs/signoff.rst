.. ===========================================================================
.. signoff.rst  whole sign-off runs and their verdicts
.. ===========================================================================

==============
Sign-off runs
==============

Each whole run of ``signoff run`` is recorded here with the lines of its
report. A run takes the layout and netlists of the build named, on one
level at a time.

1 Bank, first whole run
=======================

The first whole run of ``oqm_bank`` read the bank built from commit e542bc8,
with the clock script's own clock wire RC already taken out (committed in
dfe0f1a), and the RTL before the move pool's revision of cb8bf87. It took
19 minutes. Its verdict lines were these:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ERROR rtl          0 of 1 items passed, 27 s
   ERROR structure    0 of 1 items passed, 27 s
   ERROR crossings    0 of 1 items passed, 27 s
   ERROR equiv        0 of 1 items passed, 44 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  macros       11 of 11 items passed, 96 s
   ERROR coverage     1 of 2 items passed, 180 s
   OPEN  bench        4 of 5 items passed, 190 s
   ERROR power        0 of 1 items passed, 342 s
   ERROR ir           0 of 1 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 475 s
   FAIL  parasitics   0 of 3 items passed, 480 s
   PASS  slack        36 of 36 items passed, 484 s
   PASS  corners      11 of 11 items passed, 484 s
   FAIL  gatesim      1 of 3 items passed, 724 s
   ERROR mutants      0 of 1 items passed, 736 s
   PASS  drc          3 of 3 items passed, 778 s
   PASS  routing      6 of 6 items passed, 943 s
   PASS  exceptions   3 of 3 items passed, 1109 s
   PASS  constrained  19 of 19 items passed, 1109 s
   PASS  clocks       10 of 10 items passed, 1109 s
   PASS  sdc          20 of 20 items passed, 1110 s
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=72577 die_area_um2=26244 core_area_um2=18816
            cell_area_um2=12040 setup_slack_ns=0.048492 hold_slack_ns=0.006201
   SIGNOFF FAIL oqm_bank (not signed off): 16 passed; failed: coverage,
     mutants, gatesim, equiv, rtl, structure, crossings, power, ir,
     parasitics, record; open: bench

The failures had three causes.

1. The workload run missed its rate (2.717 cycles per packet), so the
   bench, and with it coverage, mutants and the gate simulation of the
   synthesized netlist, could not pass. The rate is now 2.162 and still
   open.
2. The clock script named each SRAM's clock buffer and its net alike
   (``clock_sram_link_bank_0_u_link_u_macro``). A Verilog netlist cannot
   hold a cell and a net of one name, so every check that reads the final
   netlist (rtl, structure, crossings, equiv, power, ir and the final gate
   simulation) stopped, and those eight nets had no parasitics. The nets are
   now named with ``_out`` (commit dfe0f1a), at both levels.
3. ``runs/signoff.csv`` holds no row yet; it is written by a run with
   ``--record`` once a run is worth holding later runs to.

DRC, LVS, routing, slack in both modes at every corner, electrical, clock
and constraint checks passed. The run of the top was not made, since its
``levels`` check needs a passing run of the bank.

2 Routing and slack of the top
==============================

``signoff run signoff/vireo_oqm.toml --only routing,slack`` on the top
built from commit dfe0f1a passed both checks (routing 6 of 6 items, slack
36 of 36) in 12 minutes, with setup slack of 9.0 ps and hold slack of
9.1 ps.

3 Later runs
============

A second whole run of the bank, on the build of commit cb8bf87 with four
cores, passed lock, size, structure, placement, design, LVS and crossings
(structure and crossings now read the final netlist) and was then stopped
by the machine for memory while CI ran beside it; it gave no verdict.
Clean-clone CI on commit cb8bf87 failed only sign-off's slack on the routed
top, by -1.2 ps of hold at the fast corner on an input into ``u_cc_in``.
The top's routed hold repair now keeps 12 ps of margin; the flow reads hold
+14.4 ps on that build, and sign-off's check was not run on it again.
