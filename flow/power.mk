# =============================================================================
# power.mk
# Power breakdown of the final database from netlist simulation
# =============================================================================

# Included by the Makefile. The inputs default to the ECO stage's final
# results, which make eco builds: nothing here rebuilds the flow. Outputs go
# by date, so a different database needs its own POWER_DIR. Each speed grade
# runs at its own dsp_clk period, POWER_PERIOD_NS (0.889 or 0.833), in a
# POWER_DIR of its own:
#   make power-breakdown idle-power POWER_PERIOD_NS=0.833 POWER_DIR=build/power-833

POWER_DATABASE ?= $(ECO_RESULTS)/6_final.odb
POWER_SPEF     ?= $(ECO_RESULTS)/6_final.spef
POWER_NETLIST  ?= $(ECO_RESULTS)/6_final.v

POWER_DIR     ?= build/power
POWER_THREADS ?= 2
POWER_SCRIPTS := scripts/power
POWER_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# dsp_clk period of the runs in ns, by default the design file's first clock.
# Both simulations run at it, and every power session gets it in ps as
# DSP_PERIOD, which the constraints require.
POWER_DESIGN_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
POWER_PERIOD_NS ?= $(POWER_DESIGN_PERIOD_NS)
POWER_PERIOD_PS := $(shell python3 -c "import sys; print(round(float(sys.argv[1]) * 1000))" '$(POWER_PERIOD_NS)' 2>/dev/null)
ifeq ($(POWER_PERIOD_PS),)
$(error power.mk: POWER_PERIOD_NS '$(POWER_PERIOD_NS)' is not a period in ns)
endif

# Between-slot window, in dsp_clk cycles from the first falling edge of the
# bench's idle stretch of IDLE_CYCLES cycles, after the slot's last estimate
# and the event list's register reads. The stretch ends at its cycle
# IDLE_CYCLES - 1, before the closing STATUS read. In the workload case the
# window runs from 19,678.9 to 23,000.2 ns at 889 ps and from 18,618.4 to
# 21,730.5 ns at 833 ps. The activity check stops on a window that holds an
# RE beat, an estimate, an APB select or time before the bench set it.
IDLE_CYCLES        ?= 4000
IDLE_FROM_CYCLES   ?= 0
IDLE_WINDOW_CYCLES ?= 3736
ifneq ($(IDLE_FROM_NS)$(IDLE_TO_NS),)
$(error power.mk: IDLE_FROM_NS and IDLE_TO_NS are no longer read; the window is IDLE_FROM_CYCLES and IDLE_WINDOW_CYCLES)
endif

POWER_BENCH_workload := chest_tb
POWER_BENCH_between  := idle_power_tb
POWER_RUN_workload   := +test=workload
POWER_RUN_between    := +case=workload +idle_cycles=$(IDLE_CYCLES) +power_window_from_cycles=$(IDLE_FROM_CYCLES) \
                        +power_window_cycles=$(IDLE_WINDOW_CYCLES)
POWER_PASS_workload  := BENCH PASS
POWER_PASS_between   := IDLE BENCH PASS
POWER_CHECK_between  := --between-slots

POWER_OPENROAD := openroad -threads $(POWER_THREADS) -no_init -no_splash -exit
POWER_SESSION   = DATABASE=$(POWER_DATABASE) SPEF=$(POWER_SPEF) DSP_PERIOD=$(POWER_PERIOD_PS) OUTPUT=$(POWER_DIR)/$(1)

.PHONY: power-breakdown idle-power

power-breakdown: $(POWER_DIR)/workload/breakdown.rst

idle-power: $(POWER_DIR)/between/breakdown.rst $(POWER_DIR)/slot_energy.rst

# -----------------------------------------------------------------------------
# Simulation models of the netlist
# -----------------------------------------------------------------------------

$(POWER_DIR)/cells.sv $(POWER_DIR)/cell_pins.txt &: $(POWER_NETLIST) $(POWER_SCRIPTS)/cell_models.py
	mkdir -p $(POWER_DIR)
	python3 $(POWER_SCRIPTS)/cell_models.py --netlist $(POWER_NETLIST) --output $(POWER_DIR)/cells.sv \
	    --pins $(POWER_DIR)/cell_pins.txt \
	    $(foreach flavour,RVT LVT SLVT,$(wildcard $(POWER_LIBRARY)/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))

$(POWER_DIR)/harness.sv $(POWER_DIR)/nets.tsv $(POWER_DIR)/net_units.txt &: $(POWER_NETLIST) $(POWER_DIR)/cell_pins.txt \
        $(POWER_SCRIPTS)/probe.py
	python3 $(POWER_SCRIPTS)/probe.py --netlist $(POWER_NETLIST) --pins $(POWER_DIR)/cell_pins.txt \
	    --probe $(POWER_DIR)/harness.sv --table $(POWER_DIR)/nets.tsv --units $(POWER_DIR)/net_units.txt

# -----------------------------------------------------------------------------
# Netlist simulation: the workload run and the between-slot run
# -----------------------------------------------------------------------------

