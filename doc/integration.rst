.. ===========================================================================
.. integration.rst  vireo-oqm notes for chip integration
.. ===========================================================================

===============================
vireo-oqm integration notes
===============================

vireo-oqm is placed once in the chip as a hard block, an L of 520 x 381 um
whose northeast notch of 155 x 193 um, from x 365 and y 188 um, holds the
packet buffer's SRAM array.
Its ports and their behaviour are given in the *vireo-oqm interface
specification*, and its floorplan, clocking and budgets in the *vireo-oqm
specification*. These notes give what the chip must provide and plan for.
Planned figures come from the specification. Measured figures come from the
present build, both levels built on the RTL of commit 07945bd with the flow
of commit c465da8, and its sign-off runs (*Sign-off runs*, section 22): the
bank is signed off (SIGNOFF PASS), and the top ends SIGNOFF OPEN on its two
static-drop rows alone (section 6). A table that names its runs gives the
build that they measured.

1 Placement and routing
=======================

The core-cluster ports lie on the south edge, facing the on-chip network.
Work-add and control lie on the west edge of the short leg and egress on the
notch's west edge, toward the packet buffer. The scan ports of each lower
bank lie on the edge nearest that bank's pins (``u_bank0`` west, ``u_bank1``
south, ``u_bank2`` east below the notch), and the rest on the west edge of
the long leg. The pin edges are listed in the *vireo-oqm specification*, section
6.4, and the pin shapes and layers in the block's LEF.

The block routes signals on M1 to M7 over its whole outline and carries its
power mesh on M8 and M9, so the chip routes no signal over the block. The
notch is outside the block and belongs to the packet buffer.

2 Clock
=======

