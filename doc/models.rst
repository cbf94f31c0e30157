Protocol models
===============

We check two parts of Roslyn-HFU with Murphi models before their RTL: the fold protocol between a node and its upstream neighbours, and the read-modify-write pipeline of one bank. Both models are in ``model/murphi`` and run with rumur (Debian package ``rumur``). ``make model`` builds and runs them, then builds the seeded faults below and requires each to be caught. It is not part of CI. Generated C, verifiers and logs go to ``build/model``.

.. code-block:: text

   make -C model/murphi models    # the two models
   make -C model/murphi broken    # seeded faults, each must fail
   make -C model/murphi           # both

The verifiers are compiled with ``cc -O2 -mcx16`` and run on 4 threads. A run that takes more than 300 s, crashes or reports an error fails the target. A seeded fault passes only when the verifier completes and reports the error.

Fold protocol
-------------

``fold_protocol.m`` holds one receiving node and one sender for each phase (the -x, -y and -z neighbours). Flits and credits travel on one channel per neighbour and direction, in order, and each message is delivered after an arbitrary number of other steps. This covers any pair of different delays, and any start skew between the nodes.

The receiver follows the specification's Credits and Barrier sections:

- credits are numbered over all phases, and credit n is granted only when slot ``n mod SLOTS`` is free
- no credit of phase p+1 goes out before every credit of phase p
- the k-th flit of phase p is written into the slot that the k-th credit of phase p reserved
- slots are read in credit order, and a flit of a later phase stays in its slot until the barrier of the current phase has passed
- the barrier passes when the slot read pointer is past the last credit of the phase, every flit of the phase has arrived and no accumulate is in flight
- inbound flits are dropped in reset, while idle and when their epoch differs from the fold's

Each sender keeps its credit counts by epoch in its top logic, idle and busy alike, and drops only the credits that arrive in reset. At a start with epoch e it clears the count of the other epoch and spends the count of epoch e. Phase x senders may send from their start, and the y and z senders after their own barrier, which is a free step of the model. A sender finishes its fold after its last flit and can start the next one at once, so a neighbour can start fold k+1 while the receiver still works on fold k, and the receiver can start fold k+1 while a neighbour still finishes fold k.

A core reset of the receiver can occur once, at any point of a fold. It aborts the fold and clears the receiver. Every other node is then reset too, at any later point, and no node starts again until every node is out of reset and no flit or credit is in the network (see the findings). The next fold uses the opposite epoch.

The model reports an error for any message that its receiving state does not expect: a flit without a credit, a flit out of walk order, a flit for an occupied or foreign slot, a flit of an old fold that passes the epoch filter, and a credit beyond the flits that the sender still has to send.

==================  =============================================================
property            check
==================  =============================================================
deadlock            liveness: from every state, a state is reachable in which
                    every node has completed every fold and the network is empty
order               every accumulate is written in phase order and, within the
                    phase, in walk order
buffer ownership    a flit is only written into a slot reserved by its own credit,
                    and a slot is never written while full
data                the walk-order check at write-back, together with completion,
                    adds every sent value exactly once
==================  =============================================================

Sizes: 3 phases of 3 flits, 2 slots, 3 folds in sequence (epochs 0, 1, 0), 2 accumulates in flight, one core reset. With 3 flits and 2 slots, slots are reused inside a phase and the first credit of a phase lands on a different slot in each phase.

What the model leaves out:

- the receiver's own sends and the send reads, which are the same protocol seen from the neighbour's side
- the fused drain and its buffer reservation, the reorder buffers and their tags
- the bank side of accumulates, which is modelled as one in-order queue between slot read and write-back (each bank keeps its own accumulates in order, and the barrier only needs all of them written)
- phases with different flit counts, and slot counts other than 2 (the reserve and read rules do not depend on the count)
- a reset of a neighbour as the cause of the abort, and a core reset while idle

Bank pipeline
-------------

