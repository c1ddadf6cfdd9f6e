include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := hondara_mtx

# One layout serves both grades. It is built at the 1 GHz grade's periods,
# which the constraints read, and signed off at 800 MHz as well.
export CORE_PERIOD_PS := 1000
export TRACE_PERIOD_PS := 1333
PERIOD_VARS := CORE=$(CORE_PERIOD_PS) TRACE=$(TRACE_PERIOD_PS)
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
SYNTH_VARS := $(PERIOD_VARS) LANES=$(LANES) LEAK=$(SYNTH_LEAK_PRICE) GATE=$(SYNTH_CLOCK_GATE) DONT_USE=$(SYNTH_DONT_USE) THREADS=$(THREADS)

# layout
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) OR_SEED=1 DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOORPLAN_INPUTS := $(NETLIST) $(SYNTH_DIR)/cell_mix.txt flow/scripts/outline.py flow/config.mk tools/tools.mk $(SDC) \
	flow/scripts/place_pins.tcl signoff/hondara_mtx.release_1_2.def flow/scripts/place_macros.tcl flow/scripts/power_grid.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/place_clock_gates.tcl flow/scripts/floorplan_plan.tcl \
	flow/scripts/supply_pins.tcl flow/scripts/after_power_grid.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb flow/config.mk flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl \
	flow/scripts/report_timing.tcl $(SDC)
PLACED_DEF := $(BUILD)/place/$(DESIGN).place.def
PLACED_NETLIST := $(BUILD)/place/$(DESIGN).place.v
CTS_INPUTS := $(RESULTS)/3_6_place_repair_timing.odb flow/config.mk tools/tools.mk \
	flow/scripts/before_clock_tree.tcl flow/scripts/after_clock_tree.tcl flow/scripts/sram_clocks.tcl flow/scripts/scan_restitch.tcl \
	flow/scripts/hold_repair.tcl flow/scripts/report_timing.tcl $(SDC)
GRT_INPUTS := $(RESULTS)/4_cts.odb flow/config.mk tools/tools.mk flow/scripts/hold_repair.tcl \
	flow/scripts/report_timing.tcl $(SDC)
ROUTE_INPUTS := $(RESULTS)/5_1_grt.odb flow/config.mk tools/tools.mk flow/scripts/report_timing.tcl $(SDC)
# Sign-off read the worst hold ends of run r40 about 2 ps below the flow's
# own extraction at FF (2.8 against 4.7 ps, 3.0 against 5.2 ps), so every end
# below 7 ps gets a delay cell, to stay above release 1.3's 3.7 ps.
HOLD_ECO_MARGIN := 7
HOLD_ECO_BUFFER := HB1xp67_ASAP7_75t_L
ECO_VARS := $(PERIOD_VARS) MARGIN=$(HOLD_ECO_MARGIN) BUFFER=$(HOLD_ECO_BUFFER)
ECO_INPUTS := $(RESULTS)/5_3_fillcell.odb flow/config.mk tools/tools.mk flow/scripts/hold_eco.tcl $(SDC)
FINAL := $(BUILD)/final
FINAL_INPUTS := $(RESULTS)/5_route.odb flow/config.mk tools/tools.mk flow/scripts/write_def.tcl \
	flow/scripts/report_timing.tcl flow/scripts/check_gds.py $(SDC)
HANDOFF_INPUTS := $(FINAL)/$(DESIGN).def flow/scripts/write_views.tcl flow/scripts/abstract_upper_layers.py \
	flow/platform/make_platform.py constraints/hondara_mtx.views.sdc $(SDC)

# worst paths of both modes, one corner a session: $(call timing,DATABASE,FOLDER,CLOCKS[,SPEF|global_route])
define timing
	mkdir -p $(2)
	for mode in func shift; do for corner in slow fast; do \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_CLOCKS=$(3) $(if $(filter global_route,$(4)),FLOW_GLOBAL_ROUTE=1,$(if $(4),FLOW_SPEF=$(4))) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DB=$(1) \
	  FLOW_SDC=constraints/hondara_mtx.$$mode.sdc FLOW_REPORT=$(2)/timing.$$mode.$$corner.rpt \
	  $(PNR_BATCH) flow/scripts/report_timing.tcl > $(2)/timing.$$mode.$$corner.log 2>&1 || { tail -20 $(2)/timing.$$mode.$$corner.log; exit 1; }; \
	done; done
	grep -h "setup wns" $(2)/timing.func.slow.log $(2)/timing.func.fast.log $(2)/timing.shift.slow.log $(2)/timing.shift.fast.log
	grep -h "^hold buffers" $(2)/timing.func.slow.log
