Slice first placement
=====================

The slice RTL was taken through ``make place-slice`` as soon as it elaborated: synthesis, floorplan with scan swap, global placement with the entry checks and chain stitching, then ``repair_design`` and detailed placement. Timing is at SS with the flow SDC (``constraints/quarry_slice.flow.sdc``), 5% derates, 30 ps setup uncertainty and ideal clocks. Run slice-2 is the RTL after its second landing, slice-1 the first.

Synthesis
---------

=================================== ========= =========
Figure                              slice-1   slice-2
=================================== ========= =========
Cells                               22,688    22,819
Logic cells (no buffers, no ties)   20,383    20,472
Buffers                             2,262     2,304
Ties                                43        43
Flops                               4,884     4,886
SLVT cells                          6,306     4,601
Macros                              5         5
=================================== ========= =========

The estimate in the plan is 24,000 cells. Every flop became an ``SDFH`` scan flop (the slice has no synchronizer), and the chains came out as four of 1,221 or 1,222 flops.

Placement
---------

=================================== ========= =========
Figure                              slice-1   slice-2
=================================== ========= =========
Worst setup slack                   87.5 ps   55.5 ps
Total negative slack                0         0
Placed cells                        24,249    24,358
Standard cell area                  3,455 um2 3,468 um2
Free area (core less keep-outs)     7,576 um2 7,576 um2
Utilization                         45.6%     45.8%
SLVT share of placed cells          19.3%     12.7%
=================================== ========= =========

The worst paths of slice-2 start at ports, which carry 450 ps of outside delay:

.. code-block:: text

   drain_ready (input)     drain_last_reg/D                       55.53
   capture_start (input)   u_descriptors.entries[0][39]_reg/D     68.72
   drain_ready (input)     drain_data[211]_reg/D                  71.39

The worst register to register paths have more than 230 ps left:

.. code-block:: text

   clear_word[3]_reg/QN              map_write_data[59]_reg/D         232.00
   u_tracker.entry_valid[3]_reg/QN   u_tracker.entry_data[3][36]_reg/D 244.94

Outline
-------

``scripts/check_floorplan.tcl`` passes every item but utilization, 45.8% against 56% with a tolerance of 3 points. At 56% the free area would be 6,190 um2, about 1,390 um2 less. The width is held at 140 um by the 150 um slice step and the 10 um channel limit, so the area would have to come out of the height, and the banks (84 um), their halos (4 um) and the north band (8.1 um clear) leave only the south band to take it. That band holds the drain output registers. The outline therefore stays at 140 x 106 um until RTL freeze. The clock tree and the hold buffers at the bank inputs, about five per macro input, will add to the cell area, and the figure will be taken again after clock tree synthesis.

Not checked
-----------

Hold, global routing and congestion were not run at this stage. The SRAM views are single-corner, so every path through a macro is an estimate.