``bank_pipeline.m`` is one bank, one rule firing per clock cycle, with the stages of the specification's Bank partition section. Two sources send requests: the fold accumulate source (one or both halves plus one, and a clear mask on some of its halves, returning when any half is final) and the fold read source (adds zero, clears one or both halves, always returns). A spread point is an accumulate without a final half, so it is covered.

Per cycle, in the order of the hardware:

- the return stage presents its sums
- the add stage adds to its operand, takes the written word of the return stage instead when the addresses match, writes the sum or zero for each half at the end of the cycle, and passes both the sum and the written word to the return stage
- the read stage takes the SRAM output, or the return stage's written word when the addresses match
- the SRAM reads the address of the arbitration stage and writes the add stage's word at the same edge, and the read returns the old data
- each source offers at most one request, which goes to the arbiter directly when its queue is empty and to the tail of its queue otherwise
- a round-robin arbiter grants one queue head (or bypassed request) a cycle, and the priority passes to the other source

A reference memory applies each operation when it is granted. The granted operation carries the reference's sum and written word as ghost fields.

==================  =============================================================
property            check
==================  =============================================================
data                the add stage's sum and written word equal the reference's,
                    for every operation
returns             every return carries the reference's sum
order and clears    whenever the queues and stages are empty, every word equals
                    the reference, and the saturation flag equals the reference's
==================  =============================================================

Sizes: queue depth 2, 2 addresses, half values 0 to 3 saturating at 3, five operations in one run. Six operations explore 53,961,316 states in 1,224 s, which is over the limit, so we stop at five. Five operations cover back-to-back and every-other-cycle collisions on one word in all clear patterns, and a queue filling while the other source holds the arbiter. They do not cover both queues full with every stage busy, which takes eight.

What the model leaves out:

- the four spread sources, and the top's credit loop (a source may send whenever its queue has a free entry, which allows every timing that the credits allow)
- signed 32-bit saturation, which the model replaces by unsigned 2-bit saturation with the same sticky flag
- the clear of the SRAMs after reset, the quiet flags, the stall counter and the choice of one of the five SRAMs

Results
-------

================  ==========  ===========  =====  ========
model             states      rules fired  time   result
================  ==========  ===========  =====  ========
fold_protocol     98,896      447,457      3 s    no error
bank_pipeline     8,291,696   36,733,152   153 s  no error
================  ==========  ===========  =====  ========

Seeded faults are switched by the constant ``VARIANT`` in each model. The Makefile writes each variant to ``build/model`` and requires an error.

The states and time of a seeded fault are those explored before the first error. They vary from run to run with the timing of the 4 threads, and so can the error that is reported first. The table gives the range of two runs.

===============  ==========================================================  =================================================  ======================  ==========
variant          fault                                                       reported                                           states                  time
===============  ==========================================================  =================================================  ======================  ==========
fold_protocol 1  credits dropped while idle or of the other epoch            liveness, every fold completes                     90,714                  5 to 6 s
fold_protocol 2  one inbound queue read in arrival order                     liveness, every fold completes                     99,196                  2 to 4 s
fold_protocol 4  restart before the network has drained                      flit out of walk order, or flit without a credit   50,696 to 101,112       1 s
bank_pipeline 1  no forwarding into the read stage                           add stage misses an earlier operation on its word  673,645 to 1,518,036    4 to 13 s
bank_pipeline 2  forwarding of the returned sum instead of the written word  as above                                           1,375,666 to 1,594,700  11 to 12 s
bank_pipeline 3  no forwarding into the add stage                            as above                                           527,853 to 1,814,071    3 to 14 s
===============  ==========================================================  =================================================  ======================  ==========

``fold_protocol`` variant 3 lets later-phase flits through before the barrier. It finds no error (121,960 states), because slots are read in credit order and accumulates stay in phase order anyway. The hold matters for the timing of the quiet flag, which the model does not have, so it is not in the seeded set.

Fold time, and the 1,200-cycle budget, are outside both models.

Findings
--------

