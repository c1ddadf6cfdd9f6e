# release 1.4: stop on mismatch, as a metal-only ECO on release 1.3's
# routed database

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/design.patch
ECO_COPIED := rtl tb model tests/test_model.py tests/cases design.json
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")
ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).synth.v

.PHONY: eco-sources do-eco-sources eco-synth eco-model-test

# the locked sources, copied and patched
eco-sources:
	@if $(STAMP) check $(STAMPS)/eco_sources $(ECO_COPIED) $(ECO_PATCHES) && [ -d $(ECO_SRC) ]; then echo "eco sources: up to date"; \
	else $(MAKE) --no-print-directory do-eco-sources && $(STAMP) write $(STAMPS)/eco_sources $(ECO_COPIED) $(ECO_PATCHES); fi

do-eco-sources:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/test_model.py tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch --no-backup-if-mismatch -s -d $(ECO_SRC) -p1 < $$patch; fi; \
	done

# the patched RTL through the same synthesis, as the reference of the
# equivalence proofs
eco-synth: eco-sources platform
	@if $(STAMP) check $(STAMPS)/eco_synth --var '$(SYNTH_VARS)' $(ECO_SRC)/rtl $(SDC) $(SYNTH_SCRIPT_FILE) tools/tools.mk; then echo "eco synth: up to date"; \
	else $(MAKE) --no-print-directory do-synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)" \
	  && $(STAMP) write $(STAMPS)/eco_synth --var '$(SYNTH_VARS)' $(ECO_SRC)/rtl $(SDC) $(SYNTH_SCRIPT_FILE) tools/tools.mk; fi

eco-model-test: eco-sources
	$(PYTHON) -m pytest -q $(ECO_SRC)/tests/test_model.py

# the ECO on a copy of release 1.3's routed database
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/eco
ECO_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco
ECO_FINAL := $(ECO)/final
ECO_SCAN_RECORD := $(ECO_FLOW)/scan_chains.txt
ECO_BASE_SCAN_RECORD := $(REPORTS)/scan_chains.txt
ECO_INPUTS := $(FINAL_ODB) $(RESULTS)/5_route.sdc $(ECO_BASE_SCAN_RECORD) eco/stop_on_mismatch.tcl eco/eco.mk \
	tools/tools.mk flow/scripts/report_timing.tcl $(SDC)
ECO_FINAL_INPUTS := $(ECO_FLOW)/routed.odb flow/config.mk tools/tools.mk flow/scripts/write_def.tcl \
	flow/scripts/report_timing.tcl flow/scripts/check_gds.py $(SDC)
ECO_HANDOFF_INPUTS := $(ECO_FINAL)/$(DESIGN).def flow/scripts/write_views.tcl flow/scripts/abstract_upper_layers.py \
	flow/platform/make_platform.py constraints/hondara_mtx.views.sdc $(SDC)
# the same stages as release 1.3's, pointed at the ECO's folders
ECO_VARIANT := FLOW_VARIANT=eco RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) LOGS=$(ECO_LOGS) FINAL=$(ECO_FINAL)

.PHONY: eco do-eco eco-final eco-handoff eco-signoff eco-checks eco-equiv eco-picture eco-layers eco-layers-selftest eco-paths

eco: final
	@if $(STAMP) check $(STAMPS)/eco $(ECO_INPUTS); then echo "eco: up to date"; \
	else $(MAKE) --no-print-directory do-eco && $(STAMP) write $(STAMPS)/eco $(ECO_INPUTS); fi

do-eco:
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_FLOW)
	ECO_START=$(FINAL_ODB) ECO_SDC=$(RESULTS)/5_route.sdc ECO_THREADS=$(THREADS) \
	  ECO_SCAN_RECORD=$(ECO_BASE_SCAN_RECORD) ECO_SCAN_RECORD_OUT=$(ECO_SCAN_RECORD) \
	  ECO_REPORT=$(ECO_FLOW)/eco.txt ECO_EDIT_DB=$(ECO_FLOW)/edit.odb ECO_ROUTED_DB=$(ECO_FLOW)/routed.odb \
	  $(PNR_BATCH) eco/stop_on_mismatch.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -20 $(ECO_FLOW)/eco.log; exit 1; }
	cat $(ECO_FLOW)/eco.txt
	$(call timing,$(ECO_FLOW)/routed.odb,$(ECO_FLOW),propagated,global_route)

