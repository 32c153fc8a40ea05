.. ===========================================================================
.. specification.rst  vireo-oqm design, floorplan and clocking
.. ===========================================================================

===========================
vireo-oqm specification
===========================

vireo-oqm keeps the packets of each flow in order between the dispatcher of a
32-core network processor and its packet buffer. It is built in ASAP7 for
1.12 GHz at the SS corner (0.63 V, 100 C), a period of 892.8 ps. The top
level, ``vireo_oqm``, holds the work-add path, the add tracker, the
free-index FIFO, the descriptor store, the core-port registers and crossbar,
the core table, the move pool, egress and the control port. Four copies of
one hardened partition, ``oqm_bank``, each hold the flows whose tag hashes
to them. What is seen at the ports and registers is given in the *vireo-oqm
interface specification* and is not repeated here.

Figures taken from a run name the run's record in runs/. Every figure that
rests on the SRAMs' typical-only timing views is an estimate.

1 Main figures
==============

The main figures of the block are listed below.

.. table:: Main figures

   ============================  =============================================================================
   Item                          Value
   ============================  =============================================================================
   Kit and corner                ASAP7, SS, 0.63 V, 100 C
   Core clock ``clk``            1.12 GHz, 892.8 ps
   Control clock ``ctl_clk``     250 MHz, asynchronous to ``clk``
   Scan shift                    100 MHz on both clocks
   Partitions                    four instances of ``oqm_bank``, 162 x 162 um each
   ``ENTRIES_PER_BANK``          800 (accepted range 384 to 1024)
   Slots                         3,200 in the four banks
   Descriptor indices            4,096
   Flows per bank                1,024 in 256 sets of four ways
   SRAM macros                   37, five at the top and eight in each bank
   Cells per bank                75,670 synthesized, 84,785 after routing (*Sign-off runs*, section 22)
   Cells in the top              59,326 synthesized, 79,588 after routing (*Top cells by unit*, section 7, and *Flow runs*)
   Outline                       L of 520 x 381 um, notch of 155 x 193 um at the northeast
   Rate                          one packet every two cycles with two switches per packet
   Release latency               12 cycles at worst (section 3.2), limit 12
   RTL                           last changed at commit 07945bd
   ============================  =============================================================================

The RTL was last changed at commit 07945bd. An RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

``ENTRIES_PER_BANK`` sets the slots of each bank. Both ``oqm_bank`` and
``vireo_oqm`` take it from the macro ``OQM_ENTRIES_PER_BANK`` of the header
``rtl/oqm_config.vh`` (800 unless defined at the command line), the top
instantiates the bank without an override, and ``CONFIG`` reports the value.
The flow gives its one setting (``OQM_BANK_ENTRIES``) to both levels as that
macro. Slot numbers are 10 bits on every
interface at every setting, and the 37 macros keep their size. At 800 the
banks hold 3,200 entries, and entries in the move pool and in the banks' add
queues hold no slot, so the descriptor indices are not the bound on packets
in flight. Section 7.4 derives the setting.

2 Architecture
==============

2.1 Units
---------

The top units are listed below, one module per file. SRAMs, clock gates and
synchronizers sit behind the wrappers ``oqm_sram_256x64``,
``oqm_sram_256x32``, ``oqm_sram_2048x39``, ``oqm_sram_256x256``,
``oqm_clock_gate``, ``oqm_sync`` and ``oqm_reset_sync``. ``oqm_tag_hash``
computes the hash of the interface specification, section 2.4, wherever a
tag is hashed.

.. table:: Top units

   ====================  =============================================================
   Unit                  Function
   ====================  =============================================================
   ``oqm_wa_in``         Work-add queue of two words, tag hash, opening, issue, add credits
   ``oqm_add_tracker``   Work-adds opened and not yet placed, slot delivery, early DONEs
   ``oqm_free_fifo``     Free descriptor indices, counter after reset, 16 per SRAM word
   ``oqm_desc_store``    4,096 x 78 descriptors in two pairs chosen by the index's low bit
   ``oqm_cc_in``         Eight core-port registers, request decode, middle band register
   ``oqm_core_table``    32 cores, request rules, outboxes, fast DONEs, responses, error pulses
   ``oqm_xbar``          Marks to four banks, DONEs first, fast path at each bank
   ``oqm_move_pool``     Eight shared places and one exchange place per bank, grants, sends
   ``oqm_egress``        Release queue per bank, arbitration, descriptor read, egress register
   ``oqm_ctl``           Control port, handshake crossing, registers and counters
   ====================  =============================================================

The bank units are listed below.

.. table:: Bank units

   ===================  ============================================================
   Unit                 Function
   ===================  ============================================================
   ``oqm_bank_req``     DONE, SWITCH and RETYPE marks, switch table
   ``oqm_bank_state``   Slot flops, work vectors, reads by slot number
   ``oqm_bank_alloc``   Free slot search, free count, slot credits for moves in
   ``oqm_bank_append``  One in-order pipeline for adds, moves in and relinks, tag valid
                        flops, overflow list, link writes
   ``oqm_bank_hol``     Head-of-list engine, release, relink, move out, head events
   ===================  ============================================================

2.2 Packet flow
---------------

An accepted work-add gives its core the entry at once. The opening is
evaluated two cycles after the transfer, in the same cycle as a core
request that transferred at the same edge, so a DONE from an earlier edge
is applied first and a request from a later edge finds the entry open. A
word that arrives in an empty queue may open a cycle earlier, when its core
is free and has no request in the middle band or the port register, since
the order of its requests is then the same either way. The word is issued
from the head of the input queue in the cycle its entry opens or later,
once its bank has an add credit, a descriptor index is available and the
store can take the write. The issue takes the index, writes the descriptor and sends
the add to the bank. The bank takes a free slot, looks the tag up and
appends the slot to its flow, then reports the slot in a commit event. The
add tracker passes the slot and the index to the core table, which from
then on names the slot in its marks.

An applied DONE frees the core at once. For a placed entry it becomes a DONE
mark to the bank, which sets the slot's ``done`` flop. A DONE that arrives
before its entry is placed is kept in the entry's tracker row, which sends
the DONE mark itself once the bank has committed the slot. When a done slot
is the head of its flow, the head-of-list engine releases it to egress and
walks on through the link table while the next entry is done. Egress reads
the descriptor, sends the egress word and returns the index to the FIFO once
the word has transferred.

A SWITCH that moves the entry becomes a SWITCH mark, which sets the slot's
switch flop and writes the target into the bank's switch table. When the
slot is head, the engine takes it out of its flow. A target in the same bank
is relinked through the bank's own append pipeline. A target in another bank
goes through the move pool to the target bank. The append of the moved
entry ends in a commit event, and the core gets its response at that
commit, or at the head event for an ATOMIC target.

2.3 Work-add path and free indices
----------------------------------

``oqm_wa_in`` holds two words. ``wa_ready`` is registered and falls with the
early reset stage (section 5.5). A word passes the states below.

.. table:: Work-add word states

   =======  ==============================================================
   State    Meaning
   =======  ==============================================================
   FRESH    Taken at the last edge. At the head of an empty queue it
            tries an early opening
   DUE      Its opening is tried in this cycle, aligned with a core request
            of the same transfer edge
   WAIT     Its core was not free, so it opens at the head of the queue once
            the core is free
   OPEN     Its core holds the entry, and the word can issue
   =======  ==============================================================

One opening is tried a cycle, a due word first and a waiting head in the
cycles between. A due word behind a waiting word of the same core is
blocked, because the older word takes that core first. The core table opens
the entry when the core holds none and owes no response (section 2.6), and
the add tracker gives the opening a row.

A fresh word is at the head only if it arrived in an empty queue, so it
competes with no other opening. It opens early when its core is free and no
request of that core stands in the middle band register (the previous edge)
or the port register (the same edge). A request of an earlier edge has then
been applied, and none of the transfer edge can meet the new entry, so the
early opening gives the same result as the due one. A fresh word that does
not open early becomes DUE and is tried again.

The head word issues in the cycle it opens, or later once OPEN, when its
bank has an add credit, the FIFO shows a valid index, the store's pair for
that index has room and the tracker has room. A word that opens early and
issues at once leaves the queue at the next edge, and one that opens when
due leaves two edges after its transfer, so the two places take a word in
most cycles with ``wa_ready`` still registered. With issue only from OPEN,
a word stayed three edges and the port took at most two words in four
cycles, which bounded the rate at 2.0 cycles per packet.

Each bank starts with two add credits. The bank returns a credit when the
add starts, or at once when the add is queued while the bank has slots to
spare, and then keeps a slot for it (a paid add). The bank's add queue has
eight places, for the two adds of the credits and up to six paid ones, so
the work-add port seldom waits for the credit of a busy bank, and a full
bank still holds at most two adds that wait for a slot. Type 3 is issued as
UNTAGGED. ADDED and
the work-add's ``ERR_TYPE`` count at the transfer.

