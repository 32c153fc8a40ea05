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

4 Bank, whole run with the revised work-add path
================================================

``signoff run signoff/oqm_bank.toml --record`` read the bank built from
commit bdf7765 (the bank's RTL and flow are those of the later commits
too). It took 42 minutes beside other runs and wrote ``runs/signoff.csv``.
Every check passed but mutants:

.. code-block:: text

   PASS  bench        5 of 5 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 557 s
   PASS  rtl          6 of 6 items passed, 740 s
   PASS  slack        36 of 36 items passed, 745 s
   PASS  lvs          7 of 7 items passed, 886 s
   PASS  routing      6 of 6 items passed, 1632 s
   PASS  gatesim      4 of 4 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 1830 s
   FAIL  mutants      0 of 2 items passed, 2028 s
           fail all: 23.333 % (at least 85), 7 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught
   PASS  power        3 of 3 items passed, 2326 s
   PASS  ir           2 of 2 items passed, 2541 s
   figures: bench_cycles_per_packet=1.991 synth_cells=71654
            die_area_um2=26244 cell_area_um2=11956 power_mw=49.645
            setup_slack_ns=0.034714 hold_slack_ns=0.007145
   SIGNOFF FAIL oqm_bank (not signed off): 26 passed; failed: mutants

The bench tests the bank through the top, as ``u_bank0`` to ``u_bank3``.
Of the 23 survivors of the first draw, 18 lie in the logic of one slot
(``u_state.slot[17]``, ``slot[252]``, ``slot[488]``, ``slot[803]`` and
others), one set's way, one group of slots or one core's entry, which a run
reaches only if it uses that element while the fault can show. This was
read from ``mutants.csv``; no survivor was simulated further. The miss is
listed in signoff/pending and has no test yet.

5 Routed top after the work-add revision
========================================

Sign-off's routing and slack checks were run on each top build of this
revision, as listed below.

.. table:: Routed top, sign-off's routing and slack checks

   ==========  ====================================  ======================================================
   Build of    Flow, route stage                     Sign-off
   ==========  ====================================  ======================================================
   672edc0     setup +7.9 ps, hold +14.4 ps          routing passed; hold -1.1 ps at FF, cc1_valid to
                                                     ``u_cc_in.port[1].port_word[33]``
   06849e8     setup -120.5 ps                       not run
   a2319a3     setup +5.7 ps, hold +14.8 ps          routing passed; hold +14.3 ps; setup -7.6 ps at SS,
                                                     cc3_valid to ``u_cc_in.port[3].port_word[33]``
   ==========  ====================================  ======================================================

The hold miss on 672edc0 came from the extraction. Sign-off gives each cut
the platform's resistance (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2
for V6 and V7), while the router's extractor takes resistance from the
extraction rules, which hold no via model. The clock trunk to M6 and M7 then
reached the cc_in port registers 18 ps later in sign-off at the fast corner
(``clkbuf_3_3_0`` 58.6 ps in the flow, 71.3 ps in sign-off), and the
register that the port budgets count from 4 ps later. Setting the cut
resistances in the flow changed nothing, since its extractor does not read
them (a byte-identical SPEF and bank database), so the top's routed repair
keeps a hold margin of 12 ps and a setup margin of 15 ps.

On 06849e8 the global-route repair of setup was taken back whole, because it
cost hold at the cc_in port registers, and the top routed at -120.5 ps.
Setup and hold are now repaired in one call there. An RTL change that loaded
the port word registers at every edge placed at -163 ps and routed at
-48 ps, and was taken back.

6 Top, first whole run
======================

``signoff run signoff/vireo_oqm.toml`` read the top built from commit
6fbe7bd, with the bank's views of the same build. It was still running when
this record was written; the lines it had printed are these:

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  placement    4 of 4 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 252 s
   FAIL  crossings    7 of 8 items passed, 266 s
           fail reset/rst_n#2: rst_n, ctl_rst_n: matches no crossing that an
           earlier entry has not taken
   PASS  bench        15 of 15 items passed, 379 s
   ERROR drc          0 of 1 items passed, 447 s
           error run: files.gds: there is no file build/vireo_oqm/final.gds
   ERROR lvs          0 of 1 items passed, 447 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  coverage     3 of 3 items passed, 628 s
   PASS  grid         7 of 7 items passed, 952 s
   PASS  macros       15 of 15 items passed, 1046 s
   PASS  gatesim      22 of 22 items passed, 1207 s
   PASS  electrical   13 of 13 items passed, 1593 s
   PASS  parasitics   3 of 3 items passed, 1598 s
   PASS  slack        36 of 36 items passed, 1604 s
   PASS  corners      11 of 11 items passed, 1608 s
   PASS  power        4 of 4 items passed, 1921 s
   PASS  mutants      2 of 2 items passed, 2076 s
   FAIL  ir           0 of 2 items passed, 2520 s
           fail drop/VDD: 3.1699 % (at most 1.5), 22.2 mV at
             clock_gate_u_ctl_counter_1_u_gate_u_cell (258.444, 197.37)
           fail drop/VSS: 3.7087 % (at most 1.5), 26 mV at
             clkbuf_leaf_126_clock_top_out (319.14, 248.4)

