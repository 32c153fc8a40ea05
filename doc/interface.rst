.. ===========================================================================
.. interface.rst  vireo-oqm ports, registers and behaviour
.. ===========================================================================

=====================================
vireo-oqm interface specification
=====================================

vireo-oqm keeps the packets of each flow in order between the dispatcher and
the packet buffer of a 32-core network processor. The dispatcher adds a packet
when it assigns it to a core. The core later reports the packet done or
switches it to another flow, and the block releases done packets to the
egress port in flow order. This document gives everything that is visible at
the block's ports and registers. It is the reference for the testbench and for
the reference model.

1 Ports
=======

All ports are listed below. Every output is driven by a flip-flop, and no input
reaches an output without passing a flip-flop. A transfer on a valid/ready
interface takes place at a rising edge of its clock at which both valid and
ready are high. The sender holds valid and data stable until the transfer.

.. table:: Port list

   ========================  =====  =========  ======================================
   Port                      Dir    Clock      Function
   ========================  =====  =========  ======================================
   ``clk``                   in                Core clock, 1.12 GHz
   ``rst_n``                 in                Core reset, asynchronous, active low
   ``ctl_clk``               in                Control port clock, 250 MHz
   ``ctl_rst_n``             in                Control reset, asynchronous, active low
   ``wa_valid``              in     clk        Work-add valid
   ``wa_ready``              out    clk        Work-add ready
   ``wa_data[127:0]``        in     clk        Work-add word (section 2.1)
   ``ccN_valid``             in     clk        Core-cluster N request valid (N = 0 to 7)
   ``ccN_ready``             out    clk        Core-cluster N request ready
   ``ccN_data[47:0]``        in     clk        Core request word (section 2.2)
   ``ccN_rsp_valid``         out    clk        Response to one core of cluster N, one cycle
   ``ccN_rsp_core[1:0]``     out    clk        Core within the cluster that the response is for
   ``eg_valid``              out    clk        Egress valid
   ``eg_ready``              in     clk        Egress ready
   ``eg_data[95:0]``         out    clk        Egress word (section 2.3)
   ``ctl_req``               in     ctl_clk    Control request, four-phase
   ``ctl_we``                in     ctl_clk    Write when high, read when low
   ``ctl_addr[11:0]``        in     ctl_clk    Byte address, bits 1:0 ignored
   ``ctl_wdata[31:0]``       in     ctl_clk    Write data
   ``ctl_ack``               out    ctl_clk    Control acknowledge, four-phase
   ``ctl_rdata[31:0]``       out    ctl_clk    Read data, valid while ``ctl_ack`` is high
   ``scan_en``               in                Scan shift enable, low in functional mode
   ``scan_in[31:0]``         in                Scan chain inputs
   ``scan_out[31:0]``        out               Scan chain outputs
   ========================  =====  =========  ======================================

Either clock may run slower than its rated frequency, and ``ctl_clk`` may
stop while no access is out. The scan ports have no function in functional
mode. ``scan_en`` must be held low in functional mode, and ``scan_in`` may
take any value.

2 Words
=======

2.1 Work-add word
-----------------

The fields of ``wa_data`` are listed below.

.. table:: Work-add word

   =========  =========  =============================================
   Bits       Field      Meaning
   =========  =========  =============================================
   77:0       desc       Packet descriptor, returned unchanged at egress
   109:78     tag        Flow tag
   111:110    type       0 ORDERED, 1 ATOMIC, 2 UNTAGGED, 3 protocol error
   116:112    core       Core that receives the packet, 0 to 31
   127:117    reserved   Ignored
   =========  =========  =============================================

2.2 Core request word
---------------------

A core cluster has four cores. Core number is cluster times four plus the core
within the cluster. The fields of ``ccN_data`` are listed below.

.. table:: Core request word

   =========  =========  =============================================
   Bits       Field      Meaning
   =========  =========  =============================================
   1:0        op         1 DONE, 2 SWITCH, 0 and 3 protocol error
   3:2        core       Core within the cluster
   5:4        type       SWITCH only: new type, coded as in the work-add
   37:6       tag        SWITCH only: new tag
   47:38      reserved   Ignored
   =========  =========  =============================================

2.3 Egress word
---------------

The fields of ``eg_data`` are listed below.

.. table:: Egress word

   =========  =========  =============================================
   Bits       Field      Meaning
   =========  =========  =============================================
   77:0       desc       Descriptor as given at the work-add
   89:78      index      Descriptor index, 0 to 4095
   94:90      core       Core that held the entry when it sent DONE
   95         ordered    1 if the entry was ORDERED or ATOMIC, 0 if UNTAGGED
   =========  =========  =============================================