``oqm_free_fifo`` issues indices 0 to 4095 from a 13-bit counter after reset
and from the FIFO afterwards, so no reload sweep is needed. The 256x256
macro holds 16 indices of 16 bits (12 used) a word. A push buffer collects
16 returned indices before it writes a word, and a pop buffer reads one word
ahead. While the SRAM holds no word, pops are served from the push buffer.
One pop and one push can happen in every cycle.

2.4 Add tracker
---------------

``oqm_add_tracker`` keeps one row for each work-add that is open and not yet
known to the core table, twelve rows in all. Its row fields are listed
below.

.. table:: Tracker row

   ===============  ====  ========================================================
   Field            Bits  Meaning
   ===============  ====  ========================================================
   valid            1     Row taken, from the opening
   issued           1     The word has issued, and ``desc`` holds its index
   placed           1     The bank has committed the slot
   finished         1     A DONE was applied before the core table knew the slot
   delivering       1     The slot waits in the bank lane's delivery register
   core             5     Core of the entry
   bank             2     Bank of the entry
   desc             12    Descriptor index
   slot             10    Slot from the commit
   age              11    One bit for each other row, set when that row is older
   ===============  ====  ========================================================

A bank commits its adds in issue order, and the rows of one core open in
queue order, so an add commit belongs to the oldest issued row of its core
and bank. Each bank has one lane with a delivery register, through which the
row's slot and index reach the core table as a commit event. A move commit
of that bank takes the lane first. A row waits for delivery while its core's
DONE outbox still holds the DONE of an older entry, so the outbox is empty
whenever a live entry becomes known.

A DONE applied while the core table does not know the slot sets the row's
``finished`` bit. A finished row that is placed becomes a DONE requester at
its bank's crossbar input, and is freed when its mark is granted. A
delivery whose row finishes while it waits is dropped, and the row sends the
DONE mark instead. A DONE in the cycle the delivery register is loaded is
seen by it a cycle later, from the row's ``finished`` bit, to keep that path
short. The slot can still reach the core table in the cycle after the load,
when the core holds no entry or opens its next one, and the opening takes
precedence. A delivery that a move commit holds back longer is dropped, so
the slot never reaches the core's next entry. The finished row sends the
mark in either case.

Rows not yet issued belong to words in the input queue, so at most two
exist. Issue is allowed only while fewer than nine rows were issued in the
cycle before, and one word issues a cycle, so at most ten rows are ever
issued. An opening therefore always finds a free row. The wait on issue
ends by itself, because at most two issued adds per bank wait for a slot
(its add credits) and every other issued row leaves in bounded time by a
commit, a crossbar grant or an emptied DONE outbox.

2.5 Descriptor store
--------------------

The store holds 4,096 descriptors of 78 bits in four 2048x39 macros. Pair
``p`` is chosen by ``index[0]`` and addressed by ``index[11:1]``, and each
pair holds bits 38:0 and 77:39 side by side. Indices are issued in order and
return in release order, so the low bit sends consecutive packets to
alternate pairs. A write is registered once, and then takes its pair in the
next cycle unless a read takes it. A write that meets a read waits in a
write buffer of two entries per pair. A buffered write that has waited three
cycles takes the pair in the next cycle, and egress holds off reads of that
pair for that cycle (``rd_block``). The work-add path issues to a pair only
while its buffer and the write register leave it a place.

Nothing is forwarded from the buffer. A write reaches its macros at most
eight cycles after issue, since at most one write waits ahead of it and a
buffered write waits at most three cycles. Egress reads an index only after
the entry's release, which needs the add's commit event and then a DONE mark
back into the bank, through nine registers at the top and the bank boundary
besides the bank's tag and link reads. The read therefore comes at least ten
cycles after the issue, and never meets its own write in flight.

2.6 Core table
--------------

The core table keeps one record per core, listed below.

.. table:: Core record

   ================  ======  ==============================================================
   Field             Bits    Meaning
   ================  ======  ==============================================================
   ``held``          1       The core holds an entry
   ``done_held``     1       A DONE waits for the response that the core is owed
   ``rsp_owed``      1       A response is owed and has not yet been raised
   ``rsp_pend``      1       A response is raised and waits for the cluster's port
   ``slot_known``    1       The bank's commit has given the entry's slot
   ``live_row``      4       Tracker row of the entry
   ``bank``          2       Bank that holds the entry
   ``slot``          10      Slot of the entry
   ``desc``          12      Descriptor index, from the tracker's delivery
   ``tag``           32      Current tag
   ``type``          2       Current type
   ``pending_tag``   32      Tag of the pending switch
   ``pending_type``  2       Type of the pending switch
   SWITCH outbox     3       One SWITCH or RETYPE mark, its operation and valid flag
   DONE outbox       25      One DONE mark, its bank, slot, index and valid flag
   ================  ======  ==============================================================

The core table applies the request table of the *vireo-oqm interface
specification*, section 3.3, in its order. A core owes a response while
``rsp_owed`` or ``rsp_pend`` is set, and for the two cycles after its
response was sent, because requests and openings are evaluated two cycles
after their transfer edge. A core is free for an opening when it holds no
entry and owes no response. A core that holds no entry, or whose DONE is
held, takes requests as ``ERR_IDLE``.

An applied DONE clears ``held`` in the same cycle. For an entry whose slot is
known, also from a commit event of that cycle, the DONE is offered to the
crossbar's fast path (section 2.7) and otherwise loaded into the DONE
outbox. For an entry whose slot is not yet known, it goes to the entry's
tracker row (section 2.4). The DONE outbox is separate from the SWITCH
outbox, so a new entry of the core can be opened while its old DONE still
waits. The marks that each outcome sends to the bank are listed below.

.. table:: Marks

   ==========  =========================================  ==================================
   Mark        Fields                                     Sent for
   ==========  =========================================  ==================================
   DONE        slot, descriptor index, core               An applied DONE
   SWITCH      slot, tag, set, type, bank, other bank     A SWITCH that moves the entry
   RETYPE      slot, type                                 Same tag, ORDERED to ATOMIC
   none                                                   Same tag, ATOMIC to ORDERED or same type
   ==========  =========================================  ==================================

A SWITCH mark carries the target bank and set, hashed at the crossbar from
``pending_tag``. A switch to UNTAGGED targets the entry's own bank and needs
no lookup. A same-tag switch from ATOMIC to ORDERED sends no mark and leaves
the bank's view at ATOMIC. This is harmless because the bank reads the type
only for the egress bit, which is the same for both, and for the head
event, which has been sent by then. The SWITCH outbox waits while
``slot_known`` is clear. The bank events that the core table takes are
listed below.

.. table:: Bank events

   ==========  =================  ====================================================
   Event       Fields             Effect in the core table
   ==========  =================  ====================================================
   commit      core, slot, desc,  Slot and bank recorded, ``slot_known`` set. For an
               move               add, ``desc`` taken from the tracker. For a move,
                                  ``tag`` and ``type`` take the pending values, and the
                                  response is raised unless the new type is ATOMIC
   head        core               An ATOMIC entry is head, the owed response is raised
   ==========  =================  ====================================================

A raised response competes for the cluster's response register in the
cycle it is raised, and sets ``rsp_pend`` only if it loses; ``rsp_pend``
stays set until the register sends it. Each cluster takes its pending cores
in round-robin order, one a cycle, as the interface specification, section
3.6, requires. A same-tag switch answered at once raises its response in
the same way, so it too is owed until sent. The core stays owed through the
cycle of the raise (``rsp_owed``) and the two after the send
(``sent_last``, ``sent_before``), so a request or an opening never sees the
response as gone before it is on the port.

2.7 Crossbar and fast path
--------------------------

``oqm_xbar`` serves each bank with one mark a cycle, registered toward the
bank. Marks are never refused by a bank. At each bank the DONE requesters
come first: the 32 DONE outboxes and the twelve tracker rows, each in round
robin, taking turns while both wait. SWITCH and RETYPE outboxes are served
in round robin only in a cycle with no DONE for that bank. The grant is
registered, and the granted requester's fields are read in the next cycle.

A DONE whose slot is known may skip its outbox. The fast DONE of the
lowest-numbered port for a bank goes straight into the bank's mark
register, and one that loses enters its DONE outbox. A granted mark that the
fast DONE displaces waits in the bank's skid register and goes to the bank
in the first cycle without a fast DONE. The skid keeps its own copy of the
mark, because the requester may be written once its grant is seen. No grant
is made for a bank while a DONE for it stands in the middle band register
and its grant or skid register is full, so the two are never full
together. That condition is registered and covers every fast DONE, so the
fast path does not reach the grants.

The skid waits only while the bank has a fast DONE in every cycle. Each of
these frees an entry of the bank that a core holds, and the bank appends at
most one entry every two cycles, so such a run ends within 66 cycles. The
round robins keep their masks meanwhile, and every requester keeps its
place.

2.8 Move pool
-------------

