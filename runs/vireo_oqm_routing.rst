.. ===========================================================================
.. vireo_oqm_routing.rst  top global and detailed routing on M1 to M7
.. ===========================================================================

=============
Top routing
=============

``flow/vireo_oqm/route.tcl`` routes the top globally on M2 to M7, repairs
setup and hold on global routes, routes in detail up to M7, repairs on
extracted wires, and adds fill. The banks' abstracts close M1 to M5 over
their outlines, so every wire that crosses a bank runs on M6 or M7.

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

3 Routing in the 520 x 381 um outline
=====================================

In the wider outline (*Top floorplan, 162 um bank*, section 2) the global
route of the same netlist closed without overflow after two extra passes,
with 1.4% of the die above what detailed routing can fill, and the detailed
route ended with no marker at its first pass. The route stage took 2.6
minutes on 8 threads. Setup closed at +20.1 ps and hold at +5.3 ps, but
hold repair took the hold buffers from 6.17% of the cell area at the clock
stage to 8.93% (12,057 buffers), over the limit of 7%.

4 Hold buffers at scan inputs
=============================

A trace of each hold buffer to the pin it serves gave the split below.

.. code-block:: text

   scan input of a flop (SI)        6,300
   data input of a flop (D)           647
   SRAM pins (wd_in, addr_in)          52
   output port                         53
   a logic cell (the rest)          5,005

Stitched by place alone, consecutive flops of a chain sat on different
leaves, branches and gated trees, up to 100 ps apart. The clock stage now
stitches the top's eight chains again once the tree is built
(``scan_restitch_by_leaf`` in ``flow/lib/scan.tcl``). Each chain keeps its
flops; it takes them leaf by leaf, the leaves in falling order of arrival
in steps of 10 ps and by place within a step, so a scan input takes its
data from a flop on the same leaf or a later one. The port buffers at each
end stay. The chains run over 74 to 106 leaves each.

.. table:: Hold buffers before and after stitching by leaf

   ================================  ==============  ==============
   Figure                            By place        By leaf
   ================================  ==============  ==============
   Hold buffers at the clock stage   6.17%           3.33%
   Hold buffers after routing        8.93% (12,057)  4.53% (5,969)
   Setup WNS after routing           +20.1 ps        +7.2 ps
   Hold WNS after routing            +5.3 ps         +7.2 ps
   ================================  ==============  ==============

5 Clock arrival after extraction
================================

The clock stage met its windows on placement estimates, but the final
database read the bank pins at 271.1 to 287.7 ps (window 290 to 310), the
top's registers 25 ps early and the SRAM clock pins as early as 402 ps.
The layout tool had priced wires by ``set_wire_rc`` alone. Estimated from
the kit's extraction rules, the same routed database came within 3 ps of
its extracted arrivals in every group:

.. code-block:: text

   group            extracted  M5 estimate  rules estimate
   top registers      523.2       547.4        524.7
   u_bank2 pin        271.1       299.5        271.2
   SRAMs (min)        402.2       507.2        405.5

Every stage now reads the rules (``tools/hooks/setup.tcl``), and the clock
scripts no longer set clock wire RC of their own, which had overridden
them. On the rules ``u_bank0``'s boundary tree took 338 ps, since its
egress and crossbar registers lie up to 280 um east of its pin, and it
stayed 41.5 ps late from the head of its branch; a boundary tree too deep
for its branch now taps the trunk ahead of the hub. A scan input wired
straight from its port to ``u_bank2``'s pin then missed hold by 11.7 ps at
the fast corner, and every switching port of the top now meets one buffer.
Clock buffers and their nets had shared names, which a Verilog netlist
cannot hold, so sign-off's netlist checks stopped on the bank. The nets are
now named apart.

.. table:: Clock arrival at the final stage, slow corner (ps, midpoint of early and late)

   ====================  ==================  ==================  ===========
   Group                 M5 clock wires      Rules, last RTL     Window
   ====================  ==================  ==================  ===========
   Bank clock pins       271.1 to 287.7      297.6 to 303.4      290 to 310
   Top registers         496.1 to 530.0      541.7 to 572.9      530 to 570
   Boundary registers    503.2 to 549.9      535.9 to 566.8      530 to 570
   SRAM clock pins       402.2 to 515.0      544.7 to 551.8      530 to 570
   ====================  ==================  ==================  ===========

The latest top register, 572.9 ps, lies 2.9 ps past the window.

6 Open
======

The flat skew across both levels is 132.6 ps at the slow corner against
120 ps (*Flat timing*), measured with credit only for the clock path that
every sink shares. The latest top register misses its window by 2.9 ps.
The earlier figures of this record, before section 3, are those of the 490
x 370 um outline and are kept as the record of why it was left.
