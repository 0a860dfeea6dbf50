.. ----------------------------------------------------------------------
.. specification.rst
.. Architecture, floorplan and clocking of Crayfish-FSC
.. ----------------------------------------------------------------------

==========================
Crayfish-FSC specification
==========================

Crayfish-FSC is the flow-steering rule cache of a 2x400G server NIC. Two
packet pipelines send lookups, and each lookup is answered with the receive
queue of its rule, with a queue from the RSS indirection table when the host
table has no rule for the key, or with a miss status while the key's bucket
is not cached. Rules are cached in eight identical slices. The top dispatches
lookups to the slices, collects their results, passes their fetches to the
host and distributes the host's fills and updates to them. The block is built
in ASAP7 at 1.125 GHz (889 ps) from SystemVerilog, with a Yosys and OpenROAD
flow driven by make.

What is seen at the ports and registers is specified in *Crayfish-FSC
interface*, and the channels between the top and the slices in *Slice
boundary*. This document covers the design behind them.

1 Design
========

1.1 Levels and names
--------------------

The block has two levels. The slice is a hardened partition that is placed
eight times from one netlist, one layout and one abstract. The top holds the
eight slices and the top-level logic. The names in the following table are
fixed, because the sign-off limits, the sign-off configurations and the scripts
use them.

.. table:: Fixed names

   ================================  ==========================================
   Item                              Name
   ================================  ==========================================
   Top level and module              ``fsc_top``
   Slice level and module            ``fsc_slice``
   Slice instances                   ``u_slice_0`` to ``u_slice_7``, instance s
                                     serves hash[2:0] = s
   Core clock (port ``clk``)         ``core_clk``
   APB clock (port ``pclk``)         ``apb_clk``
   Modes                             ``func``, ``capture``, ``shift``
   A0 sign-off configurations        signoff/fsc_top.toml, signoff/fsc_slice.toml
   A1 sign-off configurations        signoff/fsc_top_a1.toml,
                                     signoff/fsc_slice_a1.toml
   ================================  ==========================================

Slice s stands in column s mod 2 (0 west, 1 east) and in row s / 2, with row
0 at the south.

1.2 Hash fields
---------------

The pipelines compute a 32-bit hash from each key, and the block uses it as
given. Its fields and their users are listed in the following table. The bucket
address in the host table is hash[18:0], which also names the slice and the
set.

.. table:: Hash fields

   ========  ============  ====================================================
   Bits      Field         Used by
   ========  ============  ====================================================
   [2:0]     Slice         Dispatcher credit choice, slice request match
   [8:3]     Set           Tag macro address, upper bits of the data address
   [18:9]    Bucket tag    Tag compare in S2
   [30:19]   Signature     Candidate choice in S2
   [31:28]   RSS entry     Queue of a NO_RULE result in S3
   ========  ============  ====================================================

The RSS entry shares bits [30:28] with the signature. The overlap has no
effect, because the two fields are used independently.

1.3 External interfaces
-----------------------

Ports are grouped by interface, and the ports of an interface carry its
prefix. The interfaces and the sections of *Crayfish-FSC interface* that
define their formats are listed in the following table. The port budgets are
derived in section 10.1.

.. table:: External interfaces

   ========================  =====  ==============================  ===============
   Interface                 Edge   Ports                           Interface
                                                                    section
   ========================  =====  ==============================  ===============
   Lookup request            West   ``lk0_req_*``, ``lk1_req_*``    2.1
   Lookup result             West   ``lk0_rsp_*``, ``lk1_rsp_*``    2.2, 2.3
   Host fetch                East   ``host_fetch_*``                3
   Fill and update stream    East   ``host_fill_*``                 4.1 to 4.3
   APB3                      South  ``apb_*``                       5
   Clocks and resets         South  ``clk``, ``rst_n``, ``pclk``,   1, 6
                                    ``presetn``
   Test                      South  ``test_mode``, ``scan_en``,     7
                                    ``scan_in``, ``scan_out``
   ========================  =====  ==============================  ===============

A fetch carries the bucket address and a tag that names the slice and the
miss entry. The fill stream carries messages of one header beat and five rule
beats, and ``host_fill_last`` marks the sixth beat of each.

Each data and valid input is registered at the edge, and each output comes
from a register. The handshake outputs and the APB error flag and read data
then pass a gate of the reset as ``rst_n`` asserts it (*Crayfish-FSC
interface*, section 1). ``host_fetch_ready`` is the exception. It drives the
load enable of the fetch output register directly, because a registered copy
would lose or repeat a fetch when ready changes (*Design review*, R6). The
result port has no ready, so the top never needs back-pressure from a pipe.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their figures
are given in the following table.

.. table:: Clocks

   ==========  ======  ===============  ========  ===========  =================
   Clock       Port    Period           Period    Setup        Hold uncertainty
                       (func, capture)  (shift)   uncertainty  (A0, A1)
   ==========  ======  ===============  ========  ===========  =================
   core_clk    clk     889 ps           10 ns     27 ps        5 ps, 10 ps
   apb_clk     pclk    10 ns            10 ns     27 ps        5 ps, 10 ps
   ==========  ======  ===============  ========  ===========  =================

Setup is signed off at SS, 0.63 V and 100 C with OCV, and hold at SS and FF.

2.2 Crossings
-------------

The APB bridge runs on ``apb_clk``, and the registers live in the core domain.
A transfer crosses by a four-phase level handshake, with the request and the
acknowledge each passing through a two-flop synchronizer (``fsc_sync``). The
core acts only on a rising request while its acknowledge is low, and the
bridge starts a new transfer only after it has seen the acknowledge fall.
Address, data and direction are held stable while the request is high and are
qualified by it, and the read data and error flag are held while the
acknowledge is high. These held buses cross without synchronizers and are
bounded in the constraints by one core period. A toggle handshake was rejected
because a reset of one side alone makes it repeat or invent an access (*Design
review*, R8).

Each reset is also synchronized into the other domain by an
``fsc_reset_sync`` there, where it clears that side of the handshake.

2.3 Resets
----------

Each clock domain has a reset, asserted asynchronously and released through a
synchronizer in its domain (``fsc_reset_sync``). All other flops use a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
The slices receive a synchronous, active-high reset from a register in the top
that follows the core reset synchronizer. The effect of each reset alone is
specified in *Crayfish-FSC interface*, section 6, and is reached as follows.

.. table:: Reset of one domain alone

   ===========  ==============================================================
   Reset        Action
   ===========  ==============================================================
   ``rst_n``    The dispatch windows, queues, pipelines, miss entries, tie
                flags, blocked-set vector, registers, counters and RSS entries
                are cleared. Credits restart at QUEUE_DEPTH per slice for
                requests, RESULT_BUFFER per slice for results, and one per
                slice for messages and fetches. Each slice then writes all 64
                sets invalid, one set a cycle in all four tag macros, and
                raises ``init_done``. A register for each row of slices
                takes the AND of the row's two, and the top raises the ready
                outputs and STATUS.READY once all four rows report. Data
                rows are not cleared, because an invalid way 0 makes them
                unreachable. The fill distributor takes the next beat as a
                header.
   ``presetn``  The bridge returns to idle, and the synchronized APB reset
                clears the core side of the handshake. A write in flight is
                made either once in full or not at all, because the core may
                have made it before the acknowledge was lost. The core domain
                keeps its state, and lookups and messages go on undisturbed.
   ===========  ==============================================================

While the core domain is in reset or sweeping, the lookup and fill ready
outputs and ``host_fetch_valid`` stay low, and an APB transfer completes with
``apb_pslverr`` and no effect. A transfer that either reset overlaps is handled
as *Crayfish-FSC interface*, section 6.3, states. The host's fetch engine and
fill source are reset with ``rst_n``. No FILL can answer a fetch issued before
a core reset (*Design review*, R7), and the first beat after a core reset is a
header (*Design review*, R12).

2.4 Modes
---------

