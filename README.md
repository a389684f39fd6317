# Limpopo-RTI

Limpopo-RTI is the ray-triangle intersection unit of the GPU's ray-tracing core. It tests a leaf of triangles against eight rays per cycle: eight copies of the tester tile `rti_tile` each hold one ray and test the triangle broadcast from an SRAM bank with short mantissas, and the top level `rti_top` repeats hits and ambiguous verdicts exactly, forms t and returns the closest hit of each ray. It is built in ASAP7 at 943 ps (SS, 0.63 V, 100 C).

<img src="runs/pictures/rti_top_routed.png" alt="routed top: eight tiles in two columns, the SRAM spine between them, the top's logic in the south" height="500">

The routed top after the ECO stage (commit cd18170, `runs/top_eco.rst`): the tiles in two columns of four, the two SRAM banks in the spine between them, and the top's own logic, most of its wiring, in the south region. The routed tile is pictured in `runs/pictures/rti_tile_routed.png` and the placed top in `runs/pictures/rti_top_placed.png`.

The specification is `doc/plan.rst` (arithmetic, pipeline, floorplan, clocking and the sizes from synthesis) with `doc/interface.rst` (ports, registers and the order of requests). The review findings and the runs that cover them are in `doc/design_review.rst`, and every run that decided something is recorded in `runs/`.

## Status

Not signed off. The tile passes a full sign-off run under the corrected limits (SIGNOFF PASS, commit 37fac3e, and again from an empty build folder at 6f3c6b3, `runs/tile_signoff.rst`). The top is built with the fill input stage, the designed clock structure (`runs/top_clock.rst`), its scan chains restitched within clock groups with their port buffers kept (57e091d), and, from commit cd18170, `scan_en` as a tree by position instead of the chain of 85 large buffers that gain buffering had made (`flow/scan_enable.tcl`). At cd18170 its detailed route ends clean in 47.5 minutes at twelve threads (peak 19.2 GB, `runs/top_route.rst`), and the ECO stage, now in the chain to the final database, repairs hold, setup and slew on the extracted route and routes the top again in full, clean in 54.5 minutes (`runs/top_eco.rst`). Sign-off's timing checks of the final layout after the ECO read setup -23.0 ps at SS on 13 endpoints (the exact unit's carry chain, whose launch and capture clocks on two clones of one gate arrive 62.8 ps apart), hold -2.4 ps at SS and -2.6 ps at FF on four endpoints each, and two pins over the slew limit by 1.1 ps (`runs/top_signoff.rst`). A full sign-off run of the route before the ECO (`runs/top_signoff.rst`) passes function, equivalence, placement, grid, crossings, lvs, parasitics, corners, sdc, constrained, exceptions, macros, clocks and power (the workload now passes on the final netlist; structure, clocks and power failed only on pending rows that had gone stale, since removed), and fails drc on two markers of an even-multiple width rule on M6 where the trunk's double-width rule runs; its slack and slew misses are those that the ECO then repairs. Every open item is listed in `signoff/pending`. Figures of the top rest on the SRAM's typical-only view derated by 10%, so every top figure that passes through an SRAM is an estimate.

