include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := hondara_mtx
LANES ?= 4
THREADS ?= 8
BUILD := build/flow
PYTHON ?= python3

ifndef RTL
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif
SDC := $(wildcard constraints/*.sdc)
# A stage runs again only when the content of its inputs changes, whatever
# the files' dates.
STAMP := $(PYTHON) flow/stamp.py
STAMPS := $(BUILD)/stamps

# platform
KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform/asap7_m7
PLATFORM_INPUTS := flow/platform/make_platform.py $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/openRoad/make_tracks.tcl

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x64.lib
SYNTH_INPUTS := $(RTL) $(SDC) $(SYNTH_SCRIPT_FILE) tools/tools.mk flow/scripts/cell_mix.py
SYNTH_VARS := LANES=$(LANES) LEAK=$(SYNTH_LEAK_PRICE) GATE=$(SYNTH_CLOCK_GATE) DONT_USE=$(SYNTH_DONT_USE) THREADS=$(THREADS)

# layout
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) OR_SEED=1 DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOORPLAN_INPUTS := $(NETLIST) $(SYNTH_DIR)/cell_mix.txt flow/scripts/outline.py flow/config.mk tools/tools.mk $(SDC) \
	flow/scripts/place_pins.tcl flow/scripts/place_macros.tcl flow/scripts/power_grid.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/place_clock_gates.tcl flow/scripts/floorplan_plan.tcl \
	flow/scripts/supply_pins.tcl flow/scripts/after_power_grid.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb flow/config.mk flow/scripts/scan_stitch.tcl \
	flow/scripts/report_timing.tcl $(SDC)
PLACED_DEF := $(BUILD)/place/$(DESIGN).place.def
PLACED_NETLIST := $(BUILD)/place/$(DESIGN).place.v

.PHONY: all platform synth floorplan place ci-flow equiv early check-floorplan report pictures ir-estimate clean
.PHONY: do-platform do-synth do-floorplan do-place

all: place

platform:
	@if $(STAMP) check $(STAMPS)/platform $(PLATFORM_INPUTS); then echo "platform: up to date"; \
	else $(MAKE) --no-print-directory do-platform && $(STAMP) write $(STAMPS)/platform $(PLATFORM_INPUTS); fi

do-platform:
	$(PYTHON) flow/platform/make_platform.py --kit $(KIT) --out $(PLATFORM_DIR)

synth: platform
	@if $(STAMP) check $(STAMPS)/synth --var '$(SYNTH_VARS)' $(SYNTH_INPUTS); then echo "synth: up to date"; \
	else $(MAKE) --no-print-directory do-synth && $(STAMP) write $(STAMPS)/synth --var '$(SYNTH_VARS)' $(SYNTH_INPUTS); fi

do-synth:
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/hondara_mtx.func.sdc SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/scripts/cell_mix.py $(NETLIST) --libs $(SYNTH_LIBS) --max-slvt 25 | tee $(SYNTH_DIR)/cell_mix.txt

floorplan: synth
	@if $(STAMP) check $(STAMPS)/floorplan $(FLOORPLAN_INPUTS) $(PLATFORM_DIR); then echo "floorplan: up to date"; \
	else $(MAKE) --no-print-directory do-floorplan && $(STAMP) write $(STAMPS)/floorplan $(FLOORPLAN_INPUTS) $(PLATFORM_DIR); fi

do-floorplan:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	$(PYTHON) flow/scripts/outline.py --cell-mix $(SYNTH_DIR)/cell_mix.txt \
	  --out $(BUILD)/floorplan/outline.mk --record $(BUILD)/floorplan/outline.txt
	$(ORFS) do-yosys do-1_synth
	$(ORFS) do-floorplan
	FLOW_DB=$(RESULTS)/2_floorplan.odb FLOW_DEF=$(BUILD)/floorplan/$(DESIGN).floorplan.def $(PNR_BATCH) flow/scripts/write_def.tcl

place: floorplan
	@if $(STAMP) check $(STAMPS)/place $(PLACE_INPUTS); then echo "place: up to date"; \
	else $(MAKE) --no-print-directory do-place && $(STAMP) write $(STAMPS)/place $(PLACE_INPUTS); fi

do-place:
	$(ORFS) do-place do-3_6_place_repair_timing
	FLOW_DB=$(RESULTS)/3_6_place_repair_timing.odb FLOW_DEF=$(PLACED_DEF) FLOW_NETLIST=$(PLACED_NETLIST) \
	  $(PNR_BATCH) flow/scripts/write_def.tcl
	$(MAKE) --no-print-directory report

# worst paths of both modes
report:
	mkdir -p $(BUILD)/place
	for mode in func shift; do \
	  FLOW_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DB=$(RESULTS)/3_6_place_repair_timing.odb \
	  FLOW_SDC=constraints/hondara_mtx.$$mode.sdc FLOW_REPORT=$(BUILD)/place/timing.$$mode.rpt \
	  $(PNR_BATCH) flow/scripts/report_timing.tcl > $(BUILD)/place/timing.$$mode.log 2>&1 || { tail -20 $(BUILD)/place/timing.$$mode.log; exit 1; }; \
	done

check-floorplan: place
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(BUILD)/floorplan/$(DESIGN).floorplan.def \
	  --config flow/config.mk --outline $(BUILD)/floorplan/outline.mk --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef | tee $(BUILD)/place/check_floorplan.txt

# what CI runs: the flow through placement, then its checks
ci-flow: check-floorplan
	FLOW_DB=$(RESULTS)/3_6_place_repair_timing.odb $(PNR_BATCH) flow/scripts/gate_checks.tcl > $(BUILD)/place/gate.log 2>&1 || true
	$(PYTHON) flow/scripts/flow_gate.py --timing $(BUILD)/place/timing.func.log $(BUILD)/place/timing.shift.log --gate $(BUILD)/place/gate.log

# static drop of the placed grid, an estimate at an assumed activity
ir-estimate: place
	mkdir -p $(BUILD)/place/ir
	FLOW_DB=$(RESULTS)/3_6_place_repair_timing.odb PLATFORM_DIR=$(PLATFORM_DIR) FLOW_IR_DIR=$(BUILD)/place/ir \
	  $(PNR_BATCH) flow/scripts/ir_estimate.tcl > $(BUILD)/place/ir/ir.log 2>&1
	grep -E "^Net|Percentage drop" $(BUILD)/place/ir/ir.log

# pictures of the floorplan with its grid and of the placed cells
pictures: place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(BUILD)/floorplan/$(DESIGN).floorplan.def \
	  FLOW_IMAGE=$(BUILD)/floorplan/floorplan.png openroad -no_init -exit -gui flow/scripts/save_image.tcl > $(BUILD)/floorplan/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(PLACED_DEF) FLOW_IMAGE_GRID=0 \
	  FLOW_IMAGE=$(BUILD)/place/placement.png openroad -no_init -exit -gui flow/scripts/save_image.tcl > $(BUILD)/place/picture.log 2>&1

# the placed netlist against the RTL in functional mode; only a proof passes
equiv: place
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(THREADS) bash $(EQUIV_SCRIPT) $(BUILD)/equiv $(PLACED_NETLIST) \
	  $(SYNTH_DIR) "$(RTL)" "$(SYNTH_LIBS)"

early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(THREADS)

clean:
	rm -rf $(BUILD)

# protocol models, outside CI
.PHONY: model model-test
model:
	bash model/run_models.sh

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
