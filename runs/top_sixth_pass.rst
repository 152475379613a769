Hold margin at the slice pins in the ECO (top-14)
=================================================

Run top-14 is the fourth attempt at flat timing of the top. Commit 4b3a7ef raised the hold margin that the ECO's last mend keeps at the slices' input pins from 10 to 30 ps, because top-13's slice view read hold at those pins 15 to 17 ps more optimistically than flat timing and the mend's estimate about 7 ps more than the extraction (``runs/top_clock_context.rst``). ``make final-top THREADS=14`` then ran the extraction, the ECO, the final stage and the GDS again, since only the ECO's stamp had changed. Every stage before the ECO is top-13's.

ECO and final stage
-------------------

.. code-block:: text

   stage: routed: SS setup -2.9 hold 18.8 ps, FF hold -13.9 ps
   stage: 85 nets over the slew limit: 47 drivers resized, 72 buffers added
   stage: hold: 0 delay cells ahead of endpoints that repair left
   stage: hold: 2 delay cells ahead of endpoints that repair left
   stage: hold: 53 delay cells ahead of endpoints that repair left
   stage: detailed route violations 0
   stage 06_eco: SS setup 34.9 hold 21.0 ps, FF setup 209.6 hold 0.8 ps, core_clk ss latency 796.5 skew 60.1 ps
   stage: eco: 238 cells added, 1393 nets rerouted, 76.8 min
   stage: 2 launching registers of hold endpoints under 3.0 ps take a slower flavour, FF hold now 2.6 ps
   stage 06_final: SS setup 34.9 hold 21.0 ps, FF setup 209.6 hold 2.6 ps, core_clk ss latency 796.5 skew 60.1 ps

The mend added 53 buffers, against 22 in top-13. Forty-nine of them went to response data pins of slices 0, 1, 4 and 5, and none to the cluster ready or notify pins of slices 2, 3, 6 and 7, where flat timing missed.

Flat timing
-----------

``make flat-timing`` (``FLAT_THREADS=5``, 26 min) on top-14's final netlist and parasitics with slice-13's:

.. code-block:: text

   ok   flat setup in func at SS: worst slack 16.0 ps at u_slice4/cluster_request_address[5]_reg/D
   FAIL flat hold in func at FF: worst slack -12.0 ps at u_slice7/u_requester.skid_valid_reg/D
   ok   flat setup in shift at SS: worst slack 66.2 ps at u_core_reset_synchronizer.stage_first_reg/D
   FAIL flat hold in shift at FF: worst slack -12.0 ps at u_slice7/u_requester.skid_valid_reg/D
   ok   flat setup in mbist at SS: worst slack 16.0 ps at u_slice4/cluster_request_address[5]_reg/D
   FAIL flat hold in mbist at FF: worst slack -12.0 ps at u_slice7/u_requester.skid_valid_reg/D

Hold at SS is met in every mode (+15.3 ps). The FF misses are 19 paths from the cluster ports of slices 2, 3, 6 and 7: the ready ports into ``u_requester.skid_valid_reg`` and ``cluster_request_valid_reg`` (-12.0 ps at worst) and the notify page ports (-3.9 ps and above). The response data misses of top-13 are gone.

Why the margin did not act
--------------------------

Two causes were found on top-14's final database.

- The mend reads the design's 500 worst hold endpoints and then keeps those at the slices' pins. Several thousand of the top's own scan inputs read less hold than the ready and notify pins on the estimate, so those pins never reached the list.
- At the ready and notify pins the mend's estimate reads 14 to 15 ps more hold than the extraction, with setup nearly equal. A margin set on the estimate therefore falls short by that much after routing.

========================================= ============ ============ ============ ============
``u_slice*/cluster_request_ready``, flow  Slice 7      Slice 3      Slice 2      Slice 0
========================================= ============ ============ ============ ============
FF hold, estimate                         17.3 ps      17.1 ps      18.7 ps      22.3 ps
FF hold, extracted                        2.6 ps       3.6 ps       7.8 ps       42.3 ps
SS setup, estimate                        60.2 ps      60.3 ps      65.0 ps      71.2 ps
SS setup, extracted                       61.9 ps      60.8 ps      62.6 ps      35.5 ps
========================================= ============ ============ ============ ============

Flat, the ready ports' window lies by column. The slices of column 0 keep hold and spend setup, those of columns 2 and 3 the reverse:

