.. ----------------------------------------------------------------------
.. models.rst
.. Murphi models of the fill, update and lookup order
.. ----------------------------------------------------------------------

====================
Protocol models
====================

The order of lookups, fills and updates in a slice is checked on two Murphi
models with the rumur model checker. The message model follows the miss,
fetch, FILL and UPDATE messages of one slice with its host, across core
resets. The pipeline model follows one slice cycle by cycle, from the request
queue through S1, S2 and S3 and the fill and update writer, with the tags, the
data rows, the tie flags, the blocked-set vector and the miss entries. Both
are kept at the smallest sizes at which requests collide, so that a
counterexample is short enough to replay on the testbench.

1 Models and results
====================

``make model`` runs ``model/run.sh``. The script generates each verifier with
four threads, compiles it with ``gcc -O2 -mcx16`` and runs it with a limit of
300 s, writing the C sources and logs to ``build/model``. A model passes when
rumur finds no error, which covers every assertion, invariant and liveness
property and requires every cover statement to be hit at least once. The
script then switches off, one at a time, each rule of section 4 that a model
carries as a constant and requires the counterexample to appear again. The
sizes and the results of the last run are given in the following table. The
times are wall-clock times of the verifier alone on a shared 15-core machine,
and most of the pipeline model's time is its liveness check.

.. table:: Models and results

   ================  ==============================================  =========  ======
   Model             Sizes                                           States     Time
   ================  ==============================================  =========  ======
   fsc_messages.m    1 slice, 2 sets, 3 buckets, 2 miss entries,     304,948    5 s
                     versions 0 to 2 of one bucket, 3 queued
                     messages, 2 core resets
   fsc_pipeline.m    2 pipes, queue depth 2, 2 sets of 4 ways,       2,659,983  191 s
                     1 miss entry, 1 result credit, versions 0 and
                     1 of one bucket
   ================  ==============================================  =========  ======

A liveness property holds when some state that satisfies it can be reached
from every reachable state. Rumur assumes no fairness, so a wait that hostile
traffic can stretch without bound is not reported.

2 Message model
===============

2.1 Contents
------------

Buckets 0 and 1 share set 0 and bucket 2 is alone in set 1. Only bucket 0
changes, and buckets 1 and 2 supply the evictions and a second fetch in
flight. A lookup is one step. It hits when its set holds its bucket, and it
otherwise allocates a free miss entry unless an entry is pending for the set.
A pending entry sends one fetch. The host takes it, reads the bucket from its
table at some later step and answers with a FILL of the version that it read.
A software change writes the new version into the host table and later queues
an UPDATE. The fill source holds up to three messages, in stream order.

A message is a header beat and a last beat, and the block acts on it at the
last beat. A core reset clears the sets, the miss entries and the host's fetch
engine, which also withdraws every FILL that the source has not started. The
source finishes a message that it has started, and the block discards beats up
to and including the next last beat. A state from which a reset can still be
taken is excused from the liveness properties, because every state that is
reachable without a reset is also reachable after a reset taken at the start.

2.2 Properties
--------------

The properties of the message model are listed in the following table. The
quoted names are those that the verifier prints.

.. table:: Message model properties

   ==========  ==========  ================================================================
   Class       Kind        Property
   ==========  ==========  ================================================================
   Ownership   Assertion   A FILL reaches a pending entry of the allocation that it
                           answers ("fill answers a free or reused miss entry")
   Ownership   Assertion   A fetch leaves only while no fetch or FILL with its tag is
                           outstanding ("second fetch with one tag")
   Ownership   Invariant   At most one pending miss entry per set
   Data        Invariant   A cached bucket holds a version that the host table has held
                           ("cached version is one the host has had")
   Data        Invariant   With no message, fetch or change outstanding, every cached
                           bucket holds the host's current version
   Order       Assertion   The versions that lookups of bucket 0 return never go backwards
   Framing     Assertion   No message is taken without its header, and no header is taken
                           as a rule beat
   Deadlock    Liveness    Every miss entry is answered, and the fill stream drains
   ==========  ==========  ================================================================

