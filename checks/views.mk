# checks of the views handed to the level above, against the routed layout

ifndef CHECK_RESULTS
include checks/checks.mk
endif

VIEW_DESIGN ?= hondara_mtx
VIEW_DIR ?= build/flow/final/views
VIEW_DEF ?= build/flow/final/$(VIEW_DESIGN).def
VIEW_LEF ?= $(VIEW_DIR)/$(VIEW_DESIGN).lef
VIEW_SDC ?= constraints/hondara_mtx.views.sdc
VIEW_CASES := $(CASES)/views
VIEW_CELL_LEFS = $(foreach vt,L SL R,--cell-lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--cell-lef $(CHECK_PLATFORM)/lef/fakeram_256x64.lef

# The level above routes over the block on these layers, so the abstract may
# close none of the tracks that the layout leaves free there.
VIEW_OPEN_LAYERS ?= M6 M7

# timing models: port paths of every stream and both clock pins, at each corner
VIEW_CORNERS ?= SS TT FF
VIEW_INPUTS ?= obs_data[0] obs_valid stim_ready log_ready
VIEW_OUTPUTS ?= stim_data[0] stim_valid log_data[0] log_valid obs_ready
VIEW_CLOCKS ?= clk_core clk_trace
VIEW_TOLERANCE_PS ?= 2
corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),--model $(corner)=$(VIEW_DIR)/$(VIEW_DESIGN)_$(call corner_name,$(corner)).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(VIEW_DIR)/$(VIEW_DESIGN)_$(call corner_name,$(corner)).spef)
VIEW_TIMER = $(CHECK_PNR) -threads $(CHECK_THREADS)

.PHONY: views-checks views-selftest check-view-lef check-view-liberty

check-view-lef:
	$(call run_check,view_lef,$(CHECK_PYTHON) checks/view_lef.py --lef $(VIEW_LEF) --def $(VIEW_DEF) \
	  --tech-lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEW_CELL_LEFS) --design $(VIEW_DESIGN) \
	  --open-layers $(VIEW_OPEN_LAYERS) --results $(CHECK_RESULTS))

check-view-liberty:
	$(call run_check,view_liberty,$(CHECK_PYTHON) checks/view_liberty.py $(VIEW_MODELS) $(VIEW_SPEFS) \
	  --def $(VIEW_DEF) --sdc $(VIEW_SDC) --platform $(CHECK_PLATFORM) --timer "$(VIEW_TIMER)" \
	  --inputs '$(VIEW_INPUTS)' --outputs '$(VIEW_OUTPUTS)' --clocks $(VIEW_CLOCKS) --tolerance $(VIEW_TOLERANCE_PS) \
	  --work $(CHECK_DIR)/view_liberty --results $(CHECK_RESULTS))

# both, whatever the first gives; the layer stack of the GDS is check-gds-layers
views-checks:
	@status=0; for name in view-lef view-liberty; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || status=1; \
	done; exit $$status

# each check on bad inputs of tests/cases/checks/views, where it must fail
VIEW_SELFTESTS := view-lef-strap view-lef-tracks view-lef-pin view-liberty
.PHONY: $(addprefix selftest-,$(VIEW_SELFTESTS))

selftest-view-lef-strap:
	$(call expect_fail,view_lef,$(CHECK_PYTHON) checks/view_lef.py --lef $(VIEW_CASES)/lef_bare_strap_end.lef \
	  --def $(VIEW_CASES)/lef_case.def --tech-lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --results $(SELFTEST_RESULTS),north end of the VSS strap at x 6.000 is no pin)

selftest-view-lef-tracks:
	$(call expect_fail,view_lef,$(CHECK_PYTHON) checks/view_lef.py --lef $(VIEW_CASES)/lef_whole_obstruction.lef \
	  --def $(VIEW_CASES)/lef_case.def --tech-lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --results $(SELFTEST_RESULTS),LEF closes 144 of the 144 M7 tracks)

selftest-view-lef-pin:
	$(call expect_fail,view_lef,$(CHECK_PYTHON) checks/view_lef.py --lef $(VIEW_CASES)/lef_pin_layer.lef \
	  --def $(VIEW_CASES)/lef_case.def --tech-lef $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --results $(SELFTEST_RESULTS),pin stim_ready shapes differ)

selftest-view-liberty:
	$(call expect_fail,view_liberty,$(CHECK_PYTHON) checks/view_liberty.py \
	  --model FF=$(VIEW_CASES)/liberty_slow_clock_to_output.lib --def $(VIEW_CASES)/liberty_case.def \
	  --sdc $(VIEW_CASES)/liberty_case.sdc --platform $(CHECK_PLATFORM) --timer "$(VIEW_TIMER)" \
	  --inputs stim_ready --outputs stim_valid --clocks clk_core \
	  --work $(SELFTEST_DIR)/view_liberty --results $(SELFTEST_RESULTS),FF stim_valid late rise 131.0 ps in the model)

views-selftest:
	@status=0; for name in $(VIEW_SELFTESTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$name || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-selftest: every view check failed on its bad input"; \
	else echo "views-selftest: some view check did not fail as it should"; fi; exit $$status
