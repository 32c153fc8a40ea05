.. ===========================================================================
.. oqm_bank_first_placement.rst  first full-size synthesis and placement
.. ===========================================================================

==================================
First placement of the bank
==================================

The first RTL of ``oqm_bank`` that elaborated was synthesized at full size
(``ENTRIES_PER_BANK`` 1024, the default) and taken through floorplan and
placement with ``make place-oqm_bank``. The RTL changed several times during
these runs; each row of *Flow runs* names the netlist it used.

1 Size
======

The first synthesis gave 87,863 cells, 17,850 of them registers, with
12,086 um2 of standard cells, and estimated that the clock would be missed
by 84 ps after layout.

The sizing rule sets ``ENTRIES_PER_BANK`` nearest 70,000 cells. Scratch
syntheses of the same RTL with the parameter overridden gave the counts
below, so the rule pointed to 768 for that RTL. The RTL revision of the
latest run gives 83,736 cells at 1024, and there 832 comes nearest. The
parameter is the RTL's; it was not changed.

.. table:: Cells by entries per bank

   ===========  ==================  ==================
   Entries      First RTL           Latest RTL
   ===========  ==================  ==================
   1024         87,863              83,736
   864          not run             72,174
   832          not run             71,120
   800          not run             68,175
   768          70,887              66,903
   512          52,074              48,913
   ===========  ==================  ==================

At 1024 entries the bank fills 80.7% of its core after placement, against
the 64% of the plan, and even 768 entries give about 71% in the 150 x 150 um
outline. Scan adds 0.073 um2 to each of the 17,918 flops (SDFH for DFFHQN),
about 1,300 um2.

2 Placed timing
===============

The first placement missed setup by 72.2 ps (TNS -765.0 ps, 14 failing
registers). The failing registers all lie in the head-of-list engine and
the slot state:

.. code-block:: text

   u_hol.work_first  from u_state.slot[405].head  -72.2  10 gates, 180 um
   u_hol.fast_slot   from u_hol.fast_slot         -42.9  22 gates, 339 um
   u_hol.work_any    from u_state.slot[*].head    -33.2   8 gates, 203 um
   u_state.slot[849].switch_pending from mark_slot_q  -17.1  8 gates, 205 um

Their causes in the RTL are listed below.

.. table:: Causes of the worst paths

   ==============================  =============================================================  ================
   Path                            Cause                                                          Depth
   ==============================  =============================================================  ================
   Work search                     ``oqm_bank_hol``: the ``work`` vector, built from the 1,024    10 to 12 gates,
                                   ``head_*`` bits of ``oqm_bank_state`` and gated by             120 to 240 um
                                   ``credit_ok``, ``relink_ok`` and ``grant_held`` (each a
                                   fan-out of 1,024), feeds a 32-deep priority loop per group
                                   (``work_first``, ``work_kind``) in the same cycle
   DONE fast path                  ``oqm_bank_hol``: ``fast_slot`` or ``mark_slot`` chooses       22 gates, 339 um
                                   ``read_slot``, which reads ``head`` and ``done`` through the
                                   1,024-to-1 select of ``oqm_bank_state``; ``start_ok`` then
                                   decides ``fast_set``, the enable of ``fast_slot`` itself
   Slot writes                     ``oqm_bank_state``: the slot decode (``*_high`` and            8 gates, 205 um
                                   ``*_low`` lines) of a registered slot number is broadcast to
                                   all 1,024 slots in the cycle of the write
   Read of the slot's core         ``oqm_bank_hol``: ``first_slot`` reads ``core`` of the slot    11 to 15 gates,
                                   through the 1,024-to-1 select into ``rel_core`` and            270 to 320 um
                                   ``evt_head_core``
   ==============================  =============================================================  ================

Each of these paths spends 160 to 280 ps in buffers and wire, because the
15,000 slot flops spread over most of the core. Registering the ``work``
bits beside the slot flops (or leaving the credit and grant terms to the
choice after the search), and taking the read address of the state select
straight from a register, remove the first two. The latest RTL revision
passes placement at -1.1 ps, with the read of the slot's core as its worst
path.

3 Routability
=============

The first placement would not have routed. A trial global route on M2 to
M5 overflowed by 135,680 tracks, with 61% of the die over capacity. Two
floorplan changes cured it (*Retirement block*): the done
and switch flops are no longer held in a block, and no row lies between the
macros. The latest placement routes globally with no overflow, using 39.5%
of the tracks (M4 60%).

4 Not yet run
=============

No clock tree, hold repair, detailed routing, extraction or fast corner has
been run. Hold is read on ideal clocks and misses by up to 9.8 ps, mostly
from input ports with a minimum delay of 0. The shift mode was timed once on
the placed database (setup met, hold -7.9 ps at the slow corner) and has no
repair yet. The scan chains were stitched and counted by the floorplan
check, but no shift simulation has run.
