Top clock balance and long spine nets
=====================================

These trials took the clock tree and placement of top-8 (``runs/top_first_signoff.rst``) through clock tree synthesis and global routing again, each in a build folder of its own, on the views of slice-6 and the netlist of top-8. Detailed routing, the ECO and sign-off were not run. Every figure below was measured on the saved database in a fresh session with SS, TT and FF loaded, the way ``scripts/clock_report.tcl`` measures them: the mean is taken over all of the top's ``core_clk`` registers, and port registers are those that a port reaches through combinational cells. That rule finds 586 port registers where sign-off counted 311, so the counts beyond 50 ps are larger than sign-off's, but the widest register is the same kind (``drain_data[*]_reg``).

Where the insertion delay comes from
------------------------------------

On the clock tree of top-8, with placement estimates at SS:

================================================ ============
Point on the tree                                Arrival (ps)
================================================ ============
``clock_trunk_0`` output, east edge              35
``clock_trunk_5`` output, middle of the spine    259
Tap outputs (``clock_tap_*``)                    398 to 403
Slice clock pins                                 466 to 488
Top registers, mean                              792
================================================ ============

The top's registers must lag the slices' clock pins by the slice latency of the views (324.6 ps at SS), so the insertion delay is the arrival at the slice pins plus that latency. Six ``BUFx12`` repeaters 68 um apart take 259 ps to reach the middle of the spine, the branch and tap buffers another 140 ps, and the delay buffers ahead of the slice pins the rest. Below the tap outputs the tree builder's subtrees and the columns' delay buffers take about 390 ps, and that part is not shared between registers. The trunk is common to every register, so a faster trunk lowers the insertion delay but not the spread. With ``BUFx24`` repeaters 160 um apart on the trunk, the branches and the taps, the slice pins came 25 to 46 ps earlier and the mean insertion at SS fell by 31 ps (trial 5 below).

The spread scales with the insertion delay across corners (153, 123 and 106 ps at SS, TT and FF on the routed top-8), because it is made in the unshared subtrees, whose cells and wires scale alike.

Where the spread comes from
---------------------------

After the tree of top-8, grouped by clock gate (SS, placement estimates):

============================================ ========= ============== ==========
Registers                                    Count     Arrival (ps)   From mean
============================================ ========= ============== ==========
``u_drain_node6`` main gate (drain outputs)  288       683 to 750     -73
``u_drain_node6`` skid gate                  290       766 to 778     -22
Every other gated branch and free group      5,405     754 to 835     -37 to +16
============================================ ========= ============== ==========

Nearly every port register of the top is behind one of the two gates of ``u_drain_node6``, so those two branches decide the port skew. The gate balancing of top-8 left the main gate's branch 73 ps early, and the gate got no delay buffer. The arrivals that the tree script reads in its own session after ``clock_tree_synthesis`` put that branch among the latest of column 3, while a fresh session on the saved database puts it 73 to 93 ps early. The cause of that difference was not found. It is not the clock wire model, since changing it moves every branch alike, and reading the constraints again after the tree did not remove it. Column 3 also sets the goal of every column (806 ps, against 663 to 701 ps in the others before their column delays), so the same error probably inflates the insertion delay.

Global routing moved the registers of top-8 50 to 105 ps later than the placement estimate, most of all in column 1, which widened the skew from 151 to 193 ps.

``drain_data[118]_reg`` stands at x 457 um, 150 um west of the other drain output registers. Its leaf net was split by ``clock_tree_synthesis -repair_clock_nets`` behind ``wire10182`` (a ``BUFx12f`` in SLVT), so the register hangs on a long wire at the end of the tree, which is the likely cause of its 143 ps of clock slew at TT. In trial 5 it has a ``BUFx4`` of its own (``clock_local_1``) beside it, 39 ps before the mean at SS after global routing. Its clock slew was not measured.

Changes
-------

