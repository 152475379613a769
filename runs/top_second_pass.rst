Top second pass on the 56% slice (top-9)
========================================

Run top-9 took ``quarry_mce`` from its RTL (commit ac405eb, with ``drain_ready`` off the clock gates and registered BIST done bits) to GDS on the slice of run slice-10, with the flow of commit f60a394: the outline from the 106.92 um slice (650.05 x 266.76 um, 173,408 um2 against the goal of 174,000), the bump table, the slices' grid halo one row inside their placement halo, repeaters on long wires at placement and after the tree, local clock buffers for far registers, the clock balanced again on global-route wires, and the slice's timing view per corner without the extra slice derate.

The top could not wait for the slice's ECO, so its stages from synthesis to detailed routing ran the Makefile's stage scripts (``build/top9_run.sh`` outside the repository, one script a stage, eight threads) with ``SLICE_DIR`` pointing at views written from slice-10's routed database before its ECO (SS latency 275.4 ps against 275.6 ps after it). The extraction, the ECO and the final stage then ran on the final views of slice-10, at fourteen threads. ``ROUTE_PAST_ENTRY`` was set as the Makefile sets it.

Placement and clock tree
------------------------

.. code-block:: text

   stage 04_place: worst setup slack -42.3 ps, tns -106.9 ps, utilization 0.092, 36915 cells, 4.0% SLVT
   stage: core_clk: 140 leaf delay buffers, goal 724.5 ps, mean 728.7 ps, registers -17.5 to +60.4 ps
   stage 05_cts: SS setup -20.8 hold 11.5 ps, FF setup 177.7 hold -4.6 ps, core_clk ss latency 722.4 skew 82.3 ps

``drain_ready`` no longer reaches a clock gate. At placement it had +72 ps into the drain output registers with ideal clocks. The worst paths after the tree run from ``core_reset_reg``, one register in the east region, to the reset pins of the slices at the west end of the spine (-20.8 ps), and from the scan inputs to the slice pins.

Global routing
--------------

The balance on global-route wires ran its three passes and did not converge. Each pass added leaf delay buffers to the early registers, and the mean rose with them, while the slice pins, which hang on the column taps, stayed where they were:

.. code-block:: text

   stage: core_clk on routed wires: mean 778.0 ps, registers -49.6 to +74.1 ps
   stage: core_clk rebalanced: 97 leaf delay buffers added, 0 removed
   stage: core_clk on routed wires: mean 809.6 ps, registers -64.7 to +111.4 ps
   stage: core_clk rebalanced: 203 leaf delay buffers added, 1 removed
   stage: core_clk on routed wires: mean 863.1 ps, registers -33.4 to +76.2 ps
   stage: core_clk rebalanced: 55 leaf delay buffers added, 0 removed
   stage 06_groute: SS setup -134.9 hold 14.3 ps, FF setup 127.5 hold -4.6 ps, core_clk ss latency 823.2 skew 106.3 ps

Both kinds of worst path lost what the mean gained. The reset register now launches about 100 ps later against slice pins that did not move (-134.9 ps), and the drain output registers' budgets count from a mean that moved while ``drain_ready``'s buffer tree to 290 registers did not (-115.5 ps at ``drain_header[21]_reg``). The balance must hold the mean, or move the slice pins' taps with it, and the reset needs a register per column.

Detailed routing and the ECO
----------------------------

The route stage refused the database at its entry limits and, with ``ROUTE_PAST_ENTRY`` set, routed it to 0 violations in 59 minutes on eight threads:

.. code-block:: text

   stage: open: global route slack setup -122.2 ps, hold -2.7 ps, below the entry limits of detailed routing, routed past them
   stage: detailed route violations 0
   stage: routed: SS setup -95.1 hold 6.2 ps, FF hold -45.0 ps

The ECO mended 68 nets over the slew bar and then stopped inside setup repair, after taking the worst path from -95.1 to -15.1 ps, on an error of the incremental global router:

.. code-block:: text

   stage: 68 nets over the slew limit: 16 drivers resized, 92 buffers added
   [INFO RSZ-0094] Found 147 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

There was no time left in the session for a second ECO, so the final stage and the GDS were written from the routed database as it stood, with no ECO. That database is what sign-off below judges:

.. code-block:: text

   stage 06_final: SS setup -95.1 hold 6.2 ps, FF setup 134.5 hold -45.0 ps, core_clk ss latency 797.5 skew 98.4 ps, core_clk ff latency 537.2 skew 83.1 ps

Sign-off
--------

``signoff run signoff/quarry_mce.toml`` on top-9 with every group but DRC, mutants and coverage (which ran on the RTL in CI) passed lock, size, structure, design, equivalence, bench, RTL, gate-level simulation (BIST fail per macro on the synthesized and final netlists among it), crossings with the registered done bits, placement, grid, macros, LVS, parasitics and corners. Timing and slew fail as the stage logs foretold:

.. code-block:: text

   fail setup/func/SS: -0.10409 ns (at least 0), drain_ready to drain_header[20]_reg/D; 104 of 14203 endpoints miss
   fail hold/func/FF: -0.044975 ns (at least 0), u_axi_lite.read_address[9]_reg/QN to config_valid[3]_reg/D; 35 of 14117 endpoints miss
   fail slew/func/SS: 274 pins over; worst _24302_/A2 0.3878 ns (at most 0.32)

``make clock-report`` on top-9 puts all 296 port registers of ``core_clk`` within 50 ps of the mean at SS, TT and FF (widest -32.6 ps at ``drain_first_reg`` at SS), against 275 of 311 beyond it at SS in top-8. ``make scan-sim`` passes the eight top chains and the four slice chains, ``make four-state`` passes, and the SLVT share is 5.0%.

=================================== ================== ==================
Figure                              top-8              top-9
=================================== ================== ==================
Outline                             650 x 290.52 um    650.05 x 266.76 um
Setup at SS                         -238.8 ps          -104.1 ps
Hold at FF                          -34.9 ps           -45.0 ps
Port registers over 50 ps, SS       275 of 311         none of 296
Skew at SS after routing            152.7 ps           98.4 ps
Slew over 320 ps                    88 pins (ECO)      274 pins (no ECO)
=================================== ================== ==================
