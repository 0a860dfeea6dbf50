.. ----------------------------------------------------------------------
.. slice_boundary.rst
.. Channels between the top and the slices
.. ----------------------------------------------------------------------

===========================
Slice boundary
===========================

Every slice is the same netlist and layout, so every slice has all of the
ports below. Ports that face the top or a neighbour depend on the column, and
the top ties the inputs that have no driver to 0 and leaves the outputs that
have no load open. Slice s stands in column s mod 2 (0 west, 1 east) and row
s / 2 (0 at the south). The ``slice_id`` input is tied to s at the top.

1 Channels
==========

The channels and their protocols are listed in the following table. A pulse is
high for one cycle and means one credit or one transfer. Every channel other
than the request bus is a push against credits held by the sender.

.. table:: Slice channels

   =================  ==========  ==================================================
   Channel            Ports       Protocol
   =================  ==========  ==================================================
   Request bus        req0_*,     Per pipe, valid with the lookup's fields. The slice
                      req1_*      takes a request when valid is high and
                                  hash[2:0] equals slice_id. The dispatcher sends a
                                  request only while it holds a credit for that
                                  slice, and at most two a cycle.
   Request repeat     fwd0_*,     The slice's S0 register, driving the east
                      fwd1_*      neighbour's request bus.
   Queue credit       req_credit  Pulse for each request that leaves the queue (or
                                  bypasses it) into S1. The dispatcher starts each
                                  slice at QUEUE_DEPTH credits after reset.
   Result             rsp_*       Push of one result. The slice starts at
                                  RESULT_BUFFER credits after reset and sends a
                                  lookup that is not a prefetch into S1 only while
                                  it holds one.
   Result credit      rsp_credit  Pulse from the collector for each entry of the
                                  slice's result buffer that it frees.
   Sweep done         init_done   Level, low during reset and the sweep of all 64
                                  sets, high after.
   Fill bus           fill_*      Beats of internal messages, with the target slice
                                  and the last-beat flag. Beats of one message are
                                  never interleaved with another's, but may have
                                  idle cycles between them. The slice takes beats
                                  whose fill_slice equals slice_id.
   Fill repeat        fill_out_*  The slice's fill input register, driving the west
                                  neighbour's fill bus.
   Message credit     fill\_      Pulse when the slice's message buffer is free
                      credit      again, which is when the writer unblocks the set
                                  or drops the message. The distributor starts each
                                  slice at one credit after reset and sends a header
                                  only while it holds the slice's credit.
   Fetch              fetch_*     Push of one fetch: bucket and miss entry. The slice
                                  starts at one credit after reset.
   Fetch credit       fetch\_     Pulse from the fetch arbiter when the slice's
                      credit      one-entry buffer is free again.
   Passthrough        thru_*      One plain register per channel, carrying the
                                  neighbour's channel one cycle later.
   =================  ==========  ==================================================

2 Passthrough pairs
===================

A west slice's east edge faces its east neighbour's west edge. The pairs that
are wired across the vertical channel are as follows, and each pair stands at
one height on both edges.

.. table:: Ports wired across the vertical channel

   ===========================  ===========================
   West slice, east edge        East slice, west edge
   ===========================  ===========================
   fwd0_*, fwd1_* (out)         req0_*, req1_* (in)
   thru_rsp_credit (out)        rsp_credit (in)
   thru_rsp_*_in (in)           rsp_* (out)
   thru_req_credit_in (in)      req_credit (out)
   thru_init_done_in (in)       init_done (out)
   fill_* (in)                  fill_out_* (out)
   fetch_credit (in)            thru_fetch_credit (out)
   fetch_* (out)                thru_fetch_*_in (in)
   fill_credit (out)            thru_fill_credit_in (in)
   ===========================  ===========================

The top drives a west slice's west edge (request bus, rsp_credit,
thru_rsp_credit_in) and reads its results, queue credits and sweep status, both
its own and the ``thru_`` copies of its east neighbour's. The top drives an east
slice's east edge (fill bus, fetch_credit, thru_fetch_credit_in) and reads its
fetches and message credits, both its own and the ``thru_`` copies of its west
neighbour's.

3 Internal messages
===================

The distributor forwards host FILL and UPDATE messages unchanged, except that
header bit 56 carries CTRL.PARITY_INVERT. An RSS write from the registers is a
one-beat internal message of type 8'h03 with the entry index in bits [19:16]
and the queue in bits [43:32].

The distributor drops a host message whose type is not FILL or UPDATE at its
header, and forwards none of its beats. The slice checks the length of every
message it takes. A FILL or UPDATE whose last beat is not its sixth, or an RSS
message whose first beat is not its last, is dropped, and the beats after the
sixth up to the last one are ignored. The message credit is returned in either
case. The distributor counts messages by the same rules.

4 Reset
=======

``reset`` is synchronous and active high, and comes from a register in the top
that follows the core reset synchronizer. Only control state needs it. Data
registers that are always written before they are read are not reset.
