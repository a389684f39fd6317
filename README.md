# Limpopo-RTI

Limpopo-RTI is the ray-triangle intersection unit of the GPU's ray-tracing core. It tests a leaf of triangles against eight rays per cycle: eight copies of the tester tile `rti_tile` each hold one ray and test the triangle broadcast from an SRAM bank with short mantissas, and the top level `rti_top` repeats hits and ambiguous verdicts exactly, forms t and returns the closest hit of each ray. It is built in ASAP7 at 943 ps (SS, 0.63 V, 100 C).

<img src="runs/pictures/rti_top_routed.png" alt="routed top: eight tiles in two columns, the SRAM spine between them, the top's logic in the south" height="500">

The routed top after the ECO stage (commit f02ceb2, `runs/top_port_paths.rst`): the tiles in two columns of four, the two SRAM banks in the spine between them, and the top's own logic, most of its wiring, in the south region. The routed tile is pictured in `runs/pictures/rti_tile_routed.png` and the placed top in `runs/pictures/rti_top_placed.png`.

The specification is `doc/plan.rst` (arithmetic, pipeline, floorplan, clocking and the sizes from synthesis) with `doc/interface.rst` (ports, registers and the order of requests). The review findings and the runs that cover them are in `doc/design_review.rst`, and every run that decided something is recorded in `runs/`.

## Status

Not signed off. The RTL and the top's constraints were corrected after the layout described below (`runs/rtl_corrections.rst`, design review D1 to D5): the read issue stops at the mark of a waiting ray by itself, a zero numerator gives a hit with t = +0, tracking has an output queue of eight leaves so that leaf ends bunched behind a burst of candidates no longer stall the exact unit, the settings source takes the reset values on the edge at which a fabric reset drops the copy request, and `hresetn` is timed against the `hclk` pin. The tile is unchanged and passes its sign-off again from an empty build folder on the corrected tree.

The corrected top was laid out twice. The first layout (commit 4181921, `runs/top_corrected.rst`) missed setup at SS by up to 25.1 ps on the `res_ready` and `fill_valid` port paths, and sign-off's rtl check failed on register pairing. Commit f02ceb2 forms every use of those two ports for both of their values and picks by the port last, gives the read issue's start count no repeated register and the sequencer plain mark registers, and puts the top's M8 and M9 straps a pair every 5.4 um; its layout (`runs/top_port_paths.rst`, 88,714 um2 at 52.05%, routed and ECO-routed clean) passes hold at every corner in the flow's extracted timing (+2.2 ps at SS, +17.0 ps at TT, +6.8 ps at FF on `clk`; `hresetn` from the `hclk` pin +39.0 and +15.2 ps at SS and FF) and misses setup at SS by up to 29.4 ps (TNS -85.1 ps) on five endpoints inside the top, none of them a port path: the closest-hit comparison into `u_track/win_reg`, and the exact unit's adder into `first_value[30..32]` (which ABC had mapped as a ripple of majority cells) and `edge_shift_early[1]`; two scan links of the broadcast unit read up to 358.7 ps against the 320 ps slew limit at SS. On its detailed route before the ECO stage, sign-off's ir check reads 1.00% on VDD and 1.26% on VSS against the top's 2.0% share (1.54% and 2.30% on the final layout of f00ba1e), and its rtl check passes; each was run alone on a copy of the configuration that points at that database. On the final layout, size (68,817 cells), structure, equiv, rtl, crossings and placement pass; the rest of sign-off has not been run on it. Since commit 6bd013d the top's synthesis maps the exact unit's adders as written (`flow/synth_top.tcl`, 843.0 to 383.1 ps into `first_value[32]` on the synthesized netlist), with the tile's synthesis unchanged; that layout reads -10.1 ps of setup at global route (-73.8 ps at the same stage of f02ceb2) and has not gone further yet. The figures of the top below that name f00ba1e, 54f13e5 or earlier are of the layout of the RTL before the corrections.