2.4 Tag hash
------------

The tag selects a bank and a set, and a work-add of any type goes to its
tag's bank. The hash is given so that a testbench can place flows in chosen
banks and sets.

.. code-block:: text

   h[9:0] = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'b0, tag[31:30]}
   bank   = h[1:0]
   set    = h[9:2]
   group  = set[7:3]

3 Operation
===========

3.1 Entries and flows
---------------------

An entry is one packet in flight. It holds a descriptor index, taken at the
work-add and returned at egress, and it has a current tag and type. A flow is
the ordered list of the entries of one tag with type ORDERED or ATOMIC. An
UNTAGGED entry is in no flow. Type 3 is counted as a protocol error and then
handled exactly as UNTAGGED, and the egress ``ordered`` bit is 0 for it.

Each of the 32 cores holds at most one entry. A core holds an entry from the
work-add that names it until its DONE has been applied (section 3.4). A core
is free once it holds no entry and owes no response. A response is owed until
it has appeared on ``ccN_rsp_valid``.

3.2 Work-add
------------

A work-add should name a free core. A core that sent its DONE at an earlier
edge than the work-add's transfer, and that has received every response it
was owed, is free for that work-add. The entry then belongs to the core from
the work-add's transfer, and a request that the core sends at any later edge
applies to it, even while the word still waits in the input queue. A
response at the work-add's own edge counts as not yet received, so the word
waits as one that names a busy core.

``wa_ready`` is registered. The block accepts up to two words into an input
queue, which it processes in order. The word at the head of the queue waits
while any of the following holds:

* the named core was not free at the transfer and is still not free;
* the target bank has no free slot;
* no descriptor index is free;
* the descriptor store cannot take the write in this cycle;
* the core clock domain is in reset.

``wa_ready`` is low while the queue is full and while the core clock domain
is in reset. A work-add that names a busy core is not an error. It waits, and
with it every later work-add, until the core becomes free. Requests from that
core in the meantime apply to its older entry. A waiting word at the head of
the queue takes the core at an edge that no port shows, no later than the
third edge after the older entry's DONE is applied (section 3.3). A request
of the core before that edge counts in ``ERR_IDLE``, one at that edge or
later applies to the new entry, and an ATOMIC word owes its response from
that edge.

After a work-add is taken from the queue, the descriptor is stored under its
index and the entry is appended to the tail of its flow. An ATOMIC entry owes
its core a response, sent when the entry is the head of its flow (section
3.6).

3.3 Core requests
-----------------

``ccN_ready`` is high at every cycle except while the core clock domain is in
reset, so a core port accepts one request a cycle. No request is ever refused
for lack of a block resource. Requests are checked in the order below, and
the first rule that applies decides.

.. table:: Core request handling

   ==================================================  ==================================================
   Condition                                           Outcome
   ==================================================  ==================================================
   op is 0 or 3                                        Dropped, ``ERR_OPCODE`` counts
   Core holds no entry, or its DONE is already held    Dropped, ``ERR_IDLE`` counts (no other counter)
   DONE while the core owes a response                 Held, applied when the response is sent
   DONE                                                Applied (section 3.4)
   SWITCH while the core owes a response               Dropped, ``ERR_SWITCH`` counts (no other counter)
   SWITCH with type 3                                  ``ERR_TYPE`` counts, then handled as UNTAGGED below
   SWITCH to the current tag, ORDERED to ATOMIC        Retype in place, response when head
   SWITCH to the current tag, ATOMIC to ORDERED        Retype in place, response at once
   SWITCH to the current tag, same type (tagged)       Accepted, no change, response at once
   Any other SWITCH                                    Move (section 3.5), response when complete
   ==================================================  ==================================================

A core owes a response from an accepted ATOMIC work-add, and from an
accepted SWITCH, until the response has appeared on ``ccN_rsp_valid``. A
request at the same clock edge as its core's response is taken as arriving
after the response, so it no longer finds the response owed. A same-tag
SWITCH answered at once may therefore be answered before a request sent a
few cycles after it; a core must not count on any latency. An
accepted SWITCH counts in ``SWITCHES``, type 3 included. The same-tag
rows apply only when both the old and new types are ORDERED or ATOMIC. A
SWITCH between UNTAGGED and a tagged type, or between two UNTAGGED values,
is a move even when the tag is unchanged.

3.4 DONE and release
--------------------

