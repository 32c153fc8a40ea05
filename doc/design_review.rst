.. ===========================================================================
.. design_review.rst  vireo-oqm review findings, fixes and coverage
.. ===========================================================================

=========================
vireo-oqm design review
=========================

The architecture was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the architecture.
They worked concrete cases through it, recomputed its budgets, and reported
only faults that they could show with a failing case. The revised
specification was then reviewed again in the same way. Each finding below
gives that case, its severity, the fix or the reason for none, and the test
or run that covers it.

A finding is high when it breaks the order rules, loses or repeats an
entry, hangs the block or misses a limit by design. It is medium when it
costs rate or margin, and low for the lesser points.

The coverage column names the checks as follows.

.. table:: Names of the checks

   ==============================  ==============================================================
   Name                            Check
   ==============================  ==============================================================
   bench NAME                      Run ``+test=NAME`` of the block's testbench (tb/), which
                                   sign-off runs
   bank NAME                       Run ``+test=NAME`` of the bank's testbench (tests/bank)
   unit store, tracker, pool       Unit tests of the descriptor store, the add tracker and the
                                   move pool (tests/top_smoke)
   smoke (CASE)                    A directed case of the top's smoke test (tests/top_smoke)
   reset simulation                Four-state simulation through both resets
   model (see runs)                A run of the protocol models, *vireo-oqm specification*,
                                   section 8.2
   *Title*                         The run record of that title in runs/
   ==============================  ==============================================================

A status of open means that the covering check still misses and is listed
in signoff/pending.

1 First review
==============

The findings of the first review are listed below. Each is fixed in the
specification.