============================ ======== ======== ======== ======== ======== ======== ======== ========
Ready port paths, flat       Slice 0  Slice 1  Slice 2  Slice 3  Slice 4  Slice 5  Slice 6  Slice 7
============================ ======== ======== ======== ======== ======== ======== ======== ========
Setup at SS (address regs)   16.5     37.1     45.1     42.9     16.0     35.8     43.7     43.0
Hold at FF (skid valid)      27.7     7.9      -8.1     -12.0    28.5     9.4      -6.5     -12.0
============================ ======== ======== ======== ======== ======== ======== ======== ========

In slices 2, 3, 6 and 7 a delay of about 35 ps at SS and 16 ps at FF on the ready path leaves both sides met. Flat timing of top-14 with that delay added to the driver of each of their ready pins (a what-if in the timing session, no layout change) reads setup +6.1 to +8.4 ps at SS and hold +3.2 to +8.7 ps at FF at those ports.

============================== ================================ ================================
Figure                         top-13                           top-14
============================== ================================ ================================
Slice pin hold margin (mend)   10 ps                            30 ps
Mend buffers at slice pins     22                               53
ECO cells added                207                              238
Final stage, SS setup          +33.1 ps                         +34.9 ps
Final stage, FF hold           +3.0 ps                          +2.6 ps
Flat setup at SS               +17.7 ps                         +16.0 ps
Flat hold at FF                -12.3 ps (20 endpoints)          -12.0 ps (19 endpoints)
============================== ================================ ================================

Sign-off
--------

