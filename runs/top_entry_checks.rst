Top entry checks
================

The top was built again with ``make place-top`` once ``clusterS_request_address[1:0]`` were tied to zero in ``rtl/quarry_mce.sv``. The slice's own pins for those bits stay unconnected at the top. The top was timed against the view of the placed slice with 24 descriptor entries.

The checks before global placement now pass:

.. code-block:: text

   macros checked: 8
   checks passed: before global placement
   stage: chains of 763 764 763 764 764 763 764 764 flops, 1 lock-up latches
   stage 04_place: worst setup slack 21.6 ps, tns 0.0 ps, utilization 0.093, 34951 cells, 3.7% SLVT

The output path from ``drain_header[15]_reg`` that missed by 8 ps in the first placement does not appear among the 40 worst paths any more. The worst ``drain_header`` output now has 137.6 ps of slack, since the register drives the port alone in the current RTL. No pin move or buffer was needed. The worst paths are the drain handshake into the merge tree:

.. code-block:: text

   drain_ready (input)            u_drain_node5.output_ready_reg/D    21.65
   drain_ready (input)            u_drain_node6.input0_ready_reg/D    22.56
   drain_valid_reg/QN (quarry_mce) drain_valid (output)               34.10

=================================== =========
Figure                              Value
=================================== =========
Cells of the top's own logic        20,930
Flops                               6,389
Worst setup slack (SS, ideal)       21.6 ps
Total negative slack                0
Placed cells                        34,951
Utilization of the free area        9.3%
=================================== =========
