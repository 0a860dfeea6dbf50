.. ----------------------------------------------------------------------
.. slice_input_budget.rst
.. Slice input budgets moved toward the top
.. ----------------------------------------------------------------------

===================================
Slice placement: input budgets
===================================

The first top placement missed setup by 838 ps at the request pins of
slice 6. The slice kept 284 ps of every input's cycle, although each input goes
straight to a register behind its port buffer. The input budget was raised to
give the top more of the cycle, and the request bus got a register of its own
in the top (design review, R11).

At 740 ps on every input the credit inputs missed, because they pass a few
gates before their registers, and the request pins missed because the S0
registers had been placed up to 95 um from the west pins:

::

   740.0  740.0 ^ input external delay
    74.2  814.2 ^ req0_key[134] (in)            19.0 fF on the pin's net
    27.1  841.4 ^ input415/Y (BUFx3_ASAP7_75t_SL)
                                                 -8.0   slack (VIOLATED)

The S0 registers (fwd0_*_reg, fwd1_*_reg) were then held in a region 14 um
wide along the west edge, the data and request inputs took 700 ps and the two
credit inputs 600 ps.

.. table:: Placed slice before and after

   =================================  ==================  ==================
   Figure                             All inputs 578 ps   700 ps, 600 ps for
                                                          credits, S0 region
   =================================  ==================  ==================
   Worst setup slack                  +20.4 ps            -12.5 ps
   Total setup slack                  0 ps                -79.8 ps
   Worst slack from req0_*/req1_*     not reported        +27.8 ps
   Worst hold slack (ideal clocks)    +14.0 ps            +14.3 ps
   Standard cells                     22,513              23,044
   SLVT share                         0.2%                1.1%
   Cell and macro area                8,304 um^2          8,406 um^2
   =================================  ==================  ==================

The 12 failing endpoints are data word 1's address and enable from S2, which
moved with the new placement; they are inside the -45 ps target of this stage
and are left to the clock tree stage's repair. The slack from the request pins
shows that their 700 ps could rise by about 25 ps if the top needs it.
