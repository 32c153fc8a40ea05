.. ===========================================================================
.. specification.rst  vireo-oqm design, floorplan and clocking
.. ===========================================================================

===========================
vireo-oqm specification
===========================

vireo-oqm keeps the packets of each flow in order between the dispatcher of a
32-core network processor and its packet buffer. It is built in ASAP7 for
1.12 GHz at the SS corner (0.63 V, 100 C), a period of 892.8 ps. The top
level, ``vireo_oqm``, holds the work-add path, the free-index FIFO, the
descriptor store, the core-port registers and crossbar, the core table, the
move pool, egress and the control port. Four copies of one hardened
partition, ``oqm_bank``, each hold the flows whose tag hashes to them. What
is seen at the ports and registers is given in the *vireo-oqm interface
specification* and is not repeated here.

1 Main figures
==============

The main figures of the block are listed below.

.. table:: Main figures

   ============================  =================================================
   Item                          Value
   ============================  =================================================
   Kit and corner                ASAP7, SS, 0.63 V, 100 C
   Core clock ``clk``            1.12 GHz, 892.8 ps
   Control clock ``ctl_clk``     250 MHz, asynchronous to ``clk``
   Scan shift                    100 MHz on both clocks
   Partitions                    four instances of ``oqm_bank``
   ``ENTRIES_PER_BANK``          1024 planned, 384 to 1024 accepted
   Packets in flight             at most 4,096 (one descriptor index each)
   Flows per bank                1,024 in 256 sets of four ways
   SRAM macros                   37, five at the top and eight in each bank
   Cells, estimate               70,000 per bank, 34,000 in the top, 314,000 in all
   Outline                       L of 490 x 370 um, notch of 155 x 193 um at the northeast
   Rate                          one packet every two cycles with two switches per packet
   Release latency               nine cycles planned, limit 12
   ============================  =================================================

``ENTRIES_PER_BANK`` sets the slots of each bank and so the packets in
flight. It is a parameter of ``vireo_oqm`` and of ``oqm_bank`` with equal
defaults, and the top instantiates the bank without an override. Slot
numbers are 10 bits on every interface at every setting, and the 37 macros
keep their size.

2 Architecture
==============

2.1 Units
---------

The top units are listed below, one module per file. SRAMs, clock gates and
synchronizers sit behind the wrappers ``oqm_sram_256x64``,
``oqm_sram_256x32``, ``oqm_sram_2048x39``, ``oqm_sram_256x256``,
``oqm_clock_gate``, ``oqm_sync`` and ``oqm_reset_sync``.

.. table:: Top units

   ==================  =============================================================
   Unit                Function
   ==================  =============================================================
   ``oqm_wa_in``       Work-add queue of two words, tag hash, issue checks, add credits
   ``oqm_free_fifo``   Free descriptor indices, counter after reset, 16 per SRAM word
   ``oqm_desc_store``  4,096 x 78 descriptors in two pairs chosen by the index's low bit
   ``oqm_cc_in``       Eight core-port registers, request decode, middle band register
   ``oqm_core_table``  32 cores, request rules, outboxes, responses, error pulses
   ``oqm_xbar``        Marks from 32 outboxes to four banks, round robin at each bank
   ``oqm_move_pool``   Eight places and one exchange place per bank, grants, slot credits
   ``oqm_egress``      Release FIFO per bank, arbitration, descriptor read, egress register
   ``oqm_ctl``         Control port, handshake crossing, registers and counters
   ==================  =============================================================

The bank units are listed below.

.. table:: Bank units

   ===================  ============================================================
   Unit                 Function
   ===================  ============================================================
   ``oqm_bank_req``     DONE, SWITCH and RETYPE marks into the slot state
   ``oqm_bank_append``  One in-order pipeline for adds, moves in and relinks
   ``oqm_bank_hol``     Head-of-list engine, release, move out, relink, head events
   ``oqm_bank_state``   Slot flops, switch table, tag valid flops, overflow counts
   ``oqm_bank_alloc``   Free slot search, free count, slot grants for moves in
   ===================  ============================================================

2.2 Packet flow
---------------

A work-add is issued from the head of the input queue when its core is
free, its bank has an add credit and a descriptor index is available. The
issue takes the index, writes the descriptor, records the entry in the core
table and sends the add to the bank. The bank takes a free slot, looks the
tag up and appends the slot to its flow, then reports the slot to the core
table in a commit event. From then on the core table can name the slot in
its marks.

A DONE from a core becomes a DONE mark to the bank, which sets the slot's
done flop. When the slot is the head of its flow, the head-of-list engine
releases it to egress and walks on through the link table while the next
entry is done. Egress reads the descriptor, sends the egress word and
returns the index to the FIFO once the word has transferred.

A SWITCH that moves the entry becomes a SWITCH mark, which sets the slot's
switch flop and writes the target into the bank's switch table. When the
slot is head, the engine takes it out of its flow. A target in the same bank
is relinked through the bank's own append pipeline. A target in another bank
goes through the move pool, which sends it to the target bank once that bank
has reserved a slot for it. The append of the moved entry ends in a commit
event, and the core gets its response at that commit, or at the head event
for an ATOMIC target.

2.3 Work-add path and free indices
----------------------------------

