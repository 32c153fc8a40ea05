.. ===========================================================================
.. vireo_oqm_floorplan.rst  top floorplan for the 162 um bank
.. ===========================================================================

==========================
Top floorplan, 162 um bank
==========================

The top's floorplan placed three banks of 150 x 150 um along the south leg
with 12 um channels between them, as in the specification's placement
table. Once the bank was laid out in its 162 x 162 um outline (*Bank
outline*), the first floorplan run of the top stopped at the third bank:

.. code-block:: text

   [INFO MPL-0035] Macro u_bank1 placed. Bounding box (179.040um, 15.000um), (341.040um, 177.000um).
   [ERROR MPL-0034] Cannot place u_bank2 at (353, 15) (515, 177), outside of the core (1.08, 1.08) (488.916, 368.82).

Three banks of 162 um take 486 um of the core's 487.8 um, so the 5 um west
strip and the channels of the lower row cannot be kept. ``u_bank2`` lies
under the notch, whose core edge is at y 175.9, so the lower row can start no
higher than y 13.9 and the south strip shrinks from 15 to 12.7 um.

1 Fix
=====

``flow/vireo_oqm/floorplan.tcl`` now derives the placement from the bank's
size and the core. The lower banks share the core's width with equal
channels of at most 12 um, on the M5 pitch that ``place_macro`` keeps, and
stand as high as the notch allows. The upper bank stands at the north edge
of the core, 5 um from the west edge, so the west strip beside it keeps the
work-add and control input registers. The FIFO stands 2.16 um east of the
upper bank, since neither faces the other with pins, and the descriptor
store stands at the north edge, as low as 198 um where the outline allows.
Channels that the banks' size has closed get no keep-out. The placements
of the run are listed below (lower left corners, um).

.. table:: Placements with the 162 um bank

   =====================  ==================  ==================  ===========
   Object                 Specification       This run            Orientation
   =====================  ==================  ==================  ===========
   ``u_bank0``            5, 15               1.104, 13.77        R0
   ``u_bank1``            167, 15             163.968, 13.77      R0
   ``u_bank2``            329, 15             326.832, 13.77      R0
   ``u_bank3``            5, 195              5.04, 206.82        MX
   FIFO                   165, 240            169.2, 240          MY
   Descriptor store       214, 198            218.2, 201.984      pairs
   =====================  ==================  ==================  ===========

The channels between the lower banks are 0.864 um, the middle band runs
from y 175.77 to 206.82 um (31 um), and 18.4 um are left between the store
and the notch for egress and control. The scan ports on the west edge of the
long leg now face ``u_bank0`` across 1.1 um, so their wires must cross the
bank on M6 or M7. No routed run has shown whether they do so cleanly.

2 Outline of 520 x 381 um
=========================

The top did not route in the 490 x 370 um outline (*Top routing*): with
162 um banks the strip between ``u_bank2`` and the notch was 1.2 um, and the
bank's 352 port wires crowded the east end of the band. The outline is now an
L of 520 x 381 um, with the notch kept at 155 x 193 um from (365, 188). The
lower banks stand on the 15 um south strip with channels of 12 um, so the
strip between ``u_bank2`` and the notch is 11.15 um again and holds no cells.
The band runs from y 176.85 to 217.89 um (41 um), and 48.2 um are left between
the store and the notch for egress and control. The M2 to M4 obstruction over
the old strip is gone. Each lower bank's six scan chains now end on the south
edge under that bank, between two clusters' pin groups, since at the west
edge the chains of ``u_bank2`` cost up to 460 um of wire inside the 40% of the
period that scan ports get in the functional mode (-34.1 ps at placement).
The store's pairs stand 1.3 um apart, since the router warned of their
abutting obstructions.

.. table:: Placements in the 520 x 381 um outline

   =====================  ==================  ===========
   Object                 Place (um)          Orientation
   =====================  ==================  ===========
   ``u_bank0``            1.104, 14.85        R0
   ``u_bank1``            175.104, 14.85      R0
   ``u_bank2``            349.104, 14.85      R0
   ``u_bank3``            5.04, 217.89        MX
   FIFO                   169.2, 240          MY
   Descriptor store       218.2, 213.072      two pairs, 1.296 um apart
   =====================  ==================  ===========

On the netlist of the decisive clock run the placed design read setup WNS
-121.9 ps, against -248.6 to -522.2 ps in the old outline, and the floorplan
check passed every target of both levels. The global route of the same
netlist closed without overflow after two extra passes, and the top routed
with no router marker at the first attempt (*Top routing*).

3 Open
======

The notch's size is the packet buffer's, which this project does not set;
the outline keeps the 155 x 193 um of the plan. The outline joins the limits
only at RTL freeze.