Flush after an aborted fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's Resets section says that every node is flushed before the next start, without saying what a flush is. Resetting every node is not enough, because the epoch is one bit. Variant 4 restarts once every node is out of reset but with messages still in the network:

#. Fold 0 (epoch 0). The receiver grants phase x credits 0 and 1 to the -x neighbour, and both are still in the network.
#. A core reset of the receiver aborts the fold. Every node is reset and released.
#. The receiver starts fold 1 (epoch 1) and grants epoch 1 credits behind the two stale ones.
#. Stale credit 0 reaches the idle neighbour and is counted for epoch 0. The neighbour starts fold 1, which clears its epoch 0 count. Stale credit 1 arrives next and is counted for epoch 0, where it stays.
#. Fold 1 completes on the neighbour, which starts fold 2 (epoch 0) while the receiver is still in fold 1. The neighbour spends the stale credit and sends phase x flit 0 of fold 2.
#. The receiver is still in epoch 1 and drops the flit. In fold 2 the first phase x flit that it sees is flit 1, so four points are lost, and the neighbour is one credit ahead of the receiver for the rest of the fold. Depending on the interleaving, the model reports either the flit out of walk order or a later flit that has no credit.

The count of the other epoch cannot simply be dropped while busy, because a neighbour that starts the next fold early grants exactly such credits. The specification's Resets section and the integration notes now define the flush: after an aborted fold, every node's core is held in reset until no flit or credit of that fold can still be in the network (longer than the network's worst-case delivery time after the last node entered reset), and no node starts until every node has left reset. Credits that arrive during reset are already dropped. The model restarts only with an empty network and passes. The bench run ``core_reset`` repeats the trace: a core reset of this node with credits in flight, then two clean folds with exact sums.

Barrier condition
~~~~~~~~~~~~~~~~~

Our first version passed the barrier when every phase p flit had arrived and no accumulate was in flight, and it failed at once: received flits still waiting in their slots had not been issued yet. The specification's quiet-flag rule (accumulate request register empty for three cycles, then the accumulate quiet flag) has the same gap whenever a received flit waits in its slot while the request register is empty. The specification therefore requires every phase p flit to have been read from its slot, together with the quiet-flag rule.

Forwarding in the bank pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification forwards "from every later stage into the add stage". When an operation is in the add stage, only the return stage is later, which covers the operation one cycle ahead. The operation two cycles ahead wrote its word at the same edge as the SRAM read of the later one, the read returned old data, and it has left the pipeline by the time the later one adds. Variant 1 shows it:

#. Cycle 1: an accumulate of +1 into word 0, half 0, is granted.
#. Cycle 3: a fold read of word 0, half 0, is granted. At the end of the cycle the accumulate writes 1 and the read's SRAM access returns the old 0.
#. Cycle 5: the read adds zero to 0 and returns 0 instead of 1.

The model forwards the return stage's word into the read stage, which catches the operation two ahead, and again into the add stage, which catches the operation one ahead. Both paths start at a register, not at the adder. The forwarded value must be the written word, with the cleared halves zero. Variant 2 forwards the returned sum instead: a final accumulate of +1 on both halves of word 0 returns (1, 1) and writes (0, 0), and a second one two cycles later starts from (1, 1) and returns 2 on each half instead of 1. The Bank partition section of the specification now states both forwarding paths and the forwarded value. The bench run ``same_address`` covers operations on one word every cycle from the spread ports. A final accumulate followed two cycles later by a read-clear of the same half cannot be set up from the ports, because the barrier separates them, so that case rests on the model.

Other decisions
~~~~~~~~~~~~~~~

- A credit that arrives in the cycle in which a fold starts is counted in the model, because the start is one step. The RTL must add it to the count that is handed to the fold partition, not drop it.
- The model issues the slot reads in credit order and checks walk order at write-back. In the hardware, order within a word is kept by the bank's in-order accumulate queue, and the model does not check order across different words.
- A bypassed request never occupies a queue entry. The specification does not say whether it still returns a credit pulse to the top. The model does not need it, but the RTL must return exactly one credit for each request, bypassed or queued.