Three faults were found and two mended. The second reset crossing entry,
for the shift mode, matched nothing, since sign-off searches crossings in
the functional mode alone; without it ``--only crossings`` passed (7 of 7).
The top's GDS was not streamed by the layout step or make's default goal;
both now stream it (``make gds-vireo_oqm``, about two minutes).

``--only drc,lvs`` on the streamed GDS then failed LVS: ``u_bank3 (oqm_bank)
is not at its place in the GDS, only the GDS has a oqm_bank at 5.040
217.890 um``. ``u_bank3`` is the only mirrored (MX) placement, so the merge
script most likely places the mirrored bank without the offset that the
mirror needs; this was not checked further. The miss is open; the connections were not traced, and DRC on the
top had not ended when this was written. The static drop of the top, fed
at the 210 and 180 source points of the bump model, is two to two and a
half times its limit of 1.5%, with the worst points in the middle band; the
grid has not been revised for it.

7 Top, LVS after the merge fix, and the static drop by layer
=============================================================

The mirrored bank was misplaced because the GDS merge named the bank's LEF
by a relative path, which the reader takes from the DEF's folder. It made a
dummy macro without the bank's size (``Macro not found in LEF file:
oqm_bank``), so the mirror moved ``u_bank3`` down by its own height. The
merge now passes every LEF by its absolute path and fails on that warning;
run on the old script, the check stopped as it should. ``signoff run
signoff/vireo_oqm.toml --only lvs`` on the top built from 6fbe7bd and
streamed by commit 993b4a4 then read:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 1137 s
           fail pending/gds/cells: nothing fails under the pending row
             vireo_oqm:lvs:gds/cells: remove the row

The row was removed. DRC of the top has not been run to its end.

The first whole run counted no power for the banks, since the top's
configuration named none and none was found for them. The configuration
now gives each bank the 49.6 mW of its whole run. ``make ir-layers``
(scripts/ir_layers.tcl) solves the top's drop in the layout tool from the
bump squares of the specification, section 6.5, with that bank power, the
cells at a uniform activity of 0.2 and the routed parasitics, and then again
with each layer group made near ideal. The difference is that group's share
of the worst drop. On the same build it read:

.. table:: Static drop of the top by layer group (make ir-layers, build of 6fbe7bd)

   ==============  ==========  ==========
   Layer group     VDD         VSS
   ==============  ==========  ==========
   Worst drop      4.42%       5.14%
   M1 and M2       1.45        0.40
   Vias 1 to 4     0.39        0.16
   M5 and V5       1.19        1.20
   M6 and V6       0.84        1.50
   M7 and V7       0.82        0.92
   M8 and V8       0.85        1.62
   M9              0.67        1.30
   ==============  ==========  ==========

No group carries most of the drop, so no single change brings it under
1.5%. The banks' current, about 71 mA each, enters at their M5 straps
through the top's M6 straps at 10.8 um and M7 straps at 21.6 um, and the
mesh of 1.6 um straps at 20 um on M8 and M9 spreads it from one strap under
each bump. The cells of the middle band and the inner corner reach about
2 W/mm2 and draw through M1 and M2 rails up to 5.4 um from an M5 strap. The
revision that follows from this is a denser grid on every layer group: M8
and M9 at the deck's widest straps (2 um, 1 um apart), M6 and M7 at half
their pitch, and M5 at half its pitch, with the bump sources on every strap
of the net under each bump. It costs M5 to M7 routing tracks that the top
needs for its crossings of the banks, so it must be judged at global route
and by sign-off's slack before it stands. It has not been built.

8 Revised grid of the top, and the bank's mutants with the sweep run
====================================================================

The top was built again at 8 threads from commit 2707316's flow: M5 and
M6 straps at 5.4 um, M7 at 10.8 um, M8 and M9 at 2 um straps on a 6 um
pitch for each net, and 12 sites of padding a side for the clock hub's
strong buffers and the clock gates. An earlier estimate on a trial of the
same grid had placed the worst drop at the hub, where twenty-odd strong
buffers and six gates stood on a few rail segments between two M5 straps
(12.6 mV against about 5 mV around it); spreading them in the estimate took
the drop from 1.79% to 0.99%. The build routed with no router violation,
flow setup slack +23.7 ps and hold +13.9 ps, 76,642 cells, 3.88% hold
buffers and 10.4% SLVT.

