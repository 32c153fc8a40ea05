.. ===========================================================================
.. vireo_oqm_cells.rst  top's synthesized cells counted by unit
.. ===========================================================================

=================
Top cells by unit
=================

The top was first estimated at 34,000 cells of its own logic. The frozen RTL
synthesizes to 58,774 cells and 10,748 registers, the figures of sign-off's
whole run of the top on the build of commit d265286 (*Sign-off runs*,
section 13). This record counts that netlist by unit, to show where the
cells beyond the estimate lie.

1 Method
========

The netlist is the top's synthesized netlist of the build of commit
d265286, ``build/vireo_oqm/synth.v``, whose recorded RTL checksums match the
frozen RTL. It is flat. Synthesis keeps the unit's instance name (``u_xbar.``,
``u_core_table.``, ...) on flops, clock gates and macros, and names every
other gate by a number. ``scripts/unit_cells.py`` reads the netlist and the
kit's Liberty files, from which it takes each cell's output pins, its area
and whether it is a flop or a clock gate. It gives every named cell its
unit, and then gives each numbered gate the unit of the named cells that its
output reaches first, the most common one where it reaches several. Gates
that reach only ports or banks take the unit of the cells that drive them.
The four banks and the five SRAMs are not counted. The command was::

   python3 scripts/unit_cells.py build/vireo_oqm/synth.v \
       $KIT/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
       $KIT/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
       $KIT/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
       $KIT/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
       $KIT/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
       $KIT/fakeram7_2048x39.lib $KIT/fakeram7_256x256.lib \
       build/oqm_bank/views/oqm_bank.lib

with ``KIT`` the kit's NLDM folder. It ran in 8 s.

2 Result
========