The tile passes a full sign-off run under the corrected limits (SIGNOFF PASS, commit 37fac3e, again from an empty build folder at 6f3c6b3, and again at commit 2e6d2c5 on the kept build, `runs/tile_signoff.rst`). The top is built with the fill input stage, the designed clock structure (`runs/top_clock.rst`), its scan chains restitched within clock groups (57e091d), `scan_en` as a tree by position (cd18170) and, from commit b768dc3, the clock trunk at the minimum width with double spacing, since the kit's rules forbid twice the width on M6 and M7. Its final layout is the ECO stage of commit f00ba1e on the clean route of b768dc3 (`runs/top_eco.rst`): useful skew for the registers under 5 ps of setup, repeaters at most 120 um apart ahead of hold repair, hold repaired last to 20 ps and then to 10 ps, and the top routed again in full, clean in 50.3 minutes at twelve threads. On that layout the flow's extracted timing and `make flat-timing` pass hold at every corner (+11.5 ps at SS, +11.7 ps at TT, +2.9 ps at FF flat over both levels in the functional mode, and as much or more in the shift mode) and read setup -12.6 ps at SS on 8 endpoints of the exact unit; 4 scan links in the broadcast unit exceed the slew limit at SS by up to 19.4 ps. A full sign-off run of this layout (`signoff run signoff/rti_top.toml -j 12 --record`, `runs/top_signoff.rst`) passes lock, size, design, structure, bench, equiv, coverage, placement, gatesim, mutants, rtl, crossings, lvs, power, drc (180 of 896 windows drawn), parasitics, corners and grid, and holds slack (setup -12.6 ps at SS on 8 endpoints) and electrical (8 pins of those 4 links at SS) open under their pending rows; hold passes at every corner. Its other checks had not ended when the run was stopped after 7,565 s to land within the session; they were run on the same layout afterwards (`--only`, 9,359 s): exceptions, constrained, clocks (16 of 16), sdc, macros, routing and levels pass, and ir fails on VSS, 2.30% (16.1 mV) at the north-west corner of `u_tile0` against the top's share of 2.0%, with VDD at 1.54%. A second ECO stage (`make top-eco-fix`, `runs/top_eco.rst`) repairs setup and the four links on the extracted wires of that route (setup +5.4 ps on placement estimates of the 143 changed nets) and routes only the changed nets around the others' wires, fixed through a DEF; its route ended with one short between a new net and a fixed one, and the database read from the DEF was not fully annotated by its own SPEF, so the final layout is still the ECO of f00ba1e. `make views` writes the hand-off views of both levels from these layouts and reads each back with the tool that takes it; every view of both levels is read, and every driver with a load is annotated by the SPEF of each corner. Every open item is listed in `signoff/pending`. Figures of the top rest on the SRAM's typical-only view derated by 10%, so every top figure that passes through an SRAM is an estimate.

