SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS := 4
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -c
export FLOW_HOME ?= /opt/orfs/flow

TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_RTL ?= rtl/rti_top.sv $(sort $(wildcard rtl/control/*.sv rtl/exact/*.sv rtl/stream/*.sv rtl/common/*.sv))

TILE := build/rti_tile
TOP := build/rti_top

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

.PHONY: tile-check-bad tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-global tile-stitch tile-place tile-timing \
	tile-abstract tile-check ci-flow \
	top-synth top-floorplan top-pins top-macros top-pdn top-scan top-global top-stitch top-place top-timing \
	top-check flow-clean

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
tile-abstract: $(TILE)/rti_tile.lef $(TILE)/rti_tile_SS.lib $(TILE)/rti_tile_TT.lib $(TILE)/rti_tile_FF.lib

$(TILE)/%: export DESIGN := rti_tile
$(TILE)/%: export OUT_DIR := $(TILE)
$(TILE)/%: export EXTRA_LEFS :=
$(TILE)/%: export EXTRA_LIBS :=
$(TILE)/%: export SCAN_GROUPS := clk 0 3
$(TILE)/%: export PLACE_DENSITY := 0.65
$(TILE)/%: export PLACE_TIMING_DRIVEN := 1
$(TILE)/%: export GAIN_BUFFERING := 0

$(TILE)/1_synth.v: flow/synth.tcl flow/platform.tcl $(TILE_RTL)
	$(call run,synth,env RTL_FILES="$(TILE_RTL)" BLOCK_LIBS="" PERIOD_PS=943 $(YOSYS) flow/synth.tcl)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v flow/floorplan_tile.tcl constraints/rti_tile.sdc
	$(call run,floorplan,$(OPENROAD) flow/floorplan_tile.tcl)

$(TILE)/3_pins.odb: $(TILE)/2_floorplan.odb flow/pins_tile.tcl
	$(call run,pins,$(OPENROAD) flow/pins_tile.tcl)

$(TILE)/5_pdn.odb: $(TILE)/3_pins.odb flow/pdn_tile.tcl
	$(call run,pdn,$(OPENROAD) flow/pdn_tile.tcl)

$(TILE)/6_scan.odb: $(TILE)/5_pdn.odb flow/scan_swap.tcl
	$(call run,scan_swap,$(OPENROAD) flow/scan_swap.tcl)

$(TILE)/7_global.odb: $(TILE)/6_scan.odb flow/global_place.tcl
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(TILE)/8_stitch.odb: $(TILE)/7_global.odb flow/scan_stitch.tcl
	$(call run,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(TILE)/9_placed.odb: $(TILE)/8_stitch.odb flow/detail_place.tcl
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(TILE)/reports/timing_placed.rpt: $(TILE)/9_placed.odb flow/timing_report.tcl
	$(call run,timing,$(OPENROAD) flow/timing_report.tcl)

$(TILE)/rti_tile.lef: $(TILE)/9_placed.odb flow/abstract_lef.tcl
	$(call run,abstract_lef,$(OPENROAD) flow/abstract_lef.tcl)

$(TILE)/rti_tile_%.lib: $(TILE)/9_placed.odb flow/abstract_lib.tcl
	$(call run,abstract_lib_$*,env CORNER=$* $(OPENROAD) flow/abstract_lib.tcl)

tile-check: $(TILE)/8_stitch.odb
	env ODB=$< LEVEL=rti_tile $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a pin on the wrong edge
tile-check-bad: $(TILE)/8_stitch.odb
	env ODB=$< BAD_ODB=$(TILE)/bad_pin_edge.odb $(OPENROAD) tests/cases/bad_pin_edge.tcl > $(TILE)/logs/bad_pin_edge.log 2>&1
	if env ODB=$(TILE)/bad_pin_edge.odb LEVEL=rti_tile $(OPENROAD) scripts/check_floorplan.tcl > $(TILE)/logs/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a pin on the west edge"; exit 1; fi
	grep -q "^FAIL pin_edges" $(TILE)/logs/check_bad.log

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

$(TOP)/%: export DESIGN := rti_top
$(TOP)/%: export OUT_DIR := $(TOP)
$(TOP)/%: export EXTRA_LEFS := $(TILE)/rti_tile.lef
$(TOP)/%: export EXTRA_LIBS := $(TILE)/rti_tile_SS.lib
$(TOP)/%: export SCAN_GROUPS := clk 32 91 hclk 92 95
$(TOP)/%: export PLACE_DENSITY := 0.60
$(TOP)/%: export PLACE_TIMING_DRIVEN := 1
$(TOP)/%: export GAIN_BUFFERING := 1

$(TOP)/1_synth.v: flow/synth.tcl flow/platform.tcl $(TOP_RTL) $(TILE)/rti_tile_SS.lib
	$(call run,synth,env RTL_FILES="$(TOP_RTL)" BLOCK_LIBS="$(TILE)/rti_tile_SS.lib" PERIOD_PS=943 $(YOSYS) flow/synth.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/floorplan_top.tcl constraints/rti_top.sdc $(TILE)/rti_tile.lef $(TILE)/rti_tile_SS.lib
	$(call run,floorplan,$(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/3_pins.odb: $(TOP)/2_floorplan.odb flow/pins_top.tcl
	$(call run,pins,$(OPENROAD) flow/pins_top.tcl)

$(TOP)/4_macros.odb: $(TOP)/3_pins.odb flow/macros_top.tcl
	$(call run,macros,$(OPENROAD) flow/macros_top.tcl)

$(TOP)/5_pdn.odb: $(TOP)/4_macros.odb flow/pdn_top.tcl
	$(call run,pdn,$(OPENROAD) flow/pdn_top.tcl)

$(TOP)/6_scan.odb: $(TOP)/5_pdn.odb flow/scan_swap.tcl
	$(call run,scan_swap,$(OPENROAD) flow/scan_swap.tcl)

$(TOP)/7_global.odb: $(TOP)/6_scan.odb flow/global_place.tcl
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(TOP)/8_stitch.odb: $(TOP)/7_global.odb flow/scan_stitch.tcl
	$(call run,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(TOP)/9_placed.odb: $(TOP)/8_stitch.odb flow/detail_place.tcl
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(TOP)/reports/timing_placed.rpt: $(TOP)/9_placed.odb flow/timing_report.tcl
	$(call run,timing,$(OPENROAD) flow/timing_report.tcl)

top-check: $(TOP)/8_stitch.odb
	env ODB=$< LEVEL=rti_top $(OPENROAD) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(TILE) $(TOP)

# ci
# The groups run side by side under make -j 4; the top's early check waits for the tile flow,
# whose views it reads. The exact unit's bench takes about ten minutes to compile at each M, so
# it is run by hand (make unit-exact) and left out of CI.
.PHONY: ci ci-top-function ci-tile-function ci-tile-flow ci-top-early
ci: ci-top-function ci-tile-function ci-top-early unit-tile unit-stream unit-control

ci-top-function:
	signoff run signoff/rti_top.toml -j 6 --only lock,design,bench,mutants --out build/ci/top-function

ci-tile-function:
	signoff run signoff/rti_tile.toml -j 4 --only lock,design,bench,mutants --out build/ci/tile-function

ci-tile-flow:
	$(MAKE) ci-flow
	signoff run signoff/rti_tile.toml --early build/rti_tile/8_stitch.odb --out build/ci/tile-early

ci-top-early: ci-tile-flow
	$(MAKE) top-synth tile-abstract
	signoff run signoff/rti_top.toml --early build/rti_top/1_synth.v --out build/ci/top-early

# unit benches
UNIT_DIR := build/unit
VERILATOR_UNIT := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	--output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 -Itb
UNIT_MODELS := tests/models/ICGx2_ASAP7_75t_L.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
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
$(TOP)/sram_access.odb: $(TOP)/9_placed.odb flow/sram_access.tcl
	$(call run,sram_access,$(OPENROAD) flow/sram_access.tcl)

# layout pictures
%/placed.png: %/9_placed.odb flow/picture.tcl flow/picture_view.tcl
	env ODB=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(@D)/logs/picture.log 2>&1
	test -s $@
