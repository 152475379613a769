Slice sizing
============

The descriptor table of ``quarry_slice`` is sized by ``DESCRIPTOR_ENTRIES`` (8 to 24). The value is chosen to bring the slice nearest its estimate of 24,000 cells, counted as the flow counts them, which is every mapped cell after synthesis.

Both ends of the useful range were synthesized from the same RTL with ``flow/synth/synth.tcl``, the value at 16 in a scratch build folder and the value at 24 in ``build/quarry_slice``. The page walker changed twice while this was measured, and both values were synthesized again each time.

=================== ============ ============ ============ ============
RTL                 Cells at 16  Cells at 24  Off by (16)  Off by (24)
=================== ============ ============ ============ ============
First landing       22,819       24,088       1,181        88
Walker, first fix   22,169       24,748       1,831        748
Walker, second fix  22,234       24,879       1,766        879
=================== ============ ============ ============ ============

Each entry adds 29 flops with their write and match logic, and the eight extra entries cost 1,270 to 2,650 cells, since ABC maps the rest of the slice a little differently each time. Twenty-four entries is the nearest value in every measurement, so ``rtl/quarry_slice.sv`` now sets ``DESCRIPTOR_ENTRIES`` to 24. The top instantiates the slice with no override.
