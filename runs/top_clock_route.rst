Top clock tree and routing
==========================

``quarry_mce`` is built on the views of the routed slice: ``quarry_slice.lef`` for the floorplan and ``quarry_slice.lib`` (SS) with ``quarry_slice_ff.lib`` for timing. Timing is read with SS and FF loaded in one session, as at the slice.

Clock tree
----------

``core_clk`` enters at the middle of the east edge and runs as a trunk of ``BUFx12`` repeaters, at most 80 um apart, along the spine to its middle. There it splits into a west and an east branch, and each branch feeds the taps of its two columns, at the centre of each column on the spine. A tap drives the clock pins of its two slices directly, which lie a few microns off the spine, and drives the column's registers through a buffer of their own. Every sink of ``core_clk`` goes to the tap of the nearest column, so the east region hangs on column 3. The tree builder is given only the register nets below the taps, the nets behind the clock gates and the roots of ``cfg_clk`` and ``tck``, so the trunk, branches and taps stay as built.

The slice's registers see the clock a whole slice latency after its pin. Its view states that latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``, and the mean of the two rising values is taken as the slice's latency. After the tree is built, each column's registers are delayed by buffers at the root of their branch, or the column's slice pins by a buffer ahead of them, until the registers lag the slice pins by that latency within 12 ps and all four columns meet one goal. ``cfg_clk``, which is timed with ``core_clk``, is then delayed at its root until its registers meet the mean of ``core_clk``.