$(POWER_DIR)/%/obj/bench: $(POWER_DIR)/cells.sv $(POWER_DIR)/harness.sv $(POWER_SCRIPTS)/sram_models.sv \
        $(POWER_SCRIPTS)/activity.cpp $(POWER_NETLIST) tb/chest_tb.sv tb/idle_power_tb.sv
	mkdir -p $(POWER_DIR)/$*
	TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -j $(POWER_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -DBENCH=$(POWER_BENCH_$*) --top-module power_harness \
	    --Mdir $(POWER_DIR)/$*/obj -o bench --output-split 20000 --output-split-cfuncs 2000 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
	    $(POWER_DIR)/cells.sv $(POWER_SCRIPTS)/sram_models.sv $(POWER_DIR)/harness.sv $(POWER_NETLIST) \
	    tb/$(POWER_BENCH_$*).sv $(POWER_SCRIPTS)/activity.cpp > $(POWER_DIR)/$*/build.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/$*/build.log; exit 1; }

# The run's arguments and the period of the power sessions, rewritten only
# when they change, so that a new window or period runs again
$(POWER_DIR)/%/run.args: FORCE
	mkdir -p $(@D)
	echo '$(POWER_RUN_$*) +period_ns=$(POWER_PERIOD_NS)' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/period.txt: FORCE
	mkdir -p $(@D)
	echo '$(POWER_PERIOD_PS)' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/%/counts.txt: $(POWER_DIR)/%/obj/bench $(POWER_DIR)/%/run.args $(POWER_DIR)/net_units.txt
	rm -f $@
	$< $$(cat $(POWER_DIR)/$*/run.args) +power_counts=$@.new +power_units=$(POWER_DIR)/net_units.txt \
	    > $(POWER_DIR)/$*/sim.log 2>&1 || true
	grep -v '^\[' $(POWER_DIR)/$*/sim.log | tail -n 8
	grep -q '^$(POWER_PASS_$*)' $(POWER_DIR)/$*/sim.log
	mv $@.new $@

$(POWER_DIR)/%/activity.tsv: $(POWER_DIR)/%/counts.txt $(POWER_DIR)/nets.tsv $(POWER_SCRIPTS)/activity.py
	python3 $(POWER_SCRIPTS)/activity.py --counts $< --nets $(POWER_DIR)/nets.tsv --output $@ $(POWER_CHECK_$*)

# -----------------------------------------------------------------------------
# Instance power at TT with the activity, leakage at SS
# -----------------------------------------------------------------------------

$(POWER_DIR)/%/power_TT_all.json: $(POWER_DIR)/%/activity.tsv $(POWER_DATABASE) $(POWER_SPEF) $(POWER_SCRIPTS)/power.tcl \
        $(POWER_DIR)/period.txt
	$(call POWER_SESSION,$*) CORNER=TT ACTIVITY=$< $(POWER_OPENROAD) $(POWER_SCRIPTS)/power.tcl \
	    > $(POWER_DIR)/$*/power_TT.log 2>&1 || { grep -v STA-1212 $(POWER_DIR)/$*/power_TT.log | tail -n 20; exit 1; }
	grep '^power:' $(POWER_DIR)/$*/power_TT.log

$(POWER_DIR)/workload/power_SS_leakage.json: $(POWER_DATABASE) $(POWER_SPEF) $(POWER_SCRIPTS)/power.tcl \
        $(POWER_DIR)/period.txt
	mkdir -p $(POWER_DIR)/workload
	$(call POWER_SESSION,workload) CORNER=SS $(POWER_OPENROAD) $(POWER_SCRIPTS)/power.tcl \
	    > $(POWER_DIR)/workload/power_SS.log 2>&1 || { grep -v STA-1212 $(POWER_DIR)/workload/power_SS.log | tail -n 20; exit 1; }

# -----------------------------------------------------------------------------
# Breakdowns and slot energy
# -----------------------------------------------------------------------------

POWER_BREAKDOWN_workload := --ss
POWER_INPUTS_workload    := $(POWER_DIR)/workload/power_SS_leakage.json

.SECONDEXPANSION:
$(POWER_DIR)/%/breakdown.rst: $(POWER_DIR)/%/power_TT_all.json $$(POWER_INPUTS_$$*) $(POWER_SCRIPTS)/breakdown.py
	python3 $(POWER_SCRIPTS)/breakdown.py --counts $(POWER_DIR)/$*/counts.txt --nets $(POWER_DIR)/nets.tsv \
	    --instances $(POWER_DIR)/$*/instances.tsv --netlist $(POWER_NETLIST) --power $(POWER_DIR)/$* $(POWER_BREAKDOWN_$*) \
	    --summary $(POWER_DIR)/$*/summary.json --output $@

$(POWER_DIR)/slot_energy.rst: $(POWER_DIR)/workload/breakdown.rst $(POWER_DIR)/between/breakdown.rst
	python3 $(POWER_SCRIPTS)/breakdown.py --slot $(POWER_DIR)/workload/summary.json \
	    $(POWER_DIR)/between/summary.json --output $@

.PRECIOUS: $(POWER_DIR)/%/obj/bench $(POWER_DIR)/%/run.args $(POWER_DIR)/period.txt $(POWER_DIR)/%/counts.txt $(POWER_DIR)/%/activity.tsv \
    $(POWER_DIR)/%/power_TT_all.json
