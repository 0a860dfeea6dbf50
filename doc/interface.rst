.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and message formats of fsc_top
.. ----------------------------------------------------------------------

==============================
Crayfish-FSC interface
==============================

Crayfish-FSC answers flow lookups from two packet pipelines with the receive
queue of the matching rule. Rules are cached in eight slices, each holding 64
sets of four ways. A lookup whose bucket is not cached returns a miss and makes
the block fetch the bucket from the host table. The host returns buckets, and
sends software rule changes, on one fill and update stream. This document gives
everything that can be seen at the ports and registers of ``fsc_top``.

1 Ports
=======

All ports are synchronous to ``clk`` except the APB ports, which are
synchronous to ``pclk``, and the two resets, which are asserted asynchronously.
The ports of the lookup interface are listed for pipe 0 (prefix ``lk0_``).
Pipe 1 has the same ports with the prefix ``lk1_``.

.. table:: Ports of fsc_top

   ====================  ===  =====  ==========================================
   Port                  Dir  Width  Function
   ====================  ===  =====  ==========================================
   clk                   in   1      Core clock, 1.125 GHz
   rst_n                 in   1      Core reset, active low
   pclk                  in   1      APB clock, 100 MHz, asynchronous to clk
   presetn               in   1      APB reset, active low
   lk0_req_valid         in   1      Lookup request valid
   lk0_req_ready         out  1      Lookup request ready
   lk0_req_key           in   304    Flow key
   lk0_req_hash          in   32     Hash of the key (section 2.1)
   lk0_req_handle        in   16     Returned with the result
   lk0_req_prefetch      in   1      Prefetch: no result is returned
   lk0_rsp_valid         out  1      Result valid, one cycle per result
   lk0_rsp_handle        out  16     Handle of the lookup
   lk0_rsp_status        out  2      Result status (section 2.3)
   lk0_rsp_queue         out  12     Receive queue
   host_fetch_valid      out  1      Fetch request valid
   host_fetch_ready      in   1      Fetch request ready
   host_fetch_data       out  72     Fetch tag and bucket address (section 3)
   host_fill_valid       in   1      Fill stream beat valid
   host_fill_ready       out  1      Fill stream beat ready
   host_fill_data        in   256    Fill stream beat
   host_fill_last        in   1      Last beat of a message
   apb_psel              in   1      APB3 select
   apb_penable           in   1      APB3 enable
   apb_pwrite            in   1      APB3 write
   apb_paddr             in   12     APB3 byte address
   apb_pwdata            in   32     APB3 write data
   apb_prdata            out  32     APB3 read data
   apb_pready            out  1      APB3 ready
   apb_pslverr           out  1      APB3 error response
   test_mode             in   1      Test mode, 0 in functional use
   scan_en               in   1      Scan shift enable, 0 in functional use
   scan_in               in   56     Scan chain inputs
   scan_out              out  56     Scan chain outputs
   ====================  ===  =====  ==========================================

Every input except ``host_fetch_ready`` is registered at the block's edge, and
every output comes from a register. ``lkP_req_ready``, ``lkP_rsp_valid``,
``host_fetch_valid`` and ``host_fill_ready`` then pass a gate that holds them
low from the moment ``rst_n`` falls, and ``apb_pslverr`` and ``apb_prdata`` one
that turns a response into an error with zero data from then on (section 6).
``host_fetch_ready`` drives the load enable of the fetch output register.

2 Lookup interface
==================

2.1 Requests
------------

A lookup is transferred on a rising edge of ``clk`` where ``lkP_req_valid`` and
``lkP_req_ready`` are both high. Ready is registered. It is low during a core
reset from the moment ``rst_n`` falls and until the sweep that follows it ends
(section 6), and it is low while
the pipe holds four lookups that have not been sent. Because ready is set
before the block sees valid, it is also low for one cycle when the pipe holds
three such lookups after a cycle in which ready was high and valid low. A pipe
may hold valid high with ready low, and the block takes the request on the
first edge with ready high.

The 32-bit hash is computed by the pipeline from the key, and the block uses it
as given. Its fields select the slice, the set and the RSS entry, as the
following table shows. The bucket address in the host table is hash[18:0].