RTL changes after the first full pass end at commit 9628f3f (the two-entry fill input stage, `rtl/stream/rti_fill_stage.sv`). The leaf-gap run stays a listed miss, since it needs an architecture change (design review S7).

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the figures of 37fac3e (`record` 15 of 15) | tile sign-off, 37fac3e; again from an empty build folder at 6f3c6b3 |
| sign-off, top | SIGNOFF PASS | not passed. Full run of the route before the ECO: drc fails on 2 markers of M6.W.3, slack and slew open, levels fails for want of a tile run in the outside checkout that it ran from, record fails on figures that moved from the first pass (power 82.8 mW), and every other check passes (apart from pending rows gone stale, since removed). Partial run of the layout after the ECO (structure, placement, parasitics, corners, slack, electrical): setup -23.0 ps on 13 endpoints, hold -2.6 ps on 4, 2 slew pins by 1.1 ps, open | top sign-off, cd18170 (`runs/top_signoff.rst`) |
| compute clock, tile | 943 ps at SS | setup slack +34.0 ps, hold +3.0 ps (FF), routed | tile sign-off, 37fac3e |
| compute clock, top | 943 ps at SS | after the ECO stage, sign-off's slack check: setup -23.0 ps at SS on 13 endpoints (the exact unit's carry chain), hold -2.4 ps at SS and -2.6 ps at FF on 4 endpoints each, none at TT; 2 pins over the slew limit by 1.1 ps; open (`runs/top_eco.rst`, `runs/top_signoff.rst`) | partial sign-off of the routed top after the ECO, cd18170 |
| insertion, `clk` pin to any flop, both levels | at most 595 ps (540 ps at placement) | 523.1 ps at SS flat over both levels on the routed top after the ECO (`make flat-timing`); 459.2 ps at SS after the tree with placement parasitics (placed top, 54f13e5) | routed top after the ECO, cd18170 |
| skew, both levels | at most 60 ps at placement | 48.0 ps at SS, 43.3 ps at FF, same measure (59.0 and 47.0 ps at 036d416), placed top, 54f13e5; routed after the ECO, flat over both levels: 99.9 ps at SS, 81.2 ps at TT, 71.4 ps at FF against the flat check's 100 ps (`make flat-timing`, cd18170) | placed top, 54f13e5; routed top, cd18170 |
| gated groups' means | within 30 ps | 36.6 ps at SS, open, and 29.0 ps at FF (46.0 and 33.5 ps at 036d416) | placed top, 54f13e5 |
| hold at FF before repair | about -20 ps | -104.7 ps worst on 2,047 endpoints (two corners loaded), open; the input port gates stand short of their lead (counting the lead from the mean made it worse, `runs/top_clock.rst`) | placed top, 54f13e5 |
| hold cells after the tree | fewer than about 2,000 | 1,618, with 151 more at global route (1,836 and 172 at 036d416) | placed top, 54f13e5 |
| latency, read address to queue | fixed, at most 13 cycles | 10 cycles on every verdict (`make latency`) | 9628f3f |
| leaf overhead (`bench_leaf_overhead_cycles`) | at most 13 cycles | 0 | tile sign-off, 37fac3e |
| leaf gap, leaves of 8 to 12 triangles | no gap | 22 of 38 late, up to 12 cycles (`make leaf-gap`), open | 9628f3f |
| die area, tile | at most 2,560 um2 | 2,519.3 um2 | tile sign-off, 37fac3e |
| die area, top | at most 89,000 um2 | 87,618 um2 (158.22 by 553.77 um) | top floorplan, 37fac3e |
| tile cells | at most 20,000 | 9,537 | tile sign-off, 37fac3e |
| top's own cells | at most 130,000 | 65,880 (sign-off count) | `signoff --only size`, 9628f3f |
| utilization, tile | 58% at the floorplan | 57.9% (routed 62.9%, reported only) | tile sign-off, 37fac3e |
| utilization, top | 52% at the floorplan | 52.04% (`make top-check`) | top floorplan, 37fac3e |
| static drop, tile | 1.0% | 0.16% | tile sign-off, 37fac3e |
| static drop, top, fed at bumps on a 50 um grid | 2.0% | 1.09% on VDD, 1.34% on VSS (9.40 mV at 0.70 V), sign-off's ir check, passed | full sign-off of the route before the ECO, cd18170 |
| stage balance, tile | within 236 ps | 696.4, 710.7 and 840.6 ps, largest difference 144.3 ps (`make stage-balance`) | routed tile, build of 6f3c6b3 |
| mutants caught, tile | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | tile sign-off, 37fac3e |
| mutants caught, top | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 (one more drawn mutant judged equivalent) | full sign-off of the route before the ECO, cd18170 |
| coverage, lines and branches | 90% each | 100% and 100% | tile sign-off, 37fac3e |
| flat timing in shift mode | every register clocked | 31,756 of 31,756 registers of the top flat over both levels, 28,972 of them behind 503 clock gates; shift hold -3.0 ps at SS, +79.3 ps across the tile boundary (`make flat-timing`) | routed top after the ECO, cd18170 |

## Open

