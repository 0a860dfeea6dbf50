.. ----------------------------------------------------------------------
.. slice_route_repair.rst
.. Global route of the span-limited tree, and its repair
.. ----------------------------------------------------------------------

=============================================
Slice routing: repair on the global routes
=============================================

The route stage was run on the tree with clusters limited by span (29,991
cells, 4,192 hold buffers, -27.4 ps of setup at SS after repair). Global
routing took 6 min 41 s to 7 min 34 s in three runs, and ended
with an overflow of 56 over 1.47 million tracks.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              305116         96538           31.64%             1 /  2 / 41
   Total          1472491        670096           45.51%             3 /  3 / 56
   [INFO GRT-0018] Total wirelength: 457720 um

.. table:: Global route before repair, against the previous tree

   =====================================  ==============  ==============
   Figure                                 32 flops        32 flops
                                                          and 25 um
   =====================================  ==============  ==============
   Worst setup slack, SS                  -196.4 ps       -322.7 ps
   Worst hold slack, SS                   -169.8 ps       -72.5 ps
   Worst setup slack, FF                  -47.7 ps        -94.9 ps
   Worst hold slack, FF                   -175.0 ps       -62.0 ps
   Failing setup endpoints, SS            2,796           2,352
   Total setup slack                      -174,235 ps     -133,602 ps
   Signal nets above 170 / 180 / 250 ps   146 / 118 / 38  197 / 179 / 73
   Overflow                               63              56
   =====================================  ==============  ==============

The span limit did what it was meant to. The worst hold slack at FF went
from -175.0 to -62.0 ps. Setup got worse, and its worst paths all start at
data word 1.

::

   484.7  484.7   clock network delay (propagated)
   31.5    0.0  484.7 ^ g_data_ram[1].u_data_ram.u_macro/clk (fakeram_256x128)
   55.2   31.1  239.8  724.5 v g_data_ram[1].u_data_ram.u_macro/rd_out[126] (fakeram_256x128)
   0.9    15.9  390.8 1115.3 v _23000_/Y (AO21x1_ASAP7_75t_L)
   -322.7   slack (VIOLATED)

Data word 1 is clocked at 484.7 ps at SS on the global routes, against
350 ps at the tree stage. Its BUFx12 hangs on the level net above the
nearest free-running leaf, which lies 67.8 um away (85.2 um for data
word 2), and that branch is long on the routes. Its read data bit also
drives 55 fF of wire, and the slow edge at the far end makes the AO21x1
take 391 ps. The clock-to-output itself rests on the SRAM's typical view.

Transition repair found 528 violations and inserted 426 buffers in 513 nets
in about 5 minutes. The incremental global route after it, which hung for
23 minutes in the previous pass, now ended in 40 s with its round limit and
allowed overflow given.

::

   [INFO RSZ-0034] Found 528 slew violations.
   [INFO RSZ-0038] Inserted 426 buffers in 513 nets.
   [WARNING GRT-0115] Global routing finished with congestion.

The setup repair that followed, over all 2,455 failing endpoints, printed
its first row and then nothing for 20 minutes on 8 threads, and was
stopped. Every move on global-route parasitics reroutes the nets it
touches, where the same command at the tree stage reached 1,200 moves in
about a minute. Limited to the worst endpoint (``-repair_tns 0``), it made
47 moves in 10 s and then ran for 10 minutes more without a row. A stack
sample of that run showed where the time went.

::

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -313.404 | -21336.0 | -115571.6 | 2455 | rsp_status\[0\]_reg/D
   47* | 1 |  5 | 1 | 0 | 4 | +0.0% | -271.231 | -21336.0 | -115291.7 | 2455 | rsp_queue\[6\]_reg/D
   #2  sta::Search::findRequireds(int)
   #3  rsz::Resizer::journalRestore()
   #4  rsz::RepairSetup::repairSetup_LastGasp(rsz::OptoParams const&, int&, int, char)

The last-gasp pass restores and retimes the whole design after each trial,
which is cheap on placement parasitics and is not here. The setup repair on
the global routes now skips it (``-skip_last_gasp``) and keeps to the worst
endpoint.

With both limits the setup repair ended in about 2 minutes, mostly by
swapping cells to SLVT. The hold repair after it then ran for 4 minutes
without a second row, and a stack sample showed the same pattern, with the
global router called again after each hold buffer.

::

   final | 1 | 386 | 1 | 0 | 4 | +0.0% | -255.068 | -17018.5 | -90767.2 | 2382 | rsp_status\[0\]_reg/D
   [INFO RSZ-0046] Found 1452 endpoints with hold violations.
   0 | 0 | 0 | 0 | +0.0% | -65.191 | -16657.375 | u_miss.entry_bucket[3]_reg/SE
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #6  rsz::RepairHold::makeHoldDelay(...)

.. table:: Repair on the global routes

   =====================================  ==============  ==============
   Figure                                 Slews           Worst setup
                                          repaired        endpoint
                                                          repaired
   =====================================  ==============  ==============
   Worst setup slack, both corners        -313.4 ps       -255.1 ps
   Failing setup endpoints                2,455           2,382
   Total setup slack (repair's count)     -115,572 ps     -90,767 ps
   Worst hold slack, both corners         --              -65.2 ps
   =====================================  ==============  ==============

The run was stopped there at the time limit, after 20 minutes. No repaired
global routes, detailed routing, final stage, GDS or views exist from this
pass. The hold repair on global-route parasitics needs the same kind of
bound, or the hold buffers must go in on placement parasitics ahead of the
global route with the margin that the tree stage uses.

Not checked here: the transitions after the repair (the stage reports them
only once both repairs end), detailed routing and everything after it. The
SRAM clock feed of data words 1 and 2 is left as built.