RTL changes after the first full pass end at commit 9628f3f (the two-entry fill input stage, `rtl/stream/rti_fill_stage.sv`). The leaf-gap run stays a listed miss, since it needs an architecture change (design review S7).

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the figures of 37fac3e (`record` 15 of 15) | tile sign-off, 37fac3e; again from an empty build folder at 6f3c6b3, and on this machine with the tile's inputs as at 4181921 |
| sign-off, top | SIGNOFF PASS | not passed. Layout of f02ceb2: lock, design, bench (16 of 16), coverage and mutants pass on its RTL; size, structure, equiv, rtl, crossings and placement pass on its final layout; ir passes on its detailed route before the ECO stage (run alone on a copy of the configuration that names that database); the rest not run (`runs/top_port_paths.rst`). Layout of 4181921: lock, design, size, structure, equiv, crossings, placement and grid pass, rtl fails on register pairing (`runs/top_corrected.rst`). Final layout of f00ba1e, a full run stopped to land and a run of the checks that it left: 25 checks pass (lock, size, design, structure, bench, equiv, coverage, placement, gatesim, mutants, rtl, crossings, lvs, power, drc on 180 of 896 windows, parasitics, corners, grid, exceptions, constrained, clocks, sdc, macros, routing, levels); slack open on setup -12.6 ps at SS (8 endpoints; every hold item passes), electrical open on 8 slew pins at SS, ir fails on VSS (2.30%); goals and record not judged in one run (`runs/top_signoff.rst`) | part of a top sign-off run, 4181921; top sign-off, f00ba1e; left checks from a checkout of 30a9903 |
| compute clock, tile | 943 ps at SS | setup slack +34.0 ps, hold +3.0 ps (FF), routed | tile sign-off, 37fac3e |
| compute clock, top | 943 ps at SS | after the ECO stage, extracted in the flow (`flow/finish.tcl`): setup -29.4 ps at SS (TNS -85.1 ps) on five endpoints, the closest-hit comparison into `u_track/win_reg` and the exact unit's adder into `first_value[30..32]`, open; hold +2.2 ps at SS, +17.0 ps at TT, +6.8 ps at FF (routed top after the ECO, f02ceb2, `runs/top_port_paths.rst`). At 4181921: setup -25.1 ps at SS on the `res_ready` and `fill_valid` port paths, one scan link at 341.1 ps against the 320 ps slew limit (`runs/top_corrected.rst`). Before the corrections, after the ECO stage of f00ba1e, extracted in the flow and flat over both levels: setup -12.6 ps at SS on 8 endpoints of the exact unit (TNS -36.8 ps), open; hold +11.5 ps at SS, +11.7 ps at TT and +2.9 ps at FF; 4 scan links over the slew limit at SS (worst 339.4 ps), open (`runs/top_eco.rst`) | routed top after the ECO, f02ceb2; the same of 4181921 and of f00ba1e |
| insertion, `clk` pin to any flop, both levels | at most 595 ps (540 ps at placement) | 466.7 ps at SS after the tree with placement parasitics (placed top, f02ceb2; 466.4 ps at 4181921). Before the corrections: 513.9 ps at SS flat over both levels on the routed top after the ECO, mean 468.9 ps (`make flat-timing`); 459.2 ps at SS after the tree with placement parasitics (placed top, 54f13e5, and the same at b768dc3) | routed top after the ECO, f00ba1e |
| skew, both levels | at most 60 ps at placement | 50.4 ps at SS, 47.8 ps at FF (placed top, f02ceb2); 48.4 and 44.6 ps at 4181921. Before the corrections: 48.0 ps at SS, 43.3 ps at FF, same measure (59.0 and 47.0 ps at 036d416), placed top, 54f13e5; routed after the ECO, flat over both levels: 93.4 ps at SS, 75.7 ps at TT, 66.0 ps at FF against the flat check's 100 ps (`make flat-timing`, f00ba1e) | placed top, f02ceb2; placed top, 54f13e5; routed top, f00ba1e |
| gated groups' means | within 30 ps | 31.6 ps at SS and 30.3 ps at FF, open (34.0 and 29.2 ps at 4181921, 36.6 and 29.0 ps at 54f13e5) | placed top, f02ceb2 |
| hold at FF before repair | about -20 ps | -94.8 ps worst on 2,017 endpoints, open (-85.0 ps on 2,157 at 4181921, -104.7 ps on 2,047 at 54f13e5); the input port gates stand short of their lead (counting the lead from the mean made it worse, `runs/top_clock.rst`) | placed top, f02ceb2 |
| hold cells after the tree | fewer than about 2,000 | 435 (511 at 4181921, 1,618 at 54f13e5) | placed top, f02ceb2 |
| latency, read address to queue | fixed, at most 13 cycles | 10 cycles on every verdict (`make latency`) | CI on a clean clone of 4181921 |
| leaf overhead (`bench_leaf_overhead_cycles`) | at most 13 cycles | 0 | tile sign-off, 37fac3e |
| leaf gap, leaves of 8 to 12 triangles | no gap | 22 of 38 late, up to 12 cycles (`make leaf-gap`), open | 9628f3f |
| die area, tile | at most 2,560 um2 | 2,519.3 um2 | tile sign-off, 37fac3e |
| die area, top | at most 89,000 um2 | 88,714 um2 (159.192 by 557.280 um, the top's LEF); 88,745 um2 at 4181921, 87,618 um2 before the output queue; the floorplan with the adders of 6bd013d gives 88,921 um2 (159.408 by 557.820 um) | routed top, f02ceb2; top floorplan of 6bd013d |
| tile cells | at most 20,000 | 9,537 | tile sign-off, 37fac3e |
| top's own cells | at most 130,000 | 68,817 (sign-off count; 68,952 at 4181921) | `signoff --only size,structure,equiv` on the final layout, f02ceb2 |
| utilization, tile | 58% at the floorplan | 57.9% (routed 62.9%, reported only) | tile sign-off, 37fac3e |
| utilization, top | 52% at the floorplan | 52.05% (`scripts/check_floorplan.tcl`, the script of `make top-check`, run directly) | top floorplan, f02ceb2 |
| static drop, tile | 1.0% | 0.16% | tile sign-off, 37fac3e |
| static drop, top, fed at bumps on a 50 um grid | 2.0% | 1.00% on VDD, 1.26% on VSS (8.82 mV at 0.70 V) with the M8 and M9 straps a pair every 5.4 um, on the detailed route before the ECO stage; the final layout not yet judged. Before: 1.54% and 2.30% on the final layout of f00ba1e | sign-off's ir check alone on the detailed route of f02ceb2 (a copy of the configuration naming that database); final layout of f00ba1e |
| stage balance, tile | within 236 ps | 696.4, 710.7 and 840.6 ps, largest difference 144.3 ps (`make stage-balance`) | routed tile, build of 6f3c6b3 |
| mutants caught, tile | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | tile sign-off, 37fac3e |
| mutants caught, top | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `signoff --only lock,design,bench,coverage,mutants`, f02ceb2 |
| coverage, lines and branches | 90% each | 100% and 100% | tile sign-off, 37fac3e |
| row clones of the broadcast | each reaches at most 2 tiles | 916 clones in 4 rows, each reaching the 2 tiles of its row, fanout up to 3, farthest tile pin 132.0 um (row 0); all 1,832 tile `tri_in` and `tri_valid` pins reached (`scripts/clone_report.tcl`, the script of `make clone-report`, run directly on the final database) | routed top after the ECO, f00ba1e |
| scan shift and reset, top | every chain shifts; outputs known after reset | 96 chains shift through both levels, longest 409 flops, in 665 cycles; `ray_ready`, `fill_ready`, `res_valid`, `ahb_hreadyout` and `ahb_hresp` known after reset (`scripts/scan_shift.py` and `scripts/reset_xcheck.py`, the scripts of `make scan-shift` and `make reset-xcheck`, run directly on the final database) | routed top after the ECO, f00ba1e |
| flat timing in shift mode | every register clocked | 31,756 of 31,756 registers of the top flat over both levels, 28,972 of them behind 503 clock gates; shift hold +13.8 ps at SS and +2.9 ps at FF, +25.5 ps across the tile boundary at FF (`make flat-timing`) | routed top after the ECO, f00ba1e |

## Open

- On the layout of f02ceb2, setup at SS misses by up to 29.4 ps (TNS -85.1 ps) on five endpoints: `u_exact/track_slot[2]` into `u_track/win_reg` (the closest-hit comparison: an eight-way choice of a slot's kept t and ID by `track_slot`, whose select net after the ECO reroute is one BUFx8 driving 69 pins with 97 ps of slew, then the 32-bit comparison) and the exact unit's adder into `first_value[30..32]` and `edge_shift_early[1]` (-5.2 ps). ABC had mapped the RTL's prefix adder as a ripple of majority cells; the top's synthesis maps it as written since 6bd013d, which has not been through a layout yet, and the closest-hit path is not changed by it. On this layout sign-off's size, structure, equiv, rtl, crossings and placement checks pass on the final database and its ir check on the detailed route; its other checks, `make flat-timing` and the other own checks of the routed top have not been run on it (`runs/top_port_paths.rst`). On the layout of 4181921, setup had missed by 25.1 ps on the `res_ready` and `fill_valid` port paths and one scan link of the broadcast unit was 21.1 ps over the slew limit (`runs/top_corrected.rst`).
- On the layout of f00ba1e (RTL before the corrections), setup at SS missed by 12.6 ps on 8 endpoints of the exact unit (paths from the multipliers' registers into `sum_b`, `carry_b`, `carry_a` and `sum_a`) on the final layout of f00ba1e. Their launch and capture clocks part at the south H-tree's first branch, and the 5% derates on the two paths below it cost about 30 ps; the ECO stage's useful skew and setup repair had them at +2.0 ps on placement estimates, and its full reroute moved them by 14.6 ps (`runs/top_eco.rst`). The same paths moved by 11.8 ps in the reroute of b768dc3. The second ECO stage repairs them on the extracted route with useful skew (+5.4 ps on placement estimates of the changed nets) and keeps every other wire; its route has not ended (see below).
- On the layout of f00ba1e, the scan links from `u_broadcast/g_row[0].clone_triangle[97]_reg/QN`, `g_row[2].clone_triangle[172]_reg/QN`, `g_row[1].clone_triangle[136]_reg/QN` and `g_row[2].row_ray_in_q[17]_reg/QN` exceed the 320 ps slew limit at SS by up to 19.4 ps on the final layout of f00ba1e. The ECO did not change these nets: on the route before it they read 203.8 to 214.0 ps, under its repair's 224 ps target, and its full reroute added 115 to 136 ps (`runs/top_eco.rst`). The second ECO stage puts repeaters on them (43 buffers in 32 nets with a 20% margin on the extracted wires).
- The ECO stage routes the top again in full, the clock nets included, and that moved hold on unrepaired links by up to 20.3 ps at b768dc3 (one leaf stage grew from 28.8 to 49.4 ps). Keeping the clock nets' wires failed in the detailed router (483,982 violations after its first pass), so the stage covers the move with its hold margins of 20 and 10 ps, at the cost of 14,733 delay cells.
- The second ECO stage (`flow/eco_fix*.tcl`, `make top-eco-fix`) was written for the layout of f00ba1e, runs as at commit 5aae383, and is not in the chain of the final database. On that layout its repair ends as intended (77 new or resized cells, 143 nets); its route around the fixed wires stopped twice with DRT-1231 on pins of kept nets (`u_exact/divide_divisor[66]_reg/SE`, `u_tri_buffer/g_bank[0].g_part[0].u_sram.write_data[55]_reg/SI`, then `u_cand_queue/entry_word[7199]_reg/D`), whose nets it now routes again in up to four tries. With those three nets routed again it ended after 64 passes with one short on M2 between a net of its useful skew and a kept net, and OpenSTA did not find over a thousand pins and nets of the SPEF that the DEF-read database gave, so its timing was not read (`runs/top_eco.rst`). Next: route again the kept nets that the router's report names, and set the kept nets' wiring type inside the database rather than through a DEF.
- The top's static drop on VSS was 2.30% at the north-west corner of `u_tile0` on the final layout of f00ba1e, against the top's share of 2.0% (design review C4). With the M8 and M9 straps a pair every 5.4 um it reads 1.26% (VDD 1.00%) on the detailed route of f02ceb2 before its ECO stage; no final layout with that grid has been judged yet.
- No single sign-off run of the top has ended: the full run of the final layout of f00ba1e was stopped to land, and the checks that it left were run on their own, so goals and record were not judged on that layout (`runs/top_signoff.rst`); the layouts of the corrected RTL have been judged only in parts.
- The input port gates, meant to clock 25 ps ahead of the mean arrival, stood 4.4 ps (SS) and 13.9 ps (FF) short of that lead at commit 036d416, because balancing counts the lead from the latest group; at 391b3e7 every `fill_data` bit took a hold cell (480). Counting it from the mean of all registers (commit 1e981e8) raised every group instead and made hold worse (4,025 endpoints and 2,888 cells against 2,317 and 1,692), so it was taken back. At commit 54f13e5 they stand 10.3 ps (SS) and 18.2 ps (FF) short, the gated groups' means stand 36.6 ps apart at SS against 30 ps, and hold at FF before repair is -104.7 ps on 2,047 endpoints against about -20 ps.
- Leaves of 8 to 12 triangles do not follow each other without a gap (`make leaf-gap`, design review S7).
- After a reset of `hclk` alone that came during a counter read, the slave can end counter reads on the acknowledge of the handshake that the reset cut, so that one read then waits for the `clk` side to catch up (interface "Counters" bounds it). In a scratch simulation of `rti_ahb` and `rti_settings_cdc` (not in the tree) with `hclk` at 2.5 ns, that read was as late as the twelfth after the reset with `clk` at 6.2 ns, and no read returned a count older than the count at its own address phase; no check in the tree covers this.
- The tile's input group is clocked one buffer level ahead of the mean to meet the inputs' hold, which raises the tile's own skew from 21.1 to 46.2 ps.
- Mutants that survive: in the tile's own run on this machine (tile inputs as at 4181921), a carry-propagate term of an edge adder stuck at 1 (`rtl/tile/rti_tile_adder.sv`, `edge_test[2].u_edge.u_upper`); at the top (RTL of f02ceb2), a counter carry term stuck at 0 (`rtl/control/rti_ray_setup_adder.sv`), a counter bit inverted (`u_counters.counter[0].high_up[14]`), an enable of the exact unit's correction gate stuck at 1 and a tile's input valid held high under reset. No better test has been written for them yet.
- The two reset synchronizer flops of the top (`u_reset_sync.stage1_reg`, `compute_rst_n_reg`) have an asynchronous reset and no scan twin, so they are on no chain.
- Two `make` commands run at once race on the content stamps (`build/stamps`); run one at a time.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the project's sign-off, configured in `signoff/`), Verilator 5, Icarus Verilog, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA (with its GUI, run offscreen, for the layout pictures), KLayout's Python module for the GDS (named by `PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (cells, their GDS, and the fakeram_256x128 views).

## Test

    make ci

runs what CI runs (`.ci/run` calls it under `make -j 4`, in 1,888 s on a clean clone of a commit with the tree of dcd0cc5, beside the top's tree and global-route stages): the lock, design, bench, coverage and mutant checks of `signoff` at both levels, the tile, stream and control unit benches, the latency from read address to queue, the tile's flow through routing and its views, with the floorplan and scan check (and that check failing on a tile with a misplaced pin), the early constraint checks of the placed tile and the synthesized top, and the own checks of the routed tile (stage balance, scan shift, four-state reset) with each own check seen to fail on a bad input, and each reader of the tile's hand-off views seen to fail on a bad view (`make views-bad`).

`make signoff` rebuilds both levels to GDS with their views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode in `build/views/LEVEL/`, each read back by the tool that takes it), runs `signoff` on the tile and then the top, and runs the own checks (`make own-checks`: floorplan and utilization, Vt mix, clone report, stage balance, scan shift, four-state reset, flat timing in both modes, latency, leaf gap, and the bad-input run of each). The static drop is judged by sign-off's ir check at each level. From an empty build folder the top takes about four hours from synthesis to its views on this machine, after the tile's 24 minutes (commit 4181921): its detailed-route stage 3,286 s at twelve threads, and its ECO stage (repair, then the top routed again in full) 1,447 and 3,463 s more; at f02ceb2, with other runs beside it, those stages took 4,799, 1,570 and 4,964 s. The top's synthesis is `flow/synth_top.tcl`, which runs `flow/synth.tcl` with the exact unit's adders mapped as written. `make unit-exact` runs the exact unit's bench at M = 3 and 6, which takes about ten minutes to compile at each M, and `make bench-exact3` runs the top-level bench's burst test (`leaf_ends_after_burst`) on a copy of the top with three multipliers. `scripts/queue_depth.py` is the cycle model that sized the output queue (plan, section "Throttle and replay"). The second ECO stage (`make top-eco-fix`, `flow/eco_fix*.tcl`) was written for the layout of f00ba1e at commit 5aae383 and is not in the chain of the final database. Stages rebuild when the content of their sources changes; `build/` may be a link to a kept folder.
