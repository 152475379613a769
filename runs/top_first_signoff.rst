Top first pass to GDS and sign-off
==================================

Run top-8 took ``quarry_mce`` from its RTL to GDS on the views of the slice of slice-6 (``runs/slice_first_signoff.rst``), with the top's balanced clock script of commit bd22ad5, and then ran ``signoff run signoff/quarry_mce.toml --record``. Synthesis to global routing ran under ``make final-top``. Detailed routing, the ECO, final and GDS were then run by the same stage scripts directly, with ``ROUTE_PAST_ENTRY=quarry_mce`` as the Makefile now sets it, because the slice's ECO script had changed after slice-6 and make would have rebuilt the slice first.

Clock tree
----------

The script of commit bd22ad5 splits the long ``cfg_clk`` and ``tck`` leaves on a 20 um grid and delays the early free and gated branches of each column to the latest one before the columns are balanced against the slice latency of the views (324.6 ps at SS):

.. code-block:: text

   stage: column 3: free registers 801.7 ps, gated 805.9 to 810.1 ps, 22 delay buffers
   stage: column 0: registers 800.4 ps, slice pins 477.0 ps, slice latency 324.6 ps, 7 delay buffers
   stage 05_cts: SS setup 4.5 hold 10.0 ps, FF setup 371.7 hold 10.0 ps, core_clk ss latency 792.3 skew 151.1 ps

The stage's slack of +4.5 ps left out clock gating checks, since ``corner_slack`` read only the first path group. The repair log of the same stage shows the worst path: ``drain_ready`` into the enable of ``u_drain_node6.u_main_gate``, at -229 ps after repair. ``corner_slack`` now takes the worst of every group.

Global routing and the entry check
----------------------------------

Global routing finished with no overflow, and the skew of the top's registers rose from 151 to 193 ps at SS as the clock wires were routed:

.. code-block:: text

   stage 06_groute: SS setup -67.1 hold 32.3 ps, FF setup 308.4 hold 10.3 ps, core_clk ss latency 872.1 skew 192.8 ps
   drain_ready (input)            u_drain_node6.u_main_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) -290.06
   cluster3_request_ready (input) u_slice3/cluster_request_ready (quarry_slice)            -73.92
   core_rst_n (input)             u_core_reset_synchronizer.stage_first_reg/D             -67.09

Two causes lie behind these paths. The clock gate of the last merge node takes its enable from ``drain_ready``, which arrives 550 ps into the cycle, while its clock pin sees the clock 412 ps before the register that the SDC takes as the reference of the port budgets (``u_drain_node2.skid_beat[101]_reg``, 947 ps). A gate stands a whole subtree ahead of its registers, and that subtree is about 270 ps here. Second, with 193 ps of skew the register nearest the mean at both corners lies 75 ps after the mean at SS, so every input budget starts 75 ps late at SS, which accounts for the ``cluster*_request_ready`` and ``core_rst_n`` paths.

The route stage refused the database at its entry limits (-20 ps setup), and the top was routed past them for this pass, so that every kind of miss is seen at sign-off. Detailed routing finished with no violations.

ECO
---

.. code-block:: text

   stage: routed: SS setup -189.9 hold 0.7 ps, FF hold -20.1 ps
   stage: 202 nets over the slew limit: 100 drivers resized, 134 buffers added
   [INFO RSZ-0032] Inserted 176 hold buffers.
   stage: 1972 nets to reroute
   stage: detailed route violations 0
   stage 06_eco: SS setup -204.3 hold 19.1 ps, FF setup 28.0 hold -0.8 ps, core_clk ss latency 818.9 skew 152.7 ps

The ECO rerouted 1,972 nets clean in 37 minutes. Its slew rule, which splits a net's loads into local groups, does not suit the top: many of its long nets run hundreds of microns along the spine, and the wire from the driver to the new group buffers is then left without a repeater (see sign-off below).

Sign-off
--------

``SIGNOFF FAIL quarry_mce``: 21 checks passed, among them DRC, LVS, equivalence, gate-level simulation of both netlists, mutants, coverage, the grid, routing and the corners. The failures:

.. code-block:: text

   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   fail constant_output: 50 constant outputs not listed under [[allow]] ...
   fail unread_input: 10 unread inputs not listed under [[allow]] ...
   fail unlisted/func: 56 crossings with no [[crossing]] entry ...
   error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   fail setup/func/SS: -0.2388 ns (at least 0), drain_ready to u_drain_node6.u_main_gate.u_cell/ENA; 22 of 14122 endpoints miss
   fail hold/func/FF: -0.034857 ns (at least 0), cluster6_request_ready to u_slice6/cluster_request_ready; 316 of 14036 endpoints miss
   fail port_skew/func/SS/core_clk: 0.10875 ns (at most 0.05), drain_data[30]_reg/CLK at 0.7102, mean 0.8189; 275 of 311 port registers over
   fail slew/func/TT: 142.75 ps (at most 60), drain_data[118]_reg/CLK; 9 of 6378 pins over
   fail slew/func/SS: 88 pins over; worst eco_slew_buffer15771/A 1.016 ns (at most 0.32)
   fail quarry_slice: build/signoff/quarry_slice/report.json says FAIL

Configuration. The lock-up latch, the constant outputs (the low response bits, the header's upper word and the request addresses' two low bits) and the unread inputs (the two low AXI address bits and the protection attributes) follow from the interface specification and are now listed with their reasons. The BIST done bits cross to ``tck`` from ``u_freeze.done_stage``, since ``macro_done`` is a mask of those registers by ``bist_running``, not a register; the crossing entry now names them, with ``bist_running_reg`` as their gate. Two tied-low slice status bits read as asynchronous through the slice's timing view and are listed as static. The top's power section had named the SRAMs, which are macros of the slice, not of the top; each slice now counts at its own sign-off run's power. ``signoff run --only structure``, ``--only crossings`` and ``--only power,ir`` then pass structure, crossings and power:

.. code-block:: text

   PASS  power        5 of 5 items passed
   fail drop/VDD: 30.978 % (at most 2), 195 mV at clkbuf_1_1__f_clock_registers_3_net (535.248, 161.19)
   fail drop/VSS: 5.3967 % (at most 2), 34 mV at u_slice0 (79.995, 220)
   figures: power_mw=372.37

Timing. The setup miss is the clock gate above. The hold misses at FF are the ``cluster*_request_ready`` paths into the slice pins, whose budgets start from the reference register, and the clock check counts 275 of 311 port registers more than 50 ps from the mean, the earliest being ``drain_data[30]_reg`` at -109 ps. The single register ``drain_data[118]_reg``, which the tree builder left alone on the original node 6 gate after it had copied the gate, has no tree and 143 ps of clock slew at TT.

IR drop. VDD drops by 195 mV in the row along the spine's north edge, next to the north slices. The grid-only check on the routed top (ir-split-2) shows the same row at 308 mV at 1.25 times its own power estimate, where the placed top of ir-split-1, with a 30 um spine, read 10.9 mV. The row's rails evidently lost their vias to the straps when the spine grew to 34 um; the cause has not been traced.

Own checks on this run: ``make scan-sim`` shifted every chain of both levels with no mismatch, ``make slvt-share`` read 1.7% SLVT at the top, and ``make clock-report`` gave the clock figures below. ``make flat-timing`` read -829.3 ps setup at SS at ``drain_first`` and -481.9 ps hold at FF at ``u_slice6/u_requester.skid_valid_reg/D``, which has not been diagnosed; the slices' own sign-off and the top's both read far smaller misses, so the flat script's clocking of the slice copies is suspect as much as the design.

=================================== ============ ============ ============
Clock (``make clock-report``)       SS           TT           FF
=================================== ============ ============ ============
core_clk insertion, top registers   818.9 ps     631.0 ps     522.4 ps
core_clk skew, top registers        152.7 ps     123.0 ps     106.4 ps
cfg_clk insertion and skew          754.5, 122.4 561.2, 54.3  453.2, 46.0
tck insertion and skew              220.4, 44.1  165.6, 29.8  135.2, 21.9
=================================== ============ ============ ============

.. figure:: pictures/ir_signoff_top_vdd.png

   VDD drop of top-8 at virus power, from the sign-off run's voltage file (``--only power,ir``), drawn by ``scripts/ir_map.py`` from 0 (dark blue) to the top's 12.6 mV share (red), magenta over it.

.. figure:: pictures/ir_signoff_top_vss.png

   VSS drop on the same scale.