endef

# worst 50 setup ends of each clock at SS, by class: $(call setup_classes,DATABASE,FOLDER,CLOCKS[,SPEF])
define setup_classes
	FLOW_DB=$(1) FLOW_CLOCKS=$(3) $(if $(4),FLOW_SPEF=$(4)) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETUP_ENDS=50 \
	  FLOW_SETUP_CLASSES=$(2)/setup_classes.txt $(PNR_BATCH) flow/scripts/setup_classes.tcl > $(2)/setup_classes.log 2>&1 \
	  || { tail -5 $(2)/setup_classes.log; exit 1; }
	sed -n '/^$$/,$$p' $(2)/setup_classes.txt
endef

.PHONY: all platform synth floorplan place cts grt route eco do-eco final handoff signoff ci-flow equiv early early-both check-floorplan report
.PHONY: signoff-timing equiv-final picture-final layout-figures pictures ir-estimate clean do-platform do-synth do-floorplan do-place do-cts do-grt do-route do-final do-handoff

all: final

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
	@if $(STAMP) check $(STAMPS)/floorplan --var '$(PERIOD_VARS)' $(FLOORPLAN_INPUTS) $(PLATFORM_DIR); then echo "floorplan: up to date"; \
	else $(MAKE) --no-print-directory do-floorplan && $(STAMP) write $(STAMPS)/floorplan --var '$(PERIOD_VARS)' $(FLOORPLAN_INPUTS) $(PLATFORM_DIR); fi

# The flow's results go with the floorplan, so the later stages are redone.
do-floorplan:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(BUILD)/floorplan && mkdir -p $(BUILD)/floorplan
	rm -f $(addprefix $(STAMPS)/,place cts grt route final handoff)
	$(PYTHON) flow/scripts/outline.py --cell-mix $(SYNTH_DIR)/cell_mix.txt \
	  --out $(BUILD)/floorplan/outline.mk --record $(BUILD)/floorplan/outline.txt
	$(ORFS) do-yosys do-1_synth
	$(ORFS) do-floorplan
	FLOW_DB=$(RESULTS)/2_floorplan.odb FLOW_DEF=$(BUILD)/floorplan/$(DESIGN).floorplan.def $(PNR_BATCH) flow/scripts/write_def.tcl

place: floorplan
	@if $(STAMP) check $(STAMPS)/place --var '$(PERIOD_VARS)' $(PLACE_INPUTS); then echo "place: up to date"; \
	else $(MAKE) --no-print-directory do-place && $(STAMP) write $(STAMPS)/place --var '$(PERIOD_VARS)' $(PLACE_INPUTS); fi

do-place:
	$(ORFS) do-place do-3_6_place_repair_timing
	FLOW_DB=$(RESULTS)/3_6_place_repair_timing.odb FLOW_DEF=$(PLACED_DEF) FLOW_NETLIST=$(PLACED_NETLIST) \
	  $(PNR_BATCH) flow/scripts/write_def.tcl
	$(MAKE) --no-print-directory report

report:
	$(call timing,$(RESULTS)/3_6_place_repair_timing.odb,$(BUILD)/place,ideal)
	$(call setup_classes,$(RESULTS)/3_6_place_repair_timing.odb,$(BUILD)/place,ideal)

# The tree starts from the repaired placement, which the flow's own clock
# tree step would not read.
cts: place
	@if $(STAMP) check $(STAMPS)/cts --var '$(PERIOD_VARS)' $(CTS_INPUTS); then echo "cts: up to date"; \
	else $(MAKE) --no-print-directory do-cts && $(STAMP) write $(STAMPS)/cts --var '$(PERIOD_VARS)' $(CTS_INPUTS); fi

do-cts:
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call timing,$(RESULTS)/4_cts.odb,$(BUILD)/cts,propagated)

# global routing and its repair, judged before detailed routing
grt: cts
	@if $(STAMP) check $(STAMPS)/grt --var '$(PERIOD_VARS)' $(GRT_INPUTS); then echo "grt: up to date"; \
	else $(MAKE) --no-print-directory do-grt && $(STAMP) write $(STAMPS)/grt --var '$(PERIOD_VARS)' $(GRT_INPUTS); fi

