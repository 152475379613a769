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

Not run
-------

``signoff run`` has not run on top-13, so its figures in ``runs/signoff.csv`` are still top-12's and the ``record`` check will fail until ``signoff run signoff/quarry_mce.toml --record`` renews them. The top's timing views, ``make clock-report``, ``make scan-sim``, ``make ir-split`` and the other project checks have not run on it either. Top-12's figures stay in the README's table until they do.

Top-13 is the top of main from commit e5a8c99 on, since it is the first top that ``make`` builds from one commit within the entry limits, and a change to the ECO's margin reruns only its ECO and final stage. Its one known miss is the flat hold at FF above, and the next attempt is a margin of about 25 ps at the slices' input pins.