The pool holds eight places shared by all banks and one exchange place for
each bank, twelve stores in all. Any store holds any entry, and the places
are kept as counts. An entry holds the target bank, tag, set, type, core,
descriptor index and age. The bank's signals are registered at the pool's
boundary. The rules are listed below.

1. Places for moves out are asked for by the core table, not by the bank.
   When the core table accepts a SWITCH whose new tag hashes to another
   bank, it raises ``place_req`` of that cluster port with the source bank
   in ``place_bank``, so the grant is usually at the bank before the mark.
   The pool counts the requests of each bank.
2. Each cycle the banks with requests take free shared places in turn,
   starting after the bank served first last time. A bank left without one
   gets an exchange when the pool holds an entry for it, no exchange of that
   bank is open and no stored entry leaves for it in that cycle. The entry
   that arrives then lands in that bank's exchange place. Each grant is one
   ``mo_gnt`` pulse, and a bank holds at most three grants whose entries
   have not reached the pool.
3. A bank counts its grants, and a head with a switch to another bank uses
   one when its move starts. The slot is freed with ``mo_valid`` and only
   with a grant, so the delay across the boundary cannot let two moves
   claim one place.
4. A bank reserves slots for moves in, up to two, and sends one ``mi_gnt``
   pulse for each. It reserves a slot while the free slots exceed its
   reservations and the adds it has accepted, and either ``mi_req`` is high
   or more than two slots would stay free. ``mi_req`` is high while the
   pool holds more entries for the bank than credits. Moves therefore take
   freed slots before adds, and with no move waiting a bank fills with adds.
5. A bank that has no slot beyond its reservations and its accepted adds,
   while ``mi_req`` is low, raises ``mi_recall``. The pool then returns each
   credit that no stored or arriving entry needs with one ``mi_return``
   pulse.
6. An arriving entry goes straight on to its target when the target has a
   credit and nothing is stored for it. Otherwise it takes a store. A
   target with a credit takes its oldest stored entry (``mi_valid``), over
   shared and exchange places alike. The bank takes moves into a two-entry
   queue, ahead of relinks and adds.
7. The first entry that leaves for a bank with an open exchange closes it.
   The exchange entry then takes over the place that the departure left, so
   the shared count stays as it was and no other bank can take that place.

``POOL`` counts stored entries, exchange places included. An entry that
passes straight through is never counted. Slots are reserved for a bank and
not for a named entry, so entries that leave one flow for the same new tag
join it in the order they left. A cycle of full banks always progresses. A
full pool holds an entry for some bank, that bank can hand its own head to
its exchange place, and the slot it frees goes to the entry waiting for it.
Rule 7 keeps a third bank from taking the shared place that an exchange
needs to close. The message model of section 8.2 holds standing credits and
credits sent only on ``mi_req``. The rule above mixes the two and adds the
recall, and the model has not been run on it.

2.9 Bank state and tables
-------------------------

The slot flops are listed below, 13 for each slot.

.. table:: Slot flops

   ==================  ====  ========================================================
   Flop                Bits  Meaning
   ==================  ====  ========================================================
   ``valid``           1     The slot holds an entry
   ``head``            1     Head of its flow, or an UNTAGGED entry
   ``done``            1     DONE applied
   ``switch_pending``  1     Switch pending
   ``xbank``           1     The switch target is another bank
   ``wait_head``       1     ATOMIC entry whose head event is not yet sent
   ``next_valid``      1     The slot has a successor in its list
   ``untagged``        1     UNTAGGED entry, which clears the egress ``ordered`` bit
   ``core``            5     Core that holds the entry
   ==================  ====  ========================================================

The bank keeps no other type bit, since the type serves only the egress bit
and the head event. A departure and every commit rewrite the list flops
(``head``, ``done``, ``switch_pending``, ``xbank``, ``next_valid``), so a
relinked slot starts its new flow with nothing left from the old one. No
slot flop marks an overflow member. The engine takes a slot as the overflow
list's member when it equals the list's head register, because only the
head of the list ever leaves it.

Each bank also holds a switch table of 32 records (tag 32, set 8, type 2 and
bank 2 bits) written by SWITCH marks, each behind its own clock gate, 1,024
tag valid flops (256 sets of four ways), the overflow list's head, tail,
tail index, tail set and length, and 32 overflow group counts. The slot
flops are clock gated in groups of 32 slots (25 groups at 800), each enabled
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

2.10 Append pipeline
--------------------

``oqm_bank_append`` starts one operation every two cycles from three
queues: moves in and relinks of two entries each, and the add queue of
eight (section 2.3). Moves in come first, then relinks (same-bank switches
from the engine), then adds. A move in and an add need a free slot from the
allocator, and an add also needs room beyond the slots reserved for moves
in (section 2.8). A relink keeps its own slot. The slot is claimed when the
operation starts, which lowers the free count at once, and the allocator
keeps a claimed slot out of its offers for the three cycles until its
``valid`` flop reaches the search. The allocator offers the first free slot
of a registered search over the ``valid`` flops.

The pipeline reads the tag macros in even cycles and writes them in odd
ones. In S0 the four tag macros are read at the set (not for UNTAGGED). In
S1 the tags of valid ways are compared, with forwarding from the tag write
register of the operation before, and the outcome is chosen. S2 commits it.
The outcomes are listed below.

.. table:: Append outcomes

   ============================  =================================================
   Outcome                       Action in S2
   ============================  =================================================
   Hit, old tail still listed    ``next_valid`` of the old tail set, its link word
                                 written whole from the tag word's copy
   Hit, flow emptied             Flow opened again with the new slot as head
   Miss, free way                Way opened by rotation, new slot is head
   Miss, set full or group busy  Appended to the overflow list, group count raised
   UNTAGGED                      Head set, in no list
   ============================  =================================================

Whether the old tail is still listed is decided from the hit way's tag valid
flop, not from the tail's ``valid`` flop, because a relinked tail stays
valid after it has left the flow. The decision is made in S1, counting a
clear by the engine in that cycle, and a held commit keeps watching the way
(or the overflow list) so that a flow that empties meanwhile is opened
again. An engine that empties the flow in the commit cycle itself takes the
new slot through the forward described below. An open in the same cycle as
the engine's clear of that way wins.

Every commit also writes the new slot's own link word, sets its ``valid``
(adds and moves in), ``untagged``, ``core`` and ``wait_head`` flops, places
the new tag word in the tag write register (written in the next odd cycle)
and sends the commit event. A miss goes to the overflow list while its set
is full or while its group of eight sets has members in the list, so a tag
never has entries both in a way and in the list. The list keeps copies of
its tail's descriptor index and set in flops, so the old tail's link word is
written whole.

Engine reads win the link macros. The new slot's own word and the old tail's
word each have a hold register, in which a write waits when it meets an
engine read or the other write on the same macro. S2 is held while either
register is full. An engine that reads a slot whose word is still held
takes the held word, and an engine that holds the old tail in the cycle its
``next_valid`` is set takes the new slot as successor in place of the stale
link data.

2.11 Head-of-list engine
------------------------

The engine handles one slot at a time in three stages: A, in which the
slot's link word is addressed, D1, in which the link data arrives and the
action is taken, and D2, in which the successor is checked and the chain
decided. A slot enters A from the first of these sources that has one:

1. the fast path: a DONE mark whose slot is head when it arrives, found by
   reading the slot's ``head`` flop through the mark's predecoded slot
   lines. One that finds the engine busy waits in a one-entry register and
   goes first when the engine is free. A chained successor that it
   displaces stays head for the search.
2. the successor chained from D2,
3. a head with a switch to another bank while a pool grant is held, found by
   a search of its own,
4. a registered search over the work vector. A head is work when it is
   done and a release credit is free, when it has a switch within the bank
   and the relink queue has room, or when it owes a head event.

The two searches are built alike. Each group of 32 slots gives one slot,
the first with work from the slot after the one that the group last gave,
and a round robin turns over the groups. A group with no work from there
shows none for one cycle and then starts again from its lowest slot. A
relink within the bank keeps its slot, so a search that always began at the
lowest slot let a few heads that kept switching take every start of their
group. With the rotating starts a head with work waits for each other
working slot of its group at most once before its group gives it.

A SWITCH mark for another bank takes a pool grant only when the search of
leaving heads has no head ready, so that marks arriving at every response
cannot keep a found head waiting. A held mark whose slot that search starts
is dropped from the hold register.

The searches run two cycles behind the slot flops, so the slot the engine
handled last is kept off their results until they see it. The actions in D1
and D2 are listed below.

A DONE that waited for the engine is released as it leaves the wait
register, one cycle ahead of its D1, so that it reaches the release register
at the same edge as one that found the engine free. Its index comes from
the mark, and its core and ``untagged`` flops are read at the D1 slot
register, which takes the waiting slot in every cycle without a start. Its
D1 then frees the slot and passes on to the successor as usual, without a
second release or credit.