``signoff run signoff/vireo_oqm.toml --only routing,slack,power,ir`` on it
read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1233 s
   PASS  power        4 of 4 items passed, 1403 s
   OPEN  ir           0 of 2 items passed, 2084 s
           fail drop/VDD: 2.9671 % (at most 1.5), 20.8 mV at u_bank3 (85.962, 298.89)
           error drop/VSS: power.sources: ['M9', 363.0, 188.0] lies on no wire of VSS
   PASS  routing      6 of 6 items passed, 2118 s
   figures: setup_slack_ns=0.011703 hold_slack_ns=0.007247 power_mw=268.7

The VSS error came from source points on the strap at x 363 above the
strap's end at y 187; scripts/bump_sources.py now keeps a point only where
the whole strap width lies over the block, and the configuration's lists
were generated again. In the VDD solution the four worst nodes are the four
banks (20.8, 12.5, 12.0 and 10.1 mV); the top's own cells reach 5.8 mV
(0.83%). The current file shows where the banks' current enters: every
M5 supply pin of a bank takes its share at one node, its midpoint (y 95.85
in the lower banks, 298.89 in the mirrored ``u_bank3``), about 2 mA a pin
through the one M5-to-M6 via beside it. The lower banks' row lies 0.27 um
from an M6 strap and 6 um from a row of VDD bumps; ``u_bank3``'s lies 1.9
um from the nearest M6 strap and 29 um from its bumps. The bank's cells
draw along the whole length of those pins, through their rails, so the
feed at one row is harsher than the bank's current is. Meeting it would
take M6 and M7 straps over the banks far denser than these, on the tracks
that the top's crossings use; it stays open as a tool row. ``make ir-layers``, which loads
each bank's 49.6 mW as the bank's own power and lets the layout tool's
solver spread it over the bank's pins, read on the same build:

.. code-block:: text

   IR VDD drop 1.00%
   IR VDD share of M1 M2     0.36 points
   IR VDD share of vias 1-4  0.20 points
   IR VSS drop 1.04%
   IR VSS share of M1 M2     0.29 points
   IR VSS share of vias 1-4  0.21 points

It runs in CI and fails above 1.5%; it exited 1 on the build of 6fbe7bd
(4.42% and 5.14%, section 7).

The bank's bench gained a sweep run (every slot of every bank as a lone
head and as a done member of one long flow, every set's four ways, an
overflow pair in a set of every group, every core moving out of every bank,
twelve moves into one bank in one cycle), and the bank's runs are now
workload, latency, bankfull, overflow and sweep. ``signoff run
signoff/oqm_bank.toml --only lock,design,bench`` passed (8 of 8 bench
items, the runs taking 47 s), and ``--only coverage,mutants`` read:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 478 s
   FAIL  mutants      1 of 3 items passed, 1124 s
           fail pending/control: nothing fails under the pending row oqm_bank:mutants:control: remove the row
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The control draw now passes and its row was removed. Of the eight
survivors of the draw over all modules, two look unobservable from the
RTL: the reset value of ``slot[17].done``, which the slot's first commit
rewrites before anything reads it, and bit 10 of a group's overflow count,
which cannot pass the bank's 832 entries. The others lie in one slot's
mark and commit logic, one way's valid bit, one group's head select and
the append unit's second word.

9 Top, whole run on the revised grid
====================================

``signoff run signoff/vireo_oqm.toml`` read the top built from commit
2707316's flow (section 8) and ended after 96 minutes, beside a bench
build of the bank. Its verdict lines were these:

.. code-block:: text

   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  placement    4 of 4 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  crossings    7 of 7 items passed, 332 s
   PASS  grid         7 of 7 items passed, 410 s
   PASS  bench        15 of 15 items passed, 446 s
   PASS  rtl          6 of 6 items passed, 627 s
   PASS  coverage     3 of 3 items passed, 841 s
   PASS  gatesim      22 of 22 items passed, 1553 s
   PASS  macros       15 of 15 items passed, 1568 s
   PASS  parasitics   3 of 3 items passed, 1948 s
   PASS  electrical   13 of 13 items passed, 1948 s
   PASS  slack        36 of 36 items passed, 1966 s
   PASS  corners      11 of 11 items passed, 1983 s
   PASS  power        4 of 4 items passed, 2241 s
   PASS  lvs          7 of 7 items passed, 2386 s
   OPEN  ir           0 of 2 items passed, 3189 s
           fail drop/VDD: 2.9671 % (at most 1.5), 20.8 mV at u_bank3 (85.962, 298.89)
           fail drop/VSS: 2.7274 % (at most 1.5), 19.1 mV at u_bank3 (85.77, 298.883)
   PASS  mutants      2 of 2 items passed, 3324 s
   PASS  routing      6 of 6 items passed, 4009 s
   FAIL  drc          3 of 4 items passed, 5060 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (115.68, 374.51) in vireo_oqm, (115.65, 374.51) in vireo_oqm; stock blocks have none
           note: the deck ran on 406 of the die's 2028 windows; --seed draws others
   ERROR sdc          0 of 1 items passed, 5709 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 5709 s
   ERROR clocks       0 of 1 items passed, 5709 s
   ERROR constrained  0 of 1 items passed, 5709 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail oqm_bank: no run of its own has judged this GDS
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=58774 die_area_um2=1.9812e+05 cell_area_um2=10662
            power_mw=268.7 setup_slack_ns=0.011703 hold_slack_ns=0.007247
   SIGNOFF FAIL vireo_oqm (not signed off): 22 passed; failed: drc, clocks,
            sdc, constrained, exceptions, levels, record; open: ir

The static drop is the tool row of section 8; VSS, now with valid
sources, reads 2.73% at ``u_bank3``'s row. The two DRC markers lie inside
``u_bank3``'s own layout, with no shape of the top near them: an M4 wire
of the bank ends 30 nm from the M4 pad of a VIA45 that sits 12 nm across
the track, which the bank's router took as legal. The bank's whole run of
section 4 drew other windows and passed. It stays listed; a repair of the
bank's route there has not been made. The timing audit behind sdc,
exceptions, clocks and constrained repeated "No common period was found
between clocks clk and ctl_clk" 835 times and had not ended within its
time-out; the configuration now gives the top a patience of 8, and the run
has not been repeated. The levels check wants a whole run of the bank on
the bank's present GDS, which the merge fix of section 7 streamed again,
and the record check wants this run made with --record.

10 Bank, whole run with the sweep and fullset runs
==================================================

``signoff run signoff/oqm_bank.toml --record`` read the bank of the same
build as section 4 with the bench of commit 2bcd49a, beside a clean-clone
CI run, and took about 130 minutes. It passed 25 checks, bench (9 of 9), drc,
lvs, slack, routing, power, ir, sdc, clocks, constrained and exceptions
among them, and wrote the same figures to runs/signoff.csv. Two failed:

.. code-block:: text

   FAIL  gatesim      11 of 12 items passed, 6567 s
           fail final/test=sweep: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   FAIL  mutants      2 of 3 items passed, 6669 s
           fail pending/all: nothing fails under the pending row oqm_bank:mutants:all: remove the row

The run read the pending list as it stood at its start; the mutants row
was removed by commit 83925ae, and the CI run of that commit passed the
bank's mutants with 27 of 30 and 18 of 20 caught. The sweep run, about
330,000 cycles, did not end at gate level within the time-out on the
loaded machine; it is listed.

11 Top, static drop tried again
===============================

``signoff run signoff/vireo_oqm.toml --only ir`` read the top after the
bank's and the top's eco stages (commit 3ff5adf), with the bank's whole run
beside it, and took 80 minutes. Its lines were these:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 4785 s
           fail drop/VDD: 2.9671 % (at most 1.5), 20.8 mV at u_bank3 (85.962, 298.89)
           fail drop/VSS: 2.7274 % (at most 1.5), 19.1 mV at u_bank3 (85.77, 298.883)
           note: static, with ideal supplies: VDD at the 675 points of power.sources; VSS at the 400 points of power.sources

The figures are those of section 9 to the digit: the grid is the same, and
the banks' current still enters at the row of their M5 pin midpoints. The
two rows stay as tool rows, with ``make ir-layers`` standing in.

12 Bank, whole run after its eco stage
======================================

