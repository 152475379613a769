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

Open
----

- The variation of the clock arrivals between global routes of the same placement was not explained. The clock nets are not held to their layers by the global router, which would account for it, but that was not checked.
- Both runs miss the entry limit of detailed routing (-20 ps) on setup, so the top stays in ``ROUTE_PAST_ENTRY``.