.. table:: Engine actions

   ===================  ======================================================
   Slot state           Action
   ===================  ======================================================
   Done                 Released with the descriptor index from the link word
                        (from the mark on the fast path), slot freed, one of
                        four release credits used
   Switch, same bank    Leaves its flow, relink queued with the target from
                        the switch table, slot kept
   Switch, other bank   Leaves its flow, sent to the pool, slot freed, grant used
   Head event owed      Head event sent, ``wait_head`` cleared, one cycle only
   ===================  ======================================================

After a release or a departure, a slot with ``next_valid`` set passes on to
its successor. D2 selects the successor's ``done``, ``switch_pending`` and
``xbank`` flops through slot lines predecoded into registers in D1. A
successor that can act at once is chained, and a DONE mark arriving for it
in that cycle counts as done. Every successor is marked head in D2, so one
that is not chained waits for the search, and an ATOMIC one owes its head
event. A slot without a successor empties its flow, which clears the tag
valid flop, or empties the overflow list. An overflow member that leaves
lowers its group count and moves the list's head. A RETYPE that arrives as
its slot becomes head still gives a head event, because the event is raised
from every slot that is head with ``wait_head`` set.

Pool places for moves out are asked for by the core table (section 2.8),
and the bank counts the grants it holds.

2.12 Egress
-----------

Each bank sends releases on four credits into a release queue of four
places at the top, and gets a credit back when its entry is popped.
``oqm_egress`` takes one release a cycle from the banks in round robin and
sends its index to the descriptor store, leaving out a queue whose head
index lies in a pair held for a write (section 2.5). The data enters the
egress register in the next cycle, with an output queue of three words,
and reads are issued only while that queue and the read in flight leave a
place, so that ``eg_ready`` held low loses no word. The index returns to the
FIFO when its word transfers.

2.13 Control port
-----------------

The ``ctl_clk`` side registers ``ctl_req`` and starts an access when the
registered request is high, no access is out and both ``ctl_ack`` and the
synchronized acknowledge are low. The start is taken on the level, so a
request kept high through a control reset starts a new access after it. At
the start the write flag, address and data are captured into hold registers,
which stay stable while the access is out. The request crosses to ``clk``
through ``oqm_sync``.

The ``clk`` side performs the access once while the synchronized request is
high and its acknowledge is low, unless the ``clk`` domain is in reset or
entering it. It holds the read data and sets its acknowledge. These two
flops are not reset by ``rst``. They clear only when the synchronized
request falls, so an access acknowledged before a core reset completes with
the data read before it. The acknowledge crosses back through ``oqm_sync``,
and the ``ctl_clk`` side raises ``ctl_ack`` with the held data and lowers it
when both the request and the synchronized acknowledge are low.

Counters live in the ``clk`` domain. Core requests reach the counters two
cycles later than work-adds and egress transfers, so those wait two cycles
more, and every counter takes an event four edges after the edge at which
it happened. A read or a clear performed at edge P sees exactly the events
before edge P - 4, and a clear and an event of one cycle leave the event
counted. ``SWITCHES`` counts accepted SWITCH requests, type 3 included.
``ERR_TYPE`` counts a type 3 work-add at its transfer and a type 3 SWITCH
only when it is accepted. ``IN_FLIGHT`` counts added less released entries
and is never cleared by CONTROL.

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
which the low-bit interleave gives for ascending slots. A head event of an
ATOMIC entry takes the engine for one more cycle.

The 32 cores each hold one entry, so the rate is also bound by the loop of
one core: work-add, two or three switches with their responses, DONE and the
next work-add, which at 2.0 cycles per packet must close in 64 cycles. In
the workload run (seed 1, in the simulator) the append pipelines start 0.35
to 0.41 operations a cycle and the engines 0.36 to 0.43 slots, so that each
is busy 70% to 85% of cycles, and queueing at these two takes much of the
loop. Three features shorten the loop. The input queue issues a word in
the cycle it opens, and opens a word that arrives in an empty queue one
cycle early (section 2.3), so that its two places do not limit it to two
words in four cycles. A response competes for its port in the cycle it is
raised (section 2.6). The bank's add queue takes six paid adds (section
2.3), so that the work-add port seldom waits for the credit of one bank
whose adds queue behind its moves and relinks, which would hold every other
bank's work-adds too: in that run the port's head word waits for a credit
in 935 of 11,955 cycles. The
workload run measures 1.934 cycles and 2.1 switches per packet in
sign-off's bench check at both levels (*Sign-off runs*, section 22), which
meets 2.0 with a margin of about 3%. In the simulator, seeds 1 to 11 gave 1.916 to 1.965.

3.2 Release latency
-------------------

A DONE for an entry at the head of its flow passes the stages below, with
its core owing no response, ``eg_ready`` high, no other release waiting and
no other DONE for the same bank in that cycle. Edge 0 is the edge at which
the DONE transfers on its core port.

.. table:: Release stages

   ====  ===========================================================================
   Edge  Register loaded
   ====  ===========================================================================
   0     Core-port register at the south edge
   1     Middle band register
   2     Core table and fast path, crossbar register toward the bank
   3     Bank input register, slot lines predecoded
   4     Head flop read, link address of the marked slot into its macro
   5     Bank release register
   6     Top release queue of the bank
   7     Egress arbitration, descriptor address into the store
   8     Descriptor data into the egress register
   ====  ===========================================================================

``eg_valid`` is first high at edge 9, so the latency is nine cycles against
the limit of 12. A fast DONE always takes its bank's mark register (section
2.7), so marks queued for the bank at the crossbar add nothing, whether they
are DONEs of entries that are not head, DONE marks of tracker rows, or
SWITCH and RETYPE marks. The fast path also goes ahead of a running chain in
the engine, and a DONE that finds the engine busy in D1 (with a relink, a
move out or a head event) is released from its wait register at the same
edge as one that found it free (section 2.11). The one case that adds
cycles is listed below.

.. table:: Added latency

   ==========================================================================  ======  ========
   Case                                                                        Added   Latency
   ==========================================================================  ======  ========
   Release of another bank granted first at egress, one to three banks         1 to 3  10 to 12
   ==========================================================================  ======  ========

Egress takes the banks in round robin (section 2.12), so a release that
waits in its queue loses to at most one release of each other bank. Three
such releases give 12 cycles, the limit of the *vireo-oqm interface
specification*, section 3.9, and they come with DONEs for heads of the
three other banks at the same edge, whether or not the engines are busy. No
other stage can add a cycle under the conditions of that section. The
crossbar and the bank input make no choice, no release of the same bank can
be ahead in its queue, and a pair of the descriptor store held for a write
(section 2.5) comes too late to hold the read.

The last cases of the run ``latency`` (seed 1, in the simulator), which
``latency_corner`` repeats alone, hold each bank's DONE behind a relink in
the engine while DONEs of the three other banks follow one edge later, and
the DONE reaches egress after nine cycles in every bank. The final case
sends DONEs for heads of the four banks at one edge with every engine busy,
and the last of them reaches egress after 12 cycles. The 128 cases before
them measure nine cycles at worst. In 103 of them up to seven marks of the
kinds above are queued for the bank when the DONE arrives. A DONE that the
core table holds for an owed response, one for an entry not yet placed and
one that shares its cycle with another DONE for the bank are outside the
limit, as the interface specification, section 3.9, states.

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
   D1     SRAM clock to data, 218 x 1.1                               240
   D1     Macro choice by the slot's low bits                         87
   D1     Predecode of the next slot, register setup                  about 146
   D1     Setup uncertainty                                           27
   D1     Total, 393 ps spare                                         about 500
   D2     Select of the next slot's ``done``, ``sw`` and ``xb``       about 588
   D2     Decision and next link address                              80
   D2     SRAM setup, 50 x 1.1                                        55
   D2     Setup uncertainty                                           27
   D2     Total, 143 ps spare                                         about 750
   =====  ==========================================================  ===========

The second cycle carries about 670 ps of logic, on which 5% OCV takes about
33 ps of the spare and the bank's skew most of the rest. The chain decision
settles last, so it only chooses between two ready addresses at the link
macros. The ``done``, ``switch_pending`` and ``xbank`` flops are placed
beside the rest of their slots. A block of them over the link macros was
tried and dropped, because it stretched every slot's write decode and the
work search across the core and the route overflowed (*Retirement block*).
The routed bank meets the loop with margin (*Bank routing and views*), as
listed below. These slacks include the SRAM views, so they are estimates.

.. table:: Loop paths after routing

   ==================================================  ==================================
   Path                                                Setup slack, SS
   ==================================================  ==================================
   Link ``rd_out`` to the predecode register (D1)      248.8 ps
   Predecode register to link ``addr_in`` (D2)         64.1 ps, earlier run, same outline
   Worst path into link ``addr_in``, from the mark     77.7 ps
   ==================================================  ==================================

4 Memories
==========