``signoff run signoff/oqm_bank.toml --record`` read the bank built from
commit ceabd3a (its eco stage removes the five supply vias that stood 30 nm
from SRAM pin wires on M4; *Bank routing and views*, section 6), with
patience 3 and the gate-level sweep row off the pending list (commit
98ab09e). It ran beside an ``--only ir`` run of the top and, for its last
40 minutes, the top's whole run, and took 121 minutes. Its verdict:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 915 s
   PASS  rtl          6 of 6 items passed, 1820 s
   PASS  bench        9 of 9 items passed, 3030 s
   PASS  sdc          20 of 20 items passed, 3935 s
   PASS  coverage     3 of 3 items passed, 3979 s
   PASS  routing      6 of 6 items passed, 5082 s
   PASS  drc          3 of 3 items passed, 5228 s
   PASS  power        3 of 3 items passed, 6210 s
   PASS  ir           2 of 2 items passed, 6786 s
   PASS  mutants      2 of 2 items passed, 6965 s
   PASS  gatesim      12 of 12 items passed, 7279 s
   figures: synth_cells=71654 die_area_um2=26244 power_mw=49.645
            setup_slack_ns=0.034714 hold_slack_ns=0.007145
   SIGNOFF PASS oqm_bank: 27 passed; not applicable: frozen, antenna,
            rebuilt, levels, goals, faults, record

Every other check (size, placement, structure, design, grid, macros,
crossings, equiv, parasitics, electrical, slack, corners, exceptions,
constrained, clocks) passed as well. Mutants read 27 of 30 and 18 of 20
caught; the gate-level sweep run passed from all four starts, each within
about 45 minutes on the loaded machine. The figures in runs/signoff.csv
are the same as before, so the file did not change. This is the bank's
first run with the verdict SIGNOFF PASS.

13 Top, whole run after both eco stages
=======================================

