.. ----------------------------------------------------------------------
.. slice_clock_gate_clones.rst
.. Clock gates cloned by location ahead of the tree
.. ----------------------------------------------------------------------

=====================================
Slice clock tree: clock gate clones
=====================================

With one ICGx1 for each enable, the tree builder hung the 29 gates near the
root and built a deep subtree behind each of the large ones. The gates were
then clocked about 200 ps ahead of their own flops, which costs every enable
path, and the arrival at the flops spread over 116 ps at SS. Hold repair
filled the gap with 9,507 buffers, 14.6% of the standard cell area.

::

   370.8 source latency u_tag_compare.step[1]_reg/CLK ^
  -158.0 target latency u_key_compare.u_gate.u_icg/CLK ^
  239.8 setup skew
  [INFO RSZ-0032] Inserted 4854 hold buffers.

The tree stage now splits the flops of every gate that drives more than 32
of them into clusters by location (recursive halving along the longer side),
and gives each cluster its own ICGx2 on the same enable and scan enable nets,
placed at the cluster's centre and legalized before the tree is built. The
original gate keeps the first cluster, and the copies carry the suffix
``_clone`` and a number. The 16 RSS gates drive 12 flops each and stay single.

::

   u_key_compare.u_gate.u_icg                351 flops  16 clusters
   u_message.g_body\[0\].u_gate.u_icg        256 flops   8 clusters
   u_message.u_header_gate.u_icg              82 flops   4 clusters
   143 clock gate clones

Hold is now repaired in two passes: every endpoint to a 3 ps margin, then
the 1,033 clock pins of the SRAMs and of the registers behind input ports
with 10 ps more hold uncertainty (set on the pins for the pass and removed
afterwards). The old run used 10 ps everywhere, so the drop in hold buffers
comes from both changes and the run does not separate them.

.. table:: Tree stage after repair (placement parasitics)

   =====================================  ==============  ==============
   Figure                                 Shared gates    Cloned gates
   =====================================  ==============  ==============
   Clock pin arrival, SS late             287-403 ps      297-382 ps
   Clock pin arrival, FF early            152-222 ps      151-204 ps
   Spread over all clock pins, SS / FF    116 / 70 ps     85 / 53 ps
   Flop arrival 5% to 95%, SS             320-381 ps      302-359 ps
   Delay buffers at the gates             5               62
   Hold buffers                           9,507           6,198
   Hold buffer area                       693.1 um2       451.8 um2
   Share of standard cell area            14.6%           9.96%
   Cells                                  34,298          30,936
   Worst setup, SS                        -118.4 ps       -110.4 ps
   Setup endpoints below zero, SS         1,247           1,984
   Worst hold, SS / FF                    +1.1 / -7.5 ps  +5.6 / +1.2 ps
   Signal nets above 150 / 170 ps         28 / 4          1 / 0
   =====================================  ==============  ==============

The arrival figures come from tree_procs.tcl, with the late arrival taken
at SS and the early one at FF in one two-corner session. The figures of the
shared gates were measured on the previous tree database with the same
procedure. The group table is in cts.spread.rpt.

The worst setup paths are still the queue gates' enables from the S0 hash,
now at the clones (``fwd1_hash[5]_reg`` to
``u_queue.g_entry[0].u_gate.u_icg_clone11``, -110.4 ps). Each enable now
drives 16 gates across the entry, so more endpoints fail than before
(1,984), nearly all of them clock gating checks on the queue entries. These
paths wait for the RTL change to the queue enables. The 62 delay buffers at
the gates hold the gated flops within 13 ps of the free-running mean, as
before.

Not checked at this stage: the FF spread rests on the early arrival of a
two-corner session, not on a one-corner run, and -balance_levels was not
tried.
