Protocol models
===============

We check the snoop filter protocol with two Murphi models before the RTL is trusted.
The message model covers the modules, the links, the banks and the home agent at the level of whole messages.
The pipeline model covers one bank cycle by cycle, with the top's response path and every credit loop.
Both run with ``make model`` (Rumur, generated C compiled with ``-O2 -mcx16``, 4 threads), outside CI.
Outputs go to ``build/model``.

Message model
-------------

``model/sf_message.m`` holds two modules, three lines and two banks.
Lines 0 and 1 map to the one set of bank 0, and line 2 maps to bank 1.
Each module keeps a state (I, S or E) for every line and has at most one request outstanding.
A module in I sends a read or a read-exclusive, a module in S can upgrade with a read-exclusive, and a module in S or E can evict, which sends a notice.
Requests and notices wait in the router until the slice has a credit, and the request credit comes back when the response flit leaves the east edge and the notice credit when the notice issues.

Each bank keeps its operations in arrival order.
A notice issues only when no older notice is queued, and a lookup issues only when no older lookup and no older notice of the same line is queued, which is the order rule of the interface note and nothing stricter.
The lookup applies the interface note's update rules and appends its response flit, with any back-invalidation, to the east queue.
The home agent takes one flit at a time: it back-invalidates the victim's presence, invalidates every other module in the reported presence for a read-exclusive, downgrades an exclusive holder for a read, and then grants the line to the requester (E when the interface note's state rule gives exclusive, else S).

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - Presence covers every holder
     - invariant: a module that holds a line is in the entry's presence, or in the back-invalidated presence of a flit not yet taken, or is invalidated by a read-exclusive flit not yet taken
   * - At most one exclusive holder
     - invariant: a module in E is the only holder
   * - One entry per line
     - invariant over the ways of a set
   * - No lost message
     - invariants: request credits equal 2 less queued lookups and flits, notice credits equal 1 less queued notices
   * - Unexpected messages
     - assertions: a grant without a request, a downgrade of a shared copy
   * - No deadlock
     - liveness: from every state all queues and requests can drain, and no state is stuck

Pipeline model
--------------

``model/sf_pipeline.m`` advances one bank and the top's response path by one mesh cycle per rule.
Each cycle may bring a lookup, a notice and a response credit from the home agent, and the home agent can stop granting for good at any time.

* B0 issues a notice when one waits and either four lookups have passed it or no lookup is ready, else a ready lookup, else a write slot that drains the oldest write-buffer entry.
  A read issues only while the write buffer has a free entry for it and for each operation in B1 and B2.
  A lookup is ready when it heads the lookup queue, the bank holds a response credit, and no notice of the same line that arrived before it or in its cycle is queued.
* B1 takes the youngest write-buffer entry, else the macro contents.
* B2 takes the result of the operation in B3 (one cycle ahead) when there is one, computes the new set image and inserts it into the write buffer at the end of the cycle.
* A drain writes the macros one cycle after its slot, and the entry stays visible to B1 until then.
* B3 puts the response into the top's queue of the bank. Moving a response from that queue to the east register returns the bank's response credit, and a flit on the east pins uses a home agent credit and returns a request credit.

Every operation also runs through a sequential shadow of the set when it issues.
B2 must see exactly the shadow's image from just before that operation, so every earlier operation at every distance must be visible.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - Every operation sees every earlier one
     - assertion at B2 against the shadow, and the idle macro contents equal the shadow
   * - No overflow
     - assertions on the write-buffer insert and the top queue
   * - No lost or duplicated response
     - invariants on request and response credits
   * - Per-bank order
     - assertion: flits leave with consecutive issue numbers
   * - Notices issue while ``rsp_credit`` is withheld
     - liveness: the notice queue and the pipeline can always drain
   * - Every lookup is answered
     - liveness, while the home agent still grants

