.. ===========================================================================
.. model_messages.rst  message model of core table, banks and move pool
.. ===========================================================================

========================
Message model runs
========================

``model/oqm_messages.m`` holds the messages between the core table, two
banks of two slots and the move pool: three tags (tags 0 and 1 in bank 0,
tag 2 in bank 1), four descriptor indices, two cores, one shared pool place
and one exchange place per bank. Every signal across the boundary is a
counted pulse or a queue that the receiver takes in a step of its own:
marks, commit and head events, move grants, moves out, moves in and, with
the second credit rule, slot returns and the bank's late view of
``mi_req``. A message that a state does not expect stops the run. The move
rules follow ``oqm_move_pool`` and ``oqm_bank_alloc`` as they stand: counted
``mo_req`` and ``mo_gnt`` pulses with at most two grants held or asked for,
places kept as counts, an exchange opened only while the pool holds an entry
for the bank, and closed by the first departure to that bank, whose
exchange entry then takes over the place just left. A work-add needs a free
slot beyond the reserved ones and beyond a slot grant due in the same
cycle.

1 Results
=========

Each configuration runs in three scopes. SCOPE_POOL has ORDERED entries
only and fills both banks and the pool of one shared place. SCOPE_TYPES has
every type, retypes, switches to and from UNTAGGED and the response queue,
with at most two entries. SCOPE_EXCHANGE has two shared places and three
cores (section 4). The runs of ``make model`` are listed below (4 threads).
The standing runs keep one slot credit per bank (section 2).

.. table:: Message model runs

   ==============================  =========  ==========  ========  =======
   Run                             States     Rules       Time      Result
   ==============================  =========  ==========  ========  =======
   Standing credits, pool scope    5,811,482  26,409,708  120 s     pass
   Standing credits, types scope   3,883,840  14,954,946  90 s      pass
   Asked credits, pool scope       6,268,669  28,034,782  133 s     pass
   Asked credits, types scope      1,372,845  4,166,965   29 s      pass
   Standing credits, exchange      7,439,689  33,544,612  247 s     pass
   Asked credits, exchange         5,449,071  23,586,795  178 s     pass
   ==============================  =========  ==========  ========  =======

The asked runs let the bank see ``mi_req`` at once. With any lag allowed,
both scopes ran past five minutes (13.7 million states and more), so the
race of rule R3-20, a slot freed while ``mi_req`` is still low, is not
checked for that rule. With the view at once the pool never holds a credit
it does not need, and the cover of a returned credit holds only in the
lagged runs.

The checks are one place for every index in flight (slot, queue, wire or
pool store), the core table and every DONE naming the slot that holds their
entry, one head per flow, per-flow order at every join and leave, the
egress word against the DONE, both sides' counts of grants and credits, the
pool's stores against its shared and exchange counts, and that every state
with an entry in flight has a step that takes it on.

2 Counterexamples
=================

The first run with ``MOVE_CREDITS`` at 2 stopped after 72,340 states in a
state with no step left. Each empty bank had reserved both of its slots, so
the waiting work-adds could never start. In the RTL this costs two of 832
slots, not a deadlock, because a bank that refuses adds then holds 830
entries that drain. The model keeps one slot of its two for moves instead
(``MOVE_CREDITS`` 1), and a bench case fills one bank with work-adds alone
to show the two reserved slots.

The next run found a deadlock of the exchange. Bank 1 opened an exchange
against an entry waiting for it, and its entry left for bank 0. A work-add
took the slot that the move had freed before the slot grant was made, so
bank 1 was full again with its exchange still open and its next head
waiting for a grant that neither a shared place nor an exchange could give.
The RTL does not have this case, because ``add_room`` counts the grant
made in the same cycle. The model's add rule was corrected to match, and
the run then passed. The rule must stay when the credit rule changes.

A first run with two shared places, three cores, the pool scope's freedom
and the reservation by name of section 3 was cut at 600 s after 13.2
million states, with 460,000 still queued and no error yet. DONEs held
through a pending switch and DONEs of entries not yet placed make most of that space, so the exchange scope leaves them out
(section 4). With them out, the asked run ends after 5.4 million states.

3 Faults
========

Each fault constant breaks one rule, and ``make model-faults`` expects the
checker to stop with the line given below.

.. table:: Faults seen to fail

   ============================  ============================================  ===========
   Fault                         Checker stops with                            States
   ============================  ============================================  ===========
   ``FAULT_EARLY_FREE``          move grants counted on both sides             3,255
   ``FAULT_NO_EXCHANGE``         work in flight and no step to take it on      1,824,772
   ``FAULT_RESERVE_BY_ENTRY``    joined out of order                           2,011,694
   ============================  ============================================  ===========

``FAULT_RESERVE_BY_ENTRY`` restores the rule of a reservation by name. The
exchange names the oldest entry waiting for the bank, and every other slot
credit goes to the oldest entry not named. It runs in the asked exchange
configuration and stops after 33 steps. E1 and E2, entries of tag 1 in
bank 1, switch to tag 0, and both move to the pool's shared places. Bank 0
holds one entry, whose head switches to tag 1, and its other slot is free.
The pool grants bank 0 an exchange and names E1. Bank 0 then reserves its
free slot, the credit goes to E2, and E2 joins tag 0 ahead of E1. The
sequence of finding R2-2, a release while the exchange grant is on its way,
frees the slot later and ends the same way. The correct rule reaches that
sequence (cover "release while an exchange move is on its way and two
entries wait") and keeps the order.

4 Decisions and what is left out
================================

Rumur's liveness check (from every state a state with nothing in flight is
reachable) ran past five minutes in its second pass. It was replaced by the
invariant that a step is always enabled while work remains, which catches
a stuck state but not a cycle of steps without progress. The slot credits
are cut to one per bank, both rules, since two credits with the asked rule
ran past 14 million states, and one credit with a lagged ``mi_req`` ran past
13 million. With one credit the second outstanding slot
grant of the RTL is not explored, although two move grants are. The
request wire is folded into the pool's count, and the slot grant into the
pool's credit. A bank asks for a place when a head with a switch to another
bank finds no grant, not when the core table accepts the SWITCH. The
crossbar's DONE priority, the round robin among banks,
the response timing of the ports and the add tracker's delivery lane are
left out. The DONE of an entry not yet placed waits in its tracker row and
leaves once the commit event arrives, and the core is free at once. The
exchange case that needs a third bank (the specification, section 2.8,
rule 5) is outside two banks.

The exchange scope runs two shared places, three cores and four entries,
the least with which two entries of one flow wait in the pool while the
target bank is full and one of its heads waits for its move. Tag 0 lies in
bank 0 and tags 1 and 2 in bank 1, so bank 1 can release one flow's head
while another flow's head waits for a grant. Every ORDERED work-add and
switch is taken, both directions across the banks. It leaves out ATOMIC
and UNTAGGED entries and the response queue, as the pool scope does, and
also a DONE sent while the core's switch is pending or before its entry is
placed. Those two are checked only with a pool of one place, in the pool
and types scopes. Three shared places, a fourth core and a fifth entry were
not run.
