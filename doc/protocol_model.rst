Ordering protocol models
========================

The ordering rules of the specification are checked by two Murphi models in
``model/``. The message model (``model/messages.m``) contains the units that
exchange messages: the L2 port, the tag path with its slots and waiter list,
both transaction queues with their hazard and age matrices, the command and
read FIFOs of both pseudo-channels, HBM, the write buffer and AXI4. The
pipeline model (``model/pipeline.m``) contains the request pipeline from C0
to C4, cycle by cycle, with the slot registers, one tag RAM word, the tag
write stage, the waiter list, the hazard matrix and the fill return. Both
are checked with rumur. They are not part of CI.

Running the models
------------------

The commands below build into ``/var/cache/nakuru/model`` and use four
threads. ``FAULT`` selects a variant with one rule removed, and ``RESERVE``
sets the ready rule's reserve in the pipeline model.

.. code-block:: sh

   out=/var/cache/nakuru/model
   mkdir -p $out
   rumur --deadlock-detection stuck --threads 4 -o $out/messages.c model/messages.m
   cc -O2 -mcx16 -o $out/messages $out/messages.c -lpthread
   $out/messages
   rumur --deadlock-detection off --threads 4 -o $out/pipeline.c model/pipeline.m
   cc -O2 -mcx16 -o $out/pipeline $out/pipeline.c -lpthread
   $out/pipeline

   # one variant, for example fault 10 of the message model
   sed 's/^  FAULT : 0;/  FAULT : 10;/' model/messages.m > $out/messages_10.m
   rumur --deadlock-detection stuck --threads 4 -o $out/messages_10.c $out/messages_10.m
   cc -O2 -mcx16 -o $out/messages_10 $out/messages_10.c -lpthread
   $out/messages_10

A model passes when its verifier prints ``No error found`` and exits with 0.
Every variant must exit with 1 and report the check listed in the tables
below, except fault 4 of the message model.

Message model
-------------

Every request is for one of six sectors: A and B share set 0 in PC0, D is in
a burst that shares tag-cache slot 0 with the burst of A and B, E is in PC1
with its tag burst in PC0, and U is uncached. A start state picks one of
four scenarios and the cache contents, and the port then sends any sequence
of requests allowed by the scenario.

.. list-table::
   :header-rows: 1

   * - scenario
     - requests
     - start states
   * - set conflict
     - 3 of read, read with allocate = 0, full write, partial write to A or B
     - set 0 empty, A clean, A dirty or B dirty, burst cached or not
   * - slot conflict
     - 3 of read or full write to A or D
     - slot 0 empty, burst of A clean or dirty, burst of D dirty
   * - pseudo-channels
     - 4 reads of A or E
     - cold
   * - uncached
     - 3 of read, full write or partial write to U
     - empty

Each queue has 3 entries, each command FIFO 2 places, each read FIFO 2
credits with 1 kept for probes, and AXI4 3 outstanding transfers that the
subordinate completes in any order. A sector holds two bytes, so that a
partial write (low byte) can be told from a full write. The ready rule is
reduced to its claims: a cached request is accepted when its own queue has
one free entry beyond the claims of the requests not yet classed, and the
other queue two. The tag path is atomic, and a waiter re-lookup is blocked
while the head request cannot be allocated, as in C3.

Every message is checked against the state of its receiver, and any message
that the receiver does not expect stops the check. The other checks are:

- data: every read returns the value that a ghost memory, written in port
  order, holds when the read is accepted, and when the block is idle every
  sector holds the ghost value in HBM or in the pool;
- order: no HBM command is issued while an older entry with the same key
  still has an HBM command to issue;
- ownership: a filling slot has exactly one probe, a clean slot matches its
  tag burst in HBM, and no hazard bit names an entry that has released its
  column;
- deadlock: every state other than the idle end state has a successor.
  Every rule advances a request, an entry or a message, so the state graph
  has no cycles and this check also shows that every request is answered.

Pipeline model
--------------

One core clock is one rule. Its inputs are the port's request, the entry
that the scheduler completes, the arrival of a tag burst and the completion
of a tag write-back. Requests go to four sectors: A and B share set 0, C
shares the tag RAM word of set 0, and D is in the burst that shares slot 0.
Up to three requests are sent, each a read, and for A, B and D also a full
write (partial for A). The queue has 6 entries, the other pseudo-channel 6,
and the waiter list 2 places. The ready rule is as specified. The
specification does not say whether ``l2_req_ready`` is registered. The model
computes it in the same cycle.

The outcome of every request is compared at C2 with the outcome in port
order, and when the block is idle the tags in the slot or in HBM must match
the port-order tags. The tag RAM port may have one user per cycle.
Allocation at C3 must find a free entry, and the waiter list must not
overflow. Every request must be allocated and completed from every state
(a rumur liveness property), which also covers a held pipeline.

