Slice ECO on the routed database
================================

The ECO stage takes the routed slice, reads its extraction, mends the nets over the slew bar, repairs setup and hold, and routes the changed nets again. Runs slice-8 and slice-9 stopped in that stage, and run slice-10 on the 106.92 um outline needed three changes to it. Each round below ran ``make final-slice`` from the routed database with eight threads.

Slice-9: a pin without access
-----------------------------

Slice-9 is slice-8 again on the 118.8 um outline (commit 488ee47), with clock trees by column and the grid fixes now committed. Its route stage matched slice-8 (0 violations, SS setup -1.5 ps, hold 20.4 ps, FF hold 5.3 ps). The ECO mended 13 nets and stopped in the second search-and-repair pass of the router on a scan flop that it had not touched:

.. code-block:: text

   stage: 13 nets over the slew limit: 9 drivers resized, 14 buffers added
   stage: 172 nets to reroute
   [ERROR DRT-1231] Pin u_coalescer.pending_header\[4\]_reg/SE does not have access point
   stage: detailed route stopped: DRT-1231

The stage first released only the nets at that cell, which ran into the same error, because the scan enable net is one of them. It now pads the named cell by two sites and legalizes its neighbours again (20 cells within 3 um) before it releases their nets. The second try then ran to the end, but left the same 266 violations as slice-8's full reroute, most of them M2 spacing against the rails beside two of the new group buffers' nets (``eco_slew_net7281``, ``eco_slew_net7280``) in the south band:

.. code-block:: text

   stage: u_coalescer.pending_header\[4\]_reg: 20 neighbours legalized again, 5 nets lose their wires
   stage: detailed route violations 266
   stage 06_eco: SS setup -25.4 hold 21.5 ps, FF setup 189.4 hold 6.0 ps, core_clk ss latency 372.5 skew 41.7 ps

The south band of that outline was full of the descriptor table's and register window's cells, which the outline work that followed moved out (``runs/slice_outline.rst``). Slice-9 was not taken further.

Slice-10: the resizer on extracted parasitics
---------------------------------------------

Slice-10 is the 106.92 um outline. Its stages up to detailed routing were run by the stage scripts at two threads (four for detailed routing) in the outline study, and the databases were then taken into ``build/quarry_slice`` with stamps of the committed files. ``make`` ran floorplan to global routing again at eight threads and produced the same global-routed database byte for byte, so it kept the routed one. The routed slice read SS setup -20.5 ps, hold 14.1 ps and FF hold 4.0 ps, with 83 nets over the 290 ps bar (the worst at 391.6 ps).

The first ECO stopped at its first edits:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

One net at a time showed the cause. ``insert_buffer`` works on extracted parasitics until a ``replace_cell`` has been made, and every ``insert_buffer`` after one stops on EST-0104. An ``insert_buffer`` that names every load of a net with ``-load_pins`` stops the same way. ``repair_timing`` runs after either. The slew rule now buffers a whole net in net mode and resizes its slow drivers after every buffer is in.

The first ECO to finish (eco1) buffered each slow driver instead of resizing it. It rerouted 312 nets with no violations, but left setup at -83.1 ps at SS:

.. code-block:: text

   stage: 83 nets over the slew limit: 78 buffered at the driver, 18 load groups buffered
   stage: detailed route violations 0
   stage 06_eco: SS setup -83.1 hold 25.8 ps, FF setup 150.5 hold 6.8 ps, core_clk ss latency 419.2 skew 54.7 ps

The path runs from ``u_bank_buffer.hold_b_valid_reg``, the select of column B's holding multiplexer, through two buffers of 76 and 80 loads to the write data of banks 2 and 3. The ECO's hold repair had put a 93 ps hold cell (``hold7499``) straight after the register, where every one of those loads sees it, because the estimate of the new wires read the path with room to spare. Hold cells now go only where setup keeps 60 ps, and setup is repaired with a 40 ps margin.

Sign-off of eco1 (``signoff run -D build=build/slice10_eco1``) passed placement, grid, size, structure, design, LVS, routing, equivalence with the copied clock gates, crossings and macros before eco2 replaced it.

The second ECO (eco2) resized 62 slow drivers and buffered 34 nets, rerouted 389 nets with no violations, and met setup and hold:

.. code-block:: text

   stage: 83 nets over the slew limit: 62 drivers resized, 34 buffers added
   stage: detailed route violations 0
   stage 06_eco: SS setup 5.3 hold 23.6 ps, FF setup 165.2 hold 5.0 ps, core_clk ss latency 407.3 skew 51.2 ps

