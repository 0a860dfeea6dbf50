.. ----------------------------------------------------------------------
.. design_review.rst
.. Findings of the architecture review and their fixes
.. ----------------------------------------------------------------------

=============
Design review
=============

The architecture was reviewed before design work began, by reviewers who had
no part in it and who worked from the requirements and the architecture alone.
They worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case. Every finding was fixed in
the architecture, and *Crayfish-FSC specification* describes the result.

The findings are listed in the following table. Bench runs are named as the
testbench names them, and the Murphi models run with ``make model``.
Finding R11 did not come from that review. It was found at the first top
placement and changed the architecture afterwards. Findings R12 to R17 came
from a second review of the architecture. The changes after the first
review, R11 among them, and the changes after the freeze were then read in
a review of their own, which gave findings R18 and R19 on the slice's RTL,
R20 to R23 on the top's RTL and R24 on the documents, and no finding on R11.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two rules of one bucket share a 12-bit signature (about 6 in 4,096 full
       buckets). Replaying the lookup through S1 to S3 for the second candidate
       took an east-slice hit from 10 to 13 cycles, and a fourth candidate to
       19, against the limit of 12.
     - High
     - No replay path. A tie flag per set makes S1 reserve four slots and S2
       read the candidates back to back, and an S4 stage and a broadcast
       register left the hit path. The worst hit was 11 cycles, and is 12 since
       R11 put a request bus register back (specification, sections 3.3 and
       5.1).
     - Bench run latency, with a four-way tie in an east slice
       (``FIGURE hit_latency_cycles``)
   * - R2
     - A replay of lookup K waited in S1 while an update of its set was
       written. It then skipped way 0 of the new set, which held K's rule, and
       returned NO_RULE, so flow K went from queue(v3) to an RSS queue to
       queue(v4). Counting the replay in the drain while blocking it
       deadlocked the slice.
     - High
     - With R1's fix there is no replay, and the candidate reads stay in S2
       and S3, which the writer's drain covers (specification, section 3.5).
     - Bench run update_race, with an update of a tied set while a tied
       lookup is in flight, and the slice pipeline model with ties
   * - R3
     - An update of bucket X reached set 5, which held bucket Y. The writer
       wrote X's rules into the data rows before any tag read showed that the
       set held Y, and then skipped the tag write. Y's rule H failed its key
       compare and returned NO_RULE until Y was installed again.
     - High
     - After the drain the writer reads the set's tags in its own S1 slot and
       writes data rows only for a message that is installed (specification,
       section 3.5).
     - Bench run update_race, with an update of an uncached bucket over a set
       that holds another bucket, and a fill dropped as older
   * - R4
     - Slice 0 held its fetch until acknowledged, and slice 1's passthrough
       register showed it to the arbiter for two more cycles after the grant.
       The host received two fetches with one tag, and the second fill found a
       freed or reused miss entry.
     - High
     - Every channel between the top and a slice other than the request bus is
       a one-cycle push against credits held by the sender, and the
       passthrough stages are plain registers (*Slice boundary*, section 1).
     - Bench run miss_fetch, with misses in west slices and
       ``host_fetch_ready`` randomly low, where the scoreboard requires one
       fetch per miss entry
   * - R5
     - Slice 5 had one credit, and both pipes' oldest eligible entries named
       it. Both were sent, the queue took five entries in four places, and one
       lookup was lost.
     - High
     - When both picks name one slice, the second needs two credits, or else
       that pipe takes its next eligible entry (specification, section 4.1).
     - Bench run hotspot, in which both pipes send only to one slice, with an
       assertion on queue overflow. A second bench build repeats it at
       QUEUE_DEPTH 2.
   * - R6
     - With ``host_fetch_ready`` registered at the edge, a ready that fell
       after one cycle let the block pass a fetch that was never taken. Its
       miss entry stayed pending and the set missed for good. A ready that
       rose late sent a fetch twice.
     - High
     - ``host_fetch_ready`` drives the load enable of the fetch output
       register directly, within its 400 ps budget (specification, sections
       1.3 and 10.1).
     - Bench run miss_fetch, and the host port budget in sign-off timing
   * - R7
     - A core reset cut a fill message after its header and two rule beats.
       The host went on, and the block took the next beat as a header, so
       every later message was misframed. A fill that answered a fetch from
       before the reset could also match a new miss entry with the same tag.
     - High
     - ``host_fill_last`` frames the messages, and after a core reset the top
       drops beats up to the next boundary. A fill is installed only through a
       pending miss entry for its bucket, and the host's fetch engine is reset
       with ``rst_n`` (*Crayfish-FSC interface*, sections 3 and 4.1).
     - Bench run core_reset, with a reset in mid-message and with fetches
       outstanding, then an access in the first cycle after the reset ends,
       and the message model with a reset event
   * - R8
     - After an odd number of transfers the toggle handshake rested at request
       and acknowledge high. A core reset alone cleared the acknowledge, and
       the core repeated the last write. An APB reset alone cleared the
       request, and the core made an access with the bridge's reset address.
     - Medium
     - A four-phase level handshake, with each reset synchronized into the
       other domain to clear its side. A transfer that a core reset overlaps
       completes with ``apb_pslverr`` and no effect (specification, section
       2.2).
     - Bench runs core_reset and apb_reset, each with a reset during an APB
       write, checking that no register changes twice, and an access in the
       first cycle after each reset
   * - R9
     - With 14 um side strips, the cut between rows 2 and 3 of the west strip
       needs about 850 wires (708 request bits, result buses and credits)
       against 900 raw vertical tracks on M3, M5 and M7, before power, clock
       and the strip's own 4,300 flops. M7 over a slice cannot reach a slice
       pin.
     - High
     - A west strip of about 30 um and an east strip of about 18 um, with a
       taller slice of about 114 by 134 um so that the die stays 1:2 at about
       288 by 576 um (specification, sections 6.1 and 6.2).
     - The top's global-route congestion map and overflow figure at its first
       placement and routing run
   * - R10
     - Each slice has 558 SRAM inputs with 50 ps of hold at every corner, and
       A0 repair leaves them just above zero slack. A1's extra 5 ps fails all
       of them again, which is 558 changes against a cap of 600, before
       shift-mode hold and the 180 ps slew fixes.
     - Medium
     - A0 repairs hold at the SRAM inputs and port registers with a margin of
       5 ps, spare sites lie along the SRAM pin faces, and the ECO is sized
       from the A0 slack and slew histograms (specification, sections 10.3
       and 11).
     - The A1 ECO run's ``cells_added``, ``cells_resized`` and
       ``cells_moved`` figures against 3% of each level's instances
   * - R11
     - At the first top placement the request bus missed the cycle by 838 ps
       at slice 6's request pins. The window's pick (oldest eligible entry,
       the two-credit check and the 4:1 entry select) took about 600 ps, and
       the bus then ran up to 290 um to the top row against the slice's
       input budget.
     - High
     - A request bus register after the pick, in the west strip. Every
       lookup takes one more cycle, so the worst uncontended hit is 12
       cycles, exactly the limit, and the credit round trip grows by one
       cycle (specification, sections 4.1 and 5).
     - Bench run latency (``FIGURE hit_latency_cycles``) and the top's placed
       timing (runs, top placement records)
   * - R12
     - A core reset fell between two messages. The host's fill source shares
       ``rst_n``, so it restarted with a whole FILL, and the distributor
       discarded that message as the tail of a cut one. The miss entry that
       the FILL answered stayed pending for ever, so its set missed for good.
       An UPDATE sent first after the reset was lost in the same way.
     - High
     - The fill source is reset with ``rst_n`` like the fetch engine, abandons
       a message it had begun and restarts with a header. The distributor
       takes the first beat after every core reset as a header. This
       replaces R7's discard after a reset and the flush beat that the
       message model had added (*Crayfish-FSC interface*, section 4.1).
     - Bench run core_reset, with a FILL and an UPDATE as the first message
       after a reset and a reset in mid-message, and the message model with
       a reset event
   * - R13
     - The host changed bucket B to version 5 and then 6 and queued both
       UPDATEs. A fetch of B read version 6, and its FILL entered the stream
       ahead of them and was installed. The UPDATE of version 5, always
       installed on a held bucket, then put version 5 back, so a flow went
       from queue(v6) back to queue(v5).
     - High
     - An UPDATE is installed only when the set holds its bucket at the same
       or an older version, by the modulo-16 compare that FILLs already use.
       It still marks pending entries of its bucket stale (*Crayfish-FSC
       interface*, section 4.4, and specification, section 3.6).
     - Bench run update_race, with a FILL ahead of an older UPDATE of its
       bucket, and the message model
   * - R14
     - A data row was damaged (or written under CTRL.PARITY_INVERT). Every
       lookup of the rule returned ERROR, and nothing repaired the row until
       software changed the bucket or another bucket evicted it.
     - Medium
     - A lookup or prefetch whose candidate row fails its check allocates a
       miss entry and fetches the bucket by the rules of a miss. The FILL
       carries the held version and is installed over the row
       (*Crayfish-FSC interface*, section 2.5).
     - Bench run registers, with lookups of rows written under
       CTRL.PARITY_INVERT before and after the bit is cleared
   * - R15
     - An APB reset alone fell after the core had made a write but before
       the bridge saw the acknowledge. The plan said that such a transfer had
       no effect, but the register had already changed.
     - Low
     - No change to the design. The interface states that a write overlapped
       by an APB reset alone is made once in full or not at all, and that
       software must read the register back or write it again
       (*Crayfish-FSC interface*, section 6.3).
     - Bench run apb_reset, with an APB reset during a write, checking that
       the register changed at most once
   * - R16
     - Each slice's results for both pipes share one buffer. Read as a FIFO,
       a result for one pipe waits behind the other pipe's at the head, and
       with all eight buffers occupied and random pipes the rate falls to
       about 1.88 lookups per cycle, below the 1.9 required.
     - High
     - Already met by the design. The buffer keeps an age matrix with one
       port per pipe, so each pipe takes its own oldest result from a slice
       in the same cycle as the other pipe (specification, section 4.2).
     - Bench run hotspot, in which a pipe 1 result from slice 7 must pass
       older pipe 0 results waiting in the same buffer, and the workload
       run's rate (an RTL copy with one FIFO order fails both, at 1.881)
   * - R17
     - The 708 request bits that each slice repeats to its east edge, and
       the top's wide buses, may end A0 anywhere below the 250 ps transition
       limit. At 200 ps each would need a change to meet A1's 180 ps, more
       than the ECO's 3% of instances.
     - Medium
     - The A0 flow repairs every signal net at both levels to 170 ps. The
       sign-off limit of A0 stays 250 ps.
     - Transition histogram of each level's final stage (slice and top
       implementation documents)
   * - R18
     - A version bit of way 0's tag in a set was inverted, which tags
       without parity cannot detect, and the set read newer than the host's
       bucket. Every lookup of the rule in way 0 returned ERROR and fetched
       the bucket, and each FILL was dropped as older, so every lookup cost
       a fetch until software wrote a newer version.
     - Medium
     - A miss entry records that an ERROR allocated it, and the FILL that
       answers it is installed at any version unless an UPDATE has marked
       the entry stale (specification, section 3.4, and *Crayfish-FSC
       interface*, section 4.4).
     - The message model with a damaged tag version, whose counterexample
       with the rule off is in *Protocol models*, section 4.6. Bench run
       tag_version_flip inverts version bit 0 of way 0's tag for a set
       installed at version 6 and expects ERROR, one fetch, and HIT after
       that fetch's FILL. It also holds the FILL while an UPDATE that the
       inverted version turns away marks the entry stale, and expects the
       stale FILL to be dropped and a second fetch to repair the set.
   * - R19
     - On the routed slice of run 45 the worst setup path ran from
       ``fwd1_hash[2]_reg`` through 20 cells into ``u_queue.entry_key`` and
       missed by 258.5 ps at SS. The entries' data select waited for the S1
       decision on a bypass, after the slice select, the blocked-set and
       credit checks and the grant.
     - High
     - Every request for the slice in S0 is written into an entry, and a
       bypass pops the head that it was written to, so the select depends
       only on the S0 registers and the write pointer (specification,
       section 3.3). In the synthesized netlist the path fell from 18 to 10
       logic cells between the registers, and its arrival at SS from 751 to
       397 ps.
     - Bench runs workload, latency and hotspot, the last also at
       QUEUE_DEPTH 2, with the queue's overflow and entry checks, and the
       slice's synthesized netlist in OpenSTA. The slice is not yet placed
       and routed on this RTL.
   * - R20
     - Pipe 0 sent every lookup to slice 7 and pipe 1 spread its lookups
       over all slices. Slice 7's credits came back one at a time, so its
       count never reached two, and pipe 1's entries for it stayed masked by
       the two-credit rule. Once all four places of pipe 1's window named
       slice 7, ``lk1_req_ready`` stayed low and pipe 1's lookups to the
       other seven slices stopped as well.
     - High
     - A yield flag per slice, set when pipe 0 takes a credit of the slice
       while pipe 1 waits for it and cleared when pipe 1 sends to it. While
       it is set, pipe 0 needs two credits, so the pipes take the slice's
       credits in turn (specification, section 4.1). The bounds on the other
       pipe's wait and rate are given in *Crayfish-FSC interface*, section 8.
     - Bench run pipe_fairness, which holds the other pipe to the bounds of
       the interface with each pipe flooding in turn. On the RTL before the
       flag it fails in its first round, where pipe 1's lookup to slice 7
       has no result after 48 cycles. Bench run hotspot with both pipes on
       one slice, also at QUEUE_DEPTH 2, and the cycle model's flood table
       (specification, section 5.4).
   * - R21
     - ``lkP_req_hash[2:0]`` selected credit bits and fed the clash compares
       before any flop, and ``lkP_req_valid`` drove the accept and the
       entries' clock-gate enables, within the 284 ps left after the pipe's
       578 ps. The top's worst setup path ran from ``lk0_req_hash`` into the
       dispatcher's ``same_q`` (-179.5 ps), and its worst hold (-149.2 ps)
       from the same inputs into registers clocked about 110 ps late, on
       port nets that the resizer does not buffer (run 49).
     - High
     - A port register of one flop per lookup pin, which is the youngest
       place of the window. Eligibility, the clash and ready come from
       registered values, and the port register's lookup can be sent in the
       cycle after the edge that accepted it, so the worst uncontended hit
       stays at 12 cycles (specification, sections 4.1 and 5.1).
     - Bench runs latency (``FIGURE hit_latency_cycles`` 12) and workload.
       The top's timing after its next placement has not been run.
   * - R22
     - ``sweep_done_q`` took the AND of the eight slices' ``init_done``,
       which leave the four rows' west pins up to 536 um apart, in one cycle
       from the core reset synchronizer: -238.2 ps on the global routes and
       -155.6 ps in the final stage (run 49).
     - Medium
     - A register per slice row, beside the row's west pins, takes the AND
       of the row's two flags, and ``sweep_done_q`` the AND of the four
       rows. The ready outputs and STATUS.READY rise one cycle later, which
       the interface allows (specification, section 2.3).
     - Bench run core_reset, which checks that no ready rises before the
       sweep ends and makes an access in the first cycle after it. The
       top's timing after its next placement has not been run.
   * - R23
     - The specification's table of the queue credit round trip left out
       the request bus register of R11 and counted a one-cycle allowance in
       its place, so its rows did not match the RTL. The rate model moved a
       request into the queue one cycle early, and it let pipe 1 share a
       slice with pipe 0 only at three credits.
     - Low
     - The table counts the request bus register and no allowance: 4 cycles
       for a west slice and 6 for an east slice, the same totals. The model
       uses the same stages and the two-credit rule of section 4.1, and its
       tables were generated again (specification, sections 5.2 and 5.4).
     - Bench run workload (``FIGURE lookups_per_cycle``) and the model's
       rate table
   * - R24
     - The top implementation's section on repair gave -151.4 ps for the
       event counters' read into ``apb_read_data`` with no run, and that
       figure came from run 33, before the value registers gave the read a
       cycle of its own. The specification's scan section gave about 730
       flops a chain for the top's chains, which hold 899 or 900.
     - Low
     - The tree stage's table and the counters' read name run 33, and the
       scan table gives the chain lengths of the latest scan stages with
       their runs (specification, section 9.1).
     - The counters' read on run 62's extracted routes at SS (+181.9 ps
       into ``apb_read_data``, +2.5 ps for the increment), and the scan
       stages' chain lists of runs 61 and 62
