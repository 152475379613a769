Integration notes
=================

``quarry_mce`` is delivered as a hardened block for the chip's top level. This document states what the chip integrator must provide around it and what the hand-off views contain. Ports, registers and protocols are in the interface specification.

Hand-off views
--------------

``make`` builds every view from a clean checkout. All views are written from the final routed database of each level.

============ ==================================================== ==================================================
View         Files                                                Notes
============ ==================================================== ==================================================
GDS          ``build/quarry_mce/quarry_mce.gds``                  slices merged, fill included
LEF          ``build/quarry_mce/quarry_mce.lef``                  abstract, supply pins on M9
Liberty      ``build/quarry_mce/quarry_mce_{SS,TT,FF}.lib``       one corner per file, each written in its own session
Netlist      ``build/quarry_mce/quarry_mce.v``                    the slices as instances of ``quarry_slice``
SPEF         ``build/quarry_mce/quarry_mce_{SS,FF}.spef``         per corner
SDC          ``constraints/quarry_mce.{func,shift,mbist}.sdc``    by mode
============ ==================================================== ==================================================

The same set exists for ``quarry_slice`` under ``build/quarry_slice/``. The slice views are needed only to rebuild or re-time the top. The slice's set is built by ``make final-slice``. The top's set comes from ``make final-top``, which has not yet completed, so its views are not yet available.

Clocks
------

``core_clk`` and ``cfg_clk`` must come from one clock controller. ``cfg_clk`` must rise on every second rising edge of ``core_clk``, because the bridge between the two domains has no synchronizers and its paths are timed against that phase. ``tck`` is independent.

Each clock pin is on the east edge. The top's own tree clocks each slice early by the slice's insertion delay, so the port budgets of ``quarry_mce`` count from the mean clock arrival at all its registers, slices included.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` can be asserted at any time. Each must stay low for at least four cycles of its own clock, and the clock must run during the reset, because both edges are synchronized. The core reset reaches every register three ``core_clk`` cycles after it is sampled. ``trst_n`` resets the TAP asynchronously. ``tms`` must be high while ``trst_n`` rises.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` at 0.63 V at the slow corner. They are brought in on M9 from bumps of 16 um on a 50 um grid, with ``VDD`` and ``VSS`` alternating by row and a ``VDD`` row on the centre line of the spine. The chip's bump array must have that pattern over the block. The block's own share of the static IR-drop budget is 2.0% of the supply at virus power (2.5% at 1.25 times), and each slice's share 0.4%. The chip's grid above the bumps and the package take the rest of the chip's budget.

Test
----

``scan_en`` and ``test_mode`` must be held low in function. Scan has 40 chains: chains 4 *s* to 4 *s* + 3 belong to slice *s* and chains 32 to 39 to the top. Each chain inverts at every scan flop, because ASAP7's scan flop has only an inverting output. The TAP is not in a chain, and is tested through its own port.

The 40 SRAM macros are each tested by their own slice's BIST controller, which the TAP and AXI4-Lite start and read. A BIST run destroys the contents of the banks and the dirty map.