``oqm_wa_in`` holds two words. ``wa_ready`` is registered and falls with the
early reset stage (section 5.5). The word at the head is issued when the
core is neither holding an entry nor owed a response, the bank has an add
credit and the FIFO shows a valid index. An issue marks the core busy in the
same cycle, so the next word for that core cannot pass the check. Each bank
starts with two add credits and returns one each time an add leaves its add
queue. Type 3 is issued as UNTAGGED with an ``ERR_TYPE`` pulse.

``oqm_free_fifo`` issues indices 0 to 4095 from a 13-bit counter after reset
and from the FIFO afterwards, so no reload sweep is needed. The 256x256
macro holds 16 indices of 16 bits (12 used) a word. A push buffer collects
16 returned indices before it writes a word, and a pop buffer reads one word
ahead. While the SRAM holds no word, pops are served from the push buffer.
One pop and one push can happen in every cycle.

2.4 Descriptor store
--------------------

The store holds 4,096 descriptors of 78 bits in four 2048x39 macros. Pair
``p`` is chosen by ``index[0]`` and addressed by ``index[11:1]``, and each
pair holds bits 38:0 and 77:39 side by side. Indices are issued in order and
return in release order, so the low bit sends consecutive packets to
alternate pairs. A pair serves one access a cycle with reads first. A write
that meets a read waits in a write buffer of two entries per pair, and a
read of an index still in that buffer is answered from it.

2.5 Core table
--------------

The core table keeps one record per core, listed below.

.. table:: Core record

   ==============  ======  ==============================================================
   Field           Bits    Meaning
   ==============  ======  ==============================================================
   ``held``        1       The core holds an entry
   ``done_held``   1       A DONE waits for the response that the core is owed
   ``rsp_owed``    1       The core is owed a response
   ``slot_known``  1       The bank has committed the entry's slot
   ``bank``        2       Bank that holds the entry
   ``slot``        10      Slot of the entry
   ``tag``         32      Current tag
   ``type``        2       Current type
   ``ptag``        32      Tag of the pending switch
   ``ptype``       2       Type of the pending switch
   ``desc``        12      Descriptor index, sent with DONE marks for the fast path
   outbox          1 mark  One mark waiting for the crossbar
   ==============  ======  ==============================================================

The core table applies the request table of the *vireo-oqm interface
specification*, section 3.3, in its order. A core is busy for work-adds
while ``held`` or ``rsp_owed`` is set. The marks that each outcome sends to
the bank are listed below.

.. table:: Marks

   ==========  =========================================  ==================================
   Mark        Fields                                     Sent for
   ==========  =========================================  ==================================
   DONE        slot, descriptor index                     An applied DONE
   SWITCH      slot, tag, set, type, bank, other bank     A SWITCH that moves the entry
   RETYPE      slot, type                                 Same tag, ORDERED to ATOMIC
   none                                                   Same tag, ATOMIC to ORDERED or same type
   ==========  =========================================  ==================================

A SWITCH mark carries the target bank and set, hashed from ``ptag`` as in
the interface specification, section 2.4. A switch to UNTAGGED targets the
entry's own bank and needs no lookup. A same-tag switch from ATOMIC to
ORDERED sends no mark and leaves the bank's type at ATOMIC. This is
harmless because the bank reads the type only for the egress bit, which is
the same for both, and for the head response, which has been sent by then.

A mark waits in the outbox while ``slot_known`` is clear, because the bank
chooses the slot and reports it only in the commit of the add or the move.
A DONE that meets an owed response sets ``done_held`` and enters the outbox
when the response is sent. The core is freed when its DONE mark leaves the
outbox. The bank events that the core table takes are listed below.

.. table:: Bank events

   ==========  =================  ====================================================
   Event       Fields             Effect in the core table
   ==========  =================  ====================================================
   commit      core, slot, move   Slot and bank recorded, ``slot_known`` set. For a move,
                                  ``tag`` and ``type`` take the pending values, and the
                                  response is sent unless the new type is ATOMIC
   head        core               An ATOMIC entry is head, the response is sent
   ==========  =================  ====================================================

Responses set a pending bit of the core, and each cluster sends them in
round-robin order as the interface specification, section 3.6, requires.

2.6 Crossbar and fast path
--------------------------

``oqm_xbar`` serves each bank in round robin over the outboxes whose bank
matches, one mark per bank per cycle, registered toward the bank. Marks are
never refused by a bank. A DONE mark skips the outbox register when its
bank's crossbar input is free in that cycle. With the engine's fast path
(section 2.10), this keeps the release latency at nine cycles (section 3.2).

2.7 Move pool
-------------

The pool holds eight places shared by all banks and one exchange place for
each bank, twelve in all. An entry holds the target bank, tag, set, type,
core, descriptor index and age. Moves out and moves in follow the rules
below.

1. A bank raises ``mo_req`` while it has a head with a switch to another
   bank and holds no grant. The pool grants a shared place when its free
   places exceed those already promised. Otherwise it grants an exchange
   when it holds more entries for that bank than exchanges already granted
   to it, and the bank's exchange place is free. Each bank has at most one
   grant outstanding.
2. On a grant the bank sends the entry (``mo_valid``) into the promised or
   exchange place and frees its slot. A slot is never freed without a
   grant, so the delay across the boundary cannot let two moves claim one
   place.
3. The pool raises ``mi_req`` for a bank while its entries for that bank
   exceed the bank's slot credits and grants in flight. The bank answers
   with ``mi_gnt`` pulses, each reserving one slot, with at most two
   reserved at a time.