Sizes and run times
-------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - Message
     - 2 modules, 2 banks, 1 way in bank 0's set, 2 request and 1 notice credits
     - 639,302
     - 10 s
   * - Pipeline
     - 1 module, 2 lines, 2 ways, write buffer of 2, 3 request and 1 notice credits, top queue of 1, 1 home agent credit
     - 1,560,080
     - 167 s
   * - Message without the mesh rule
     - as the message model
     - fails after 12 rules
     - under 1 s

The whole ``make model`` took 3 min 16 s on this machine.

What the models leave out
-------------------------

* The message model has one way in bank 0's set so that two lines collide and victims happen.
  With two ways a victim needs a third line, and that size (three lines in bank 0, one in bank 1) had passed 24.7 million states after 258 s without finishing, so it was cut down.
* The pipeline model has one module, because two modules had not finished after 240 s.
  Read and read-exclusive still differ in it only through the state field.
* With two lines and two ways the pipeline model never chooses a victim, so the forwarding of the victim pointer is not exercised. The message model covers victims.
* Activity counts, the predictor and training are left out. The victim in the message model is a free choice among the ways, which covers every predictor outcome. The pipeline model uses the pointer alone.
* Failed ways, parity injection, entry reads and the reset sweep are left out.
* The write buffer holds a whole set image and the drain writes all of it. The way mask only saves macro writes and is not modelled.
* The top's I0 and I1 stages and the merge of eight banks are left out. The message model merges its two banks in any order, and the pipeline model has one bank.
* The home agent finishes its snoops and the grant of one flit before it takes the next. Snoops that race with later flits are outside the filter and are not modelled.

Findings
--------

Both models pass at the sizes above.
Without the mesh rule the message model fails the presence check, which is the case that the mesh rule of the interface note (Order) exists for.
The failing trace, with module 1 and line 0:

#. Module 1 reads line 0. The lookup allocates the entry, and the home agent grants E.
#. Module 1 evicts line 0, and its notice stays in the router.
#. Module 1 reads line 0 again, and this request is accepted before the notice.
#. The notice is accepted after the request.
#. The lookup issues first, which the order rule allows, and sets presence {1}.
#. The notice issues and clears module 1. The entry becomes invalid.
#. The home agent grants E to module 1, which now holds the line with no entry tracking it.

This becomes a testbench run that holds a notice behind a re-request of the same module and line and checks that the entry loses the module, so that the rule stays on the mesh.

The pipeline model found one fault of its own bookkeeping (a lookup's count of older notices went below zero when a notice issued) and no fault of the pipeline rules.

Each check was seen to fail once on a changed model:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing check
   * - B2 forward removed
     - B2 sees a stale set
   * - Reservation counts only the new read
     - write buffer overflow
   * - A notice waits for a response credit
     - liveness of notices while the home agent withholds credits
   * - A lookup may pass an older notice of its line
     - presence covers every holder
   * - The home agent skips the invalidations of a read-exclusive
     - presence covers every holder

The per-bank order assertion and the exclusive-holder invariant were not seen to fail on a changed model.

Decisions
---------

These rules of the interface note and the plan were incomplete for the models, and we decided them as follows.

* The home agent invalidates the reported presence, other than the requester, on a read-exclusive, and downgrades an exclusive holder on a read. It grants E exactly when the filter's new state is exclusive.
* A module with a request outstanding for a line does not evict that line, and it does not evict a line while its own notice for that line is still in the router.
* An operation that changes nothing (a notice miss) inserts nothing into the write buffer, but it still counts in the reservation.
* The write buffer depth in the model is 2, the smallest at which two reads issue back to back, so that the B2 forward is used. Any depth of one or more keeps the reservation rule safe.
* The waiting notice counter starts when a notice is queued and counts each lookup issued while one waits. It resets when a notice issues.
* A drain slot is taken only when no read can issue, and only one drain is in progress at a time.
* A lookup and a notice arriving in one cycle are queued notice first, so the lookup waits for the notice.