Results
-------

The runs below used four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 2,861,900
     - 10,558,875
     - 48 s
     - no error
   * - pipeline model, reserve 3
     - 426,969
     - 1,265,832
     - 55 s
     - no error
   * - pipeline model, reserve 0
     - 464,641
     - 1,352,298
     - 63 s
     - no error

The pipeline model also passes with a reserve of 0, because it computes the
ready in the same cycle. The reserve of three is kept for a registered ready
and was not checked in that form.

Counterexamples and rules
-------------------------

Two faults were found in the specification as it stands. The rules that fix
them are in both models and must be added to the specification (Hazards and
order):

- An entry may start an AXI4 transfer only when its hazard row is empty, as
  for an HBM command. Without it, an uncached read of U overtakes an older
  uncached write of U before the write's AW is sent, because an uncached
  entry issues no HBM command.
- A new entry sets a hazard bit only against an older entry that still
  holds its column. Without it, a read of A sets a bit against an older hit
  on A whose column was released at its RD, and the bit is never cleared.

Each variant below removes one rule, and each counterexample is a directed
test.

.. list-table:: Message model
   :header-rows: 1

   * - fault
     - rule removed
     - check that fails
     - test
   * - 1
     - hazard column held to the last command of a partial write
     - order
     - ``model_partial_write_then_full``
   * - 2
     - waiters resolved one at a time, each after the previous update
     - data
     - ``model_waiters_in_order``
   * - 3
     - partial write miss written around
     - data
     - ``model_partial_write_miss``
   * - 4
     - AXI4 manager holds a transfer behind one to the same sector
     - none (see below)
     -
   * - 5
     - ready rule claims two entries in the other queue
     - deadlock
     - ``model_probe_reserve``
   * - 6
     - read data parked in the write buffer, FIFO heads never wait
     - deadlock
     - ``model_read_fifo_heads``
   * - 7
     - TAG_WB and probe of one burst share the hazard key
     - order
     - ``model_tag_writeback_order``
   * - 8
     - request held in C1 while its slot fills for another burst
     - ownership
     - ``model_busy_slot``
   * - 9
     - hazard bits only against entries that hold their column
     - ownership
     - ``model_hazard_released_column``
   * - 10
     - AXI4 transfers wait for an empty hazard row
     - data
     - ``model_uncached_write_read``

.. list-table:: Pipeline model (reserve 0)
   :header-rows: 1

   * - fault
     - rule removed
     - check that fails
     - test
   * - 1
     - forwarding from the tag write stage into C2
     - outcome at C2
     - ``model_forward_write_stage``
   * - 2
     - C1 held for a tag RAM write
     - tag RAM port
     - ``model_c1_hold_tag_write``
   * - 3
     - re-lookup ahead of a request held in C1
     - liveness
     - ``model_relookup_past_held``
   * - 4
     - new hazard row masked by the column cleared in that cycle
     - ownership
     - ``model_hazard_same_cycle``
   * - 5
     - waiter list full counts waiters in C2 and C3
     - list overflow
     - ``model_waiter_list_full``
   * - 6
     - write-back copy of the old burst forwarded in C2
     - tags when idle
     - ``model_tag_writeback_copy``

Pipeline faults 3 and 5 rest on decisions that the specification leaves
open. The models take the decisions below, and the specification must state
them (Request pipeline):

- A held request in C1 does not block re-lookups. The waiter-list head
  issues its tag RAM read in place of C1, and the held request stays.
  Otherwise a request held for a slot waits for waiters whose re-lookup
  needs C1, and the pipeline stops.
- C1 is held when the waiter list, together with the waiters in C2 and C3,
  fills the list.

Fault 4 of the message model does not fail. Every pair of AXI4 transfers to
one sector belongs to entries with the same hazard key, and the younger
transfer already waits for the older entry's column. The manager's own hold
is kept as the interface document requires, but the model does not show
that it is needed.

What the models leave out
-------------------------

- Resets, rate changes, DFI replay, refresh and DRAM timing.
- Error responses on AXI4 and the allocate = 0 write.
- Bytes beyond two per sector, and more than one tag entry per set.
- The pipeline model has one tag-cache slot. The one-cycle C1 hold for a
  returning tag burst is modelled, but it cannot be violated because no
  lookup reads the tag RAM while the only slot fills.
- The pipeline model abstracts the queues to allocation, hazards and
  completion, and the other pseudo-channel to a count of entries.
- Scheduling is free in the message model: any ready entry may be picked.
- The ready rule's reserve of three with a registered ``l2_req_ready``.
- Sizes above those given here. With four requests in every scenario the
  message model ran past five minutes.