4. With a credit, the pool sends its oldest entry for that bank
   (``mi_valid``) and frees that entry's place. The departure settles one
   exchange granted to that bank, if any is open.

Slots are reserved for a bank and not for a named entry, so entries that leave
one flow for the same new tag join it in the order they left. A cycle of full
banks always progresses, because a full pool holds an entry for some bank, and
that bank can hand its own head to its exchange place and give the freed slot
to that entry.

2.8 Bank state and tables
-------------------------

The slot flops are listed below, 15 for each slot.

.. table:: Slot flops

   ===============  ====  ========================================================
   Flop             Bits  Meaning
   ===============  ====  ========================================================
   ``valid``        1     The slot holds an entry
   ``done``         1     DONE applied
   ``sw``           1     Switch pending
   ``xb``           1     The switch target is another bank
   ``atomic_wait``  1     ATOMIC entry whose head event is not yet sent
   ``head``         1     Head of its flow, or an UNTAGGED entry
   ``nextvalid``    1     The slot has a successor in its list
   ``ovf``          1     Member of the overflow list
   ``type``         2     Type of the entry
   ``core``         5     Core that holds the entry
   ===============  ====  ========================================================

Each bank also holds a switch table of 32 records (tag 32, set 8, type 2 and
bank 2 bits) written by SWITCH marks, 1,024 tag valid flops (256 sets of four
ways), the overflow list's head, tail and length, and 32 overflow group
counts. The slot flops are clock gated in 32 groups of 32 slots, each enabled
by a write to the group.

Way ``w`` of a set lies in tag macro ``w`` at the set's address. Slot ``s``
lies in link macro ``s[1:0]`` at address ``s[9:2]``. The words are listed
below. Neither macro has a write mask, so every write is of a whole word.

.. table:: Table words

   =====  =======  ======================================
   Word   Bits     Field
   =====  =======  ======================================
   Tag    31:0     Tag
   Tag    41:32    Tail slot
   Tag    53:42    Tail descriptor index
   Tag    63:54    Zero
   Link   9:0      Next slot
   Link   21:10    Own descriptor index
   Link   29:22    Set
   Link   31:30    Way
   =====  =======  ======================================

Slots are interleaved over the link macros by their low bits, so every
setting of ``ENTRIES_PER_BANK`` uses all four macros and the ascending slots
of the allocator fall on different macros. For an overflow member the set
field serves the group count and the way field is unused.

2.9 Append pipeline
-------------------

``oqm_bank_append`` takes one operation every two cycles from three sources.
Moves in come first, then relinks (same-bank switches from the engine,
queued two deep), then adds (queued two deep). An add starts only while the
free slots exceed the slots reserved for moves in and ``mi_req`` is low, so
moves take a freed slot before work-adds. Adds and moves in take the
allocator's free slot, and a relink keeps its own slot.

The pipeline reads the tag macros in even cycles and writes them in odd ones.
In S0 the four tag macros are read at the set (not for UNTAGGED). In S1 the
tags of valid ways are compared, with forwarding from the tag write register
of the operation before. In S2 the result is committed. The outcomes are
listed below.

.. table:: Append outcomes

   ============================  =================================================
   Outcome                       Action in S2
   ============================  =================================================
   Hit, old tail still valid     ``nextvalid`` of the old tail set, its link word
                                 written whole from the tag word's copy
   Hit, old tail gone            Flow opened again with the new slot as head
   Miss, free way                Way opened by rotation, new slot is head
   Miss, set full or group busy  Appended to the overflow list, group count raised
   UNTAGGED                      Head set, in no list
   ============================  =================================================

``oqm_bank_alloc`` offers the first free slot from a registered search
over the valid flops, leaving out the slot it offered in the cycle before,
and keeps the count of free slots. It gives a slot grant (``mi_gnt``) while
``mi_req`` is high, the free slots exceed those already reserved and fewer
than two are reserved.

Every commit also writes the new slot's own link word, sets its valid,
type, core and ``atomic_wait`` flops, places the new tag word in the tag
write register (written in the next odd cycle) and sends the commit event.
A miss goes to the overflow list while its set is full or while its group of
eight sets has members in the list, so a tag never has entries both in a
way and in the list. Link writes go ahead of engine reads, and a second
write to one macro follows in the next cycle from a one-entry register. When
the engine holds the old tail whose ``nextvalid`` is set in that cycle, it
takes the new slot as the successor instead of the stale link data.

2.10 Head-of-list engine
------------------------

The engine works on the set W of slots that are head and valid, and either
done, or switching within the bank, or switching to another bank with a
pool grant held. Taking work from W, and not from the marks, means that a
mark written in the cycle its slot becomes head is never lost. The engine
handles one slot at a time in two stages. In A the slot's link word is
addressed, and in D the link data is read and the action decided. A new
slot enters A from the first of these sources that has one:

1. the successor chained from D,
2. a DONE mark arriving in this cycle whose slot may be head (the fast
   path, read at once and checked in D),
3. a registered find-first over W, with the slot in flight masked.

The actions in D are listed below.

.. table:: Engine actions

   ===================  ======================================================
   Slot state           Action
   ===================  ======================================================
   Done                 Released with the descriptor index from the link word
                        (from the mark on the fast path), slot freed, one
                        release credit used
   Switch, same bank    Leaves its flow, relink queued with the target from
                        the switch table, slot kept
   Switch, other bank   Leaves its flow, sent to the pool, slot freed, grant used
   ===================  ======================================================

