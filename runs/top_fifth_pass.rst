Top rebuilt by make with the slices ahead (top-13)
==================================================

Run top-13 is ``make final-top THREADS=8`` from synthesis, at commit e5a8c99 on slice-13's views, with the flow of trial top-J (``runs/top_clock_context.rst``): a BUFx24 beside each slice's clock pin, the slices clocked 12 ps ahead of the top's registers at SS, one more hold repair after the global route stage's last full route, and the ECO's mend that holds the slices' input pins to 10 ps of hold. The slice's stages were not run again, since their content stamps equal slice-13's. It is the first top whose every stage comes from one commit by ``make``.

Synthesis gives 21,874 cells, as for top-12, and the placed database equals top-12's byte for byte. The tree, global route and route databases equal those of trial top-J byte for byte, although top-J's stages ran on six and ten threads and these on eight.

Stages
------

.. code-block:: text

   stage 04_place: worst setup slack 94.4 ps, tns 0.0 ps, utilization 0.093, 37508 cells, 0.9% SLVT
   stage: core_clk: 184 leaf delay buffers, goal 712.7 ps, mean 710.9 ps, registers -11.3 to +23.9 ps
   stage 05_cts: SS setup 23.5 hold 8.3 ps, FF setup 210.4 hold 2.7 ps, core_clk ss latency 709.5 skew 35.3 ps
   stage: global route overflow 0
   stage: core_clk on routed wires: mean 755.1 ps, registers -18.3 to +25.2 ps
   stage 06_groute: SS setup 18.0 hold 19.9 ps, FF setup 202.2 hold -2.1 ps, core_clk ss latency 801.6 skew 55.5 ps
   stage: detailed route violations 0

The route stage found the global route within both of its entry limits (-20 ps setup, -5 ps hold), so ``ROUTE_PAST_ENTRY``, still set in the Makefile when the run started, did not act, and the stage logged no miss. It routed to 0 violations in 101 minutes. This is the first top routed by ``make`` within its entry limits, and ``ROUTE_PAST_ENTRY`` has been removed from the Makefile since.

============================== ================================ ================================
Figure                         top-12 (commit 3e065cb)          top-13 (commit e5a8c99)
============================== ================================ ================================
Tree stage, SS setup / FF hold +13.2 / -15.5 ps                 +23.5 / +2.7 ps
Global route, SS setup         +4.7 ps                          +18.0 ps
Global route, FF hold          -15.2 ps                         -2.1 ps
core_clk latency / skew at SS  770.7 / 52.4 ps                  801.6 / 55.5 ps
Routed, SS setup / FF hold     +18.4 / -29.9 ps                 -2.9 / -13.9 ps
============================== ================================ ================================

ECO and final stage
-------------------

The ECO took 108.5 minutes on eight threads and its database equals top-J's byte for byte (its SPEF differs in the date line alone), and so does the final stage's:

.. code-block:: text

   stage: routed: SS setup -2.9 hold 18.8 ps, FF hold -13.9 ps
   stage: hold: 22 delay cells ahead of endpoints that repair left
   stage: detailed route violations 0
   stage 06_eco: SS setup 33.1 hold 20.9 ps, FF setup 209.1 hold 1.2 ps, core_clk ss latency 795.4 skew 62.7 ps
   stage: eco: 207 cells added, 1331 nets rerouted, 108.5 min
   stage: 2 launching registers of hold endpoints under 3.0 ps take a slower flavour, FF hold now 3.0 ps
   stage 06_final: SS setup 33.1 hold 20.9 ps, FF setup 209.1 hold 3.0 ps, core_clk ss latency 795.4 skew 62.7 ps

============================== ================================ ================================
Final stage (flow's STA)       top-12                           top-13
============================== ================================ ================================
SS setup                       +36.6 ps                         +33.1 ps
FF hold                        +2.8 ps (30 registers trimmed)   +3.0 ps (2 registers trimmed)
core_clk latency / skew at SS  751.5 / 52.7 ps                  795.4 / 62.7 ps
Cells                          44,796                           44,657
Stages from                    three commits, routed past entry one commit, within entry limits
============================== ================================ ================================

Flat timing
-----------

Flat timing ran on top-J's final stage, which equals top-13's, and is given in ``runs/top_clock_context.rst``: setup met in every mode (+17.7 ps at SS), hold -12.3 ps at FF in every mode at 20 cluster port paths into the slices, where the slice's FF view reads hold at its pins 13 to 15 ps more optimistically than flat. ``make flat-timing`` itself has not run on this build.

Views, clocks and scan shift
----------------------------

``make views-top`` wrote the top's timing views, with a mean register latency at its clock pin of 778.9 ps at SS, 622.2 ps at TT and 529.9 ps at FF. ``make clock-report`` passed at both levels, every port register within 50 ps of its clock's mean at every corner:

.. code-block:: text

   quarry_mce core_clk at SS: 6165 registers, mean insertion 795.4 ps, skew 62.7 ps, 606 port registers, 0 beyond 50 ps, widest -13.3 ps at u_drain_node6.g_buffer.entry1_beat[160]_reg
   quarry_mce cfg_clk at SS: 133 registers, mean insertion 672.8 ps, skew 122.1 ps, 112 port registers, 0 beyond 50 ps, widest +27.2 ps at axi_rdata[4]_reg
   quarry_mce core_clk at FF: 6165 registers, mean insertion 537.4 ps, skew 61.1 ps, 606 port registers, 0 beyond 50 ps, widest +11.9 ps at freeze_request_reg

``scripts/scan_shift_sim.sh --database build/quarry_mce/06_final.odb quarry_mce`` traced the 8 top chains over 6,291 scan flops and the 32 slice chains, and shifted every chain without a mismatch (1,043 cycles at 10 ns).

Sign-off's timing checks
------------------------

``signoff run signoff/quarry_mce.toml --only slack,electrical,corners,parasitics -j 8`` on top-13's final stage, which times the slices by their views (2,225 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 2223 s
   PASS  electrical   19 of 19 items passed, 2224 s
   PASS  slack        54 of 54 items passed, 2225 s
           note: timed by the project's Liberty views as given, not flat: quarry_slice
   PASS  corners      14 of 14 items passed, 2225 s
   figures: period_ns=1 setup_slack_ns=0.033727 hold_slack_ns=0.002452

Setup (+33.7 ps) and hold (+2.5 ps) are met in every mode and corner by the views. The ``clocks`` group was left out for time; ``make clock-report`` above covers its port spread figures with the project's own script.

Not run
-------

A whole ``signoff run`` has not run on top-13, so its figures in ``runs/signoff.csv`` are still top-12's, and the ``record`` check will fail until ``signoff run signoff/quarry_mce.toml --record`` renews them. ``make flat-timing``, ``make ir-split``, ``make slvt-share`` and ``make sram-power`` have not run on it. Top-12's figures stay in the README's table until they do.

Top-13 is the top of main from commit e5a8c99 on, since it is the first top that ``make`` builds from one commit within the entry limits, and a change to the ECO's margin reruns only its ECO and final stage. Its one known miss is the flat hold at FF above, and the next attempt is a margin of about 25 ps at the slices' input pins.