Sign-off of slice-10
--------------------

``signoff run signoff/quarry_slice.toml --record`` on eco2 passed 24 checks, among them slack in every mode and corner (+2.4 ps setup, +5.0 ps hold), electrical, clocks, DRC, LVS, equivalence with the copied clock gates, crossings, gatesim, mutants and coverage. Its other failures were pending rows that no longer fail, which are now removed. IR drop is the one miss left:

.. code-block:: text

   fail drop/VDD: 0.6754 % (at most 0.4), 4.26 mV at clkbuf_memory3852 (102.087, 89.37)
   fail drop/VSS: 0.7073 % (at most 0.4), 4.46 mV at clkbuf_memory3851 (102.087, 89.1)
   figures: die_area_um2=14971 cell_area_um2=4212.6 power_mw=45.494 setup_slack_ns=0.002405 hold_slack_ns=0.004971

=================================== ================== ==================
Figure                              slice-6            slice-10
=================================== ================== ==================
Outline                             140 x 118.8 um     140 x 106.92 um
Die area                            16,632 um2         14,971 um2
Utilization after the ECO           45.8%              55.9%
SS setup / hold, FF hold (ps)       +20.0 / +5.6       +2.4 / +5.0
Skew at SS after the ECO            130 ps             51.2 ps
Port registers over 50 ps           22 of 1,455        none
Clock-pin slew at TT                113 ps             within 60 ps
Slew                                323.5 ps at 4 pins within 320 ps
IR drop VDD / VSS                   0.95% / 1.22%      0.68% / 0.71%
Virus power                         45.2 mW            45.5 mW
=================================== ================== ==================

The worst drop now lies at the two clock buffers of the map, in the channel between the map and column B's logic, where the map's current meets the clock buffers' on rails that reach the map's M5 straps only at the channel's ends. The grid there has not been changed yet.

.. figure:: pictures/ir_signoff_slice10_vdd.png

   VDD drop of slice-10 at virus power, from the sign-off run's voltage file, drawn by ``scripts/ir_map.py`` on the scale of slice-6's maps: 0 (dark blue) to the slice's 2.52 mV share (red), magenta over it.

.. figure:: pictures/ir_signoff_slice10_vss.png

   VSS drop of slice-10, on the same scale.

Not run on slice-10: the project's own checks (scan shift, four-state, SLVT share, SRAM power floors, clock report), which read the top as well and run with the top's sign-off.

Insertion delay and hold buffers
--------------------------------

The plan sets the slice's insertion delay at about 200 ps at SS. Slice-10's timing view states 275.6 ps at SS (211.4 ps at TT, 174.2 ps at FF), counted from the clock pin without a driving cell, and the stage logs read 407 ps with the BUFx2 driver of the flow's SDC, whose 288 ps input slew alone costs about 130 ps. The tree sets the rest. Each column's root buffer stands in the south band, the gated branches (a clock gate and its own subtree under it) are the latest, and the free registers of each column are delayed to meet them:

.. code-block:: text

   stage: built, column A: free registers 297.3 ps, gated 350.9 to 380.5 ps
   stage: goal 380.5 ps, delay buffers: 4 free, 18 gated, 0 single registers
   stage: after balancing, column A: free registers 373.1 ps, gated 380.9 to 394.7 ps

So the insertion is that of the slowest gated branch: root, two or three levels to the gate, the gate itself, and four levels below it to the leaves. A lower insertion needs the gates nearer the root or fewer levels below them. It costs nothing at the slice's own ports, whose budgets count from the mean arrival, and the top takes it into its balance.

The tree and hold repair took the placed slice from 26,286 cells to 30,415, and the final slice has 3,466 hold cells. A count of what each chain of hold cells drives, on slice-10's final database:

============================================================ =======
Load of the hold cells                                        Cells
============================================================ =======
``SI`` of the next scan flop (shift mode)                     2,320
A logic gate (functional paths, not traced further)           1,085
``wdata_in``, ``wmask_in`` and ``ren_in`` of the map          61
``D`` of a flop                                               37
============================================================ =======

Two thirds of them sit on the scan paths, where a flop's ``QN`` reaches the next flop's ``SI`` through a short wire and the two flops lie on different leaves or branches of the tree. The functional ones were not traced past their first logic gate, so how many of them serve the 50 ps hold requirement of the SRAM inputs is not known. Stitching the chains by clock leaf, so that neighbours in a chain share a leaf, would remove most of the first kind. That was not tried.
