Top clock balance against the slice's mean latency (top-10 trials)
==================================================================

The changes recorded as open in ``runs/top_balance_diagnosis.rst`` went into the flow at commit 0606012: the views stage writes the slice's mean register latency for each corner, the tree script and the routed balance place the slice pins against it, the routed balance takes delay back from late leaves and branches as well as adding it to early ones, and the SDC is read again after the balance. Commit 59b46ec holds each column's new reset register in the spine at its column.

The trials below ran the top's stage scripts in a build outside the repository, on the RTL before the per-column reset and on slice views written from the global route stage of the slice with placement estimates (slice latency 288.4 ps at SS). They judge the flow's mechanics, not the top's figures of record.

Trials
------

==== =========================================================== =================== =================== ============ ============
Run  Global route stage                                          Setup SS (ps)       Hold SS / FF (ps)   Skew SS (ps) Mean SS (ps)
==== =========================================================== =================== =================== ============ ============
1    full route each pass, SDC read again                        stopped on EST-0104
2    as 1, parasitics estimated again after the SDC               -42.2               6.1 / -4.6          62.4         728.2
3    incremental route of the changed nets each pass             -42.7               -22.5 / -50.6       83.8         745.8
==== =========================================================== =================== =================== ============ ============

Run 1 stopped in ``repair_design`` on ``EST-0104`` after the SDC had been read with global-route parasitics. Run 2 estimated them again after reading it and finished. Its worst paths are ``drain_ready`` into ``drain_data[64]_reg`` (-42.2 ps), through a hold buffer of 109 ps that the tree stage had put on the ``drain_ready`` fan-out, and ``scan_in[2]`` into ``u_slice0/scan_in[2]`` (-15.0 ps), 600 um from the port. The paths from ``core_reset_reg`` into the slices passed in both runs, since the slice pins now sit at the top's mean less the slice latency.

Each full route of the passes moved the slice pins by up to 40 ps and the mean by 11 to 30 ps against the 1 to 3 ps that the edits should make. Run 3 routed only the nets that a pass had changed, so the passes converged (the second and third read the same slice pins, and the mean moved by 0.4 ps), but the repairs' last incremental route left core_clk's skew at 83.8 ps and hold at FF at -50.6 ps among the drain stage registers, where hold repair had closed to -4.5 ps within its margin before that route. That change was not committed.

The slice pins' step was set to 70 ps, what one BUFx12 ahead of a column's two slices added in run 1 (the first setting, 40 ps, made the pins swing about their goal from pass to pass).

Trial on slice-11's views
-------------------------

A fourth trial ran the top's stages to global routing from commit 69ca4cd, with the per-column reset registers, in a build outside the repository on views written from slice-11's routed database before its ECO (slice latency 274.1 ps at SS, 209.4 at TT, 172.0 at FF):

.. code-block:: text

   stage 04_place: worst setup slack -90.6 ps, tns -3361.2 ps, utilization 0.094, 37665 cells, 1.7% SLVT
   stage 05_cts: SS setup -60.5 hold 11.4 ps, FF setup 159.9 hold 5.2 ps, core_clk ss latency 684.8 skew 48.4 ps
   stage 06_groute: SS setup -74.5 hold -4.7 ps, FF setup 135.7 hold -19.3 ps, core_clk ss latency 759.6 skew 48.6 ps

No path from a reset register is among the forty worst at SS, where top-9's ``core_reset_reg`` to the west slices had missed by 134.9 ps. The misses are now the scan inputs of the west slices and ``drain_ready``:

.. code-block:: text

   scan_in[2] (input)     u_slice0/scan_in[2] (quarry_slice)            -74.47
   drain_ready (input)    drain_data[253]_reg/D (SDFHx1_ASAP7_75t_L)    -50.56
   scan_in[4] (input)     u_slice1/scan_in[0] (quarry_slice)            -44.35

