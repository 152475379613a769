Delay chains at the slice pins, chosen on the extraction (top-L)
================================================================

Run top-L is the sixth attempt at flat timing of the top, and the first to meet it. Top-14 missed hold at FF by 12.0 ps at the cluster ready ports of slices 3 and 7, and trial top-K showed that no decision at those pins can rest on the placement estimate (``runs/top_sixth_pass.rst``). Top-L therefore judges the ready and notify pins of every slice on the routed extraction that opens the ECO, before any edit, and mends them first. Every stage up to routing is top-13's, as in top-14.

Chains in the ECO
-----------------

A BUFx2 beside a ready pin gained only about 10 ps of hold at FF for 24 ps of setup at SS in top-14, and two of them would spend more setup than the ports of column 3 have. The hold window of those ports is about 55 ps wide in flat terms (hold -12 ps at FF, setup +43 ps at SS), so a delay is needed whose gain at FF is at least half its cost at SS. SLVT cells slow down less at SS than the other flavours, and a hold buffer followed by a stronger buffer keeps the weak cell off the pin's load. Chains were tried beside the pins of top-14's routed database in a separate timing session, on placement estimates:

==================================== ============= ============= ==============
Chain, from the driver to the pin    Hold at FF    Setup at SS   Pins
==================================== ============= ============= ==============
HB1xp67_SL, BUFx2_SL                 +14.5 ps      -28.4 ps      ready, col. 3
HB1xp67_SL, BUFx2_L                  +16.5 ps      -35.1 ps      ready, col. 3
HB1xp67_SL, BUFx2_R                  +19.5 ps      -46.7 ps      ready, col. 3
HB1xp67_SL, HB1xp67_SL               +30.9 ps      -57.1 ps      ready, col. 3
HB1xp67_SL, BUFx2_SL, BUFx2_SL       +22.8 ps      -45.5 ps      ready, col. 3
HB1xp67_R                            +32.3 ps      -72.3 ps      ready, col. 3
HB1xp67_SL                           +10.0 ps      -21.0 ps      notify
==================================== ============= ============= ==============

A chain does not add up from its cells, since each cell but the last drives only the next, and a ready pin loads its driver more than a notify pin. Commit dbbc1d7 puts the measured chains in a table in the ECO. Each ready or notify pin under 20 ps of hold at FF on the extraction takes the shortest chain that brings it to 20 ps, or the longest that leaves 30 ps of setup at SS. The chains and their nets are kept from ``repair_timing``, which works on the estimate. ``make final-top THREADS=14`` in a build folder of its own ran the extraction, the ECO (82.2 min), the final stage and the GDS:

.. code-block:: text

   stage: open: u_slice3/cluster_request_ready: hold 1.5 ps at FF, setup 68.3 ps at SS, 2 cells, expected 18.0 and 33.2 ps
   stage: u_slice6/cluster_request_ready: hold -2.1 ps at FF, setup 92.7 ps at SS, 3 cells, expected 20.7 and 47.2 ps
   stage: open: u_slice7/cluster_request_ready: hold 0.4 ps at FF, setup 69.4 ps at SS, 2 cells, expected 16.9 and 34.3 ps
   stage: hold: 30 cells ahead of the slices' ready and notify pins
   stage: detailed route violations 0
   stage 06_eco: SS setup 30.2 hold 23.3 ps, FF setup 211.7 hold 3.9 ps, core_clk ss latency 798.6 skew 59.9 ps
   stage: eco: 264 cells added, 1439 nets rerouted, 82.2 min

Six ready pins (slices 1, 2, 3, 5, 6 and 7) and 18 notify pins took chains. Flat timing on this database met setup (+17.2 ps at SS) and missed hold at FF by 1.8 ps at one endpoint, the ready port of slice 3 into ``u_requester.skid_valid_reg``, in func and in shift (mbist was not run, since the next step had been found). On the ECO's extraction the chains of column 3 had given 2 to 6 ps less hold than their table:

========================================= ======== ======== ======== ======== ======== ======== ======== ========
``u_slice*/cluster_request_ready``        Slice 0  Slice 1  Slice 2  Slice 3  Slice 4  Slice 5  Slice 6  Slice 7
========================================= ======== ======== ======== ======== ======== ======== ======== ========
FF hold, routed, before the ECO                    11.3     -3.6     1.5               12.5     -2.1     0.4
SS setup, routed, before the ECO                   87.1     94.0     68.3              86.1     92.7     69.4
Cells in the chain                        0        2        3        2        0        2        3        2
FF hold, after the ECO                    39.4     24.8     20.5     13.7     40.3     26.2     18.9     15.5
SS setup, after the ECO                   38.8     57.6     44.4     45.5     38.3     56.4     49.0     41.2
FF hold, after the final trim                                        18.9                       20.4     20.4
SS setup, after the final trim                                       25.8                       43.5     22.2
========================================= ======== ======== ======== ======== ======== ======== ======== ========

The pins of slices 0 and 4 read over 20 ps before the ECO and are not listed in its log.

Trim in the final stage
-----------------------

The cells of every ASAP7 flavour share one footprint and one set of pins, so a chain can be slowed without moving a wire, as the final stage already does for launching registers. Commit 6ae4c7d makes the final stage walk each chain from the pin back and give its cells the next slower flavour while the pin reads under 20 ps of hold at FF on the ECO's extraction, and undo a swap that leaves the pin under 22 ps of setup at SS. The margins stand for the 15 to 18 ps of hold and up to 19 ps of setup by which the slice's views read these pins more optimistically than flat timing. The slice has no chains, and its final stage ran again to the same database, DEF and netlist byte for byte (the SPEF differs in its date line only). ``make final-top THREADS=14`` then ran the top's final stage and GDS:

.. code-block:: text

   stage: u_slice3/cluster_request_ready: hold 13.7 ps at FF, now 18.9 ps, setup 25.8 ps at SS
   stage: u_slice6/cluster_request_ready: hold 18.9 ps at FF, now 20.4 ps, setup 43.5 ps at SS
   stage: u_slice7/cluster_request_ready: hold 15.5 ps at FF, now 20.4 ps, setup 22.2 ps at SS
   stage: 7 cells of the slice pin chains take a slower flavour
   stage 06_final: SS setup 22.2 hold 23.3 ps, FF setup 211.7 hold 3.9 ps, core_clk ss latency 798.6 skew 59.9 ps

Flat timing
-----------

``make flat-timing`` (``FLAT_THREADS=14``) on top-L's final netlist and parasitics with slice-13's (the lines on the scan inputs, 40 endpoints in each mode and corner, each an SI pin with SE held at 0, are left out):

.. code-block:: text

   ok   flat setup in func at SS: worst slack 3.3 ps at u_slice7/cluster_request_address[5]_reg/D
   ok   flat hold in func at SS: worst slack 15.3 ps at u_slice2/u_bank_buffer.skid_data0[17]_reg/SI
   ok   flat hold in func at FF: worst slack 3.5 ps at u_slice2/u_tracker.notify_held_page[7]_reg/D
   ok   flat setup in shift at SS: worst slack 62.4 ps at u_core_reset_synchronizer.stage_first_reg/D
   ok   flat hold in shift at SS: worst slack 15.3 ps at u_slice2/u_bank_buffer.skid_data0[17]_reg/SI
   ok   flat hold in shift at FF: worst slack 3.5 ps at u_slice2/u_tracker.notify_held_page[7]_reg/D
   ok   flat setup in mbist at SS: worst slack 3.3 ps at u_slice7/cluster_request_address[5]_reg/D
   ok   flat hold in mbist at SS: worst slack 15.3 ps at u_slice2/u_bank_buffer.skid_data0[17]_reg/SI
   ok   flat hold in mbist at FF: worst slack 3.5 ps at u_slice2/u_tracker.notify_held_page[7]_reg/D

The worst hold endpoints at FF are now the notify page ports of slice 2 (+3.5 ps, not chained, since their routed hold was 20.1 ps), the ready port of slice 3 (+3.6 ps) and response data ports of slices 3 and 7 (+3.9 and +4.0 ps). The worst setup paths are the ready ports of slice 7 (+3.3 ps) and slice 3 (+8.9 ps) into the request address registers, and those of slices 0 and 4 (+17.2 to +17.7 ps) are as in top-14.

================================ ======================== ======================== ========================
Flat timing, func                top-14                   top-K (trial)            top-L
================================ ======================== ======================== ========================
Setup at SS                      +16.0 ps                 -9.7 ps                  +3.3 ps
Hold at FF                       -12.0 ps (19 endpoints)  -2.4 ps (2 endpoints)    +3.5 ps
Hold at SS                       +15.3 ps                 +15.3 ps                 +15.3 ps
Flow's final stage, SS / FF      +34.9 / +2.6 ps          +12.5 / +3.5 ps          +22.2 / +3.9 ps
ECO cells added                  238                      539                      264
================================ ======================== ======================== ========================

Sign-off and project checks
---------------------------

``signoff run signoff/quarry_slice.toml --record -j 8`` at commit e134cc2, on the slice GDS written without time stamps, gave SIGNOFF PASS (28 checks, its record unchanged). Top-L's build then restreamed the same slice GDS byte for byte. ``signoff run signoff/quarry_mce.toml --record -j 9`` on top-L (2 h 15 min, with ``.ci/run`` beside it for part of the time):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 4034 s
   PASS  drc          3 of 3 items passed, 6781 s
   PASS  clocks       33 of 33 items passed, 7753 s
   OPEN  ir           0 of 2 items passed, 8118 s
           fail drop/VDD: 4.1422 % (at most 2), 26.1 mV at u_slice3 (529.995, 205.626) [open: tool: ...]
           fail drop/VSS: 4.1022 % (at most 2), 25.8 mV at u_slice4 (79.995, 61.517) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=377.03 period_ns=1 setup_slack_ns=0.021466 hold_slack_ns=0.003904 ...
   SIGNOFF OPEN quarry_mce (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check but IR passes in one run, ``levels`` and power included, and IR reads the figures of top-12 and top-14 at the points where sign-off draws each slice's current, so its ``tool:`` row stands. ``make clock-report`` passes at both levels (top core_clk at SS: mean insertion 798.6 ps, skew 59.9 ps, widest port register -14.7 ps). The scan shift simulation of top-L's final database passes through all 40 chains, ``make slvt-share`` reads 1.4% SLVT in the top (471 of 33,512 cells), ``make ir-split`` passes (ir-split-6 in ``runs/ir_split.rst``) and ``make handoff`` wrote both levels' hand-off sets. The slice's final stage ran again in main's build under ``make handoff``, since its script had changed, and wrote the same database.

Not checked
-----------

The chain table was measured on placement estimates on top-14's database, and the routed chains gave less hold than it, which the final stage's trim made up. A rebuild of the top from synthesis with these scripts has not been run, so a different routed database could ask for chains that the table does not hold. The margins at the ready ports are 3.3 ps of setup and 3.6 ps of hold in flat terms.