.. table:: First review

   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | ID     | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status      |
   +========+==========================================+==========+==========================================+==========================+=============+
   | DR-01  | Entries e1 then e2 of flow A. The core   | high     | A same-tag switch between ORDERED and    | bench ordering, model    | Fixed       |
   |        | of e1 switches from A ORDERED to A       |          | ATOMIC changes the type in place. The    | (see runs)               |             |
   |        | ATOMIC. Handled as a move, e1 went to    |          | core table keeps each core's current tag |                          |             |
   |        | the tail of A behind e2, and e2 was      |          | to detect it.                            |                          |             |
   |        | released first.                          |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-02  | Slot 7, reused for a lone entry of flow  | high     | A next-valid flop per slot ends every    | bank directed, bench     | Fixed       |
   |        | G, still held a link to slot 12 of flow  |          | list, and every append writes the new    | ordering, model (see     |             |
   |        | H. Its release followed the link and     |          | slot's own link word. The engine takes   | runs)                    |             |
   |        | released the second entry of H before    |          | overflow membership from the list's head |                          |             |
   |        | the first.                               |          | register, since only the head leaves the |                          |             |
   |        |                                          |          | list.                                    |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-03  | Appends and removals raced on one tag    | high     | One in-order tag pipeline per bank with  | bank directed, bench     | Fixed       |
   |        | word. Removing the last entry of flow T  |          | forwarding of writes in flight. An       | ordering, model (see     |             |
   |        | erased the tail written by an append in  |          | append whose flow has emptied opens it   | runs)                    |             |
   |        | flight, and two close appends of a new   |          | again with its slot as head (see AR-03). |                          |             |
   |        | tag each opened a way.                   |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-04  | E1 is released and the engine, finding   | high     | The engine takes its work from slots     | bank directed, bench     | Fixed       |
   |        | E2 not done, makes E2 head. The DONE of  |          | that are head and done, or head with a   | ordering, model (see     |             |
   |        | E2 arrives in that cycle and reads head  |          | switch pending, so a mark written in     | runs)                    |             |
   |        | clear. E2 is never released and the bank |          | that cycle is seen. A DONE for the       |                          |             |
   |        | fills.                                   |          | successor in D2 joins the chain.         |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-05  | With one entry per flow every add opens  | medium   | Tag valid bits are flops, so closing a   | bench workload with      | Fixed, rate |
   |        | a way and every release closes one. Each |          | flow touches no macro. Free ways are     | +unique_tags, not yet    | not shown   |
   |        | append reads four ways, and with         |          | chosen by rotation. The tag macros are   | among the sign-off runs  |             |
   |        | first-free way choice the tag macros     |          | busy at most 6 cycles in 8.              |                          |             |
   |        | needed 9 cycles in 8.                    |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-06  | The bank chose an exchange from its own  | high     | The bank asks and the pool grants a free | unit pool, bench         | Fixed,      |
   |        | delayed view of the pool. Bank 0 sent    |          | place or an exchange. The bank frees its | bankfull, model (see     | bench       |
   |        | two moves against one pool entry meant   |          | slot only when it sends on a grant.      | runs)                    | bankfull    |
   |        | for it, and the second arrived after its |          |                                          |                          | passes      |
   |        | slot was freed with no place to go.      |          |                                          |                          | (*Sign-off  |
   |        |                                          |          |                                          |                          | runs*,      |
   |        |                                          |          |                                          |                          | sections 12 |
   |        |                                          |          |                                          |                          | and 13)     |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-07  | Reset held the clock-gate enables low,   | high     | The clock-gate wrapper ORs its domain's  | reset simulation         | Fixed       |
   |        | so gated flops missed the synchronous    |          | reset into the enable.                   | (*Equivalence, scan and  |             |
   |        | reset. After a reset in mid-traffic,     |          |                                          | reset checks*), bench    |             |
   |        | slots kept stale valid and done bits,    |          |                                          | reset_core               |             |
   |        | and a stale head was released with a     |          |                                          |                          |             |
   |        | reused descriptor.                       |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-08  | Ready and acknowledge fell one cycle     | high     | Ready, acknowledge and port-valid flops  | bench reset_core, bench  | Fixed       |
   |        | after the logic behind them entered      |          | clear from the synchronizer stage one    | reset_ctl, bench         |             |
   |        | reset, so a work-add or DONE could       |          | cycle earlier. The clk side's            | reset_min                |             |
   |        | complete into logic in reset. An         |          | acknowledge and read data are not reset  |                          |             |
   |        | acknowledge from the clk side could      |          | and clear only after the request falls   |                          |             |
   |        | cross during reset with cleared read     |          | (AR-16).                                 |                          |             |
   |        | data.                                    |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-09  | The retirement loop in one cycle summed  | high     | The loop's logic is split over its two   | *Bank routing and        | Fixed       |
   |        | 240 ps of SRAM read, 87 ps of macro      |          | cycles, with the next slot predecoded    | views*, 248.8 and 64.1   |             |
   |        | choice, 580 ps of 1024-to-1 select, 80   |          | into a register in the SRAM data cycle.  | ps of slack, estimates   |             |
   |        | ps of decision, 55 ps of setup and 27 ps |          | The compact block of done and switch     |                          |             |
   |        | of uncertainty, 1,069 ps against 892.8   |          | flops first planned at the link macros   |                          |             |
   |        | ps.                                      |          | was dropped (AC-9).                      |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-10  | The descriptor store had no pin access.  | high     | Two mirrored pairs, each around an 8 um  | None yet. The top has no | Fixed, the  |
   |        | Four 20.33 um macros abutting in an 82   |          | pin channel, 98.6 um wide. The outline   | global route without     | top routes  |
   |        | um column blocked 276 of their 368       |          | became 490 x 370 um, and later 520 x 381 | overflow, and the        | with no     |
   |        | signal pins, and two stacked rows were   |          | um (AR-14).                              | floorplan check holds    | overflow    |
   |        | 333 um tall against a leg of 173 um.     |          |                                          | old targets              | (*Top       |
   |        |                                          |          |                                          |                          | floorplan,  |
   |        |                                          |          |                                          |                          | 162 um      |
   |        |                                          |          |                                          |                          | bank*,      |
   |        |                                          |          |                                          |                          | section 2)  |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-11  | The skew budgets used the whole limit    | medium   | Bank tree ± 15 ps, bank pin window ± 10  | *Bank clock tree*; make  | Fixed       |
   |        | before OCV. A bank tree of 250 ± 30 ps   |          | ps, boundary registers on their bank's   | flat-timing on the build |             |
   |        | gave 77 ps in a bank with 5% OCV, and    |          | branch. Skew is measured with the        | of d265286: flat skew    |             |
   |        | the flat spread was 145 ps.              |          | derates of sign-off. The top's eco stage | 119.2 ps (SS), 93.1 ps   |             |
   |        |                                          |          | moves its latest gated group into the    | (FF), 47.9 ps in each    |             |
   |        |                                          |          | banks' span.                             | bank                     |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | DR-12  | Six lesser points. Four responses of one | low      | A pending bit per core with round robin  | bench ordering, bench    | Fixed       |
   |        | cluster could complete in one cycle. The |          | in each cluster. The egress word holds   | latency, bench           |             |
   |        | egress word named fields that nothing    |          | stored fields only. Indices come from a  | registers, integration   |             |
   |        | stored. The FIFO had no reload after     |          | counter after reset. ATOMIC work-adds    | notes                    |             |
   |        | reset. ATOMIC work-adds had no head      |          | owe a head response. The latency table   |                          |             |
   |        | response. The head read needed a second  |          | has nine stages. The integration notes   |                          |             |
   |        | bank stage. Budgets counted from the     |          | state the insertion.                     |                          |             |
   |        | mean register clock left the chip        |          |                                          |                          |             |
   |        | without the block's insertion.           |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+

2 Second review
===============

A second review of the architecture raised the findings listed below. The
fix of each has been adopted in the specification.

.. table:: Second review

   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | ID     | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status      |
   +========+==========================================+==========+==========================================+==========================+=============+
   | R2-1   | Flow T holds P1, P2 and P3. The core of  | high     | The in-place rule applies only between   | bench ordering, bank     | Confirmed:  |
   |        | P2 switches to (T, UNTAGGED), which was  |          | ORDERED and ATOMIC. A switch to UNTAGGED | directed, model (see     | ordering    |
   |        | applied in place. P2 stays linked, is    |          | removes the entry at the head and        | runs)                    | fails if    |
   |        | released at once when done, and its slot |          | relinks it in its own bank outside any   |                          | in place    |
   |        | is reused while P1 still links to it, so |          | list. A switch from UNTAGGED appends it  |                          | applies to  |
   |        | the release of P1 follows a stale link.  |          | to the new flow.                         |                          | UNTAGGED    |
   |        | An UNTAGGED entry switched to (T,        |          |                                          |                          |             |
   |        | ORDERED) in place is in no list and is   |          |                                          |                          |             |
   |        | never released.                          |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | R2-2   | E1 and E2 of flow A switch to tag T,     | high     | Slots are reserved for a bank, and each  | model (exchange scope    | Confirmed:  |
   |        | whose bank 1 is full. The exchange       |          | reserved slot goes to the oldest entry   | and fault, see runs),    | pool race   |
   |        | reserved a slot of bank 1 for E1 by      |          | waiting for that bank.                   | unit pool race with a    | fails if a  |
   |        | name. A release in bank 1 freed another  |          |                                          | slot credit between an   | grant binds |
   |        | slot, E2 took it and joined T ahead of   |          |                                          | exchange grant and the   | an entry    |
   |        | E1.                                      |          |                                          | exchange entry           |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | R2-3   | One full set sent every later new flow   | medium   | Overflow members are counted per group   | bench overflow, bank     | Confirmed:  |
   |        | of its bank into the single overflow     |          | of eight sets. A tag that misses joins   | overflow, bench fullset  | fullset     |
   |        | list, because a tag that misses must     |          | the list only while its group's count is | (a set held full under   | fails if    |
   |        | join the list while it is not empty.     |          | not zero or its own set is full.         | the workload's mix)      | any miss    |
   |        | Under load the list never empties and    |          |                                          |                          | joins a     |
   |        | the whole bank stays slow.               |          |                                          |                          | non-empty   |
   |        |                                          |          |                                          |                          | list        |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | R2-4   | Indices are issued in order and reissued | medium   | The pair is chosen by the index's low    | bench workload, unit     | Confirmed:  |
   |        | in release order, so runs of consecutive |          | bit, so consecutive packets alternate    | store sustained run      | store run   |
   |        | packets share the high half of the       |          | pairs.                                   | (occupancy per pair,     | fails on a  |
   |        | index. With the store split by that      |          |                                          | stalls)                  | split by    |
   |        | half, their writes and reads all fell on |          |                                          |                          | index half  |
   |        | one single-port pair.                    |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+

3 Third review
==============

The third review covered the revised specification, the interface
specification and the changes of section 4.1. The findings that changed the
architecture are listed below, with their fixes as the RTL now has them.

.. table:: Third review, changes of architecture

   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | ID     | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status      |
   +========+==========================================+==========+==========================================+==========================+=============+
   | AR-01  | Banks A and B are full. The shared       | high     | The first entry that leaves for a bank   | unit pool (full pair),   | Fixed,      |
   |        | places hold six entries for A and two    |          | with an open exchange closes it, and the | bench bankfull, model    | bench       |
   |        | for B. A and B get exchange grants, a1   |          | exchange entry takes over the place that | (see runs)               | bankfull    |
   |        | goes to A's exchange place and b1 to     |          | departure left, so no other bank can     |                          | passes      |
   |        | B's. The slot credits of A and B take    |          | take it.                                 |                          | (*Sign-off  |
   |        | entries for them from shared places, and |          |                                          |                          | runs*,      |
   |        | banks C and D, not full, take the two    |          |                                          |                          | sections 12 |
   |        | freed places. Now each exchange place    |          |                                          |                          | and 13)     |
   |        | holds an entry for the other full bank,  |          |                                          |                          |             |
   |        | the shared places are full and no grant  |          |                                          |                          |             |
   |        | is possible.                             |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-02  | With one grant per bank, a move out      | high     | Each request is one pulse answered by    | bank moves (figure),     | Fixed,      |
   |        | takes a round trip of about seven cycles |          | one grant, and a bank holds or asks for  | bank requests, bench     | 1.991       |
   |        | (request, grant, search, address, send), |          | up to two. Slot credits for moves in     | workload                 | cycles a    |
   |        | about 1.14 moves in 8 cycles against 1.5 |          | stand without a request.                 |                          | packet      |
   |        | needed.                                  |          |                                          |                          | (*Sign-off  |
   |        |                                          |          |                                          |                          | runs*,      |
   |        |                                          |          |                                          |                          | sections 12 |
   |        |                                          |          |                                          |                          | and 13)     |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-03  | An append hits flow T whose only entry   | high     | The old tail counts as gone when the hit | bank relink_race, model  | Fixed       |
   |        | relinks in the same bank. The relinked   |          | way's tag valid flop has been cleared,   | (see runs)               |             |
   |        | tail stays valid, so S2 sets its         |          | seen in S1 and while the commit is held. |                          |             |
   |        | next-valid flop and the new entry is     |          | The flow is then opened again with the   |                          |             |
   |        | stranded behind a slot that has left.    |          | new slot as head.                        |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-04  | Slot T, head of flow X, relinks behind   | high     | A departure and every commit rewrite the | bank directed, bank      | Fixed       |
   |        | y1 in flow Y, but its head flop stays    |          | slot's list flops. The bank keeps no     | random, model (see runs) |             |
   |        | set and it is released before y1. A      |          | overflow flop per slot.                  |                          |             |
   |        | stale overflow flop gave a wrong group   |          |                                          |                          |             |
   |        | count.                                   |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-05  | An append to the overflow list rewrote   | high     | Flops hold the list tail's descriptor    | bank overflow, bank      | Fixed       |
   |        | the old tail's link word without its     |          | index and set, so its word is written    | directed, bench overflow |             |
   |        | descriptor index and set, which no copy  |          | whole.                                   |                          |             |
   |        | held.                                    |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-06  | After an applied DONE whose mark still   | high     | An applied DONE frees the core at once,  | smoke (DONE at once),    | Fixed       |
   |        | waited for its slot, the core's next     |          | and the DONE has an outbox of its own.   | bench registers, bench   |             |
   |        | request was taken as a SWITCH and        |          | Later requests of the core count in      | random                   |             |
   |        | overwrote the outbox.                    |          | ERR_IDLE.                                |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-07  | Requests between a work-add's acceptance | high     | The entry belongs to the core from the   | unit tracker, smoke      | Fixed       |
   |        | and its issue found no entry and were    |          | work-add's transfer, opened in step with | (open at transfer, open  |             |
   |        | dropped, and the flow blocked for good.  |          | core requests. The add tracker keeps the | window), bench random    |             |
   |        |                                          |          | entry until its slot is known, and sends |                          |             |
   |        |                                          |          | a DONE that comes first.                 |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-08  | With egress reading one descriptor pair  | high     | An issue waits while the pair's buffer   | unit store, bench        | Fixed       |
   |        | in every cycle, the pair's write buffer  |          | has no room. A write that has waited     | workload                 |             |
   |        | of two overflowed.                       |          | three cycles takes the pair, holding     |                          |             |
   |        |                                          |          | reads off for one cycle.                 |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-09  | The allocator could offer one slot to    | medium   | A slot is claimed when its operation     | bank random, bank full,  | Fixed       |
   |        | two operations, because the slot was     |          | starts, and the claimed slot is kept out | model (see runs)         |             |
   |        | taken at S0 but shown valid only after   |          | of the offers until its valid flop       |                          |             |
   |        | S2.                                      |          | reaches the search.                      |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-10  | The 12-cycle bound failed behind seven   | high     | DONE marks go first at the crossbar. The | bench latency, bank      | Fixed       |
   |        | SWITCH marks to one bank at the          |          | fast path goes ahead of a chain. The     | preempt, smoke (DONE     |             |
   |        | crossbar, behind an engine chaining      |          | interface states the conditions of the   | priority, placed         |             |
   |        | same-bank switches, and for a held DONE. |          | bound.                                   | latency)                 |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-11  | Link writes, first on the macro, starved | medium   | Engine reads win the macro. Writes wait  | bank busy_writes         | Fixed       |
   |        | engine reads when all free slots mapped  |          | in hold registers, S2 is held while one  |                          |             |
   |        | to one macro.                            |          | is full, and the engine takes a held     |                          |             |
   |        |                                          |          | word in place of the one read.           |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-12  | The overflow list serialised unrelated   | medium   | The overflow list is one flow for head   | bench overflow (list     | Stated      |
   |        | tags, so an ATOMIC response, a release   |          | purposes, as the interface states. No    | order across tags not    |             |
   |        | and the latency bound waited for other   |          | change of logic.                         | checked)                 |             |
   |        | tags ahead.                              |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-13  | A same-tag switch answered at once and a | medium   | A response is owed until it has been     | smoke (response owed),   | Fixed       |
   |        | second same-tag switch merged in one     |          | sent at the port, and a SWITCH while one | bench registers          |             |
   |        | pending bit, so a response was lost or   |          | is owed counts in ERR_SWITCH.            |                          |             |
   |        | the switch dropped.                      |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-14  | At 1024 entries the bank does not fit    | medium   | ENTRIES_PER_BANK is 832, the bank 162 x  | *Bank outline*, *Bank    | Fixed, bank |
   |        | 64%: macros 4,213 um2 and 19,500 scan    |          | 162 um, and the top's outline 520 x 381  | routing and views*       | at 63.5%,   |
   |        | flops of 0.3645 um2, 7,108 um2, already  |          | um around it.                            | (64.0%)                  | top routed  |
   |        | make 50.3% of the core.                  |          |                                          |                          | (*Flow      |
   |        |                                          |          |                                          |                          | runs*)      |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-15  | A control reset of four cycles left no   | medium   | The control side starts an access on the | bench reset_ctl, bench   | Fixed       |
   |        | margin against the handshake's round     |          | level of the request, and ctl_rst_n      | reset_min, smoke         |             |
   |        | trip, and a start on the rise of a       |          | lasts at least 8 ctl_clk cycles.         | (control level)          |             |
   |        | request kept high hung the port.         |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-16  | The clk-side acknowledge was said both   | medium   | The acknowledge and read-data hold flops | bench reset_min, smoke   | Fixed       |
   |        | to clear from the early reset and to     |          | are not reset and clear only when the    | (reset during access),   |             |
   |        | clear only when the request falls.       |          | synchronized request is low. No access   | reset simulation         |             |
   |        |                                          |          | is performed while the clk domain is in  |                          |             |
   |        |                                          |          | reset.                                   |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-17  | A slot freed while the level of mi_req   | low      | Slot credits stand and are counted by    | unit pool, bank credits  | Fixed,      |
   |        | still lagged went to a work-add, and the |          | the pool. This rule is being revised     |                          | under       |
   |        | lag also reserved slots no entry needed. |          | (AC-17).                                 |                          | revision    |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-18  | Two mi_valid on consecutive edges met a  | medium   | A two-entry queue takes moves in, ahead  | bank credits             | Fixed       |
   |        | pipeline that starts every other cycle,  |          | of relinks and adds.                     |                          |             |
   |        | and mi_valid has no ready.               |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | AR-19  | ERR_TYPE and SWITCHES were unclear for a | low      | ERR_TYPE counts a work-add at its        | bench registers          | Fixed       |
   |        | type 3 SWITCH that is dropped, and ADDED |          | transfer and a SWITCH when accepted.     |                          |             |
   |        | for a word still in the queue.           |          | SWITCHES counts accepted SWITCHes, type  |                          |             |
   |        |                                          |          | 3 included. ADDED counts at the          |                          |             |
   |        |                                          |          | transfer. Every counter takes its event  |                          |             |
   |        |                                          |          | four edges late, aligned across sources. |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+