- ``flow/quarry_mce/setup.tcl``: the clock settings and the procedures shared by the tree script and the global route stage. ``localize_clock_loads`` gives registers more than 40 um from their leaf driver a ``BUFx4`` of their own beside them, fed from the leaf driver's own input so that they keep their depth. ``balance_clock_leaves`` delays every leaf whose registers come early at SS by ``BUFx2`` cells ahead of its driver, and takes back a leaf's own delay cells when it comes late. ``balance_routed_clocks`` runs it on global route parasitics against the routed mean. ``repair_design_options`` sets a 10% slew and capacitance margin and repeaters every 100 um.
- ``flow/quarry_mce/clock.tcl``: the trunk, branches and taps take ``clock_trunk_cell`` (``BUFx24``) every ``clock_trunk_step`` (160 um), and the leaves are localized and balanced after the columns.
- ``flow/lib/run_place.tcl``, ``run_cts.tcl``: ``repair_design`` takes a block's ``repair_design_options``, and runs again after the tree where a block sets them.
- ``flow/lib/run_groute.tcl``: where a block defines ``balance_routed_clocks``, it is called on global route parasitics, and the design is placed and routed again after each change, three times at most. The global route and its overflow check became one procedure for that reason.

A change to the netlist while the parasitics come from the global route made the next ``repair_design`` stop with ``EST-0104`` (inconsistent parasitics state), so the balance returns to placement estimates before it inserts anything. Incremental global routing of the new buffers was tried first and stopped on ``GRT-0116`` without ``-allow_congestion``.

Trials
------

Each trial started from the placement that its column names. Trial 1 has the repeaters at placement and the leaf balance after the tree, with each far register's buffer fed from its leaf net. Trial 3 feeds that buffer from the leaf driver's input instead. Trial 5 adds the ``BUFx24`` trunk and the routed balance as committed. Trial 2 was trial 1 with the ``BUFx24`` trunk, and trials 1 to 3 stopped in global routing on the faults described above, so only their tree figures stand.

After the tree, placement estimates:

================================= =============== =============== =============== ===============
Figure                            top-8           trial 1         trial 3         trial 5
================================= =============== =============== =============== ===============
Placement                         top-8           repeaters       trial 1         trial 1
Mean insertion, SS / TT / FF (ps) 792 / 604 / 496 798 / 608 / 499 798 / 608 / 499 767 / 599 / 501
Register skew, SS / TT / FF (ps)  151 / 116 / 95  165 / 120 / 98  121 / 94 / 78   127 / 91 / 74
Port registers, SS (ps)           -109 to +11     -92 to +12      -93 to +12      -95 to +11
Port registers, FF (ps)           -70 to +11      -55 to +8       -61 to +8       -56 to +14
Beyond 50 ps, SS / TT / FF        225 / 141 / 53  284 / 211 / 63  277 / 209 / 54  235 / 127 / 53
Leaf delay buffers                none            248             345             27
Setup, SS / FF (ps)               -222.5 / n/a    -231.2 / 17.9   -231.1 / 18.5   -227.7 / 19.7
Hold, SS / FF (ps)                10.0 / n/a      10.4 / 4.3      10.4 / 6.5      10.8 / 6.7
Pins over 320 ps of slew, SS      n/a             1 (405 ps)      1 (405 ps)      1 (405 ps)
================================= =============== =============== =============== ===============

The setup figure at SS is the clock gate enable of ``u_drain_node6`` in every trial, and the trees did not change it. The leaf balance brought the tree script's own reading to -12 to +41 ps (trial 3) and -16 to +46 ps (trial 5) around the mean, but a fresh reading of the same database still puts the drain output registers about 95 ps early, which is the difference described above. The sibling buffers of trial 3 removed the late tail of trial 1 (+73 ps in the script's reading), and the faster trunk of trial 5 took 31 ps off the insertion delay at SS and 4 ps off the skew at FF.

Trial 5 was then routed globally. Each pass reads the routed arrivals, balances the leaves against the routed mean with one ``BUFx2`` for every 45 ps of lag, and routes everything again:

