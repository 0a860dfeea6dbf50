.. ----------------------------------------------------------------------
.. slice_signoff_tree.rst
.. Early and logic sign-off on the tree database
.. ----------------------------------------------------------------------

===================================
Slice sign-off on the tree database
===================================

No routed database was written in this pass, so the whole sign-off run was
not made. Two partial runs were made on the tree database with the cloned
clock gates instead.

The early run (``--early`` on the tree database, -j 8) passed all that it checks,
in about two minutes.

::

   PASS  exceptions   3 of 3 items passed, 111 s
   PASS  constrained  26 of 26 items passed, 111 s
   PASS  sdc          32 of 32 items passed, 116 s
   SIGNOFF PARTIAL fsc_slice (not signed off): 5 passed

The logic checks were run from a copy of the configuration in the scratch
folder that names the tree database as the layout and leaves the GDS out.
Equivalence passed with the 143 clones in place. Structure failed on one
input.

::

   FAIL  structure    5 of 6 items passed, 34 s
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   PASS  equiv        6 of 6 items passed, 42 s
         note: compared only with scan_en = 0

The slice RTL leaves ``test_mode`` unread on purpose, and the top passes it to
its four reset synchronizers, which hold the resets inactive in test mode.
The slice's configuration now lists ``test_mode`` under ``[[allow]]`` as an
unread input, and structure then passed.

.. table:: Logic checks on the tree database

   ===========  ==============  ==============
   Check        Before          After allow
   ===========  ==============  ==============
   structure    5 of 6, fail    7 of 7, pass
   equiv        6 of 6, pass    not rerun
   ===========  ==============  ==============

Not checked here: every layout, timing, deck and function check, and the
rtl equivalence, all of which need the final database or take long.