.. table:: Hash fields

   ===========  =================================================
   Bits         Use
   ===========  =================================================
   [2:0]        Slice
   [8:3]        Set within the slice
   [18:9]       Bucket tag
   [30:19]      Signature of the rule
   [31:28]      RSS entry within the slice
   ===========  =================================================

Slices 0, 2, 4 and 6 stand in the west column and slices 1, 3, 5 and 7 in the
east column.

2.2 Results
-----------

Every lookup that is not a prefetch returns exactly one result on the same
pipe. ``lkP_rsp_valid`` is high for one cycle with the handle, status and
queue. The result port has no ready, and the pipe must take every result.

Results of one pipe from one slice leave in the order in which their lookups
were accepted. Results from different slices may leave in any order, so a
lookup can overtake an earlier one of the same pipe if their hashes name
different slices. Between the two pipes the order is free.

A lookup has no further effect on the block beyond what section 2.3 and
section 3 state, and a prefetch returns no result.

2.3 Status
----------

A slice holds at most one bucket in each set. The bucket of a lookup is cached
when way 0 of its set is valid and holds the lookup's bucket tag. A rule of the
cached bucket is a candidate when its signature equals hash[30:19]. The status
is chosen as follows.

.. table:: Result status

   ======  ========  ============================================================
   Code    Name      Condition and queue
   ======  ========  ============================================================
   0       HIT       The bucket is cached and a candidate's key equals the lookup
                     key. Queue: the rule's queue.
   1       NO_RULE   The bucket is cached and no candidate's key equals the
                     lookup key. Queue: the slice's RSS entry hash[31:28].
   2       MISS      The bucket is not cached. Queue: 0.
   3       ERROR     A candidate's stored row fails its parity or version check.
                     Queue: 0.
   ======  ========  ============================================================

ERROR takes precedence over HIT and NO_RULE. A bucket that the host table
holds with no rules is cached as well, and its lookups return NO_RULE. A lookup
that returns ERROR also fetches its bucket again (section 2.5).

2.4 Latency and rate
--------------------

The latency of a result is counted in clock edges from the edge that accepts
the lookup to the edge at which the pipe samples ``lkP_rsp_valid`` high.
Without contention, a hit or any other result takes 7 cycles in a west slice
and 9 in an east slice. A set is tied when two present rules of its bucket share
a signature. A lookup to a tied set takes 3 more cycles, whether or not it
hits, so the longest uncontended result takes 12 cycles.

With uniformly distributed hashes on a warm cache, the block sustains at least
1.9 lookups per cycle over both pipes together.

2.5 Misses
----------

A lookup or prefetch whose bucket is not cached makes the slice allocate one of
its four miss entries for the bucket, unless an entry is already pending for
the same set (whatever its bucket) or all four are pending. Each allocated entry
sends exactly one fetch (section 3) and stays pending until a FILL message names
it. While the entry is pending, later misses on its set send no fetch.

A lookup or prefetch whose candidate row fails its check (status ERROR) is
treated as a miss of its bucket by the same rules, although its bucket is
cached. The FILL that answers it is installed over the set at any version,
unless an UPDATE of the bucket reached the slice while the entry was pending
(section 4.4). A prefetch that finds such a row returns no result.

3 Fetch requests
================

A fetch is transferred on a rising edge where ``host_fetch_valid`` and
``host_fetch_ready`` are both high. While valid is high and ready is low, valid
and data hold. ``host_fetch_valid`` does not wait for ``host_fetch_ready``, so
either side may wait for the other. The fields are as follows.