An applied DONE marks the entry done and frees the core. A freed core may be
named by a work-add that transfers at any later edge. A done entry is
released to egress when it is the head of its flow, or at once if it is
UNTAGGED. After a release the next entry of the flow becomes head. The
descriptor index is free again once the egress word has been sent.

3.5 Moves
---------

An entry with a SWITCH applied leaves its flow when it is the head, and is
appended to the tail of the new tag's flow. A SWITCH on an UNTAGGED entry
takes effect at once, because such an entry is always treated as a head. A
SWITCH to UNTAGGED makes the entry leave its flow at the head and stay in its
bank outside any flow. An ORDERED or UNTAGGED switch completes when the entry
has been appended, and an ATOMIC switch when the entry is the head of its new
flow. The response to the core is sent at completion.

3.6 Responses
-------------

A response on ``ccN_rsp_valid`` names one core of the cluster and means that
the response that core was owed has been sent. It is never refused. Each
cluster keeps one pending bit for each of its cores and sends one response a
cycle, taking pending cores in round-robin order. Responses of all four cores
of one cluster that complete in one cycle are therefore sent in four
consecutive cycles, each exactly once.

3.7 Order
---------

The block guarantees the order rules below. Where none applies the order is
free, and the block may choose either.

1. Entries of one flow leave it, by release or by a move, in the order in
   which they joined it.
2. Two work-adds of one tag join its flow in the order they were accepted.
3. An entry whose switch completed before a work-add was accepted joins the
   flow before that work-add.
4. Entries that leave one flow for the same new tag join it in the order in
   which they left.
5. An entry that is not the head of its flow is never reported head, and is
   never released.

The order between a work-add and a move into the same flow, or between moves
from different flows into the same flow, is otherwise free. Order between
different flows is free.

3.8 Shortages
-------------

Shortages never stop a core port. They are resolved as listed below.

.. table:: Shortages

   ================================  ==============================================================
   Shortage                          Outcome
   ================================  ==============================================================
   All four ways of a set taken      New flow joins the bank's overflow list; rate only
   Overflow members in the group     Every new tag of that group of eight sets joins the list too
   Bank full                         Up to two work-adds wait inside the bank; a further one waits at the head of the input queue
   Target bank full on a move        The entry waits in the move pool; the core's DONE is held
   Move pool full                    The moving entry stays the head of its old flow
   No free descriptor index          Work-adds wait
   Egress not ready                  Releases wait; core ports still accept requests
   ================================  ==============================================================

The overflow list keeps the order of each tag, and a tag never has entries
both in a way and in the overflow list. The list behaves as one flow. An
entry in it is head only at the head of the list, so its ATOMIC response, its
release and the latency limit of section 3.9 wait for the members ahead of it,
whatever their tags. Order between different tags in the list is free.

A moving entry waits in the pool for a free slot in its target bank. Moves
take a freed slot before work-adds. Slots are given to the entry that
entered the move pool first for that bank. An entry that stays the head of
its old flow while the pool is full is not yet waiting. When the pool and
its target banks are full, a bank that sends an entry out receives a waiting
entry in exchange, so that a cycle of full banks always makes progress.

3.9 Latency and rate
--------------------

A DONE that is applied at once (its core owes no response) for an entry that
is head reaches egress within 12 cycles, provided ``eg_ready`` is high, no
other release is waiting in the block, and no other DONE for the same bank
transfers in the same cycle. The latency is counted from the rising edge at
which the DONE transfers on ``ccN`` to the first rising edge at which
``eg_valid`` is high with that entry. With flows hashed evenly and two
switches per packet, the block sustains one packet every two cycles. The
rate holds for 32 cores that each offer every request at the second
edge after the response it waits for, or at the third after its work-add
when it waits for none, and a dispatcher that offers a work-add at every
edge to a free core chosen at random, with ``eg_ready`` high and tags drawn
from 1,024 random values.

4 Control port and registers
============================

4.1 Handshake
-------------

The control port runs on ``ctl_clk`` with a four-phase handshake. The
requester raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``
stable, and holds them until ``ctl_ack`` rises. ``ctl_rdata`` is valid while
``ctl_ack`` is high. The requester then lowers ``ctl_req``, and must wait for
``ctl_ack`` to fall before the next request. Each request performs exactly
one access, in the ``clk`` domain. Outside a core reset, and with ``clk`` at
its rated frequency, ``ctl_ack`` rises five ``ctl_clk`` cycles after
``ctl_req`` rises and falls five cycles after ``ctl_req`` falls. A slower
``clk`` can add up to four of its own cycles to each.

4.2 Register map
----------------