The three modes are set by case analysis on ``test_mode`` and ``scan_en``, as
the following table shows.

.. table:: Modes

   =========  =========  =======  ========  ========  ===============  ===============
   Mode       test_mode  scan_en  core_clk  apb_clk   Resets           Clock gates
   =========  =========  =======  ========  ========  ===============  ===============
   func       0          0        889 ps    10 ns     Through the      Functional
                                                      synchronizers    enable
   capture    1          0        889 ps    10 ns     Held inactive    Functional
                                                                       enable
   shift      1          1        10 ns     10 ns     Held inactive    Forced on
   =========  =========  =======  ========  ========  ===============  ===============

In test mode ``fsc_reset_sync`` holds its reset output inactive, and capture
and shift see no reset. Capture runs at the functional period and times the
functional paths with the resets held. Shift runs at 10 ns, and its paths must
still meet hold at every corner. The scan ports are timed in shift only.

3 Slice
=======

3.1 Tag and data storage
------------------------

A slice caches 256 rules as 64 sets of four ways, and a set holds the rules of
one host-table bucket. Four 64x28 tag macros (``fakeram7_64x28``, one per way)
are read together at the set address. Three 256x128 data macros
(``fakeram_256x128``) each hold one 128-bit word of a rule's row and are read
together at address {set, way}. Macros are instantiated only through the
wrappers ``fsc_tag_ram`` and ``fsc_data_ram``. The tag entry is laid out as
the following table shows.

.. table:: Tag entry, one per way

   ========  ===========  ======================================================
   Bits      Field        Content
   ========  ===========  ======================================================
   27        Valid        The set holds a bucket. Written in all four ways.
   26        Present      Rule w of the bucket is present
   [25:22]   Version      Version of the bucket
   [21:12]   Bucket tag   hash[18:9] of the bucket
   [11:0]    Signature    hash[30:19] of rule w's key
   ========  ===========  ======================================================

A bucket is cached when way 0 is valid and holds its bucket tag. Way 0 valid
with no rule present marks a cached bucket that has no rules. A way is a
candidate of a lookup when its rule is present and its signature equals the
lookup's hash[30:19].

The data row is laid out as the following table shows. Word i of the row
(bits [128i+127:128i]) is held by data macro i.

.. table:: Data row, one per rule

   ==========  ===========  ====================================================
   Bits        Field        Content
   ==========  ===========  ====================================================
   [303:0]     Key          Key of the rule
   [315:304]   Queue        Receive queue of the rule
   [319:316]   Version      Version of the bucket, equal to the tag's
   [380:320]   Reserved     Written as zero
   [383:381]   Parity       Bit 381+i is the even parity of word i
   ==========  ===========  ====================================================

Bit 381 is the XOR of the 128 bits of word 0, so that word 0 and bit 381
together hold an even number of ones, and bit 382 does the same for word 1.
Because bits 381 and 382 lie in word 2, bit 383 is chosen to give all 128 bits
of word 2, including bits 381 and 382, an even number of ones. While
CTRL.PARITY_INVERT is set, the writer inverts all three parity bits, so each
word of the row fails its check. A row read for a candidate fails when any word
fails its parity or its version differs from the tag's, and the lookup then
returns ERROR.

3.2 Pipeline
------------

The slice pipeline has four stages of one cycle each, and nothing stalls
after S1. Their work is as follows.

.. table:: Slice pipeline

   =====  ======================================================================
   Stage  Work
   =====  ======================================================================
   S0     Input register for both pipes, at the west pins. It also drives the
          same bits out of the east pins to the east neighbour.
   S1     Request queue write or bypass. Arbitration among the queue, the
          writer and the reset sweep. The set check indexes the blocked-set
          vector and the tie flags. The winner drives the tag macro address.
   S2     Tag read. Valid, bucket tag and signature compare per way. Each
          candidate way drives the data macro address in turn, one a cycle.
   S3     Data read. Full-key compare, version and parity check, and the
          status and queue choice. The result goes into the slice's result
          register at the west pins, and a miss goes to the miss logic.
   =====  ======================================================================

3.3 Request queue and S1
------------------------

The request queue is one FIFO for both pipes, of depth QUEUE_DEPTH (5, legal
2 to 5; *Slice implementation*, section 1, gives the choice). It takes up to two entries a cycle, pipe 0 first, and gives one.
An empty queue lets a request from S0 straight into S1. Each request that
leaves the queue or bypasses it into S1 returns one queue credit
(``req_credit``) to the dispatcher.

Every request for the slice in S0 is written into an entry, pipe 0 first,
whether or not it bypasses. A bypass needs an empty queue, so the bypassing
request's entry is the head, and the bypass pops it in the same cycle. The
entries' clock gates and data select therefore depend only on the S0
registers and the write pointer, and the late S1 decision reaches only the
read pointer and the count. The entries written are free, because the
dispatcher holds one credit per entry.

S1 gives the tag port to the reset sweep first, then to the writer, then to
the queue head, then to S0 in pipe order. A lookup enters S1 only when its set
is not blocked and, unless it is a prefetch, when the slice holds a result
credit. A lookup that cannot enter holds the queue behind it, which keeps the
slice's order.

The set check must not be a compare chain in S1. The slice therefore keeps a
registered 64-bit blocked-set vector, which the writer sets for its set when
it starts and clears after its last write, so that S1 only indexes it by the
set. A second registered vector of 64 tie flags is written with each installed
bucket and is set when two present rules of the bucket share a signature
(about 6 in 4,096 full buckets).

A lookup to a tied set takes four consecutive S1 slots. S2 reads the tags once
and drives the four ways' data addresses on consecutive cycles, and S3 compares
each row and gives the result after the fourth. No replay path is needed,
because all of its reads stay within S2 and S3, which the writer's drain covers
(*Design review*, R1 and R2). An untied set has at most one candidate.

3.4 Misses
----------

A lookup or prefetch whose bucket is not cached returns MISS (a prefetch
returns nothing) and allocates one of the slice's four miss entries, unless
one is already pending for the same set or all four are pending. An entry
holds the bucket, a pending flag, a stale flag and an error flag, which
records that an ERROR allocated it. Each allocated entry pushes
one fetch to the top, against the single fetch credit, and the fetch tag names
the slice and the entry. A FILL frees the entry that its tag names if that
entry is pending for the FILL's bucket. An UPDATE marks all pending entries
of its bucket stale.

A lookup or prefetch whose candidate row fails its parity or version check
returns ERROR and is counted, and a prefetch returns nothing and is not
counted. It also allocates a
miss entry for its bucket by the same rules, so that the bucket is fetched
again. The FILL that answers such an entry is installed at any version
unless an UPDATE has marked the entry stale. Tags have no parity, so a
damaged version bit can make the set read newer than the host's bucket, and
a version compare would then drop every FILL while each lookup fetched
again (*Design review*, R18). The set cannot have changed since the ERROR,
because a set with a pending entry takes no other FILL and an UPDATE of the
bucket marks the entry stale.

S3 registers the miss request before the miss entries see it, because the row
check already takes most of S3 after the data macros. The writer decides no
earlier than two cycles after its set has left S3, so an entry allocated one
cycle late is still seen by the decision.

3.5 Writer
----------

FILL and UPDATE messages are written by one procedure:

1. The slice takes the header and the five rule beats from the fill bus into
   its message buffer. It holds one message at a time and returns the message
   credit when the buffer is free again.
2. The writer sets the message's set (bucket[8:3]) in the blocked-set vector
   and waits until no lookup to that set remains in S2 or S3.
3. It reads the set's four tags in its own S1 slot.
4. In S2 it decides whether the message is installed, by the rules of
   *Crayfish-FSC interface*, section 4.4, and updates the miss entries.
5. For an installed message it writes the four data rows in four slots, and
   the four tags and the tie flag in the last one.
6. It clears the set in the blocked-set vector.