# extraction and GDS by the flow's own final steps, then the views
eco-final: eco
	@if $(STAMP) check $(STAMPS)/eco_final $(ECO_FINAL_INPUTS); then echo "eco final: up to date"; \
	else rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) \
	  && cp $(ECO_FLOW)/routed.odb $(ECO_RESULTS)/5_route.odb && cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc \
	  && $(MAKE) --no-print-directory do-final $(ECO_VARIANT) \
	  && $(STAMP) write $(STAMPS)/eco_final $(ECO_FINAL_INPUTS); fi

eco-handoff: eco-final
	@if $(STAMP) check $(STAMPS)/eco_handoff $(ECO_HANDOFF_INPUTS); then echo "eco handoff: up to date"; \
	else $(MAKE) --no-print-directory do-handoff $(ECO_VARIANT) && $(STAMP) write $(STAMPS)/eco_handoff $(ECO_HANDOFF_INPUTS); fi

# mask layers that differ between release 1.3's GDS and the ECO's
eco-layers: eco-final
	$(CHECK_KLAYOUT_PYTHON) eco/compare_layers.py --before $(FINAL_GDS) --after $(ECO_FINAL)/$(DESIGN).gds \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO_FINAL)/layers.txt

# worst paths through the new register and the gates that it feeds
eco-paths: eco-final
	for mode in func shift; do \
	  FLOW_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SPEF=$(ECO_RESULTS)/6_final.spef \
	  FLOW_SDC=constraints/hondara_mtx.$$mode.sdc ECO_REGISTER=$$(cat $(ECO_FLOW)/register.txt) \
	  FLOW_REPORT=$(ECO_FINAL)/stop_paths.$$mode.rpt $(PNR_BATCH) eco/report_paths.tcl > $(ECO_FINAL)/stop_paths.$$mode.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/stop_paths.$$mode.log; exit 1; }; \
	done

# the comparison must fail on two small layouts that differ on a base layer
eco-layers-selftest:
	@mkdir -p $(ECO)/selftest
	$(CHECK_KLAYOUT_PYTHON) tests/cases/eco/layer_change.py --before $(ECO)/selftest/before.gds --after $(ECO)/selftest/after.gds
	@if $(CHECK_KLAYOUT_PYTHON) eco/compare_layers.py --before $(ECO)/selftest/before.gds --after $(ECO)/selftest/after.gds \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO)/selftest/layers.txt > $(ECO)/selftest/layers.log 2>&1; then \
	  echo "layer comparison passed a changed base layer"; exit 1; \
	elif grep -q "^FAIL: base layers changed: 11/0 Active" $(ECO)/selftest/layers.txt; then \
	  echo "layer comparison fails as it should: $$(grep ^FAIL $(ECO)/selftest/layers.txt)"; \
	else echo "layer comparison stopped without its finding"; cat $(ECO)/selftest/layers.log; exit 1; fi

# the routed layout with the spare groups, and the spares that the ECO used
eco-picture: eco-final
	$(PICTURE_PYTHON) flow/scripts/plan_picture.py $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/plan.png \
	  --platform $(PLATFORM_DIR) --width $(PICTURE_WIDTH) --spares --used-spares

# the ECO's sign-off run and the project's own checks on its layout
ECO_SIGNOFF_OUT := build/signoff/eco
ECO_CHECKS = CHECK_DIR=$(ECO)/checks CHECK_NETLIST=$(ECO_FINAL)/$(DESIGN).v CHECK_DEF=$(ECO_FINAL)/$(DESIGN).def \
	CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECK_GDS=$(ECO_FINAL)/$(DESIGN).gds \
	CHECK_SCAN_RECORD=$(ECO_SCAN_RECORD) CHECK_RTL="$(ECO_RTL)" \
	CHECK_BENCH="$(ECO_SRC)/tb/mtx_tb_pkg.sv $(ECO_SRC)/tb/hondara_mtx_tb.sv"
ECO_VIEWS := VIEW_DIR=$(ECO_FINAL)/views VIEW_DEF=$(ECO_FINAL)/$(DESIGN).def

eco-signoff: eco-handoff eco-synth
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# the ECO's netlist against the patched RTL, by the project's equivalence check
eco-equiv: eco-final eco-synth
	EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_THREADS=$(THREADS) bash $(EQUIV_SCRIPT) $(ECO)/equiv $(ECO_FINAL)/$(DESIGN).v \
	  $(ECO_SYNTH_DIR) "$(ECO_RTL)" "$(SYNTH_LIBS)"

eco-checks: eco-handoff
	status=0; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-layers || status=1; \
	$(MAKE) --no-print-directory eco-layers-selftest || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory views-checks $(ECO_VIEWS) $(ECO_CHECKS) || status=1; \
	exit $$status
