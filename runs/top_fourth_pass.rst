Top on slice-13 with the new drain port (top-12)
================================================

Run top-12 is ``make final-top THREADS=8``, started at commit 3e065cb on the views of slice-13 (mean register latency 277.7 ps at SS, 212.6 at TT, 174.9 at FF, the same as slice-12's). It is the first top with the merge nodes' select copies, the port node's two-entry buffer, its ready registers beside the ``drain_ready`` pin and the drain pins packed near the spine (``runs/top_drain_port.rst``). Synthesis gives 21,874 cells (6,559 flops), against 21,339 for top-9.

Stages
------

.. code-block:: text

   stage: drain ready registers by the drain_ready pin: u_drain_node6.input0_ready_reg u_drain_node5.output_ready_reg
   stage 04_place: worst setup slack 94.4 ps, tns 0.0 ps, utilization 0.093, 37508 cells, 0.9% SLVT
   stage: core_clk: 173 leaf delay buffers, goal 692.4 ps, mean 690.1 ps, registers -10.5 to +22.6 ps
   stage 05_cts: SS setup 13.2 hold 10.7 ps, FF setup 191.3 hold -15.5 ps, core_clk ss latency 684.8 skew 56.8 ps
   stage: core_clk on routed wires: mean 729.3 ps, registers -35.2 to +42.3 ps
   stage: core_clk on routed wires: mean 734.7 ps, registers -22.7 to +29.1 ps
   stage: hold: 31 delay cells ahead of endpoints that repair left
   stage 06_groute: SS setup 4.7 hold 0.7 ps, FF setup 187.5 hold -15.2 ps, core_clk ss latency 770.7 skew 52.4 ps
   stage: open: global route slack setup 4.7 ps, hold -15.2 ps, below the entry limits of detailed routing, routed past them

============================== ================================ ================================
Figure                         top-11 (commit 4273e4e)          top-12 (commit 3e065cb)
============================== ================================ ================================
Placement, worst setup         -112.5 ps (``drain_ready``)      +94.4 ps
Tree stage, SS setup / FF hold +11.5 / -26.5 ps                 +13.2 / -15.5 ps
Global route, SS setup         -20.7 ps (node 4's grant)        +4.7 ps (``drain_ready``)
Global route, FF hold          -16.8 ps                         -15.2 ps
Global route, core_clk skew    76.1 ps                          52.4 ps
============================== ================================ ================================

Setup at global routing is met for the first time. The worst setup path is ``drain_ready`` into the read pointer copies of the port node (4.7 ps), and the output paths from those copies are no longer among the worst. The FF hold misses are paths from the configuration bridge's ``access_*`` registers into the ``config_write_data`` and ``config_strobe`` registers of the spine, on the arrivals of the stage's last global route, which follows the hold repair:

.. code-block:: text

   access_write_data[3]_reg/QN   config_write_data[99]_reg/D    -15.18   (hold, FF)
   access_strobe[0]_reg/QN       config_strobe[12]_reg/D        -12.71   (hold, FF)
   u_axi_lite.write_data_held_reg/QN  config_address[26]_reg/D  -11.45   (hold, FF)

The hold side is still below the entry limit of detailed routing (-5 ps), so ``ROUTE_PAST_ENTRY`` stays in the Makefile.

Detailed route and extraction
-----------------------------

The route stage refused the database at its entry limits and, with ``ROUTE_PAST_ENTRY`` set, routed it to 0 violations in 94 minutes on eight threads (13,749 violations after the first pass, 1,881 after the second, 5 in the stubborn-tiles passes, then 0). The ECO stage's reading of the extraction, with the flow's constraints:

.. code-block:: text

   stage: routed: SS setup 18.4 hold -1.7 ps, FF hold -29.9 ps

============================== ================================ ================================
Routed and extracted           top-11                           top-12
============================== ================================ ================================
SS setup                       -58.2 ps                         +18.4 ps
SS hold                        +19.9 ps                         -1.7 ps
FF hold                        -33.1 ps                         -29.9 ps
============================== ================================ ================================

Setup is met after routing for the first time. The ECO's edits, on the extraction with estimated wires for the new cells:

.. code-block:: text

   stage: 88 nets over the slew limit: 41 drivers resized, 73 buffers added
   [INFO RSZ-0094] Found 21 endpoints with setup violations.
       final |       0 |       4 |        0 |      0 |     1 |    +0.0% |   41.113 | ... | u_drain_node6.g_buffer.read_copy\[8\]_reg/D
   [INFO RSZ-0046] Found 557 endpoints with hold violations.
       final |       0 |     550 |            0 |    +0.0% | -10.805 |  -24.417 | u_slice2/cluster_request_ready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   stage: hold: 0 delay cells ahead of endpoints that repair left
   stage: 1400 nets changed by the edits
   stage: 35778 signal nets routed again on the kept guides

Setup repair met its 40 ps margin with four resized cells and no GRT-0703 stop, which ended the ECOs of top-9 and top-11. Hold repair added 550 buffers and left the cluster ready ports into the slices' pins, down to -10.8 ps at ``u_slice2/cluster_request_ready``, the same narrow window as in top-H. The ECO's full reroute was running when this record landed, so top-12 has no final stage and no sign-off in this record.

Hold after the last global route (trial top-H)
----------------------------------------------

The top's last step in the global route stage is a full global route that checks congestion, after the hold repair and the hold mend. It moves the clock arrivals, so the hold repair's work is partly undone. Trial top-H ran the global route stage again on a copy of top-12's ``05_cts.odb``, at four threads, with one more hold repair on the wires of that last route and an incremental route after it (commit cc7165b on branch ``top-hold``, a change to ``route_repairs`` in ``flow/quarry_mce/setup.tcl``). Its balance passes repeated top-12's line for line, and the extra repair gave:

.. code-block:: text

   [INFO RSZ-0046] Found 188 endpoints with hold violations.
       final |       1 |       0 |            0 |    +0.0% |  -8.144 |  -8.144 | u_slice2/cluster_request_ready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   stage 06_groute: SS setup 4.7 hold 15.0 ps, FF setup 187.5 hold -8.1 ps, core_clk ss latency 770.7 skew 52.4 ps

============================== ================== ==================
Global route stage             top-12             top-H
============================== ================== ==================
SS setup                       +4.7 ps            +4.7 ps
SS hold                        +0.7 ps            +15.0 ps
FF hold                        -15.2 ps           -8.1 ps
Cells                          44,169             44,353
============================== ================== ==================

The one endpoint left is ``cluster2_request_ready`` into slice 2's pin (-8.1 ps at FF), whose setup slack at SS is only 31 to 47 ps on the four columns' ports, inside the 60 ps setup margin of the hold repair. Its path runs from the north pin straight down to the slice's pin, so the window between the top's 0 ps minimum input delay and the slice's own hold time at that pin is narrow. The change, as a diff of ``flow/quarry_mce/setup.tcl``:

.. code-block:: diff

   @@ -433,10 +433,22 @@ set hold_mend_cell BUFx2_ASAP7_75t_R
    # Hold buffers along the spine stopped the last incremental route of the global route stage on GRT-0116.
    # That route may congest, and the whole design is then routed again with the congestion iterations,
    # which stops the stage on any overflow left.
   +# The full route that checks congestion moves the clock arrivals, which left hold misses of 15 ps at FF in
   +# top-12, so hold is repaired once more on its wires and routed incrementally.
    proc route_repairs {} {
   +  global hold_margin
      mend_hold 3 60.0
      global_route -end_incremental -allow_congestion
      route_overflow
   +  estimate_parasitics -global_routing
   +  global_route -start_incremental
   +  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
   +  unset_dont_use $delay_cells
   +  repair_timing -hold -hold_margin $hold_margin -setup_margin 60 -verbose
   +  set_dont_use $delay_cells
   +  detailed_placement
   +  mend_hold 2 60.0
   +  global_route -end_incremental -allow_congestion
    }
    
    # routing and finishing

An incremental route of hold buffers along the spine once stopped on GRT-0116 (the comment above the procedure), which is why the stage ends on a full route. In top-H the added incremental route ended without it, on one trial only. The change stays on its branch and is not merged yet. Every stage of the top depends on ``setup.tcl``, so merging it would send the next ``make`` back to the top's floorplan, while top-12's build, whose route and ECO were still running at the landing, is that of main as it stands. It goes into the next top run.

A global route of top-H's saved database in a new session, with no change to the netlist, read SS setup +14.4 ps and FF hold -23.4 ps against the stage's +4.7 and -8.1 ps, so a route of its own moves the arrivals by about 15 ps at FF. Detailed routing follows the guides of the stage's last route, so it starts from the stage's figures, not from those of a new route.