The writer keeps S1 from its tag read to its tag write. This leaves the data
macros free for the row writes, and lookups to other sets wait about six
cycles. Data rows are written only after the tag read has shown that the
message is installed, so an update of an uncached bucket cannot overwrite
another bucket's rows (*Design review*, R3). A lookup reads its set's tags and
rows either before the writer's first write or after its last one, not a mix.

An RSS message (type 8'h03) writes one of the slice's 16 RSS entries and does
not use the writer's slots.

3.6 Version window
------------------

Versions are four bits wide and compare modulo 16. Version a is newer than b
when (a - b) mod 16 lies in 1 to 7. The host keeps the versions of one bucket
that are in flight at once (fetched, filled or updated) within a span of 8.

Versions are compared in two places, when a FILL finds its set holding its
bucket and when an UPDATE does, and both compares are made in the writer's
decision at S2. The set then holds the last version of the bucket that the
slice installed. A FILL carries the version that the host read while its fetch
was outstanding, and an UPDATE carries the version of its change. All of these belong to messages of
the bucket that the host had in flight at once, so the true difference between
the set's version and the message's lies in -7 to +7. In that range, (a - b)
mod 16 is 1 to 7 exactly when a is truly newer and 9 to 15 when it is truly
older, and 8 cannot occur.

A message is dropped when the set holds its bucket at a newer version. For a
FILL this happens when an UPDATE has overtaken the fetch, and a FILL for an
entry that an ERROR allocated skips the compare (section 3.4). For an UPDATE it
happens when a FILL that read a later version entered the stream ahead of
UPDATEs still queued in the host. An UPDATE of the same version as the set is
installed and writes the contents the set already holds. The writer uses one
compare of way 0's version for both message types, so the decision for an
UPDATE is no deeper than the one for a FILL. The row's version is only checked
for equality with the tag's.

A FILL for a pending entry that an UPDATE has marked stale is dropped, because
it may carry contents from before the UPDATE. An UPDATE marks the entries of
its bucket stale whether it is installed or dropped. The next miss on the
bucket fetches it again. With these rules, the versions of the rules that
lookups return for any key never go backwards while the tags are intact. A
tag version damaged towards an older one is not detected, because tags have
no parity, and an older UPDATE of the bucket is then installed over it
(*Protocol models*, section 5).

3.7 Protocol models
-------------------

The message protocol and the slice pipeline are model-checked in Murphi
(``make model``). The models, their sizes, what they leave out and the
counterexamples that became bench tests are described in *Protocol models*.
The message model first gave the fill source a flush beat after every core
reset. That rule is replaced. The source is reset with ``rst_n`` like the fetch
engine and restarts with a header (*Crayfish-FSC interface*, section 4.1),
because with a shared reset the discard that the flush beat served took the
first whole message after each reset (*Design review*, R12). A second rule for
the host came from the message model. The host writes a change into its table
before it sends the UPDATE, because otherwise a fetch issued after the UPDATE
reached the slice can read the old contents, and its FILL is then installed
with no later UPDATE to correct it.

4 Top
=====

4.1 Dispatcher
--------------

Each pin of a pipe's lookup port drives one flop of the pipe's port register
and nothing else, so the 284 ps that the pipe leaves inside the block hold
only the wire to that flop (*Design review*, R21). The port register is the
youngest of the four places of the pipe's dispatch window (WINDOW_ENTRIES).
At the next edge its lookup moves into the first free one of the three
entries behind it, unless it is sent in that cycle, and it stays in the port
register while all three are taken. The valid flop takes the pin as it comes,
and the lookup counts only when ready was presented with it. The request
ready is registered before the pin's valid is known, so it is high only when
an entry will be free at the next edge for the lookup that the port register
may hold by then. The dispatcher keeps one credit counter per slice, which
starts at QUEUE_DEPTH and equals that slice's free queue entries.

Each cycle, each pipe sends the oldest lookup of its window whose slice has a
credit. Pipe 0 picks first. When pipe 1's pick names the same slice, pipe 1
needs two credits, or else it takes its next eligible lookup, which names
another slice (*Design review*, R5). Eligibility depends only on the slice, so
lookups of one pipe to one slice leave in order. The eligibility of the
entries and the slice compares between the two windows' entries are
registered a cycle ahead. Those of the port register are worked out in the
cycle from its registered hash, so that a lookup meeting no contention is
still sent in the cycle after the edge that accepted it. The window's
selection is registered once in the west strip (the request bus register),
which drives the request bus to the four west slices, and each west slice
repeats it to its east neighbour from its S0 register. The register gives
the bus a whole cycle to reach the top row of slices (*Design review*, R11).

A slice whose credits come back one at a time would serve only pipe 0 while
pipe 0 keeps sending to it. Each slice therefore has a yield flag, which is
set when pipe 0 takes one of the slice's credits while pipe 1 holds a lookup
for it, and cleared when pipe 1 sends to it. While the flag is set, pipe 0
needs two of the slice's credits. The credits of a slice that both pipes wait
for then go to the pipes in turn. Pipe 1's oldest lookup for the slice lets
at most one credit go to pipe 0, and is then sent within four cycles of the
slice holding a credit again, because at most three older lookups of pipe 1
can go first (*Design review*, R20). A slice that pipe 1 floods serves pipe 0
in turn in the same way, because pipe 0 picks first while the flag is clear.
The bounds at the ports are given in *Crayfish-FSC interface*, section 8,
and are derived in section 5.4.

4.2 Result collector
--------------------

The collector keeps a buffer of RESULT_BUFFER results per slice and one
round-robin arbiter per pipe, and each pipe's output register drives its
``lkP_rsp_*`` ports. A result that its pipe's arbiter grants at once passes
straight into the output register. A slice sends a lookup into S1 only while it
holds a result credit, so a full collector throttles the slice's queue and
not its SRAM pipeline. Each freed buffer entry returns one ``rsp_credit``
pulse. A slice's buffer offers each pipe its own oldest result, and both pipes
can take from one buffer in the same cycle, so a result for one pipe never
waits behind the other pipe's.

4.3 Fetch arbiter and fill distributor
--------------------------------------

The fetch arbiter keeps a one-entry buffer per slice and moves one fetch a
cycle, round robin, into the fetch output register. Each channel between the
top and a slice other than the request bus is a one-cycle push against credits
held by the sender. The passthrough stages in a neighbour slice are therefore
plain registers, and a fetch cannot be seen twice (*Design review*, R4).

The fill distributor takes beats from the fill edge register, decodes each
header's slice and sends a header only while it holds that slice's message
credit. It forwards beats on the fill bus to the east slices, which repeat them
west. Messages of an unknown type are dropped at the header, and the framing
rules of *Slice boundary*, section 3, apply. RSS writes from the registers
reach the slices as one-beat internal messages between host messages.

4.4 Registers
-------------

The APB bridge, the registers, the counters and the update control stand in
the south strip. The register map is given in *Crayfish-FSC interface*,
section 5.

5 Performance
=============

5.1 Latency
-----------

The uncontended latency is the number of clock edges from the edge that
accepts a lookup to the edge at which the pipe samples its result. The
registers on the path are counted in the following table. The edge that
accepts a lookup loads it into the port register, and the lookup can be sent
from there in the next cycle, so the port register adds no cycle.

.. table:: Uncontended latency in cycles

   ====================================================  ==========  ==========
   Register on the path                                  West slice  East slice
   ====================================================  ==========  ==========
   Port register, loaded by the accepting edge           0           0
   Request bus register in the top                       1           1
   Slice S0 (the east slice's is fed by the west one's)  1           2
   Tag address (S1), data address (S2), result (S3)      3           3
   Result passthrough in the west slice                  0           1
   Collector output register                             1           1
   Sampling by the pipe                                  1           1
   Total                                                 7           9
   ====================================================  ==========  ==========

A lookup to a tied set takes three more cycles, whether or not it hits. The
worst uncontended result therefore takes 12 cycles in an east slice, which is
the limit of 12 with no cycle to spare. The bench's latency run prints ``FIGURE hit_latency_cycles``
for that case.

5.2 Sustained rate
------------------

Each pipe can send one lookup a cycle, which sets a ceiling of 2.0 lookups a
cycle. The rate falls below it when a pipe's window holds no entry whose slice
has a credit. A queue credit is held from the cycle in which the dispatcher
spends it until the cycle in which it can spend it again. The registers on that
round trip are counted in the following table.

.. table:: Queue credit round trip in cycles

   ====================================================  ==========  ==========
   Register on the path                                  West slice  East slice
   ====================================================  ==========  ==========
   Request bus register in the top                       1           1
   Slice S0                                              1           2
   ``req_credit`` register, loaded in S1                 1           1
   Credit passthrough in the west slice                  0           1
   Credit counter in the top                             1           1
   Round trip                                            4           6
   ====================================================  ==========  ==========

The port register is not on this path, because a credit is spent when a
lookup leaves the port register or the window. A register added for timing
where the credits enter the top would add one cycle to each round trip.

A request that waits in its slice's queue holds its credit for longer. At 1.9
lookups a cycle each slice receives 0.24 a cycle. A west slice then holds about
0.95 credits on average and an east slice about 1.4.

The rate is derived by a cycle model of the dispatcher, the slices' queues and
S1, and the collector (scripts/dispatch_rate.py, which reads the sizes from
the package). Each pipe offers a lookup each cycle behind its registered
ready, with the slice drawn uniformly. Pipe 0 picks first, and the two-credit
rule and the yield flag of section 4.1 apply. A request reaches its slice's
queue 2 cycles after it is sent to a west slice and 3 cycles after it is sent
to an east one. Each slice's S1 takes one request a cycle while it holds a
result credit. The collector grants one result per pipe a cycle, round robin,
and a result credit is usable again 5 cycles after S1 in a west slice and 7
in an east slice when its result is granted at once. Ties, misses and
messages are left out, because a warm cache under uniform hashing sends no
messages and meets a tied set in about 0.15% of lookups. The following table
was generated by that script with five seeds of 400,000 cycles each. The
spread is the largest difference between seeds, and a pipe counts as blocked
in a cycle in which its window holds entries but sends none.

.. table:: Sustained rate by queue depth (generated by scripts/dispatch_rate.py)

   ===========  =================  ======  ============  =================  =================
   QUEUE_DEPTH  Lookups per cycle  Spread  Pipe blocked  West credits held  East credits held
   ===========  =================  ======  ============  =================  =================
   2            1.804              0.002   9.8%          0.91               1.36
   3            1.982              0.000   0.9%          1.02               1.52
   4            1.995              0.000   0.3%          1.08               1.63
   5            1.997              0.001   0.1%          1.13               1.73
   ===========  =================  ======  ============  =================  =================

The chosen depth of 5 gives 2.00 lookups a cycle, and depths 3 and 4 also
meet the target of 1.9. The model's credit round trip is the 4 and 6 cycles
counted above, with the request bus register. Depth 2 gives 1.80 and misses
the target, because two credits over a round trip of six cycles let an east
slice accept at most 0.33 lookups a cycle against the 0.24 offered, and a
window of four cannot hide the stalls that follow. A build at depth 2
remains correct, and the bench repeats its hotspot run there, but it does
not meet the rate. When one slice receives all lookups (the hotspot run), it
is limited by its queue credits (QUEUE_DEPTH per round trip) and by its
result credits (RESULT_BUFFER per 5 or 7 cycles). At depth 4 the result
credits bind, at 0.8 lookups a cycle for a west slice and 0.57 for an east
slice. The bench's workload run measures the rate of the built design and
prints ``FIGURE lookups_per_cycle``.

5.3 Message to lookup
---------------------

A lookup accepted 32 or more cycles after the last beat of a message returns
the contents after it, unless another message to the same slice was waiting
(*Crayfish-FSC interface*, section 4.5). The planned path from the last beat to
the end of the write is counted in the following table.

.. table:: Last beat to written set, planned cycles

   ===========================================================  ======
   Step                                                         Cycles
   ===========================================================  ======
   Fill edge register and distributor                           2
   East slice fill input register, repeat to the west slice     2
   Message buffer                                               1
   Drain of S2 and S3, a tied lookup at worst                   5
   Tag read slot and decision                                   2
   Four row writes, with the tags in the last                   4
   Set cleared in the blocked-set vector                        1
   Total                                                        17
   ===========================================================  ======

A lookup accepted 32 cycles after the last beat reaches S1 no earlier than 33
cycles after it. The bound therefore leaves about 16 cycles for registers that
timing adds.

5.4 Flooded slice
-----------------

When one pipe sends every lookup to one slice, that slice takes at most its
hotspot rate of section 5.2, and its yield flag (section 4.1) gives the other
pipe every second credit while both pipes wait for it. The other pipe's
lookups to the flooded slice wait for that share, for the queue ahead of them
and for the collector, where the other pipe's results from all slices meet.
Its lookups to the other slices wait only while its window is full of
lookups for the flooded slice.

The cycle model of section 5.2 gives the figures of the other pipe in the
following table. One pipe offers a lookup to one slice on every cycle, and
the other offers a lookup on every cycle with the slice drawn uniformly. Each
row takes the worst over the four slices of one column and five seeds of
40,000 cycles, after 1,000 cycles of warm-up. The result wait of lookup k is
r(k) - max(a(k), r(k-1)) as *Crayfish-FSC interface*, section 8, defines
it, and the rate counts the other pipe's accepted lookups to the other seven
slices over each span of 2,000 cycles.

.. table:: Other pipe with one flooded slice (generated by scripts/dispatch_rate.py --flood --cycles 40000, with --queue-depth 2 for QUEUE_DEPTH 2)

   ===========  =============  =============  ================  =================  ==================
   QUEUE_DEPTH  Flooding pipe  Flooded slice  Result wait       Latency (cycles)   Rate to other
                                              (cycles)                             slices, lowest
   ===========  =============  =============  ================  =================  ==================
   5            0              West           17                27                 0.849
   5            0              East           21                32                 0.844
   5            1              West           17                28                 0.848
   5            1              East           23                32                 0.843
   2            0              West           19                24                 0.829
   2            0              East           27                34                 0.755
   2            1              West           21                24                 0.830
   2            1              East           27                34                 0.766
   ===========  =============  =============  ================  =================  ==================

The interface's bounds leave a margin over these figures. The result wait is
bounded at 32 cycles and the latency at 48, which is about half as much again
as the model's worst, and the rate at 0.8 lookups a cycle (0.7 at QUEUE_DEPTH
2). The margin covers
the other pipe's idle cycles, which the model leaves out, the cases that its
seeds have not drawn and the differences between the model and the RTL.
Without the flag, the flooded slice's credits, which come back one at a
time, all went to pipe 0, and pipe 1 stopped for every slice once its window
held only lookups for that slice (*Design review*, R20).