The registers are listed below. Addresses not listed read 0 and ignore
writes. Writes to read-only registers are ignored. Counters are 32 bits wide
and wrap.

.. table:: Register map

   ========  ==============  ====  ====================================================
   Address   Name            Acc   Content
   ========  ==============  ====  ====================================================
   0x000     ID              RO    0x4F514D01
   0x004     CONFIG          RO    Bits 10:0 entries per bank, 15:12 banks (4), 23:16 pool places (8, plus one exchange place per bank)
   0x008     SCRATCH         RW    32 bits, reset 0
   0x00C     CONTROL         WO    Bit 0: write 1 to clear every counter below; reads 0
   0x010     ADDED           RO    Work-adds accepted
   0x014     RELEASED        RO    Egress transfers
   0x018     SWITCHES        RO    SWITCH requests accepted, same-tag ones included
   0x01C     IN_FLIGHT       RO    Entries added and not yet released (not cleared by CONTROL)
   0x020     ERR_IDLE        RO    Requests dropped because the core held no entry
   0x024     ERR_SWITCH      RO    SWITCH requests dropped because a response was owed
   0x028     ERR_TYPE        RO    Type 3 seen in a work-add or SWITCH
   0x02C     ERR_OPCODE      RO    Core requests with op 0 or 3
   0x030     BANK_FREE0..3   RO    Free slots of bank 0 to 3, at 0x030, 0x034, 0x038, 0x03C
   0x040     BANK_OVF0..3    RO    Overflow list length of bank 0 to 3, at 0x040 to 0x04C
   0x050     POOL            RO    Entries in the move pool, exchange places included (0 to 12)
   ========  ==============  ====  ====================================================

A read or a clear performed at ``clk`` edge P covers the events at the ports
before edge P - 4, and later events are counted after the clear. ADDED and
ERR_TYPE count a work-add at its transfer, and RELEASED counts an egress
transfer. IN_FLIGHT takes each event four edges late, as the counters do.
BANK_FREE counts free slots, those granted to the move pool and not yet used
included. BANK_FREE, BANK_OVF and POOL show the state inside the banks and
the move pool, which may act on an event long after it is seen at a port.
They are exact once no response is owed and no port has transferred for 64
cycles.

5 Resets
========

5.1 Lengths
-----------

Each reset is asynchronous at the pin and synchronized inside the block. Its
minimum length and its effect are listed below.

.. table:: Resets

   ==============  ==========================  ===================================================
   Reset           Minimum length              Clears
   ==============  ==========================  ===================================================
   ``rst_n``       16 cycles of ``clk``        Every entry, flow, counter and register of the clk domain
   ``ctl_rst_n``   8 cycles of ``ctl_clk``     The control port's ``ctl_clk`` side
   ==============  ==========================  ===================================================

The minimum lengths hold at the rated frequencies. Both resets must be
asserted together at power-up. Either may be asserted alone at any time
after that, and both may overlap in any way. Ports may be
driven with any value during a reset. Because the pins are synchronized, a
transfer at any of the first three ``clk`` edges after ``rst_n`` falls may
still be accepted and is then lost, and ``eg_valid`` and ``ccN_rsp_valid``
may still be high at those edges. Likewise a control request present in the
first three ``ctl_clk`` cycles after ``ctl_rst_n`` falls may still be
performed.

5.2 Core reset alone
--------------------

While the ``clk`` domain is in reset, ``wa_ready`` and every ``ccN_ready``
are low, ``eg_valid`` and every ``ccN_rsp_valid`` are low, and the control
port gives no acknowledge for a new request. Every entry in flight is lost,
together with its descriptor, and no egress word for it is sent. Descriptor
indices are issued again from 0 after the reset. ``wa_ready`` and ``ccN_ready``
rise no later than 8 cycles after ``rst_n`` rises, and a transfer in the
first cycle in which they are high is accepted normally.

A control access that was acknowledged before the reset began completes
normally. Its ``ctl_rdata`` holds the data read before the reset, and
``ctl_ack`` falls after ``ctl_req`` falls. A control access that was not yet
performed waits, and is performed once the reset has ended. A write performed
before the reset is lost with the register it wrote.

5.3 Control reset alone
-----------------------

While the ``ctl_clk`` side is in reset, ``ctl_ack`` is low and ``ctl_req`` is
ignored. An access in flight may or may not have been performed, and its read
data are lost. A request that is high when the reset ends starts a new
access, whether it was raised again or kept high, and a write made again is
performed again. The ``clk`` domain keeps running, and no entry or counter is
affected apart from an access performed in the leading window of section
5.1.
