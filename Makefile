# =============================================================================
# Makefile
# Build targets for chest
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
VARIANT   ?= base

WORK      := $(CURDIR)/build/flow
RESULTS   := $(WORK)/results/asap7/chest/$(VARIANT)
LOGS      := $(WORK)/logs/asap7/chest/$(VARIANT)
FLOORPLAN := $(WORK)/floorplan/$(VARIANT)

# Speed grades, as dsp_clk periods in ps: 1.125 GHz and 1.2 GHz. The flow
# implements the second (flow/config.mk), and both are signed off.
GRADES := 889 833

# The platform's list without DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) \
       NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(FLOW) FLOW_VARIANT=$(VARIANT)

.PHONY: synth floorplan place cts grt route final eco ci-place ci check-function model-test reset-xcheck cases picture own-checks signoff FORCE

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates,
# so that a fresh checkout keeps the results in build/. Each stamp holds the
# checksums of a stage's inputs and is rewritten only when they differ. The
# stages run unconditionally inside the flow (do-*), and each stage's result
# is the next one's input by date.
STAMPS := $(WORK)/stamps/$(VARIANT)

RTL_FILES := $(sort $(wildcard rtl/*.sv))

FORCE:

# Inputs of each stage after synthesis
INPUTS_outline   := flow/floorplan.py
INPUTS_floorplan := flow/config.mk flow/floorplan_pre.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl constraints/func.sdc
INPUTS_place     := flow/global_place_guides.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/detail_place.tcl
INPUTS_cts       := flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/clock_nets.tcl flow/vt_recovery.tcl flow/stage_report.tcl
INPUTS_grt       := flow/global_route.tcl flow/global_route_report.tcl
INPUTS_route     := flow/antenna.tcl flow/fill.tcl
INPUTS_final     := flow/final_report.tcl flow/final_timing.tcl
INPUTS_eco       := flow/eco.tcl flow/eco_round.tcl flow/clock_balance.tcl flow/eco_splice.tcl flow/eco_extract.tcl flow/eco_route.py flow/stage_report.tcl flow/fill.tcl flow/power_recovery.tcl

define update_stamp
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# Synthesis also reads the flow's design and synthesis settings
$(STAMPS)/synth.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(DONT_USE)'; sed -n '/^# Design$$/,/^# Floorplan$$/p' flow/config.mk; sha1sum $(RTL_FILES) constraints/func.sdc; } > $@.new
	@$(update_stamp)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(INPUTS_$*) > $@.new
	@$(update_stamp)

# The flow's own synthesis target goes by dates, so its results are removed
# first.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) synth

$(FLOORPLAN)/outline.mk: $(RESULTS)/1_synth.odb $(STAMPS)/outline.sum
	mkdir -p $(FLOORPLAN)
	openroad -python -exit -no_splash flow/floorplan.py -- \
	    --database $(RESULTS)/1_synth.odb --output $(FLOORPLAN) \
	    > $(FLOORPLAN)/floorplan.log 2>&1 || { cat $(FLOORPLAN)/floorplan.log; exit 1; }
	cat $(FLOORPLAN)/floorplan.log

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN)/outline.mk $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds

# ECO: the last repairs on the routed database, written as the filled
# database of a variant of its own, whose final report and GDS the flow then
# makes. The routed variant's results stay as they are.
ECO_VARIANT := $(VARIANT)_eco
ECO_RESULTS := $(WORK)/results/asap7/chest/$(ECO_VARIANT)

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(STAMPS)/eco.sum
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_INPUT=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef \
	ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	    $(FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-gds

synth:
	$(MAKE) --no-print-directory $(RESULTS)/1_synth.odb

floorplan: synth
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.odb

place: floorplan
	$(MAKE) --no-print-directory $(RESULTS)/3_place.odb

cts: place
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.odb

grt: cts
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt.odb

route: grt
	$(MAKE) --no-print-directory $(RESULTS)/5_route.odb

final: route
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds

eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# CI: the flow through placement, whose last step stops on an unconstrained
# endpoint, an illegal placement or an open supply; then a name in the SDC
# that matches nothing, the floorplan and scan targets, and the early sign-off
# checks of the constraints and taps
# -----------------------------------------------------------------------------

UNMATCHED := WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)

ci-place: place
	! grep -E "$(UNMATCHED)" $(LOGS)/2_1_floorplan.log
	openroad -python -exit -no_splash scripts/check_floorplan.py -- \
	    --database $(RESULTS)/3_place.odb --config flow/config.mk \
	    --outline $(FLOORPLAN)/outline.mk
	signoff run signoff/chest.toml --early $(RESULTS)/3_place.odb

# -----------------------------------------------------------------------------
# Function: model, cases, bench, coverage, mutants, four-state reset
# -----------------------------------------------------------------------------

model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest

# The committed cases must be what the generator writes
cases:
	rm -rf build/cases
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --output build/cases
	diff -r -x README.rst build/cases tests/cases

reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh

check-function: model-test cases reset-xcheck
	signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants,faults \
	    -j $(THREADS) --out build/signoff/function

# -----------------------------------------------------------------------------
# Layout picture of the placed design
# -----------------------------------------------------------------------------

picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DATABASE=$(RESULTS)/3_place.odb PICTURE=build/place.png \
	    openroad -no_init -exit scripts/layout_picture.tcl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: check-function ci-place

# -----------------------------------------------------------------------------
# Sign-off: the command on the final database, and the project's own checks
# of the targets that the command does not measure
# -----------------------------------------------------------------------------

FINAL := $(ECO_RESULTS)/6_final.odb

own-checks: reset-xcheck
	openroad -python -exit -no_splash scripts/check_floorplan.py -- \
	    --database $(FINAL) --config flow/config.mk --outline $(FLOORPLAN)/outline.mk --final
	scripts/scan_shift.sh $(FINAL)
	openroad -python -exit -no_splash scripts/fanout_check.py -- --database $(FINAL)
	for period in $(GRADES); do \
	    DSP_PERIOD=$$period DATABASE=$(FINAL) SPEF=$(ECO_RESULTS)/6_final.spef \
	        openroad -no_init -exit scripts/stage_use.tcl || exit 1; \
	done
	openroad -python -exit -no_splash scripts/vt_share.py -- --database $(FINAL)
	openroad -python -exit -no_splash scripts/spare_report.py -- --database $(FINAL) \
	    --config flow/config.mk --csv build/spare_cells.csv --distances build/spare_distances.csv
	openroad -python -exit -no_splash scripts/check_revision_ties.py -- --database $(FINAL)

# Every part runs, whatever the others give, and every part must pass: the
# project's own checks, then the command at each speed grade on the same
# database
SIGNOFF_CONFIGS := chest chest_1g2

signoff: eco
	$(MAKE) --no-print-directory -k own-checks; failed=$$?; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) --out build/signoff/$$config \
	        -D synthesis=build/flow/results/asap7/chest/$(VARIANT) \
	        -D results=build/flow/results/asap7/chest/$(ECO_VARIANT) || failed=1; \
	done; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Hand-off views of the signed-off block (make handoff)
# -----------------------------------------------------------------------------

include flow/handoff.mk
include flow/power.mk

-include flow/eco_metal.mk