The other findings of the third review were answered without a change of
architecture. They are listed below.

.. table:: Third review, other findings

   +--------+------------------------------------------+----------+------------------------------------------------+--------------------------------+
   | ID     | Failing case                             | Severity | Answer                                         | Covered by                     |
   +========+==========================================+==========+================================================+================================+
   | AR-20  | The second cycle of the retirement loop  | medium   | No change. The flow repairs hold to 5 ps, and  | *Bank routing and views*       |
   |        | had about 60 ps left after OCV and skew, |          | the routed bank kept 64.1 ps on that cycle in  |                                |
   |        | and hold buffers on the link address     |          | an earlier run and 77.7 ps on its worst path   |                                |
   |        | pins would take it.                      |          | into the link addresses.                       |                                |
   +--------+------------------------------------------+----------+------------------------------------------------+--------------------------------+
   | AR-21  | Bank port budgets had no clock reference | medium   | The budgets count from the mean register       | *Bank routing and views*       |
   |        | and a minimum delay of 0, so 207 inputs  |          | arrival, and the bank repairs hold on its      |                                |
   |        | would fail hold by about 240 ps against  |          | inputs (135 ps on add_valid).                  |                                |
   |        | the bank's insertion.                    |          |                                                |                                |
   +--------+------------------------------------------+----------+------------------------------------------------+--------------------------------+
   | AR-22  | A write in the leading window of         | medium   | The interface states the leading windows of    | bench reset_ctl, bench         |
   |        | ctl_rst_n could clear the counters.      |          | both resets.                                   | reset_min                      |
   +--------+------------------------------------------+----------+------------------------------------------------+--------------------------------+
   | AR-23  | Bank origins lay off the routing grid.   | low      | Banks stand on the M5 pitch in x and the row   | floorplan check (targets still |
   |        |                                          |          | grid in y.                                     | old)                           |
   +--------+------------------------------------------+----------+------------------------------------------------+--------------------------------+
   | AR-24  | A strip of 25 um above u_bank3 was a     | low      | u_bank3 stands at the north edge of the core.  | floorplan check (targets still |
   |        | plain channel wider than 12 um.          |          |                                                | old)                           |
   +--------+------------------------------------------+----------+------------------------------------------------+--------------------------------+
   | AR-25  | Silent points: the read sampling edge,   | low      | Each is stated in the interface specification. | bench registers, bench         |
   |        | BANK_FREE, requests for an entry not yet |          |                                                | ordering, bench overflow       |
   |        | issued, the latency of a held DONE, and  |          |                                                |                                |
   |        | the head of an overflow list shared by   |          |                                                |                                |
   |        | several tags.                            |          |                                                |                                |
   +--------+------------------------------------------+----------+------------------------------------------------+--------------------------------+

