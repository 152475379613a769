Top clock tree and routing
==========================

``quarry_mce`` is built on the views of the routed slice: ``quarry_slice.lef`` for the floorplan and ``quarry_slice.lib`` (SS) with ``quarry_slice_ff.lib`` for timing. Timing is read with SS and FF loaded in one session, as at the slice.

Clock tree
----------

``core_clk`` enters at the middle of the east edge and runs as a trunk of ``BUFx12`` repeaters, at most 80 um apart, along the spine to its middle. There it splits into a west and an east branch, and each branch feeds the taps of its two columns, at the centre of each column on the spine. A tap drives the clock pins of its two slices directly, which lie a few microns off the spine, and drives the column's registers through a buffer of their own. Every sink of ``core_clk`` goes to the tap of the nearest column, so the east region hangs on column 3. The tree builder is given only the register nets below the taps, the nets behind the clock gates and the roots of ``cfg_clk`` and ``tck``, so the trunk, branches and taps stay as built.

The slice's registers see the clock a whole slice latency after its pin. Its view states that latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``, and the mean of the two rising values is taken as the slice's latency. After the tree is built, each column's registers are delayed by buffers at the root of their branch, or the column's slice pins by a buffer ahead of them, until the registers lag the slice pins by that latency within 12 ps and all four columns meet one goal. ``cfg_clk``, which is timed with ``core_clk``, is then delayed at its root until its registers meet the mean of ``core_clk``.

Trials on early slice views
---------------------------

The slice was still in detailed routing, so the top's clock tree and global routing were first tried in a scratch build folder, on views written from the slice after its clock tree (``min_clock_tree_path`` 229 ps and ``max_clock_tree_path`` 320 ps at SS on the first, 283.5 ps mean on the outline of 118.8 um). These runs decided the structure, and the figures below are theirs, not those of the final views.

In the first trial each tap drove its slices and its registers on one net, and the tree builder was left to balance them. It inserted no delay for the slices' latency, so the slices' registers were clocked about 270 ps after the top's:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock
   [INFO CTS-0036]  inserted 0 delay buffers
   ...
   [INFO RSZ-0032] Inserted 7252 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup was at -279 ps before repair, on the clock gate enables of the merge nodes. The taps were then split as described above, and the columns balanced against the slice latency:

.. code-block:: text

   stage: column 0: registers 737.1 ps, slice pins 433.4 ps, slice latency 283.5 ps, 1 delay buffers
   stage: column 1: registers 726.2 ps, slice pins 431.8 ps, slice latency 283.5 ps, 1 delay buffers
   stage: column 2: registers 722.6 ps, slice pins 430.1 ps, slice latency 283.5 ps, 3 delay buffers
   stage: column 3: registers 707.8 ps, slice pins 426.9 ps, slice latency 283.5 ps, 0 delay buffers
   stage: cfg_clk: registers 721.4 ps against core_clk 718.0 ps, 21 delay buffers

=================================== ============ ============
Figure (SS unless stated)           Trial 1      Trial 2
=================================== ============ ============
Worst setup slack after repair      failed       73.7 ps
Worst hold slack, SS / FF           failed       16.6 / 9.2 ps
Hold buffers                        7,252        about 4,000
core_clk mean latency               n/a          710 ps
core_clk skew, top registers        n/a          158 ps
cfg_clk mean latency                n/a          725 ps
=================================== ============ ============

Every column's registers now meet the slice pins plus the slice's latency within 12 ps. The skew among the top's own registers is 158 ps, because the tree builder does not balance the 22 gated branches of the merge nodes and the TAP against the free registers when it is given its nets. That skew costs the hold buffers and will fail sign-off's limit on registers at the ports (30 ps of the mean). Balancing each gated branch by buffers ahead of its clock gate, as the columns are balanced, is the next step.

The trunk is long: the slice pins are reached 430 ps after the port, through eight ``BUFx12`` stages along about 500 um, and the registers another 290 ps later, so the top's latency at SS is about 720 ps.

Placement pins
--------------

