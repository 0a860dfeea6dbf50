.. ----------------------------------------------------------------------
.. slice_pin_pairs.rst
.. Floorplan check found a broken pin pair
.. ----------------------------------------------------------------------

===================================
Slice floorplan: broken pin pair
===================================

The first run of check_floorplan on a placed slice failed on one pair.

::

   FAIL pins thru_fetch_credit and fetch_credit stand at different heights or layers
   check_floorplan: 1 faults

The floorplan's band for the fetch channel selected its west pins with
``thru_fetch_*_in*``, which also took thru_fetch_credit_in, an east-edge pin.
Its partner rule then paired it with fetch_credit, whose second place_pin
moved it away from thru_fetch_credit. The band and the partner rule now name
thru_fetch_valid_in, thru_fetch_bucket_in and thru_fetch_entry_in only.

.. table:: Floorplan check before and after

   ===============================  ==============  ==============
   Figure                           Before          After
   ===============================  ==============  ==============
   Pin pairs at one height          1,027 of 1,028  1,028 of 1,028
   check_floorplan                  1 fault         clean
   ===============================  ==============  ==============

The damaged case tests/cases/check_floorplan_bad.tcl (a tag macro turned to
R90, one repeat pin moved by 0.96 um and routing up to M7) is run by
slice-check-floorplan after every clean check and gives five faults.
