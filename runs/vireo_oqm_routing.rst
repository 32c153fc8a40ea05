.. ===========================================================================
.. vireo_oqm_routing.rst  top global and detailed routing on M1 to M7
.. ===========================================================================

=============
Top routing
=============

``flow/vireo_oqm/route.tcl`` routes the top globally on M2 to M7, repairs
setup and hold on global routes, routes in detail up to M7, repairs on
extracted wires, and adds fill. The banks' abstracts close M1 to M5 over
their outlines, so every wire that crosses a bank runs on M6 or M7. No run
has yet reached a routed database, so there is no final database, DEF, GDS
or picture of the routed top.

1 First detailed route
======================

On the RTL of the decisive clock run (75,676 cells after the tree) the
global route closed without overflow after nine extra passes, but the router
warned that the die was crowded:

.. code-block:: text

   [INFO GRT-9011] Tightest area (331.7, 173.3) (334.0, 175.6) um: 125% of what detailed routing can fill; 7.5% of the die is above 100%.
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 164% near (351.1, 19.4) um.

The detailed route took 28 minutes on 8 threads and went from 53,232
markers to one, a short on M3 at (326.16, 175.68) um, where the 0.86 um
channel between ``u_bank1`` and ``u_bank2`` meets the band. Extraction then
refused the layout (RCX-0577), and the stage stopped before it saved the
database. Repair on global routes had also taken the hold buffers from
7,277 (5.8% of the cell area) to 12,536 (8.6%), 8,181 of them in chains, and
2,567 chains ending at scan inputs.

The route stage now saves the database after the detailed route, runs the
router again on the nets at fault when markers are left, and repairs hold to
0 ps on global routes (5 ps after extraction).

2 Congestion at the band's east end
===================================

The next RTL revisions no longer routed globally:

.. table:: Global route overflow

   ========================================  ==========  ================================
   Run                                       Overflow    Tightest area
   ========================================  ==========  ================================
   70,391 cells placed                       793 tracks  (329.5, 173.3) um, 221%
   71,859 cells, M2 to M4 closed at notch    522 tracks  (329.5, 173.3) um, 201%
   ========================================  ==========  ================================

The congestion report places 65 of the 72 crowded gcells at x 313 to 337 um
and y 173 to 176 um, most of them short of vertical tracks (M7) just below
the band: ``u_bank2``'s 352 port wires and those of the south strip's
eastern clusters come up over the lower banks into the east end of the
band, where ``u_bank2``'s boundary registers lie, and each gcell of M7
there holds 9 tracks against 10 to 18 wires. The lower banks are 162 um
high, so the 12 um strip that the plan keeps between ``u_bank2`` and the
notch is gone (*Top floorplan, 162 um bank*). Closing M2 to M4 over the
1.2 um that remains took the overflow from 793 to 522 tracks.
Routability-driven global placement gave the same placed database as the
timing-driven one alone, and a partial placement blockage at half density
over the band's east end failed the placement check on the taps under it.

A trial let the 522 tracks through to the detailed router
(``ROUTE_ALLOW_CONGESTION=1``). Repair on the detoured global routes reached
setup WNS -727 ps and 15,484 hold buffers (10.0%), and the two detailed
routes ended at 37,908 and 65,294 markers, mostly cut spacing on V3 to V6.
Extraction refused 13,526 shorts after ten minutes, and the run was not
taken further.

3 Open
======

The top does not route in this floorplan. The causes and the next steps
are listed below.

1. The wires into the band's east end need room: the bank's height must
   leave the strip under the notch (a bank of at most 150 um in height, or a
   placement of ``u_bank2``'s boundary registers spread west along the band),
   or ``u_bank2``'s pins must move west along its north edge.
2. Setup misses on the top's RTL paths across the die (-131 to -283 ps at
   the clock stage on the last three revisions) must be closed before a
   detailed route is worth its half hour.
3. Hold buffers stay under 7% at the clock stage (5.8% to 6.8%) but not
   after repair on global routes. Scan chains stitched across clock groups
   take most of them.

Router DRC, antennas, fill, the final database and DEF, the merged GDS and
the routed picture were not produced. The GDS merge was checked alone: read
as before, the bank's GDS gave every kit cell a second copy of its shapes
(BUFx2_ASAP7_75t_R 72 shapes, then 144), so the shared stream script now reads
each GDS into ghost cells with SkipNewCell, which gave 72 shapes and the
bank's full content.
