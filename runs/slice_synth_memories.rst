.. ----------------------------------------------------------------------
.. slice_synth_memories.rst
.. Slice synthesis stopped on unmapped register arrays
.. ----------------------------------------------------------------------

=====================================
Slice synthesis: unmapped arrays
=====================================

The first synthesis of the full slice RTL stopped in the final check. The
request queue and the RSS entries are arrays written through one clock gate
per entry, and read_slang inferred them as memories. memory_map cannot map a
memory whose write ports have different clocks, so the cells stayed as
``$mem_v2`` and ``check -assert -mapped`` failed. The queue's overflow
assertion also stayed as a ``$check`` cell.

::

   Not mapping memory \u_queue.entry_key in module \fsc_slice (write clock 1 is incompatible with other clocks).
   Warning: Cell fsc_slice.u_queue.entry_key is an unmapped internal cell of type $mem_v2.
   Warning: Cell fsc_slice.u_queue.overflow_check is an unmapped internal cell of type $check.
   ERROR: Found 7 problems in 'check -assert'.

The slice has no array that should become a memory, because its SRAMs are
macros behind wrappers. read_slang now runs with ``--no-implicit-memories``,
which keeps every array as registers, and with ``--ignore-assertions``.

.. table:: Synthesis before and after

   ==========================  ================  ====================
   Figure                      Before            After
   ==========================  ================  ====================
   Result                      stopped, 7 cells  netlist written
                               unmapped
   Cells (with 7 macros)       none              17,706
   Flops                       none              5,007
   ==========================  ================  ====================

The RTL changed after this run and the current count is in *Slice
implementation*. Equivalence of the netlist with the RTL was not checked.