6 Floorplan
===========

6.1 Die
-------

The die is a 1:2 rectangle with its long side on the west. The slices stand in
two columns of four rows, all in orientation R0, with a vertical channel
between the columns and narrow horizontal channels between the rows. The
lookup pins sit at mid-height on the west edge and the host pins at mid-height
on the east edge, and APB, clocks, resets and test ports are on the south edge.
The planned sizes are listed in the following table. The measured die,
derived from the synthesized slice, is 290.472 x 580.944 um with a slice of
115.236 x 135.270 um (*Top implementation*, section 2).

.. table:: Die and strip sizes

   ==============================  ===============  ============================
   Item                            Size             Holds
   ==============================  ===============  ============================
   Die                             288 x 576 um     Everything below
   West strip                      30 um wide       Dispatch windows, result
                                                    collector
   East strip                      18 um wide       Fetch arbiter, fill
                                                    distributor
   Vertical channel                12 um wide       Clock trunk, grid, slice
                                                    crossings
   Horizontal channels             about 4 um high  Clock branches, grid
   South strip                     about 26 um      APB bridge, registers,
                                   high             synchronizers, test ports
   Slice                           114 x 134 um     One slice
   ==============================  ===============  ============================

The width is the sum of the strips, the channel and two slices (30 + 2 x 114 +
12 + 18 = 288 um). The height is twice the width, and the four rows of slices
take 536 um of it. The channels between slices are at most 12 um, and the
horizontal ones carry only the clock and the grid.

