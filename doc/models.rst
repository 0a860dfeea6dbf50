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
carries as a constant and requires the counterexample to appear again, on one
thread so that the trace is the shortest. An optional argument gives another
output folder. The sizes and the results of the last run are given in the
following table. The times are wall-clock times of the verifier alone on a
shared 15-core machine, and most of the pipeline model's time is its liveness
check. A whole ``make model``, with the six counterexample runs then listed,
took 272 s. The message model's row is from a later run of that model alone
on two threads, after damaged tag versions were added (section 4.6), and the
pipeline model's row is from the whole run.

.. table:: Models and results

   ================  ==============================================  =========  ======
   Model             Sizes                                           States     Time
   ================  ==============================================  =========  ======
   fsc_messages.m    1 slice, 2 sets, 3 buckets, 2 miss entries,     510,940    11 s
                     versions 14, 15 and 0 of one bucket, 2 queued
                     UPDATEs, 2 core resets, damaged rows and tag
                     versions
   fsc_pipeline.m    2 pipes, queue depth 2, 2 sets of 4 ways,       3,407,323  216 s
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
table at some later step and holds a FILL of the version that it read. A
software change writes the new version into the host table and queues an
UPDATE, and both changes can wait in the queue at once. The fill source starts
a message with any FILL that the host holds or with the oldest queued UPDATE,
so FILLs and UPDATEs interleave in every order while the UPDATEs keep theirs.
Versions start at 14, so the two changes cross the wrap from 15 to 0, and every
version compare is the modulo-16 compare of *Crayfish-FSC interface*, section
4.4.

A message is a header beat and a last beat, and the block acts on it at the
last beat. A core reset clears the sets, the miss entries, the host's fetch
engine and the fill source. A message that the source had begun is abandoned,
and the block takes the next beat as a header. The host either keeps or drops
the UPDATEs still queued, and both choices are explored. A state from which a
reset can still be taken is excused from the liveness properties, because every
state that is reachable without a reset is also reachable after a reset taken
at the start.

A data row of a valid set can be damaged at any step. A lookup that finds its
bucket in a damaged set returns ERROR and allocates a miss entry by the rules
of a miss, and a FILL or UPDATE installed in the set rewrites the rows.
Instead of a row, one version bit of the set's way 0 tag can be inverted, as
long as the tag then reads newer than the rows. The rows then fail their
version check, so the set counts as damaged, and the writer compares message
versions with the tag's version.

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
                           bucket whose tag is intact holds the host's current version
   Order       Assertion   The versions that lookups of bucket 0 return never go backwards
   Framing     Assertion   No message is taken without its header, and no header is taken
                           as a rule beat
   Deadlock    Liveness    Every miss entry is answered, and the fill stream drains
   Repair      Liveness    Every damaged set is rewritten ("damaged rows are rewritten")
   ==========  ==========  ================================================================

An entry that is allocated sends exactly one fetch, because it can only be
freed by the FILL that answers its fetch and the liveness property requires
it to be freed. Bucket 2 is alone in set 1 and never changes, so only its
refetch can rewrite a damaged row of set 1.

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

A lookup that misses at S3 loads the miss register at the end of that cycle,
as in the slice RTL. In the next cycle the miss entries compare the registered
request's set with the pending entries and allocate a free entry at the end of
that cycle, so the new entry is pending from the second cycle after S3.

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
                   cycle. An UPDATE is dropped when the set holds another
                   bucket or holds its own at a newer version.
   r+2 to r+5      Row 0 to 3 written, one a cycle. The tags and the tie
                   flag are written with row 3, and the set is unblocked at
                   the end of that cycle.
   ==============  ===========================================================

The writer holds S1 from r to its last row, and a tied lookup keeps its four
slots before the writer. The allocation and the writer's decision both act on
the miss entries as they stood at the start of the cycle.

The margin of the registered miss request is given in the following table,
for a lookup of the writer's set that is in S3 in cycle t. The
drain sees S3 free of the set no earlier than t+1, so the RTL decides no
earlier than t+3, while the entry is pending from t+2.

.. table:: Miss allocation against the writer's decision

   ==================================  ============  =================  ======
   Case                                Pending from  Earliest decision  Result
   ==================================  ============  =================  ======
   Slice RTL                           t+2           t+3                Pass
   Tag read in the drain cycle         t+2           t+2                Pass
   Allocation one cycle later again    t+3           t+2                Fail
   ==================================  ============  =================  ======