An entry that is allocated sends exactly one fetch, because it can only be
freed by the FILL that answers its fetch and the liveness property requires
it to be freed.

3 Pipeline model
================

3.1 Contents
------------

Buckets A and B share set 0 and bucket C is alone in set 1. Keys A1 and A2
share a signature. Version 0 of bucket A holds A1 in way 0, and version 1
holds A2 in way 0 and A1 in way 1, so it is tied and A1 has moved. Bucket C
holds C1 and C2 with one signature and is always tied. Lookups are made for
A1, B1 and C1. A tag entry holds valid, present, version, bucket and
signature, and a data row holds its key and version and, for the checks, the
bucket that wrote it.

Each firing of the clock rule is one cycle. In a cycle each pipe can present
one request from S0, pipe 0 first, while the queue has room, and the queue
gives its head to S1 or lets a request through when it is empty. The host and
the result collector act between cycles. The host takes a fetch, reads its
table, and stages a FILL, or writes a new version of bucket A and stages an
UPDATE, while the writer is idle. The collector returns a result credit.

3.2 Writer timing
-----------------

The writer's cycles follow *Crayfish-FSC specification*, section 3.5, and the
slice RTL, and are listed in the following table. Cycle s is the first cycle
in which the writer holds the staged message, and cycle r is its tag-read
slot.

.. table:: Writer cycles

   ==============  ===========================================================
   Cycle           Work
   ==============  ===========================================================
   s               The set is written into the blocked-set vector at the
                   end of the cycle. S1 still serves lookups of the set.
   s+1 onward      Drain. The writer waits for a cycle with no lookup of
                   the set in S2 or S3.
   r               Tag read in the writer's S1 slot, in the cycle after the
                   drain is seen, or later while a tied lookup holds S1.
   r+1             Decision on the tags, and the miss entries are updated.
                   A dropped message unblocks the set at the end of the
                   cycle.
   r+2 to r+5      Row 0 to 3 written, one a cycle. The tags and the tie
                   flag are written with row 3, and the set is unblocked at
                   the end of that cycle.
   ==============  ===========================================================

The writer holds S1 from r to its last row, and a tied lookup keeps its four
slots before the writer. The S3 miss logic and the writer's decision both act
on the miss entries as they stood at the start of the cycle, so an entry
allocated in the decision cycle of an UPDATE is not marked stale. This is safe
because the host writes its table before it sends the UPDATE (section 4.2).

3.3 Properties
--------------

The properties of the pipeline model are listed in the following table.