.. code-block:: text

   stage: core_clk on routed wires: mean 841.6 ps, registers -75.8 to +59.2 ps
   stage: core_clk rebalanced: 161 leaf delay buffers added, 11 removed
   stage: core_clk on routed wires: mean 902.7 ps, registers -79.3 to +86.1 ps
   stage: core_clk rebalanced: 206 leaf delay buffers added, 1 removed
   stage: core_clk on routed wires: mean 878.5 ps, registers -56.7 to +65.4 ps
   stage: core_clk rebalanced: 82 leaf delay buffers added, 0 removed
   stage 06_groute: SS setup -295.3 hold 11.6 ps, FF setup -31.4 hold -1.8 ps, core_clk ss latency 877.8 skew 117.0 ps

The mean moved by 24 to 61 ps from one full route to the next, so the passes converge slowly. Every route finished with no overflow.

After global routing, global route parasitics:

================================= ======================= =======================
Figure                            top-8                   trial 5
================================= ======================= =======================
Mean insertion, SS / TT / FF (ps) 872 / 671 / 555         878 / 692 / 583
Register skew, SS / TT / FF (ps)  193 / 152 / 129         117 / 95 / 84
Port registers, SS (ps)           -125 to -8              -56 to -6
Port registers, TT (ps)           -98 to -5               -38 to +1
Port registers, FF (ps)           -82 to -3               -29 to +5
Beyond 50 ps, SS / TT / FF        272 / 215 / 97          51 / 0 / 0
Setup, SS / TT / FF (ps)          -264.4 / -102.8 / -15.4 -275.0 / -111.3 / -16.0
Hold, SS / TT / FF (ps)           16.4 / 9.0 / 2.0        11.6 / 8.7 / -1.8
Pins over 320 ps, SS / TT / FF    68 / 2 / 1              56 / 2 / 2
Worst slew, SS (ps)               395                     500
Cells                             43,279                  46,655
================================= ======================= =======================

The 51 registers still beyond 50 ps at SS are drain output registers behind the main gate of ``u_drain_node6`` (-55.5 ps at worst), whose branch has its mean 40 ps before the mean of all registers. TT and FF are within the limit. The worst setup path is still the clock gate enable of ``u_drain_node6``.

Long nets
---------

The place stage now runs ``repair_design`` with repeaters every 100 um and a 10% margin on slew and capacitance, which put the bar at 290 ps for the 320 ps limit. It found 1,187 long wires and added 1,441 buffers on top-8's placement, and the worst setup slack at placement rose from -32.0 to +6.5 ps. The tool warns that the critical length of the kit's wire is 151 um, so 100 um costs some delay on every buffered net, and 150 um should be tried. The same repair after the tree buffered 142 more nets, and the one at global routing 436.

With the repeaters in place the worst pins at global routing are no longer the long spine nets. They are nets driven by hold cells (``hold14728/Y`` 498 ps, ``hold17688/A`` 405 ps at SS), which no ``repair_design`` follows, and one placement repeater (``place9815``, 405 ps at the tree), which is fed over 190 um from the input buffer ``input1249`` at the east edge. Hold repair at global routing found 2,400 endpoints with hold violations after the rebalance, against 1,310 in top-8. The ECO was not run, so whether its slew rule now only trims is not known.

Open
----

- The drain output registers at SS. One more routed pass, or a step nearer the routed delay of a ``BUFx2``, should bring the last 51 in. Routing the new buffers incrementally, rather than routing the whole design again, would keep the trunk's route and end the drift between passes, but it must not leave the estimator in the state that stops ``repair_design``.
- The tree script's own arrivals after ``clock_tree_synthesis`` disagree with a fresh session at the ``u_drain_node6`` main gate. Until that is understood, the balance after the tree is blind to the branch that carries the port registers, and the goal of the columns is set by it.
- The slew of the hold cells' nets at global routing, and ``place9815``. A hold margin that is met with larger delay cells, or ``repair_design`` once more after hold repair, are the first things to try.
- The hold miss at FF at global routing (-1.8 ps) and the rise in hold repair after the rebalance.
- The clock gate enable of ``u_drain_node6`` (-275 ps at SS) waits for the drain merge change. The scripts find clock gates, leaves and far registers by query, so they carry over to the new netlist.
- Detailed routing, the ECO, ``make clock-report`` and sign-off on these changes.
- The trunk on M7 was not tried: the flow has no way to hold one net to a layer in global routing, and ``set_wire_rc`` changes only the estimate.
