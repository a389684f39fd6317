# Limpopo-RTI

Limpopo-RTI is the ray-triangle intersection unit of the GPU's ray-tracing core. It tests a leaf of triangles against eight rays per cycle: eight copies of the tester tile `rti_tile` each hold one ray and test the triangle broadcast from an SRAM bank with short mantissas, and the top level `rti_top` repeats hits and ambiguous verdicts exactly, forms t and returns the closest hit of each ray. It is built in ASAP7 at 943 ps (SS, 0.63 V, 100 C).

<img src="runs/pictures/rti_top_routed.png" alt="routed top: eight tiles in two columns, the SRAM spine between them, the top's logic in the south" height="500">

The routed top after the ECO stages, its last finished layout (commit d82f6a8, `runs/top_skew_eco.rst`): the tiles in two columns of four, the two SRAM banks in the spine between them, and the top's own logic, most of its wiring, in the south region. The routed tile is pictured in `runs/pictures/rti_tile_routed.png` and the placed top in `runs/pictures/rti_top_placed.png`.

The specification is `doc/plan.rst` (arithmetic, pipeline, floorplan, clocking and the sizes from synthesis) with `doc/interface.rst` (ports, registers and the order of requests). The review findings and the runs that cover them are in `doc/design_review.rst`, and every run that decided something is recorded in `runs/`.

## Status

The RTL at the head differs from the top's last finished layout, d82f6a8, in the settings crossing alone (b7cbf46, 8cbc6c7 and 5753d1c): after a reset of `clk` alone the first leaf uses settings copied from the AHB registers after the release, and STATUS bit 0 stays set until that copy is applied. A layout of the top with these mends was run from an empty build folder at 02a74d1 (`runs/top_settings_mend.rst`) and has not finished: its detailed route ended clean, its full reroute ended clean with setup +4.4 ps and hold +8.0 ps on the flow's extraction (slow and fast corners), the slew ECO buffered three nets and routed clean, and the run was stopped in its skew ECO stage. No sign-off run and no own check has run on it, and d82f6a8 stays the last finished layout. Nothing with these mends is signed off. The netlist and GDS of d82f6a8 still let the first leaf after a reset of `clk` alone start with settings older than a completed write, and read STATUS bit 0 clear for a cycle before that copy is applied.

