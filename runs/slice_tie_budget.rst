.. ----------------------------------------------------------------------
.. slice_tie_budget.rst
.. Input budget of slice_id set a false critical path
.. ----------------------------------------------------------------------

===================================
Slice placement: slice_id budget
===================================

The first placement gave slice_id the reset's input delay of 450 ps. The
worst path then ran from slice_id through the request match of S0, the queue's
write index and the entry select into the queue's key registers, and missed by
389 ps at global placement.

::

   450.0  450.0 v input external delay
    68.3  518.3 v slice_id[0] (in)
   ...
         1222.7   data arrival time
         -389.3   slack (VIOLATED)
   Endpoint: u_queue.entry_key[355]_reg

slice_id is tied at the top and never switches, so that path is false for
every placement. A false path would remove the port's hold check, so the port
keeps a budget instead: the arrival of a register output, 50 ps. The real path
through the same logic starts at the S0 hash register.

.. table:: Global placement before and after

   ==============================  ==============  ==============
   Figure                          Before          After
   ==============================  ==============  ==============
   slice_id input delay            450 ps          50 ps (first
                                                   run with 0 ps)
   Worst setup slack, global       -389.3 ps       -74.0 ps
   Worst setup slack, placed       not reached     -0.4 ps
   ==============================  ==============  ==============

The first run stopped in the placement check before its final report, so its
placed slack is not known. Sign-off rejects a budget of 0 ps ("max above 0"),
which is why 50 ps replaced it.