The second case is the model with READ_AFTER_DRAIN false, which passed with
3,180,647 states in 198 s, so one cycle of margin is left. A writer cannot
decide earlier than that, because its tag read needs the drain. The third case
was run on a copy of that model with a second register stage, and the check
of the writer's decision fails after 8,369 states. Without that check the
copy passed its safety properties over 4,040,855 states, and its liveness was
not checked. An entry allocated after an UPDATE's decision is not marked stale, but
its fetch leaves after the host has written its table (section 4.2), so the
FILL carries the new version.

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
   Ownership   Assertion   The writer decides only after a miss of its set that left S3
                           has reached the miss entries ("writer decided before the
                           miss of its set was allocated")
   Ownership   Invariant   No miss entry is pending for a bucket that its set holds
   Ownership   Invariant   A set is blocked only while the writer works on it
   Deadlock    Liveness    The queue, S2, S3 and the writer all empty, and every miss
                           entry is answered
   ==========  ==========  ================================================================

The assertion on the writer's decision covers the UPDATE case directly. An
UPDATE marks stale every pending entry of its bucket, so a lookup that missed
before the decision has its entry marked, or found its set's entry pending
and allocated none.

4 Findings
==========

The counterexamples and the rules that fix them are listed in the following
table. Each trace is in ``tests/cases``, and each rule is a constant of its
model. The bench replays traces 3 and 6 in its model_cases run, case 1 in
core_reset, case 4 in update_race and case 5 in registers. The core_reset run
also resets the fill source in mid-message, the situation of case 2. Case 7
is replayed by tag_version_flip.

.. table:: Counterexamples

   ====  ==========================  ===============================  ========================
   No.   Case                        Trace                            Rule
   ====  ==========================  ===============================  ========================
   1     Message lost to the         model_reset_flush.txt            HEADER_AFTER_RESET
         discard after a core reset
   2     Rest of a cut message       model_reset_cut.txt              SOURCE_RESET_WITH_CORE
         taken as a header
   3     UPDATE sent before the      model_update_commit.txt          COMMIT_BEFORE_UPDATE
         host's table holds it
   4     Late UPDATE puts back an    model_late_update.txt            DROP_OLDER_UPDATE
         older version
   5     Damaged row returns ERROR   model_parity_refetch.txt         REFETCH_ON_ERROR
         for good
   6     Lookup in the drained       model_pipeline_block.txt         BLOCK_AT_STAGING
         window of an unblocked set
   7     Damaged tag version drops   model_tag_version.txt            ERROR_FILL_ANY_VERSION
         every refetch
   ====  ==========================  ===============================  ========================

The traces of cases 1 to 3 number the versions from 0. The others give the
versions that the model reports.

4.1 Fill stream after a core reset
----------------------------------

The fill source is reset with ``rst_n`` like the fetch engine. It abandons a
message that it had begun, its first beat after the reset is a header, and the
block takes that beat as a header (*Crayfish-FSC interface*, section 4.1, and
*Design review*, R12). Both halves of the rule are needed.

With HEADER_AFTER_RESET false the block discards beats up to the first
``host_fill_last`` after every reset, as it did before. A reset between two
messages then removes the first whole message after it. A lost UPDATE leaves a
bucket whose fetch was outstanding at its old version for good, and a lost
FILL leaves its miss entry pending, so its set misses for good. The block
cannot tell a cut message from an idle source. The earlier fix, a flush beat
from the source after every reset, is replaced by this rule and is no longer
modelled.

With SOURCE_RESET_WITH_CORE false the source finishes a message across the
reset, and the block takes its next beat as a header. A message is then taken
without its header.

A message abandoned by the reset is lost, and so are the UPDATEs that the host
drops at a reset. Neither matters, because the reset clears every set and
every miss entry, and a later fetch reads the host table.

4.2 UPDATE sent before the host's table holds it
------------------------------------------------

A host that sends UPDATE X version 1 while its table still holds version 0
lets the block cache a version that the table does not hold. After X is
evicted, a new fetch reads version 0, and a lookup of X then returns version 0
after version 1. The rule is that the host writes a bucket's new version into
its table before it sends the UPDATE, which *Crayfish-FSC interface*, section
4.4, states.

4.3 Late UPDATE
---------------

A fetch can read the host table at any time, so its FILL can carry a newer
version than UPDATEs that the host still has queued and can enter the stream
ahead of them. With DROP_OLDER_UPDATE false an UPDATE is installed whenever
the set holds its bucket. The model then installs the FILL of version 0,
returns version 0 to a lookup, installs the queued UPDATE of version 15 over
it and returns version 15, so the order property fails.

The rule is that an UPDATE is installed only when the set holds its bucket at
a version that is not newer than the UPDATE's, that is when (held - update)
mod 16 is not in 1 to 7 (*Design review*, R13). An equal version is installed.
The UPDATE marks the pending miss entries of its bucket stale in either case,
because a FILL already in flight can carry the version before it.

The pipeline model carries the same compare in the writer's decision. Its
host makes one change of bucket A, so no UPDATE there is older than the set,
and a copy of the model that asserts this passed with the 2,659,983 states
of the model before the miss register. A drop for an older version takes the writer's existing drop path,
which the model covers for an UPDATE over another bucket, so the compare adds
no pipeline hazard.

4.4 Parity error refetch
------------------------

With REFETCH_ON_ERROR false a lookup that reads a damaged row returns ERROR
and allocates nothing. Bucket 2 is alone in its set and never changes, so once
the resets are used a damaged row of set 1 is never rewritten and the liveness
property fails. Rumur reports a longer path to the same end state, and the
trace gives the shortest one.

The rule is that such a lookup returns ERROR and also allocates a miss entry
and fetches by the rules of a miss (*Design review*, R14). The FILL carries
the held version or a newer one, so it is installed and rewrites the rows
(section 4.6 covers a tag that reads newer). With the rule the liveness
property holds, so from every reachable state the damaged set can be
rewritten once the host answers. Note that an entry can now be pending for a
bucket that its set holds, which the pipeline model's ownership invariant
excludes because that model leaves out parity.

4.5 Blocked-set vector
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
ignores the vector). The models assume no fairness and cannot show this. They
must be checked again if a stage is added after S1 or if the writer releases
S1 during its writes.