do-grt:
	$(ORFS) do-5_1_grt
	mkdir -p $(BUILD)/grt
	grep -h -A12 "Final congestion report" $(LOGS)/5_1_grt.log | tee $(BUILD)/grt/congestion.txt
	$(call timing,$(RESULTS)/5_1_grt.odb,$(BUILD)/grt,propagated,global_route)

route: grt
	@if $(STAMP) check $(STAMPS)/route --var '$(PERIOD_VARS)' $(ROUTE_INPUTS); then echo "route: up to date"; \
	else $(MAKE) --no-print-directory do-route && $(STAMP) write $(STAMPS)/route --var '$(PERIOD_VARS)' $(ROUTE_INPUTS); fi

do-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(BUILD)/route
	cp $(BUILD)/grt/congestion.txt $(BUILD)/route/congestion.txt
	grep -h "Total wire length =\|Total number of vias\|Number of violations" $(LOGS)/5_2_route.log | tail -3 | tee $(BUILD)/route/route.txt

# hold at the fast corner alone on the routed database; the routed and
# filled database stays as the router left it, and the round writes the
# one that the last stage reads
eco: route
	@if $(STAMP) check $(STAMPS)/eco --var '$(ECO_VARS)' $(ECO_INPUTS); then echo "eco: up to date"; \
	else $(MAKE) --no-print-directory do-eco && $(STAMP) write $(STAMPS)/eco --var '$(ECO_VARS)' $(ECO_INPUTS); fi