The 1:2 outline sets the slice's shape. The strips and the vertical channel
take 60 um of the width, and the south strip and the horizontal channels about
40 um of the height. A slice of w by h then gives a die width of 2w + 60 and a
height of 4h + 40, and the height is twice the width when h = w + 20 um.
With the slice area of 15,276 um^2 chosen in section 6.3, this gives w = 114
um and h = 134 um.

6.2 Side strips
---------------

The west strip must carry the request bus and the result buses past the
slices lengthwise. The slices route only up to M6 and the top's M7 can drop to
a pin only outside a slice, so these buses stay on the vertical tracks of M3,
M5 and M7 within the strip. The wires that cross the west strip between rows 2
and 3 are counted in the following table.

.. table:: Wires across the west strip between rows 2 and 3

   ===================================================  =====
   Signals                                              Wires
   ===================================================  =====
   Request bus, two pipes of 354 bits                   708
   Results of slice 6 and of slice 7 through slice 6    64
   Queue credits, sweep status and result credits       6
   Total                                                778
   ===================================================  =====

The figure of about 850 wires in *Design review*, R9, is kept as the sizing
figure, because it leaves room for the strip's clock, reset and local wiring.
The vertical tracks per micron of strip width are given in the following
table.

.. table:: Vertical routing tracks

   =====  =========  ==============
   Layer  Pitch      Tracks per um
   =====  =========  ==============
   M3     0.036 um   27.8
   M5     0.048 um   20.8
   M7     0.064 um   15.6
   Sum               64.2
   =====  =========  ==============

The bus should use no more than about half of the raw tracks, because the M5
and M7 straps and the wiring of the strip's flops (about 4,000) take the rest.
A 14 um strip offers 900 tracks, which the bus would fill to 94%. The 30 um
west strip offers 1,927, of which the bus takes 44%. The east strip takes the
width that remains, 18 um with 1,156 tracks. Its cut carries the fill bus
(261), two fetch channels (44) and four credits, which is 309 wires or 27% of
its tracks. The top's global-route congestion map at its first placement and
routing run checks both strips.

6.3 Slice outline
-----------------

The slice outline follows from its contents at 52% starting utilization,
counted as cells and macros over the core area. The planned areas are given
in the following table.

.. table:: Slice area at 52% utilization

   ===============================================  ===========
   Item                                             Area (um^2)
   ===============================================  ===========
   Three data macros, 16.72 x 84.0 um               4,213
   Four tag macros, 14.63 x 6.0 um                  351
   Standard cells, estimate before synthesis        about 3,300
   Total                                            about 7,860
   Outline, total / 0.52                            about 15,100
   Chosen outline, 114 x 134 um                     15,276
   ===============================================  ===========

The cell estimate takes about 5,000 scan flops (section 9.1) at 0.36 um^2 and
about 15,000 other cells at 0.1 um^2. The chosen outline holds up to about
3,380 um^2 of cells at 52%. The synthesized area that fixed the outline is
recorded in *Slice implementation*.

6.4 Slice placement and pins
----------------------------

The three data macros stand as a bank with their pin faces toward the compare
logic, and the four tag macros are stacked beside the arbiter. The input
registers and the request queue are at the west edge, and the fill buffer and
miss logic at the south-east. The macros' pins are all on one edge, on M4.

The request bus enters on the west edge and its repeat leaves on the east
edge. Results leave on the west edge, and a west slice takes its neighbour's
results on its east edge for the passthrough. The fill bus enters on the east
edge and is repeated on the west edge, and fetches leave on the east edge. Pins that face each other across the vertical channel stand
at the same height, and each crossing is a straight hop. No wide bus runs along
a channel. The clock, reset, ``slice_id``, test and scan pins are on the south
edge, with the clock pin at its middle.

7 Clock tree
============

The core clock pin is placed at the foot of the vertical channel. The top's
tree is a trunk up the channel with equal branches along the horizontal
channels, and along the south strip for row 0, to the eight slice clock pins.
The channel's centre lies 63 um from the clock pin of each slice in its row.
The insertion delay inside the slices is entered as the latency of their clock
pins, so the top's registers are balanced against the slices' registers. The
top's registers in the strips hang on separate branches. ``apb_clk`` has a
small separate tree in the south strip.

The insertion delays and the skew are not measured yet and will be reported in
*Slice implementation* and *Top implementation*.

8 Power grid
============

The grid's layers and their use are given in the following table.

.. table:: Power grid layers

   =====  ===========  =======================================================
   Level  Layers       Use
   =====  ===========  =======================================================
   Slice  M1, M2       Rails along the rows
   Slice  M5, M6       Straps, with the M6 straps as the slice's supply pins
   Top    M1, M2       Rails in the strips
   Top    M5, M6, M7   Straps in the strips, kept sparse on M5 and M7 where
                       the buses run. M7 joins the slices' M6 straps.
   Top    M8, M9       Straps, fed at modelled bump points on M9
   =====  ===========  =======================================================

Static IR drop is limited to 3% of the supply per rail. The slice's drop adds
to the top's, because the slice's rails hang off the top's grid. The limit is
therefore split as shown in the following table, at the typical corner's 0.70
V.

.. table:: IR drop budget per rail

   =====  ======  =======
   Level  Share   Drop
   =====  ======  =======
   Slice  0.5%    3.5 mV
   Top    2.5%    17.5 mV
   Sum    3.0%    21.0 mV
   =====  ======  =======

The macros draw 5 mW per data macro and 1 mW per tag macro, which is 19 mW per
slice and 152 mW for the block. The logic's power comes from the workload run
on the final netlist and is not measured yet.

Sign-off adds a fixed figure to each macro's own Liberty power, whose clock
pin alone gives about 3 mW at 1.125 GHz. A data macro gets 2 mW more, which
brings it to 5 mW. A tag macro gets nothing, because its Liberty power alone
is already above 1 mW, so the drop computed under the tag macros is
overstated.

9 Test
======

9.1 Scan
--------

Every flop is scanned except the reset and CDC synchronizers. Chains are
stitched by location, separately for each clock domain, and no chain is longer
than about 1,000 flops. The ASAP7 scan flops have only an inverted output, and
the chains therefore invert. The chains are assigned as the following table
shows.

.. table:: Scan chains

   ========  ======  ================================================  ========
   Chains    Domain  Location                                          Flops
                                                                       per chain
   ========  ======  ================================================  ========
   0 to 47   Core    Six per slice (slice s on 6s to 6s+5), with       897
                     their ports on the slice's south edge
   48 to 54  Core    Top strips                                        899 or 900
   55        APB     South strip                                       78
   ========  ======  ================================================  ========

The top brings all 56 chains to ``scan_in[55:0]`` and ``scan_out[55:0]`` on the
south edge. Chain 55 shifts on ``pclk`` and the others on ``clk``.

The flop counts were planned from the registers of the design, and the
chain lengths in the table are those of the scan stages of runs 61 (slice)
and 62 (top). Synthesis gives 5,382 flops in a slice at QUEUE_DEPTH 5 and
6,388 in the top, of which
8 are reset synchronizer flops (*Slice implementation* and *Top
implementation*, section 1). The largest parts are the request queue (355 bits an entry),
the S0 registers (708), the lookup registers of S2 and S3 (710) and the
message buffer (about 1,350). The top's core domain holds about 5,100 flops,
of which the dispatch windows take 2,832 and the collector buffers about
1,000. At 10 ns a chain of 1,000 flops shifts in 10 us.