The 37 macros are listed below. All are single-port, read out 218 ps after
the clock, take 50 ps of setup and of hold, and have every pin on the west
edge on M4. Data is valid only in the cycle after a read with ``ce_in``.
Power is the estimate at full rate planned for IR drop. The drop runs add it
to each macro's own power at the workload's activity (section 7.3).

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
handshake (section 2.13), the only signal path between the two clocks.

5.2 Clock tree
--------------

The tree is built in two levels. The top carries ``clk`` from the entry
over ``u_bank1`` to a hub in the middle band, and from there on
delay-matched branches to the four bank clock pins, padding the shorter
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

SRAM clock pins are balanced to the flops at both levels, each SRAM on a
buffer of its own, and skew and insertion are measured flat with the
derates of sign-off.

The bank's tree departs from the threshold rule of section 5.6. Trees of
RVT buffers reached the flops at 296 to 298 ps on average against the
window of 250 ± 15 ps (*Flow runs*, *Bank clock tree*), so the bank's tree is built of LVT buffers with an SLVT trunk
and SLVT leaf buffers (*Bank clock tree*). The measured figures of the
bank and of the top's tree are listed below. The bank's are from the routed
database with extracted parasitics, and the top's from its clock stage on
placement estimates. Both rest on the SRAMs' typical-only views.

.. table:: Measured clock arrival, slow corner

   =============================================  ==================  ==========================
   Sinks                                          Arrival             Run
   =============================================  ==================  ==========================
   Bank flops, from the bank pin                  237.9 to 261.7 ps   *Bank clock tree*
   Bank SRAMs, from the bank pin                  246.3 to 252.8 ps   *Bank clock tree*
   Bank skew with derates and CRPR                50.9 ps             *Bank clock tree*
   Bank pins, four placements                     300.1 to 301.3 ps   *Top clock tree*
   Top registers and boundary registers           535.1 to 564.0 ps   *Top clock tree*
   Top SRAMs                                      546.1 to 547.3 ps   *Top clock tree*
   Bank registers, block pin, early to late       504.2 to 596.4 ps   *Top clock tree*
   Top registers, block pin, early to late        495.3 to 607.6 ps   *Top clock tree*
   =============================================  ==================  ==========================

The top splits between the two windows the offset of the bank's own range
from 250 ps, but aims the bank pins no later than 300 ps, since routing
brought them later than the clock stage's estimate. In the present build
the bank's slow timing view gives 226.6 to 261.0 ps, so the pins aim at
300.0 ps and the top's own sinks at 543.8 ps. The eco stage steps each
pin's own driver on the routed wires towards 300 ps; the routed pins
arrive at 299.5 to 301.7 ps (*vireo-oqm integration notes*, section 2).

Flat skew and insertion are measured on the routed and extracted layouts of
both levels in the present build, the RTL of commit 07945bd with the top's
flow of commit 4b99171, which c465da8 keeps (*Flat timing*, section 12, and *Sign-off runs*, section 22). The figures are listed
below. The
shift mode gives the same clock figures. The routed arrivals at each bank's clock pin
and at the top's registers are given in the *vireo-oqm integration notes*,
section 2.

.. table:: Flat clock figures of the routed block

   ===============================  ==========  ==========  ==========  =======
   Figure                           SS          TT          FF          Limit
   ===============================  ==========  ==========  ==========  =======
   Flat insertion, late derate      603.9 ps    456.7 ps    373.5 ps    650 ps
   Flat skew, derated               93.7 ps     88.9 ps     87.0 ps     120 ps
   Skew in each bank                50.5 ps     40.4 ps     36.0 ps     60 ps
   ===============================  ==========  ==========  ==========  =======

The flat skew's ends at the slow corner are a register of the top
(490.5 ps early) and a register of ``u_bank2`` (603.9 ps late); every sink of ``clk`` shares the trunk up to
the hub, whose derates cancel. A top register farther than 150 um from the
end of its bank's branch stays on the top's tree, and each bank pin is
driven by its branch's last buffer, with the pads ahead of it.

5.3 Scan
--------

Full scan uses the kit's scan flops, which have no asynchronous reset. Each
chain lies in one clock domain and ends on no synchronizer's first stage,
and the chains run straight to the block's scan ports. The chains are listed
below, with the lengths that the placement stage stitched in the present
build, on the RTL of commit 07945bd.
The scan shift simulation traces every chain (*Equivalence, scan and reset
checks*).

.. table:: Scan chains

   ===================  =================  ======  ===========  ================
   Scan ports           Level              Chains  Clock        Length (flops)
   ===================  =================  ======  ===========  ================
   ``[5:0]``            ``u_bank0``        6       ``clk``      2,624
   ``[11:6]``           ``u_bank1``        6       ``clk``      2,624
   ``[17:12]``          ``u_bank2``        6       ``clk``      2,624
   ``[23:18]``          ``u_bank3``        6       ``clk``      2,624
   ``[30:24]``          top                7       ``clk``      1,567 to 1,569
   ``[31]``             top                1       ``ctl_clk``  83
   ===================  =================  ======  ===========  ================

Bank ``k`` takes ``scan_in`` and ``scan_out`` bits ``6k`` to ``6k + 5``. In
the RTL the scan outputs are tied low, and the flow stitches the chains. The
longest chain takes 2,624 shifts, 26.2 us at 100 MHz.

5.4 Clock gating
----------------

Clock gates sit in the slot state (one per group of 32 slots, 26 in each
bank), the switch table (one per core), the descriptor store's write
register and buffers, the FIFO buffers and the counters. ``oqm_clock_gate``
uses ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en`` and its
domain's reset ORed into the enable, so gated flops take the synchronous
reset.

5.5 Resets
----------

The minimum lengths of ``rst_n`` and ``ctl_rst_n``, and what each does
alone, are given in the *vireo-oqm interface specification*, section 5.
Each domain has its own ``oqm_reset_sync`` of three flops, whose second
stage gives ``rst_early`` and whose third gives ``rst``, both synchronous.
Ready, acknowledge and port-valid flops clear from ``rst_early``, so no
transfer completes into logic that is entering reset. Each bank registers
the top's ``rst_early`` once at its edge, so it enters and leaves reset in
the same cycle as the top's logic. The control crossing's ``clk``-side
acknowledge and read data are left out of the reset (section 2.13).

``rst`` rises at the third or fourth edge after the reset pin falls,
depending on how the first stage resolves, and stays high for three edges
after the pin rises. A pin held low over two edges therefore clears every
flop. ``rst_n`` has a minimum of 16 ``clk`` cycles, which covers this with
margin.

``ctl_rst_n`` must also clear the handshake. Its reset lowers the request
that the ``ctl_clk`` side sends, and the ``clk`` side then clears its
acknowledge, which returns through two ``ctl_clk`` flops. That round trip
takes about three ``ctl_clk`` cycles after ``ctl_rst`` rises, which itself
comes three or four edges after the pin falls. The minimum of 8 ``ctl_clk``
cycles leaves the synchronized acknowledge low before the side leaves
reset, so a request kept high starts a new access after the reset.

5.6 Threshold voltages
----------------------

RVT is the primary threshold, for flops, the top's clock tree, taps and
fill. LVT serves timing repair, pads of the top's tree and the trees behind
late clock gates. The bank's clock tree is LVT with SLVT levels, a
deviation described in section 5.2. SLVT is held under 25% of the cells at
each level. The routed bank has 4.17% SLVT cells and the routed top 9.82%
(section 7.5).

6 Floorplan
===========

6.1 Outline and placement
-------------------------

The outline is an L of 520 x 381 um with a notch of 155 x 193 um at the
northeast (x from 365, y from 188), where the packet buffer's SRAM array
sits. It was revised for the bank of 162 x 162 um from the 490 x 370 um of
the first plan, which could not hold three such banks along its south leg
(*Top floorplan, 162 um bank*). Its area is 198,120 um2 less the notch's
29,915 um2, 168,205 um2. The core keeps four rows (1.08 um) inside the die on
every side and takes 166,246 um2. The placements are listed below, with x
and y of the lower left corner in um, as ``flow/vireo_oqm/floorplan.tcl``
derives them from the bank's size and the core.

.. table:: Placements

   =====================  ===============  ===============  ==========================================
   Object                 Place            Size (um)        Orientation
   =====================  ===============  ===============  ==========================================
   ``u_bank0``            1.104, 14.85     162 x 162        R0, pins north
   ``u_bank1``            175.104, 14.85   162 x 162        R0, pins north
   ``u_bank2``            349.104, 14.85   162 x 162        R0, pins north
   ``u_bank3``            5.04, 217.89     162 x 162        MX, pins south
   FIFO macro             169.2, 240       33.25 x 84.0     MY, pins east
   Descriptor store       218.2, 213.072   98.62 x 166.6    Two pairs, each MY then R0 around an 8 um channel
   =====================  ===============  ===============  ==========================================

