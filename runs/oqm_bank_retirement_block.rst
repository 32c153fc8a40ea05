.. ===========================================================================
.. oqm_bank_retirement_block.rst  done and switch flops left to the placer
.. ===========================================================================

====================
Retirement block
====================

The floorplan first held the ``done``, ``sw`` and ``xb`` flops of every slot
(3,072 flops) in an inclusive region of 55 x 35 um over the two link pairs,
so that the second cycle of the retirement loop would select them next to
the link macros' pins. The region was removed after the runs below.

1 Cause
=======

In the RTL each of these flops is written by its slot's own decode, which
the other twelve flops of the slot share, and is read by the work search of
``oqm_bank_hol`` together with ``head`` and ``valid``. Holding three flops of
every slot in one corner stretched all of that logic over the die. The
trial global route of the placement with the region read:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          2752303       1702947           61.87%            35 / 26 / 91372

and 68% of the die asked for more tracks than it has.

The worst path ran from ``u_state.slot[835].done`` in the block to
``u_hol.work_kind`` 199 um away (-77.5 ps).

2 Fix
=====

The region was taken out of ``floorplan.tcl``, and the placer now puts these
flops beside the rest of their slots. The same netlist was placed with and
without it. The figures before and after are listed below.

.. table:: One netlist with and without the block

   ==========================  ===============  ===============
   Figure                      With the block   Without
   ==========================  ===============  ===============
   Setup WNS                   -77.5 ps         +16.7 ps
   Setup TNS                   -1,105.3 ps      0.0 ps
   Hold WNS (ideal clocks)     -7.9 ps          -7.0 ps
   Placement wire estimate     857,333 um       544,119 um
   Global route overflow       91,372 tracks    0
   Track usage                 61.9%            40.8%
   ==========================  ===============  ===============

In an earlier run the rows between pairs, behind the macros, were removed
too: cells there could reach the logic above only over the macros, where M2
to M4 are closed, and the hottest global-route cell lay in such a gap. That
took the overflow from 135,680 to 110,913 tracks. The pin channels were then
emptied as well, so that no cell stands between macros.

3 Open
======

The retirement loop's second cycle, from ``u_hol.second_next`` to the link
macros' ``ce_in`` and ``addr_in``, met timing in every run without the
block; its worst was -25.7 ps with the block and no failure without. It is
to be watched after the clock tree, since the SRAM clock pins are balanced
to the flops there.