``signoff run signoff/vireo_oqm.toml --record`` read the top built from
commit d265286 (the top's clock eco stage), with the bank of section 12
streamed into its GDS, and took 162 minutes, the bank's whole run beside it
for its first 40. Its verdict lines were these:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3363 s
   PASS  bench        15 of 15 items passed, 3682 s
   PASS  slack        36 of 36 items passed, 4058 s
   PASS  gatesim      22 of 22 items passed, 5557 s
   OPEN  ir           0 of 2 items passed, 5581 s
           fail drop/VDD: 2.9671 % (at most 1.5), 20.8 mV at u_bank3 (85.962, 298.89) [open: tool: ...]
           fail drop/VSS: 2.7274 % (at most 1.5), 19.1 mV at u_bank3 (85.77, 298.883) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 6444 s
   PASS  drc          3 of 3 items passed, 7207 s
   PASS  mutants      2 of 2 items passed, 7393 s
   PASS  exceptions   3 of 3 items passed, 9504 s
   PASS  clocks       16 of 16 items passed, 9505 s
   PASS  constrained  19 of 19 items passed, 9505 s
   PASS  sdc          21 of 21 items passed, 9506 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=58774 die_area_um2=1.9812e+05 power_mw=268.7
            setup_slack_ns=0.010356 hold_slack_ns=0.0075 timed_endpoints=45876
   SIGNOFF OPEN vireo_oqm (not signed off): 28 passed; open: ir; not applicable:
            frozen, antenna, rebuilt, faults, record

The other checks (size, structure, design, placement, crossings, equiv,
grid, rtl, parasitics, electrical, corners, coverage, power, macros) passed
too. DRC found nothing in its windows, where the run of section 9 had found
the two markers that the bank's eco stage removed. The timing audit behind
sdc, exceptions, clocks and constrained ended, with patience 8, after about
95 minutes of its own. The levels check found the bank's run of section 12
(SIGNOFF PASS) on the same GDS. The only open check is the static drop of
the tool rows (section 11). The run wrote its 16 figures to
runs/signoff.csv.

14 Static drop stand-in at the workload's power
===============================================

``make ir-layers`` (scripts/ir_layers.tcl) had loaded the top's own cells
at a uniform activity of 0.2. It now loads them with the workload's power:
each instance's power from the top's whole sign-off run
(``build/signoff/vireo_oqm/power/instances.tsv``) when that run is in the
build, or else the layout tool's own power scaled to the top's own total
in that run, 268.7 mW less the 4 x 49.6 mW at which it counts the banks,
70.3 mW with the SRAMs' stated power. Each bank draws its own 49.65 mW from
runs/signoff.csv, spread over its supply pins, and the bank's own drop is
read from the bank's whole run and added per rail. The figures below were
read on the build of commit d265286 (the bank of section 12), whose
per-instance power came from the run of section 13.

.. table:: Top drop by source of the top's power (d265286 build)

   =====================================  ======  ======
   Source                                 VDD     VSS
   =====================================  ======  ======
   Uniform activity 0.2 (section 8)       1.00%   1.04%
   Scaled to sign-off's total             0.76%   0.80%
   Per instance, sign-off's run           0.98%   0.98%
   Bank's own, its whole run (sec. 12)    0.249%  0.255%
   Sum, per instance                      1.23%   1.23%
   =====================================  ======  ======

The worst node with per-instance power is a top clock buffer beside the
descriptor store (6.86 mV), not a bank's pin row. A second V5 via beside
each of the 7,020 over the banks, tried on the loaded database alone, moved
the banks' pin voltages by 2 to 7 uV and left both figures at 0.98%; even
near-ideal V5 cuts gave 0.97%. The grid at the bank connection was
therefore left as it is, and sign-off's rows stay tool rows: its figure
comes from the banks' current fed at one row, which no cut changes. The
script fails on a truncated or stale per-instance table, a missing bank
power or report (with ``IR_REQUIRE_BANK=1``), an unknown source, and each
limit; each of these was run once on a bad input. On the build of section
16, in CI's form (no whole run, power scaled), it read 0.82% (VDD) and
0.80% (VSS).

15 Bank mutants that survived
=============================

The whole run of section 12 left five of the bank's mutants alive. Two of
them now have bench runs, made on a copy of the RTL with each mutant
switched on by hand and run in the simulator the bench uses:

* The second move-in word's load cycle (``oqm_bank_append.v``, line 181):
  ``move_queue`` fails on it at seeds 1 and 2 from starts of zeros and of
  ones (``entry 919 of core 4 got no response``) and passes on the RTL.
* The reset value of the append unit's ``second_valid`` (line 426): with it
  at 1 the commit stage fires once after each reset with fields that have
  no reset. After the power-up reset these hold their start values, and
  sign-off's start of all ones makes that commit an UNTAGGED relink of slot
  1023, which does not exist at 832 entries, so no port shows it; from
  zeros or random starts ``sweep`` already fails on it. After a later reset
  they hold the last real operation, so the new run ``reset_flows`` resets
  each bank just after a flow opens and just after a member joins the
  overflow list, and uses those tags again. It fails on the mutant from
  zeros, ones and 15 random starts (``entry 1 of core 1 got no response``,
  or ``BANK_OVFn read 1``) and passes on the RTL from the same starts.

The other three stay unobservable, as the README lists; the overflow
count's bit 10 is entered as finding RF-01 in the *vireo-oqm design
review*, section 5. Sign-off's coverage and mutants check of the bank in CI
on the clean clone of section 16 (``--only coverage,mutants``) caught 28 of
30 and 19 of 20 with both new runs in the bench list (was 27 of 30 and 18 of
20); its survivors are those three alone.

16 Release 1.0: clean build of commit 486d564
=============================================

A clean clone of commit 486d564 ran ``.ci/run`` with nothing else on the
machine (19 of 19 steps passed in 4,102 s; the README lists the steps) and
then ``make signoff`` in the same clone, which found every stage built by
CI (same content, same 8 threads). Its layouts are byte for byte those of
the build of section 14 and *Flat timing*, section 10 (the bank's final DEF
digest 1d4eef80, the top's 92134bc8).

``make signoff`` of commit 486d564 ran the bank's whole run beside the
top's whole run. On 47 GB the two ran out of memory, and the kernel ended
the bank's run after 674 s (exit 137), before it had judged anything but
size, placement, design, structure, grid, macros, crossings and equiv. A
second start beside the top's run, made with a raised out-of-memory score so
that the top's run would be spared, was ended the same way. ``make
signoff`` now starts the top's whole run only after the bank's has ended.

The top's whole run (``--record``) took 2 hours 34 minutes and gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 3105 s
   PASS  bench        15 of 15 items passed, 3126 s
   PASS  slack        36 of 36 items passed, 3378 s
   PASS  power        4 of 4 items passed, 3761 s
   OPEN  ir           0 of 2 items passed, 4799 s
           fail drop/VDD: 2.9671 % (at most 1.5), 20.8 mV at u_bank3 (85.962, 298.89) [open: tool: ...]
           fail drop/VSS: 2.7271 % (at most 1.5), 19.1 mV at u_bank3 (85.77, 298.883) [open: tool: ...]
   PASS  gatesim      22 of 22 items passed, 4956 s
   PASS  routing      6 of 6 items passed, 5410 s
   PASS  drc          3 of 3 items passed, 7140 s
   PASS  mutants      2 of 2 items passed, 7612 s
   PASS  clocks       16 of 16 items passed, 9240 s
   PASS  exceptions   3 of 3 items passed, 9240 s
   PASS  constrained  19 of 19 items passed, 9240 s
   PASS  sdc          21 of 21 items passed, 9242 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail oqm_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=58774 die_area_um2=1.9812e+05 cell_area_um2=10588
            power_mw=267.33 setup_slack_ns=0.011979 hold_slack_ns=0.012706
   SIGNOFF FAIL vireo_oqm (not signed off): 26 passed; failed: levels; open: ir;
            not applicable: lock, frozen, antenna, rebuilt, faults, record

Size, structure, design, crossings, equiv, grid, placement, rtl,
parasitics, electrical, corners, coverage and macros passed as well; the
lock check had nothing to compare in a clone outside the project's
workspace. The only failed check is levels, for want of the bank's run that
the kernel ended; the only open check is the drop of the tool rows. Setup
slack is +12.0 ps and hold +12.7 ps over both modes and three corners
(+10.4 and +7.5 ps in section 13), and the block's power at the workload
267.3 mW. The run wrote its 16 figures to runs/signoff.csv. Its goals
check, the locked outline on ``die_area_um2`` (198,120 um2 at most) among
them, passed.

The project's own scripts then ran in the same ``make signoff``: every
chain's scan-shift simulation, the reset simulation, flat timing in both
modes at three corners and its table, the measurements of each level, the
floorplan checks (bank utilization 62.6%) and the unit benches passed, with
the figures of *Flat timing*, section 10, to the digit. The drop stand-in
read 0.96% (VDD) and 0.99% (VSS) at the top with the per-instance power of
this run (68.9 mW of the top's own), and stopped without the bank's report,
as ``IR_REQUIRE_BANK=1`` asks. ``make signoff`` printed 38 lines passed, 1
pending (ir), 2 failed (the top's verdict and levels) and 2 not run (the
bank's run and the drop stand-in), and exited 2.

17 Release candidate, bank's whole run alone
============================================

After the top's run of section 16 had ended, ``signoff run
signoff/oqm_bank.toml --record`` ran alone on the same clean clone of commit
486d564 and took 101 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 805 s
   PASS  sdc          20 of 20 items passed, 1899 s
   PASS  bench        11 of 11 items passed, 3241 s
   PASS  rtl          6 of 6 items passed, 3424 s
   PASS  coverage     3 of 3 items passed, 4135 s
   PASS  drc          3 of 3 items passed, 4182 s
   PASS  routing      6 of 6 items passed, 5028 s
   PASS  mutants      2 of 2 items passed, 5703 s
   PASS  power        3 of 3 items passed, 5777 s
   PASS  gatesim      16 of 16 items passed, 5981 s
   PASS  ir           2 of 2 items passed, 6013 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS oqm_bank: 27 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults, record

Every other check passed as well. Mutants read 28 of 30 and 19 of 20, the
survivors being the three unobservable ones; the drop 0.249% (VDD) and
0.255% (VSS); setup +34.7 ps and hold +7.1 ps; power 49.6 mW. Its figures
equal those in runs/signoff.csv, which did not change. The bank is signed
off at the candidate. The top's whole run of section 16 came before it, so
its levels check failed. ``signoff run signoff/vireo_oqm.toml --only
levels`` on the same clone then found this run (``PASS levels 1 of 1 items
passed``, SIGNOFF PARTIAL). A whole top run after this one was not made in
this session.

18 Release 1.0: make signoff from a clean clone of commit 10f3b02
=================================================================

``make signoff`` ran once in a clean clone of commit 10f3b02 with nothing
else on the machine, and took 230 minutes at 8 threads. Its layouts are
byte for byte those of section 16 (the bank's final DEF digest 1d4eef80,
the top's 92134bc8); the commits after 486d564 change documents, records
and the order of the two whole runs in ``make signoff`` alone. The steps
and their times:

.. code-block:: text

   step views-oqm_bank: exit 0 (644 s)
   step all: exit 0 (1318 s)                  beside the bank's whole run
   step signoff-oqm_bank: exit 0 (5904 s)
   step signoff-vireo_oqm: exit 0 (6887 s)    after the bank's run
   step check-floorplan-oqm_bank: exit 0 (2 s)
   step check-floorplan-vireo_oqm: exit 0 (5 s)
   step scan-sim-oqm_bank: exit 0 (17 s)
   step scan-sim-vireo_oqm: exit 0 (50 s)
   step reset-sim: exit 0 (1 s)
   step flat-timing: exit 0 (172 s)
   step measure-oqm_bank: exit 0 (1 s)
   step measure-vireo_oqm: exit 0 (6 s)
   step flat-table: exit 0 (0 s)
   step ir-layers: exit 0 (82 s)
   step unit-tests: exit 0 (46 s)

The bank's whole run (``--record``) passed every check:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 2672 s
   PASS  coverage     3 of 3 items passed, 3314 s
   PASS  routing      6 of 6 items passed, 3401 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  mutants      2 of 2 items passed, 4229 s
   PASS  power        3 of 3 items passed, 5035 s
   PASS  ir           2 of 2 items passed, 5224 s
   PASS  gatesim      16 of 16 items passed, 5874 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS oqm_bank: 27 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults, record

The top's whole run (``--record``) started after it and ended open on the
two tool rows alone, with its levels check passed on the bank's run:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1447 s
   PASS  bench        15 of 15 items passed, 2984 s
   PASS  gatesim      22 of 22 items passed, 3604 s
   PASS  power        4 of 4 items passed, 4146 s
   OPEN  ir           0 of 2 items passed, 4915 s
           fail drop/VDD: 2.9671 % (at most 1.5), 20.8 mV at u_bank3 (85.962, 298.89) [open: tool: ...]
           fail drop/VSS: 2.7271 % (at most 1.5), 19.1 mV at u_bank3 (85.77, 298.883) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5167 s
   PASS  routing      6 of 6 items passed, 5362 s
   PASS  mutants      2 of 2 items passed, 5443 s
   PASS  clocks       16 of 16 items passed, 6868 s
   PASS  constrained  19 of 19 items passed, 6868 s
   PASS  sdc          21 of 21 items passed, 6868 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN vireo_oqm (not signed off): 27 passed; open: ir; not
            applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in a clone outside the project's
workspace; ``signoff lock`` in the workspace passed. Both runs wrote the
same figures to runs/signoff.csv as before, so the file did not change. The
project's own scripts then passed, and ``make signoff`` ended with ``67
passed, 1 pending, 0 failed, 0 could not run`` (``signoff summary: OPEN``)
and exit 0.

The README's figures were compared with this run's lines one by one. Every
figure is the same but one: the top's mutants check caught 26 of 30 in the
'all' draw (86.7%, limit 85%), where the run of section 16 read 28 of 30.
The draw is the same. Mutants 25 and 29 ended 'hung' in section 16, which
sign-off counts as caught, with the bank's run killed beside it for memory;
they survived here, as they had in every other run of the top's mutants
check. 86.7% is therefore the figure, and the README gives it with the
seven survivors of the top's draw. The control draw read 17 of 20 both
times.

.. table:: README figures against the lines of this run

   ====================================  ===============================  =========================================
   Figure                                README                           This run
   ====================================  ===============================  =========================================
   Rate, switches, release latency       1.991, 2.103, 9                  bench, both levels: 1.991, 2.103, 9
   Bank setup and hold                   +34.7 and +7.1 ps                setup_slack_ns 0.034714, hold 0.007145
   Top setup and hold                    +12.0 and +12.7 ps               setup_slack_ns 0.011979, hold 0.012706
   Flat setup (SS) and hold (FF)         +14.1 and +7.8 ps                flat_setup_wns/func/slow 14.1, hold 7.8
   Flat insertion, SS TT FF              603.2, 449.9, 369.3 ps           flat_insertion 603.2, 449.9, 369.3
   Flat skew, SS TT FF                   98.7, 80.5, 81.3 ps              flat_skew 98.7, 80.5, 81.3
   Skew in each bank, SS TT FF           47.9, 37.5, 34.0 ps              ``flat_skew/MODE/CORNER/u_bankN`` 47.9, 37.5, 34.0
   Hold buffers, bank and top            1.01% and 3.71%                  hold_buffer_area 1.01, 3.71
   SLVT share, bank and top              4.31% and 8.74%                  slvt_share 4.31, 8.74
   Bank utilization, channels            62.6%, 12.0 um                   utilization 62.6%, channel_width 12.00
   Outline                               198,120 um2                      die_area_um2 198120 (goals passed)
   Router violations, both levels        0                                router_violations 0, 0
   Coverage, top                         99.3% and 98.6%                  lines 99.2759, branches 98.5646
   Mutants, top                          86.7% and 85%                    mutants_percent 86.6667, control 85
   Mutants, bank                         93.3% and 95%                    mutants_percent 93.3333, control 95
   Drop stand-in, top                    0.96% and 0.99%                  IR VDD 0.96%, IR VSS 0.99% at 268.0 mW
   Drop, bank and sum                    0.249%, 0.255%; 1.21%, 1.25%     IR table: 0.249%, 0.255%; 1.21%, 1.25%
   Sign-off's drop, top (tool rows)      2.97% and 2.73%                  drop/VDD 2.9671 %, drop/VSS 2.7271 %
   Power at the workload                 267.3 mW, banks 49.6 mW          power_mw 267.332, bank's 49.6451
   ====================================  ===============================  =========================================

The flat table that the run wrote is the same, line for line, as
runs/flat_table_release.rst. ``make handoff`` then ran in the same clone
in 63 s and gathered 65 files in build/handoff (each level's eleven views,
and the flat reports of both modes at three corners with their table).