``signoff run signoff/quarry_mce.toml --record -j 9`` on top-14 (2 h 10 min):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3847 s
   PASS  drc          3 of 3 items passed, 5606 s
   PASS  clocks       33 of 33 items passed, 6423 s
   PASS  power        5 of 5 items passed, 6738 s
           note: the power of quarry_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 7558 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail quarry_slice: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... power_mw=12.38 period_ns=1 setup_slack_ns=0.0351 hold_slack_ns=0.003213 ...
   SIGNOFF FAIL quarry_mce (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every timing, layout and function check passes: setup +35.1 ps and hold +3.2 ps by the slices' views, slew within 310 ps, every port register within 14.1 ps (core_clk) and 27.1 ps (cfg_clk) of its mean, DRC on 357 windows, LVS, routing, equivalence, gate-level simulation of the synthesized and final netlists (BIST fail on the two faulted macros among them), mutants 28 of 30 and coverage as in top-12. The ``levels`` check failed because the slice's GDS had been streamed again (its hash changed, the layout did not) after ``build/signoff/quarry_slice`` had judged it. Without that run the top counts no power for its slices, so the power (12.4 mW) and the IR drop of this run are those of the top's own logic alone, and neither is a result. ``signoff run signoff/quarry_slice.toml -j 8`` on the same slice GDS then gave SIGNOFF PASS (29 checks, record unchanged), and the top's ``levels``, ``power`` and ``ir`` ran again with ``--record``:

.. code-block:: text

   PASS  power        5 of 5 items passed, 502 s
           note: each quarry_slice counts with the 45.58 mW of its own run
   OPEN  ir           0 of 2 items passed, 1658 s
           fail drop/VDD: 4.1424 % (at most 2), 26.1 mV at u_slice3 (529.995, 205.626) [open: tool: ...]
           fail drop/VSS: 4.1024 % (at most 2), 25.8 mV at u_slice4 (79.995, 61.517) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=377.03

With its slices counted the die draws 377.0 mW, and IR reads the figures of top-12 at the points where sign-off draws each slice's current, so the ``tool:`` row stands as before. ``runs/signoff.csv`` now holds top-14's figures. A whole top run with every check at once has not been made since.

Clocks, scan shift and SLVT share
---------------------------------

``make clock-report`` passes at both levels with every port register within 50 ps of its clock's mean at SS, TT and FF (top core_clk at SS: mean insertion 796.5 ps, skew 60.1 ps, widest port register -14.1 ps; cfg_clk widest +27.1 ps). ``scripts/scan_shift_sim.sh --database build/quarry_mce/06_final.odb quarry_mce`` shifts the 8 top chains and the 32 slice chains without a mismatch (1,043 cycles at 10 ns), and ``make slvt-share`` reads 1.3% SLVT in the top (446 of 33,486 cells) and 10.4% in the slice. ``make ir-split`` and ``make sram-power`` were not run on top-14. The grid and the slices are those of top-12, on which both passed.

Trial top-K: the slice pins queried by themselves
-------------------------------------------------

Commit a81044f (branch ``top-k``, on 4b3a7ef) replaces the last mend of the ECO with one that queries the slices' input pins alone and holds them to 35 ps of hold on the estimate, one BUFx2 a round while setup on the estimate keeps 22 ps after the 35 ps that the buffer adds at SS. The 22 ps stand for the 19 ps by which the view reads setup at the ready pins more optimistically than flat, and the 35 ps for the 14 to 15 ps of the estimate's optimism on top of the view's 17 ps. Extraction, ECO (six threads, 126.5 min), final stage and GDS ran by ``make`` in a build folder of their own, on top-14's routed database:

.. code-block:: text

   stage: hold: 354 delay cells ahead of the slices' input pins
   stage: detailed route violations 0
   stage 06_eco: SS setup 12.5 hold 19.2 ps, FF setup 207.6 hold 3.5 ps, core_clk ss latency 798.0 skew 60.2 ps
   stage: eco: 539 cells added, 1897 nets rerouted, 126.5 min
   stage 06_final: SS setup 12.5 hold 19.2 ps, FF setup 207.6 hold 3.5 ps, core_clk ss latency 798.0 skew 60.2 ps

The mend reached every slice's ready pin, and the slices' pins left the 40 worst hold endpoints at FF. Setup at the ready pins of column 0, however, fell to 12.5 ps (``u_slice4``) and 13.0 ps (``u_slice0``) in the flow, because the estimate read 71.2 ps of setup there where the extraction had 35.5 ps. Flat timing (``make flat-timing``, nine threads) on top-K:

.. code-block:: text

   FAIL flat setup in func at SS: worst slack -9.7 ps at u_slice4/cluster_request_address[5]_reg/D
   ok   flat hold in func at SS: worst slack 15.3 ps at u_slice2/u_bank_buffer.skid_data0[17]_reg/SI
   FAIL flat hold in func at FF: worst slack -2.4 ps at u_slice3/u_requester.skid_valid_reg/D
   ok   flat setup in shift at SS: worst slack 63.6 ps at u_core_reset_synchronizer.stage_first_reg/D
   FAIL flat hold in shift at FF: worst slack -2.4 ps at u_slice3/u_requester.skid_valid_reg/D
   FAIL flat setup in mbist at SS: worst slack -9.7 ps at u_slice4/cluster_request_address[5]_reg/D
   FAIL flat hold in mbist at FF: worst slack -2.4 ps at u_slice3/u_requester.skid_valid_reg/D

The notify and response data misses are gone, and hold at FF is missed only at the ready ports of slices 3 and 7 (-2.4 and -2.3 ps), where one buffer gained about 10 ps at FF against the 16 to 19 ps that the Liberty tables give for a buffer beside the pin. Setup at SS is now missed at the ready ports of slices 0 and 4 (-9.7 ps at worst, 19 endpoints or more), which had 16.0 to 16.5 ps flat and 27.7 to 28.5 ps of hold, and took a buffer only because the estimate read their setup 36 ps too high and their hold 20 ps too low.

================================ ======================== ======================== ========================
Flat timing                      top-13                   top-14                   top-K (trial)
================================ ======================== ======================== ========================
Setup at SS, func                +17.7 ps                 +16.0 ps                 -9.7 ps (slices 0, 4)
Hold at FF, func                 -12.3 ps (20 endpoints)  -12.0 ps (19 endpoints)  -2.4 ps (2 endpoints)
Hold at SS, func                 +15.3 ps                 +15.3 ps                 +15.3 ps
Flow's final stage, SS / FF      +33.1 / +3.0 ps          +34.9 / +2.6 ps          +12.5 / +3.5 ps
ECO cells added                  207                      238                      539
================================ ======================== ======================== ========================

Top-K is rejected and stays on its branch. It shows that querying the slice pins by themselves fixes the notify and response data ports, and that no decision at the ready pins can rest on the estimate, which misreads their setup and hold by 15 to 36 ps, differently by column. The next attempt takes the slice pins' figures from the extraction that opens the ECO, before any estimate: each pin gets the buffers that its extracted hold needs, in flat terms, while its extracted setup keeps room for them, and no pin whose extracted hold already covers the view's optimism is touched.
