.. ----------------------------------------------------------------------
.. index.rst
.. Contents of the Crayfish-FSC documents
.. ----------------------------------------------------------------------

======================
Crayfish-FSC documents
======================

Crayfish-FSC is the flow-steering rule cache of a 2x400G server NIC, built in
ASAP7 at 1.125 GHz as a top with eight identical hardened slices. Its
documents are the following.

.. toctree::
   :maxdepth: 1

   specification
   interface
   slice_boundary
   models
   slice_implementation
   top_implementation
   integration
   design_review
