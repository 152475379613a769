Slice clocks in context (diagnosis, trials top-I and top-J)
===========================================================

Flat timing of top-12 misses setup by 4.6 ps at SS inside ``u_slice7`` and ``u_slice3`` (``runs/top_fourth_pass.rst``), while sign-off, which times the slices by their views, gives every top path at least 32.0 ps. This record finds where the two disagree, and describes trial top-I, the tree change that follows from it.

Register arrivals in context
----------------------------

The mean clock arrival of every register, flat, on top-12's final netlists and extracted parasitics of both levels (one OpenROAD session per corner, propagated clocks):

================ =========== =========== =========== ===========
Registers        SS mean     SS less top FF mean     FF less top
================ =========== =========== =========== ===========
top (6,165)      749.5 ps                505.0 ps
``u_slice0``     770.3 ps    +20.8 ps    519.1 ps    +14.1 ps
``u_slice1``     782.7 ps    +33.2 ps    530.1 ps    +25.1 ps
``u_slice2``     772.9 ps    +23.4 ps    538.2 ps    +33.2 ps
``u_slice3``     777.9 ps    +28.4 ps    541.2 ps    +36.2 ps
``u_slice4``     762.1 ps    +12.6 ps    511.9 ps    +6.9 ps
``u_slice5``     773.3 ps    +23.8 ps    521.8 ps    +16.8 ps
``u_slice6``     763.9 ps    +14.4 ps    530.1 ps    +25.1 ps
``u_slice7``     777.5 ps    +28.0 ps    540.9 ps    +35.9 ps
================ =========== =========== =========== ===========

Every slice runs late of the top's registers, by 13 to 33 ps at SS and 7 to 36 ps at FF, although the tree stage balanced each column's slice pins plus the view's latency against the top's registers. Three causes were found:

- Clock-pin slew. The slice's view states its latency for an ideal edge at its clock pin. The routed slice alone, with a ramp of a given transition at ``core_clk``, gives a mean register latency of 277.7, 283.1, 287.3, 294.4, 299.7 and 304.2 ps at SS for 0, 25, 50, 100, 150 and 200 ps, and 174.9 to 187.5 ps at FF. The top's taps drove the slice pins over the spine with 118 to 165 ps of slew, which puts the slices 18 to 22 ps later at SS and 9 to 11 ps later at FF than the balance assumed.
- Wire against buffers by column. The columns' slice pins were balanced at SS with delay buffers: 5 in each of columns 0 and 1, none or one in columns 2 and 3, whose pins lie farther along the branches. Wire delay shrinks less than a buffer's from SS to FF, so the slices of columns 2 and 3 fall later at FF (+25 to +36 ps) than at SS.
- Reference and view arc. Flat timing counts the port budgets from the register nearest the mean of all registers, which at SS is ``u_slice7/u_tracker.read_word[0]_reg/CLK`` (818.6 ps); sign-off counts them from the top register nearest the top's mean (``u_drain_node5.g_skid.skid_beat[152]_reg/CLK``, 800.6 ps). The view's setup arc at ``u_slice7/cluster_request_ready`` is 51.7 ps, while the same path inside the slice, flat, takes about 69 ps. The path also carries three buffers that top-12's ECO added for hold at FF (about 84 ps).

An estimate of the in-context arrivals on placement parasitics, written for this diagnosis, overstated the spread between columns against the flow's own routed figures and was not used.

Trial top-I: a driver beside each slice's clock pin
---------------------------------------------------

Commit 9f4713d (branch ``top-13``) gives every slice's clock pin a BUFx24 of its own in the spine, 2 um from the pin, fed from its column's tap. The driver sets the pin's slew at that of a short net, so the view's latency holds in context, and the column balance moves the drivers' inputs instead of the slice pins. The stage log also prints each column's balance at FF. Branch ``top-13`` also holds commit 8b62702 (trial top-H): one more hold repair after the global route stage's last full route, and a last mend that keeps 10 ps of setup.

The tree and global route stages ran with OpenROAD directly on five threads, on top-12's placement and slice-13's views, so that the slice's stages stay as they are:

.. code-block:: text

   stage: column 0: slice registers less own registers +8.4 ps at SS, +12.7 ps at FF
   stage: column 1: slice registers less own registers -1.1 ps at SS, +9.8 ps at FF
   stage: column 2: slice registers less own registers -3.6 ps at SS, +10.4 ps at FF
   stage: column 3: slice registers less own registers -4.2 ps at SS, +7.0 ps at FF
   stage: core_clk: 15 leaf delay buffers, goal 700.7 ps, mean 703.9 ps, registers -15.8 to +19.8 ps
   stage 05_cts: SS setup 3.3 hold 11.6 ps, FF setup 215.4 hold -2.2 ps, core_clk ss latency 702.6 skew 37.6 ps
   stage 06_groute: SS setup -28.0 hold 22.5 ps, FF setup 199.5 hold 1.2 ps, core_clk ss latency 750.5 skew 78.3 ps

