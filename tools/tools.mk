GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= /usr/local/bin/eqcheck
POPPY ?= /usr/local/bin/poppy

# synthesis
SYNTH_SCRIPT_FILE = tools/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT_FILE)
SYNTH_LEAK_PRICE ?= 0.5
SYNTH_CLOCK_GATE ?= ICGx2_ASAP7_75t_L
# no scan twin: DFFHQx4, DFFLQx4 and the flops with asynchronous set and reset
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# place and route: the flow's OpenROAD steps
PNR_EXE = $(LAYPNR)
PNR_BATCH = $(LAYPNR) -no_init -no_splash -exit

# clock tree: the builder spends skew on timing unless it is bounded; 40 ps
# keeps the registers at the ports well within 5% of the core period
CTS_SKEW_ARGS = -max_skew 40

# Hold repair pads ends that already meet the margin, to keep slack in hand,
# unless told otherwise: at global routing that took 567 delay cells for 39
# ends that missed it.
HOLD_REPAIR_ARGS = -hold_missed_only

# equivalence of the placed netlist with the RTL
EQUIV_SCRIPT = tools/equiv.sh
EQUIV_WALL_S ?= 1800

# simulation
SIM_CMD = $(POPPY) sim

# testbench build, one for every run of a description. The runner fills in
# the braced fields. The bench's width and delay warnings must not stop it.
# Unset variables and X assignments start random from a fixed seed, as in the
# sign-off's build, so a bench that reads one shows it here first.
BENCH_BUILD_CMD = $(POPPY) verilate --binary --timing -Wno-fatal -j {threads} --top-module {top} \
	--timescale {timescale} --x-initial unique --x-assign unique -f {filelist} --Mdir {folder} -o {program}
BENCH_RUN_ARGS = +verilator+seed+1

# the same runs in four states, compiled by the first run into its cache
BENCH_SIM_CMD = $(POPPY) sim -f {filelist} --top {top} --timescale {timescale} --threads 1 --build-threads 4 \
	--cache {cache} --seed 1
