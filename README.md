# Limpopo-RTI

Limpopo-RTI is the ray-triangle intersection unit of the GPU's ray-tracing core. It tests a leaf of triangles against eight rays per cycle: eight copies of the tester tile `rti_tile` each hold one ray and test the triangle broadcast from an SRAM bank with short mantissas, and the top level `rti_top` repeats hits and ambiguous verdicts exactly, forms t and returns the closest hit of each ray. It is built in ASAP7 at 943 ps (SS, 0.63 V, 100 C).

<img src="runs/pictures/rti_top_placed.png" alt="placed top: eight tiles in two columns, eight SRAMs in the spine, placement density" height="400">

The placed top (run top4): tiles in two columns of four, the two SRAM banks in the spine between them, and the density of the standard cells in the channels and the south region.

The specification is `doc/plan.rst` (arithmetic, pipeline, floorplan, clocking and the sizes from synthesis) with `doc/interface.rst` (ports, registers and the order of requests). The review findings and the runs that cover them are in `doc/design_review.rst`, and every run that decided something is recorded in `runs/`.

## Status

Not signed off. Both levels are placed at 943 ps. Clock trees, hold repair, routing, GDS and the full sign-off runs are not done yet, so no `signoff run` without `--only` or `--early` has been made. Timing figures below use placement parasitics and ideal clocks, and those of the top rest on the SRAM's typical-only view derated by 10%, so they are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, tile | 943 ps at SS | worst slack +54.5 ps, placed | tile placement, f7e537b |
| compute clock, top | 943 ps at SS | worst slack -41.5 ps, placed (5 endpoints, all from `fill_valid`) | top4, f7e537b |
| leaf overhead (`bench_leaf_overhead_cycles`) | at most 13 cycles | 0 | signoff bench, f7e537b |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | signoff mutants, f7e537b |
| mutants caught, tile | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | signoff mutants, f7e537b |
| latency, read address to queue | at most 13 cycles | 10 by construction, no script measures it yet | |
| tile cells | at most 75,000 (1.5 x 50,000) | 9,537 | `make tile-synth`, f7e537b |
| top's own cells | at most 60,000 (1.5 x 40,000) | 64,504 (sign-off count), open | `signoff --only size`, f7e537b |
| cells, whole design | about 220,000 | 141,244 | `make top-synth`, f7e537b |
| SRAM pin access | every SRAM pin routed | 1,714 SRAM nets routed alone, no overflow, 0 violations | sram_access, f7e537b |

## Open

- The top's own logic is 64,504 cells against the bar of 60,000 (`signoff/pending`, `runs/top_size.rst`). `EXACT_MULTIPLIERS` stays at 6, the value nearest the specification's 220,000 cells, since 3 would halve the exact unit's rate.
- Five fill-port endpoints of the top miss by up to 41.5 ps at placement (`runs/top_placed.rst`).
- Not done: scan shift simulation, the four-state simulation, flat timing, clock trees, routing, GDS, the own scripts for latency, stage balance, clone fanout, Vt mix and IR drop, coverage in CI, and RTL freeze.
- Mutants that survive: the test counter's upper half (needs over 500,000 tests), a clock gate of the exact unit opened more often (no effect at the ports was found, none proved), and three tile valid bits that only change verdicts the top ignores (a bench of the tile alone would reach them).
- The interface states that leaves of at least 8 triangles follow each other without a gap; a previous bench measurement found gaps below 12 triangles, which has not been measured again.
- The bench leaves TEST_COUNT out of its `random` run, whose model still counts void rays; the interface now states that they are not counted.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the project's sign-off, configured in `signoff/`), Verilator 5, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA (with its GUI, run offscreen, for the layout pictures), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (cells, the fakeram_256x128 views and its simulation model).

## Test

    make ci

runs what CI runs (`.ci/run` calls it under `make -j 4`): the lock, design, bench and mutant checks of `signoff` at both levels, the tile, stream and control unit benches, the tile's flow through stitched placement with the floorplan and scan check (and that check failing on a tile with a misplaced pin), and the early constraint checks of the placed tile and the synthesized top. `make unit-exact` runs the exact unit's bench at M = 3 and 6, which takes about ten minutes to compile at each M. `make top-timing` places the top and reports its timing, and `make top-sram-access` routes the SRAM nets of the placed top alone.