``clk`` enters from the chip spine at the middle of the south edge
(x 260 um, y 0 from the block's lower left corner). ``ctl_clk`` enters on
the west edge of the short leg with the control port, and is asynchronous to
``clk``. The insertion from the block's clock pin is listed below. The chip
must plan for the latest arrival, and should clock the block's neighbours at
the mean register arrival ``M`` (section 3).

.. table:: Clock insertion of ``clk``

   ==================================  ==================  ======  ======  ======
   Figure                              Planned             SS      TT      FF
   ==================================  ==================  ======  ======  ======
   Mean top register arrival ``M``     550 ps              544.6   399.1   315.4
   Earliest top register or SRAM       530 ps              532.8   383.0   297.6
   Latest top register or SRAM         570 ps              558.5   414.9   331.1
   Latest sink, flat, late derate      at most 650 ps      603.9   456.7   373.5
   Flat skew, derated                  at most 120 ps      93.7    88.9    87.0
   ==================================  ==================  ======  ======  ======

The first three rows are midpoints of early and late arrival from the top's
final stage on extracted parasitics, the mean taken over the top's 10,978
register and SRAM clock pins, and the last two come from the flat
run of both levels (``make flat-timing``) at each corner; the shift mode
gives the same figures. Every figure rests on typical-only SRAM views.

The clock arrival at each bank's clock pin, the budget that each partition
was built for, is listed below with its measured value in each placement,
in ps. Inside the bank the tree reaches its registers and SRAMs in 239.9 to
260.4 ps at SS, 178.1 to 196.2 ps at TT and 142.8 to 161.4 ps at FF
(midpoints, the bank's final stage).

.. table:: Bank clock pin arrival

   ===========  ==================  ======  ======  ======
   Instance     Budget (SS)         SS      TT      FF
   ===========  ==================  ======  ======  ======
   ``u_bank0``  300 ps ± 10 ps      301.7   225.6   182.2
   ``u_bank1``  300 ps ± 10 ps      300.9   219.2   172.2
   ``u_bank2``  300 ps ± 10 ps      299.7   225.3   182.7
   ``u_bank3``  300 ps ± 10 ps      299.5   225.6   183.3
   ===========  ==================  ======  ======  ======

These figures are midpoints of early and late arrival at the top's final
stage; all four pins lie within 1.7 ps of 300 ps at SS. The top's
registers arrive 5.4 ps earlier than planned on the mean, and span 532.8
to 558.5 ps at SS, inside the planned 530 to 570 ps. The earliest are the
192 registers behind the free-index FIFO's push gate, and the latest are
registers on the top's own tree. The flat run reads the bank pins at 299.7,
298.8, 289.8 and 297.7 ps at SS (midpoints of its early and late arrival,
runs/flat_table_4b99171.rst), and their first clock cells at 299.9 to
302.0 ps, with the wire between. Flat skew, the figure that the
specification limits, has 26.3 ps of margin at SS.

3 Port timing
=============

The block's port budgets count from the mean clock arrival ``M`` at its
registers, and not from its clock pin. The budgets themselves are listed in
the *vireo-oqm specification*, section 7.1. For a chip register whose clock
arrives ``N`` after the block's clock pin, with ``D = M − N``, the time the
chip has outside the block is listed below. Minimum delays at the block's
ports are 0, so the block meets hold only for data that changes no earlier
than ``M``.

.. table:: Chip side of a port

   ==============  ==========================================  ==========================================
   Direction       Setup, chip register to or from the pin     Hold
   ==============  ==========================================  ==========================================
   Into the block  Clock to output and wire within ``B + D``   Clock to output and wire at least ``D``
   Out of block    Wire and setup within ``B − D``             Wire and ``D`` together at least the
                                                               chip register's hold time
   ==============  ==========================================  ==========================================

``B`` is the port's budget, and ``M`` the measured mean register arrival
of section 2: 552.4 ps at SS, 407.5 ps at TT and 322.7 ps at FF in the
present build, against 550 ps planned. The block's timing views hold the
port arcs as built, so the chip's own timing of them needs no ``M``. A chip register clocked earlier than the block's
registers gains time into the block and loses it out of the block, and must
cover the hold of its inputs into the block itself. At the planned
``M`` of 550 ps, a neighbour clocked at the block's pin time has
``D = 550`` ps, which gives the core-cluster inputs 1,040 ps and leaves
their outputs no time at all. The neighbours' clocks must therefore be
delayed to about ``M``.

4 Resets
========

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk``
domain. Both are asynchronous, active low, and synchronized inside the
block, so the chip may assert and release them at any time, with no timing
relation to either clock. The chip must meet the requirements below.

1. Both resets are asserted together at power-up.
2. Each clock runs while its reset is asserted, for at least the minimum
   length given in the *vireo-oqm interface specification*, section 5.1. A
   shorter pulse may be missed or cleared only in part.
3. Ports may carry any value during a reset. The block accepts no transfer
   while the logic behind a port is in reset, and section 5 of the interface
   specification gives when the ready outputs rise again and what a reset
   of one domain alone does.
4. During scan shift the resets may take any value, because every flop then
   takes its scan input.

5 Scan
======

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``,
with one ``scan_en``, and no compression. Bit ``k`` of ``scan_in`` feeds
the chain that ends on bit ``k`` of ``scan_out``. Chains 0 to 30 shift on
``clk`` and chain 31 on ``ctl_clk``, and the map of chains to partitions is
given in the *vireo-oqm specification*, section 5.3. Shift runs at 100 MHz
on both clocks, with the scan ports timed to 40% of the 10 ns period from the
mean register clock. ``scan_en`` must be low in functional mode. The chain
lengths are listed below.

.. table:: Scan chain lengths

   ==============  ==========  ========
   Chains          Estimate    Measured
   ==============  ==========  ========
   0 to 23         3,250       2,624
   24 to 30        1,500       1,567 to 1,569
   31              100         83
   ==============  ==========  ========

The measured lengths are those that the placement stage stitched in the
present build, on the RTL of commit 07945bd.

6 Power
=======

The block takes its supply from the chip's bumps over it, at a pitch of
60 um for each rail with VSS offset by 30 um in x and y. The block's drop
analysis places VDD bumps at (30 + 60i, 30 + 60j) and VSS bumps at
(60 + 60i, 60 + 60j) um from its lower left corner, 45 and 42 of them. If
the chip's bump grid lies otherwise, the block's drop must be run again with
the real bump places. The block keeps its own static drop within 2.5% of the
supply from the bumps to its cells (1.0% in a bank and 1.5% at the top), and
the chip's drop to the bumps comes on top of that. The block's power is
listed below.

.. table:: Power

   ===================================  ==========  =================================  =====================================
   Figure                               Estimate    Measured                           Run
   ===================================  ==========  =================================  =====================================
   SRAM macros at full rate             73.2 mW     release build
   Whole block, sustained workload                  269.4 mW                           *Sign-off runs*, section 22
   Static drop, VDD                                 1.26%, bank 0.267% and top 0.99%   *Sign-off runs*, section 22
   Static drop, VSS                                 1.45%, bank 0.296% and top 1.15%   *Sign-off runs*, section 22
   ===================================  ==========  =================================  =====================================

Power is taken at the typical corner with the activity of the sustained
workload, and the whole block's figure holds each bank's 51.0 mW from the
bank's own whole run. Each SRAM draws its view's power, which is not
characterized, plus its full-rate estimate of the *vireo-oqm specification*,
section 4, so every figure here is an estimate. The bank's drop is
sign-off's own check, from its whole run on the present build. The top's is
that of ``make ir-layers``, which spreads each bank's power over the bank's
supply pins and loads the top's cells with the workload's power of the
top's whole run. Sign-off's check of the top
feeds each bank's current at one row of its pins instead, reads 2.97% (VDD)
and 2.73% (VSS) at ``u_bank3``, and stays open as a fault of the tool
(*vireo-oqm specification*, section 7.3).

7 Views
=======

``make handoff`` builds the views of both levels and gathers them in
``build/handoff/NAME/``, with the flat timing reports in
``build/handoff/flat/``. The views come from each level's final database and
are never committed. The files of a level ``NAME`` are listed below.

.. table:: Hand-off views

   ============================  ==================  ===============================
   File                          Make target         Corner or mode
   ============================  ==================  ===============================
   ``NAME.gds``                  ``gds-NAME``        Layout
   ``NAME.lef``                  ``views-NAME``      Abstract
   ``NAME.lib``                  ``views-NAME``      Slow (SS)
   ``NAME_typical.lib``          ``views-NAME``      Typical (TT)
   ``NAME_fast.lib``             ``views-NAME``      Fast (FF)
   ``NAME.v``                    ``final-NAME``      Gate netlist
   ``NAME.spef``                 ``final-NAME``      One extraction, every corner
   ``NAME.func.sdc``             ``handoff-NAME``    Functional mode
   ``NAME.shift.sdc``            ``handoff-NAME``    Scan shift mode
   ``NAME.odb``, ``NAME.def``    ``final-NAME``      Routed database
   ``flat/MODE_CORNER/``         ``flat-timing``     func and shift, SS, TT, FF
   ============================  ==================  ===============================

Each Liberty view is written with its own corner alone, from the functional
SDC without its driving cell, and its clock arcs hold the block's own
insertion with propagated clocks. Each mode's SDC is written out from the
final database with every port delay counted from its reference register,
the one nearest the mean register clock of section 3, so it needs no
procedure of its own. The reasons for its exceptions stand in the block's
constraint files. The abstract blocks every layer over the L itself and
leaves the notch open, while its size is the bounding box of 520 x 381 um.

8 What the chip provides
========================

The chip must provide the items below. The clock slews were read at the
pins of the top's final database of commit d265286, timed at SS in the
functional mode with extracted parasitics, with every input driven by
``BUFx4_ASAP7_75t_R`` as the block's constraints assume. The last column
names the section of these notes that says more.

.. table:: What the chip provides

   ==========================  ==============================================================  ================
   Item                        Requirement                                                     Section
   ==========================  ==============================================================  ================
   Supply bumps                VDD at (30 + 60i, 30 + 60j) um and VSS at (60 + 60i,            6
                               60 + 60j) um from the block's lower left corner, 45 and 42
                               over the outline, each feeding the M9 straps under a 16 um
                               square
   Supply drop to the bumps    On top of the block's own 2.5%                                  6
   ``clk`` entry               M5 pin on the south edge at x 260 um, into one buffer 4 um      2
                               inside, 2.0 to 2.6 fF with its wire
   ``clk`` drive and slew      At least the drive of ``BUFx4_ASAP7_75t_R`` at the pin, which   2
                               gives 20.0 ps of slew at SS
   ``ctl_clk`` entry           M4 pin on the west edge of the short leg at y 195.4 um, with    2
                               the same drive, 26.9 ps of slew at SS
   Neighbours' clocks          Registers that face the block's ports clocked at about the      3
                               mean register arrival ``M``, 552.4 ps at SS, 407.5 ps at TT
                               and 322.7 ps at FF after the block's clock pin
   Other inputs and outputs    Inputs driven no weaker than ``BUFx4_ASAP7_75t_R``, outputs     3
                               loaded with at most 4 fF
   ``rst_n``                   Low for at least 16 ``clk`` cycles with ``clk`` running         4
   ``ctl_rst_n``               Low for at least 8 ``ctl_clk`` cycles with ``ctl_clk`` running  4
   Both resets at power-up     Asserted together                                               4
   ``scan_en``                 Held low in the functional mode, high only for scan shift at    5
                               100 MHz on both clocks
   Routing over the block      None, since the block uses M1 to M9                             1
   ==========================  ==============================================================  ================
