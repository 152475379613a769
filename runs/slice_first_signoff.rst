Slice ECO and first sign-off run
================================

Run slice-6 rebuilt ``quarry_slice`` from its RTL with ``make final-slice`` at commit 6f193bf (eight threads), through the new ECO stage, and then ran ``signoff run signoff/quarry_slice.toml --record`` on the result. It is the first sign-off run of a routed slice in every mode.

Changes against slice-5
-----------------------

Two changes went into the clock tree. Leaf clusters are held to 20 um (``-sink_clustering_max_diameter 20``), and each memory clock pin hangs on a ``BUFx4`` placed beside its leaf buffer, so that the 40 um wire to bank 0 or bank 1 no longer loads the leaf's own registers. After the tree the skew at SS was 54 ps (65 ps in slice-5).

The new ECO stage (``06_eco``, ``flow/lib/run_eco.tcl`` with ``flow/quarry_slice/eco.tcl``) works on the routed database. It extracts the wires in a session of its own, mends every net over the slew limit (a stronger driver, or local groups of loads behind ``BUFx4f`` buffers), repairs setup with a 10 ps margin and hold with the delay cells, legalizes only the new and resized cells, and reroutes only the nets whose pins changed. The final stage reads its database.

The first ECO run stopped in detailed routing with a segmentation fault after 1.1 million violations in the first iteration:

.. code-block:: text

   Error2: bp.y() >= ep.y()( 42597 1197 ) ( 42597 1197 )
   Error: checkConnectivity break, net drain_header[4]
   Segmentation fault

The ECO had extracted the routed database in the same session, and extraction drops the router's patches from the wires in memory, so every patched net was broken when the router read it back. Extraction now runs in a session of its own (``flow/lib/run_extract.tcl``), the ECO session reads its SPEF, and the ECO database is saved ahead of its own closing extraction. The rerun routed the 113 changed nets clean in 15 minutes.

Stage figures
-------------

=================== ============= ============ ============ ============ ==========
Stage               SS setup (ps) SS hold (ps) FF hold (ps) Skew SS (ps) Cells
=================== ============= ============ ============ ============ ==========
Placement           +75.2                                                26,283
Clock tree          +25.0         15.7         8.6          54.4         30,429
Global route        -7.0          19.8         2.5          126.3        30,771
Detailed route      -72.0         19.4         -4.1                      30,771
ECO                 +20.2         21.8         5.6          130.1        30,819
=================== ============= ============ ============ ============ ==========

The detailed-route figures are those read by the ECO on the extracted wires. The setup miss was the ``core_reset`` fan-out into the descriptor table, which the ECO split into 17 local groups. Setup repair then needed 3 buffers and hold repair 3 delay cells.

Sign-off
--------

``SIGNOFF FAIL quarry_slice``: 24 checks passed, among them slack in every mode (+20.0 ps setup, +5.6 ps hold), equivalence, crossings, gate-level simulation of the synthesized and final netlists, mutants, DRC and LVS. Four failed:

.. code-block:: text

   fail constant_output: 39 constant outputs not listed under [[allow]] ...
   fail unread_input: 6 unread inputs not listed under [[allow]] ...
   fail slew/func/SS: 4 pins over; worst _28313_/A2 0.3235 ns (at most 0.32)
   fail drop/VDD: 0.9481 % (at most 0.4), 5.97 mV at wire7517 (83.268, 108.27)
   fail drop/VSS: 1.2187 % (at most 0.4), 7.68 mV at delaybuf_7_core_clk (67.5, 22.14)
   fail port_skew/func/SS/core_clk: 0.0859 ns (at most 0.05), cluster_request_address[3]_reg/CLK at 0.3997, mean 0.3138; 22 of 1455 port registers over
   fail slew/func/TT: 113.21 ps (at most 60), u_bank_buffer.hold_b_data[83]_reg/CLK; 63 of 5118 pins over

Structure. The constant outputs are the two low bits of the request address, the header's slice number and upper word, and the two top bits of the status read data. The unread inputs are the two low bits of the register offset, three descriptor write-data bits that no field uses, and ``test_mode``, for which the slice has no synchronizer to bypass. Each follows from a format in the interface specification, and they are now listed under ``[[allow]]`` with their reasons. ``signoff run --only structure`` then passes.

Electrical. The ECO mended the slew misses that its own extraction saw, and four pins came out 3.5 ps over the limit after rerouting. The ECO now mends every net over 290 ps, 10% under the limit.

IR drop. The slice used 45.2 mW in the virus window. The average drop is 0.33 mV, but 195 points on VDD and 404 on VSS lie over the slice's share of 2.52 mV (0.4%). They sit in the rows along column B's west edge beside bank 2, the row just south of banks 1 and 2, and north of column A, all next to the macro halos, where the 0.018 um M1 and M2 rails carry current far to the nearest strap.

Clocks. Two kinds of clock net cross between the columns over the banks, which the tree builder does not see. ``clkbuf_4_8__f_core_clk_regs`` stands in column B at (83.3, 72.0) and drives four leaf buffers in column A at x 22 to 38, which puts 134 ps between it and the output of ``clkbuf_leaf_5_core_clk_regs`` and makes the 22 cluster request address registers on that leaf 86 ps late. The ``hold_b`` clock gate stands in column A, while 63 of its 128 registers are in column B, so its level-4 buffers at x 43 drive registers at x 84 to 86 (113 ps of slew at TT). The placement puts half of ``hold_b_data`` in column A because it loads the same ``half_data`` bus as ``hold_a_data``.

Not yet done: the grid change for the IR hot spots, and a clock tree that keeps each column's nets on its own side of the banks.

.. figure:: pictures/ir_signoff_slice_vdd.png

   VDD drop of slice-6 at virus power, from the sign-off run's voltage file, drawn by ``scripts/ir_map.py``. Colour runs from 0 (dark blue) to the slice's 2.52 mV share (red), magenta is over it, and the strip at the bottom is the scale.

.. figure:: pictures/ir_signoff_slice_vss.png

   VSS drop on the same scale. The magenta row lies just south of banks 1 and 2.