4.6 Damaged tag version
-----------------------

With ERROR_FILL_ANY_VERSION false, a FILL for an entry that an ERROR
allocated is compared with the tag's version like any other. Bucket 2 is
alone in its set at version 14, and bit 0 of its tag's version is inverted,
so the tag reads 15. Each lookup returns ERROR and fetches, the host answers
with version 14, and the writer drops the FILL as older, so the liveness
property fails.

The rule is that a miss entry records whether an ERROR allocated it, and the
FILL for such an entry is installed at any version unless the entry is stale
(*Design review*, R18). While the entry is pending, only an UPDATE of its
bucket can change the set, and that UPDATE marks the entry stale, so the FILL
replaces the contents that the ERROR saw with a version read after it. The
order property and the data invariants hold with the rule.

The pipeline model has no ERROR and allocates entries only for misses, so its
writer keeps the version compare for every FILL, as the RTL does for such
entries.

5 Limits
========

The message model leaves out the following:

- the window of 8 versions, because only three versions of one bucket are
  in flight (the wrap from 15 to 0 is crossed)
- changes of more than one bucket, and more than one slice
- the five rule beats and the framing errors of a host
- the fetch arbiter, its credits and the passthrough registers, which are
  one direct transfer
- prefetches, RSS messages and the registers, including CTRL.PARITY_INVERT
  held set while a refetch is answered
- the count of damaged rows and which of them a lookup reads, because a set
  is either damaged or not
- damage to tag fields other than way 0's version, and version bits whose
  inversion makes the tag read older. With such a bit the model finds an
  older UPDATE installed over the set and a lookup version going backwards,
  which no rule of the block can prevent while tags have no parity

The pipeline model leaves out the following:

- core resets and the sweep
- QUEUE_DEPTH 4 and a result buffer of 4, because the smallest legal queue and
  one result credit give the most collisions
- S0 and the dispatcher's credit delay, so requests may arrive sooner than the
  dispatcher allows
- beats, framing and the fill bus, so a message is staged whole
- more than one queued UPDATE, so no UPDATE older than the set is staged
- prefetches, RSS messages, parity, ERROR and its refetch (see below)
- a second pending entry of a set, because one miss entry cannot hold two, so
  the rule that a set with a pending or registered request sends no second
  fetch is checked only in the message model
- the bound of 32 cycles in *Crayfish-FSC interface*, section 4.5

Both models were cut to keep each run under five minutes. The first message
model changed all three buckets up to version 2 and kept the returned version
of each. It explored 129 million states in 16 minutes and was stopped in its
liveness check after 32 minutes, so only bucket 0 now changes. The pipeline
model with two miss entries and versions up to 2 explored 42 million states in
215 s with no liveness check. With one miss entry it took 451 s in all. It
now has one miss entry and versions 0 and 1.

A copy of the pipeline model with damaged rows was also run. A valid set not
in its row writes could be damaged at any cycle, a lookup that read a row of
a damaged set returned ERROR and loaded the miss register, and an installed
message rewrote the set. The ownership invariant then allows an entry to be
pending for a bucket that its set holds when a lookup that returned ERROR
allocated it. Its safety properties held over 19.7 million states in about
105 s, with every cover hit, including an UPDATE marking such an entry stale.
Its liveness check did not finish within 300 s, so damaged rows are not part
of the pipeline model.