============================== ================================ ================================
Figure                         top-12                           top-I
============================== ================================ ================================
Leaf delay buffers (core_clk)  173                              15
Slices less top, stage, SS     -6.5 to +17.3 ps                 -4.2 to +8.4 ps
Slices less top, stage, FF     +1 to +27 ps                     +7.0 to +12.7 ps
Tree stage, SS setup / FF hold +13.2 / -15.5 ps                 +3.3 / -2.2 ps
Global route, SS setup         +4.7 ps                          -28.0 ps (one scan path), +12.4 ps otherwise
Global route, FF hold          -15.2 ps                         +1.2 ps
Global route, core_clk skew    52.4 ps                          78.3 ps
Cells after global route       44,169                           44,347
============================== ================================ ================================

The stage's balance puts each column's slices 7.0 to 12.7 ps after the top's registers at FF, where top-12 left them up to 27 ps after, and hold at FF is met at global routing for the first time, so the cluster ready ports no longer need the ECO's hold buffers that cost their setup. The one setup miss is a shift path that crosses the die, from the lockup latch ``scan_lockup_0`` on the falling edge of cfg_clk in the east region to ``u_drain_node0.g_skid.skid_beat[67]_reg/SI`` at the west end of the spine, through eleven repeaters:

.. code-block:: text

   scan_lockup_0/Q (DLLx3_ASAP7_75t_SL)                         1936.2 v
   u_drain_node0.g_skid.skid_beat[67]_reg/SI (SDFHx1_ASAP7_75t_L)  2632.7 v   (104.4 ps last wire)
   u_drain_node0.g_skid.skid_beat[67]_reg/CLK                    2682.0 ^
                                                           -28.0   slack (VIOLATED)

The next path has +12.4 ps (``slice_enable[2]_reg`` into ``u_freeze.settle_count[1]_reg``). The flow's constraints time this shift path at the functional clock, and a fresh global route of the same database reads this path at -0.5 ps, so it depends on the route of its last wire. The skew figure counts the slices' view paths and rose with them.

The path is long because of the chain order. ``stitch_scan_chains`` takes the flops clock by clock in name order (cfg_clk, core_clk, tck), each in x order, and cuts the list into chains of equal length. The chain that passes from cfg_clk to core_clk therefore runs from the east-most cfg_clk flops, in the east region, to the west-most core_clk flops, at the west end of the spine. Taking the clocks in the order of their flops' mean x (core_clk, then cfg_clk and tck, both in the east region) would keep both crossings inside the east region. The change is in the shared scan script and moves the top's netlist, so it waits for a rebuild of both levels.

The setup side misses the entry limit of detailed routing (-20 ps) on that path alone, so the route stage ran with ``ROUTE_PAST_ENTRY`` as for top-12, on ten threads. It reads the database again on a fresh global route, whose wires put hold at FF lower than the stage's own last incremental route:

.. code-block:: text

   stage: open: global route slack setup -28.0 ps, hold -12.7 ps, below the entry limits of detailed routing, routed past them
   stage: detailed route violations 0                                    (94 min, ten threads)

ECO and final stage
-------------------

The extraction, the ECO and the final stage ran as ``make`` runs them, with OpenROAD directly on fourteen threads. The routed and extracted database reads:

.. code-block:: text

   stage: routed: SS setup 20.9 hold 18.9 ps, FF hold -15.2 ps
   stage: 78 nets over the slew limit: 45 drivers resized, 61 buffers added
   stage: hold: 11 delay cells ahead of endpoints that repair left
   stage 06_eco: SS setup 42.2 hold 20.4 ps, FF setup 213.2 hold -3.3 ps, core_clk ss latency 769.8 skew 74.6 ps
   stage: eco: 180 cells added, 1183 nets rerouted, 71.2 min

The lockup path's miss did not survive detailed routing. Hold at FF after routing is -15.2 ps, against -29.9 ps for top-12, and the worst endpoints are again the cluster ready pins of the slices (``u_slice7/cluster_request_ready`` at -14.4 ps, 122 endpoints at first), so the ECO's hold repair and mends still put buffers on those ports. The slices of the stage's balance stay 7 to 13 ps after the top's registers at FF, and the detailed route's wires differ from the global route's.