With the taller slices the drain handshake path came out at -42 ps at placement, since ``drain_ready`` sat at the north end of the 324 drain pins, about 120 um from the end of the merge tree on the spine:

.. code-block:: text

   drain_ready (input)   drain_first_reg/D (SDFHx1_ASAP7_75t_L)   -41.98

The handshake pins (``drain_ready``, ``drain_valid``, ``drain_first``, ``drain_last``) are now placed first in the row, next to the spine, then the header and the data. The same path then had 71.3 ps, and the worst path at placement became the data pin farthest north (``drain_data[255]``, -23.3 ps), which the repair after the tree buffers (73.7 ps worst after it).

Spine congestion
----------------

Global routing of trial 2 stopped with overflow, all of it in the spine east of its middle, where the merge tree carries the drain data towards the east region:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1459614        289948           19.86%             2 /  0 / 20
   M4             1420373        263076           18.52%             2 /  0 / 53
   M5             1376545         91247            6.63%             1 /  0 /  7
   M6              891179        142391           15.98%             1 /  0 / 14
   Total          7896020       1010610           12.80%             6 /  0 / 94
   stage: global route overflow 94

The spine was made 4 um higher, 34 um, and the die with it, 290.2 um. The trial was run again from the floorplan on the same views: placement came out at 25.7 ps (the far drain data pins too), the clock tree at 93.1 ps setup and 28.4 / 10.2 ps hold (SS / FF), and global routing at no overflow:

.. code-block:: text

   M2             1535867        269750           17.56%             0 /  0 /  0
   M4             1490773        267469           17.94%             0 /  0 /  0
   M6              933540        153808           16.48%             0 /  0 /  0
   Total          8235829        988727           12.01%             0 /  0 /  0

The skew of the top's registers was 206 ps at SS in that run.

Run on the routed slice's views
-------------------------------

``make cts-top`` was then run on the views of the routed slice (``quarry_slice.lib`` with ``quarry_slice_ff.lib``, slice latency 293.9 ps at SS as stated by the view):

.. code-block:: text

   stage 04_place: worst setup slack -14.5 ps, tns -14.5 ps, utilization 0.084, 36384 cells, 1.0% SLVT
   stage: column 0: registers 729.3 ps, slice pins 428.0 ps, slice latency 293.9 ps, 1 delay buffers
   stage: column 1: registers 730.9 ps, slice pins 425.5 ps, slice latency 293.9 ps, 2 delay buffers
   stage: column 2: registers 720.7 ps, slice pins 424.4 ps, slice latency 293.9 ps, 3 delay buffers
   stage: column 3: registers 723.0 ps, slice pins 421.5 ps, slice latency 293.9 ps, 2 delay buffers
   stage: cfg_clk: registers 721.4 ps against core_clk 725.7 ps, 21 delay buffers

=================================== =============
Figure                              Value
=================================== =============
Worst setup slack, SS               73.0 ps
Worst hold slack, SS / FF           12.3 / 9.9 ps
core_clk latency, SS (FF)           717 ps (448 ps)
core_clk skew, SS (FF)              178 ps (116 ps)
cfg_clk latency and skew, SS        724 ps, 100 ps
Cells                               40,891
=================================== =============

The worst path at placement is again a far drain data output (``drain_data[118]``, -14.5 ps), which the repair after the tree takes. Routing, fill and the GDS of the top were not reached in this session.

Global routing of the same run (``build/quarry_mce/06_groute.odb``) finished with no overflow and 109 hold buffers:

.. code-block:: text

   stage: global route overflow 0
   stage 06_groute: SS setup -11.2 hold 32.3 ps, FF setup 341.0 hold 10.0 ps, core_clk ss latency 841.5 skew 194.1 ps,
     cfg_clk ss latency 743.4 skew 99.7 ps

With the trunk routed, ``core_clk`` reaches its registers 98 ps later than ``cfg_clk`` at SS, so the cfg_clk delay chain was sized on the placement estimate and must be sized again on routed wires. Detailed routing, fill and the GDS of the top are the next runs.