.. table:: Pipeline model properties

   ==========  ==========  ================================================================
   Class       Kind        Property
   ==========  ==========  ================================================================
   Data        Assertion   Each candidate row that a lookup reads has the bucket and
                           version of the tags that it read ("lookup read tag and data
                           of different contents")
   Data        Assertion   A lookup of a cached bucket returns HIT exactly when its key is
                           in the bucket at the version that it read
   Data        Assertion   An untied lookup finds at most one candidate
   Data        Invariant   A cached bucket holds a version that the host table has held
   Order       Assertion   Per pipe, the versions returned for A1 never go backwards
   Window      Invariant   From the tag-read request to the unblock, no lookup of the
                           set is in S2 or S3, including the slots of a tied lookup
                           (*Design review*, R2)
   Write       Assertion   A row is written only after the decision to install
                           (*Design review*, R3), and never in a cycle in which S2
                           reads a row
   Ownership   Assertion   Fetch and FILL checks as in the message model
   Ownership   Invariant   No miss entry is pending for a bucket that its set holds
   Ownership   Invariant   A set is blocked only while the writer works on it
   Deadlock    Liveness    The queue, S2, S3 and the writer all empty, and every miss
                           entry is answered
   ==========  ==========  ================================================================

4 Findings
==========

The counterexamples and the rules that fix them are listed in the following
table. Each trace is in ``tests/cases`` for the testbench to replay, and each
rule is a constant of its model.

.. table:: Counterexamples

   ====  ==========================  ===============================  ========================
   No.   Case                        Trace                            Rule
   ====  ==========================  ===============================  ========================
   1     Message lost after a core   model_reset_flush.txt            FLUSH_BEAT_AFTER_RESET
         reset between messages
   2     UPDATE sent before the      model_update_commit.txt          COMMIT_BEFORE_UPDATE
         host's table holds it
   3     Lookup in the drained       model_pipeline_block.txt         BLOCK_AT_STAGING
         window of an unblocked set
   ====  ==========================  ===============================  ========================

4.1 Message lost after a core reset
-----------------------------------

After every core reset the block discards beats up to the first beat with
``host_fill_last`` high (*Crayfish-FSC interface*, section 4.1). The fill
source is not reset, so when the reset falls between two messages the discard
removes the first whole message sent after it. A lost UPDATE leaves a bucket
whose fetch was outstanding at its old version for good, and a lost FILL
leaves its miss entry pending, so its set misses for good. The block cannot
tell a cut message from an idle source.

The rule is that after every core reset the fill source sends one beat with
``host_fill_last`` high before the first message that it starts after the
reset, whether or not the source was reset itself. A message that the source
had started is finished first. When the reset cut a message, the discard ends
at that message's last beat, and the lone beat is then dropped as a one-beat
message and counted in FRAME_ERROR_COUNT. *Crayfish-FSC interface*, section
4.1, states this rule.

4.2 UPDATE sent before the host's table holds it
------------------------------------------------

A host that sends UPDATE X version 1 while its table still holds version 0
lets the block cache a version that the table does not hold. After X is
evicted, a new fetch reads version 0, and a lookup of X then returns version 0
after version 1. The rule is that the host writes a bucket's new version into
its table before it sends the UPDATE, which *Crayfish-FSC interface*, section
4.4, states.

4.3 Blocked-set vector
----------------------

No counterexample was found in the pipeline as specified. Without the
blocked-set vector, a lookup of the set wins S1 in the cycle in which the
drain is seen and is still in S2 when the writer reads the tags, which breaks
the drained window. The blocked-set vector is therefore kept as specified.

The data properties hold even without the blocked-set vector and the drain.
This was checked on copies of the model without them, for the safety
properties only. Because the writer holds S1 from its tag read to its last
row, every lookup that won S1 earlier leaves S3 by the decision cycle, tied
lookups included, and every later lookup reads the new tags and rows. At the
stated stage lengths the drain and the blocked-set vector therefore add margin
to these safety properties rather than correctness. They are still needed for
progress: without the vector, lookups of the set arriving in every cycle keep
the writer in its drain, and the 32-cycle bound of *Crayfish-FSC interface*,
section 4.5, fails (the bench's model_cases run shows it on an RTL copy that
ignores the vector). The models assume no fairness and cannot show this. They must be checked again if a stage is added after
S1 or if the writer releases S1 during its writes.

5 Limits
========

The message model leaves out the following:

- version wrap modulo 16 and the window of 8 (*Crayfish-FSC specification*,
  section 3.6)
- changes of more than one bucket, and more than one slice
- the five rule beats and the framing errors of a host, apart from the lone
  beat
- the fetch arbiter, its credits and the passthrough registers, which are
  one direct transfer
- prefetches, RSS messages, parity and the registers

The pipeline model leaves out the following:

- core resets and the sweep
- QUEUE_DEPTH 4 and a result buffer of 4, because the smallest legal queue and
  one result credit give the most collisions
- S0 and the dispatcher's credit delay, so requests may arrive sooner than the
  dispatcher allows
- beats, framing and the fill bus, so a message is staged whole
- prefetches, RSS messages, parity and ERROR
- the bound of 32 cycles in *Crayfish-FSC interface*, section 4.5

Both models were cut to keep each run under five minutes. The first message
model changed all three buckets up to version 2 and kept the returned version
of each. It explored 129 million states in 16 minutes and was stopped in its
liveness check after 32 minutes, so only bucket 0 now changes. The pipeline
model with two miss entries and versions up to 2 explored 42 million states in
215 s with no liveness check. With one miss entry it took 451 s in all. It
now has one miss entry and versions 0 and 1.