The script printed the lines below (the netlist's path shortened). Area is
the synthesized cell area in um2, before scan flops, taps and repair.

.. code-block:: text

   # build/vireo_oqm/synth.v: 58774 cells, 5 macros, 4 hardened blocks
   unit                     cells   flops  gates   other      area   share
   u_core_table             19991    4320      0   15671    2753.3   34.0%
   u_xbar                   11437     920      0   10517    1491.3   19.5%
   u_move_pool               9534    1438      0    8096    1304.2   16.2%
   u_add_tracker             6292     785      0    5507     827.5   10.7%
   u_egress                  2369     631      0    1738     338.5    4.0%
   u_ctl                     2172     523      8    1641     309.0    3.7%
   u_wa_in                   2004     587      0    1417     296.9    3.4%
   u_desc_store              1895     456      3    1436     261.6    3.2%
   u_cc_in                   1656     632      0    1024     277.1    2.8%
   u_free_fifo               1415     450      2     963     226.5    2.4%
   reset synchronizers          9       6      0       3       1.9    0.0%
   total                    58774   10748     13   48013    8087.8  100.0%

The totals agree with sign-off's own counts of the same netlist, 58,774
cells and 10,748 registers. The core table, crossbar, move pool and add
tracker take 47,254 cells, 80% of the top. The core table holds 135 flops
for each of its 32 cores. The crossbar's gates select, for each bank,
among 32 DONE outboxes, twelve tracker rows and 32 SWITCH outboxes. The add
tracker, 6,292 cells, was not in the first plan.

3 How far the split can be trusted
==================================

Gates that lie between the registers of two units can be counted in either.
The script gives them to the unit whose flops they feed. Counted the other
way, each gate in the unit of the flops that drive it, the split is as
listed below. The other units move by less than 350 cells, apart from the
reset synchronizers, which take 550 gates of reset fan-out, and 8 gates
then reach no named cell.

.. table:: Split by the two rules

   ===================  ==============  ==============
   Unit                 Fed unit        Driving unit
   ===================  ==============  ==============
   ``oqm_core_table``   19,991          21,660
   ``oqm_xbar``         11,437          4,012
   ``oqm_move_pool``    9,534           9,395
   ``oqm_add_tracker``  6,292           8,880
   ``oqm_cc_in``        1,656           4,274
   ===================  ==============  ==============

The crossbar's selection logic feeds the crossbar's registers and is driven
by the outboxes in the core table, so it is the part that moves. Either way
the core table is the largest unit, and the four units above take 75 to 80%.

4 Checks that fail
==================

The script exits 1 on each of the inputs below, each tried once.

.. table:: Failing inputs

   ================================================  ==================================================================
   Input                                             Result
   ================================================  ==================================================================
   Netlist missing                                   ``cannot read /nonexistent.v``
   Sequential cells' Liberty left out                ``cell ICGx1_ASAP7_75t_R of u_ctl.counter[5].u_gate.u_cell is in
                                                     no Liberty file``
   Netlist cut in the middle of a connection         ``unparsed connection``
   Netlist cut after a whole instance                ``has no endmodule, so it is cut short``
   Every unit prefix taken out of the names          ``no cell carries a unit name``
   ================================================  ==================================================================

5 Build of commit bf0fbb7
=========================

The top was synthesized again from the RTL of commit 04805ba and laid out
by the flow of commit bf0fbb7. Its synthesized netlist,
``build/vireo_oqm/synth.v`` of that build, was counted in the same way,
with the same Liberty files, in 4 s. The command and its output (the
netlist's path shortened) were::

   python3 scripts/unit_cells.py build/vireo_oqm/synth.v \
       $KIT/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
       $KIT/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
       $KIT/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
       $KIT/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
       $KIT/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
       $KIT/fakeram7_2048x39.lib $KIT/fakeram7_256x256.lib \
       build/oqm_bank/views/oqm_bank.lib

.. code-block:: text

   # build/vireo_oqm/synth.v: 59141 cells, 5 macros, 4 hardened blocks
   unit                     cells   flops  gates   other      area   share
   u_core_table             19709    4320      0   15389    2738.9   33.3%
   u_xbar                   12361    1220      0   11141    1641.6   20.9%
   u_move_pool               9662    1438      0    8224    1331.1   16.3%
   u_add_tracker             6204     785      0    5419     822.6   10.5%
   u_egress                  2452     631      0    1821     345.3    4.1%
   u_ctl                     2141     523      8    1610     307.2    3.6%
   u_wa_in                   2008     587      0    1421     296.9    3.4%
   u_cc_in                   1669     640      0    1029     279.5    2.8%
   u_desc_store              1497     456      3    1038     257.1    2.5%
   u_free_fifo               1429     450      2     977     226.3    2.4%
   reset synchronizers          9       6      0       3       1.9    0.0%
   total                    59141   11056     13   48072    8248.4  100.0%

Synthesis reported 59,150 cells and 11,056 registers for the same netlist.
Its count includes the five SRAMs and four banks, and sign-off's, as in
section 2, does not. The two netlists are compared by unit below.

.. table:: Cells by unit, commits d265286 and bf0fbb7

   ===================  ==========  ==========  ========  ========  ========
   Unit                 d265286     bf0fbb7     Change    Flops     Flops
                        cells       cells                 before    after
   ===================  ==========  ==========  ========  ========  ========
   ``oqm_core_table``   19,991      19,709      -282      4,320     4,320
   ``oqm_xbar``         11,437      12,361      +924      920       1,220
   ``oqm_move_pool``    9,534       9,662       +128      1,438     1,438
   ``oqm_add_tracker``  6,292       6,204       -88       785       785
   ``oqm_egress``       2,369       2,452       +83       631       631
   ``oqm_ctl``          2,172       2,141       -31       523       523
   ``oqm_wa_in``        2,004       2,008       +4        587       587
   ``oqm_desc_store``   1,895       1,497       -398      456       456
   ``oqm_cc_in``        1,656       1,669       +13       632       640
   ``oqm_free_fifo``    1,415       1,429       +14       450       450
   Total                58,774      59,141      +367      10,748    11,056
   ===================  ==========  ==========  ========  ========  ========

The 308 new flops are the crossbar's skid registers, 75 for each of the
four banks (300, named ``u_xbar.bank[N].skid_*``), and the DONE flag of
each of the eight core-port registers (``u_cc_in.req_done``). The
crossbar's other cells grew by 624, with the skid's multiplexers and the
hold condition on its picks. The other units lost 565 gates between them
with little or no change of their RTL, as synthesis shared the logic
between units differently, the descriptor store most of all (398). Counted by the
driving unit, as in section 3, the crossbar has 4,652 cells, the core
table 21,717, the move pool 9,527, the add tracker 8,683 and the core-port
registers 4,240.

6 Build of commit d42e9b7
=========================

The top's RTL did not change after commit 04805ba. Its synthesis was run
again on the bank views of commit d42e9b7, whose timing differs, and its
synthesized netlist was counted by the command of section 5 in 4 s:

.. code-block:: text

   # build/vireo_oqm/synth.v: 59116 cells, 5 macros, 4 hardened blocks
   unit                     cells   flops  gates   other      area   share
   u_core_table             19757    4320      0   15437    2722.0   33.4%
   u_xbar                   12078    1220      0   10858    1618.3   20.4%
   u_move_pool              10112    1438      0    8674    1359.9   17.1%
   u_add_tracker             6105     785      0    5320     808.3   10.3%
   u_egress                  2399     631      0    1768     339.0    4.1%
   u_ctl                     2132     523      8    1601     306.7    3.6%
   u_wa_in                   1969     587      0    1382     294.5    3.3%
   u_cc_in                   1666     640      0    1026     279.7    2.8%
   u_desc_store              1476     456      3    1017     257.5    2.5%
   u_free_fifo               1413     450      2     961     224.4    2.4%
   reset synchronizers          9       6      0       3       1.9    0.0%
   total                    59116   11056     13   48047    8212.2  100.0%

Synthesis reported 59,125 cells and 11,056 registers. The flops are those
of section 5, and the units differ from it by at most 450 gates (the move
pool, +450; the crossbar, -283), from the bank views alone.

7 Build of commit 63c0ab2
=========================

The top's RTL changed at commit c2394b9 alone, where ``ENTRIES_PER_BANK``
went from 832 to 800 in ``rtl/oqm_config.vh`` and in the control unit's
default. The top was synthesized on the bank views of the RTL of commit
07945bd and laid out by the flow of commit 63c0ab2. Its synthesized
netlist was counted by the command of section 5 in 4 s:

.. code-block:: text

   # build/vireo_oqm/synth.v: 59326 cells, 5 macros, 4 hardened blocks
   unit                     cells   flops  gates   other      area   share
   u_core_table             19731    4320      0   15411    2710.9   33.3%
   u_xbar                   12241    1220      0   11021    1630.3   20.6%
   u_move_pool               9627    1438      0    8189    1325.5   16.2%
   u_add_tracker             6206     785      0    5421     834.2   10.5%
   u_egress                  2458     631      0    1827     343.9    4.1%
   u_ctl                     2131     523      8    1600     307.4    3.6%
   u_wa_in                   1978     587      0    1391     296.8    3.3%
   u_desc_store              1871     456      3    1412     254.8    3.2%
   u_cc_in                   1661     640      0    1021     278.4    2.8%
   u_free_fifo               1413     450      2     961     224.8    2.4%
   reset synchronizers          9       6      0       3       1.9    0.0%
   total                    59326   11056     13   48257    8208.9  100.0%

Synthesis reported 59,335 cells and 11,056 registers. The flops are those
of section 6. The units differ from it by at most 485 gates (the move
pool, -485; the descriptor store, +395), which follow the bank views'
timing, since the top's logic is the same but for the one constant.
