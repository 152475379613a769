Scan shift and four-state reset simulations
===========================================

Both levels are checked in gate-level simulation with Icarus Verilog and the ASAP7 cell models of the kit, read in place, together with the behavioural models of the two SRAM macros. Cells of the L and SL flavours are mapped to the RVT models in a run-time copy of each netlist, because the kit ships models of one flavour only. Verilator 5.046 compiles the models but evaluates their sequential primitives without an edge: two ``SDFH`` flops in series took the same bit at one clock edge. Icarus is therefore used for both runs.

Scan shift
----------

``make scan-sim`` copies each level's ``04_place.odb`` into ``build/dft/`` and writes its netlist from the copy without the physical-only cells (``scripts/write_netlist.tcl``). In the same session every chain is traced backwards from its ``scan_out`` port to its ``scan_in`` port. The trace gives the flops of the chain in order, the polarity at ``scan_out`` (each ``SDFH`` stage inverts, as does any inverter on the path) and the clock ports of its flops. A chain is undetermined if anything other than a buffer, an inverter, a scan flop or a ``DLL`` lock-up latch lies on the path. A change of clock between neighbours must pass a lock-up latch clocked like the earlier flop, and every ``SDFH`` must lie on exactly one chain.

The testbench holds ``scan_en`` and ``test_mode`` at 1 and all other inputs inactive. It clocks every port that feeds a chain in phase at 10 ns and drives a pseudo-random bit into each chain every cycle for the longest chain length plus 256 cycles. Each ``scan_out`` is compared from the cycle at which the first bit arrives, with the polarity from the trace. A mismatch, an unknown value, an undetermined chain, a missing file or a compile error fails the run. The slices are empty modules in the top netlist, so the top simulates chains 32 to 39, and the slice's chains 0 to 3 are checked in the slice netlist. At the top, the trace also checks that chain *k* of slice *s* (instance ``u_slice``\ *s*) is reached from ``scan_in[4s+k]`` and reaches ``scan_out[4s+k]`` through buffers only, which held for all 32 of them.

============ ===== ===== =============== ================= ======
Level        Chain Flops Polarity at out Clocks            Result
============ ===== ===== =============== ================= ======
quarry_slice 0     1,279 inverted        core_clk          PASS
quarry_slice 1     1,280 not inverted    core_clk          PASS
quarry_slice 2     1,279 inverted        core_clk          PASS
quarry_slice 3     1,280 not inverted    core_clk          PASS
quarry_mce   32    763   inverted        cfg_clk, core_clk PASS
quarry_mce   33    764   not inverted    core_clk          PASS
quarry_mce   34    763   inverted        core_clk          PASS
quarry_mce   35    764   not inverted    core_clk          PASS
quarry_mce   36    764   not inverted    core_clk          PASS
quarry_mce   37    763   inverted        core_clk          PASS
quarry_mce   38    764   not inverted    core_clk          PASS
quarry_mce   39    764   not inverted    core_clk          PASS
============ ===== ===== =============== ================= ======

The slice has 5,118 scan flops and the top 6,109. No chain has an inverter on its path, so each polarity follows the parity of its length. Chain 32 passes from ``cfg_clk`` to ``core_clk`` through the top's only lock-up latch (``scan_lockup_0``, resized to ``DLLx3`` by placement). Both levels together take under three minutes.

``make scan-sim-bad`` swaps the ``SI`` connections of the first flops of slice chains 0 and 1 in a copy of the netlist, by ``sed``, and simulates the copy against the chains traced in the database. Both chains then failed with 125 mismatches in 257 compared bits, and the target reports the rejection as expected.

Four-state reset
----------------

``make four-state`` simulates ``quarry_mce`` from the synthesized netlists, with the slice's netlist linked in for all eight slices, so that the pessimism of unknown values in gates is seen. The netlists are copied into ``build/dft/four_state/`` first. The testbench runs ``core_clk`` at 1 ns and ``cfg_clk`` at 2 ns, and ``tck`` at 10 ns while it runs, which a zero-delay netlist does not distinguish from 50 ns. All data inputs are held at known inactive values, ``drain_ready`` and every ``request_ready`` are high.

============================ =====================================================================================
Phase                        Stimulus
============================ =====================================================================================
Power-on, ``tck`` stopped    core and configuration resets low from time zero, a ``trst_n`` pulse with ``tms`` high
After power-on               both resets released, 200 core cycles, AXI read of ``IDENTITY``
Core reset                   ``core_rst_n`` low for 8 cycles, 160 cycles after release, read of ``IDENTITY``
Configuration reset          ``cfg_rst_n`` low for 8 ``cfg_clk`` cycles, 16 more after release, read of ``IDENTITY``
TAP after power-on           Shift-DR from Test-Logic-Reset must give ``IDCODE``, then the IR is loaded with ``BYPASS``
TAP reset, ``tck`` stopped   ``trst_n`` pulse with ``tck`` held low in Run-Test/Idle
TAP after its reset          Shift-DR from Test-Logic-Reset must give ``IDCODE`` again
============================ =====================================================================================

The core outputs (``drain_valid``, ``drain_first``, ``drain_last``, ``cluster0_request_valid`` to ``cluster7_request_valid``, ``freeze_request``) are checked at every falling edge of ``core_clk`` from the sixth rising edge of the first core reset onwards. The AXI outputs (``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``) are checked from the sixth ``cfg_clk`` edge of the first configuration reset, and ``tdo`` from the first ``trst_n`` pulse, including every bit shifted out. The TAP's request to the core domain (net ``tap_request``) must be 0 from that pulse on. The second ``IDCODE`` read shows that the pulse alone, with ``tck`` stopped, put the TAP into Test-Logic-Reset, because the IR held ``BYPASS`` before it.

The run fails. Every control output is known after every reset except ``drain_first`` and ``drain_last``, which stay unknown from power-on to the end of the run because no packet is drained. They are bits of ``main_beat`` in the last merge node (``u_drain_node6``, ``quarry_drain_merge``), a register on a gated clock without a reset, loaded only with a beat. The ``tdo`` checks, both ``IDCODE`` reads, the ``IDENTITY`` reads and the ``tap_request`` check passed. The run takes about 80 s.

``make four-state-bad`` replaces the ``D`` input of ``drain_valid_reg`` in a copy of the top netlist by ``drain_valid`` itself, so that the register only keeps its value. The run then reported ``drain_valid unknown`` in every phase, and the target reports the rejection as expected.

Open items
----------

* ``drain_first`` and ``drain_last`` need a reset. The simplest fix is to hold the two bits in their own flops on ``core_clk``, cleared by ``core_reset`` and loaded with ``main_load``, as ``output_valid`` is.
* The scan port buffers that the flow adds after global placement share their names with their output nets (``scan_in_buffer_0`` and so on). Verilog does not allow this, so every netlist written from the database fails to compile until the instances or the nets are renamed. The scan simulation renames the instances in its run-time copy.