The flow's constraints give a scan input 300 ps from the port to the slice pin, which a wire of about 600 um to ``u_slice0`` does not meet with repeaters. Hold at FF misses by 19.3 ps on a scan path between the drain stage and node registers and by 17.5 ps at the slices' ``cluster_request_ready`` pins.

Open
----

- The variation of the clock arrivals between global routes of the same placement was not explained. The clock nets are not held to their layers by the global router, which would account for it, but that was not checked.
- Every trial misses the entry limit of detailed routing (-20 ps) on setup, so the top stays in ``ROUTE_PAST_ENTRY``.
- The scan inputs of the west slices need either a larger share of the cycle in the flow's constraints, derived again in the plan, or a pipeline stage, which would change the scan chains.
- No trial was routed in detail, and none ran the ECO, so the handling of ``GRT-0703`` in the top's ECO is untried.

Trials on slice-11's views with the scan and drain changes
----------------------------------------------------------

Two more trials ran the top's stages from the floorplan to global routing in a build outside the repository, on views written from slice-11's routed database (274.1 ps at SS), six threads.

Trial 5 (commit 96ce423) gave the scan inputs the 10 ns scan cycle in the flow's constraints. ``scan_in`` left the worst list, and the tree stage read SS setup -1.1 ps. Global routing then read:

.. code-block:: text

   stage 06_groute: SS setup -35.8 hold -11.0 ps, FF setup 123.4 hold -20.2 ps, core_clk ss latency 762.2 skew 58.0 ps
   u_slice0/scan_out[0] (quarry_mce)    scan_out[0] (output)                  -35.84
   drain_ready (input)                  drain_data[230]_reg/D (SDFHx1_ASAP7_75t_L)  -15.78
   cluster5_request_ready (input)       u_slice5/cluster_request_ready (quarry_slice)  -20.17   (hold, FF)
   u_drain_stage2.output_first_reg/QN   node_data[504]_reg/SI                  -19.46   (hold, FF)

Hold repair reported 842 endpoints and ended with ``RSZ-0064`` at -20.4 ps. The endpoints it left had over 700 ps of setup slack (scan paths between the drain stages, which a later gated branch captures) or over 100 ps (the slices' ``cluster_request_ready``, where the slice's view asks 126.5 ps of hold at FF). A small buffer ahead of each such pin, placed by script, took FF hold from -19.5 to -1.7 ps on that database; hold cells added over 150 ps at SS and broke setup at the slice pins. ``drain_ready`` missed because the budget counts from the reference register's late clock (825 ps at SS with the 5% derate) while the drain output registers capture on their early clock (707 ps), with no common path credited, so the 290-register fan-out has about 300 ps.

Trial 6 (commit fa1cf4c) added the buffer ahead of each hold endpoint that repair leaves, timed ``scan_out`` like ``scan_in``, and aimed the drain output registers' clock leaves 30 ps after the mean:

.. code-block:: text

   stage 05_cts: SS setup 8.8 hold 7.5 ps, FF setup 155.8 hold -19.3 ps, core_clk ss latency 684.6 skew 45.5 ps
   stage: hold: 31 delay cells ahead of endpoints that repair left
   stage 06_groute: SS setup -36.3 hold 12.5 ps, FF setup 128.8 hold -15.4 ps, core_clk ss latency 778.8 skew 87.1 ps
   u_drain_node4.grant_reg/QN           node_data[1103]_reg/D                  -36.31
   drain_ready (input)                  drain_data[255]_reg/D                  -6.82
   access_write_reg/QN                  config_write[3]_reg/D                  -15.41   (hold, FF)

``drain_ready`` rose from -15.8 to -6.8 ps. The worst paths are now inside the tree (node 4's grant into its 290 output registers) and hold between configuration registers, after the last full global route of the stage raised the skew from 45.5 to 87.1 ps. The trial's detailed route was stopped after its first pass to free the cores for the run of record.