The lower banks stand on the M5 pitch (0.048 um) in x and on the row grid
(0.27 um) in y. Three banks and two channels of 12 um take 510 um of the
core's 517.8 um width. The store's pairs are 2 x 20.33 + 8 = 48.66 um wide.
Within a pair both macros face the channel, and the two pairs stand back to
back 1.296 um apart, because the router warns of the obstructions of
abutting macros. The store therefore spans x 218.2 to 316.82.

6.2 Top regions and channels
----------------------------

The top's regions are listed below. No top cell is placed over a bank.

.. table:: Top regions

   ==============  ===========================  ===========  ================================================
   Region          x and y (um)                 Size (um)    Contents
   ==============  ===========================  ===========  ================================================
   South strip     0 to 520, 0 to 14.85         520 x 14.85  Core-port and response registers, clock entry
   Middle band     0 to 365, 176.85 to 217.89   365 x 41.04  Crossbar, core table, add tracker, move pool,
                                                             bank boundary registers, clock hub
   West strip      0 to 5.04, by ``u_bank3``    5 wide       Work-add and control input registers
   Inner corner    167 to 365, 213 to 381       198 x 168    FIFO and store, work-add path and FIFO buffers
                                                             in the 15.75 um between them, egress and
                                                             control in the 48.18 um east of the store
   ==============  ===========================  ===========  ================================================

The band is 41.04 um high under ``u_bank3`` and 36.22 um under the store,
about 14,890 um2 west of the notch. The channels that hold no cells are
listed below. Each plain channel is at most 12 um wide.

.. table:: Plain channels

   ======================================  ===========
   Channel                                 Width (um)
   ======================================  ===========
   ``u_bank0`` to ``u_bank1``              12.0
   ``u_bank1`` to ``u_bank2``              12.0
   ``u_bank2`` to the notch                11.15
   ``u_bank2`` to the east edge            8.9
   ``u_bank3`` to the FIFO                 2.16
   Pin channel in each store pair          8.0
   Between the store's two pairs           1.3
   Pin channel in each bank macro pair     8.0
   ======================================  ===========

``u_bank3`` stands at the north edge of the core, so no strip is left above
it. The middle of ``u_bank2``'s pin range (x 404 to 456) lies under the
strip below the notch. That strip holds no cells, and its port wires run
west through it and over ``u_bank2`` on M6 and M7 to the east end of the
band, where its boundary registers are placed.

6.3 Bank floorplan
------------------

The bank is 162 x 162 um, and its core 159.84 x 159.84 um (*Bank outline*).
The eight macros form one row along the core's south edge, in pairs whose
pins face an 8 um channel. From west to east the pairs are tag ways 0 and 1,
tag ways 2 and 3, link macros 0 and 1 and link macros 2 and 3, and in each
pair the west macro is MY and the east one R0. The row is
4 x 16.72 + 4 x 8.36 + 4 x 8 = 132.3 um wide, which leaves three gaps of
9.17 um between the pairs. No cell stands between the macros, neither in
the pin channels nor in the gaps, because cells there could reach the logic
above only over the macros, where M2 to M4 are closed. The row is 42 um
high. The bank's 352 signal pins lie at the middle of its north edge
(x 54.8 to 107.2 um), so in every placement they face the middle band.

6.4 Pins
--------

The block's pin edges are listed below. Exact places and layers are in the
block's LEF.

.. table:: Pin edges

   ==================================================  ==========================================================
   Ports                                               Place
   ==================================================  ==========================================================
   ``clk``, ``rst_n``                                  Middle of the south edge (x 260 and 261)
   ``ccN_*``, 53 pins a cluster                        South edge, eight groups of 24 um in cluster order,
                                                       centred every 65 um
   ``wa_*``                                            West edge of the short leg, y 250 to 379
   ``ctl_*``, ``ctl_clk``, ``ctl_rst_n``               West edge of the short leg, y 191 to 245
   ``eg_*``                                            West edge of the notch (x 365), beside the egress registers
   ``scan_*`` bits 5:0 (``u_bank0``)                   West edge of the long leg, y 140.85 to 175.85
   ``scan_*`` bits 11:6 (``u_bank1``)                  South edge under the bank, x 187 to 203, between the
                                                       groups of clusters 2 and 3
   ``scan_*`` bits 17:12 (``u_bank2``)                 East edge below the notch, y 140.85 to 187
   Other ``scan_*``, ``scan_en``                       West edge of the long leg, y 15 to 136.85
   ==================================================  ==========================================================

The chains of a lower bank end on the edge nearest the bank's pins, which lie
at the middle of its north edge. On the west edge, ``u_bank2``'s chains would
cost a wire of up to 460 um inside the 40% of the period that the scan ports
get in the functional mode.

6.5 Routing layers and power grid
---------------------------------

Banks route signals on M1 to M5, and their grid ends on M5. The top routes
on M1 to M7 and crosses the banks on M6 and M7. The grid is made of M1 and
M2 rails, M5 straps (which also cross the SRAMs' M4 pins), M6 and M7
straps, and an M8 and M9 mesh that carries power alone. The top's straps
are listed below, as width and pitch for each net. The strong clock buffers
at the clock hub and the clock gates are placed with 12 sites of space on
each side, since packed together they drew their current from a few rail
segments.

.. table:: Top power straps

   =========  ==========  ==========
   Layer      Width       Pitch
   =========  ==========  ==========
   M5         0.12 um     5.4 um
   M6         0.288 um    5.4 um
   M7         0.544 um    10.8 um
   M8, M9     2.0 um      6.0 um
   =========  ==========  ==========

The chip's supply bumps lie over the block at a pitch of 60 um for each
rail, with VSS offset by 30 um in x and y. Each bump is modelled as feed
points on the M9 straps under a 16 um square. With VDD at
(30 + 60i, 30 + 60j) and VSS at (60 + 60i, 60 + 60j), 45 VDD and 42 VSS
bumps fall on the outline. Three VSS squares at x 360 cross the notch's
west edge, and only their part over the block is fed.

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
0.4 x 892.8 = 357.1 ps, on inputs and outputs alike. The budgets count from
the mean clock arrival at the bank's registers, as the block's do, and the
minimum delays are 0. An input that changes at that mean arrival needs hold
repair inside the bank, so the bank's timing models ask for it (135 ps of
hold on ``add_valid`` at the slow corner, *Bank routing and views*). Every
path across a bank boundary is also timed flat with extracted parasitics.
The bank's ports are listed below.

