.. ===========================================================================
.. oqm_bank_routing.rst  bank routing, timing in both modes and views
.. ===========================================================================

=======================
Bank routing and views
=======================

The bank (162 x 162 um, 72,585 cells at 832 entries) was taken from its
placement through the clock tree, global and detailed routing on M2 to M5,
fill and the final database, and its views for the top were written from
the routed design. Timing is repaired in both modes (``func`` and ``shift``)
at the slow corner (SS, maximum RC) and the fast corner (FF, minimum RC) at
once; the kit has one set of extraction rules, so both corners take the same
RC. Hold is repaired to 5 ps, since flat timing has read hold inside a block
4 to 6 ps worse than the block alone.

1 Stages
========

The figures after each stage of the decisive run are listed below. Up to
the clock tree the wires are estimated from the placement, at global route
from the global routes, and after detailed routing they are extracted.
Slack is in ps. Placement times ideal clocks in the functional mode at the
slow corner alone.

.. table:: Timing by stage

   ============================  =======  ======  ========  ========  =========  =========
   Stage                         Setup    TNS     Hold      Hold      Shift      Shift
                                 slow     slow    slow      fast      hold slow  hold fast
   ============================  =======  ======  ========  ========  =========  =========
   Placement                     +9.8     0.0     +17.7     n/r       n/r        n/r
   Clock tree and repair         +22.3    0.0     +13.2     +5.5      +13.2      +5.5
   Global route, before repair   -35.0    -185.3  -2.6      -0.2      -2.6       -0.2
   Global route, after repair    +30.9    0.0     +18.5     +8.1      +18.5      +8.1
   Routed                        +47.2    0.0     +17.8     +7.3      +17.8      +7.3
   Final, extracted              +49.0    0.0     +16.5     +7.0      +16.5      +7.0
   ============================  =======  ======  ========  ========  =========  =========

Shift setup has 3.6 ns of slack or more at every stage, and functional
setup at the fast corner 152 ps or more. At the typical corner the final
database has +123.3 ps of setup and +12.0 ps of hold.

The cells and routing figures are listed below.

