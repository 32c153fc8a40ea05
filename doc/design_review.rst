.. ===========================================================================
.. design_review.rst  vireo-oqm review findings, fixes and coverage
.. ===========================================================================

=========================
vireo-oqm design review
=========================

The architecture was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the architecture.
They worked concrete cases through it, recomputed its budgets, and reported
only faults that they could show with a failing case. Each finding below
gives that case, its severity, the fix or the reason for none, and the test
or run that covers it. Runs named ``test=...`` are the testbench runs of the
*vireo-oqm specification*, section 8.1, and the message and bank models are
those of its section 8.2.

A finding is high when it breaks the order rules, loses or repeats an
entry, hangs the block or misses a limit by design. It is medium when it
costs rate or margin, and low for the lesser points.

1 First review
==============

The findings of the first review are listed below. Each is fixed in the
specification.

.. table:: First review

   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | ID    | Failing case                             | Severity | Fix, or reason for none                | Covered by             | Status     |
   +=======+==========================================+==========+========================================+========================+============+
   | DR-01 | Entries e1 then e2 of flow A. The core   | high     | A same-tag switch between ORDERED and  | test=switch, message   | Fixed      |
   |       | of e1 switches from A ORDERED to A       |          | ATOMIC changes the type in place. The  | model                  |            |
   |       | ATOMIC. Handled as a move, e1 went to    |          | core table keeps each core's current   |                        |            |
   |       | the tail of A behind e2, and e2 was      |          | tag to detect it.                      |                        |            |
   |       | released first.                          |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-02 | Slot 7, reused for a lone entry of flow  | high     | A next-valid flop per slot ends every  | bank model, test=reuse | Fixed      |
   |       | G, still held a link to slot 12 of flow  |          | list, and every append writes the new  |                        |            |
   |       | H. Its release followed the link and     |          | slot's own link word. Overflow         |                        |            |
   |       | released the second entry of H before    |          | membership is a flop per slot.         |                        |            |
   |       | the first.                               |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-03 | Appends and removals raced on one tag    | high     | One in-order tag pipeline per bank     | bank model, test=reuse | Fixed      |
   |       | word. Removing the last entry of flow T  |          | with forwarding of writes in flight.   |                        |            |
   |       | erased the tail written by an append in  |          | An append whose old tail has left      |                        |            |
   |       | flight, and two close appends of a new   |          | opens the flow again with its slot as  |                        |            |
   |       | tag each opened a way.                   |          | head.                                  |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-04 | E1 is released and the engine, finding   | high     | The engine takes its work from slots   | bank model, test=sweep | Fixed      |
   |       | E2 not done, makes E2 head. The DONE of  |          | that are head and done, or head with a |                        |            |
   |       | E2 arrives in that cycle and reads head  |          | switch pending, so a mark written in   |                        |            |
   |       | clear. E2 is never released and the bank |          | that cycle is seen. Marks are          |                        |            |
   |       | fills.                                   |          | forwarded.                             |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-05 | With one entry per flow every add opens  | medium   | Tag valid bits are flops, so closing a | test=lone              | Fixed      |
   |       | a way and every release closes one. Each |          | flow touches no macro. Free ways are   |                        |            |
   |       | append reads four ways, and with         |          | chosen by rotation. The tag macros are |                        |            |
   |       | first-free way choice the tag macros     |          | busy at most 6 cycles in 8.            |                        |            |
   |       | needed 9 cycles in 8.                    |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-06 | The bank chose an exchange from its own  | high     | The bank asks and the pool grants a    | message model with the | Fixed      |
   |       | delayed view of the pool. Bank 0 sent    |          | free place or an exchange. The bank    | grant delay, test=full |            |
   |       | two moves against one pool entry meant   |          | frees its slot only on a grant.        |                        |            |
   |       | for it, and the second arrived after its |          |                                        |                        |            |
   |       | slot was freed with no place to go.      |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-07 | Reset held the clock-gate enables low,   | high     | The clock-gate wrapper ORs its         | four-state simulation  | Fixed      |
   |       | so gated flops missed the synchronous    |          | domain's reset into the enable.        | after reset,           |            |
   |       | reset. After a reset in mid-traffic,     |          |                                        | test=reset_core        |            |
   |       | slots kept stale valid and done bits,    |          |                                        |                        |            |
   |       | and a stale head was released with a     |          |                                        |                        |            |
   |       | reused descriptor.                       |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-08 | Ready and acknowledge fell one cycle     | high     | Ready and acknowledge flops clear from | test=reset_core,       | Fixed      |
   |       | after the logic behind them entered      |          | the synchronizer stage one cycle       | test=reset_ctl,        |            |
   |       | reset, so a work-add or DONE could       |          | earlier. The clk side clears its       | test=reset_both        |            |
   |       | complete into logic in reset. An         |          | acknowledge and read data only after   |                        |            |
   |       | acknowledge from the clk side could      |          | the request falls, and an acknowledged |                        |            |
   |       | cross during reset with cleared read     |          | access completes with data read before |                        |            |
   |       | data.                                    |          | the reset.                             |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-09 | The retirement loop in one cycle summed  | high     | The loop's logic is split over its two | Signed-off bank timing | Fixed      |
   |       | 240 ps of SRAM read, 87 ps of macro      |          | cycles, with the next slot predecoded  | at the slow corner,    |            |
   |       | choice, 580 ps of 1024-to-1 select, 80   |          | into a register in the SRAM data       | run record of the loop |            |
   |       | ps of decision, 55 ps of setup and 27 ps |          | cycle. The done and switch bits form a | path                   |            |
   |       | of uncertainty, 1,069 ps against 892.8   |          | compact block at the link macros.      |                        |            |
   |       | ps.                                      |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-10 | The descriptor store had no pin access.  | high     | Two mirrored pairs, each around an 8   | Top floorplan and      | Fixed      |
   |       | Four 20.33 um macros abutting in an 82   |          | um pin channel, 98 um wide. The        | global route with no   |            |
   |       | um column blocked 276 of their 368       |          | outline became 490 x 370 um with a     | overflow at the store, |            |
   |       | signal pins, and two stacked rows were   |          | notch of 155 x 193 um.                 | floorplan check        |            |
   |       | 333 um tall against a leg of 173 um.     |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-11 | The skew budgets used the whole limit    | medium   | Bank tree ± 15 ps, bank pin window ±   | flat_skew and          | Fixed      |
   |       | before OCV. A bank tree of 250 ± 30 ps   |          | 10 ps, boundary registers on their     | flat_insertion on the  |            |
   |       | gave 77 ps in a bank with 5% OCV, and    |          | bank's branch. Skew is measured with   | routed design, both    |            |
   |       | the flat spread was 145 ps.              |          | the derates of sign-off.               | modes and corners      |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | DR-12 | Six lesser points. Four responses of one | low      | A pending bit per core with round      | test=switch,           | Fixed      |
   |       | cluster could complete in one cycle. The |          | robin in each cluster. The egress word | test=latency,          |            |
   |       | egress word named fields that nothing    |          | holds stored fields only. Indices come | integration notes      |            |
   |       | stored. The FIFO had no reload after     |          | from a counter after reset. ATOMIC     |                        |            |
   |       | reset. ATOMIC work-adds had no head      |          | work-adds owe a head response. The     |                        |            |
   |       | response. The head read needed a second  |          | latency table has nine stages. The     |                        |            |
   |       | bank stage. Budgets counted from the     |          | integration notes state the insertion. |                        |            |
   |       | mean register clock left the chip        |          |                                        |                        |            |
   |       | without the block's insertion.           |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+



