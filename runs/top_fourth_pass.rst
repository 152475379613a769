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

Setup repair met its 40 ps margin with four resized cells and no GRT-0703 stop, which ended the ECOs of top-9 and top-11. Hold repair added 550 buffers and left the cluster ready ports into the slices' pins, down to -10.8 ps at ``u_slice2/cluster_request_ready``, the same narrow window as in top-H. The ECO's full reroute was running when the first version of this record landed and was stopped with that session; the ECO ran again from the routed database (section ECO, final stage and sign-off below).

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

The one endpoint left is ``cluster2_request_ready`` into slice 2's pin (-8.1 ps at FF). The earlier version of this record gave its setup slack at SS as 31 to 47 ps; that figure was not read from a report that survives, and the stage's own report (``06_groute.ss.setup``) gives 75.6 ps for slice 2's port and 66.1 ps for slice 6's, which is still under the 100 ps that the hold mend asks (see the ECO section below). Its path runs from the north pin straight down to the slice's pin, so the window between the top's 0 ps minimum input delay and the slice's own hold time at that pin is narrow. The change, as a diff of ``flow/quarry_mce/setup.tcl``:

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


ECO, final stage and sign-off
-----------------------------

The ECO's full reroute of the first attempt was stopped with the session, so the ECO ran again on top-12's routed database with ``make final-top THREADS=14``, which rebuilt only the extraction, the ECO, the final stage and the GDS. It ran at commit 5a9a718, which adds one more hold mend to ``flow/quarry_mce/eco.tcl``, and its final stage at commit 0e142c7, which adds the hold trim below to ``flow/lib/run_final.tcl``. The slice's final stage ran again too, since it shares that script; it trimmed nothing, and its database and views came out equal to slice-13's byte for byte.

The cluster ready ports on the routed extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing session on ``06_route.odb`` with ``06_route.spef`` and the flow's constraints, before any ECO edit:

==================================== ======= ======= ======= ======= ======= ======= ======= =======
Slice of ``cluster_request_ready``   0       1       2       3       4       5       6       7
==================================== ======= ======= ======= ======= ======= ======= ======= =======
Setup at SS (ps)                     67.0    78.5    91.2    70.5    88.4    98.8    84.1    70.9
Hold at FF (ps)                      15.9    4.0     -10.8   -5.2    12.1    1.4     -3.2    -5.3
==================================== ======= ======= ======= ======= ======= ======= ======= =======

The misses are on columns 2 and 3 (slices 2, 6, 3 and 7), with 70 to 91 ps of setup, under the 100 ps that the ECO's first hold mend asks (its 60 ps margin and the 40 ps that its buffer adds at SS). The same session gives the cause: the top balances its tree at SS only. The mean of the top's registers is 748.7 ps at SS and 504.3 ps at FF. The slices' clock pins plus the view's own latency (277.7 ps at SS, 174.9 ps at FF) lie -6.5 to +17.3 ps from that mean at SS, but +1 to +27 ps at FF, the latest on column 3. The path to a slice's pin is mostly the trunk's long wires, whose delay shrinks less from SS to FF than the buffers and gates ahead of the top's registers, so at FF the slices' registers of columns 2 and 3 are clocked later than the top's, and the top's ports into them lose hold.

The ECO's last mend (commit 5a9a718) takes such endpoints one buffer a round while setup keeps 10 ps after the buffer, that is 50 ps before it:

.. code-block:: text

   stage: routed: SS setup 18.4 hold -1.7 ps, FF hold -29.9 ps
   stage: 88 nets over the slew limit: 41 drivers resized, 73 buffers added
   [INFO RSZ-0046] Found 557 endpoints with hold violations.
       final |       0 |     550 |            0 |    +0.0% | -10.805 | -24.417 | u_slice2/cluster_request_ready
   stage: hold: 0 delay cells ahead of endpoints that repair left
   stage: hold: 4 delay cells ahead of endpoints that repair left
   stage: 3085 nets changed by the edits
   stage: 34097 signal nets routed again on the kept guides
   stage: detailed route violations 0
   stage 06_eco: SS setup 36.6 hold 13.0 ps, FF setup 205.7 hold -4.2 ps, core_clk ss latency 751.5 skew 52.7 ps, ...
   stage: eco: 627 cells added, 3085 nets rerouted, 68.8 min

The reroute took 69 minutes on fourteen threads (0 violations after the seventh pass), against about two hours on eight in top-11. More nets changed than in the first attempt (3,085 against 1,400), because the mend legalizes the placement after each round.

Hold after the reroute
~~~~~~~~~~~~~~~~~~~~~~

The four ports were met, and 13 other endpoints missed hold at FF by up to 4.2 ps, all from drain stage 3's skid registers (and one ``node_data`` register) into ``stage_data[454..511]``. Before the ECO they had 13.2 to 16.6 ps. Side by side, the launch paths are equal within 2 ps; the capture clock reaches ``clkbuf_leaf_16_u_drain_stage3.main_clock`` 17 ps later at FF (30.7 ps against 47.6 ps on the line of that buffer), after its input net ``clknet_2_3_0_u_drain_stage3.main_clock`` came back from the reroute with 24.1 fF in place of 20.2 fF. The full reroute routes the clock nets again too, and one clock net's new route moved a leaf by more than the repair's 10 ps margin.