9.2 Clock gating
----------------

Clock gates are RTL instances of ``fsc_clock_gate``, a wrapper around the
ASAP7 ICG cell, with the test enable on ``scan_en`` so that all flops are
clocked in shift. The gated units are listed in the following table.

.. table:: Gated units

   =====  ===============================================================
   Level  Units
   =====  ===============================================================
   Slice  Request queue, message buffer, RSS entries
   Top    Dispatch windows, collector buffers, registers
   =====  ===============================================================

10 Timing budgets
=================

10.1 Ports
----------

Port delays count from the mean clock arrival at the port registers. The
time left inside the block is the period less the outside delay and the setup
uncertainty, as the following table shows.

.. table:: Port budgets

   ==========================  ===============  ========  ========  ==========
   Ports                       Clock            Period    Outside   Left
   ==========================  ===============  ========  ========  ==========
   ``lk0_*``, ``lk1_*``        core_clk         889 ps    578 ps    284 ps
   ``host_*``                  core_clk         889 ps    400 ps    462 ps
   ``apb_*``                   apb_clk          10 ns     4 ns      5.97 ns
   ``scan_in``, ``scan_out``   core_clk or      10 ns     4 ns      5.97 ns
                               apb_clk, shift
   ==========================  ===============  ========  ========  ==========

The parser and the queue manager leave the lookup ports 311 ps, which is 35%
of the cycle, before the uncertainty. The lookup input and output registers
therefore stand at the west pins, and ``lkP_req_ready`` is registered.
``host_fetch_ready`` reaches the load enable of the 73 fetch output flops
within its 462 ps.

10.2 Slice stages
-----------------

Each stage has 862 ps after the setup uncertainty. The SRAM views are typical
only and give an access time of 218 ps and a setup and hold of 50 ps at all
corners. With the 10% derate on their access time, the stages that start or
end at a macro leave the times in the following table. These are estimates.

.. table:: Stage budgets around the macros (estimate)

   =====  =====================================================  ==========
   Stage  Path                                                   Left for
                                                                 logic
   =====  =====================================================  ==========
   S1     Queue or S0 register to tag address (50 ps setup)      812 ps,
                                                                 less
                                                                 clock to Q
   S2     Tag output (240 ps) to data address (50 ps setup)      572 ps
   S3     Data output (240 ps) to result register                622 ps,
                                                                 less setup
   =====  =====================================================  ==========

S1 is the main timing risk in the slice. Its arbitration and set check feed
the tag address in one cycle, which is why the set check only indexes
registered vectors.

10.3 Hold at SRAM inputs and slice ports
----------------------------------------

The SRAM inputs need 50 ps of hold at every corner (an estimate, from the
typical-only view). With A0's hold uncertainty of 5 ps their data must arrive
55 ps after the macro's clock, and with A1's 10 ps it must arrive 60 ps after
it. Each slice has 558 SRAM inputs (138 on each data macro and 36 on each tag
macro), and repair leaves them close to zero slack. The A0 flow therefore
repairs hold at the SRAM inputs and at the port registers with a margin of
5 ps, which is A1's extra uncertainty, so that these endpoints need no change
in A1 (*Design review*, R10).

A slice input driven by a neighbour slice is a short flop-to-flop path across
the vertical channel, while the same input in another placement is driven from
the top's strip. One netlist serves all eight placements, and the hold and slew
fixes at the slice ports must suit both cases.

11 A1 stepping
==============

The production stepping, A1, takes the reliability review's tighter hold
uncertainty (10 ps) and signal-net transition (180 ps). Engineering samples,
A0, ship at 5 ps and 250 ps. A1 is an ECO on the routed A0 slice and top, with
separate sign-off configurations, the same limits, a [frozen] table and the
following constraints.

.. table:: A1 constraints per level

   ==============================================  ===========================
   Item                                            A1 rule
   ==============================================  ===========================
   Clock tree, macros, pins, power grid, flops     Fixed
   New flops                                       None
   Instances added, resized or moved               At most 3% of the level's
                                                   instances
   Setup                                           Still met
   ==============================================  ===========================

A0 leaves room for A1 in four ways:

1. Hold at the SRAM inputs and port registers is repaired with A1's margin
   (section 10.3).
2. Signal-net transition is repaired to 170 ps in the A0 flow, although A0's
   limit is 250 ps and A1's 180 ps (*Design review*, R17).
3. Placement keeps spare sites along the SRAM pin faces, near the port
   registers and at the slice inputs.
4. Routing leaves M2 and M3 below saturation, so that hold buffers and
   upsized drivers can be connected without moving flops, macros, pins, the
   grid or the clock tree.

11.1 Sizing from the A0 databases
---------------------------------

The ECO is sized from the routed A0 databases before it is run. The A1 SDC
is read over the A0 SDC, and each of the three modes is timed at SS and FF
on the flow's own extraction. Each endpoint below 0 ps of hold at either
corner in any mode counts as one buffer, and each signal net or output port
above 180 ps counts as one buffer or resize. Changes are counted against the
level's standard cells, taps and macros aside, as sign-off's
``placed_cells`` counts them. With taps and macros the slice has 30,742
instances and the top 38,950, which would allow 922 and 1,168 changes.

The histograms of slice runs 45 and 63 and top runs 49 and 66 are given in
the following table. Capture mode gives the same counts as func mode. The
figures rest on the SRAMs' typical views and are estimates.

.. table:: A1 sizing from the A0 databases

   ==========================================  =========  =========  =========  =========
   Figure                                      Slice 45   Slice 63   Top 49     Top 66
   ==========================================  =========  =========  =========  =========
   Standard cells                              28,438     28,382     24,797     31,437
   Limit at 3%                                 853        851        743        943
   Hold endpoints below 0 ps, func, SS         87         145        2,377      0
   Hold endpoints below 0 ps, func, FF         432        707        3,431      79
   Hold endpoints below 0 ps, shift, SS        14         90         90         0
   Hold endpoints below 0 ps, shift, FF        15         456        143        4
   Hold endpoints in any mode or corner        432        707        3,461      80
   Signal nets above 180 ps                    158        19         2,574      399
   Output ports above 180 ps                   7          0          11         0
   Estimated changes                           597        726        6,046      479
   ==========================================  =========  =========  =========  =========

Run 49's estimate exceeded its limit eightfold, because its A0 hold at the
lookup inputs and its A0 transitions were not closed. Run 66's top repairs
both on its global routes (*Runs*, record *Top repair on global routes*),
and its estimate fits. Run 63's slice has more hold endpoints under A1's
10 ps than run 45 (not analysed further) and fewer nets over 180 ps, and
its estimate fits as well.

11.2 ECO procedure
------------------

The ECO reads the routed A0 database and its extraction for each corner,
the A0 SDC and the A1 addition, and repairs in the following order:

1. At the top only, a larger LVT or RVT buffer or inverter in the place of
   the driver of each net whose extracted transition exceeds 171 ps (180 ps
   less 5%), where that brings the net's loads and the loads of the net in
   front of it within 171 ps.
2. A buffer at each port pin whose net exceeds 171 ps.
3. A buffer halfway along each net whose extracted transition still exceeds
   171 ps.
4. repair_design to the same target, for what the extracted figures do not
   show.
5. Hold with 1 ps of margin, with scan_en low and then high, first with the
   HB delay cells and then with buffers, while setup keeps 5 ps.
6. A delay cell in front of the loads that the resizer leaves, such as those
   on input port nets, where their setup slack at SS can take the cell's
   delay (30 ps is allowed for a BUFx2) and keep 5 ps.

Cells that kept their master are locked while the new and resized ones are
legalised, and the nets of these are routed again. At the top, the bins
that standing cells fill beyond 70% are blocked meanwhile. The clock tree,
macros, pins, grid and flops are not touched. Both levels run two rounds,
the second on the first round's routes extracted again; the top's second
round repeats only steps 2, 3, 5 and 6. The top is timed on the A1
slice's views. The final stage, the GDS and the slice's views are made by
the A0 scripts on the A1 database with the A1 SDC.

