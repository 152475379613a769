Top on slice-12 (top-11)
========================

Run top-11 is ``make final-top THREADS=8``, started at commit 4273e4e on the views of slice-12 (mean register latency 277.7 ps at SS, 212.6 at TT, 174.9 at FF). It is the first top built by ``make`` on a slice that passes its own sign-off, and the first on the RTL with a reset register per column. It reached the ECO, which was stopped in its detailed route at the end of the session, so it has no final stage and no sign-off.

Stages
------

.. code-block:: text

   stage 04_place: worst setup slack -112.5 ps, tns -4161.5 ps, utilization 0.094, 37604 cells, 1.7% SLVT
   stage 05_cts: SS setup 11.5 hold 4.9 ps, FF setup 176.7 hold -26.5 ps, core_clk ss latency 688.7 skew 45.9 ps
   stage: core_clk on routed wires: mean 743.1 ps, registers -33.5 to +33.3 ps
   stage: core_clk on routed wires: mean 771.7 ps, registers -29.3 to +42.3 ps
   stage: core_clk on routed wires: mean 743.4 ps, registers -24.6 to +52.2 ps
   stage: hold: 29 delay cells ahead of endpoints that repair left
   stage 06_groute: SS setup -20.7 hold -7.6 ps, FF setup 133.2 hold -16.8 ps, core_clk ss latency 763.6 skew 76.1 ps
   stage: open: global route slack setup -20.7 ps, hold -16.4 ps, below the entry limits of detailed routing, routed past them
   stage: detailed route violations 0

Placement's -112.5 ps is ``drain_ready`` with ideal clocks. After the tree the scan ports, which missed by up to 74 ps in the trials before commit 96ce423, are gone from the worst list. Detailed routing took 128 minutes on eight threads (14,217 violations after the first pass, 61 after the fourth, 6 held from the sixth to the ninth, then 0).

Routed database
---------------

Timing of ``06_route.odb`` with its extraction, the flow's constraints, SS and FF:

.. code-block:: text

   stage: routed: SS setup -58.2 hold 19.9 ps, FF hold -33.1 ps
   node_data[1097]_reg/D        -58.20   (setup, SS; from u_drain_node4.grant_reg)
   drain_data[77]_reg/D         -52.66   (setup, SS; from u_drain_node6.grant_reg)
   drain_data[85]_reg/D         -32.67   (setup, SS)
   config_write_data[113]_reg/D -33.09   (hold, FF)
   config_strobe[13]_reg/D      -32.38   (hold, FF)
   u_freeze.capture_mask[2]_reg/D -30.28 (hold, FF)
   core_clk ss mean 738.4 spread -26.3 +56.3

The setup misses are the grant registers of the merge nodes into their 290 output registers, one mux select each, and ``drain_ready`` into the drain output registers. The hold misses are paths between configuration registers in the spine, which the clock arrivals of the last global route of the stage left 70 to 80 ps apart at SS.

ECO
---

.. code-block:: text

   stage: 120 nets over the slew limit: 37 drivers resized, 137 buffers added
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   stage: open: repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose stopped: GRT-0703
   [INFO RSZ-0032] Inserted 100 hold buffers.
   stage: hold: 0 delay cells ahead of endpoints that repair left
   stage: 749 nets changed by the edits
   stage: 36634 signal nets routed again on the kept guides

Setup repair reached -13.4 ps (estimated wires) before it stopped on GRT-0703, as in top-9, and hold repair reached -3.2 ps at ``drain_header[15]_reg/D``, where ``drain_ready`` leaves no room between setup and hold. The detailed route of every signal net was stopped in its first pass, since at the 128 minutes of the first route it could not end within the session.

Open
----

- ``drain_ready`` and the grant registers. Each node's output registers are 290 loads of one select. The budget of a port path counts from the reference register's late clock, and the capture clock's early arrival shares no credited path with it, so 5% of the 740 ps insertion on each side is lost; the 30 ps clock offset of the drain output registers moved ``drain_ready``'s miss from setup to hold. The top's insertion delay, set by about 300 ps of trunk from the east edge to the middle and the gated subtrees below the column taps, is the cause to work on.
- Clock movement between global routes is still not explained.
- The ECO's full reroute of the top takes about two hours on eight threads and was not run to its end.