.. table:: Bank ports

   ==============  ====  ====  ==================================================================
   Group           Dir   Bits  Ports
   ==============  ====  ====  ==================================================================
   Clock, reset    in    2     ``clk``, ``rst_n`` (synchronous, the top's early reset stage)
   Scan            in    7     ``scan_en``, ``scan_in[5:0]``
   Scan            out   6     ``scan_out[5:0]``
   Work-add        in    60    ``add_valid``, ``add_tag[31:0]``, ``add_set[7:0]``, ``add_type[1:0]``,
                               ``add_core[4:0]``, ``add_desc[11:0]``
   Add credit      out   1     ``add_credit``, an add started or was paid (section 2.3)
   Marks           in    75    ``mark_valid``, ``mark_op[1:0]``, ``mark_slot[9:0]``, ``mark_desc[11:0]``,
                               ``mark_core[4:0]``, ``mark_tag[31:0]``, ``mark_set[7:0]``,
                               ``mark_type[1:0]``, ``mark_bank[1:0]``, ``mark_xbank``
   Move out        out   62    ``mo_valid``, ``mo_tag[31:0]``, ``mo_set[7:0]``,
                               ``mo_type[1:0]``, ``mo_bank[1:0]``, ``mo_core[4:0]``, ``mo_desc[11:0]``
   Move out        in    1     ``mo_gnt``
   Move in         in    62    ``mi_req``, ``mi_return``, ``mi_valid``, ``mi_tag[31:0]``, ``mi_set[7:0]``,
                               ``mi_type[1:0]``, ``mi_core[4:0]``, ``mi_desc[11:0]``
   Move in         out   2     ``mi_gnt``, one slot reserved, and ``mi_recall``
   Release         out   29    ``rel_valid``, ``rel_desc[11:0]``, ``rel_slot[9:0]``, ``rel_core[4:0]``,
                               ``rel_ordered``
   Release         in    1     ``rel_credit``, one release place freed at the top
   Events          out   23    ``evt_commit_valid``, ``evt_commit_core[4:0]``, ``evt_commit_slot[9:0]``,
                               ``evt_commit_move``, ``evt_head_valid``, ``evt_head_core[4:0]``
   Status          out   22    ``stat_free[10:0]``, ``stat_ovf[10:0]``
   ==============  ====  ====  ==================================================================

The bank has 208 inputs and 145 outputs, every one registered at the bank's
edge. ``mark_op`` codes DONE as 1, SWITCH as 2 and RETYPE as 3. The top
decides whether a switch leaves the bank and says so on ``mark_xbank``, so the
bank needs no number of its own. ``mo_gnt``, ``mi_gnt`` and ``mi_return``
are one-cycle pulses, each counted on the other side (section 2.8).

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
millivolts are for reference. Sign-off's drop check and ``make ir-layers``
both load each SRAM with its view's power at the workload's activity plus
its full-rate power of section 4, which the sign-off limits give as
``macro_mw``. Both feed the top's grid with each bank's 51.0 mW from the
bank's whole run, and ``make ir-layers`` loads the top's cells with the
per-instance power of the top's whole run. The drops computed so far are
listed below. The top's figures rest on the grid of commit 2707316's flow,
which later builds keep.

.. table:: Static drop computed

   =====================================  =======  =======  =====  ===============================
   Level and computation                  VDD      VSS      Share  Run
   =====================================  =======  =======  =====  ===============================
   Bank, sign-off's drop check            0.267%   0.296%   1.0%   *Sign-off runs*, section 22
   Top, stand-in, ``make ir-layers``      0.99%    1.15%    1.5%   *Sign-off runs*, section 22
   Sum of the bank and the stand-in       1.26%    1.45%    2.5%
   Top, sign-off's drop check             2.97%    2.73%    1.5%   *Sign-off runs*, sections 18 to 22
   Top's own cells, sign-off's check      0.83%             1.5%   *Sign-off runs*, section 8
   =====================================  =======  =======  =====  ===============================

The bank's figures are 2.20 mV and 2.38 mV, both at a leaf buffer of its
clock tree (``clkbuf_leaf_107_clk``). Sign-off's check of the top feeds each bank's current into the
top's grid at one row, the midpoints of the bank's M5 supply pins, and
reads its worst drop at ``u_bank3``'s row (20.8 mV and 19.1 mV). That miss
stays open as a fault of the tool. ``make ir-layers``, which lets the
solver spread each bank's power over the bank's pins, stands in for it and
runs in CI, failing above 1.5%.

7.4 Area and utilization
------------------------

Utilization is the area of cells, taps and macros over the core. The bank's
size follows from the sizing rule, which sets ``ENTRIES_PER_BANK`` within
its range nearest 70,000 cells a bank, and from the bank's limit of 64%
utilization after placement. ``ENTRIES_PER_BANK`` is 800, a whole number of
groups of 32 slots: the bank's netlist has 75,670 cells and 15,744
registers, of which 10,400 are slot flops (13 for each of 800 slots), 1,024
tag valid flops, 1,408 the switch table and 352 the group counts, and the
rest sit in the ports, queues and pipelines. The placed bank fills 63.5% of
its core; at 832 entries it would fill 65.5%, and at 1024 about 72%, which
would need a larger bank and outline. The outline's area after routing is
listed below (*Sign-off runs*, section 22, and *Flow runs*).

.. table:: Bank area at 800 entries

   ====================================================  ==========
   Item                                                  Area (um2)
   ====================================================  ==========
   Outline, 162 x 162                                    26,244
   Core, 159.84 x 159.84                                 25,549
   Macros, 4 x 702.2 + 4 x 351.1                         4,213
   Cells and taps after routing                          12,365
   Total                                                 16,578
   Utilization after routing                             64.9%
   ====================================================  ==========

The cell area grows 12.6% at the floorplan (scan flops and taps), 3.5% at
placement, 2.4% at the clock tree and 1.5% at repair on global routes
(*Bank outline*).

Of the block's 168,205 um2, the banks take 104,976 um2 and the top's macros
16,341 um2, which leaves the top 46,888 um2.

The measured synthesis of both levels, on the RTL of commit 07945bd, is
listed below against the first estimates, with the routed layouts of the
present build. Cells and registers are those of the
synthesized netlist without its SRAMs and banks, as sign-off counts them.
Area is the standard-cell area with taps after routing, and utilization
counts it with the macros, and for the top with the banks, over the core.
The top's core is the L of 166,246 um2. The flow's report and sign-off
count the 196,150 um2 rectangle around the notch instead, which gives 67.5%
for the top.

.. table:: Size of both levels

   ==========================  ==============  ==============  ======================================================
   Figure                      ``oqm_bank``    ``vireo_oqm``   Run
   ==========================  ==============  ==============  ======================================================
   First estimate, cells       70,000          34,000          Estimate before synthesis
   Synthesized cells           75,670          59,326          *Sign-off runs*, section 22, and *Top cells by unit*
   Synthesized registers       15,744          11,056          Synthesis reports, and *Top cells by unit*
   Cells after routing         84,785          79,588          *Flow runs*, the last row of each level
   Cells and taps (um2)        12,365          11,069          *Flow runs*, the last row of each level
   Utilization                 64.9%           79.6%           *Flow runs*, the last row of each level
   ==========================  ==============  ==============  ======================================================

The top's own logic came out at 1.7 times its first estimate. The cells of
its synthesized netlist are listed below by unit (*Top cells by unit*,
section 7). Synthesis keeps the unit's name only on flops, clock gates and
macros, so every other gate is counted in the unit whose flops its output
reaches first. Clock gates are counted with the other cells.

.. table:: Top cells by unit, synthesized netlist

   ======================  =======  =======  =======  ======
   Unit                    Cells    Flops    Other    Share
   ======================  =======  =======  =======  ======
   ``oqm_core_table``      19,731   4,320    15,411   33.3%
   ``oqm_xbar``            12,241   1,220    11,021   20.6%
   ``oqm_move_pool``       9,627    1,438    8,189    16.2%
   ``oqm_add_tracker``     6,206    785      5,421    10.5%
   ``oqm_egress``          2,458    631      1,827    4.1%
   ``oqm_ctl``             2,131    523      1,608    3.6%
   ``oqm_wa_in``           1,978    587      1,391    3.3%
   ``oqm_desc_store``      1,871    456      1,415    3.2%
   ``oqm_cc_in``           1,661    640      1,021    2.8%
   ``oqm_free_fifo``       1,413    450      963      2.4%
   Reset synchronizers     9        6        3        0.0%
   Total                   59,326   11,056   48,270   100%
   ======================  =======  =======  =======  ======

The core table, crossbar, move pool and add tracker take 81% of the top.
The core table holds 135 flops for each of the 32 cores, with the request
rules, both outboxes and the response logic of each. The crossbar selects,
for each of the four banks, among 32 DONE outboxes, twelve tracker rows and
32 SWITCH outboxes, and holds a skid register of 75 flops for each bank. The
add tracker was not in the first plan. How the gates between two units are
shared out is a choice of the count: given to the unit that drives them,
the crossbar falls to 4,652 cells, the core table rises to 21,717 and the
core-port registers to 4,240, and the four units take 75%.

7.5 Hold and threshold budgets
------------------------------

Hold buffers stay under 7% of the cell area at each level, about 850 um2 in
a bank. The SRAM inputs need about 55 ps of hold (50 ps and 10%), about
five buffers each. A bank's 464 SRAM inputs then take about
464 x 5 x 0.058 = 135 um2, and the top's 474 about 138 um2. SLVT is held
under 25% of cells (section 5.6). The measured figures of the routed
layouts are listed below, as ``make measure-NAME`` read them on the present
build. Areas are those of the cells without taps.

.. table:: Hold buffers and SLVT share, routed layouts

   ==============  ============  ====================  ========  ===========  ========
   Level           Hold buffers  Area (um2)            Share     SLVT cells   Share
   ==============  ============  ====================  ========  ===========  ========
   ``oqm_bank``    1,971         157.3 of 12,313.3     1.28%     3,510        4.17%
   ``vireo_oqm``   5,221         429.3 of 10,877.3     3.95%     7,666        9.82%
   Limit                                               under 7%               25%
   ==============  ============  ====================  ========  ===========  ========

The top's first routes in this outline held 8.93% and 4.53% of hold
buffers, before and after the scan chains were stitched by clock leaf
(*Flow runs*).

8 Verification
==============

8.1 Reference model and testbench
---------------------------------

A reference model written from this specification and the interface
specification comes before the RTL. It holds every flow's order, each
entry's descriptor and the responses owed, and checks the order rules of
the interface specification, section 3.7, at every egress word and
response, accepting any allowed choice where the order is free. The
self-checking testbench of the block is written by someone other than the
RTL's author. It checks per-flow release order, descriptor integrity, that
every entry is released exactly once, the error counters and the latency
limit. Its runs are listed below. Sign-off of the top runs the first
twelve, the most that sign-off takes. Sign-off of the bank runs
``workload``, ``latency``, ``bankfull``, ``overflow``, ``sweep``,
``fullset``, ``move_queue`` and ``reset_flows``. The run ``entries`` is run
by ``make entries-sim``, and ``latency_corner`` repeats the last cases of
``latency`` alone (``make latency-corner``).

.. table:: Testbench runs

   ==================  ============================================================
   Run                 Covers
   ==================  ============================================================
   ``workload``        Saturating load from 32 cores, two or three switches per
                       packet, index reuse, rate figures and power activity
   ``latency``         DONE at the head to egress, 128 cases, 103 of them behind
                       marks queued for the bank, then the cases of
                       ``latency_corner``
   ``ordering``        Same-tag retypes with later entries waiting, slot reuse,
                       back-to-back adds and moves to one new tag, adds and moves
                       racing a flow's last release, DONE and SWITCH at every
                       offset around the predecessor's release, switches to and
                       from UNTAGGED, four responses of one cluster together
   ``registers``       Every register, every protocol error with exact counters,
                       held DONEs, CONTROL clears at rest and under traffic
   ``overflow``        Full sets, group counts, order in the list, rate after the
                       set drains
   ``bankfull``        One bank full, pool full, waiting work-adds, freed slots to
                       the oldest move, then all banks full with cross-bank switches
   ``backpressure``    Egress held low and throttled under traffic
   ``random``          Flow sharing, held DONEs, type 3 words, counters cleared
                       under traffic
   ``reset_core``      ``rst_n`` alone in mid-traffic, transfers in the first cycle
                       after, a reset at each cycle around a DONE, a release and a
                       work-add
   ``reset_ctl``       ``ctl_rst_n`` alone at each cycle of a control transfer
   ``reset_min``       Both resets at minimum length, alone and overlapping,
                       ``rst_n`` at each offset into a control transfer
   ``sweep``           Every slot of every bank as a lone head and as a done member
                       of one long flow, every set's four ways, an overflow pair in
                       a set of every group, every core moving out of every bank
   ``fullset``         Rate with one set held full and a member in its overflow
                       list, against the same cores' rate without it (within 3%)
   ``move_queue``      Two moves waiting in a bank while a work-add's claim hides
                       its last free slots from the search, swept over the arrival
   ``reset_flows``     ``rst_n`` at rest just after a flow opened and after an
                       overflow join, then the same tag added again
   ``entries``         ``BANK_FREE`` at ``CONFIG``'s size, one bank filled to its
                       last slot and a work-add waiting, at 384, 800 and 1,024
   ``latency_corner``  In each bank, a head's DONE that meets a busy engine with
                       DONEs of the three other banks one edge later, then DONEs
                       of four busy banks at one edge (section 3.2)
   ==================  ============================================================

The workload run with ``+unique_tags`` gives every packet a flow of its
own, the case of one entry per flow, but it is not among the runs that
sign-off takes. Units are also tested alone. The bank's testbench
(tests/bank) runs ``directed``, ``random``, ``overflow``, ``throttle``,
``full``, ``relink_race``, ``credits``, ``grants``, ``busy_writes``,
``preempt``, ``moves`` and ``reset`` on one bank against its own model. The
smoke tests of the top (tests/top_smoke) cover the descriptor store, the add
tracker and the move pool alone, and the whole block in directed cases.

8.2 Protocol models
-------------------

The ordering protocol is checked in two Murphi models, run with Rumur by
``make model`` outside CI. Each run compiles the generated checker with
``-O2 -mcx16``, runs it on four threads and must end within five minutes.
``make model`` fails on any error, unhit cover, crash, time-out or missing
checker. ``make model-faults`` runs each model with one rule broken on
purpose and fails unless the checker stops with the expected error. The
faults are listed below.

.. table:: Faults that each model must catch

   ============================  ==============================================  ===========================================
   Fault                         Rule broken                                     Checker stops with
   ============================  ==============================================  ===========================================
   ``FAULT_EARLY_FREE``          A bank moves an entry out without a grant       move grants counted on both sides
   ``FAULT_NO_EXCHANGE``         The pool never grants an exchange               work in flight and no step to take it on
   ``FAULT_RESERVE_BY_ENTRY``    An exchange reserves its slot for a named       joined out of order
                                 entry, not for the bank
   ``FAULT_NO_FORWARD``          The engine ignores a link written behind the    front of a list is its head
                                 slot in hand
   ``FAULT_VALID_TAIL``          The append judges the old tail by its valid     front of a list is its head
                                 flop
   ============================  ==============================================  ===========================================

8.2.1 Message model
~~~~~~~~~~~~~~~~~~~

``model/oqm_messages.m`` holds the core table, two banks of two slots, three
tags (two in bank 0, one in bank 1), four descriptor indices, two cores and
a move pool of one shared place, or two in the exchange scope, and one
exchange place per bank. Every
signal across the boundary is a counted pulse or a queue that its receiver
takes in a step of its own, so any delay is allowed. A message that its
receiver's state does not expect stops the run. The pool and bank rules
are those of section 2.8. The checks are listed below.

.. table:: Checks of the message model

   ===============================  ==============================================
   Check                            Holds when
   ===============================  ==============================================
   Ownership                        Every index in flight sits in exactly one
                                    slot, queue, wire or pool store, and every
                                    core and DONE names the slot of its entry
   Data                             The egress word matches the DONE, and every
                                    mark names the descriptor its slot holds
   Order                            Every join and leave follows rules 1 to 4 of
                                    the interface specification, section 3.7,
                                    and a flow has one head
   Books                            Grants and slot credits agree on both sides,
                                    and the pool's stores equal its shared and
                                    exchange counts
   Deadlock                         Every state with an entry in flight has a
                                    step that takes it on
   ===============================  ==============================================

The modeller decided the following. A DONE frees its core at once and
leaves from its tracker row once the entry is placed. The model runs in three
scopes: ORDERED entries that fill both banks and the pool, every type,
retype and UNTAGGED switch with two entries, and an exchange scope with two
shared places, three cores and four ORDERED entries, in which two entries
of one flow wait in the pool for a full bank. The exchange scope leaves out
DONEs held through a pending switch and DONEs of entries not yet placed. The bank keeps one slot of two
for moves, because with two of two it never takes a work-add, which at
800 slots costs two slots and no more. The credit rule is a constant, with
standing credits (section 2.8, rule 1) and credits sent only while the
bank sees ``mi_req``, with unneeded credits returned.

The results are listed below.

.. table:: Message model results

   ================================  =========  ========  =======
   Run                               States     Time      Result
   ================================  =========  ========  =======
   Standing credits, ORDERED scope   5,811,482  120 s     pass
   Standing credits, types scope     3,883,840  90 s      pass
   Asked credits, ORDERED scope      6,268,669  133 s     pass
   Asked credits, types scope        1,372,845  29 s      pass
   Standing credits, exchange scope  7,439,689  247 s     pass
   Asked credits, exchange scope     5,449,071  178 s     pass
   ================================  =========  ========  =======

The asked runs let the bank see ``mi_req`` at once. With any lag allowed
they ran past five minutes, so a slot freed while ``mi_req`` is still low is
not checked for that rule. The model leaves out a second slot credit per
bank, three shared places, the third bank that the exchange case of rule 5 needs, the
crossbar's DONE priority, the pool's round robin and the response port's
timing. Deadlock is checked as a state without an enabled step. A cycle of
steps that makes no progress is not excluded.

8.2.2 Bank pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~

``model/oqm_bank_pipe.m`` runs one bank cycle by cycle with three slots,
one set of one way, two tags and three descriptor indices. It holds the
slot flops, the link and tag tables, the tag write register and its
forward, the overflow list, the in-order append pipeline with its stall on
a held link write, the allocator's registered search and claim mask, and
the engine's fast path, late register, chain, registered searches and two
data stages with the forwards of a link written behind the slot in hand.
It checks single ownership of every slot, that the engine takes only a
head with work and reads its own entry's word, that a list is linked in
join order with its front as head whenever the bank is quiet, that a tag
is in one list only, the overflow count, and every departure against the
join order.

The modeller decided to take release credits and move grants as always
there, to leave moves in, moves out, UNTAGGED entries and ATOMIC head
events to the message model, and to give each slot a link macro of its
own. The run explored 5,603,179 states in 127 s and found no error. A
second way, a third tag and switches to another bank took it past five
minutes. A bank that never becomes quiet is not caught, since the
liveness checks took too long.

8.2.3 Findings and testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models found no error in the RTL's protocol as it stands. They found
the two cases below, which depend on rules that a change of the credit
rule could break. Each is a testbench case.

.. table:: Cases from the models

   ===========================  ==================================================  ==============================================
   Case                         Stimulus                                            Expected outcome
   ===========================  ==================================================  ==============================================
   Reserved slots of an idle    Work-adds to tags of bank 0 only, no DONE, no       With standing credits ``BANK_FREE0`` stops at 2
   bank                         SWITCH, until ``wa_ready`` stays low; then one      and the next work-add waits until a release;
                                DONE for the head                                   with asked credits it stops at 0. After the
                                                                                    DONE the waiting work-add is accepted
   Exchange against a waiting   Banks 0 and 1 full, the pool's shared places        The move into bank 1 commits before the
   work-add                     full, one of them with an entry for bank 1; a       work-add; the work-add is placed after the next
                                work-add for bank 1 waiting in its add queue;       release of bank 1; every entry is released and
                                then a SWITCH of bank 1's head to a tag of bank 0   ``POOL`` returns to 0
   ===========================  ==================================================  ==============================================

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