11.3 Measured changes
---------------------

The counts of the A1 ECOs of the second release run (slice run 73 on run
71, top run 74 on run 72) and of the slice rebuilt after it (run 79 on run
78) are given in the following table (*Runs*, record *Release 1.0, second
run*), from the change count (``make slice-a1-changes``) for the slice and
from the ECO's legalisation for the top, whose route was stopped before its
final stage.

.. table:: A1 changes measured against A0

   ==========================================  ===========  ===========  ===========
   Figure                                      Slice        Slice        Top
   ==========================================  ===========  ===========  ===========
   A0 database                                 Run 71       Run 78       Run 72
   A1 run                                      Run 73       Run 79       Run 74
   Cells added                                 240          203          916
   Cells resized                               1            0            11
   Cells moved                                 0            0            --
   New or resized cells, all told              241          203          927
   Share of the standard cells                 0.84%        0.71%        2.94%
   Limit                                       3%           3%           3%
   ==========================================  ===========  ===========  ===========

The slice's changes are hold buffers, delay cells on paths from input ports
and buffers at detoured nets. The top's are 457 buffers for transitions on
614 nets, 448 buffers at detoured nets and 11 hold buffers; its count is
the ECO's own, since its route did not finish, and the change count was not
run on it. Neither slice changed a kept cell. After the ECO, sign-off of
run 79 finds hold misses with A1's 10 ps at the input-port registers
(-13.3 ps at FF, 187 endpoints), whose setup slack at SS leaves no room for
a delay cell. The earlier runs (slice run 45: 2.40%; top run 49: 26.9%,
before the top's repair on global routes) are in the records *Slice A1 ECO*
and *Top A1 ECO*.

12 Figures still to be measured
===============================

The figures in the following table come from later runs and are not given
here. They are recorded in the documents named.

.. table:: Figures from later runs

   ==================================================  ========================
   Figure                                              Recorded in
   ==================================================  ========================
   Cell counts and areas of both levels                *Slice implementation*,
                                                       *Top implementation*
   Placed and routed timing, hold and slew histograms  *Slice implementation*,
                                                       *Top implementation*
   Clock insertion delay and skew                      *Slice implementation*,
                                                       *Top implementation*
   Global-route overflow of the side strips            *Top implementation*
   Power and static IR drop                            *Slice implementation*,
                                                       *Top implementation*
   Sustained rate and worst uncontended latency        Bench runs workload and
                                                       latency
   A1 ECO cell counts                                  Section 11.3
   ==================================================  ========================

13 RTL freeze
=============

The RTL is frozen at commit 2290987, after the changes that the second
review of the plan and the slice's clock tree called for (*Design review*,
R12 to R15, and the request queue's clock-gate enables). The floorplans of
both levels are fixed with it. A later change to rtl/ needs a reason from a
timing or sign-off report, a review finding or a failing test, and is listed
here with that reason. The changes made since are given in the following
table.

.. table:: RTL changes after the freeze

   =========  ======================================  ==========================================
   Commit     Change                                  Reason
   =========  ======================================  ==========================================
   dd28beb    The request queue's checks wait for     The top's gate-level simulation of its
              the first reset and stand outside       synthesized netlist stopped at time 0 on
              synthesis                               the overflow check (sign-off gatesim, run
                                                      42)
   73d2138    A register read takes one more core     The counters' read into the response
              cycle: the selected counter is held     register missed setup by 640.7 ps across
              in a value register beside each group   the die (run 42)
              of counters first
   73d2138    One slice reset register a slice        The single register drove all eight
                                                      reset pins and missed setup by 150.8 ps
                                                      at slice 6 after the tree (run 46)
   a7226fd    The request queue writes every request  The slice's worst setup path,
              for the slice and a bypass pops the     ``fwd1_hash[2]_reg`` through 20 cells of
              head, so the entries' data select no    the write select into
              longer waits for the S1 decision        ``u_queue.entry_key``, missed by
                                                      258.5 ps at SS (run 45, and *Design
                                                      review*, R19)
   11b87fb    A miss entry records that an ERROR      A version bit damaged in a tag made the
              allocated it, and its FILL is           set read newer than the host, so every
              installed at any version unless stale   lookup returned ERROR and fetched while
                                                      each FILL was dropped (*Design review*,
                                                      R18)
   95f6640    A yield flag per slice, under which     With pipe 0 flooding a slice whose
              pipe 0 needs two of the slice's         credits came back one at a time, pipe 1
              credits                                 was shut out of it and then stopped for
                                                      every slice (*Design review*, R20)
   6303bc4,   A port register of one flop per         The lookup hash missed setup by 179.5 ps
   10f5a06    lookup pin, the youngest place of the   into the dispatcher's ``same_q``, and the
              window with three entries behind it.    lookup inputs missed hold by 149.2 ps
              Eligibility, the clash and ready come   (run 49, *Design review*, R21)
              from registered values
   e10e98b    One sweep-status register a slice row   The AND of the eight slices'
                                                      ``init_done`` into ``sweep_done_q``
                                                      missed setup by 155.6 ps across the die
                                                      (run 49, *Design review*, R22)
   23ee865    A copy of ``sweep_done_q`` for the      ``sweep_done_q``, placed at the
              register block, kept apart from the     dispatcher's end of the die, reached the
              dispatcher's by the keep attribute      counters' clock-gate enables through 16
                                                      cells and missed setup by 163.6 ps at
                                                      278 endpoints (run 66)
   3c0167f    The handshake outputs (lookup ready     With ``rst_n`` falling between two edges,
              and result valid, fill ready, fetch     the next edge still transferred a lookup
              valid) pass a gate of a reset           on each pipe, a fill beat and a fetch,
              synchronizer of their own, which        and could give a result of a lookup
              rises as ``rst_n`` falls                accepted before the reset (bench run
                                                      core_reset, case reset_edge)
   3c0167f    The APB bridge turns a response into    A transfer whose response was registered
              an error with zero data once the core   before ``rst_n`` fell completed without
              reset has risen                         an error and returned register data
                                                      (bench run core_reset, case reset_edge)
   3c0167f    The register block serves a request     A ``presetn`` pulse shorter than a
              only after it has seen it low once      ``pclk`` period made the core start a cut
              its synchronizer is out of reset, and   RSS write again, and the write was made
              an RSS message keeps the slice, entry   with the next transfer's address and
              and queue of the write that started it  data (bench run apb_reset_pulse)
   =========  ======================================  ==========================================

A register read still takes a variable number of ``pclk`` cycles (*Crayfish-FSC
interface*, section 5), so the interface is unchanged by commit 73d2138. The
queue change keeps the slice's ports, rate and latency as they were. The
FILL rule of commit 11b87fb changes *Crayfish-FSC interface*, sections 2.5
and 4.4.

The port register keeps the uncontended latencies of section 5.1 and the
window of four lookups per pipe. Ready is now also low for one cycle when a
pipe holds three lookups after a cycle with ready high and no transfer
(*Crayfish-FSC interface*, section 2.1). After a core reset the ready outputs
and STATUS.READY rise one cycle later than before, which *Crayfish-FSC
interface*, section 6.1, allows. The copy of the sweep status takes the
same value as ``sweep_done_q`` in every cycle outside scan shift, so commit 23ee865 changes
no port. The yield flag adds the bounds of
*Crayfish-FSC interface*, section 8, for a slice that one pipe floods. The
reset gates of commit 3c0167f change *Crayfish-FSC interface*, sections 1,
6.1 and 6.3, and leave every port's budget as it was.

14 Verification
===============

The testbench drives both pipes, the host's fetch engine and fill source,
and the APB master, and checks what the ports return against a reference
model written from *Crayfish-FSC interface*. Every result must match the
contents that its set could hold between the lookup's acceptance and its
result, results of one pipe from one slice must keep their order, and the
versions returned for a key on one pipe must never go back. Every fetch is
checked against its miss entry and the table base, and every register read
against the values and counts that the model allows. The tag macro model
can invert bits of one stored word on the bench's request, which is the only
way the bench disturbs the design's state.

The runs are listed in the following table with what each asserts beyond
these checks. Together with the second build's hotspot run at QUEUE_DEPTH 2
they take about 5 s, well inside the bench's budget of 40 s.

.. table:: Bench runs

   ================  ===========================================  =============================================
   Run               Traffic                                      Asserted
   ================  ===========================================  =============================================
   workload          Both pipes send hits on every cycle to       At least 1.9 lookups a cycle over 3,000
                     every set of a warm cache, uniformly         cycles (``FIGURE lookups_per_cycle``)
                     hashed
   latency           Single lookups on the idle block, to a       Accepted at the first edge that presents
                     plain set and a tied set in every slice,     it, and exactly the latencies of
                     with four-way ties in the east slices        *Crayfish-FSC interface*, section 2.4, for
                                                                  hits, NO_RULE results and misses. The
                                                                  worst hit must come from an east slice
                                                                  and take at most 12 cycles
                                                                  (``FIGURE hit_latency_cycles``)
   miss_fetch        Misses and prefetches on six sets per        Every MISS and ERROR fetched unless an
                     slice, with ``host_fetch_ready`` high on     entry was pending or all four were busy,
                     35% and then 8% of cycles                    and at least 40 fetches
   update_race       UPDATEs racing lookups of plain and tied     Section 3.6 and *Crayfish-FSC interface*,
                     sets, stale entries, FILLs for free or       sections 4.4 and 4.5
                     foreign entries, a FILL ahead of older
                     UPDATEs in every slice, and an UPDATE of
                     each of the 64 sets of a west and an east
                     slice under a stream of tied lookups of
                     the same set
   hotspot           Both pipes to one east and then one west     Order and contents under UPDATEs, and a
                     slice, also at QUEUE_DEPTH 2                 pipe 1 result that passes waiting pipe 0
                                                                  results in one result buffer
   core_reset        Core resets in mid-message, between          Section 2.3 and *Crayfish-FSC interface*,
                     messages, under full load and with a         section 6.1, and a miss for every lookup
                     lookup between S2 and S3, and a reset        to a set cached before the reset. No
                     with lookups waiting to sets 0 and 63 of     transfer or result at a clock edge with
                     a west and an east slice that were cached.   ``rst_n`` low, and an error with zero data
                     Twelve resets that fall 0.04 to 0.81 ns      for an APB transfer that completes then
                     after an edge with every handshake open,     (checked in every run)
                     and 14 that fall after ``apb_pready`` was
                     registered (case reset_edge)
   apb_reset         APB resets that cut writes at 24 points      *Crayfish-FSC interface*, section 6.3
                     and an RSS write held behind an UPDATE,
                     and ``presetn`` pulses of 2.7 ns that no
                     ``pclk`` edge sees, cutting an RSS write
                     held behind an UPDATE, followed by a read
                     of CTRL or LOOKUP_COUNT or a write of
                     TABLE_BASE_HI (case apb_reset_pulse)
   registers         Accesses during reset and sweep, the         The register map, RSS entries through
                     register map, counters and PARITY_INVERT     NO_RULE results, and exactly one fetch
                                                                  for a set of damaged rows
   frame_errors      Six kinds of malformed message to every      FRAME_ERROR_COUNT and MESSAGE_COUNT, and a
                     slice                                        FILL cut short that changes nothing
   model_cases       Counterexamples of *Protocol models*         Section 3.7
   tag_version_flip  Version bit 0, 1 or 2 of way 0's tag         ERROR, then exactly one fetch and a hit
                     inverted in east and west slices, so that    with every rule's queue after its FILL.
                     the set reads newer than the host's          With an UPDATE that the inverted version
                     bucket. In two cases one or three other      turns away while the fetch is held, the
                     miss entries of the slice wait for held      stale FILL is dropped and exactly two
                     FILLs when the ERROR allocates               fetches repair the set
   pipe_fairness     One pipe sends only to one slice on every    The bounds of *Crayfish-FSC interface*,
                     cycle and the other sends uniformly          section 8, for the other pipe: each result
                     hashed hits. Each pipe floods in turn, on    from the flooded slice within 32 cycles of
                     west and east slices, and a last round       its acceptance or of the result before,
                     gives the other pipe idle cycles             every result within 48 cycles, and at
                                                                  least 0.8 lookups a cycle to the other
                                                                  slices, 0.7 at QUEUE_DEPTH 2
                                                                  (``FIGURE flood_other_rate``,
                                                                  ``flood_wait_cycles``,
                                                                  ``flood_latency_cycles``)
   ================  ===========================================  =============================================

The mutant check of sign-off draws 30 mutants over all of the RTL and 20
more over its control logic at each level. At the top and at the slice the
bench catches 28 of the 30 (93.3%) and 19 of the 20 (95%). Each survivor was
traced through the RTL to the ports, and none changes anything that
*Crayfish-FSC interface* defines there, so no run checks for it. The
survivors are listed in the following table, numbered as sign-off numbers
them at its default seed.

.. table:: Surviving mutants

   =====  ======  ==============================  ==============================================
   Level  Mutant  Change                          Reason it cannot be seen at the ports
   =====  ======  ==============================  ==============================================
   Top    11      The later steps of a tied       The tag macros are read in the lookup's own S1
                  lookup take the candidates      slot. The queue and the writer get no slot
                  from the tag macros' output     while the lookup holds S1, and the sweep runs
                  instead of the copy made in     only after a reset, which empties S2. A tag
                  the first step                  macro keeps its read data while it is not
                  (``candidate_now``)             enabled, so its output still equals the copy.
   Top    16      A response that is not a read   Such a response completes a write or a refused
                  sets bit 11 of the core's       access. The bridge returns zero for a refused
                  read data (``read_data_q``)     access, so the bit reaches ``apb_prdata`` only
                                                  in the cycle that completes a write, where
                                                  APB3 and the interface define no read data.
   Top    99      The S3 flag of a row read       The flag reaches a status only within the
                  loses its reset (``read`` in    lookup in S3, whose first step ignores every
                  the key compare)                value held from before it. A reset empties S3
                                                  and S2, and the flag is loaded from S2 on
                                                  every edge, so it is low before the sweep ends
                                                  and any lookup can arrive.
   Slice  1       The body-beat decode of the     The beat count is zero whenever the discard
                  fill framing ignores the        flag is set, because both events that set the
                  discard flag (``body_beat``)    flag leave the count at zero and a discarded
                                                  beat changes neither. The decode is therefore
                                                  the same in every state reached after a reset.
   Slice  27      An RSS message is written       The distributor builds every RSS message as
                  whether or not its first beat   one beat with the last flag set, and drops a
                  is its last (``rss_write``)     host message of any other type than FILL or
                                                  UPDATE at its header. A slice's framing
                                                  follows the distributor's, so no RSS header
                                                  without the last flag reaches a slice.
   Slice  106     S1 is open to lookups during    A core reset empties the dispatch windows, the
                  the reset sweep (``open``)      S0 registers and the request queues, and
                                                  ``lkP_req_ready`` stays low until every slice
                                                  has ended its sweep (*Crayfish-FSC
                                                  interface*, section 6.1). No lookup can
                                                  therefore wait in S0 or the queue while a
                                                  slice sweeps.
   =====  ======  ==============================  ==============================================

Sign-off's own analysis can also set mutant 99 aside, as one whose only
effect is on reads that no output uses. It then draws another control
mutant, which the bench catches, and the top's control figure becomes 20 of
20. The analysis has a time limit and did not finish in every run, so 99
is listed here.