4 Changes after the reviews
===========================

4.1 Changes reviewed
--------------------

The changes below were made while the units were being defined, and the
third review covered them. Each row gives the outcome.

.. table:: Changes reviewed

   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | ID     | Change                         | Reason                   | Case to check                  | Covered by           | Status       |
   +========+================================+==========================+================================+======================+==============+
   | AC-1   | The pool has eight shared      | With slots reserved by   | A full pool with every bank    | unit pool, model     | Reviewed,    |
   |        | places and one exchange place  | bank (R2-2) an exchange  | full and every head switching  | (see runs)           | see AR-01,   |
   |        | per bank. Slots come from the  | names no entry.          | to another bank.               |                      | AR-02, AR-17 |
   |        | target bank as grants, at most |                          |                                |                      |              |
   |        | two reserved at a time.        |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-2   | Slot s lies in link macro      | Below 1024 entries the   | No unit takes the macro from   | bench workload, bank | Reviewed, no |
   |        | s[1:0] at address s[9:2].      | top bits would leave     | the top bits. Each link macro  | busy_writes          | fault        |
   |        |                                | macros unused.           | stays under a third of its     |                      |              |
   |        |                                |                          | cycles.                        |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-3   | A DONE mark skips the outbox   | Without both, the        | A mark meeting its slot as it  | bench latency, bank  | Reviewed,    |
   |        | register when its bank's       | release latency is 12    | becomes head. One slot started | preempt, model (see  | see AR-10,   |
   |        | crossbar input is free. The    | cycles with nothing to   | by both the fast path and a    | runs)                | AC-14        |
   |        | engine starts an arriving DONE | spare.                   | search.                        |                      |              |
   |        | whose slot is head.            |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-4   | Each core has outboxes. A mark | The bank chooses the     | A DONE in the cycle after its  | smoke, bench         | Reviewed,    |
   |        | waits until the commit gives   | slot.                    | work-add, a SWITCH just after  | ordering             | see AR-06,   |
   |        | the slot, and a DONE waits     |                          | the commit of a move.          |                      | AR-07, AR-13 |
   |        | while a response is owed.      |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-5   | The core table hashes the      | The engine and the pool  | The loop's second cycle with   | *Bank routing and    | Reviewed, no |
   |        | switch target at the SWITCH,   | need the target without  | one more bit to select.        | views*               | fault        |
   |        | each bank keeps a switch table | reading the core table   |                                |                      |              |
   |        | of 32 records and an xb flop   | across the boundary.     |                                |                      |              |
   |        | per slot, and moves carry the  |                          |                                |                      |              |
   |        | target.                        |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-6   | Adds enter a two-entry add     | A ready signal across a  | A work-add to a full bank      | bench bankfull       | Reviewed,    |
   |        | queue in the bank on two       | boundary registered at   | leaves the input queue for the |                      | interface    |
   |        | credits. Releases enter a      | both ends arrives a      | bank's add queue.              |                      | revised      |
   |        | four-place queue at the top on | cycle late.              |                                |                      |              |
   |        | four credits. Egress has a     |                          |                                |                      |              |
   |        | three-word queue. Marks have   |                          |                                |                      |              |
   |        | no backpressure.               |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-7   | Each descriptor pair serves    | Reads first keep the     | What holds the work-add when   | unit store           | Reviewed,    |
   |        | reads first, and a write that  | release latency fixed.   | the buffer is full.            |                      | see AR-08    |
   |        | meets a read waits in a        |                          |                                |                      |              |
   |        | two-entry buffer.              |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-8   | Each bank registers the top's  | The reset crosses the    | A transfer in the first cycle  | bench reset_core     | Superseded   |
   |        | synchronized reset once, one   | boundary on a register.  | after ready rises.             |                      | by AC-13     |
   |        | cycle after the top.           |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+

