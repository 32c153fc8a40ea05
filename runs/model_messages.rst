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

Each configuration runs twice, once per scope. SCOPE_POOL has ORDERED
entries only and fills both banks and the pool. SCOPE_TYPES has every type,
retypes, switches to and from UNTAGGED and the response queue, with at most
two entries. The runs of ``make model`` are listed below (4 threads). The
standing runs keep one slot credit per bank (section 2).

.. table:: Message model runs

   ==============================  =========  ==========  ========  =======
   Run                             States     Rules       Time      Result
   ==============================  =========  ==========  ========  =======
   Standing credits, pool scope    5,811,482  26,409,708  120 s     pass
   Standing credits, types scope   3,883,840  14,954,946  90 s      pass
   Asked credits, pool scope       6,268,669  28,034,782  133 s     pass
   Asked credits, types scope      1,372,845  4,166,965   29 s      pass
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

3 Faults
========

Each fault constant breaks one rule, and ``make model-faults`` expects the
checker to stop with the line given below.

.. table:: Faults seen to fail

   =====================  ============================================  ===========
   Fault                  Checker stops with                            States
   =====================  ============================================  ===========
   ``FAULT_EARLY_FREE``   move grants counted on both sides             3,255
   ``FAULT_NO_EXCHANGE``  work in flight and no step to take it on      1,824,772
   =====================  ============================================  ===========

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
pool's credit. The crossbar's DONE priority, the round robin among banks,
the response timing of the ports and the add tracker's delivery lane are
left out. The DONE of an entry not yet placed waits in its tracker row and
leaves once the commit event arrives, and the core is free at once. The
pool of two shared places was not run, since the pool scope with one place
already takes two minutes. The exchange case that needs a third bank (the
specification, section 2.8, rule 5) is outside two banks.