After the action, a slot with ``nextvalid`` set passes on to its successor.
If the successor is in W it is chained, otherwise it becomes head, and an
ATOMIC successor sends its head event. A slot without a successor empties
its flow, which clears the tag valid flop, or moves the overflow list's
head. An overflow member that leaves lowers its group count. A RETYPE that
arrives as its slot becomes head still gives a head event, because the event
is raised from every slot that is head with ``atomic_wait`` set.

2.11 Egress
-----------

Each bank sends releases on four credits into a release FIFO of four
places at the top, and gets a credit back when its entry is popped.
``oqm_egress`` takes one release a cycle from the banks in round robin and
sends its index to the descriptor store. The data enters the egress
register in the next cycle, with an output queue of three words behind it,
so that ``eg_ready`` held low loses no word. The index returns to the FIFO
when its word transfers.

2.12 Control port
-----------------

The ``ctl_clk`` side registers ``ctl_req`` and, on its rise while idle,
captures the write flag, address and data into hold registers, which stay
stable while the request is high. The request crosses to ``clk`` through
``oqm_sync``. There the access is made once while the request is high, the
read data is held and the acknowledge is set, unless the ``clk`` domain is
in reset. Both fall only when the request falls. The acknowledge crosses
back through ``oqm_sync``, and the ``ctl_clk`` side raises ``ctl_ack`` with
the held data and lowers it when the synchronized acknowledge falls.
Counters live in the ``clk`` domain.

3 Rate and latency
==================

3.1 Load at the target rate
---------------------------

One packet every two cycles with two switches per packet gives, for each
bank in eight cycles, one add, two moves in (relinks included), two moves
out and one release. The loads that follow are listed below.

.. table:: Load in eight cycles

   ===========================  ================================  ========  =====
   Resource                     Use                               Capacity  Load
   ===========================  ================================  ========  =====
   Append pipeline              3 operations                      4         75%
   Tag macros                   3 reads and 3 writes              8         75%
   Each link macro              (6 writes + 3 reads) / 4          8         28%
   Head-of-list engine          3 slots of 2 cycles               8         75%
   Egress, all banks            4 releases                        8         50%
   Each descriptor pair         2 writes and 2 reads              8         50%
   FIFO macro                   4 pops and 4 pushes / 16          8         6%
   ===========================  ================================  ========  =====

The link figure takes the accesses as spread evenly over the four macros,
which the low-bit interleave gives for ascending slots.

3.2 Release latency
-------------------

A DONE for an entry at the head of its flow passes the stages below, with
``eg_ready`` high and no other release waiting. Edge 0 is the edge at which
the DONE transfers on its core port.

.. table:: Release stages

   ====  ===========================================================================
   Edge  Register loaded
   ====  ===========================================================================
   0     Core-port register at the south edge
   1     Middle band register
   2     Core table read, outbox skipped, crossbar register toward the bank
   3     Bank input register
   4     Link address of the marked slot into its macro (fast path start)
   5     Head check, bank release register
   6     Top release FIFO of the bank
   7     Egress arbitration, descriptor address into the store
   8     Descriptor data into the egress register
   ====  ===========================================================================

``eg_valid`` is first high at edge 9, so the latency is nine cycles against
the limit of 12. Without the outbox skip and the engine's fast path, the
mark would pass the outbox, set ``done`` and wait for the find-first, three
cycles more, which reaches 12 with nothing left for a link write that delays
the read. The fast paths therefore hold the margin.

3.3 Retirement loop
-------------------

A chained release takes two cycles, from one link address entering its
macro to the next. The two cycles are listed below. The SRAM figures rest on
a typical-only view with the 10% derate that sign-off applies to it (218 ps
read and 50 ps setup), so they are estimates.

.. table:: Retirement loop

   =====  ==========================================================  ===========
   Cycle  Part                                                        Delay (ps)
   =====  ==========================================================  ===========
   1      SRAM clock to data, 218 x 1.1                               240
   1      Macro choice by the slot's low bits                         87
   1      Predecode of the next slot, register setup                  about 146
   1      Setup uncertainty                                           27
   1      Total, 393 ps spare                                         about 500
   2      Select of the next slot's ``done``, ``sw`` and ``xb``       about 588
   2      Decision and next link address                              80
   2      SRAM setup, 50 x 1.1                                        55
   2      Setup uncertainty                                           27
   2      Total, 143 ps spare                                         about 750
   =====  ==========================================================  ===========

The second cycle carries about 670 ps of logic, on which 5% OCV takes
about 33 ps of the spare. The ``done``, ``sw`` and ``xb`` flops of all slots
(3,072 in a bank) form a compact block above the link macros, apart from the
other slot flops. At 64% density they take about 1,750 um2, a block of
about 50 x 35 um over the two link pairs.

4 Memories
==========

The 37 macros are listed below. All are single-port, read out 218 ps after
the clock, take 50 ps of setup and of hold, and have every pin on the west
edge on M4. Data is valid only in the cycle after a read with ``ce_in``.
Power is the estimate at full rate used for IR drop.

.. table:: Macros

   ====================  =====  =============  ==========  ===========  =====  =======================
   Macro                 Count  Size (um)      Area (um2)  Level        mW     Use
   ====================  =====  =============  ==========  ===========  =====  =======================
   ``fakeram7_256x256``  1      33.25 x 84.0   2,793       top          6.0    Free-index FIFO
   ``fakeram7_2048x39``  4      20.33 x 166.6  3,387       top          4.0    Descriptor store
   ``fakeram_256x64``    16     16.72 x 42.0   702         4 per bank   2.0    Tag table, one way each
   ``fakeram7_256x32``   16     8.36 x 42.0    351         4 per bank   1.2    Link table
   ====================  =====  =============  ==========  ===========  =====  =======================

