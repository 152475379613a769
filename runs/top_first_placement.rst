Top first placement
===================

The top was synthesized against the placed slice's timing view (``quarry_slice`` as a black box) and taken through the floorplan and global placement with ``make place-top``. Timing is at SS with ``constraints/quarry_mce.flow.sdc`` and ideal clocks.

Synthesis
---------

=================================== =========
Figure                              Value
=================================== =========
Cells of the top's own logic        20,852
Logic cells (no buffers, no ties)   19,462
Buffers                             1,224
Ties                                166
Flops                               6,389
SLVT cells                          817
Slice instances                     8
=================================== =========

The plan estimates 15,000 cells for the top's own logic, and the sign-off limit is 30,000. The scan swap left out the two reset synchronizers, the freeze synchronizer and the TAP, and took 6,109 flops. The chains came out as eight of 763 or 764 flops with one lock-up latch, where the chain that carries both clocks passes from ``cfg_clk`` to ``core_clk``.

Entry checks (top-1)
--------------------

The checks before global placement failed:

.. code-block:: text

   Warning: There are 16 unconstrained endpoints.
     cluster0_request_address[0]
     cluster0_request_address[1]
     ...
   check failed: check_setup is not clean

The slice drives ``cluster_request_address[1:0]`` with constant zeros, because every request is aligned to at least 32 bits. Its timing view therefore has no arc to those pins, and the top's cluster ports that they feed have no arrival. The same ports will fail sign-off's ``constrained`` check at the top. The fix belongs to the RTL: the top can drive ``clusterS_request_address[1:0]`` with zero itself, or the slice can keep the two bits on a register. The same holds for any other constant slice output that reaches a top port. ``drain_header[63:32]``, ``drain_header[15:13]`` and ``status_read_data[31:30]`` are constant at the slice too, but the top registers them.

Measurement with the checks skipped (top-2)
-------------------------------------------

To give the RTL a figure, global placement and placement were run once more by hand with the entry checks skipped, outside ``make``.

=================================== =========
Figure                              Value
=================================== =========
Worst setup slack                   -8.1 ps
Total negative slack                -8.1 ps
Placed cells                        34,784
Standard cell area                  4,160 um2
Utilization of the free area        9.2%
SLVT share of placed cells          0.8%
=================================== =========

.. code-block:: text

   drain_header[15]_reg/QN   drain_header[15] (output)              -8.08
   drain_ready (input)       u_drain_node6.input0_ready_reg/D        32.74
   core_reset_reg/QN         u_slice3/core_reset (quarry_slice)      79.18

The worst path leaves ``drain_header[15]_reg`` 92 ps after the clock and spends 336 ps in four cells and their wires to the east edge, against the 420 ps that the 550 ps budget leaves. The register drives a second load besides the port. The miss is within 50 ps of zero, and the repair after the clock tree will take it.

Placement mode
--------------

An earlier run of the same top RTL used routability-driven placement, as the slice does. It stopped the routability loop without reaching its target and spent most of its iterations there:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1001] Global placement finished at iteration 3679
   [INFO GPL-1003] Routability mode iteration count: 3554

The slices' abstracts block M1 to M6 over most of the die, so the estimate stays congested however the top's own cells move. The top now places timing-driven only. Global placement finished at iteration 357, and global placement and placement together took 3.5 minutes.

Not checked
-----------

Hold, global routing and congestion were not run. Paths inside the slices are not seen at this level, since the slices are timed by their view.