The final stage took 3 min. Its hold trim gave two launching registers a slower flavour, and the two misses left are input ports, with no register to trim, into the slices of column 3:

.. code-block:: text

   stage: 2 launching registers of hold endpoints under 3.0 ps take a slower flavour, FF hold now -1.5 ps
   stage 06_final: SS setup 42.2 hold 20.4 ps, FF setup 213.2 hold -1.5 ps, core_clk ss latency 769.8 skew 74.6 ps
   cluster7_request_ready (input)       u_slice7/cluster_request_ready (quarry_slice)   -1.53
   cluster3_request_ready (input)       u_slice3/cluster_request_ready (quarry_slice)   -0.93

============================== ================================ ================================
Final stage (flow's STA)       top-12                           top-I
============================== ================================ ================================
SS setup                       +36.6 ps                         +42.2 ps
FF hold                        +2.8 ps (30 registers trimmed)   -1.5 ps (2 registers trimmed)
core_clk latency / skew at SS  751.5 / 52.7 ps                  769.8 / 74.6 ps
Cells                          44,796                           44,527
============================== ================================ ================================

Flat timing
-----------

``scripts/flat_timing.sh`` (five threads, 26 min) on top-I's final netlist and parasitics with slice-13's:

.. code-block:: text

   ok   flat setup in func at SS: worst slack 40.9 ps at u_slice2/cluster_request_address[5]_reg/D
   ok   flat hold in func at SS: worst slack 15.3 ps at u_slice4/u_bank_buffer.skid_data0[17]_reg/SI
   FAIL flat hold in func at FF: worst slack -9.2 ps at u_slice3/u_requester.skid_valid_reg/D
   ok   flat setup in shift at SS: worst slack 79.1 ps at u_core_reset_synchronizer.stage_first_reg/D
   FAIL flat hold in shift at FF: worst slack -9.2 ps at u_slice3/u_requester.skid_valid_reg/D
   ok   flat setup in mbist at SS: worst slack 40.9 ps at u_slice2/cluster_request_address[5]_reg/D

The FF hold misses, in func and shift alike, are eight paths from cluster ports into the slices of columns 2 and 3:

.. code-block:: text

   cluster3_request_ready (input)   u_slice3/u_requester.skid_valid_reg/D          -9.18
   cluster7_request_ready (input)   u_slice7/u_requester.skid_valid_reg/D          -8.59
   cluster3_request_ready (input)   u_slice3/cluster_request_valid_reg/D           -5.80
   cluster7_request_ready (input)   u_slice7/cluster_request_valid_reg/D           -5.21
   cluster3_notify_page[7] (input)  u_slice3/u_tracker.notify_held_page[7]_reg/D   -0.88
   cluster6_request_ready (input)   u_slice6/u_requester.skid_valid_reg/D          -0.67
   cluster2_request_ready (input)   u_slice2/u_requester.skid_valid_reg/D          -0.65
   cluster3_notify_page[6] (input)  u_slice3/u_tracker.notify_held_page[6]_reg/D   -0.41

================================ ================================ ================================
Flat timing                      top-12                           top-I
================================ ================================ ================================
Setup at SS, func and mbist      -4.6 ps (14 endpoints)           +40.9 ps
Setup at SS, shift               +81.7 ps                         +79.1 ps
Hold at FF, every mode           +2.8 ps                          -9.2 ps (8 endpoints)
Hold at SS, every mode           +10.4 ps                         +15.3 ps
================================ ================================ ================================

``signoff run signoff/quarry_mce.toml --only slack,clocks,electrical,corners,parasitics -j 8`` on top-I's final stage, which times the slices by their views:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1996 s
   PASS  electrical   19 of 19 items passed, 1996 s
   PASS  slack        54 of 54 items passed, 1999 s
   PASS  corners      14 of 14 items passed, 1999 s
   PASS  clocks       33 of 33 items passed, 4706 s
   figures: period_ns=1 setup_slack_ns=0.041409 hold_slack_ns=0.001132

Setup (+41.4 ps) and hold (+1.1 ps) are therefore met in every mode and corner by the views, although the flow's final stage read -1.5 ps, against +32.0 and +2.8 ps for top-12.

The tree change gives the cluster ready ports a window of 31.7 ps between their setup at SS and their hold at FF, where top-12 had none (-4.6 and +2.8 ps). The hold side is read about 8 ps more optimistically by the slice's FF view at its pins (-0.9 ps at ``u_slice3/cluster_request_ready`` in the flow's final stage) than flat (-9.2 ps), as the setup side was at SS, so the top's repairs stop short of what the slice needs. Top-12 remains the top of record.