2 Second review
===============

A second review of the architecture raised the findings listed below. The
fix of each has been adopted in the specification and awaits confirmation.

.. table:: Second review

   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | ID    | Failing case                             | Severity | Fix, or reason for none                | Covered by             | Status     |
   +=======+==========================================+==========+========================================+========================+============+
   | R2-1  | Flow T holds P1, P2 and P3. The core of  | high     | The in-place rule applies only between | test=switch, message   | Adopted,   |
   |       | P2 switches to (T, UNTAGGED), which was  |          | ORDERED and ATOMIC. A switch to        | model                  | to be      |
   |       | applied in place. P2 stays linked, is    |          | UNTAGGED removes the entry at the head |                        | confirmed  |
   |       | released at once when done, and its slot |          | and relinks it in its own bank outside |                        |            |
   |       | is reused while P1 still links to it, so |          | any list. A switch from UNTAGGED       |                        |            |
   |       | the release of P1 follows a stale link.  |          | appends it to the new flow.            |                        |            |
   |       | An UNTAGGED entry switched to (T,        |          |                                        |                        |            |
   |       | ORDERED) in place is in no list and is   |          |                                        |                        |            |
   |       | never released.                          |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | R2-2  | E1 and E2 of flow A switch to tag T,     | high     | Slots are reserved for a bank, and     | message model,         | Adopted,   |
   |       | whose bank 1 is full. The exchange       |          | each reserved slot goes to the oldest  | test=full              | to be      |
   |       | reserved a slot of bank 1 for E1 by      |          | entry waiting for that bank. The       |                        | confirmed  |
   |       | name. A release in bank 1 freed another  |          | message model holds a pool of two      |                        |            |
   |       | slot, E2 took it and joined T ahead of   |          | places.                                |                        |            |
   |       | E1.                                      |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | R2-3  | One full set sent every later new flow   | medium   | Overflow members are counted per group | test=overflow          | Adopted,   |
   |       | of its bank into the single overflow     |          | of eight sets. A tag that misses joins |                        | to be      |
   |       | list, because a tag that misses must     |          | the list only while its group's count  |                        | confirmed  |
   |       | join the list while it is not empty.     |          | is not zero or its own set is full.    |                        |            |
   |       | Under load the list never empties and    |          |                                        |                        |            |
   |       | the whole bank stays slow.               |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+
   | R2-4  | Indices are issued in order and reissued | medium   | The pair is chosen by the index's low  | test=workload,         | Adopted,   |
   |       | in release order, so runs of consecutive |          | bit, so consecutive packets alternate  | test=full              | to be      |
   |       | packets share the high half of the       |          | pairs.                                 |                        | confirmed  |
   |       | index. With the store split by that      |          |                                        |                        |            |
   |       | half, their writes and reads all fell on |          |                                        |                        |            |
   |       | one single-port pair.                    |          |                                        |                        |            |
   +-------+------------------------------------------+----------+----------------------------------------+------------------------+------------+



