# Quarry-MCE

Quarry-MCE is the memory-content capture engine of the emulator compute chip. It copies the modeled memories of the chip's eight emulation clusters into on-chip page buffers while the emulated design runs, recopies the pages that were written during the copy while the emulation clock is frozen, and streams every page to host DMA over one 256-bit drain. It is built in ASAP7 for 1.0 GHz at the slow corner as one capture-slice partition, `quarry_slice` (four 256x128 page banks and a 128x64 dirty map), placed eight times in the top level, `quarry_mce`, which adds the AXI4-Lite register block, an IEEE 1149.1 TAP, the freeze handshake and the eight-way drain merge.

![placed slice](runs/pictures/quarry_slice_placed.png)

## State

This checkout holds the trial netlist: specification, protocol models, RTL, testbench, constraints by mode and both levels placed. It is not signed off. Clock trees, routing, GDS, IR drop and the sign-off runs of every check come next.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice page time, 128-bit words, port free | at most 34 cycles | pending | |
| Drain page time, every slice busy | at most 16 cycles | pending | |
| Slice cells | 24,000 (estimate) | pending | |
| Top cells of its own | 15,000 (estimate) | pending | |
| Worst setup slack after placement, SS, slice | within 50 ps of zero | pending | |
| Worst setup slack after placement, SS, top | within 50 ps of zero | pending | |
| Static IR drop at virus power, slice / top | 0.4% / 2.0% of 0.63 V | not run | |
| SLVT share | at most 35% of cells | pending | |

Open items stand in `signoff/pending`, each with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros, written from their Liberty pins |
| `tb/` | self-checking testbench `quarry_mce_tb` and its reference model |
| `model/` | Murphi models of the dirty-tracking protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow's Tcl library and the per-block setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The required tools are `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS alone is sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs `rumur` from Debian's packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, slice flow through global placement, early sign-off of both levels, floorplan and scan target check |
| `make bench` | builds the testbench with Verilator and runs every bench run |
| `make model` | runs both Murphi models (outside CI) |
| `make place-slice`, `make place-top` | synthesis, floorplan and placement of each level |

`build/` is where every result goes. It may be a link to a cache folder, and everything in it is rebuilt from committed files.