- The exact unit's carry chain misses setup by 23.0 ps at SS after the ECO: its launch and capture registers hang on two clones of the exact unit's run gate (`u_run_gate.u_icg_clone4` and `_clone5`) on different area taps, and the balancing step put two delay buffers (47 ps) ahead of the launch clone only, so the two clocks arrive 62.8 ps apart. Balancing clones of one gate to one arrival is a change to the tree stage (`flow/clock_balance.tcl`) that has not been made.
- Hold after the ECO misses by 2.4 ps at SS and 2.6 ps at FF on four endpoints each in sign-off's slack check (-4.5 ps at SS in the flow's own extracted timing): the stage repairs on one route and then routes the top again in full, and the new wires move the figures that it repaired to.
- The layout after the ECO has been judged by sign-off's structure, placement, parasitics, corners, slack and electrical checks only; its drc, lvs, clocks, power and ir checks were run on the route before the ECO, which differs from it by the ECO's 1,842 new or resized cells and a full reroute. The flat skew over both levels reads 99.9 ps at SS against the flat check's 100 ps.
- Sign-off's drc check found two markers of the M6 even-multiple width rule (M6.W.3) in the route before the ECO, where by the flow's coordinates the south quarter tap `clk_south_01` stands; the trunk's rule gives M6 twice the minimum width. Read from coordinates only; the deck ran on 180 of 896 windows.
- The input port gates, meant to clock 25 ps ahead of the mean arrival, stood 4.4 ps (SS) and 13.9 ps (FF) short of that lead at commit 036d416, because balancing counts the lead from the latest group; at 391b3e7 every `fill_data` bit took a hold cell (480). Counting it from the mean of all registers (commit 1e981e8) raised every group instead and made hold worse (4,025 endpoints and 2,888 cells against 2,317 and 1,692), so it was taken back. At commit 54f13e5 they stand 10.3 ps (SS) and 18.2 ps (FF) short, the gated groups' means stand 36.6 ps apart at SS against 30 ps, and hold at FF before repair is -104.7 ps on 2,047 endpoints against about -20 ps.
- Leaves of 8 to 12 triangles do not follow each other without a gap: with two single-port banks only leaves of equal size can, and the refill guard frees an address about 10 cycles after its read (`make leaf-gap`, design review S7).
- The tile's input group is clocked one buffer level ahead of the mean to meet the inputs' hold, which raises the tile's own skew from 21.1 to 46.2 ps.
- Mutants that survive: in the tile, its input, stage-one and stage-two valid bits stuck at 1; at the top (run of cd18170), a counter carry term stuck at 0, a counter bit inverted (`u_counters.counter[0].high_up[14]`), an enable of the exact unit's correction gate stuck at 1, a tile's input valid held high under reset and the exact unit's idle flag under the inverted reset.
- The two reset synchronizer flops of the top (`u_reset_sync.stage1_reg`, `compute_rst_n_reg`) have an asynchronous reset and no scan twin, so they are on no chain.
- Two `make` commands run at once race on the content stamps (`build/stamps`); run one at a time.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the project's sign-off, configured in `signoff/`), Verilator 5, Icarus Verilog, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA (with its GUI, run offscreen, for the layout pictures), KLayout's Python module for the GDS (named by `PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (cells, their GDS, and the fakeram_256x128 views).

## Test

    make ci

runs what CI runs (`.ci/run` calls it under `make -j 4`, in 1,943 s on a clean clone of commit cd18170, beside the top's ECO stage and a sign-off run): the lock, design, bench, coverage and mutant checks of `signoff` at both levels, the tile, stream and control unit benches, the latency from read address to queue, the tile's flow through routing and its views, with the floorplan and scan check (and that check failing on a tile with a misplaced pin), the early constraint checks of the placed tile and the synthesized top, and the own checks of the routed tile (stage balance, scan shift, four-state reset) with each own check seen to fail on a bad input.

`make signoff` rebuilds both levels to GDS with their views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode in `build/views/LEVEL/`, each read back by the tool that takes it), runs `signoff` on the tile and then the top, and runs the own checks (`make own-checks`: floorplan and utilization, Vt mix, clone report, stage balance, scan shift, four-state reset, flat timing in both modes, latency, leaf gap, and the bad-input run of each). The static drop is judged by sign-off's ir check at each level. The top's detailed route takes about 48 minutes at twelve threads on this machine, and its ECO stage (repair, then the top routed again in full) about 77 minutes more (commit cd18170). `make unit-exact` runs the exact unit's bench at M = 3 and 6, which takes about ten minutes to compile at each M. Stages rebuild when the content of their sources changes; `build/` may be a link to a kept folder.