3 Changes after the reviews
===========================

The changes below were made to the architecture after both reviews, while
the units were being defined. Each needs the same review as the
architecture, and the specification already describes it. A change whose
case to check shows a fault gets a row of its own in the tables above.

.. table:: Changes awaiting review

   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | ID    | Change                             | Reason                     | Case to check                    | Covered by         | Status    |
   +=======+====================================+============================+==================================+====================+===========+
   | AC-1  | The pool has eight shared places   | With slots reserved by     | A full pool with every bank full | message model with | Awaiting  |
   |       | and one exchange place per bank.   | bank (R2-2) an exchange    | and every head switching to      | the exchange       | review    |
   |       | Slots come from the target bank as | names no entry, so the     | another bank. Progress rests on  | places, test=full  |           |
   |       | grants (mi_req and mi_gnt), at     | entry that a full bank     | some bank whose pool entries     |                    |           |
   |       | most two reserved at a time.       | sends out needs a place of | exceed its open exchanges.       |                    |           |
   |       |                                    | its own while the pool is  |                                  |                    |           |
   |       |                                    | full.                      |                                  |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | AC-2  | Slot s lies in link macro s[1:0]   | Below 1024 entries the top | No unit takes the macro from the | test=workload,     | Awaiting  |
   |       | at address s[9:2], where the top   | bits leave macros unused   | top bits. Each link macro stays  | test=lone, bank    | review    |
   |       | bits chose the macro before.       | (384 slots reach macros 0  | under a third of its cycles at   | model              |           |
   |       |                                    | and 1 only), and ascending | every setting.                   |                    |           |
   |       |                                    | slots from the allocator   |                                  |                    |           |
   |       |                                    | would fall on one macro.   |                                  |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | AC-3  | A DONE mark skips the outbox       | Without both, the release  | A mark meeting its slot as it    | test=latency,      | Awaiting  |
   |       | register when its bank's crossbar  | latency is 12 cycles with  | becomes head. One slot started   | test=sweep, bank   | review    |
   |       | input is free. The engine starts   | nothing to spare.          | by both the fast path and the    | model with the     |           |
   |       | the link read of an arriving DONE  |                            | find-first, which must mask the  | fast path          |           |
   |       | mark whose slot may be head and    |                            | slot in flight.                  |                    |           |
   |       | checks head one stage later.       |                            |                                  |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | AC-4  | Each core has a one-mark outbox. A | The bank chooses the slot, | A DONE in the cycle after its    | test=sweep,        | Awaiting  |
   |       | mark waits there until the bank's  | so a DONE or SWITCH sent   | work-add, and a SWITCH just      | message model      | review    |
   |       | commit event gives the slot, and a | just after a work-add or a | after the commit of a move. The  |                    |           |
   |       | DONE waits while a response is     | move has no slot to name.  | core stays busy until its DONE   |                    |           |
   |       | owed. Responses are queued in the  |                            | mark leaves the outbox.          |                    |           |
   |       | core table, not in the pool.       |                            |                                  |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | AC-5  | The core table hashes the switch   | The engine and the pool    | About 2,430 flops more per bank, | test=switch,       | Awaiting  |
   |       | target at the SWITCH. Each bank    | need the target without    | held in the area estimate, and   | test=full, bank    | review    |
   |       | keeps it in a switch table of 32   | reading the core table     | the second cycle of the loop     | timing, first      |           |
   |       | records and an xb flop per slot,   | across the boundary.       | with one more bit to select.     | synthesis          |           |
   |       | and moves carry it. The retirement |                            |                                  |                    |           |
   |       | loop reads xb too, so the compact  |                            |                                  |                    |           |
   |       | block holds 3,072 flops.           |                            |                                  |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | AC-6  | Adds enter a two-entry add queue   | A ready signal across a    | A work-add to a full bank leaves | test=full,         | Awaiting  |
   |       | in the bank on two credits.        | boundary registered at     | the input queue for the bank's   | test=workload      | review    |
   |       | Releases enter a four-place FIFO   | both ends arrives a cycle  | add queue, so later work-adds to |                    |           |
   |       | at the top on four credits. Egress | late.                      | other banks pass it. The         |                    |           |
   |       | has a three-word queue. Marks have |                            | interface specification          |                    |           |
   |       | no backpressure.                   |                            | (sections 3.2 and 3.8) has it    |                    |           |
   |       |                                    |                            | wait at the head of the input    |                    |           |
   |       |                                    |                            | queue. One of the two must       |                    |           |
   |       |                                    |                            | change before the testbench is   |                    |           |
   |       |                                    |                            | frozen.                          |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | AC-7  | Each descriptor pair serves reads  | Reads first keep the       | What holds the work-add when a   | test=full (reads   | Awaiting  |
   |       | first. A write that meets a read   | release latency fixed.     | pair's buffer is full. The issue | and writes on one  | review    |
   |       | waits in a two-entry buffer that   |                            | check must also ask for room     | pair)              |           |
   |       | answers reads of its index.        |                            | there.                           |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
   | AC-8  | Each bank registers the top's      | The reset crosses the      | A transfer in the first cycle    | test=reset_core,   | Awaiting  |
   |       | synchronized reset once, so it     | boundary on a register     | after ready rises reaches a bank | test=reset_both,   | review    |
   |       | enters and leaves reset one cycle  | like every other bank      | two cycles after the bank leaves | four-state         |           |
   |       | after the top.                     | input.                     | reset. A bank event in the cycle | simulation         |           |
   |       |                                    |                            | where the top is already in      |                    |           |
   |       |                                    |                            | reset is cleared with it.        |                    |           |
   +-------+------------------------------------+----------------------------+----------------------------------+--------------------+-----------+
