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

# The platform's list without DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK) \
       FLOW_VARIANT=$(VARIANT) \
       NUM_CORES=$(THREADS) \
       DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts grt route final ci-place ci check-function model-test reset-xcheck cases picture own-checks signoff

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

synth:
	$(ORFS) synth

$(FLOORPLAN)/outline.mk: $(RESULTS)/1_synth.odb flow/floorplan.py
	mkdir -p $(FLOORPLAN)
	openroad -python -exit -no_splash flow/floorplan.py -- \
	    --database $(RESULTS)/1_synth.odb --output $(FLOORPLAN) \
	    > $(FLOORPLAN)/floorplan.log 2>&1 || { cat $(FLOORPLAN)/floorplan.log; exit 1; }
	cat $(FLOORPLAN)/floorplan.log

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN)/outline.mk flow/config.mk flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl constraints/func.sdc
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/global_place_guides.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/vt_recovery.tcl flow/stage_report.tcl
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/global_route_report.tcl
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/antenna.tcl flow/fill.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final_report.tcl flow/final_timing.tcl
	$(ORFS) do-finish
	$(ORFS) do-gds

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
	signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants \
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

FINAL := $(RESULTS)/6_final.odb

own-checks: reset-xcheck
	openroad -python -exit -no_splash scripts/check_floorplan.py -- \
	    --database $(FINAL) --config flow/config.mk --outline $(FLOORPLAN)/outline.mk --final
	scripts/scan_shift.sh $(FINAL)
	openroad -python -exit -no_splash scripts/fanout_check.py -- --database $(FINAL)
	DATABASE=$(FINAL) SPEF=$(RESULTS)/6_final.spef openroad -no_init -exit scripts/stage_use.tcl
	openroad -python -exit -no_splash scripts/vt_share.py -- --database $(FINAL)

# Both parts run, whatever the first one gives, and both must pass
signoff: final
	$(MAKE) --no-print-directory -k own-checks; own=$$?; \
	signoff run signoff/chest.toml -j $(THREADS) --out build/signoff/chest; verdict=$$?; \
	test $$own -eq 0 -a $$verdict -eq 0
