.. ===========================================================================
.. oqm_bank_outline.rst  bank outline for 64% utilization at 832 entries
.. ===========================================================================

==================
Bank outline
==================

The bank's outline is 162 x 162 um, sized so that cells, taps and macros
fill 64% of the core after routing, with ``ENTRIES_PER_BANK`` at 832. The
parameter is set for synthesis by ``OQM_BANK_ENTRIES`` in
``flow/oqm_bank/level.mk`` (default 832), which must equal the RTL's own
default (832 since the parameter was set) for the netlist to be proved
against the RTL.

1 Netlist
=========

The netlist of the decisive run was synthesized from the RTL revision in the
tree at the time, with ``ENTRIES_PER_BANK`` at 832. Its figures are listed
below. The RTL was under revision during these runs, and three other
revisions gave 71,649, 73,224 and 72,367 cells at the same setting.

.. table:: Netlist at 832 entries

   ============================  ==========
   Figure                        Value
   ============================  ==========
   Cells                         72,585
   Registers                     15,585
   Standard-cell area            10,028.8 um2
   Clock gates                   58
   ============================  ==========

Synthesis warns (SV-276) that reads of ``group_first`` in ``oqm_bank_alloc``
and of ``work_first`` and ``work_kind`` in ``oqm_bank_hol`` can pass the end
of their vectors when the slot count is no power of 2. The RTL owner should
bound these reads before the setting is frozen.

2 Area after each stage
=======================

The outline follows from the area that the layout adds to the netlist. The
cell area after each stage of the decisive run is listed below, taps
included and fillers left out, as sign-off counts it (``utilisation_pct``).

.. table:: Cell area by stage

   ===================================================  ==========  =========
   Stage                                                Area (um2)  Added
   ===================================================  ==========  =========
   Synthesis                                            10,028.8
   Floorplan: scan flops (0.073 um2 each) and taps      11,290.6    +12.6%
   Placement: port buffers, sizing and repair           11,683.0    +3.5%
   Clock tree and repair, 998 hold buffers              11,967.0    +2.4%
   Global-route repair, 2,247 hold buffers              12,144.9    +1.5%
   Routed and final                                     12,144.9    0.0%
   ===================================================  ==========  =========

With the eight macros (4,213.4 um2 by their LEF), the final area is
16,358.3 um2.

3 Derivation
============

The core needed at 64% is 16,358.3 / 0.64 = 25,560 um2, a square of
159.87 um. The core lies four rows (1.08 um) inside the die on every side,
so the die would be 162.03 um. The die's width must be a multiple of the
site width (0.054 um) and of the M5 pitch (0.048 um), so of 0.432 um, and its
height a multiple of the row height (0.27 um). 162.0 um is a multiple of both
(375 x 0.432 and 600 x 0.27), so the outline is square. The figures are
listed below.

.. table:: Outline

   ==========================  ================
   Figure                      Value
   ==========================  ================
   Die                         162.0 x 162.0 um
   Core                        159.84 x 159.84 um, 25,548.8 um2
   Utilization after routing   64.0%
   Utilization after placing   62.2%
   ==========================  ================

At 800 entries the first RTL revision had 4.1% fewer cells than at 832, so
the same outline would come to about 62% there. A die of 159.84 x 159.84 um
(370 x 0.432 and 592 x 0.27) would bring 800 entries back to about 64%.

4 Consequences
==============

The bank's pins keep to the middle of the north edge (x 54.8 to 107.2 um),
and the floorplan check passes on the placed database. Each bank is 12 um
wider and taller than the 150 um of the plan, so the top's placements, its
channels and its outline must be revised. This record does not do that.
