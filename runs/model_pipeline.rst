.. ===========================================================================
.. model_pipeline.rst  bank pipeline model by cycle
.. ===========================================================================

========================
Bank pipeline model runs
========================

``model/oqm_bank_pipe.m`` runs one bank cycle by cycle, one rule per clock
edge, with a work-add and one registered mark as the inputs of the cycle.
It follows the stages of ``oqm_bank_append``, ``oqm_bank_hol``,
``oqm_bank_state`` and ``oqm_bank_alloc``. The append pipeline starts on
even cycles, reads the tag macro in S0, compares in S1 with the previous
tag word forwarded from the write register, and commits in S2, where the
old tail is judged by the way's valid flop as seen in S1 and any clear
while the commit is held. The engine has its address stage (fast path,
chain, move out or search, in that order), the first data stage (link word
or held link write, release or departure) and the second data stage
(successor marked head, flow cleared, relink pushed, chain decided with a
DONE of the same cycle). The searches and the allocator run two cycles
behind the flops, with the recent slot and the claimed slots masked as in
the RTL, and link writes that meet an engine read wait in the hold
registers while the commit is held.

1 Results
=========

The run of ``make model`` is listed below (4 threads). The model has three
slots, one set of one way, two tags, so that the second tag of the set
joins the overflow list, and three descriptor indices.

.. table:: Pipeline model run

   ==========================  =========  ==========  ========  =======
   Run                         States     Rules       Time      Result
   ==========================  =========  ==========  ========  =======
   Three slots, one way        5,603,179  15,279,373  127 s     pass
   ==========================  =========  ==========  ========  =======

The checks are that every slot is owned once, that the engine only takes a
head with work and reads the word of the entry it holds, that a list member
is head only at the front of its list, that lists are linked in join order
and their front is head whenever the bank is quiet, that a tag is in one
list only, and the overflow count. Every departure is checked against the
join order of its flow and of the overflow list.

2 Counterexamples
=================

The first runs stopped on faults of the model, each fixed to match the RTL.
The allocator was first fed from free flops two cycles old with the claim
mask applied at use, which gave one slot to two adds. In the RTL the mask
is applied a cycle earlier, when the slot register is loaded. The commit
then wrote the head flop of its slot as "not head" over the head that the
engine's forward set in the same cycle, where the RTL ORs the two. With
both fixed, no counterexample was found in the RTL's pipeline.

3 Faults
========

Without the forward, an append behind a tail that the engine is releasing
leaves the new entry behind a slot that has gone, never head. With the
tail judged by its valid flop, a relink of a flow's only entry keeps the
slot valid, so an add of that tag links behind it and is stranded, the
case of R3-3.

Each fault constant breaks one rule, and ``make model-faults`` expects the
checker to stop with the line given below.

.. table:: Faults seen to fail

   =====================  ==============================  ===========
   Fault                  Checker stops with              States
   =====================  ==============================  ===========
   ``FAULT_NO_FORWARD``   front of a list is its head     234
   ``FAULT_VALID_TAIL``   front of a list is its head     5,389
   =====================  ==============================  ===========

4 Decisions and what is left out
================================

The model was cut twice to end within five minutes. Three slots, two ways,
three tags and four indices ran past 15 million states, and so did three
indices. The run therefore has one way, two tags and three indices, and no
switches to another bank, so the remote search and ``mo_req`` are not
exercised. Rumur's liveness checks (every done entry released, every switch
leaving, every append committing) ran past five minutes in their second
pass and were removed. Progress rests on the list checks in quiet states,
which a lost mark or a stranded append breaks, but a bank that never
becomes quiet is not caught. Release credits and move grants are taken as
always there, so their stalls are not exercised. Moves in, UNTAGGED
entries, ATOMIC head events and retypes are left out, and each slot has a
link macro of its own, so two writes never meet on one macro.