do-eco:
	rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	for mode in shift func; do \
	  FLOW_ECO_MODE=$$mode FLOW_DB=$(RESULTS)/5_3_fillcell.odb FLOW_ECO_DB=$(RESULTS)/5_route.odb \
	  FLOW_SDC=constraints/hondara_mtx.$$mode.sdc FLOW_ECO_ENDS=$(BUILD)/eco/shift_ends.txt \
	  FLOW_ECO_REPORT=$(BUILD)/eco/hold_eco.$$mode.txt FLOW_ECO_SPEF=$(BUILD)/eco/routed.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  HOLD_SLACK_MARGIN=$(HOLD_ECO_MARGIN) HOLD_ECO_BUFFER=$(HOLD_ECO_BUFFER) \
	  $(PNR_BATCH) -threads $(THREADS) flow/scripts/hold_eco.tcl > $(BUILD)/eco/hold_eco.$$mode.log 2>&1 \
	  || { tail -20 $(BUILD)/eco/hold_eco.$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/eco/hold_eco.shift.txt $(BUILD)/eco/hold_eco.func.txt

# extraction, GDS and the files that sign-off reads
final: eco
	@if $(STAMP) check $(STAMPS)/final --var '$(PERIOD_VARS)' $(FINAL_INPUTS); then echo "final: up to date"; \
	else $(MAKE) --no-print-directory do-final && $(STAMP) write $(STAMPS)/final --var '$(PERIOD_VARS)' $(FINAL_INPUTS); fi

do-final:
	rm -f $(FINAL)/$(DESIGN).* $(FINAL)/*.log $(FINAL)/*.rpt* $(FINAL)/check_gds.txt && mkdir -p $(FINAL)
	$(ORFS) do-finish
	$(ORFS) do-gds
	FLOW_DB=$(RESULTS)/6_final.odb FLOW_DEF=$(FINAL)/$(DESIGN).def FLOW_NETLIST=$(FINAL)/$(DESIGN).v FLOW_NETLIST_LOGIC=1 \
	  $(PNR_BATCH) flow/scripts/write_def.tcl > $(FINAL)/write_def.log 2>&1
	cp $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds
	$(PYTHON) flow/scripts/check_gds.py $(FINAL)/$(DESIGN).gds --top $(DESIGN) --highest M7 \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt | tee $(FINAL)/check_gds.txt
	$(call timing,$(RESULTS)/6_final.odb,$(FINAL),propagated,$(RESULTS)/6_final.spef)

# abstract, timing views by corner, parasitics and constraints for the level above
handoff: final
	@if $(STAMP) check $(STAMPS)/handoff --var '$(PERIOD_VARS)' $(HANDOFF_INPUTS); then echo "handoff: up to date"; \
	else $(MAKE) --no-print-directory do-handoff && $(STAMP) write $(STAMPS)/handoff --var '$(PERIOD_VARS)' $(HANDOFF_INPUTS); fi

do-handoff:
	rm -rf $(FINAL)/views && mkdir -p $(FINAL)/views
	for view in slow typical fast; do \
	  FLOW_VIEW=$$view PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DB=$(RESULTS)/6_final.odb FLOW_SPEF=$(RESULTS)/6_final.spef \
	  FLOW_VIEWS=$(FINAL)/views $(PNR_BATCH) -threads $(THREADS) flow/scripts/write_views.tcl > $(FINAL)/views/$$view.log 2>&1 \
	  || { tail -20 $(FINAL)/views/$$view.log; exit 1; }; \
	done
# an SDC for each grade and mode
	for grade in "800mhz 1250 1666" "1ghz 1000 1333"; do set -- $$grade; for view in func shift; do \
	  FLOW_VIEW=$$view FLOW_GRADE=$$1 CORE_PERIOD_PS=$$2 TRACE_PERIOD_PS=$$3 PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_DB=$(RESULTS)/6_final.odb FLOW_SPEF=$(RESULTS)/6_final.spef FLOW_VIEWS=$(FINAL)/views \
	  $(PNR_BATCH) -threads $(THREADS) flow/scripts/write_views.tcl > $(FINAL)/views/$$1.$$view.log 2>&1 \
	  || { tail -20 $(FINAL)/views/$$1.$$view.log; exit 1; }; \
	done; done
	$(PYTHON) flow/scripts/abstract_upper_layers.py --closed $(FINAL)/views/$(DESIGN).closed.lef \
	  --exact $(FINAL)/views/$(DESIGN).exact.lef --out $(FINAL)/views/$(DESIGN).lef
	rm $(FINAL)/views/$(DESIGN).closed.lef $(FINAL)/views/$(DESIGN).exact.lef
# The kit's extraction rules hold a single model, so the three corners share
# one extraction.
	for corner in slow typical fast; do cp $(RESULTS)/6_final.spef $(FINAL)/views/$(DESIGN)_$$corner.spef; done
	cp flow/platform/make_platform.py $(FINAL)/views/make_platform.py
	ls -l $(FINAL)/views

check-floorplan: place
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(BUILD)/floorplan/$(DESIGN).floorplan.def \
	  --config flow/config.mk --outline $(BUILD)/floorplan/outline.mk --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --frame signoff/$(DESIGN).release_1_2.def | tee $(BUILD)/place/check_floorplan.txt

# what CI runs: the flow through placement, then its checks
ci-flow: check-floorplan
	FLOW_DB=$(RESULTS)/3_6_place_repair_timing.odb $(PNR_BATCH) flow/scripts/gate_checks.tcl > $(BUILD)/place/gate.log 2>&1 || true
	$(PYTHON) flow/scripts/flow_gate.py --timing $(BUILD)/place/timing.func.slow.log $(BUILD)/place/timing.shift.slow.log \
	  $(BUILD)/place/timing.func.fast.log $(BUILD)/place/timing.shift.fast.log --gate $(BUILD)/place/gate.log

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

# the routed layout, signal wires included
picture-final: final
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE_WIRES=1 FLOW_IMAGE_RESOLUTION=0.4 \
	  FLOW_IMAGE=$(FINAL)/layout.png openroad -no_init -exit -gui flow/scripts/save_image.tcl > $(FINAL)/picture.log 2>&1

# chain heads (distance, wire, shift hold at FF), what the spares cost, and
# the worst 50 FF hold ends of each clock by class
layout-figures: final
	FLOW_DB=$(FINAL_ODB) FLOW_SPEF=$(FINAL_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HEADS=$(FINAL)/chain_heads.txt \
	  $(PNR_BATCH) flow/scripts/chain_heads.tcl > $(FINAL)/chain_heads.log 2>&1 || { tail -5 $(FINAL)/chain_heads.log; exit 1; }
	FLOW_DB=$(FINAL_ODB) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SPARE_COST=$(FINAL)/spare_cost.txt \
	  $(PNR_BATCH) flow/scripts/spare_cost.tcl > $(FINAL)/spare_cost.log 2>&1 || { tail -5 $(FINAL)/spare_cost.log; exit 1; }
	FLOW_DB=$(FINAL_ODB) FLOW_SPEF=$(FINAL_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOLD_ENDS=50 \
	  FLOW_HOLD_CLASSES=$(FINAL)/hold_classes.txt $(PNR_BATCH) flow/scripts/hold_classes.tcl > $(FINAL)/hold_classes.log 2>&1 \
	  || { tail -5 $(FINAL)/hold_classes.log; exit 1; }
	cat $(FINAL)/chain_heads.txt $(FINAL)/spare_cost.txt
	sed -n '/^$$/,$$p' $(FINAL)/hold_classes.txt
	$(call setup_classes,$(FINAL_ODB),$(FINAL),propagated,$(FINAL_SPEF))

# the placed netlist against the RTL in functional mode; only a proof passes
equiv: place
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(THREADS) bash $(EQUIV_SCRIPT) $(BUILD)/equiv $(PLACED_NETLIST) \
	  $(SYNTH_DIR) "$(RTL)" "$(SYNTH_LIBS)"

# the routed netlist against the RTL in the same way
equiv-final: final
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(THREADS) bash $(EQUIV_SCRIPT) $(BUILD)/equiv_final $(FINAL_NETLIST) \
	  $(SYNTH_DIR) "$(RTL)" "$(SYNTH_LIBS)"

# The sign-off configurations give the grades' periods themselves, so the
# layout's periods are not passed on to them.
SIGNOFF := env -u CORE_PERIOD_PS -u TRACE_PERIOD_PS signoff
GRADES := $(DESIGN) $(DESIGN)_1ghz

early: place
	status=0; for config in $(GRADES); do \
	  $(SIGNOFF) run signoff/$$config.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early_$$config -j $(THREADS) || status=1; \
	done; exit $$status

# both grades side by side, each timing session on one core
EARLY_JOBS ?= 5
early-both: place
	mkdir -p $(BUILD)/signoff; pids=; \
	for config in $(GRADES); do \
	  $(SIGNOFF) run signoff/$$config.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early_$$config \
	    -j $(EARLY_JOBS) > $(BUILD)/signoff/early_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(GRADES); do tail -n 12 $(BUILD)/signoff/early_$$config.log; done; exit $$status

clean:
	rm -rf $(BUILD)

# the whole sign-off from a clean checkout: every level is rebuilt where its
# inputs changed, then the sign-off run and the project's own checks
FINAL_DEF := $(FINAL)/$(DESIGN).def
FINAL_GDS := $(FINAL)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL)/$(DESIGN).v
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
SIGNOFF_OUT := build/signoff
CHECK_NETLIST := $(FINAL_NETLIST)
CHECK_DEF := $(FINAL_DEF)
CHECK_DB := $(FINAL_ODB)
CHECK_SPEF := $(FINAL_SPEF)
CHECK_GDS := $(FINAL_GDS)
CHECK_PLATFORM := $(PLATFORM_DIR)

-include checks/checks.mk
-include checks/views.mk
include flow/pictures.mk
include tests/bench.mk

# both grades on the one layout, each with its own checks
signoff: final handoff
	status=0; \
	for config in $(GRADES); do $(SIGNOFF) run signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config || status=1; done; \
	for grade in 800mhz 1ghz; do $(MAKE) --no-print-directory own-checks CHECK_GRADE=$$grade || status=1; done; \
	$(MAKE) --no-print-directory views-checks || status=1; \
	$(MAKE) --no-print-directory bench-grades-verilator BENCH_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	for design in design.json design_1ghz.json; do \
	  $(MAKE) --no-print-directory bench-sim BENCH_DESIGN=$$design || status=1; \
	  $(MAKE) --no-print-directory bench-simulators BENCH_DESIGN=$$design BENCH_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	done; \
	exit $$status

# between layouts: slack and electrical rules alone
signoff-timing: final
	for config in $(GRADES); do \
	  $(SIGNOFF) run signoff/$$config.toml --only slack,electrical --out $(SIGNOFF_OUT)/timing_$$config || exit 1; \
	done

# protocol models, outside CI
.PHONY: model model-test
model:
	bash model/run_models.sh

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# the floorplan check must fail on the committed bad case
.PHONY: check-floorplan-selftest
check-floorplan-selftest: platform
	@case_dir=tests/cases/check_floorplan; \
	if $(PYTHON) flow/check_floorplan.py --def $$case_dir/placed.def --floorplan-def $$case_dir/placed.def \
	  --config $$case_dir/config.mk --outline $$case_dir/outline.mk \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --frame $$case_dir/frame.def > $(BUILD)/check_floorplan_selftest.txt 2>&1; then \
	  echo "floorplan check passed a bad layout"; exit 1; \
	elif grep -q FAIL $(BUILD)/check_floorplan_selftest.txt; then \
	  echo "floorplan check failed the bad layout with $$(grep -c FAIL $(BUILD)/check_floorplan_selftest.txt) findings, as it must"; \
	else \
	  echo "floorplan check stopped without a finding"; cat $(BUILD)/check_floorplan_selftest.txt; exit 1; \
	fi