The macros take 16,341 um2 at the top and 4,213 um2 in each bank, 33,195 um2
in all. Their power is 22.0 mW at the top and 12.8 mW in each bank, 73.2 mW
in all.

5 Clocks, modes and test
========================

5.1 Clocks and modes
--------------------

The clocks in each mode are listed below. Every SDC names the clocks ``clk``
and ``ctl_clk`` and the modes ``func`` and ``shift``.

.. table:: Clocks and modes

   ===========  ==================  ==========  ==========================================
   Clock        ``func``            ``shift``   Source
   ===========  ==================  ==========  ==========================================
   ``clk``      892.8 ps            10 ns       Chip spine, middle of the south edge
   ``ctl_clk``  4 ns, asynchronous  10 ns       West edge of the short leg, with the control port
   ===========  ==================  ==========  ==========================================

``scan_en`` is 0 in ``func`` and 1 in ``shift``. Setup uncertainty is 27 ps
and hold uncertainty 8 ps in both modes. Both modes are timed at the slow
corner with maximum RC and the fast corner with minimum RC, and power and IR
drop are taken at the typical corner. The control crossing is a four-phase
handshake (section 2.12), the only signal path between the two clocks.

5.2 Clock tree
--------------

The tree is built in two levels. The top carries ``clk`` from the entry
over ``u_bank1`` to a distribution point in the middle band, and from there
on delay-matched branches to the four bank clock pins, padding the shorter
ones. The top's registers at each bank boundary hang on that bank's branch.
The bank builds its own tree to every flop and SRAM clock pin. The targets
are listed below, from the block's clock pin.

.. table:: Clock targets

   ========================================  ==========  ===========
   Sinks                                     Arrival     Window
   ========================================  ==========  ===========
   Bank clock pins                           300 ps      ± 10 ps
   Bank flops and SRAMs, from the bank pin   250 ps      ± 15 ps
   Bank flops and SRAMs, from the block pin  550 ps      ± 25 ps
   Top flops and SRAMs                       550 ps      ± 20 ps
   ========================================  ==========  ===========

Skew with OCV is the spread of the windows plus 5% of the unshared part of
both paths. The spread is 30 ps in a bank and 50 ps flat (525 to 575 ps). The
results are listed below against the specification's limits. The second
bank figure counts the bank's root and trunk, about 80 ps, as shared. The
last flat bound holds for any tree that keeps the windows and the insertion
limit.

.. table:: Clock margins

   ==============================  ===========================  =======  =======
   Figure                          Arithmetic                   Value    Limit
   ==============================  ===========================  =======  =======
   Skew in a bank, none shared     30 + 0.05 x (265 + 235)      55 ps    60 ps
   Skew in a bank, 80 ps shared    30 + 0.05 x (185 + 155)      47 ps    60 ps
   Flat skew, none shared          50 + 0.05 x (575 + 525)      105 ps   120 ps
   Flat skew, paths at 650 ps      50 + 0.05 x (650 + 650)      115 ps   120 ps
   Insertion                       300 + 10 + 250 + 15          575 ps   650 ps
   Insertion, 5% late derate       575 x 1.05                   604 ps   650 ps
   ==============================  ===========================  =======  =======

SRAM clock pins are balanced to the flops at both levels, and skew and
insertion are measured flat with the derates of sign-off.

5.3 Scan
--------

Full scan uses the kit's scan flops, which have no asynchronous reset. Each
chain lies in one clock domain and ends on no synchronizer's first stage,
and the chains run straight to the block's scan ports. The chains are listed
below.

.. table:: Scan chains

   ===================  =================  ======  ===========  =================
   Scan ports           Level              Chains  Clock        Length, estimate
   ===================  =================  ======  ===========  =================
   ``[5:0]``            ``u_bank0``        6       ``clk``      about 3,250
   ``[11:6]``           ``u_bank1``        6       ``clk``      about 3,250
   ``[17:12]``          ``u_bank2``        6       ``clk``      about 3,250
   ``[23:18]``          ``u_bank3``        6       ``clk``      about 3,250
   ``[30:24]``          top                7       ``clk``      about 1,500
   ``[31]``             top                1       ``ctl_clk``  about 100
   ===================  =================  ======  ===========  =================

The lengths follow from the flop estimates of section 7.4 and are revised by
the first synthesis. The longest chain takes about 32.5 us to load at
100 MHz.

5.4 Clock gating
----------------

Clock gates sit in the slot state (32 groups of 32 slots in each bank), the
descriptor and FIFO buffers and the counters. ``oqm_clock_gate`` uses
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en`` and its domain's
reset ORed into the enable, so gated flops take the synchronous reset.

5.5 Resets
----------

The minimum lengths of ``rst_n`` and ``ctl_rst_n``, and what each does
alone, are given in the *vireo-oqm interface specification*, section 5.
Each domain has its own ``oqm_reset_sync`` of three flops, whose second
stage gives ``rst_early`` and whose third gives ``rst``, both synchronous.
Ready and acknowledge flops clear from ``rst_early``, so no transfer
completes into logic that is entering reset. Each bank registers its reset
once at its edge, and so enters and leaves reset one cycle after the top.
The first work-add or mark accepted after a reset reaches a bank at least
two cycles after the bank has left reset. The clk side of the control
crossing clears its acknowledge and read data only when the request falls,
whatever the reset.