4.2 Changes awaiting review
---------------------------

The changes below were made after the third review, during the RTL and the
layout. Each needs the same review as the architecture, and the
specification already describes it. A change whose case to check shows a
fault gets a row of its own in the tables above.

.. table:: Changes awaiting review

   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | ID     | Change                         | Reason                   | Case to check                  | Covered by           | Status       |
   +========+================================+==========================+================================+======================+==============+
   | AC-9   | The done, sw and xb flops are  | The block stretched the  | The loop's second cycle with   | *Bank routing and    | Awaiting     |
   |        | placed beside their slots. The | slot decode and work     | its flops spread over the      | views*               | review       |
   |        | compact block over the link    | search across the core,  | core.                          |                      |              |
   |        | macros is dropped, and the     | and the route overflowed |                                |                      |              |
   |        | loop keeps its two-cycle       | (*Retirement block*).    |                                |                      |              |
   |        | split.                         |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-10  | ENTRIES_PER_BANK 832, bank 162 | The bank at 64% (AR-14). | The band holds the core table, | None yet in this     | Awaiting     |
   |        | x 162 um, outline 520 x 381 um |                          | tracker, pool and crossbar.    | outline              | review       |
   |        | with the notch at x 365, y     |                          | The strip carries u_bank2's    |                      |              |
   |        | 188. Lower banks at the core's |                          | 352 wires. The top routes.     |                      |              |
   |        | west edge, 12 um channels,     |                          |                                |                      |              |
   |        | band 41 um, 11.15 um strip     |                          |                                |                      |              |
   |        | under the notch. Lower banks'  |                          |                                |                      |              |
   |        | scan ports on the south edge.  |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-11  | The store forwards nothing     | A read comes at least    | A read within ten cycles of    | unit store, bench    | Awaiting     |
   |        | from its write buffer. A write | ten cycles after its     | its index's issue. Egress      | workload             | review       |
   |        | that has waited three cycles   | issue, and a write lands | waiting on a held pair.        |                      |              |
   |        | takes its pair and holds that  | within eight.            |                                |                      |              |
   |        | pair's reads off for a cycle.  |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-12  | The add tracker has twelve     | Ownership from the       | A DONE in the cycle the        | unit tracker, smoke, | Awaiting     |
   |        | rows, issue stops at ten       | transfer (AR-07).        | delivery register loads. Order | bench random, bench  | review       |
   |        | issued rows, each bank has one |                          | of a row's DONE mark against   | ordering             |              |
   |        | delivery lane with moves       |                          | the core's later DONE.         |                      |              |
   |        | first, and finished rows send  |                          |                                |                      |              |
   |        | DONE marks as crossbar         |                          |                                |                      |              |
   |        | requesters.                    |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-13  | Each bank registers the top's  | Lines the bank up with   | A bank event in the last cycle | bench reset_core,    | Awaiting     |
   |        | early reset stage, and so      | the top's logic.         | of reset. A transfer in the    | bench reset_min,     | review       |
   |        | enters and leaves reset with   |                          | first cycle after.             | reset simulation     |              |
   |        | the top.                       |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-14  | The fast path reads the slot's | The speculative read of  | A DONE arriving as its slot    | bank preempt, bank   | Awaiting     |
   |        | head flop at the mark's        | the fast path failed     | becomes head. A waiting DONE   | directed, bench      | review       |
   |        | arrival and waits in a         | timing at placement      | whose slot a chain reaches     | latency, model (see  |              |
   |        | one-entry register while the   | (*First placement of the | first.                         | runs)                |              |
   |        | engine is busy. Heads leaving  | bank*).                  |                                |                      |              |
   |        | the bank have a search of      |                          |                                |                      |              |
   |        | their own. Head events are     |                          |                                |                      |              |
   |        | engine operations.             |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-15  | No overflow flop and no type   | Fewer slot flops.        | The head register after the    | bank overflow, bank  | Awaiting     |
   |        | per slot. Membership is taken  |                          | list empties. An UNTAGGED      | directed, model (see | review       |
   |        | from the list's head register, |                          | slot.                          | runs)                |              |
   |        | and an untagged flop gives the |                          |                                |                      |              |
   |        | egress bit.                    |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-16  | The bank's clock tree is LVT   | RVT trees reached 296 to | SLVT share and hold at the     | *Bank clock tree*,   | Awaiting     |
   |        | with SLVT trunk and leaf       | 298 ps against 250 ± 15  | fast corner.                   | *Bank routing and    | review       |
   |        | levels, not RVT.               | ps (*Bank clock tree*).  |                                | views*               |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+
   | AC-17  | Slot credits are given only    | Standing credits keep    | A credit returned as a new     | model (see runs),    | In RTL       |
   |        | while the pool holds entries   | two slots empty in a     | entry for the bank arrives.    | bench bankfull       |              |
   |        | for the bank, and unused       | full bank.               | Progress of full banks.        |                      |              |
   |        | credits are returned, so a     |                          |                                |                      |              |
   |        | bank with no move waiting      |                          |                                |                      |              |
   |        | fills with work-adds.          |                          |                                |                      |              |
   +--------+--------------------------------+--------------------------+--------------------------------+----------------------+--------------+

AC-17 was built in a form that mixes the two credit rules: a bank keeps a
standing credit while more than two slots would stay free, gives further
credits only while ``mi_req`` is high, and calls unused credits back with
``mi_recall`` when it has no slot to spare. In the same revision the core
table asks the pool for a place as soon as it accepts a SWITCH to another
bank (``place_req``), so the bank's ``mo_req`` is gone, and an entry passes
straight through the pool when its target holds a credit. These changes
raised the workload from 2.717 to 2.162 cycles per packet and made the
bankfull run pass (specification, section 2.8). Neither is yet reviewed,
and the message model has not been run on the mixed rule. A later revision
of the work-add queue (issue in the opening cycle, early opening of a word
in an empty queue) and of the response path brought the workload to 1.991
cycles per packet in sign-off's bench check (specification, section 3.1).

5 Findings after RTL freeze
===========================

The findings below came after the RTL was frozen at commit ad5c1a0: RF-01
from the mutants check of the bank, RF-02 from the top bench run at seeds
other than sign-off's, RF-03 from the survivors of the top's mutants check
in the release run, RF-04 and RF-05 from the latency study of the
repaired RTL (commit 04805ba), RF-06 and RF-07 from flat timing and the
clock report of the build of commit d42e9b7, RF-08 from flat timing of the
build of commit 63c0ab2, RF-09 from writing the switch_storm run, and
RF-10 from the survivors of the bank's mutants check on the RTL of
07945bd.

.. table:: Findings after RTL freeze

   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | ID     | Failing case                             | Severity | Fix, or reason for none                  | Covered by               | Status      |
   +========+==========================================+==========+==========================================+==========================+=============+
   | RF-01  | ``group_count`` in the append unit is 11 | low      | A later bank change is to take the       | Mutants check of the     | Open, not   |
   |        | bits wide for every value of             |          | counter's width from                     | bank (sign-off), its     | changed     |
   |        | ``ENTRIES_PER_BANK``. A group of eight   |          | ``ENTRIES_PER_BANK``, so that it just    | survivor at bit 10       |             |
   |        | sets never holds more list members than  |          | holds the bank's slot count (10 bits at  |                          |             |
   |        | the bank has slots, so at 800 entries    |          | 800). Not changed yet: the bank's        |                          |             |
   |        | its top bit is never set. A mutant that  |          | changes at 04805ba, 8e1f02e, 1edb85f,    |                          |             |
   |        | holds that bit at 0 cannot be caught.    |          | 3d4e0ae and 07945bd were kept to their   |                          |             |
   |        |                                          |          | own findings.                            |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-02  | The bench's overflow run, after the      | medium   | Commit 1edb85f: the bank's add queue     | Workload and overflow    | Fixed       |
   |        | overflowed sets of all four banks have   |          | takes six paid adds (was two), so the    | runs of the top bench at |             |
   |        | drained, measures the block's rate over  |          | work-add port no longer waits behind one | seeds 1 to 11, in the    |             |
   |        | 2,400 packets against 2.0 cycles per     |          | bank's credit for most of its stalls     | simulator; sign-off's    |             |
   |        | packet. On the RTL of b3f25b9 it read    |          | (2,931 of 11,955 cycles at seed 1, now   | bench at both levels     |             |
   |        | 1.970 to 2.025 over seeds 1 to 11 in the |          | 935). Simulator, seeds 1 to 11: workload |                          |             |
   |        | simulator and failed at seeds 3, 7, 8    |          | 1.916 to 1.965, overflow window 1.887 to |                          |             |
   |        | and 11, and the workload run failed at   |          | 1.950.                                   |                          |             |
   |        | seed 4 (2.013). With the engine change   |          |                                          |                          |             |
   |        | of 8e1f02e the workload run read 2.007   |          |                                          |                          |             |
   |        | in sign-off's bench.                     |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-03  | Five survivors of the top's mutants      | medium   | A directed test for each, or the sweep   | Mutants check of the top | Open        |
   |        | check can be seen at the ports: the free |          | steps in every bank within a short run.  | (sign-off), release 1.0  |             |
   |        | list's SRAM address bit 6 held at 1, and |          | The sweep run caught slot 489 of bank 2  | run: 26 of 30 and 17 of  |             |
   |        | faults in banks 1 to 3 (slot 489 of bank |          | (mutant 28) by hand; the others were     | 20 caught                |             |
   |        | 2, slot 595 of bank 3, lane 30 of bank   |          | reasoned from the RTL and not yet run.   |                          |             |
   |        | 3's group 23, and bank 1's repeat-slot   |          | Neither RTL nor draw changes.            |                          |             |
   |        | guard). The top's bench list has none of |          |                                          |                          |             |
   |        | the bank-level runs (sweep, move_queue,  |          |                                          |                          |             |
   |        | fullset, reset_flows), and its per-slot  |          |                                          |                          |             |
   |        | steps run in bank 0 alone.               |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-04  | A DONE that met every condition of the   | high     | Commit 8e1f02e: a DONE that waits for    | The last five cases of   | Fixed       |
   |        | interface specification, section 3.9,    |          | the busy engine is released from its     | the latency run, in both |             |
   |        | reached egress after 13 cycles against   |          | wait register, so the engine adds no     | levels' sign-off lists,  |             |
   |        | 12 when the bank's engine was busy with  |          | cycle (specification, section 2.11). 12  | also run alone as        |             |
   |        | a relink one cycle and the three other   |          | cycles at worst, for the last of four    | latency_corner (all five |             |
   |        | banks' releases, from DONEs one edge     |          | DONEs of four busy banks at one edge.    | fail at 13 cycles before |             |
   |        | later, were granted first at egress.     |          |                                          | the change); the model's |             |
   |        |                                          |          |                                          | latency check in every   |             |
   |        |                                          |          |                                          | run                      |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-05  | Thirty cores switching the lone heads of | medium   | Commits 058f2d9, 4142adb and 07945bd:    | The switch_storm run, in | Fixed       |
   |        | one bank, each at the edge of its        |          | each group of the work search and of the | the bank's sign-off list |             |
   |        | response, left 15 to 17 of them without  |          | search of leaving heads starts after the | and at the end of the    |             |
   |        | a SWITCH response for as long as the     |          | slot it last gave, and a pool grant goes | top's ordering run: its  |             |
   |        | storm lasted (2,000 cycles and more),    |          | to a head that search found ahead of a   | four storms fail on the  |             |
   |        | while the bank answered the others.      |          | SWITCH mark (specification, section      | RTL of 794e121 and pass  |             |
   |        | Moves out of one bank and back at each   |          | 2.11). The searches' cells took          | now                      |             |
   |        | response left six cores over 1,000       |          | ENTRIES_PER_BANK from 832 to 800 (commit |                          |             |
   |        | cycles.                                  |          | c2394b9), so that the bank keeps 64%     |                          |             |
   |        |                                          |          | utilization.                             |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-06  | Flat timing (func, slow) of the build of | medium   | Commit 3d4e0ae: each group count selects | Own check, make flat-    | Fixed       |
   |        | d42e9b7 read -9.8 ps at u_bank0 and      |          | between counts made ahead from its       | timing (flat setup,      |             |
   |        | u_bank3 u_append.group_count[21][10]     |          | register, as the overflow count does.    | func, slow)              |             |
   |        | from u_append.second_set[6]. The join    |          | Flat timing of the build of 63c0ab2      |                          |             |
   |        | and leave, decided late, fed an 11-bit   |          | reads no path inside a bank or across    |                          |             |
   |        | add-and-subtract chain of FA and MAJ     |          | its boundary under +16.7 ps at the slow  |                          |             |
   |        | cells, and the flat run adds the delay   |          | corner (RF-08 is on the top's ports).    |                          |             |
   |        | of inputs that switch together on the    |          |                                          |                          |             |
   |        | chain's MAJ cells.                       |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-07  | The routed top of the build of d42e9b7   | low      | Commits 8cfd0a1 and 650e094: each pin    | Clock report of the      | Fixed       |
   |        | brought the clock to u_bank2's pin at    |          | has a driver of its own in LVT, aimed no | top's final stage; eco   |             |
   |        | 313.0 ps and to u_bank3's at 319.3 ps at |          | later than 300 ps, and the eco stage     | report                   |             |
   |        | the slow corner, past the planned window |          | steps its flavour on the routed          |                          |             |
   |        | of 300 ps +/- 10 ps (specification,      |          | parasitics towards 300 ps. Pins at 300.6 |                          |             |
   |        | section 5.2). The clock stage aimed the  |          | to 302.4 ps (SS) in the top's final      |                          |             |
   |        | pins on placement estimates.             |          | clock report of the build of 63c0ab2.    |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-08  | Flat timing (func, slow) of the build of | medium   | Commits 4b3e679 and 0737438: global      | Own check, make flat-    | Fixed       |
   |        | 63c0ab2 read -26.9 ps on the output      |          | placement and its repair, and the repair | timing (flat setup,      |             |
   |        | port cc1_rsp_core[1] from                |          | on global routes, see the response ports | func, slow); sign-off's  |             |
   |        | u_core_table.rsp_core[3], and eight more |          | 60 ps tighter than the constraints, and  | timing of the top        |             |
   |        | cc*_rsp paths under 0, where the top's   |          | the repair on global routes sees input   |                          |             |
   |        | sign-off timing read +23.0 ps. Port      |          | delays 35 ps later, as sign-off reads    |                          |             |
   |        | budgets count from the register at the   |          | input port paths that much slower (the   |                          |             |
   |        | mean clock arrival. Flat, that register  |          | response margin alone left 24 paths from |                          |             |
   |        | is a bank's (u_bank3 slot 792), which    |          | cc5_valid at -25.3 ps in sign-off). Flat |                          |             |
   |        | shares only the trunk with the top's     |          | setup +22.8 ps and hold +7.8 ps on the   |                          |             |
   |        | registers, so the path kept 20.4 ps of   |          | build of 0737438; the response registers |                          |             |
   |        | reconvergence credit against 69.7 ps in  |          | sat up to 230 um from their ports.       |                          |             |
   |        | the flow's timing of the top.            |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-09  | Random choices that the bench makes in   | low      | None yet. A mend would seed a generator  | Not covered              | Open        |
   |        | its clk process (core think times,       |          | of the clk process from +seed, as        |                          |             |
   |        | switch types) do not follow +seed in the |          | switch_storm does.                       |                          |             |
   |        | simulator, so runs at other seeds vary   |          |                                          |                          |             |
   |        | less than their seed suggests. Seen      |          |                                          |                          |             |
   |        | while writing switch_storm, whose storms |          |                                          |                          |             |
   |        | draw from a generator of their own       |          |                                          |                          |             |
   |        | seeded by the run.                       |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
   | RF-10  | Two survivors of the bank's mutants      | medium   | None yet. A directed case would have the | Mutants check of the     | Open        |
   |        | check on the RTL of 07945bd change the   |          | pool refuse grants while heads of groups | bank (sign-off),         |             |
   |        | search of heads that leave the bank: its |          | 1 and then 0 of bank 0 leave, and while  | survivors 11 and 27      |             |
   |        | lowest group with bit 2 held at 1 (11),  |          | the head at slot 290 leaves, so that the |                          |             |
   |        | and bit 1 of group 9's slot held at 0    |          | search alone must find them; each mutant |                          |             |
   |        | (27). Both pass every run of the bench   |          | would then hang a SWITCH. Reasoned from  |                          |             |
   |        | in sign-off's simulator: SWITCHes to     |          | the RTL, not yet written or run.         |                          |             |
   |        | other banks leave by the mark and chain  |          |                                          |                          |             |
   |        | paths, and the storms of moves out of    |          |                                          |                          |             |
   |        | bank 0 and back never hand the search a  |          |                                          |                          |             |
   |        | head that the mutants would miss.        |          |                                          |                          |             |
   +--------+------------------------------------------+----------+------------------------------------------+--------------------------+-------------+
