Slice clock tree and routing
============================

``quarry_slice`` was taken from placement through the clock tree, global and detailed routing, fill and its hand-off views with ``make final-slice``. Timing is read with SS and FF loaded in one session, SS for setup and FF for hold, with the flow SDC, 5% derates and the budgets of the ports counted from the mean clock arrival once the tree is built.

Clock tree
----------

The SRAM clock pins are taken off ``core_clk`` before the tree is built, and each is connected afterwards to the leaf buffer of the free register tree that is nearest to it. Clock wires are estimated at the M5 values, the tree is built of LVT ``BUFx4`` to ``BUFx12`` buffers, the SDC is read again with the tree in place, and setup and then hold are repaired with a hold margin of 10 ps. Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, which the dont_use list otherwise bars with every ``xp`` cell. With the buffers alone it inserted 4,698 cells; with the delay cells, 1,056 on the same tree.

The tree builder puts the 19 clock gates on a tree of their own and balances it against the register tree with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 19 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2302 sinks.
   [INFO CTS-0036]  inserted 9 delay buffers

The gated branches carry 128 to 284 registers each, below a clock gate that stands two or three buffer levels down the tree, and the balancing adds about 80 ps of delay buffers ahead of both trees. The insertion delay is therefore 337 ps at SS, not the 200 ps of the latency plan, and the skew is 65 ps at SS. The slice's views state the latency that the tree has (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``), and the top balances against that.

Outline
-------

The first routing attempt ran on the outline of the first placement, 140 x 106 um, which after the tree and hold repair came to exactly the 56% target (4,231 um2 of cells in 7,576 um2). Global routing did not converge there:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              220402        107007           48.55%             5 /  1 / 10593
   M3              305864        142366           46.55%             1 /  2 / 74
   M4              237087         78352           33.05%             5 /  0 / 2343
   M5              225176         27087           12.03%             1 /  1 / 17
   Total           988529        354812           35.89%            12 /  4 / 13027

The overflow is on the horizontal layers, M2 and M4, and the congestion map puts it in the two bands that join columns A and B, the north band over banks 1 and 2 and the south band below them, where every net between the columns must cross. Nothing signals over a bank, and M5 and M6 cannot take the load, since M5 runs vertically and M6 is the grid. With the global routing adjustment lowered from 0.25 to 0.10 the overflow was still 10,090, so the crossing demand, not the estimate, is the limit.

The die was therefore made 12.8 um taller, 140 x 118.8 um, which leaves the banks where they were and widens the south band from 10.8 to 23.6 um. The top's die grows by twice that, to 286.2 um. On the taller outline global routing finishes with no overflow after eight extra iterations.

The proposed outline for RTL freeze is 140 x 118.8 um. Its utilization after the tree and hold repair is 45.6%, and 46.1% after the repairs at global routing. The 56% target cannot be routed on M1 to M5 with both columns joined only through the two bands, so the specification should state about 46% after hold repair for this floorplan. ``scripts/check_floorplan.tcl`` still holds the placed slice to 56% in ``flow/quarry_slice/setup.tcl`` and reports the miss until the target is changed.

Global routing
--------------

The SDC chooses the register nearest the mean clock arrival as the reference of every port budget. The first global routing run on the taller outline read the SDC before the wires had parasitics, picked a register 117 ps late, and repair stalled at -33 ps over 1,112 endpoints. The stages now estimate parasitics before they read the SDC. Repair at global routing then left:

.. code-block:: text

   stage: global route overflow 0
   [INFO RSZ-0094] Found 29 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 248 hold buffers.
   stage 06_groute: SS setup 0.7 hold 19.2 ps, FF setup 158.7 hold 9.9 ps, core_clk ss latency 349.1 skew 106.2 ps

Routing of the clock nets raised the skew from 65 to 106 ps at SS.

Detailed routing and final
--------------------------

Detailed routing took 63 minutes on four threads and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11963.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 1886.
   [INFO DRT-0199]   Number of violations = 1555.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.      (stubborn tiles)
   stage: detailed route violations 0

The final stage fills every row with ``FILLER`` and ``FILLERxp5`` cells of all three flavours, writes ``06_final.odb`` and the DEF, then extracts with the kit's rules. The timing below was read again in a fresh session with the SPEF loaded before the SDC, as sign-off reads it, and agrees to 0.3 ps.

=================================== =============
Figure                              Value
=================================== =============
Worst setup slack, SS               -39.6 ps
Worst hold slack, SS                21.3 ps
Worst setup slack, FF               98.7 ps
Worst hold slack, FF                -5.4 ps
Global routing overflow             0
Router violations                   0
Cells before fill                   30,894
Standard cell area before fill      4,290 um2
Utilization before fill             46.1%
Insertion delay, SS (FF)            311 ps (178 ps)
Insertion delay without driver, SS  260 ps (view)
Skew of registers, SS (FF)          110 ps (86 ps)
Wire length                         202,985 um
Vias                                327,465
=================================== =============

The setup miss is on ``core_reset``, which enters with 450 ps of outside delay and fans out to every descriptor entry. Its last stage is an ``OA211x2`` that takes 340 ps behind a ``BUFx24`` whose routed net is long:

.. code-block:: text

   450.00  784.83 ^ input external delay
    41.83  829.43 ^ input196/Y (BUFx4_ASAP7_75t_L)
    62.86  892.29 v _33079_/Y (INVx4_ASAP7_75t_R)
    53.80  946.09 v place3969/Y (BUFx24_ASAP7_75t_L)
   340.03 1286.13 v _40889_/Y (OA211x2_ASAP7_75t_R)
   -39.61 slack (VIOLATED)

The hold misses are four bits of ``cluster_request_address``, launched from the requester's skid register (-5.4 ps at FF). Both need an ECO round on the extracted database (repair with the SPEF loaded, incremental routing), which was not run.

Views
-----

Each Liberty view was written in a session with one corner loaded, from the SDC without driving cells and the corner's SPEF:

.. code-block:: text

   stage: quarry_slice.lib written, core_clk latency 259.6 ps at SS
   stage: quarry_slice_tt.lib written, core_clk latency 195.0 ps at TT
   stage: quarry_slice_ff.lib written, core_clk latency 158.2 ps at FF

The kit has one set of extraction rules, so ``quarry_slice_ss.spef``, ``_tt.spef`` and ``_ff.spef`` hold the same extraction. The GDS is streamed by KLayout with the platform's layer file, the cells' GDS of all three flavours and ``GDS_ALLOW_EMPTY = fake.*``, since the platform ships no layout for ``fakeram_256x128`` or ``fakeregfile_128x64``. The two macros are therefore empty cells in ``quarry_slice.gds``.