``rst`` rises at the third or fourth edge after the reset pin falls,
depending on how the first stage resolves, and stays high for three edges
after the pin rises. A pin held low over two edges therefore clears every
flop, a bank's one edge later than the top's. The minimum lengths of
16 ``clk`` and 4 ``ctl_clk`` cycles cover this with margin.

5.6 Threshold voltages
----------------------

RVT is the primary threshold, for flops, the clock tree, taps and fill. LVT
serves timing repair. SLVT is held under 25% of the cells at each level,
17,500 cells in a bank of 70,000.

6 Floorplan
===========

6.1 Outline and placement
-------------------------

The outline is an L of 490 x 370 um with a notch of 155 x 193 um at the
northeast (x from 335, y from 177), where the packet buffer's SRAM array sits.
Its area is 181,300 um2 less the notch's 29,915 um2, 151,385 um2. The
placements are listed below, with x and y of the lower left corner in um.
Every first figure here is revised from synthesis at RTL freeze.

.. table:: Placements

   =====================  ============  ===============  ==========================================
   Object                 Place         Size (um)        Orientation
   =====================  ============  ===============  ==========================================
   ``u_bank0``            5, 15         150 x 150        R0, pins north
   ``u_bank1``            167, 15       150 x 150        R0, pins north
   ``u_bank2``            329, 15       150 x 150        R0, pins north
   ``u_bank3``            5, 195        150 x 150        MX, pins south
   FIFO macro             165, 240      33.25 x 84.0     MY, pins east
   Descriptor store       214, 198      97.32 x 166.6    Two pairs, each MY then R0 around an 8 um channel
   =====================  ============  ===============  ==========================================

The store's pairs are 2 x 20.33 + 8 = 48.66 um wide, so the store spans
x 214 to 311.3. Within a pair both macros face the channel, and the two
pairs meet back to back.

6.2 Top regions and channels
----------------------------

The top's regions are listed below. No top cell is placed over a bank.

.. table:: Top regions

   ==============  ===========================  ===========  ================================================
   Region          x and y (um)                 Size (um)    Contents
   ==============  ===========================  ===========  ================================================
   South strip     0 to 490, 0 to 15            490 x 15     Core-port and response registers, clock entry
   Middle band     0 to 335, 165 to 195         335 x 30     Crossbar, core table, move pool, bank boundary
                                                             registers, clock distribution point
   West strip      0 to 5, beside the banks     5 wide       Work-add and control input registers
   Inner corner    155 to 335, 195 to 370       180 x 175    FIFO and store, work-add path and FIFO buffers
                                                             in the 15.75 um between them, egress and
                                                             control in the 23.7 um east of the store
   ==============  ===========================  ===========  ================================================

The channels that hold no cells are listed below. Each plain channel is at
most 12 um wide.

.. table:: Plain channels

   ======================================  ===========
   Channel                                 Width (um)
   ======================================  ===========
   ``u_bank0`` to ``u_bank1``              12
   ``u_bank1`` to ``u_bank2``              12
   ``u_bank2`` to the notch                12
   ``u_bank2`` to the east edge            11
   ``u_bank3`` to the FIFO                 10
   Pin channel in each store pair          8
   Pin channel in each bank macro pair     8
   ======================================  ===========

The strip of 25 um between ``u_bank3`` and the north edge lies at the edge
of the block and holds taps and fill only. The middle of ``u_bank2``'s north
edge (x 404) lies under the strip below the notch, so its pin wires run west
over ``u_bank2`` on M6 and M7 to the east end of the middle band, where its
boundary registers are placed.

6.3 Bank floorplan
------------------

The eight macros form one row along the bank's south edge, in pairs whose
pins face an 8 um channel. From west to east the pairs are tag ways 0 and 1,
tag ways 2 and 3, link macros 0 and 1 and link macros 2 and 3, and in each
pair the west macro is MY and the east one R0. The row is
4 x 16.72 + 4 x 8.36 + 4 x 8 = 132.3 um wide, which leaves 17.7 um for the
gaps. The row is 42 um high, and the ``done``, ``sw`` and ``xb`` block sits
directly above the link pairs. The bank's 352 signal pins lie at the middle
of its north edge, so in every placement they face the middle band.

6.4 Pins
--------

The block's pin edges are listed below. Exact places and layers are in the
block's LEF.

.. table:: Pin edges

   ==================================================  ==========================================================
   Ports                                               Place
   ==================================================  ==========================================================
   ``clk``, ``rst_n``                                  Middle of the south edge (x 245)
   ``ccN_*``, 53 pins a cluster                        South edge, eight groups from west to east in cluster order
   ``wa_*``, ``ctl_*``, ``ctl_clk``, ``ctl_rst_n``     West edge of the short leg (y 177 to 370)
   ``eg_*``                                            West edge of the notch (x 335), beside the egress registers
   ``scan_en``, ``scan_in``, ``scan_out``              West edge of the long leg (y 15 to 165)
   ==================================================  ==========================================================

6.5 Routing layers and power grid
---------------------------------

