.. ----------------------------------------------------------------------
.. slice_port_buffers.rst
.. Port buffers for one known load in every placement
.. ----------------------------------------------------------------------

================================
Slice placement: port buffers
================================

After the scan enable fix one output was still over the transition limit.
fwd0_key[260] shared the net of its S0 register with five loads inside the
slice, and the net ran across the whole slice to the east pin.

::

     6   32.3  142.8   48.6  182.9 ^ place7516/Y (BUFx3_ASAP7_75t_L)
               263.8   79.2  262.1 ^ fwd0_key[260] (out)

Every switching port now gets its own buffer (buffer_ports), and scan_en,
which buffer_ports skips under case analysis, gets one by insert_buffer. The
ports then see one known driver or load in all eight placements, as sign-off
expects.

.. table:: Placement before and after

   ===============================  ==============  ==============
   Figure                           Before          After
   ===============================  ==============  ==============
   Transition violations            1               0
   Worst setup slack                -1.9 ps         -11.9 ps
   Total setup slack                -1.9 ps         -11.9 ps
   Worst hold slack                 -5.0 ps         +13.6 ps
   Buffers                          3,168           4,447
   ===============================  ==============  ==============

The slower worst path after the change is the writer's parity path into data
word 2, which moved with placement; it is not a port path. Hold is with ideal
clocks and is not a sign-off figure.
