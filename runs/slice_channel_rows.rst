.. ----------------------------------------------------------------------
.. slice_channel_rows.rst
.. Rows in the data bank channel were removed
.. ----------------------------------------------------------------------

====================================
Slice floorplan: bank channel rows
====================================

Data words 1 and 2 face each other across a channel in the bank. With a
channel of 16.2 um and macro halos of 1.08 um, the rows in it were 14.06 um
long. tapcell removed them with its 14 um minimum row length, and the channel
stayed empty, so the logic at the pins of words 1 and 2 was placed west of the
bank.

::

   [INFO ODB-0303] The initial 484 rows (993652 sites) were cut with 7 shapes for a total of 587 rows (558739 sites).

The channel is now 17.28 um wide, which leaves rows of 15.1 um.

::

   [INFO ODB-0303] The initial 484 rows (993652 sites) were cut with 7 shapes for a total of 907 rows (641939 sites).

.. table:: Placement before and after

   ===============================  ==============  ==============
   Figure                           Before          After
   ===============================  ==============  ==============
   Rows after cutting               587             907
   Worst setup slack                -1.0 ps         +0.6 ps
   Total setup slack                -1.0 ps         0.0 ps
   ===============================  ==============  ==============

Both runs use the outline of 113.022 x 132.840 um. Routing congestion in the
channel was not checked.