The design is not signed off in the specification's terms: one of the project's own checks fails, the leaf-gap run (`make leaf-gap`), a listed miss that needs an architecture change (design review S7). The rest passes on the last finished layout, commit d82f6a8 (`runs/top_skew_eco.rst`): the tile's sign-off and the top's full sign-off run each give SIGNOFF PASS, and every other own check passes, flat timing over both levels among them (clock skew 92.0 ps at SS against the specification's 100 ps). Rebuilt from an empty build folder on a new machine at commit 6baff50, the flow repeated every figure of that layout, both levels again gave SIGNOFF PASS, and `make signoff` ended `NOT SIGNED OFF` on the leaf-gap check alone (`runs/make_signoff.rst`).

The top's last finished layout is the one of 9289ef2 (`runs/top_margins.rst`) with two ECO stages on its route, each routing only the nets that it changes: the slew ECO (`make top-eco-slew`, 9c43169, `runs/top_slew_eco.rst`) buffers four nets that the full reroute had taken over or near the slew limit, and the skew ECO (`make top-eco-skew`, d82f6a8) puts one clock buffer behind the clock gate of 57 input registers of the ray setup, which the tree reached up to 8.3 ps ahead of every other group and 100.4 ps ahead of the latest flop. The top's full sign-off run on it gave SIGNOFF PASS with 29 checks: setup +6.9 ps at SS, hold +11.0 ps at SS, +16.8 ps at TT and +2.9 ps at FF (paths through the SRAMs, and the power and drop, are estimates on the SRAM's typical-only view), slew at most 283.1 ps at SS against 320 ps, the port skew of `clk` 36.0 ps at SS against 47.15 ps, and ir 0.99% on VDD and 1.41% on VSS.

The RTL and the top's constraints were corrected after the first full layouts (`runs/rtl_corrections.rst`, design review D1 to D5): the read issue stops at the mark of a waiting ray by itself, a zero numerator gives a hit with t = +0, tracking has an output queue of eight leaves so that leaf ends bunched behind a burst of candidates no longer stall the exact unit, the settings source takes the reset values on the edge at which a fabric reset drops the copy request, and `hresetn` is timed against the `hclk` pin. After a reset of `clk` alone the `clk` side drops every settings copy started before its request synchronizer has refilled, so that the first leaf uses a copy of the AHB registers taken after the release (b7cbf46), and STATUS bit 0 stays set from the reset until that copy is applied (8cbc6c7 and 5753d1c, `runs/settings_reset_copy.rst`). The corrected top has been laid out four times, each time routed clean and ECO-routed clean, and the last layout took two smaller ECO stages:

- 4181921 (`runs/top_corrected.rst`): setup -25.1 ps at SS on the `res_ready` and `fill_valid` port paths; sign-off's rtl check failed on register pairing.
- f02ceb2 (`runs/top_port_paths.rst`): both ports' uses formed for both values and picked by the port last, the M8 and M9 straps a pair every 5.4 um. Hold met at every corner; setup -29.4 ps at SS on the closest-hit comparison and on the exact unit's adder, which ABC had mapped as a ripple of majority cells.
- 6bd013d (`runs/top_adders.rst`): the top's synthesis maps the exact unit's adders as written (`flow/synth_top.tcl`, 843.0 to 383.1 ps into `first_value[32]` on the synthesized netlist); the tile's synthesis is unchanged. Outline 159.408 by 557.820 um (88,921 um2). In the flow's extracted timing of the final layout hold passes at every corner (`clk` +6.4 ps at SS, +9.9 ps at TT, +1.7 ps at FF; `hresetn` from the `hclk` pin +47.2 and +18.7 ps at SS and FF), the adder and closest-hit paths meet, and setup misses at SS by up to 15.4 ps (TNS -39.4 ps) on four address pins of the SRAM `u_tri_buffer/g_bank[0].g_part[3]`, which were above the ECO repair's 5 ps margin before its full reroute. One scan link of the broadcast unit reads 344.3 ps against the 320 ps slew limit at SS. Its full sign-off run was ended by a stop of the machine after 18 checks.
- 9289ef2 (`runs/top_margins.rst`), on a new machine from an empty build folder: the ECO stage repairs setup to 25 ps and slew with a 40% margin before its full reroute (`flow/eco_repair.tcl`, 5 ps and 30% before); the stages before it repeat those of 6bd013d figure for figure. The reroute took 12.0 ps of the repair's +18.9 ps. A full sign-off run (`signoff run signoff/rti_top.toml -j 10 --record`, 6,183 s) passed 27 checks, among them every slack item (setup +6.9 ps at SS on `u_exact/track_slot[0]_reg` to `u_track/win_reg`; hold +11.0 ps at SS, +16.0 ps at TT, +2.9 ps at FF), clocks, ir, power (118.9 mW), drc (180 of 896 windows), lvs and routing. Slack failed only on the pending row of the setup miss of 6bd013d, which this layout no longer has; with the row removed, `signoff --only slack,electrical` on the same layout passes slack (42 of 42) and leaves electrical open on four slew pins at SS, up to 325.5 ps on two scan links of the row stage whose nets also feed the ray inputs of two tiles.
- 9c43169 (`runs/top_slew_eco.rst`), on the kept build of 9289ef2: a slew ECO stage after the timing ECO (`make top-eco-slew`) puts a buffer beside the driver of each net with a pin over 288 ps at SS on the extracted route (four nets) and routes only those nets, every other net keeping its wires; the detailed router needs the kept nets' guides removed and the nets of the pins where it stops with DRT-1231 routed with the changed ones (`flow/route_tries.sh`), and ended clean in its fourth try. The flow's extracted timing equals that of 9289ef2 in every group at every corner. Its full sign-off run (`signoff run signoff/rti_top.toml -j 10 --record`, 7,539 s) gave SIGNOFF PASS: 29 checks, among them slack 42 of 42 (setup +6.9 ps at SS on `u_exact/track_slot[0]_reg` to `u_track/win_reg`; hold +11.0 ps at SS, +16.5 ps at TT, +2.9 ps at FF), electrical 13 of 13 (worst slew 283.1 ps at SS), clocks, ir, power (118.9 mW), drc (180 of 896 windows), lvs and routing. Timed flat over both levels (`make flat-timing`), its clock skew was 100.4 ps at SS, from `u_ray_setup/tmax_q[20]_reg` at 418.4 ps to `u_cand_queue/entry_word[6805]_reg` at 518.8 ps, so the own checks failed there.
- d82f6a8 (`runs/top_skew_eco.rst`), the last finished layout, on the kept build of 9c43169: a skew ECO stage after the slew ECO (`make top-eco-skew`) times the top's flops at SS on the extracted route and puts a BUFx4 behind each clock gate with a flop more than 95 ps ahead of the latest (one gate, `u_ray_setup/u_input_gate.u_icg_clone3`), and routes only its two nets, clean in one try. Timed flat over both levels, skew is 64.2 ps at TT and 54.6 ps at FF besides the 92.0 ps at SS, and setup +6.4 ps at SS. Its full sign-off run (`signoff run signoff/rti_top.toml -j 10 --record`, 6,262 s) gave the figures in "Status"; against 9c43169 only hold at TT (+16.5 to +16.8 ps) and the port skew of `clk` at SS (42.9 to 36.0 ps, now at `u_ray_setup/dir_q[44]_reg`) moved. Its figures are in `runs/signoff.csv`.

The tile passes a full sign-off run under the corrected limits (SIGNOFF PASS, commit 37fac3e, again from an empty build folder at 6f3c6b3, again at commit 2e6d2c5 on the kept build, and again from empty build folders on new machines at b4bdcd6, 9289ef2 and 5753d1c, `runs/tile_signoff.rst`). At 5753d1c its power figure moved to 4.2782 mW with the bench's reset changes, and the run with `--record` renewed it.

Earlier, before the RTL corrections, the final layout of f00ba1e (`runs/top_eco.rst`, `runs/top_signoff.rst`) passed 25 sign-off checks in a stopped full run and a run of the checks it left, with setup -12.6 ps at SS, 4 scan links over the slew limit and ir failing on VSS (2.30%) with the straps a pair every 10.8 um. The second ECO stage written for it (`make top-eco-fix`, `flow/eco_fix*.tcl`, runs as at commit 5aae383) is not in the chain of any final database.

`make views` writes the hand-off views of both levels and reads each back with the tool that takes it. Every open item is listed in `signoff/pending`. Figures of the top rest on the SRAM's typical-only view derated by 10%, so every top figure that passes through an SRAM is an estimate.

RTL changes after the first full pass end at commit 9628f3f (the two-entry fill input stage, `rtl/stream/rti_fill_stage.sv`) and the corrections above.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks, the layout figures of 37fac3e (setup +34.0 ps, hold +3.0 ps), power 4.2782 mW on the bench's present workload, written to `runs/signoff.csv` by `--record` (`runs/tile_signoff.rst`); at b4bdcd6, on another machine, setup +40.8 ps and hold +1.8 ps | tile sign-off from an empty build folder at 5753d1c; before, 37fac3e, again from empty build folders at 6f3c6b3, b4bdcd6, 9289ef2 and 6baff50, and at 2e6d2c5 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock, size, design, structure, bench, equiv, coverage, gatesim, rtl, mutants, lvs, drc on 180 of 896 windows, parasitics, electrical, corners, slack, crossings, exceptions, constrained, clocks, sdc, power, placement, grid, macros, ir, routing, levels, goals) (`runs/top_skew_eco.rst`) | full top sign-off run, layout of d82f6a8; again from an empty build folder at 6baff50 (8,026 s) |
| compute clock, top | 943 ps at SS | setup +6.9 ps at SS; hold +11.0 ps at SS, +16.8 ps at TT, +2.9 ps at FF, in both modes (sign-off's slack check; paths through the SRAMs are estimates) | layout of d82f6a8, sign-off run |
| compute clock, tile | 943 ps at SS | setup slack +34.0 ps, hold +3.0 ps (FF), routed | tile sign-off, 37fac3e and 9289ef2 |
| insertion, `clk` pin to any flop, both levels | at most 595 ps (540 ps at placement) | 518.8 ps at SS flat over both levels, mean 467.8 ps (`make flat-timing`); 460.4 ps at SS after the tree with placement parasitics | layout of d82f6a8, and placed top of 9289ef2 |
| skew, both levels | at most 100 ps; at most 60 ps at placement | 47.6 ps at SS, 43.2 ps at FF (placed top); routed, flat over both levels: 92.0 ps at SS, 64.2 ps at TT, 54.6 ps at FF (`make flat-timing`; 100.4 ps at SS before the skew ECO); sign-off's port skew 36.0 ps at SS against 47.15 ps | placed top of 9289ef2, layout of d82f6a8 |
| gated groups' means | within 30 ps | 38.2 ps at SS (415.9 to 454.1 ps) and 29.6 ps at FF, open (31.6 and 30.3 ps at f02ceb2) | placed top, 6bd013d and 9289ef2 (the same tree) |
| hold at FF before repair | about -20 ps | -117.5 ps worst on 2,140 endpoints (`settings[37]_reg`, an `hclk` register behind `hresetn` timed from the pin), open; the input port gates stand short of their lead (`runs/top_clock.rst`) | placed top, 6bd013d and 9289ef2 |
| hold cells after the tree | fewer than about 2,000 | 137 | placed top, 6bd013d and 9289ef2 |
| latency, read address to queue | fixed, at most 13 cycles | 10 cycles on every verdict (`make latency`) | CI on a clean clone of 4181921 |
| leaf overhead (`bench_leaf_overhead_cycles`) | at most 13 cycles | 0 | tile sign-off, 37fac3e |
| leaf gap, leaves of 8 to 12 triangles | no gap | 22 of 38 late, up to 12 cycles (`make leaf-gap`), open | 9628f3f |
| die area, tile | at most 2,560 um2 | 2,519.3 um2 | tile sign-off, 37fac3e |
| die area, top | at most 89,000 um2 | 88,921 um2 (159.408 by 557.820 um, the top's LEF; sign-off's goals check) | layout of d82f6a8 |
| tile cells | at most 20,000 | 9,537 | tile sign-off, 37fac3e |
| top's own cells | at most 130,000 | 69,363, buffers and ties aside (sign-off's size check) | sign-off run, d82f6a8 |
| utilization, tile | 58% at the floorplan | 57.9% (routed 62.9%, reported only) | tile sign-off, 37fac3e |
| utilization, top | 52% at the floorplan | 52.05% (routed 56.65%; `scripts/check_floorplan.tcl`, the script of `make top-check`) | top floorplan of 9289ef2, layout of 9c43169 |
| static drop, tile | 1.0% | 0.16% | tile sign-off, 37fac3e and 9289ef2 |
| static drop, top, fed at bumps on a 50 um grid | 2.0% | 0.99% on VDD (6.96 mV at `u_tile5`), 1.41% on VSS (9.87 mV at `u_tile0`), the M8 and M9 straps a pair every 5.4 um (sign-off's ir check). Before: 2.30% on VSS on the final layout of f00ba1e, straps a pair every 10.8 um | layout of d82f6a8, sign-off run (the same figures at 9289ef2 and 9c43169); f00ba1e |
| stage balance, tile | within 236 ps | 696.4, 710.7 and 840.6 ps, largest difference 144.3 ps (`make stage-balance`) | routed tile, build of 6f3c6b3 |
| mutants caught, tile | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | tile sign-off, 37fac3e |
| mutants caught, top | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | `signoff --only lock,design,bench,coverage,mutants`, f02ceb2; the same four survivors in the runs of 6bd013d, 9289ef2, 9c43169, d82f6a8, 6baff50 and, on CI's clean clone, 68d571c |
| coverage, lines and branches | 90% each | 100% and 100% | tile sign-off, 37fac3e |
| row clones of the broadcast | each reaches at most 2 tiles | 916 clones in 4 rows, each reaching the 2 tiles of its row, farthest tile pin 130.0 um (row 0); all tile `tri_in` and `tri_valid` pins reached (`make clone-report`) | layouts of 9289ef2, 9c43169 and d82f6a8 |
| scan shift and reset, top | every chain shifts; outputs known after reset | 96 chains shift through both levels, longest 427 flops, in 683 cycles; outputs known after reset (`make scan-shift reset-xcheck`) | layouts of 9289ef2, 9c43169 and d82f6a8 |
| flat timing | every register clocked; slack met | 32,824 registers of the top flat over both levels, 30,012 behind 525 clock gates; setup +6.4 ps at SS; hold +10.4 ps at SS, +11.8 ps at TT, +2.9 ps at FF in both modes, +27.6 ps across the tile boundary at FF; skew in the row above (`make flat-timing`) | layout of d82f6a8 |

## Open

- The timing ECO routes the top again in full, the clock nets included, and that moves setup, hold and slew on unrepaired nets (hold by up to 20.3 ps at b768dc3, slew by up to 260 ps at 9289ef2). Keeping the clock nets' wires failed in the detailed router (483,982 violations after its first pass), so that stage covers the moves with margins, the slew ECO after it (`make top-eco-slew`) mends what its reroute took over 288 ps, and the skew ECO (`make top-eco-skew`) the clock gates that its tree left more than 95 ps ahead of the latest flop at SS, both routing only the changed nets. The detailed router of that stage stops with DRT-1231 on a pin of a kept net that it takes up beside a violation anywhere on the die, so `flow/route_tries.sh` routes that net again with the changed ones and starts over: at 9c43169 the slew ECO's route ended clean in its fourth try, and from the same repaired database with no pin file in its third, after stopping on the same two pins; the skew ECO's route of d82f6a8 ended clean in its first. A layout whose router stops on more kept nets needs more tries, up to eight, or ends without a route. The second timing ECO on the routed database (`make top-eco-fix`), which fixes the kept wires through a DEF, ended with one short and a database that its own SPEF did not fully annotate (`runs/top_eco.rst`).
- The gated groups' means stand 38.2 ps apart at SS against 30 ps, and hold at FF before repair is -117.5 ps on 2,140 endpoints against about -20 ps, at 6bd013d and 9289ef2. The input port gates, meant to clock 25 ps ahead of the mean arrival, stand short of that lead because balancing counts it from the latest group; counting it from the mean of all registers (commit 1e981e8) made hold worse and was taken back (`runs/top_clock.rst`).
- The mends of the settings crossing (b7cbf46, 8cbc6c7 and 5753d1c) have no signed-off layout. In the netlist and GDS of d82f6a8, after a reset of `clk` alone the first leaf can start with settings older than a completed AHB-Lite write (interface "Order of requests"), and STATUS bit 0 can read clear for a cycle before the copy that the reset needs is applied.
- On the placement of the mended netlist the balanced tree spreads the gated groups' means over 55.0 ps at SS, with the tiles of one row up to 37.5 ps ahead of the latest group, and the global route's repair ends at setup -22.2 ps, against 38.2 ps and -10.1 ps at 9289ef2. The ECO stage's hold repair takes `u_sequencer.quiet[0]_reg` from +9.7 to -2.4 ps on estimates, and setup reads +4.4 ps after the full reroute (`runs/top_settings_mend.rst`).
- Leaves of 8 to 12 triangles do not follow each other without a gap (`make leaf-gap`, design review S7).
- After a reset of `hclk` alone that came during a counter read, the slave can end counter reads on the acknowledge of the handshake that the reset cut, so that one read then waits for the `clk` side to catch up (interface "Counters" bounds it). In a scratch simulation of `rti_ahb` and `rti_settings_cdc` (not in the tree) with `hclk` at 2.5 ns, that read was as late as the twelfth after the reset with `clk` at 6.2 ns, and no read returned a count older than the count at its own address phase; no check in the tree covers this.
- The tile's input group is clocked one buffer level ahead of the mean to meet the inputs' hold, which raises the tile's own skew from 21.1 to 46.2 ps.
- Of the 166 assignments in the RTL's reset branches, 79 can each be left out with every bench run passing from zeros, from all ones and from random values (`runs/reset_sweep.rst`, bench of 1a8df0d). In the settings and counter crossing, the AHB-Lite slave and the sequencer, 30 of them were argued from the RTL to be unable to show at the ports. The rest, in the tiles' valid flops, the candidate queue's flags, the broadcast unit, the read issue, tracking and the exact unit, have not been read.
- Mutants that survive: in the tile's own run on this machine (tile inputs as at 4181921), a carry-propagate term of an edge adder stuck at 1 (`rtl/tile/rti_tile_adder.sv`, `edge_test[2].u_edge.u_upper`); at the top (RTL of f02ceb2, 6bd013d and 9289ef2), a counter carry term stuck at 0 (`rtl/control/rti_ray_setup_adder.sv`), a counter bit inverted (`u_counters.counter[0].high_up[14]`), an enable of the exact unit's correction gate stuck at 1 and a tile's input valid held high under reset. No better test has been written for them yet.
- Rebuilding the tile from an identical netlist and floorplan gave a different detail placement, so a tile rebuilt on another machine needs its sign-off again.
- The two reset synchronizer flops of the top (`u_reset_sync.stage1_reg`, `compute_rst_n_reg`) have an asynchronous reset and no scan twin, so they are on no chain.
- Two `make` commands run at once race on the content stamps (`build/stamps`); run one at a time.

## Tools

The project needs these installed tools, used where they lie: `signoff` (the project's sign-off, configured in `signoff/`), Verilator 5, Icarus Verilog, Yosys 0.69 with its built-in `read_slang`, OpenROAD and OpenSTA (with its GUI, run offscreen, for the layout pictures), KLayout's Python module for the GDS (named by `PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7` (cells, their GDS, and the fakeram_256x128 views).

## Test

    make ci

runs what CI runs (`.ci/run` calls it under `make -j 4`, in 1,021 s on a clean clone of 68d571c with an empty HOME and 1,217 s on one of 02a74d1 beside the top's tree stage, and 2,605 s on one of 453fffd beside a route): the lock, design, bench, coverage and mutant checks of `signoff` at both levels, the tile, stream and control unit benches, the latency from read address to queue, the top-level bench's twelve runs with every flop started at one and at random values from two seeds (`make bench-starts`, because the sign-off simulates the RTL from zeros only), the tile's flow through routing and its views, with the floorplan and scan check (and that check failing on a tile with a misplaced pin), the early constraint checks of the placed tile and the synthesized top, and the own checks of the routed tile (stage balance, scan shift, four-state reset) with each own check seen to fail on a bad input, and each reader of the tile's hand-off views seen to fail on a bad view (`make views-bad`).

`make signoff` rebuilds both levels to GDS with their views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode in `build/views/LEVEL/`, each read back by the tool that takes it), runs `signoff` on the tile and then the top, and runs the own checks (`make own-checks`: floorplan and utilization, Vt mix, clone report, stage balance, scan shift, four-state reset, flat timing in both modes, latency, the bench from one and random starts, leaf gap, and the bad-input run of each). It ends with a summary (`build/signoff_summary.txt`) that gives the verdict of each level and the result of each own check, with the row of `signoff/pending` that lists a failed check, and it exits with an error unless both levels give SIGNOFF PASS and every own check passes. While the leaf-gap miss stands, it therefore ends with `NOT SIGNED OFF` and exits with 2. A bad-input run passes when the check that it feeds fails as it must, and it prints that check's failure (for example `vt-mix failed on its bad input, as it must: FAIL slvt_share: ...`), so the lines that start with `FAIL` in those messages belong to the bad inputs and not to the design. The static drop is judged by sign-off's ir check at each level. From an empty build folder the top takes about four hours from synthesis to its views on this machine, after the tile's 24 minutes (commit 4181921): its detailed-route stage 3,286 s at twelve threads, and its ECO stage (repair, then the top routed again in full) 1,447 and 3,463 s more; at f02ceb2, with other runs beside it, those stages took 4,799, 1,570 and 4,964 s. At 9289ef2, on a later machine, `make -j3 views` built both levels from an empty build folder in 2 h 43 min: the top's detailed route 2,371 s and its ECO stage 761 and 2,688 s. At 6baff50, on another machine, it built them with the slew and skew ECO stages in 3 h 36 min (`runs/make_signoff.rst`). The slew ECO that follows (9c43169) took about six minutes to extract and buffer and 20 minutes for the try of its route that ended clean, after three tries of about ten minutes that stopped with DRT-1231. The skew ECO after it (d82f6a8) took 77 s to extract, 139 s to buffer and 1,004 s for its route, clean in one try. The top's synthesis is `flow/synth_top.tcl`, which runs `flow/synth.tcl` with the exact unit's adders mapped as written. `make unit-exact` runs the exact unit's bench at M = 3 and 6, which takes about ten minutes to compile at each M, and `make bench-exact3` runs the top-level bench's burst test (`leaf_ends_after_burst`) on a copy of the top with three multipliers. `scripts/queue_depth.py` is the cycle model that sized the output queue (plan, section "Throttle and replay"). The second timing ECO stage (`make top-eco-fix`, `flow/eco_fix*.tcl`, with `flow/route_tries.sh` for its retries since 75e635e) was written for the layout of f00ba1e and run at commit 5aae383, and is not in the chain of the final database. Stages rebuild when the content of their sources changes; `build/` may be a link to a kept folder.