.. table:: Cells and routing

   =====================================  ==================================
   Figure                                 Value
   =====================================  ==================================
   Cells after routing, without fill      81,135 (78,501 placed)
   Hold buffers                           2,247, 171.7 um2, 1.42% of cells
   SLVT                                   5.4% of cells
   Utilization                            64.0%
   Global route overflow                  6,687 tracks at first, then 0
   Global route wire                      863,722 um
   Detailed route wire, vias              697,358 um, 1,013,996
   Router violations                      17,794 at the first pass, 0 after
                                          the last, 0 after fill
   Antenna violations                     0 (the kit's LEF has no rules)
   =====================================  ==================================

The retirement loop of DR-09 meets timing with margin. The worst path
into the link macros' ``addr_in`` now starts at the mark's input register
(``mark_low_q``) and has 77.7 ps of slack over 19 cells; the loop's first
cycle, from the link macros' ``rd_out`` to the predecode register
``u_hol.select_high``, has 248.8 ps. In an earlier run of the same outline
the second cycle, from ``u_hol.select_low`` to ``addr_in``, was the worst at
64.1 ps.

2 Failures on the way
=====================

Fill
   ``filler_placement`` with RVT fillers alone stopped with ``DPL-0050``
   (no fillers for LVTN): a gap between LVT cells needs an LVT filler to
   continue its implant. Fillers of all three flavours are now offered.

Hold after the tree's new flavours
   Choosing the flavours of the trunk and leaves again after routing moved
   the ports against the registers' mean clock, and one path failed hold at
   the fast corner, from ``scan_in[0]`` to the first flop of chain 0:

   .. code-block:: text

      scan_in[0] (in)  ->  u_state.slot[494].core[3]$_DFFE_PP_/SI   -7.1 (VIOLATED)

   A repair round on extracted wires, with routing after it, now follows
   that choice (3 hold buffers in that run; in the decisive run it found
   nothing to repair).

Slew on the scan enable
   Sign-off found 22 pins over the slow corner's slew limit of 320 ps, the
   worst at 413 ps, all on the ``scan_en`` tree that repair had extended
   with small inverters:

   .. code-block:: text

      fail slew/func/SS: 22 pins over; worst rebuffer441/A 0.4131 ns (at most 0.32)

   Both modes hold ``scan_en`` constant, and the flow's timer gives a net
   that a constant drives no slew, so repair never saw these. Electrical
   repair now runs with ``scan_en`` set free in both modes, its paths left
   untimed as before, and a 10% slew margin, also inside the repair on
   extracted wires. A first fix that only repaired the nets of constant
   ports left 18 pins at up to 361 ps. Set free without the false path, the
   scan enable's paths were timed in the functional mode and the repair on
   extracted wires read -949 ps of setup on them; the false path ended that.

3 Views
=======

The views are written from the final database into ``build/oqm_bank/views``
and are listed below. Each timing model comes from a session that loads its
own corner alone, with the final SPEF and the functional SDC without its
``set_driving_cell`` lines.

.. table:: Views

   =========================  =======================================================
   File                       Content
   =========================  =======================================================
   ``oqm_bank.lef``           Abstract of the routed design, M1 to M5 closed over the die
   ``oqm_bank.gds``           The final GDS, streamed by KLayout from the DEF
   ``oqm_bank.lib``           Timing model at SS (library ``oqm_bank``)
   ``oqm_bank_typical.lib``   Timing model at TT (library ``oqm_bank_typical``)
   ``oqm_bank_fast.lib``      Timing model at FF (library ``oqm_bank_fast``)
   ``oqm_bank.sdc``           Functional SDC without ``set_driving_cell``
   =========================  =======================================================

In the models, ``rel_valid`` leaves the bank 370 ps after the clock pin at
SS and 216 ps at FF (least load and slew), and ``add_valid`` needs 135 ps of
hold at SS and 103 ps at FF, since the registers are clocked about 250 ps
and 160 ps into the bank.

4 Run time
==========

The stages of the decisive run took the times below, with 8 threads, on a
machine shared with other runs.

.. table:: Run time

   ===========================  ========  ============
   Step                         Time      Peak memory
   ===========================  ========  ============
   Synthesis                    7 s       0.5 GB
   Floorplan                    1 s       0.5 GB
   Placement                    9 s       0.9 GB
   Clock tree and repair        72 s      2.9 GB
   Routing and fill             98 s      4.0 GB
   Final database and reports   15 s      2.8 GB
   GDS                          11 s      1.0 GB
   Abstract and three models    8 s       0.9 GB
   ===========================  ========  ============

5 Not run
=========

Sign-off was run only for ``slack``, ``electrical`` and ``clocks``, which
passed (49.0 ps of setup, 6.0 ps of hold, every mode and corner), and its
early check on the placement, which passed; DRC,
LVS, IR drop, power, equivalence and the bench were not run on this layout.
The SRAMs' timing rests on typical-only views with a 10% derate, so every
path that touches them is an estimate. The RTL's own default of
``ENTRIES_PER_BANK`` is now 832 too, and synthesis of that RTL gave the same
netlist, byte for byte.

6 Supply vias against the M4 end spacing
========================================

The top's whole sign-off run (*Sign-off runs*, section 9) found two markers
of the deck's M4 end spacing rule (M4.S.2, 40 nm) inside ``u_bank3``. The
bank's own GDS, searched whole with a short KLayout script (M4 merged,
spacing under 40 nm between vertical edges that face each other), held five:
each an SRAM ``rd_out`` wire that leaves the macro's pin 30 nm from the M4
pad of a VIA45 that joins the SRAM's M4 supply bar to the core's M5 strap at
x 110.59 um. The router keeps the technology LEF's 24 nm there.

The stage ``eco`` (flow/oqm_bank/eco.tcl), between routing and the final
stage, reads the routed database, lists every supply via whose M4 box lies
under 40 nm in x from a signal net's M4 wire, via pad or macro pin that it
overlaps in y, removes each with the rest of its stack at that point, and
searches again; it fails if anything is left. Its report
(build/oqm_bank/reports/eco.rpt) read:

.. code-block:: text

   supply vias with an M4 box less than 40 nm in x from a signal shape: 5
     VDD via at (110.590, 41.472) um, 0.030 um from net _071375_
     VDD via at (110.590, 31.488) um, 0.030 um from net _019833_
     VDD via at (110.590, 23.040) um, 0.030 um from net _019774_
     VDD via at (110.590, 13.824) um, 0.030 um from net _015748_
     VDD via at (110.590, 5.376) um, 0.030 um from net _015732_
   vias removed, with the rest of each stack: 5
   left after removal: 0

The search found the same five places as the KLayout script on the GDS
before the stage, and the script read none on the GDS streamed after it.
Each of those supply bars keeps 19 of its 20 vias. Signal wires, cells and
pins are untouched: the final stage's timing is that of the route (setup
+14.4 ps, hold +7.8 ps), and the abstract and the three timing models came
out byte for byte as before, so the top was not laid out again for them;
its GDS was streamed again with the bank's new one. The run was made on
commit ceabd3a.
