SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS := 6
OPENROAD = openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -c
export FLOW_HOME ?= /opt/orfs/flow

TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_RTL ?= rtl/rti_top.sv $(sort $(wildcard rtl/control/*.sv rtl/exact/*.sv rtl/stream/*.sv rtl/common/*.sv))

TILE := build/rti_tile
TOP := build/rti_top

# content stamps
# A stage is rebuilt when the content of a source changes, not its date, because a fresh checkout
# dates every file anew while the build folder may be kept.
STAMPS := build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:

# run STAGE, COMMAND: log the tool's output and its wall time
define run
	@mkdir -p $(OUT_DIR)/logs $(OUT_DIR)/reports
	@start=$$(date +%s); \
	if ! $(2) > $(OUT_DIR)/logs/$(1).log 2>&1; then tail -25 $(OUT_DIR)/logs/$(1).log; echo "$(DESIGN) $(1) failed"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	sed -i '/^$(1) /d' $(OUT_DIR)/reports/stage_times.txt 2>/dev/null; \
	echo "$(1) $$seconds s" >> $(OUT_DIR)/reports/stage_times.txt; \
	echo "$(DESIGN) $(1) done in $$seconds s"
endef

# view STAGE, COMMAND: write a view, and keep the old file where the content is the same, so that
# the levels that read it are not rebuilt
define view
	$(call run,$(1),env VIEW=$@.new $(2))
	@if cmp -s $@.new $@; then rm $@.new; echo "$@ unchanged"; else mv $@.new $@; fi
endef

PYTHON_EXE ?= python3

# bad_seen CHECK, LOG, PATTERN: a check's report on its bad input holds the expected failure
define bad_seen
	@line=$$(grep -m1 "$(3)" $(2)) || { echo "$(1): no line $(3) in $(2)"; exit 1; }; \
	echo "$(1) failed on its bad input, as it must: $$line"
endef

.PHONY: tile-check-bad tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-global tile-stitch tile-place tile-timing \
	tile-cts tile-grt tile-route tile-final tile-gds tile-abstract tile-check ci-flow \
	top-synth top-floorplan top-pins top-macros top-pdn top-scan top-global top-stitch top-place top-timing \
	top-cts top-grt top-route top-eco top-eco-fix top-eco-slew top-eco-skew top-final top-gds top-abstract top-check flow-clean

# tile
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pins: $(TILE)/3_pins.odb
tile-pdn: $(TILE)/5_pdn.odb
tile-scan: $(TILE)/6_scan.odb
tile-global: $(TILE)/7_global.odb
tile-stitch: $(TILE)/8_stitch.odb
tile-place: $(TILE)/9_placed.odb
tile-timing: $(TILE)/reports/timing_placed.rpt
tile-cts: $(TILE)/10_cts.odb
tile-grt: $(TILE)/11_grt.odb
tile-route: $(TILE)/12_route.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-abstract: $(TILE)/rti_tile.lef $(TILE)/rti_tile_SS.lib $(TILE)/rti_tile_TT.lib $(TILE)/rti_tile_FF.lib

$(TILE)/%: export DESIGN := rti_tile
$(TILE)/%: export OUT_DIR := $(TILE)
$(TILE)/%: export EXTRA_LEFS :=
$(TILE)/%: export EXTRA_LIBS :=
$(TILE)/%: export SCAN_GROUPS := clk 0 3
$(TILE)/%: export PLACE_DENSITY := 0.65
$(TILE)/%: export PLACE_TIMING_DRIVEN := 1
$(TILE)/%: export GAIN_BUFFERING := 0
$(TILE)/%: export TOP_LAYER := M5
$(TILE)/%: export CLOCK_BALANCE := 0
$(TILE)/%: export CLOCK_STRUCTURE := 0
$(TILE)/%: export INPUT_STAGE :=
$(TILE)/%: export SRAM_WRITE_PLACE := 0
$(TILE)/%: export ROUTE_ADJUSTMENTS := M2-M5 0.25
# Hold inside the tile reads 4 to 6 ps worse flat than alone, so the tile keeps that margin.
$(TILE)/%: export HOLD_MARGIN := 6
$(TILE)/%: export HOLD_BUFFER_PERCENT := 20
$(TILE)/%: export HOLD_DELAY_CELLS := 0
$(TILE)/%: export CTS_SETUP_REPAIR := 1
$(TILE)/%: export GRT_HOLD_REPAIR := 1
$(TILE)/%: export GRT_INCREMENTAL := 1
$(TILE)/%: export EXTRA_GDS :=

$(TILE)/1_synth.v: $(call stamp,flow/synth.tcl flow/platform.tcl $(TILE_RTL))
	$(call run,synth,env RTL_FILES="$(TILE_RTL)" BLOCK_LIBS="" PERIOD_PS=943 $(YOSYS) flow/synth.tcl)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(call stamp,flow/platform.tcl flow/floorplan_tile.tcl constraints/rti_tile.sdc)
	$(call run,floorplan,$(OPENROAD) flow/floorplan_tile.tcl)

$(TILE)/3_pins.odb: $(TILE)/2_floorplan.odb $(call stamp,flow/platform.tcl flow/pins_tile.tcl)
	$(call run,pins,$(OPENROAD) flow/pins_tile.tcl)

$(TILE)/5_pdn.odb: $(TILE)/3_pins.odb $(call stamp,flow/platform.tcl flow/pdn_tile.tcl)
	$(call run,pdn,$(OPENROAD) flow/pdn_tile.tcl)

$(TILE)/6_scan.odb: $(TILE)/5_pdn.odb $(call stamp,flow/platform.tcl flow/scan_swap.tcl)
	$(call run,scan_swap,$(OPENROAD) flow/scan_swap.tcl)

$(TILE)/7_global.odb: $(TILE)/6_scan.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/global_place.tcl)
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(TILE)/8_stitch.odb: $(TILE)/7_global.odb $(call stamp,flow/platform.tcl flow/scan_stitch.tcl flow/scan_lib.tcl)
	$(call run,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(TILE)/9_placed.odb: $(TILE)/8_stitch.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/detail_place.tcl)
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(TILE)/reports/timing_placed.rpt: $(TILE)/9_placed.odb $(call stamp,flow/platform.tcl flow/timing_report.tcl)
	$(call run,timing,$(OPENROAD) flow/timing_report.tcl)

$(TILE)/10_cts.odb: $(TILE)/9_placed.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/cts.tcl constraints/rti_tile.sdc)
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(TILE)/11_grt.odb: $(TILE)/10_cts.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/global_route.tcl)
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

$(TILE)/12_route.odb: $(TILE)/11_grt.odb $(call stamp,flow/platform.tcl flow/detail_route.tcl)
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

$(TILE)/final.odb: $(TILE)/12_route.odb $(call stamp,flow/platform.tcl flow/finish.tcl)
	$(call run,finish,env ROUTED=12_route.odb $(OPENROAD) flow/finish.tcl)

$(TILE)/final.gds: $(TILE)/final.odb $(call stamp,flow/gds.py)
	$(call run,gds,$(PYTHON_EXE) flow/gds.py rti_tile $(TILE)/final.def $@)

$(TILE)/rti_tile.lef: $(TILE)/final.odb $(call stamp,flow/platform.tcl flow/abstract_lef.tcl)
	$(call view,abstract_lef,$(OPENROAD) flow/abstract_lef.tcl)

$(TILE)/rti_tile_%.lib: $(TILE)/final.odb $(call stamp,flow/platform.tcl flow/abstract_lib.tcl constraints/rti_tile.sdc)
	$(call view,abstract_lib_$*,env CORNER=$* $(OPENROAD) flow/abstract_lib.tcl)

tile-check: $(TILE)/8_stitch.odb
	env ODB=$< LEVEL=rti_tile $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a pin on the wrong edge and a floorplan short of cells
tile-check-bad: $(TILE)/8_stitch.odb
	env ODB=$< BAD_ODB=$(TILE)/bad_pin_edge.odb $(OPENROAD) tests/cases/bad_pin_edge.tcl > $(TILE)/logs/bad_pin_edge.log 2>&1
	if env ODB=$(TILE)/bad_pin_edge.odb LEVEL=rti_tile $(OPENROAD) scripts/check_floorplan.tcl > $(TILE)/logs/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a pin on the west edge"; exit 1; fi
	$(call bad_seen,tile-check,$(TILE)/logs/check_bad.log,^FAIL pin_edges)
	env ODB=$(TILE)/6_scan.odb BAD_ODB=$(TILE)/utilization_cells_removed.odb $(OPENROAD) tests/cases/utilization_cells_removed.tcl > $(TILE)/logs/utilization_cells_removed.log 2>&1
	if env ODB=$< FLOORPLAN_ODB=$(TILE)/utilization_cells_removed.odb LEVEL=rti_tile $(OPENROAD) scripts/check_floorplan.tcl > $(TILE)/logs/check_utilization_bad.log 2>&1; then \
	  echo "the floorplan check passed a floorplan with a tenth of its cells removed"; exit 1; fi
	$(call bad_seen,tile-check,$(TILE)/logs/check_utilization_bad.log,^FAIL utilization)

ci-flow: tile-check tile-check-bad

# top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pins: $(TOP)/3_pins.odb
top-macros: $(TOP)/4_macros.odb
top-pdn: $(TOP)/5_pdn.odb
top-scan: $(TOP)/6_scan.odb
top-global: $(TOP)/7_global.odb
top-stitch: $(TOP)/8_stitch.odb
top-place: $(TOP)/9_placed.odb
top-timing: $(TOP)/reports/timing_placed.rpt
top-cts: $(TOP)/10_cts.odb
top-grt: $(TOP)/11_grt.odb
top-route: $(TOP)/12_route.odb
top-eco: $(TOP)/13_eco.odb
top-eco-fix: $(TOP)/14_eco_fix.odb
top-eco-slew: $(TOP)/14_eco_slew.odb
top-eco-skew: $(TOP)/15_eco_skew.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-abstract: $(TOP)/rti_top.lef $(TOP)/rti_top_SS.lib $(TOP)/rti_top_TT.lib $(TOP)/rti_top_FF.lib

$(TOP)/%: export DESIGN := rti_top
$(TOP)/%: export OUT_DIR := $(TOP)
$(TOP)/%: export EXTRA_LEFS := $(TILE)/rti_tile.lef
$(TOP)/%: export EXTRA_LIBS := $(TILE)/rti_tile_SS.lib
$(TOP)/%: export SCAN_GROUPS := clk 32 91 hclk 92 95
# At 0.60 the placer packed the channel to 55 to 71% of cell area and the north end to 76 to 81%
# once port, hold and clock cells were added, while the top's cells take 35% of the free area, and
# the detailed route did not converge (runs/top_route.rst). The tile routes clean at 63%.
$(TOP)/%: export PLACE_DENSITY := 0.50
$(TOP)/%: export PLACE_TIMING_DRIVEN := 1
$(TOP)/%: export GAIN_BUFFERING := 1
$(TOP)/%: export TOP_LAYER := M7
$(TOP)/%: export CLOCK_BALANCE := 1
$(TOP)/%: export CLOCK_STRUCTURE := 1
$(TOP)/%: export INPUT_STAGE := u_tri_buffer/u_fill_stage
$(TOP)/%: export SRAM_WRITE_PLACE := 1
# scan_en rebuilt as a tree by position after global placement (flow/scan_enable.tcl)
$(TOP)/%: export SCAN_ENABLE_TREE := 1
# 25% of every layer's tracks are held back, as in the tile and in the first pass, whose detailed
# route ended clean. With 15% on M3 and 5% above, the global route packed the south region beyond
# what the detailed route could build (43,489 violations after its first pass, three quarters of
# them spread over the south region, runs/top_route.rst). The deeper input stage and the lower
# density removed the north end's overflow that those margins had hidden: at 25% the tree stage's
# database of commit 54f13e5 routes globally without overflow.
$(TOP)/%: export ROUTE_ADJUSTMENTS := M2-M7 0.25
$(TOP)/%: export HOLD_MARGIN := 3
# With the chains stitched within clock groups after the tree, about 2,400 endpoints of the top miss
# hold at FF before repair (placement parasitics), which takes about 1,600 cells with the delay
# cells freed. The limit of 3% of the cells leaves room over that.
$(TOP)/%: export HOLD_BUFFER_PERCENT := 3
$(TOP)/%: export HOLD_DELAY_CELLS := 1
# setup is repaired once, on global-route parasitics, because a pass after the tree takes ten minutes
$(TOP)/%: export CTS_SETUP_REPAIR := 0
# Hold repair under incremental global routing ran for over half an hour on the top without ending;
# the top is routed again in full after repair (GRT_INCREMENTAL), so hold is repaired there too.
$(TOP)/%: export GRT_HOLD_REPAIR := 1
$(TOP)/%: export GRT_INCREMENTAL := 0
$(TOP)/%: export EXTRA_GDS := $(TILE)/final.gds
# The ECO on the routed top repairs hold with the delay cells up to this share of the cells, to
# margins that cover the ECO's full reroute: at b768dc3 it moved the clock wires and took hold on
# unrepaired links from +11.4 to -8.9 ps at FF (runs/top_eco.rst). The pass to 10 ps repairs what
# the pass to 20 ps leaves.
$(TOP)/%: export ECO_HOLD_MARGINS := 20 10
$(TOP)/%: export ECO_HOLD_BUFFER_PERCENT := 40

# flow/synth_top.tcl runs flow/synth.tcl with the exact unit's adders mapped as written
$(TOP)/1_synth.v: $(TILE)/rti_tile_SS.lib $(call stamp,flow/synth_top.tcl flow/synth.tcl flow/platform.tcl $(TOP_RTL))
	$(call run,synth,env RTL_FILES="$(TOP_RTL)" BLOCK_LIBS="$(TILE)/rti_tile_SS.lib" PERIOD_PS=943 $(YOSYS) flow/synth_top.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TILE)/rti_tile.lef $(TILE)/rti_tile_SS.lib $(call stamp,flow/platform.tcl flow/floorplan_top.tcl constraints/rti_top.sdc)
	$(call run,floorplan,$(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/3_pins.odb: $(TOP)/2_floorplan.odb $(call stamp,flow/platform.tcl flow/pins_top.tcl)
	$(call run,pins,$(OPENROAD) flow/pins_top.tcl)

$(TOP)/4_macros.odb: $(TOP)/3_pins.odb $(call stamp,flow/platform.tcl flow/macros_top.tcl)
	$(call run,macros,$(OPENROAD) flow/macros_top.tcl)

$(TOP)/5_pdn.odb: $(TOP)/4_macros.odb $(call stamp,flow/platform.tcl flow/pdn_top.tcl)
	$(call run,pdn,$(OPENROAD) flow/pdn_top.tcl)

$(TOP)/6_scan.odb: $(TOP)/5_pdn.odb $(call stamp,flow/platform.tcl flow/scan_swap.tcl)
	$(call run,scan_swap,$(OPENROAD) flow/scan_swap.tcl)

$(TOP)/7_global.odb: $(TOP)/6_scan.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/global_place.tcl)
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(TOP)/8_stitch.odb: $(TOP)/7_global.odb $(call stamp,flow/platform.tcl flow/scan_stitch.tcl flow/scan_lib.tcl)
	$(call run,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(TOP)/9_placed.odb: $(TOP)/8_stitch.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/detail_place.tcl flow/scan_enable.tcl)
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(TOP)/reports/timing_placed.rpt: $(TOP)/9_placed.odb $(call stamp,flow/platform.tcl flow/timing_report.tcl)
	$(call run,timing,$(OPENROAD) flow/timing_report.tcl)

$(TOP)/10_cts.odb: $(TOP)/9_placed.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/cts.tcl flow/clock_top.tcl flow/clock_report.tcl flow/clock_balance.tcl flow/scan_lib.tcl flow/scan_restitch.tcl constraints/rti_top.sdc)
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(TOP)/11_grt.odb: $(TOP)/10_cts.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/global_route.tcl)
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

# detailed routing of the top is most of its run, so it takes twelve threads (its result is repeatable at a fixed count)
$(TOP)/12_route.odb: private THREADS = 12
$(TOP)/12_route.odb: $(TOP)/11_grt.odb $(call stamp,flow/platform.tcl flow/detail_route.tcl)
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

# Timing ECO on the routed top: hold at FF and SS with the delay cells, setup and slew at SS, then
# the top routed again in full (runs/top_eco.rst). The top's final database comes from it.
$(TOP)/13_eco_repair.odb: $(TOP)/12_route.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/useful_skew.tcl flow/eco_lib.tcl flow/eco_repair.tcl)
	$(call run,eco_repair,$(OPENROAD) flow/eco_repair.tcl)

$(TOP)/13_eco.odb: private THREADS = 12
$(TOP)/13_eco.odb: $(TOP)/13_eco_repair.odb $(call stamp,flow/platform.tcl flow/eco_route.tcl)
	$(call run,eco_route,$(OPENROAD) flow/eco_route.tcl)

# Second timing ECO, not yet in the chain of the final database: what the full reroute moved,
# repaired on its extracted wires, with only the changed nets routed again around the others' wires,
# fixed. Its route has not ended yet (runs/top_eco.rst), so the final database still comes from
# 13_eco.odb. Eight threads, as in the runs that it was tried with.
$(TOP)/14_eco_fix_repair.odb: private THREADS = 8
$(TOP)/14_eco_fix_repair.odb: $(TOP)/13_eco.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/useful_skew.tcl flow/eco_lib.tcl flow/eco_fix_extract.tcl flow/eco_fix.tcl)
	$(call run,eco_fix_extract,env ROUTED=13_eco.odb SPEF=eco_fix_routed.spef $(OPENROAD) flow/eco_fix_extract.tcl)
	$(call run,eco_fix,env ROUTED=13_eco.odb $(OPENROAD) flow/eco_fix.tcl)

$(TOP)/14_eco_fix.odb: private THREADS = 8
$(TOP)/14_eco_fix.odb: $(TOP)/14_eco_fix_repair.odb $(call stamp,flow/platform.tcl flow/eco_route_lib.tcl flow/eco_fix_def.tcl flow/eco_fix_route.tcl flow/route_tries.sh)
	$(call run,eco_fix_route,env THREADS=$(THREADS) sh flow/route_tries.sh eco_fix 4 flow/eco_fix_route.tcl flow/eco_fix_def.tcl)

# Slew ECO on the timing ECO's route: a buffer beside the driver of each net with a pin over the
# target at SS on the extracted wires, and only the changed nets routed again, every other wire kept
# in the database (runs/top_slew_eco.rst). The full reroute of the timing ECO moves the slew of nets
# that its repair left alone by up to 260 ps, so the margin of that repair cannot cover them. The
# target leaves 10% of the 320 ps limit for the wires that the new route passes beside.
$(TOP)/%: export ECO_SLEW_TARGET := 288
$(TOP)/%: export ECO_SLEW_BUFFER := BUFx4f_ASAP7_75t_L
$(TOP)/14_eco_slew_repair.odb: $(TOP)/13_eco.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/eco_lib.tcl flow/eco_fix_extract.tcl flow/eco_slew.tcl)
	$(call run,eco_slew_extract,env ROUTED=13_eco.odb SPEF=eco_slew_routed.spef $(OPENROAD) flow/eco_fix_extract.tcl)
	$(call run,eco_slew,$(OPENROAD) flow/eco_slew.tcl)

$(TOP)/14_eco_slew.odb: private THREADS = 12
$(TOP)/14_eco_slew.odb: $(TOP)/14_eco_slew_repair.odb $(call stamp,flow/platform.tcl flow/eco_route_lib.tcl flow/eco_open_route.tcl flow/route_tries.sh)
	$(call run,eco_slew_route,env THREADS=$(THREADS) ECO_NAME=eco_slew ECO_FROM=14_eco_slew_repair.odb ECO_TO=14_eco_slew.odb \
	  sh flow/route_tries.sh eco_slew 8 flow/eco_open_route.tcl)

# Skew ECO on the slew ECO's route: one clock buffer behind each clock gate whose flops reach the
# clk edge at SS more than the target before the top's latest flop, on the extracted wires, and only
# the gate's net and the new net routed, every other wire kept (runs/top_skew_eco.rst). The
# specification bounds the skew over both levels at 100 ps; the target leaves 5 ps for the new wires.
$(TOP)/%: export ECO_SKEW_TARGET := 95
$(TOP)/%: export ECO_SKEW_BUFFER := BUFx4_ASAP7_75t_L
$(TOP)/15_eco_skew_repair.odb: $(TOP)/14_eco_slew.odb $(call stamp,flow/platform.tcl flow/input_stage.tcl flow/eco_lib.tcl flow/eco_fix_extract.tcl flow/eco_skew.tcl)
	$(call run,eco_skew_extract,env ROUTED=14_eco_slew.odb SPEF=eco_skew_routed.spef $(OPENROAD) flow/eco_fix_extract.tcl)
	$(call run,eco_skew,$(OPENROAD) flow/eco_skew.tcl)

$(TOP)/15_eco_skew.odb: private THREADS = 12
$(TOP)/15_eco_skew.odb: $(TOP)/15_eco_skew_repair.odb $(call stamp,flow/platform.tcl flow/eco_route_lib.tcl flow/eco_open_route.tcl flow/route_tries.sh)
	$(call run,eco_skew_route,env THREADS=$(THREADS) ECO_NAME=eco_skew ECO_FROM=15_eco_skew_repair.odb ECO_TO=15_eco_skew.odb \
	  sh flow/route_tries.sh eco_skew 8 flow/eco_open_route.tcl)

$(TOP)/final.odb: $(TOP)/15_eco_skew.odb $(call stamp,flow/platform.tcl flow/finish.tcl)
	$(call run,finish,env ROUTED=15_eco_skew.odb $(OPENROAD) flow/finish.tcl)

$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds $(call stamp,flow/gds.py)
	$(call run,gds,$(PYTHON_EXE) flow/gds.py rti_top $(TOP)/final.def $@)

$(TOP)/rti_top.lef: $(TOP)/final.odb $(call stamp,flow/platform.tcl flow/abstract_lef.tcl)
	$(call view,abstract_lef,$(OPENROAD) flow/abstract_lef.tcl)

$(TOP)/rti_top_%.lib: $(TOP)/final.odb $(TILE)/rti_tile_%.lib $(call stamp,flow/platform.tcl flow/abstract_lib.tcl constraints/rti_top.sdc)
	$(call view,abstract_lib_$*,env CORNER=$* $(OPENROAD) flow/abstract_lib.tcl)

top-check: $(TOP)/8_stitch.odb
	env ODB=$< LEVEL=rti_top $(OPENROAD) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(TILE) $(TOP)

# ci
# The groups run side by side under make -j 4. The top's early check waits for the tile flow,
# whose routed views it reads. The exact unit's bench takes about ten minutes to compile at each M,
# and the top's own layout about an hour, so both are run by hand (make unit-exact, make signoff).
.PHONY: ci ci-top-function ci-tile-function ci-tile-flow ci-top-early ci-own-checks
ci: ci-top-function ci-tile-function ci-top-early ci-own-checks unit-tile unit-stream unit-control latency \
	bench-starts bench-starts-bad

ci-top-function:
	signoff run signoff/rti_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/top-function

ci-tile-function:
	signoff run signoff/rti_tile.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/tile-function

ci-tile-flow:
	$(MAKE) ci-flow
	signoff run signoff/rti_tile.toml --early build/rti_tile/8_stitch.odb --out build/ci/tile-early

ci-top-early: ci-tile-flow
	$(MAKE) top-synth tile-abstract
	signoff run signoff/rti_top.toml --early build/rti_top/1_synth.v --out build/ci/top-early

# own checks of the routed tile, and each check seen to fail on a bad input
ci-own-checks: ci-top-early
	$(MAKE) stage-balance tile-scan-shift tile-reset-xcheck vt-mix-bad stage-balance-bad scan-shift-bad reset-xcheck-bad \
	  views-bad

# unit benches
UNIT_DIR := build/unit
VERILATOR_UNIT := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	--output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 -Itb
UNIT_MODELS := tests/models/ICGx2_ASAP7_75t_L.v tests/models/fakeram_256x128.v
EXACT_RTL := $(sort $(wildcard rtl/exact/*.sv)) $(sort $(wildcard rtl/common/*.sv))

.PHONY: unit unit-tile unit-exact unit-stream unit-control top-sram-access
unit: unit-tile unit-exact unit-stream unit-control

unit-tile:
	@mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module rti_tile_unit_tb --Mdir $(UNIT_DIR)/tile \
		tb/rti_model_pkg.sv tests/unit/rti_tile_unit_tb.sv $(TILE_RTL) $(UNIT_MODELS) > $(UNIT_DIR)-tile.log 2>&1
	$(UNIT_DIR)/tile/Vrti_tile_unit_tb > $(UNIT_DIR)-tile.run.log 2>&1; grep -q "^BENCH PASS" $(UNIT_DIR)-tile.run.log

unit-exact:
	@mkdir -p $(UNIT_DIR)
	for m in 3 6; do \
	  $(VERILATOR_UNIT) --top-module rti_exact_unit_tb -GEXACT_MULTIPLIERS=$$m --Mdir $(UNIT_DIR)/exact$$m \
	    tb/rti_model_pkg.sv tests/unit/rti_exact_unit_tb.sv $(EXACT_RTL) $(UNIT_MODELS) > $(UNIT_DIR)-exact$$m.log 2>&1 || exit 1; \
	  $(UNIT_DIR)/exact$$m/Vrti_exact_unit_tb > $(UNIT_DIR)-exact$$m.run.log 2>&1; \
	  grep -q "^BENCH PASS" $(UNIT_DIR)-exact$$m.run.log || { echo "exact unit bench failed at M=$$m"; exit 1; }; \
	done

unit-stream unit-control: unit-%:
	@mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module rti_$*_unit_tb --Mdir $(UNIT_DIR)/$* \
		tb/rti_model_pkg.sv tests/unit/rti_$*_unit_tb.sv $(TOP_RTL) $(TILE_RTL) $(UNIT_MODELS) > $(UNIT_DIR)-$*.log 2>&1
	$(UNIT_DIR)/$*/Vrti_$*_unit_tb > $(UNIT_DIR)-$*.run.log 2>&1; grep -q "^BENCH PASS" $(UNIT_DIR)-$*.run.log

# SRAM pin access: the SRAM nets alone routed on the placed top
top-sram-access: $(TOP)/sram_access.odb
$(TOP)/sram_access.odb: export DESIGN := rti_top
$(TOP)/sram_access.odb: export OUT_DIR := $(TOP)
$(TOP)/sram_access.odb: $(TOP)/9_placed.odb $(call stamp,flow/platform.tcl flow/sram_access.tcl)
	$(call run,sram_access,$(OPENROAD) flow/sram_access.tcl)

# layout pictures
%/placed.png: %/9_placed.odb flow/picture.tcl flow/picture_view.tcl
	env ODB=$< PNG=$@ HEAT_MAP=1 PIXELS=1600 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(@D)/logs/picture.log 2>&1
	test -s $@

%/routed.png: %/final.odb flow/picture.tcl flow/picture_view.tcl
	env ODB=$< PNG=$@ HEAT_MAP=0 PIXELS=700 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(@D)/logs/picture_routed.log 2>&1
	test -s $@

# the clock structure over the placed top: taps and trunk, gates, and the tree builder's buffers
%/clock.png: %/10_cts.odb flow/picture_clock.tcl flow/picture_clock_view.tcl
	env ODB=$< PNG=$@ PIXELS=1200 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_clock.tcl > $(@D)/logs/picture_clock.log 2>&1
	test -s $@

# own checks of the built levels
.PHONY: vt-mix clone-report stage-balance vt-mix-bad clone-report-bad stage-balance-bad

vt-mix: $(TILE)/final.odb $(TOP)/final.odb
	set -o pipefail; env ODB=$(TILE)/final.odb $(OPENROAD) scripts/vt_mix.tcl | tee $(TILE)/reports/vt_mix.txt
	set -o pipefail; env ODB=$(TOP)/final.odb $(OPENROAD) scripts/vt_mix.tcl | tee $(TOP)/reports/vt_mix.txt

clone-report: $(TOP)/final.odb
	set -o pipefail; env ODB=$< $(OPENROAD) scripts/clone_report.tcl | tee $(TOP)/reports/clone_report.txt

stage-balance: $(TILE)/final.odb
	set -o pipefail; env ODB=$< SPEF=$(TILE)/final.spef $(OPENROAD) scripts/stage_balance.tcl | tee $(TILE)/reports/stage_balance.txt

# each check must fail once on a bad input
vt-mix-bad: $(TILE)/9_placed.odb
	env ODB=$< BAD_ODB=$(TILE)/vt_slvt_heavy.odb $(OPENROAD) tests/cases/vt_slvt_heavy.tcl > $(TILE)/logs/vt_slvt_heavy.log 2>&1
	if env ODB=$(TILE)/vt_slvt_heavy.odb $(OPENROAD) scripts/vt_mix.tcl > $(TILE)/logs/vt_mix_bad.log 2>&1; then \
	  echo "the Vt mix report passed a tile with a third of its cells SLVT"; exit 1; fi
	$(call bad_seen,vt-mix,$(TILE)/logs/vt_mix_bad.log,^FAIL slvt_share)

clone-report-bad: $(TOP)/9_placed.odb
	env ODB=$< BAD_ODB=$(TOP)/clone_three_tiles.odb $(OPENROAD) tests/cases/clone_three_tiles.tcl > $(TOP)/logs/clone_three_tiles.log 2>&1
	if env ODB=$(TOP)/clone_three_tiles.odb $(OPENROAD) scripts/clone_report.tcl > $(TOP)/logs/clone_report_bad.log 2>&1; then \
	  echo "the clone report passed a row clone that feeds three tiles"; exit 1; fi
	$(call bad_seen,clone-report,$(TOP)/logs/clone_report_bad.log,^FAIL clone_tiles)

stage-balance-bad: $(TILE)/9_placed.odb
	env ODB=$< BAD_ODB=$(TILE)/stage_deep_verdict.odb $(OPENROAD) tests/cases/stage_deep_verdict.tcl > $(TILE)/logs/stage_deep_verdict.log 2>&1
	if env ODB=$(TILE)/stage_deep_verdict.odb $(OPENROAD) scripts/stage_balance.tcl > $(TILE)/logs/stage_balance_bad.log 2>&1; then \
	  echo "the stage balance report passed a verdict stage deepened by twelve buffers"; exit 1; fi
	$(call bad_seen,stage-balance,$(TILE)/logs/stage_balance_bad.log,^FAIL balance_)

# hand-off views and the full sign-off
.PHONY: views signoff own-checks
VIEWS := build/views
views: $(VIEWS)/rti_tile/read_back.txt $(VIEWS)/rti_top/read_back.txt

OWN_CHECKS := tile-check top-check vt-mix clone-report stage-balance scan-shift reset-xcheck flat-timing latency bench-starts \
	leaf-gap
OWN_CHECKS_BAD := tile-check-bad vt-mix-bad clone-report-bad stage-balance-bad scan-shift-bad reset-xcheck-bad \
	flat-timing-bad views-bad bench-starts-bad
own-checks: $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# Every check runs, and the summary gives each one's result, with the row of signoff/pending that
# lists a failure. A listed failure is still a failure: the target passes only when both levels
# give SIGNOFF PASS and every own check passes.
SIGNOFF_SUMMARY := build/signoff_summary.txt
signoff: views
	@mkdir -p build/logs
	@rm -f $(SIGNOFF_SUMMARY)
	@for level in rti_tile rti_top; do \
	  signoff run signoff/$$level.toml -j 6 2>&1 | tee build/logs/signoff_$$level.log; \
	  echo "$$level: $$(tail -1 build/logs/signoff_$$level.log)" >> $(SIGNOFF_SUMMARY); \
	done
	@for check in $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
	  if $(MAKE) --no-print-directory $$check; then echo "PASS $$check" >> $(SIGNOFF_SUMMARY); \
	  elif row=$$(awk -v key=$$check '$$1 == key { $$1 = ""; print substr($$0, 2) }' signoff/pending) && [ -n "$$row" ]; then \
	    echo "FAIL $$check, listed in signoff/pending: $$row" >> $(SIGNOFF_SUMMARY); \
	  else echo "FAIL $$check, not listed in signoff/pending" >> $(SIGNOFF_SUMMARY); fi; \
	done
	@echo; echo "sign-off summary ($(SIGNOFF_SUMMARY))"; cat $(SIGNOFF_SUMMARY)
	@if grep -q -v "^rti_[a-z]*: SIGNOFF PASS\|^PASS " $(SIGNOFF_SUMMARY); then \
	  echo "NOT SIGNED OFF: $$(grep -c -v '^rti_[a-z]*: SIGNOFF PASS\|^PASS ' $(SIGNOFF_SUMMARY)) of the lines above failed"; exit 1; fi
	@echo "SIGNED OFF: both levels give SIGNOFF PASS and every own check passes"

# scan shift and four-state reset checks of the built levels
.PHONY: scan-shift reset-xcheck tile-scan-shift top-scan-shift tile-reset-xcheck top-reset-xcheck scan-shift-bad reset-xcheck-bad
scan-shift: tile-scan-shift top-scan-shift
reset-xcheck: tile-reset-xcheck top-reset-xcheck

tile-scan-shift: $(TILE)/final.odb
	set -o pipefail; $(PYTHON_EXE) scripts/scan_shift.py --level rti_tile --design $< --chains $(TILE)/scan_chains.txt \
	  --out $(TILE)/scan_shift | tee $(TILE)/reports/scan_shift.txt

top-scan-shift: $(TOP)/final.odb $(TILE)/final.odb
	set -o pipefail; $(PYTHON_EXE) scripts/scan_shift.py --level rti_top --design $< --chains $(TOP)/scan_chains.txt \
	  --block rti_tile=$(TILE)/final.odb,$(TILE)/scan_chains.txt --out $(TOP)/scan_shift | tee $(TOP)/reports/scan_shift.txt

tile-reset-xcheck: $(TILE)/final.odb
	set -o pipefail; $(PYTHON_EXE) scripts/reset_xcheck.py --level rti_tile --design $< \
	  --out $(TILE)/reset_xcheck | tee $(TILE)/reports/reset_xcheck.txt

top-reset-xcheck: $(TOP)/final.odb $(TILE)/final.odb
	set -o pipefail; $(PYTHON_EXE) scripts/reset_xcheck.py --level rti_top --design $< \
	  --block rti_tile=$(TILE)/final.odb --out $(TOP)/reset_xcheck | tee $(TOP)/reports/reset_xcheck.txt

# each check must fail on a bad input: a chain cut, two SI pins swapped, one SE tied low, a verdict flop without reset
scan-shift-bad: $(TILE)/9_placed.odb
	@mkdir -p $(TILE)/logs
	for mode in cut swap enable; do \
	  $(PYTHON_EXE) tests/cases/scan_broken_chain.py --design $< --chains $(TILE)/scan_chains.txt --mode $$mode \
	    --out $(TILE)/scan_bad_$$mode/rti_tile.v > $(TILE)/logs/scan_bad_$$mode.log 2>&1 || exit 1; \
	  if $(PYTHON_EXE) scripts/scan_shift.py --level rti_tile --design $(TILE)/scan_bad_$$mode/rti_tile.v \
	    --chains $(TILE)/scan_chains.txt --out $(TILE)/scan_bad_$$mode > $(TILE)/logs/scan_shift_bad_$$mode.log 2>&1; then \
	    echo "the shift check passed a tile with a chain broken ($$mode)"; exit 1; fi; \
	  line=$$(grep -m1 "^FAIL scan_shift" $(TILE)/logs/scan_shift_bad_$$mode.log) || exit 1; \
	  echo "scan-shift failed on its bad input ($$mode), as it must: $$line"; \
	done

reset-xcheck-bad: $(TILE)/9_placed.odb
	@mkdir -p $(TILE)/logs
	$(PYTHON_EXE) tests/cases/xcheck_no_reset.py --design $< --level rti_tile --output 'verdict[0]' \
	  --out $(TILE)/xcheck_bad/rti_tile.v > $(TILE)/logs/xcheck_no_reset.log 2>&1
	if $(PYTHON_EXE) scripts/reset_xcheck.py --level rti_tile --design $(TILE)/xcheck_bad/rti_tile.v \
	  --out $(TILE)/xcheck_bad > $(TILE)/logs/reset_xcheck_bad.log 2>&1; then \
	  echo "the reset check passed a verdict flop without reset"; exit 1; fi
	$(call bad_seen,reset-xcheck,$(TILE)/logs/reset_xcheck_bad.log,^FAIL reset_xcheck)

# latency from the read address to the candidate queue, and the gap between short leaves
# The harness wraps the top-level bench and reads the design's own signals, which the sign-off bench may not.
LATENCY_RUNS := "+test=workload" "+test=overload" "+test=backpressure" "+test=random +seed=1" "+test=random +seed=2" \
	"+test=random +seed=3" "+test=random +seed=4"

.PHONY: latency leaf-gap
latency:
	@mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module rti_latency_tb --Mdir $(UNIT_DIR)/latency \
		tb/rti_model_pkg.sv tb/rti_tb.sv tests/unit/rti_latency_tb.sv $(TOP_RTL) $(TILE_RTL) $(UNIT_MODELS) > $(UNIT_DIR)-latency.log 2>&1
	rm -f $(UNIT_DIR)-latency.run.log
	for run in $(LATENCY_RUNS); do \
	  echo "run $$run" >> $(UNIT_DIR)-latency.run.log; \
	  $(UNIT_DIR)/latency/Vrti_latency_tb $$run +period_ns=0.943 > $(UNIT_DIR)-latency.last.log 2>&1; \
	  grep "^BENCH\|^LATENCY" $(UNIT_DIR)-latency.last.log >> $(UNIT_DIR)-latency.run.log; \
	  grep -q "^BENCH PASS" $(UNIT_DIR)-latency.last.log || { echo "the bench failed in $$run"; exit 1; }; \
	done
	awk '/^LATENCY FAIL/ { bad = 1 } /^LATENCY min/ { if (!seen || $$3 < low) low = $$3; if (!seen || $$5 > high) high = $$5; seen = 1 } \
	  END { printf "latency from read address to candidate queue: min %d, max %d cycles\n", low, high; \
	  exit bad || !seen || low != high || high > 13 }' $(UNIT_DIR)-latency.run.log

# the sign-off bench's runs with every flop started at one and at random values, from fixed seeds
# The sign-off command simulates the RTL from zeros only, where a reset lost at power-up does not show.
.PHONY: bench-starts bench-starts-bad
BENCH_STARTS := $(UNIT_DIR)/bench_starts/Vrti_tb

$(BENCH_STARTS): $(call stamp,tb/rti_model_pkg.sv tb/rti_tb.sv $(TOP_RTL) $(TILE_RTL) $(UNIT_MODELS))
	@mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --x-assign unique --x-initial unique --top-module rti_tb --Mdir $(UNIT_DIR)/bench_starts \
		tb/rti_model_pkg.sv tb/rti_tb.sv $(TOP_RTL) $(TILE_RTL) $(UNIT_MODELS) > $(UNIT_DIR)-bench-starts.log 2>&1

bench-starts: $(BENCH_STARTS)
	scripts/bench_starts.sh $< design.json $(UNIT_DIR)-bench-starts.run.log

bench-starts-bad: $(BENCH_STARTS)
	if scripts/bench_starts.sh $< tests/cases/bench_unknown_run.json $(UNIT_DIR)-bench-starts-bad.run.log > /dev/null; then \
	  echo "the start runs passed a run list with an unknown test"; exit 1; fi
	$(call bad_seen,bench-starts,$(UNIT_DIR)-bench-starts-bad.run.log,test=no_such_test.*FAIL)

# back-to-back leaves of 8 to 12 triangles; this run fails today and is listed as open
leaf-gap:
	@mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module rti_tb --Mdir $(UNIT_DIR)/bench \
		tb/rti_model_pkg.sv tb/rti_tb.sv $(TOP_RTL) $(TILE_RTL) $(UNIT_MODELS) > $(UNIT_DIR)-bench.log 2>&1
	$(UNIT_DIR)/bench/Vrti_tb +test=leaf_gap +period_ns=0.943 > $(UNIT_DIR)-leaf-gap.run.log 2>&1; \
	  grep "^leaf_gap\|^BENCH" $(UNIT_DIR)-leaf-gap.run.log; grep -q "^BENCH PASS" $(UNIT_DIR)-leaf-gap.run.log

# the top-level bench's burst test at three exact-unit multipliers (8 cycles a candidate), outside the sign-off list
# Verilator takes no defparam below the bench's own instances, so the top is compiled from a copy with that default.
BENCH_EXACT3 := $(UNIT_DIR)/bench_exact3

.PHONY: bench-exact3
bench-exact3:
	@mkdir -p $(BENCH_EXACT3)/rtl
	sed 's/parameter int EXACT_MULTIPLIERS = 6/parameter int EXACT_MULTIPLIERS = 3/' rtl/rti_top.sv > $(BENCH_EXACT3)/rtl/rti_top.sv
	grep -q "EXACT_MULTIPLIERS = 3" $(BENCH_EXACT3)/rtl/rti_top.sv
	$(VERILATOR_UNIT) --top-module rti_bench_exact3_tb --Mdir $(BENCH_EXACT3)/obj \
		tb/rti_model_pkg.sv tb/rti_tb.sv tests/unit/rti_bench_exact3_tb.sv $(BENCH_EXACT3)/rtl/rti_top.sv \
		$(filter-out rtl/rti_top.sv,$(TOP_RTL)) $(TILE_RTL) $(UNIT_MODELS) > $(UNIT_DIR)-bench-exact3.log 2>&1
	$(BENCH_EXACT3)/obj/Vrti_bench_exact3_tb +test=leaf_ends_after_burst +period_ns=0.943 > $(UNIT_DIR)-bench-exact3.run.log 2>&1; \
	  grep "^exact unit\|^leaf_ends_after_burst\|^BENCH" $(UNIT_DIR)-bench-exact3.run.log; grep -q "^BENCH PASS" $(UNIT_DIR)-bench-exact3.run.log

# flat timing of both levels
.PHONY: flat-timing flat-timing-bad
flat-timing: $(TOP)/final.odb $(TILE)/final.odb
	set -o pipefail; scripts/flat_timing.sh | tee $(TOP)/reports/flat_timing.txt

# the check must fail on a tile SPEF with a net left out, and on a shift session with scan_en held
# at its port, where OpenSTA passes no rising edge through the clock gates
flat-timing-bad: $(TILE)/final.odb
	@mkdir -p build/flat_timing
	env TILE_DIR=build/rti_tile BAD_DIR=build/flat_timing/missing_net tclsh tests/cases/flat_missing_net.tcl
	if env LEVEL=rti_tile TILE_DIR=build/flat_timing/missing_net CORNERS=SS MODES=func OUT_DIR=build/flat_timing/missing_net scripts/flat_timing.sh > build/flat_timing/missing_net.log 2>&1; then \
	  echo "flat timing passed a tile SPEF with a net left out"; exit 1; fi
	$(call bad_seen,flat-timing,build/flat_timing/missing_net.log,^FAIL annotation SS func)
	if env LEVEL=rti_tile CORNERS=SS MODES=shift EXTRA_SDC=tests/cases/flat_shift_port_case.tcl OUT_DIR=build/flat_timing/shift_port_case scripts/flat_timing.sh > build/flat_timing/shift_port_case.log 2>&1; then \
	  echo "flat timing passed a shift session whose clock gates pass no rising edge"; exit 1; fi
	$(call bad_seen,flat-timing,build/flat_timing/shift_port_case.log,^FAIL clock_arrival SS shift)

# hand-off views
# Each level's folder holds the flow's GDS, LEF, Liberty, netlist, SPEF and scan chain list under the
# level's name, and the SDC of each mode. ASAP7 has one set of extraction rules, so the SPEF of every corner is
# the same extraction. Every view is read back by the tool that takes it, and read_back.txt is
# written only when all of them were read.
VIEW_CORNERS := SS TT FF
STA := sta -no_init -no_splash -threads $(THREADS) -exit

# view_step NAME, COMMAND: one writer or reader of a level's views, logged beside the folders
define view_step
	@if ! $(2) > $(VIEWS)/logs/$*_$(1).log 2>&1; then tail -20 $(VIEWS)/logs/$*_$(1).log; echo "$* $(1) failed"; exit 1; fi
endef

$(VIEWS)/rti_tile/read_back.txt: $(TILE)/rti_tile.lef $(TILE)/rti_tile_SS.lib $(TILE)/rti_tile_TT.lib $(TILE)/rti_tile_FF.lib
$(VIEWS)/rti_top/read_back.txt: $(TOP)/rti_top.lef $(TOP)/rti_top_SS.lib $(TOP)/rti_top_TT.lib $(TOP)/rti_top_FF.lib \
	$(VIEWS)/rti_tile/read_back.txt
$(VIEWS)/rti_top/read_back.txt: private VIEW_BLOCK_LIBS := $(VIEWS)/rti_tile/rti_tile_SS.lib

$(VIEWS)/%/read_back.txt: build/%/final.odb build/%/final.gds \
	$(call stamp,constraints/%.sdc scripts/views/mode_sdc.tcl scripts/views/read_lef.tcl scripts/views/read_timing.tcl scripts/views/read_gds.py)
	@mkdir -p $(@D) $(VIEWS)/logs
	rm -f $@
	cp build/$*/final.gds $(@D)/$*.gds
	cp build/$*/$*.lef $(@D)/$*.lef
	cp build/$*/final.v $(@D)/$*.v
	cp build/$*/scan_chains.txt $(@D)/$*_scan_chains.txt
	for corner in $(VIEW_CORNERS); do \
	  cp build/$*/$*_$$corner.lib $(@D)/$*_$$corner.lib && cp build/$*/final.spef $(@D)/$*_$$corner.spef || exit 1; \
	done
	$(call view_step,sdc_func,env LEVEL=$* MODE=func ODB=build/$*/final.odb SPEF=build/$*/final.spef \
	  BLOCK_LIBS="$(VIEW_BLOCK_LIBS)" VIEW=$(@D)/$*_func.sdc $(OPENROAD) scripts/views/mode_sdc.tcl)
	$(call view_step,sdc_shift,env LEVEL=$* MODE=shift ODB=build/$*/final.odb SPEF=build/$*/final.spef \
	  BLOCK_LIBS="$(VIEW_BLOCK_LIBS)" VIEW=$(@D)/$*_shift.sdc $(OPENROAD) scripts/views/mode_sdc.tcl)
	$(call view_step,read_lef,env LEVEL=$* LEF=$(@D)/$*.lef $(OPENROAD) scripts/views/read_lef.tcl)
	$(call view_step,read_SS,env LEVEL=$* VIEWS_DIR=$(@D) CORNER=SS BLOCK_LIBS="$(VIEW_BLOCK_LIBS)" $(STA) scripts/views/read_timing.tcl)
	$(call view_step,read_TT,env LEVEL=$* VIEWS_DIR=$(@D) CORNER=TT BLOCK_LIBS="$(VIEW_BLOCK_LIBS)" $(STA) scripts/views/read_timing.tcl)
	$(call view_step,read_FF,env LEVEL=$* VIEWS_DIR=$(@D) CORNER=FF BLOCK_LIBS="$(VIEW_BLOCK_LIBS)" $(STA) scripts/views/read_timing.tcl)
	$(call view_step,read_func,env LEVEL=$* VIEWS_DIR=$(@D) CORNER=SS MODE=func BLOCK_LIBS="$(VIEW_BLOCK_LIBS)" $(STA) scripts/views/read_timing.tcl)
	$(call view_step,read_shift,env LEVEL=$* VIEWS_DIR=$(@D) CORNER=SS MODE=shift BLOCK_LIBS="$(VIEW_BLOCK_LIBS)" $(STA) scripts/views/read_timing.tcl)
	$(call view_step,read_gds,$(PYTHON_EXE) scripts/views/read_gds.py $* $(@D)/$*.gds)
	cat $(foreach step,read_lef read_SS read_TT read_FF read_func read_shift read_gds,$(VIEWS)/logs/$*_$(step).log) \
	  | sed -n 's/^VIEW //p' > $@.new
	mv $@.new $@
	@cat $@

# every reader must fail on a scratch copy of the tile's views with one view cut to half its length,
# and the parasitics' reader on a SPEF without the first net's parasitics
.PHONY: views-bad
VIEWS_BAD := build/views_bad

# view_bad VIEW, COMMAND: COMMAND reads the copy in which VIEW is cut
define view_bad
	rm -rf $(VIEWS_BAD)/rti_tile && cp -r $(VIEWS)/rti_tile $(VIEWS_BAD)/rti_tile
	head -c $$(( $$(stat -c %s $(VIEWS)/rti_tile/$(1)) / 2 )) $(VIEWS)/rti_tile/$(1) > $(VIEWS_BAD)/rti_tile/$(1)
	if $(2) > $(VIEWS_BAD)/$(1).log 2>&1; then echo "the read-back passed $(1) cut to half its length"; exit 1; fi
	@echo "views-bad: the read-back failed on $(1) cut to half, as it must: $$(tail -1 $(VIEWS_BAD)/$(1).log)"
endef

views-bad: $(VIEWS)/rti_tile/read_back.txt
	@mkdir -p $(VIEWS_BAD)
	$(call view_bad,rti_tile.lef,env LEVEL=rti_tile LEF=$(VIEWS_BAD)/rti_tile/rti_tile.lef $(OPENROAD) scripts/views/read_lef.tcl)
	$(call view_bad,rti_tile_TT.lib,env LEVEL=rti_tile VIEWS_DIR=$(VIEWS_BAD)/rti_tile CORNER=TT BLOCK_LIBS= $(STA) scripts/views/read_timing.tcl)
	$(call view_bad,rti_tile_TT.spef,env LEVEL=rti_tile VIEWS_DIR=$(VIEWS_BAD)/rti_tile CORNER=TT BLOCK_LIBS= $(STA) scripts/views/read_timing.tcl)
	$(call view_bad,rti_tile.v,env LEVEL=rti_tile VIEWS_DIR=$(VIEWS_BAD)/rti_tile CORNER=TT BLOCK_LIBS= $(STA) scripts/views/read_timing.tcl)
	$(call view_bad,rti_tile_shift.sdc,env LEVEL=rti_tile VIEWS_DIR=$(VIEWS_BAD)/rti_tile CORNER=SS MODE=shift BLOCK_LIBS= $(STA) scripts/views/read_timing.tcl)
	$(call view_bad,rti_tile_scan_chains.txt,env LEVEL=rti_tile VIEWS_DIR=$(VIEWS_BAD)/rti_tile CORNER=SS MODE=func BLOCK_LIBS= $(STA) scripts/views/read_timing.tcl)
	$(call view_bad,rti_tile.gds,$(PYTHON_EXE) scripts/views/read_gds.py rti_tile $(VIEWS_BAD)/rti_tile/rti_tile.gds)
	rm -rf $(VIEWS_BAD)/rti_tile && cp -r $(VIEWS)/rti_tile $(VIEWS_BAD)/rti_tile
	awk '/^\*D_NET/ && !cut {skip = 1; cut = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	  $(VIEWS)/rti_tile/rti_tile_TT.spef > $(VIEWS_BAD)/rti_tile/rti_tile_TT.spef
	if env LEVEL=rti_tile VIEWS_DIR=$(VIEWS_BAD)/rti_tile CORNER=TT BLOCK_LIBS= $(STA) scripts/views/read_timing.tcl \
	  > $(VIEWS_BAD)/spef_net.log 2>&1; then echo "the read-back passed a SPEF without the first net's parasitics"; exit 1; fi
	@echo "views-bad: the read-back failed on rti_tile_TT.spef without the first net's parasitics, as it must: $$(tail -1 $(VIEWS_BAD)/spef_net.log)"