Hold trim in the final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage already gives the driver of a net over the slew limit a faster flavour, which has the same footprint and pins, so that no wire moves. It now also gives the launching register of every endpoint under 3 ps of hold the next slower flavour (LVT to RVT, SLVT to LVT), in up to three rounds, while every path through that register's pins keeps 50 ps of setup, and never a cell that the slew rule made faster (commit 0e142c7). A trial on ``06_eco.odb`` first swapped the capturing registers by mistake, which gave about 2 ps; the launching registers give about 7 ps each.

.. code-block:: text

   stage: 1 drivers of nets over the slew limit take a faster flavour
   stage: 30 launching registers of hold endpoints under 3.0 ps take a slower flavour, FF hold now 2.8 ps
   stage 06_final: SS setup 36.6 hold 13.0 ps, FF setup 205.7 hold 2.8 ps, core_clk ss latency 751.5 skew 52.7 ps, core_clk ff latency 506.2 skew 47.1 ps, ...

The 30 are 25 of drain stage 3's skid registers, four ``node_data`` registers and ``input373``, the input buffer of ``cluster2_request_ready``, which the search returned for that port's path; an input buffer takes the trim under the same setup rule.

Sign-off of top-12
~~~~~~~~~~~~~~~~~~

``signoff run signoff/quarry_mce.toml -j 9 --record`` on that build, at commit 0e142c7 with the pending rows as they stood, after ``signoff run signoff/quarry_slice.toml -j 6 --record`` had passed again on the slice's re-streamed GDS (SIGNOFF PASS, every figure as in slice-13). The run took 8,223 s. Its verdict and the items behind it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5999 s
           note: the deck ran on 357 of the die's 1782 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 1540 s
   FAIL  electrical   19 of 20 items passed, 4378 s
           fail pending/*: nothing fails under the pending row quarry_mce:electrical: remove the row
   FAIL  slack        54 of 55 items passed, 4380 s
           fail pending/*: nothing fails under the pending row quarry_mce:slack: remove the row
   FAIL  clocks       33 of 34 items passed, 8066 s
           fail pending/*: nothing fails under the pending row quarry_mce:clocks: remove the row
   FAIL  goals        3 of 4 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row quarry_mce:goals:die_area_um2: remove the row
   FAIL  crossings    8 of 10 items passed, 2823 s
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_slice7.scan_in[3] (core_clk)
           fail unlisted/mbist: (the same)
   FAIL  constrained  24 of 26 items passed, 8067 s
           fail crossings/func: core_clk to cfg_clk: no bound on the paths to u_axi_lite.read_ready_reg/SI
           fail crossings/mbist: (the same)
   OPEN  ir           0 of 2 items passed, 7185 s
           fail drop/VDD: 4.1413 % (at most 2), 26.1 mV at u_slice3 (529.995, 205.626)
           fail drop/VSS: 4.1017 % (at most 2), 25.8 mV at u_slice4 (79.995, 61.517)
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=21874 die_area_um2=1.7341e+05 power_mw=376.84 setup_slack_ns=0.031968 hold_slack_ns=0.002784
            timed_endpoints=45254 exceptions=19
   SIGNOFF FAIL quarry_mce (not signed off): 22 passed; failed: crossings, slack, clocks, electrical, constrained, goals;
            open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup, hold, slew, capacitance, the clocks' port spread and the die area are met in every mode and corner for the first time at the top: worst setup +32.0 ps, worst hold +2.8 ps. The four failures marked ``pending/*`` are rows of ``signoff/pending`` that nothing fails under any more, and they are removed. Mutants (28 of 30 and 18 of 20, survivors 8, 25, 106 and 107 as listed in ``runs/function_checks.rst``), coverage, bench, gatesim, equivalence, the RTL check, DRC, LVS, routing, grid, macros, power and levels pass.

Two failures are new at this top:

- ``crossings``: the slices' ``scan_in`` pins, timed on core_clk by the slice's view, are fed from the top's ``scan_in`` ports, which func and mbist leave untimed. A ``[[crossing]]`` of scheme ``other`` for those modes now gives the reason: scan_en is held low, so inside each slice a scan input reaches only SI pins that the scan muxes do not select, which ``make flat-timing`` shows for all 40 endpoints in func and mbist.
- ``constrained``: top-12's scan stitching starts one chain at ``u_axi_lite.read_ready_reg``, a cfg_clk register, straight from ``scan_in[32]``, whose input delay counts from core_clk; the false path from the scan inputs in func and mbist left that crossing without a bound. In those modes the scan inputs now get the 10 ns scan cycle with ``set_max_delay -ignore_clock_latency`` and no hold check, in place of the false path (``constraints/quarry_mce.common.tcl``). A timing session on the final database with the func constraints shows that path bounded (slack 9,628.7 ps to ``u_axi_lite.read_ready_reg/SI``).

IR stays open, now as a ``tool:`` row. The voltage file gives one point for each slice and net, at the slice's middle column, and the drop of the top's own cells peaks at the same columns in the edge bands, up to 15.4 mV (2.44%) at a filler at (530.3, 6.8) under slice column 3. The map below is drawn from that file on the top's 12.6 mV share:

.. figure:: pictures/ir_signoff_top12_vdd.png

   VDD drop of top-12 at virus power (376.8 mW for the die), from the sign-off run's voltage file, drawn by ``scripts/ir_map.py`` from 0 (dark blue) to the top's 12.6 mV share (red), magenta over it. The slices are grey. The VSS map is ``ir_signoff_top12_vss.png``; top-8's maps, before the grid fixes, are ``ir_signoff_top_vdd.png`` and ``ir_signoff_top_vss.png``.

The grid-only split check, which spreads each slice's current along its pins, passes on the same database (``runs/ir_split.rst``, run ir-split-5).

Flat timing of top-12
~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` (three threads) on slice-13's and top-12's final netlists and parasitics: hold is met in every mode at SS and FF (worst +2.8 ps at FF at ``stage_data[494]_reg/D``), setup is met in shift (+81.7 ps), and setup misses by up to 4.6 ps at SS in func and mbist at 14 registers inside ``u_slice7`` and ``u_slice3`` fed from ``cluster7_request_ready`` and ``cluster3_request_ready``:

.. code-block:: text

   cluster7_request_ready (input)       u_slice7/cluster_request_address[5]_reg/D   -4.63
   cluster3_request_ready (input)       u_slice3/cluster_request_address[5]_reg/D   -4.13
   ...
   cluster3_request_ready (input)       u_slice3/cluster_request_address[2]_reg/D   -0.57

These are two of the four ports that the ECO's last mend buffered for hold. Timed by the slice's view, every path of the top has at least 32.0 ps of setup (sign-off's figure); flat, where the slice's clock pins are reached at about 160 ps of slew and the budgets count from a slice register, these paths read up to 4.6 ps short, at least 36 ps less. The view's setup figure at these pins therefore does not hold inside the slice, which the slice's own margin (+12.6 ps at its sign-off) does not cover. Both sides of the window come from the same cause, the tree balanced at SS only (above). The next top run should balance the slices' clock pins against the top's registers at FF too, which would give these ports back the hold that the buffers now supply.

What was not run
~~~~~~~~~~~~~~~~

- A whole ``signoff run`` of the top with the new crossing entry, the new scan-input bound and the pending rows removed. It takes over two hours; the checks that those changes touch were run again with ``--only timing,crossings,goals`` (below), and its verdict would be SIGNOFF OPEN at best, with IR pending.
- ``make signoff`` from a clean checkout. The top's stages up to routing are those of commit 3e065cb, its ECO of 5a9a718 and its final stage of 0e142c7.

Checks run again after the mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/quarry_mce.toml --only timing,crossings,goals -j 12`` on the same build, with the crossing entry, the scan-input bound and the pending rows as they are now:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 992 s
           note: listed with a reason, and not verified: other/core_rst_n, other/scan_in, static/u_slice*.status_read_data[30], other/trst_n
   PASS  parasitics   3 of 3 items passed, 1907 s
   PASS  electrical   19 of 19 items passed, 1907 s
   PASS  slack        54 of 54 items passed, 1908 s
   PASS  corners      14 of 14 items passed, 1908 s
   PASS  clocks       33 of 33 items passed, 3856 s
   PASS  constrained  26 of 26 items passed, 3856 s
   PASS  exceptions   3 of 3 items passed, 3856 s
   PASS  sdc          31 of 31 items passed, 3859 s
   ERROR goals        0 of 3 items passed, 0 s
           error bench_slice_page_cycles: this run measured no figure bench_slice_page_cycles; ...
   figures: setup_slack_ns=0.031968 hold_slack_ns=0.002784 timed_endpoints=45334 exceptions=20 excepted_endpoints=1984
   SIGNOFF FAIL quarry_mce (not signed off): 9 passed; failed: goals; not run: ...

Every timing item and the crossings pass with the mends, at the same slack (+32.0 ps setup, +2.8 ps hold); the new bound adds one exception and 80 excepted endpoints. ``goals`` was a wrong choice for an ``--only`` run: it judges figures that the bench and placement checks measure, which this run left out, so it could not run and counts as an error, not a pass. In the whole run before, goals failed only on the pending row for the die area, since removed.

The early sign-off of the top (``make synth-top-early`` and ``signoff run --early``) passes with the new constraints (constrained 26 of 26, exceptions 3 of 3, sdc 31 of 31).

Hand-off views
~~~~~~~~~~~~~~

``make handoff THREADS=3`` wrote the top's timing views (core_clk latency 735.9 ps at SS, 586.6 ps at TT, 499.1 ps at FF, each corner in its own session) and both levels' sets of 15 files in ``build/handoff/``, which ``doc/integration.rst`` lists.
