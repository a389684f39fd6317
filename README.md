# Limpopo-RTI

Limpopo-RTI is the ray-triangle intersection unit of the GPU's ray-tracing core. It tests a leaf of triangles against eight rays per cycle: eight copies of the tester tile `rti_tile` each hold one ray and test the triangle broadcast from an SRAM bank with short mantissas, and the top level `rti_top` repeats hits and ambiguous verdicts exactly, forms t and returns the closest hit of each ray. It is built in ASAP7 at 943 ps (SS, 0.63 V, 100 C).

The specification is `doc/plan.rst` (arithmetic, pipeline, floorplan and clocking) with `doc/interface.rst` (ports, registers and the order of requests). The review findings and the runs that cover them are in `doc/design_review.rst`, and every run that decided something is recorded in `runs/`.

## Status

Not signed off. The RTL, the reference model and the testbench are in place, and all twelve bench runs pass (leaf overhead 0 cycles). The tile places at +60 ps worst slack at SS. The top reached placement only on an earlier RTL, at -2.2 ns, with the exact unit as the cause; its timing repair is open.

| target | limit | measured | run |
|---|---|---|---|
| compute clock | 943 ps at SS | open | |
| leaf overhead (`bench_leaf_overhead_cycles`) | at most 13 cycles | open | |
| latency, read address to queue | at most 13 cycles | 10 by construction | |
| cells, whole design | about 220,000 | open | |

## Tools

The project needs these installed tools, used where they lie: `signoff` (the project's sign-off, configured in `signoff/`), Verilator 5, Icarus Verilog 13, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test

    make ci

runs what CI runs: the lock, design and bench checks of `signoff` at both levels, the unit benches, the tile's flow through global placement with its own checks, and the early constraint checks of both levels.