.. table:: Fetch request

   ===========  ==============================================================
   Bits         Field
   ===========  ==============================================================
   [63:0]       Bucket address: {TABLE_BASE[63:27], bucket[18:0], 8'h00}, with
                TABLE_BASE as it stands in the cycle before the fetch is first
                presented
   [71:64]      Fetch tag: {3'b000, slice[2:0], entry[1:0]}
   ===========  ==============================================================

Fetches from different slices leave in any order. The host answers each fetch
with a FILL message carrying its tag, in any order. The host's fetch engine is
reset with ``rst_n``: fetches outstanding at a core reset are abandoned, and no
FILL may answer a fetch issued before a core reset.

4 Fill and update stream
========================

4.1 Framing
-----------

A beat is transferred on a rising edge where ``host_fill_valid`` and
``host_fill_ready`` are both high. A message is one header beat and five rule
beats, and ``host_fill_last`` is high on the sixth beat only. Ready is
registered. ``host_fill_ready`` does not wait for ``host_fill_valid``, so
either side may wait for the other. Each slice takes one message at a time,
so the stream waits while the slice named by the next header is still
writing its previous message.

A message whose type is not FILL or UPDATE, or whose ``host_fill_last`` is high
before the sixth beat or low on the sixth, is dropped and counted in
FRAME_ERROR_COUNT. Framing starts again after the next beat with
``host_fill_last`` high.

The fill stream's source is reset with ``rst_n``, like the fetch engine
(section 3). A message that it had begun before a core reset is abandoned, and
its first beat after the reset is a header. The block takes the first beat
after every core reset as a header.

4.2 Header beat
---------------

The header's fields are given in the following table. Bits not listed are
reserved and must be zero.

.. table:: Header beat

   ============  ===========================================================
   Bits          Field
   ============  ===========================================================
   [7:0]         Type: 8'h01 FILL, 8'h02 UPDATE
   [15:8]        Fetch tag of the answered fetch (FILL only, ignored in an
                 UPDATE)
   [34:16]       Bucket, hash[18:0] of the bucket's keys
   [43:40]       Version of the bucket
   [51:48]       Present mask: bit w is set when rule w is present
   [64+16w+11:   Signature of rule w, hash[30:19] of its key, for w = 0 to 3
   64+16w]
   ============  ===========================================================

4.3 Rule beats
--------------

The five rule beats form a body of 1,280 bits, beat 1 in bits [255:0]. Rule w
occupies body bits [320w+319:320w], with its key in the low 304 bits and its
queue in the next 12. The other bits, and the records of rules that are not
present, are ignored. A bucket must not hold two present rules with the same
key.

4.4 Effect
----------

A message acts on the slice bucket[2:0] and the set bucket[8:3]. Versions
compare modulo 16: version a is newer than b when (a - b) mod 16 lies between 1
and 7. The host must keep the versions of one bucket that are in flight at
once (fetched, filled or updated) within a span of 8.

A FILL is installed when the miss entry named by its tag is pending for the
same bucket and has not been marked stale, and the set does not hold the bucket
at a newer version. The version is not compared when an ERROR allocated the
entry, because the tag that made the rows fail may itself hold a damaged
version. Any other FILL is dropped. In both cases the named entry is
freed if it was pending for the FILL's bucket. A FILL whose tag names a free
entry, or one pending for another bucket, is dropped and changes nothing.

An UPDATE marks stale every pending miss entry of the slice for its bucket,
whether it is installed or dropped. It is installed when the set holds the
bucket and the set's version is not newer than the UPDATE's, so an equal
version is installed. Otherwise it is dropped. A FILL can enter the stream
ahead of UPDATEs of its bucket that are still queued in the host and carry
older versions, and these UPDATEs are then dropped. The host must write a rule
change into its table before it sends the UPDATE, so that every fetch the block
sends after the UPDATE has reached the slice is answered with the new version
or a later one.

Installing writes the bucket, its version, its present mask, its signatures and
its rules into the set, replacing whatever the set held. While CTRL.PARITY_INVERT
is set, the rows written carry inverted parity, so lookups that read them
return ERROR. Note that each such lookup fetches the bucket again (section
2.5), and the FILL is installed with inverted parity again while the bit stays
set. Every ERROR lookup that allocates a miss entry therefore costs one
fetch.

4.5 Order against lookups
-------------------------

Messages to one slice take effect in stream order. A lookup returns the
contents of its set either from before a message or from after it, never a mix
of the two. A lookup accepted 32 or more cycles after the last beat of a message
was transferred returns the contents after it, provided that no other message
to the same slice was waiting. With messages to one slice back to back, the 32
cycles of each count from its last beat or from the end of the previous
message's 32 cycles, whichever is later. An RSS write to the slice counts as
such a message. For lookups accepted earlier the order is free.
For lookups of one key on one pipe, the versions of the rules returned never go
backwards.

5 Registers
===========

The registers are reached over APB3 in the core clock domain. Because a
transfer crosses to ``clk`` and back, a register access completes within 5
``pclk`` cycles of its setup phase at the rated clocks, counting the setup and
the completing cycle. It takes one cycle more when its setup phase directly
follows the completing cycle of the previous transfer, and up to two more when
its setup phase falls within two ``pclk`` edges of ``presetn`` rising.
The byte address bits [1:0] are ignored. Registers are reset by the core reset,
and the following table gives their reset values.

.. table:: Register map

   =========  ==================  ======  ==========  ============================================
   Address    Name                Access  Reset       Function
   =========  ==================  ======  ==========  ============================================
   0x000      ID                  RO      0x46534301  Block identifier
   0x004      CTRL                RW      0           Bit 0 PARITY_INVERT, other bits read 0
   0x008      STATUS              RO      0           Bit 0 READY: reset and sweep have ended
   0x00C      TABLE_BASE_LO       RW      0           Bits [31:27] of the host table base; bits
                                                      [26:0] read 0
   0x010      TABLE_BASE_HI       RW      0           Bits [63:32] of the host table base
   0x020      LOOKUP_COUNT        RW      0           Lookups accepted on both pipes, prefetches
                                                      included
   0x024      HIT_COUNT           RW      0           Results with status HIT
   0x028      NO_RULE_COUNT       RW      0           Results with status NO_RULE
   0x02C      MISS_COUNT          RW      0           Results with status MISS
   0x030      ERROR_COUNT         RW      0           Results with status ERROR
   0x034      FETCH_COUNT         RW      0           Fetches taken by the host
   0x038      MESSAGE_COUNT       RW      0           Well-framed FILL and UPDATE messages
   0x03C      FRAME_ERROR_COUNT   RW      0           Messages dropped for framing or type
   0x400 to   RSS                 WO      0           Entry e of slice s at 0x400 + 64s + 4e,
   0x5FC                                              bits [11:0] the queue
   =========  ==================  ======  ==========  ============================================

Counters are 32 bits wide and wrap. A write to a counter clears it, whatever
the data. A counter that counts in the same cycle as a write is cleared.

The following accesses complete with ``apb_pslverr`` high and have no effect: an
address outside the map, a write to ID or STATUS, a read of the RSS window, and
any transfer while the core domain is in reset or sweeping. A transfer under
way when the sweep ends completes either with ``apb_pslverr`` and no effect or
normally. A read that completes with an error returns zero.

A write to an RSS entry reaches the slice as an internal message on the fill
path, between host messages. The transfer completes after the slice has taken
it, so a lookup accepted after the transfer completes returns the new entry.
When its slice holds its message credit, an RSS write completes within 5
``pclk`` cycles of its setup phase, lengthened as for a register access, or of
the last beat of each host message whose header is transferred before the end
of the write's first access cycle (one or two cycles later in those same
cases), whichever is later. A slice takes its credit back within 20 cycles of the
last beat of its previous message, so while the host sends the beats of each
message without a pause, an RSS write completes within 7 ``pclk`` cycles.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` resets the core domain: the dispatch windows, the slices' queues and
pipelines, the miss entries, the credits, the registers, the counters and the
RSS entries. After ``rst_n`` rises, the reset is released through a
synchronizer, and each slice then writes every set invalid, which takes 64
cycles. From the moment ``rst_n`` falls until then, ``lkP_req_ready``,
``host_fill_ready``, ``host_fetch_valid`` and ``lkP_rsp_valid`` stay low, and
STATUS.READY is 0, so no lookup, beat or fetch is transferred and no result is
given at an edge at which ``rst_n`` is low. Lookups accepted before the reset
return no result. Counting the first rising edge of ``clk`` with ``rst_n`` high
as cycle 1, the ready outputs are first high at cycle 72, and STATUS.READY
reads 1 from cycle 71. The first lookup or beat can be taken on the first
edge with ready high. The host's fetch engine and fill source are reset with
``rst_n`` (sections 3 and 4.1).

6.2 APB reset
-------------

``presetn`` resets the APB bridge to idle. The core domain keeps its state. An
APB reset alone does not disturb lookups or messages. While ``presetn`` is held
low, ``pclk`` may be stopped, and the core domain works without it.

6.3 APB transfers against either reset
--------------------------------------

A transfer that a core reset overlaps completes with ``apb_pslverr`` high, and
its write, if the core domain had already made it, is undone by the reset.
This holds for a transfer that completes after ``rst_n`` fell even when the
bridge had registered its response before, and a read then returns zero.

A transfer that an APB reset alone overlaps is abandoned without a response.
Its write is made either once in full or not at all, because the core domain
may already have made it when the reset clears the acknowledge. Software must
therefore read the register back or write it again after an APB reset. No
access is ever made twice or with another transfer's address or data.

The first transfer after either reset ends is handled normally once
STATUS.READY would read 1.

7 Test ports
============

``test_mode`` and ``scan_en`` are 0 in functional use. In test mode both resets
are held inactive inside the block. With ``scan_en`` high, each ``scan_in`` bit
shifts through one chain to the same bit of ``scan_out`` on ``clk``, except the
last chain, which shifts on ``pclk``. Chains invert, so a bit appears at the
output inverted when the chain holds an odd number of flops. Chains 0 to 47 are
the slices' (six per slice, slice s on chains 6s to 6s+5), chains 48 to 54 hold
the top's core-domain flops and chain 55 its APB-domain flops.

8 Requests that meet
====================

Where requests can meet on one address or resource, the outcome is as follows.

.. table:: Outcomes of meeting requests

   ====================================  ==================================================
   Case                                  Outcome
   ====================================  ==================================================
   Both pipes to one slice in one cycle  Both are taken in the slice's order, pipe 0
                                         first. Dispatch never gives a slice more
                                         requests than its queue holds.
   Both pipes waiting for one slice      The slice's queue entries go to the pipes in
                                         turn, so the lookups of neither pipe wait for
                                         ever. Lookups to other slices go on. The
                                         bounds are given below.
   Both pipes to one set                 As above. Each result follows section 2.3 for the
                                         set's contents when it is read.
   Lookup against FILL or UPDATE of its  Section 4.5: before or after, never a mix.
   set
   UPDATE against FILL of its bucket     A FILL answering a fetch issued before the UPDATE
                                         reached the slice is dropped (stale entry). The
                                         next miss fetches the bucket again.
   FILL ahead of an older UPDATE of its  The UPDATE finds a newer version in the set and
   bucket                                is dropped, and it marks pending entries of the
                                         bucket stale (section 4.4).
   Two misses on one set                 One fetch, from the first. The second returns MISS.
                                         A lookup that returns ERROR counts as a miss here.
   RSS write against lookups             Section 5: lookups accepted after the transfer
                                         completes see the new entry. Earlier ones may
                                         see either.
   Results from different slices         Any order (section 2.2).
   APB transfer against either reset     Section 6.3.
   ====================================  ==================================================

A slice that one pipe floods still serves the other pipe. The following
bounds hold while one pipe (the hot pipe) offers a lookup to slice s on every
cycle and the other pipe offers lookups whose hash[2:0] is uniformly
distributed, with or without idle cycles. Either pipe can be the hot pipe,
and s can be any slice. Every lookup hits or misses in a set that is not tied,
none is a prefetch, and no message is in the stream. For the other pipe's
lookups to slice s, taken in the order in which they are accepted, a(k) is
the edge that accepts lookup k and r(k) the edge at which its result is
sampled, both counted as in section 2.4. For the first of these lookups,
r(k-1) is taken as a(k).

.. table:: Bounds with one flooded slice

   ==============================================================  ===============
   Figure                                                          Bound
   ==============================================================  ===============
   Wait for a result of the other pipe from slice s,               32 cycles at
   r(k) - max(a(k), r(k-1))                                        most
   Latency of every lookup of the other pipe, r(k) - a(k)          48 cycles at
                                                                   most
   Lookups of the other pipe to the other seven slices, accepted   0.8 at least
   per cycle while it offers one on every cycle, over 2,000        (0.7 at
   cycles that start 500 cycles or more after the flood            QUEUE_DEPTH 2)
   ==============================================================  ===============
