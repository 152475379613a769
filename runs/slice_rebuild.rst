Slice rebuilt on a new machine (slice-13)
=========================================

The build folder of slice-12 was lost with its machine, so ``quarry_slice`` was built again from the committed files: ``make route-slice THREADS=8`` and then ``make final-slice THREADS=10`` at commit dff7054 (the slice's inputs are those of slice-12's commits 8e4c6cb, 4d56bca and 4273e4e). Each stage gave the figures of slice-11 and slice-12 line for line, so slice-13 is slice-12 built again:

.. code-block:: text

   stage 04_place: worst setup slack -24.2 ps, tns -554.5 ps, utilization 0.486, 26301 cells, 10.2% SLVT
   stage 06_groute: SS setup 5.9 hold 24.0 ps, FF setup 178.5 hold 9.8 ps, utilization 0.555, 30553 cells
   stage: detailed route violations 0                                    (70 min, eight threads)
   stage: routed: SS setup 21.9 hold 13.6 ps, FF hold 1.4 ps
   stage: 84 nets over the slew limit: 48 drivers resized, 96 buffers added
   stage 06_eco: SS setup 21.5 hold 15.1 ps, FF setup 184.7 hold 7.6 ps, utilization 0.558, 30703 cells
   stage: eco: 150 cells added, 439 nets rerouted, 60.0 min                (ten threads)
   stage: quarry_slice.lib written, core_clk latency 277.7 ps at SS
   stage: quarry_slice_tt.lib written, core_clk latency 212.6 ps at TT
   stage: quarry_slice_ff.lib written, core_clk latency 174.9 ps at FF

The changed nets alone, once more
---------------------------------

The ECO routes every signal net again because routing only the changed nets stopped on DRT-1231 in slice-8, slice-11 and slice-12. A variant on branch ``eco`` (commit cf510f5, not merged) routed the changed nets alone and, on a stop, would have released the nets that the router named and routed again in a new session. It ran on a copy of slice-13's routed database at three threads, beside the real ECO:

.. code-block:: text

   stage: eco: 150 cells added, 439 nets changed, 1.9 min of edits
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 1200 violations.        elapsed time = 00:07:22
   [ERROR DRT-1231] Pin u_requester.response_data_q\[51\]_reg/SE does not have access point
       Completing 60% with 2228 violations.        elapsed time = 00:17:14

The router's first pass still worked through the whole block, at the pace of a full route, and the named pin is on ``scan_en``, a net of every scan flop, which the edits had not touched. A route of the changed nets alone therefore saves no time here, and the variant was stopped and dropped.

Sign-off
--------

``signoff run signoff/quarry_slice.toml -j 4 --record`` on slice-13, with the bench of commit 3e065cb (the drain port's two-entry buffer and the bench's added drain rules), gave SIGNOFF PASS with slice-12's figures:

.. code-block:: text

   slack setup/func/SS 0.012593 ns (at least 0), drain_ready to drain_data[58]_reg/D
   slack hold/func/SS 0.015098 ns (at least 0), drain_header[3]_reg/QN to u_bank_buffer.skid_data0[17]_reg/SI
   clocks port_skew/func/SS/core_clk 0.013072 ns (at most 0.05); 0 of 1454 port registers over
   electrical slew/func/SS 0 pins over; worst eco_slew_buffer7237/A 0.3164 ns (at most 0.32)
   ir drop/VDD 0.27127 % (at most 0.4), 1.71 mV at u_bank2.u_macro (72.191, 51.504)
   ir drop/VSS 0.27032 % (at most 0.4), 1.7 mV at u_bank2.u_macro (72.191, 51.504)
   power total 45.58 mW on the run test=virus, mode func, corner SS
   mutants all 96.667 % (at least 85), 29 of 30 caught; control 100 %, 20 of 20 caught
   SIGNOFF PASS quarry_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` did not change, since every recorded figure equals slice-12's. The IR and power figures rest on the SRAMs' abstract models and are estimates. ``make scan-sim`` passed on slice-13 and top-12's placement (4 slice chains and 8 top chains).

With nothing pending at the slice, ``signoff run signoff/quarry_slice.toml -j 4 --release`` was run on the same build with the bench of commit 1823473 (working tree, not a clean checkout):

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS quarry_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
