# testbench runs of one design description
BENCH_DESIGN ?= design.json
BENCH_THREADS ?= 4
BENCH_NAME = $(basename $(notdir $(BENCH_DESIGN)))
BENCH_DIR = build/bench/$(BENCH_NAME)
BENCH_SIM_DIR = build/bench/$(BENCH_NAME)_sim
BENCH_SIM_SECONDS ?= 900

.PHONY: bench bench-sim bench-grades bench-grades-verilator bench-simulators bench-test

bench:
	$(PYTHON) tests/run_bench.py --design $(BENCH_DESIGN) --filelist tb/sim.f --out $(BENCH_DIR) \
	  --threads $(BENCH_THREADS) --build '$(BENCH_BUILD_CMD)' --run-args '$(BENCH_RUN_ARGS)'

# the same runs in the four-state simulator
bench-sim:
	$(PYTHON) tests/run_bench.py --design $(BENCH_DESIGN) --filelist tb/sim.f --out $(BENCH_SIM_DIR) \
	  --threads $(BENCH_THREADS) --simulate '$(BENCH_SIM_CMD)' --seconds $(BENCH_SIM_SECONDS)

# every run gives the same beats in the same cycles at both grades, in the
# runner's runs and in the sign-off's Verilator runs
BENCH_SIGNOFF ?= build/signoff
bench-grades:
	$(PYTHON) tests/compare_digests.py --design design.json \
	  --left build/bench/design/runs --right build/bench/design_1ghz/runs

bench-grades-verilator:
	$(PYTHON) tests/compare_digests.py --design design.json \
	  --left '$(BENCH_SIGNOFF)/hondara_mtx/bench/run.test={name}.log' \
	  --right '$(BENCH_SIGNOFF)/hondara_mtx_1ghz/bench/run.test={name}.log'

# the sign-off's Verilator runs against the four-state runs, at the description's grade
BENCH_CONFIG = $(if $(findstring 1ghz,$(BENCH_NAME)),hondara_mtx_1ghz,hondara_mtx)
bench-simulators:
	$(PYTHON) tests/compare_digests.py --design $(BENCH_DESIGN) \
	  --left '$(BENCH_SIGNOFF)/$(BENCH_CONFIG)/bench/run.test={name}.log' --right $(BENCH_SIM_DIR)/runs

bench-test:
	$(PYTHON) -m pytest -q tests/test_run_bench.py tests/test_compare_digests.py