Next steps on branch ``top-13``, in one run: the column balance gives the slices a lead at FF as well (the stage's balance leaves them 7 to 13 ps late there), and the ECO's last mend holds the slices' input pins to a hold margin that covers the view's reading at FF. The route stage's entry limit needs the chain order above as well.

Trial top-J: the slices ahead at SS
-----------------------------------

Commit 5d9763f (branch ``top-13j``, on top-I) clocks the slices 12 ps ahead of the top's registers at SS (``slice_clock_lead``), both in the tree stage's column balance and in the global route stage's balance on routed wires. The tree and global route stages ran with OpenROAD directly on six threads, on top-12's placement and slice-13's views, in a build folder of their own, so that top-I's databases stay:

.. code-block:: text

   stage: column 0: slice registers less own registers -13.8 ps at SS, -0.7 ps at FF
   stage: column 1: slice registers less own registers -1.1 ps at SS, +9.8 ps at FF
   stage: column 2: slice registers less own registers -3.6 ps at SS, +10.4 ps at FF
   stage: column 3: slice registers less own registers -4.2 ps at SS, +7.0 ps at FF
   stage: core_clk: 184 leaf delay buffers, goal 712.7 ps, mean 710.9 ps, registers -11.3 to +23.9 ps
   stage 05_cts: SS setup 23.5 hold 8.3 ps, FF setup 210.4 hold 2.7 ps, core_clk ss latency 709.5 skew 35.3 ps
   stage: slices u_slice0: clock pins 455.7 ps, goal 465.4 ps
   stage 06_groute: SS setup 18.0 hold 19.9 ps, FF setup 202.2 hold -2.1 ps, core_clk ss latency 801.6 skew 55.5 ps

The columns' lines above are taken before the leaf balance. With the lead, column 0's slices set the goal, so the leaf balance raises the top's registers 12 ps (184 leaf delay buffers, against 15 in top-I) and every column's slices end ahead of them. On routed wires every slice pin lies ahead of its goal, so the routed balance adds no slice delay.

============================== ================================ ================================
Global route stage             top-I                            top-J
============================== ================================ ================================
SS setup                       -28.0 ps (lockup path)           +18.0 ps (``capture_start`` into ``u_slice4``)
FF hold                        +1.2 ps                          -2.1 ps (``drain_ready``)
Cluster ready pins, FF hold    not read                         -0.4 ps (``u_slice7``), +0.1 ps (``u_slice3``)
core_clk latency / skew at SS  750.5 / 78.3 ps                  801.6 / 55.5 ps
Cells                          44,347                           44,450
============================== ================================ ================================

Top-J is the first top within both entry limits of detailed routing (-20 ps setup, -5 ps hold) at the global route stage, although the route stage reads the database again on a fresh global route, which read hold 14 ps lower than the stage for top-I. The lead costs 51 ps of insertion delay at SS.

Route, ECO and final stage of top-J
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 32df173 adds a last mend to the ECO (``flow/quarry_mce/eco.tcl``): endpoints at the slices' input pins are held to 10 ps of hold slack, one buffer a round while setup keeps 10 ps after the buffer, because the slice's FF view had read about 8 ps more hold than flat at those pins in top-I. A test session on the global route database found the cluster ready and notify pins that it should take, and mended them. The route stage, on ten threads and without ``ROUTE_PAST_ENTRY``, took the database within both entry limits and routed it to 0 violations in 89 minutes. The extraction, the ECO (six threads, 136 minutes) and the final stage then ran as ``make`` runs them:

.. code-block:: text

   stage: routed: SS setup -2.9 hold 18.8 ps, FF hold -13.9 ps
   stage: 85 nets over the slew limit: 47 drivers resized, 72 buffers added
   [INFO RSZ-0046] Found 118 endpoints with hold violations.
       final |       1 |     102 |            0 |    +0.0% |  -3.557 |  -5.679 | u_slice2/cluster_request_ready
   stage: hold: 0 delay cells ahead of endpoints that repair left
   stage: hold: 2 delay cells ahead of endpoints that repair left
   stage: hold: 22 delay cells ahead of endpoints that repair left
   stage: detailed route violations 0
   stage 06_eco: SS setup 33.1 hold 20.9 ps, FF setup 209.1 hold 1.2 ps, core_clk ss latency 795.4 skew 62.7 ps
   stage: 2 launching registers of hold endpoints under 3.0 ps take a slower flavour, FF hold now 3.0 ps
   stage 06_final: SS setup 33.1 hold 20.9 ps, FF setup 209.1 hold 3.0 ps, core_clk ss latency 795.4 skew 62.7 ps

The 22 cells of the third mend line are the new mend. On the ECO's extraction the slices' input pins kept less than the 10 ps asked, because the mend judges its buffers on estimated wires: ``u_slice7/cluster_request_ready`` +3.0 ps, ``u_slice3`` +4.1 ps and ``u_slice2`` +8.4 ps at FF, with 61.8, 60.6 and 62.3 ps of setup at SS.

Flat timing of top-J
~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.sh`` (six threads) on top-J's final netlist and parasitics with slice-13's:

.. code-block:: text

   ok   flat setup in func at SS: worst slack 17.7 ps at u_slice0/cluster_request_address[5]_reg/D
   ok   flat hold in func at SS: worst slack 15.3 ps at u_slice2/u_bank_buffer.skid_data0[17]_reg/SI
   FAIL flat hold in func at FF: worst slack -12.3 ps at u_slice7/u_requester.skid_valid_reg/D
   ok   flat setup in shift at SS: worst slack 70.1 ps at u_core_reset_synchronizer.stage_first_reg/D
   FAIL flat hold in shift at FF: worst slack -12.3 ps at u_slice7/u_requester.skid_valid_reg/D
   ok   flat setup in mbist at SS: worst slack 17.7 ps at u_slice0/cluster_request_address[5]_reg/D
   FAIL flat hold in mbist at FF: worst slack -12.3 ps at u_slice7/u_requester.skid_valid_reg/D

The FF misses, alike in every mode, are 20 paths from cluster ports into slices 2, 3, 6, 7, 1 and 5: the ready ports of slices 7 and 3 into ``u_requester.skid_valid_reg`` and ``cluster_request_valid_reg`` (-12.3 ps at worst), then the notify page ports (-4.2 ps and above) and three response data bits (-1.2 ps and above). The two readings of the worst path at FF, side by side:

================================== ==================================== ====================================
``cluster7_request_ready``, FF     flow, slice by its view              flat
================================== ==================================== ====================================
Reference register clock           503.7 ps (a skid register of node 2) 497.9 ps (``node_data[288]_reg``)
Data at the slice pin              539.7 ps                             537.4 ps
Slice clock at its pin             396.9 ps                             about 393 ps
Hold required, seen at the pin     536.7 ps (view's check 131.8 ps)     549.7 ps (594.0 ps at the register, less 44.3 ps inside)
Slack                              +3.0 ps                              -12.3 ps
================================== ==================================== ====================================

The gap is 15.3 ps. About 13 ps of it lies in the slice's own clock path. Flat, ``u_requester.skid_valid_reg`` is clocked about 186 ps after the slice pin, against the 174.9 ps that the FF view states, which is close to what the 5% late derate adds to the slice's own tree, and the slice's first clock buffer sees 65 ps of slew from the wire behind the pin. The rest is the reference, since the flat check counts the input delay from the register nearest the mean of every register, slices included, which is clocked 5.8 ps before the flow's reference at FF. In top-I the gap was 7.7 ps, at another balance of the columns.

================================ ======================== ======================== ========================
Flat timing                      top-12                   top-I                    top-J
================================ ======================== ======================== ========================
Setup at SS, func and mbist      -4.6 ps (14 endpoints)   +40.9 ps                 +17.7 ps
Setup at SS, shift               +81.7 ps                 +79.1 ps                 +70.1 ps
Hold at FF, every mode           +2.8 ps                  -9.2 ps (8 endpoints)    -12.3 ps (20 endpoints)
Hold at SS, every mode           +10.4 ps                 +15.3 ps                 +15.3 ps
================================ ======================== ======================== ========================

The lead at SS moved the window of the cluster ready ports, but the view still reads hold at the slices' pins 13 to 15 ps more optimistically than flat at FF, and the mend's 10 ps, less what its estimated wires lost, did not cover it. The window is still open on the setup side: the flow reads 60 to 62 ps of setup at the ready pins of columns 2 and 3, and the worst flat setup, 17.7 ps, is at slice 0's ready port, which the mend does not touch. A margin of about 25 ps at the slices' input pins, on the mend's own estimate, would leave about 3 ps flat at about 30 ps of setup at SS. The margin is set in ``flow/quarry_mce/eco.tcl``, on which only the ECO and the final stage depend, so that attempt reruns those two stages of top-13 and not the tree.

Run top-13 (``runs/top_fifth_pass.rst``) is the same flow rebuilt by ``make`` from synthesis, and its stages equal top-J's byte for byte up to the ECO.