Banks route signals on M1 to M5, and their grid ends on M5. The top routes
on M1 to M7 and crosses the banks on M6 and M7. The grid is made of M1 and
M2 rails, M5 straps (which also cross the SRAMs' M4 pins), M6 and M7
straps, and an M8 and M9 mesh that carries power alone.

The chip's supply bumps lie over the block at a pitch of 60 um for each
rail, with VSS offset by 30 um in x and y. Each bump is modelled as feed
points on the M9 straps under a 16 um square. With VDD at
(30 + 60i, 30 + 60j) and VSS at (60 + 60i, 60 + 60j), 42 VDD and 36 VSS
bumps fall on the outline. Three VDD squares at x 330 cross the notch's
edge, and only their part over the block is fed.

7 Budgets
=========

7.1 Block ports
---------------

The port budgets are listed below. They count from the mean clock arrival
at the block's registers, and the time left inside is the period minus the
budget. Inputs are driven by ``BUFx4_ASAP7_75t_R``, outputs load 4 fF, and
the minimum delays are 0.

.. table:: Port budgets

   ================  ===========  ==========  ==========  ============
   Ports             Clock        Input       Output      Inside
   ================  ===========  ==========  ==========  ============
   ``ccN_*``         ``clk``      490 ps      490 ps      402.8 ps
   ``wa_*``          ``clk``      400 ps      400 ps      492.8 ps
   ``eg_*``          ``clk``      360 ps      360 ps      532.8 ps
   ``ctl_*``         ``ctl_clk``  1.6 ns      1.6 ns      2.4 ns
   ``scan_*``        both         40%         40%         60%
   ================  ===========  ==========  ==========  ============

7.2 Bank ports
--------------

Bank ports are registered at both ends. Each budget gives 60% of the period
outside the bank and 40% inside, 0.6 x 892.8 = 535.7 ps and
0.4 x 892.8 = 357.1 ps, on inputs and outputs alike, with minimum delays
of 0. Every path across a bank boundary is also timed flat with extracted
parasitics. The bank's ports are listed below.

.. table:: Bank ports

   ==============  ====  ====  ==================================================================
   Group           Dir   Bits  Ports
   ==============  ====  ====  ==================================================================
   Clock, reset    in    2     ``clk``, ``rst_n`` (synchronous, from the top's synchronizer)
   Scan            in    7     ``scan_en``, ``scan_in[5:0]``
   Scan            out   6     ``scan_out[5:0]``
   Work-add        in    60    ``add_valid``, ``add_tag[31:0]``, ``add_set[7:0]``, ``add_type[1:0]``,
                               ``add_core[4:0]``, ``add_desc[11:0]``
   Add credit      out   1     ``add_credit``, one add left the two-entry add queue
   Marks           in    75    ``mark_valid``, ``mark_op[1:0]``, ``mark_slot[9:0]``, ``mark_desc[11:0]``,
                               ``mark_core[4:0]``, ``mark_tag[31:0]``, ``mark_set[7:0]``,
                               ``mark_type[1:0]``, ``mark_bank[1:0]``, ``mark_xbank``
   Move out        out   63    ``mo_req``, ``mo_valid``, ``mo_tag[31:0]``, ``mo_set[7:0]``,
                               ``mo_type[1:0]``, ``mo_bank[1:0]``, ``mo_core[4:0]``, ``mo_desc[11:0]``
   Move out        in    1     ``mo_gnt``
   Move in         in    61    ``mi_req``, ``mi_valid``, ``mi_tag[31:0]``, ``mi_set[7:0]``,
                               ``mi_type[1:0]``, ``mi_core[4:0]``, ``mi_desc[11:0]``
   Move in         out   1     ``mi_gnt``, one slot reserved
   Release         out   29    ``rel_valid``, ``rel_desc[11:0]``, ``rel_slot[9:0]``, ``rel_core[4:0]``,
                               ``rel_ordered``
   Release         in    1     ``rel_credit``, one release place freed at the top
   Events          out   23    ``evt_commit_valid``, ``evt_commit_core[4:0]``, ``evt_commit_slot[9:0]``,
                               ``evt_commit_move``, ``evt_head_valid``, ``evt_head_core[4:0]``
   Status          out   22    ``stat_free[10:0]``, ``stat_ovf[10:0]``
   ==============  ====  ====  ==================================================================

The bank has 207 inputs and 145 outputs, every one registered at the bank's
edge. ``mark_op`` codes DONE as 1, SWITCH as 2 and RETYPE as 3. The top
decides whether a switch leaves the bank and says so on ``mark_xbank``, so the
bank needs no number of its own.

7.3 IR drop
-----------

The static drop limit of 2.5% per rail is shared between the levels,
because their drops add. The shares are listed below.

.. table:: IR drop shares

   =======  =======  ==============  ====================
   Level    Share    At 0.63 V (SS)  At 0.7 V (typical)
   =======  =======  ==============  ====================
   Bank     1.0%     6.3 mV          7.0 mV
   Top      1.5%     9.45 mV         10.5 mV
   Sum      2.5%     15.75 mV        17.5 mV
   =======  =======  ==============  ====================

The drop is computed at the typical corner, so the percentage binds and the
millivolts are for reference. Macro power is taken from section 4.

7.4 Area and utilization
------------------------

Utilization is the area of cells, taps and macros over the core. The bank's
budget at 64% is derived below from the estimate of 70,000 cells.

.. table:: Bank area

   ====================================================  ==========
   Item                                                  Area (um2)
   ====================================================  ==========
   Outline, 150 x 150                                    22,500
   At 64%                                                14,400
   Macros, 4 x 702.2 + 4 x 351.1                         4,213
   Left for cells and taps                               10,187
   Scan flops, about 19,500 x 0.3645                     7,100
   Left for about 50,500 other cells, 0.061 each         3,087
   ====================================================  ==========

The flop estimate holds 15,360 slot flops, 1,024 tag valid flops, 1,408 in
the switch table, 383 for the overflow list and about 1,300 in the ports,
queues and pipelines. An average of 0.061 um2 for the other cells is about
that of a NAND2xp5 (0.058 um2), so the bank is tight at 1024 entries.

Of the block's 151,385 um2, the banks take 90,000 um2 and the top's macros
16,341 um2, which leaves the top 45,044 um2. Its 34,000 cells hold about
10,600 flops, half of them in the core table, and take about 5,700 um2, most
of it in the middle band (10,050 um2) and the inner corner.

The first synthesis gives the cell count of each level, and
``ENTRIES_PER_BANK`` is then set within its range to come nearest the
estimate. Both results are entered in this section from that run.

7.5 Hold and threshold budgets
------------------------------

Hold buffers stay under 7% of the cell area at each level, about 710 um2 in
a bank. The SRAM inputs need about 55 ps of hold (50 ps and 10%), about
five buffers each. A bank's 464 SRAM inputs then take about
464 x 5 x 0.058 = 135 um2, and the top's 474 about 138 um2. SLVT is held
under 25% of cells (section 5.6).

8 Verification
==============

8.1 Reference model and testbench
---------------------------------

A reference model written from this specification and the interface
specification comes before the RTL. It holds every flow's order, each
entry's descriptor and the responses owed, and checks the order rules of
the interface specification, section 3.7, at every egress word and
response, accepting any allowed choice where the order is free. The
self-checking testbench is written by someone other than the RTL's author.
It checks per-flow release order, descriptor integrity, that every entry is
released exactly once, the error counters and the latency limit. Its runs
are listed below, all under 40 seconds together.

.. table:: Testbench runs

   ====================  ============================================================
   Run                   Covers
   ====================  ============================================================
   ``test=workload``     Saturating load, even hash, two switches per packet, rate
                         figures and power activity
   ``test=lone``         The same load with one entry per flow, at most 2.0 cycles
                         a packet or the run fails
   ``test=latency``      DONE at the head to egress, latency figure
   ``test=switch``       Same-tag switches both ways with later entries waiting,
                         switches to and from UNTAGGED, ATOMIC work-adds, four
                         responses of one cluster in one cycle
   ``test=reuse``        Slots of multi-entry flows reused for lone entries,
                         back-to-back adds and moves to one new tag, an add racing
                         its flow's last release
   ``test=sweep``        DONE and SWITCH swept over every cycle around the
                         predecessor's release and around the commit of an add or move
   ``test=full``         All banks full with switches between banks, pool full, two
                         moves of one flow into a full bank, egress held off, reads
                         and writes on one descriptor pair
   ``test=overflow``     Full sets, group counts, rate after the list empties
   ``test=errors``       Protocol errors, counters, registers, dropped requests
   ``test=reset_core``   ``rst_n`` alone at its minimum length in mid-traffic, an
                         access in the first cycle after
   ``test=reset_ctl``    ``ctl_rst_n`` alone in every cycle of a control transfer
   ``test=reset_both``   Both resets alone and together from a random start state,
                         at minimum length, in every cycle of a control transfer
   ====================  ============================================================

8.2 Protocol models
-------------------

The ordering protocol is checked in two Murphi models before the bank RTL,
run by ``make model`` outside CI. The message model holds the core table
with its outboxes, the banks and the move pool at two banks of two slots,
three tags, a pool of two places and an exchange place for each bank, with
the delay of grants across the boundary. The bank model runs the bank's
pipeline cycle by cycle with its tables, the tag pipeline and its
forwarding, the next-valid rule, marks that meet a slot as it becomes head,
the fast path and the two-cycle retirement loop. Both check order, single
ownership of every entry and slot, and deadlock. Each counterexample becomes
a testbench case. What the models find, what their authors had to decide,
and what a cut-down model leaves out are entered in this section when they
have run.

8.3 Sign-off
------------

Sign-off runs at each level, ``oqm_bank`` and ``vireo_oqm``, on the limits of
this specification. The project's own scripts cover a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels with
extracted parasitics, and each target that sign-off does not measure. CI
also holds the placed design to the floorplan and scan figures of sections
5.3 and 6. The figures reported are listed below.

.. table:: Reported figures

   ============================  ===========================================  ======
   Figure                        Meaning                                      Target
   ============================  ===========================================  ======
   ``cycles_per_packet``         Sustained workload, saturating load          2.0 max
   ``switches_per_packet``       Same run                                     2.0 min
   ``release_latency_cycles``    Latency run                                  12 max
   ``flat_skew``                 Flat, every flop and SRAM clock pin          120 ps
   ``flat_insertion``            Flat, block clock pin to any sink            650 ps
   ``clock_skew_ns``             Sign-off's skew of the ``oqm_bank`` level    60 ps
   ``hold_buffer_area``          Share of cell area, each level               7%
   ``slvt_share``                Share of cells, each level                   25%
   ``bank_utilization``          Cells, taps and macros over the core         64%
   ``channel_width``             Widest plain top channel                     12 um
   ============================  ===========================================  ======
