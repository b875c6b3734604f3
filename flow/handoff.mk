# =============================================================================
# handoff.mk
# Hand-off views of the signed-off block
# =============================================================================

# Included by the Makefile. The views come from the ECO stage's final
# database, which make eco builds: nothing here rebuilds the flow. Every
# OpenROAD session runs on one thread, so make -j sets the parallelism.

HANDOFF_DIR ?= build/handoff

HANDOFF_DATABASE := $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS      := $(ECO_RESULTS)/6_final.gds
HANDOFF_SCRIPTS  := scripts/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_PLATFORM := $(HANDOFF_WORK)/platform.tcl
HANDOFF_SPEF     := $(HANDOFF_DIR)/chest_rc0.spef
HANDOFF_OPENROAD := openroad -threads 1 -no_init -no_splash -exit

HANDOFF_CORNERS := slow fast

# Constraints by speed grade and mode: the 889 ps grade under release 1.2's
# names, the 833 ps grade with the prefix 1g2_
HANDOFF_SDC_VIEWS := func shift 1g2_func 1g2_shift
handoff_mode       = $(lastword $(subst _, ,$(1)))
handoff_period     = $(if $(filter 1g2_%,$(1)),833,889)

# Liberty and the reports name the corners by their process
HANDOFF_TAG_slow  := ss
HANDOFF_TAG_fast  := ff
HANDOFF_NAME_slow := SS
HANDOFF_NAME_fast := FF

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
    chest.gds chest.lef chest_ss_min.lib chest_ss_max.lib chest_ff_min.lib chest_ff_max.lib \
    chest.v chest_lvs.v chest_rc0.spef \
    $(foreach view,$(HANDOFF_SDC_VIEWS),chest_$(view).sdc) chest_scan_chains.txt)
HANDOFF_CHECKS := $(HANDOFF_WORK)/lef_check.ok $(HANDOFF_WORK)/liberty_check.ok $(HANDOFF_WORK)/netlist_check.ok \
    $(foreach view,$(HANDOFF_SDC_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(view)_$(corner).ok))

# A session's output goes to its log, whose end is shown when it fails
handoff_log = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# Sessions on the final database with its parasitics
HANDOFF_BLOCK = HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) DATABASE=$(HANDOFF_DATABASE) SPEF=$(HANDOFF_SPEF)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "  %-24s %12d bytes\n", $$9, $$5}'
	@grep -h -E '^(LEF|LIBERTY|NETLIST) (PASS|FAIL)' $(HANDOFF_DIR)/lef_check.rpt $(HANDOFF_DIR)/liberty_check.rpt \
	    $(HANDOFF_DIR)/netlist_check.rpt
	@grep -h '^sdc_timing:' $(HANDOFF_LOGS)/sdc_check_*.log

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The signed-off database is never made here
$(HANDOFF_DATABASE):
	@echo "handoff: no signed-off database $@, which make eco builds" >&2
	@exit 1

HANDOFF_FOLDERS := $(HANDOFF_LOGS) $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/liberty

$(HANDOFF_FOLDERS):
	mkdir -p $@

# The flow's own library and rule files, as its Makefile resolves them
$(HANDOFF_PLATFORM): flow/config.mk | $(HANDOFF_FOLDERS)
	mkdir -p $(@D) && $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/flow \
	    print-PLATFORM_DIR print-TECH_LEF print-RCX_RULES print-SLOW_LIB_FILES print-FAST_LIB_FILES \
	    > $@.print
	sed -n -E 's/^([A-Z_]+): +([^ ].*)$$/set \1 {\2}/p' $@.print > $@.new
	test $$(wc -l < $@.new) -eq 5 || { cat $@.print; echo "handoff: the flow left a platform setting empty"; exit 1; }
	mv $@.new $@

# -----------------------------------------------------------------------------
# GDS, netlists, SPEF
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/chest.gds: $(HANDOFF_DATABASE) | $(HANDOFF_FOLDERS)
	@test -f $(HANDOFF_GDS) || { echo "handoff: no GDS $(HANDOFF_GDS), which make eco builds" >&2; exit 1; }
	cp $(HANDOFF_GDS) $@.new
	mv $@.new $@

$(HANDOFF_DIR)/chest.v $(HANDOFF_DIR)/chest_lvs.v &: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/netlist.tcl | $(HANDOFF_FOLDERS)
	DATABASE=$(HANDOFF_DATABASE) SIMULATION_NETLIST=$(HANDOFF_DIR)/chest.v LVS_NETLIST=$(HANDOFF_DIR)/chest_lvs.v \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlist.tcl $(call handoff_log,netlist)

# The simulation netlist must be the one that sign-off's gate simulation
# ran, so make signoff comes first
HANDOFF_SIGNOFF ?= build/signoff/chest

$(HANDOFF_WORK)/netlist_check.ok: $(HANDOFF_DIR)/chest.v $(HANDOFF_SCRIPTS)/check_netlist.py
	rm -f $@
	python3 $(HANDOFF_SCRIPTS)/check_netlist.py --netlist $< --database $(HANDOFF_DATABASE) \
	    --signoff $(HANDOFF_SIGNOFF) --report $(HANDOFF_DIR)/netlist_check.rpt
	touch $@

# The platform's rules give one SPEF for each of their RC models. The timing
# reads model 0, the only one in the ASAP7 rules.
$(HANDOFF_SPEF): $(HANDOFF_DATABASE) $(HANDOFF_PLATFORM) $(HANDOFF_SCRIPTS)/extract.tcl | $(HANDOFF_FOLDERS)
	rules=$$(sed -n 's/^set RCX_RULES {\(.*\)}$$/\1/p' $(HANDOFF_PLATFORM)); \
	models=$$(sed -n 's/^DensityModel \([0-9][0-9]*\)$$/\1/p' $$rules); \
	test -n "$$models" || { echo "handoff: no RC model in $$rules"; exit 1; }; \
	for model in $$models; do \
	    DATABASE=$(HANDOFF_DATABASE) RCX_RULES=$$rules RC_MODEL=$$model SPEF=$(HANDOFF_DIR)/chest_rc$$model.spef.new \
	        $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/extract.tcl $(call handoff_log,extract_rc$$model); \
	    mv $(HANDOFF_DIR)/chest_rc$$model.spef.new $(HANDOFF_DIR)/chest_rc$$model.spef; \
	done
	test -s $@

# -----------------------------------------------------------------------------
# LEF and its read-back
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/chest.lef: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/abstract.tcl | $(HANDOFF_FOLDERS)
	DATABASE=$(HANDOFF_DATABASE) RAW_LEF=$(HANDOFF_WORK)/chest_raw.lef LEF=$@ \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl $(call handoff_log,abstract)

$(HANDOFF_WORK)/lef_check.ok: $(HANDOFF_DIR)/chest.lef $(HANDOFF_PLATFORM) $(HANDOFF_SCRIPTS)/check_lef.py
	rm -f $@
	openroad -python -exit -no_splash $(HANDOFF_SCRIPTS)/check_lef.py -- --lef $< \
	    --platform $(HANDOFF_PLATFORM) --database $(HANDOFF_DATABASE) --report $(HANDOFF_DIR)/lef_check.rpt
	touch $@

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

$(HANDOFF_DIR)/chest_scan_chains.txt: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/scan_chains.tcl | $(HANDOFF_FOLDERS)
	DATABASE=$(HANDOFF_DATABASE) SCAN_LIST=$@ \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/scan_chains.tcl $(call handoff_log,scan_chains)

# -----------------------------------------------------------------------------
# SDC and its read-back
# -----------------------------------------------------------------------------

# Each view's hand-off SDC holds the latencies of both corners. The
# functional one of the 889 ps grade also gives the models' SDC, without a
# driving cell on the clock ports.
handoff_write_sdc = python3 $(HANDOFF_SCRIPTS)/write_sdc.py --mode $(call handoff_mode,$(1)) \
    --source constraints/$(call handoff_mode,$(1)).sdc --period $(call handoff_period,$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        --corner $(corner) $(HANDOFF_WORK)/sdc/$(1)_$(corner).sdc $(HANDOFF_WORK)/sdc/$(1)_$(corner).latency) \
    --ports $(HANDOFF_WORK)/sdc/$(1)_slow.slacks --output $(HANDOFF_DIR)/chest_$(1).sdc
handoff_sdc_inputs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$(1)_$(corner).slacks) \
    $(HANDOFF_SCRIPTS)/write_sdc.py

$(HANDOFF_DIR)/chest_func.sdc $(HANDOFF_WORK)/liberty_func.sdc &: $(call handoff_sdc_inputs,func)
	$(call handoff_write_sdc,func) --liberty $(HANDOFF_WORK)/liberty_func.sdc

$(HANDOFF_DIR)/chest_shift.sdc: $(call handoff_sdc_inputs,shift)
	$(call handoff_write_sdc,shift)

$(HANDOFF_DIR)/chest_1g2_func.sdc: $(call handoff_sdc_inputs,1g2_func)
	$(call handoff_write_sdc,1g2_func)

$(HANDOFF_DIR)/chest_1g2_shift.sdc: $(call handoff_sdc_inputs,1g2_shift)
	$(call handoff_write_sdc,1g2_shift)

# -----------------------------------------------------------------------------
# Sessions at each corner
# -----------------------------------------------------------------------------

# At each corner: the project's constraints as read, the hand-off SDC timed
# against them, the early and late Liberty views, and the views and the
# block timed at named ports
define handoff_sdc_corner
$(HANDOFF_WORK)/sdc/$(1)_$(2).slacks: constraints/$(call handoff_mode,$(1)).sdc constraints/func.sdc $(HANDOFF_SPEF) \
        $(HANDOFF_PLATFORM) $(HANDOFF_SCRIPTS)/sdc_timing.tcl $(HANDOFF_SCRIPTS)/block.tcl | $(HANDOFF_FOLDERS)
	DSP_PERIOD=$(call handoff_period,$(1)) $(HANDOFF_BLOCK) CORNER=$(2) SDC_FILE=$$< \
	    RAW_SDC=$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc LATENCY=$(HANDOFF_WORK)/sdc/$(1)_$(2).latency SLACKS=$$@.new \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc_timing.tcl $$(call handoff_log,sdc_$(1)_$(2))
	mv $$@.new $$@
endef
$(foreach view,$(HANDOFF_SDC_VIEWS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_corner,$(view),$(corner)))))

define handoff_corner

$(HANDOFF_WORK)/sdc/%_$(1).ok: $(HANDOFF_DIR)/chest_%.sdc $(HANDOFF_WORK)/sdc/%_$(1).slacks
	rm -f $$@
	$(HANDOFF_BLOCK) CORNER=$(1) SDC_FILE=$$< SLACKS=$(HANDOFF_WORK)/sdc/$$*_$(1).check.slacks \
	    REFERENCE=$(HANDOFF_WORK)/sdc/$$*_$(1).slacks \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc_timing.tcl $$(call handoff_log,sdc_check_$$*_$(1))
	touch $$@

$(HANDOFF_WORK)/liberty/chest_$(HANDOFF_TAG_$(1))_model.lib $(HANDOFF_WORK)/liberty/output_timing_$(1).txt &: \
        $(HANDOFF_WORK)/liberty_func.sdc $(HANDOFF_SPEF) $(HANDOFF_PLATFORM) \
        $(HANDOFF_SCRIPTS)/liberty.tcl $(HANDOFF_SCRIPTS)/block.tcl | $(HANDOFF_FOLDERS)
	$(HANDOFF_BLOCK) CORNER=$(1) SDC_FILE=$(HANDOFF_WORK)/liberty_func.sdc LIBRARY_NAME=chest_$(HANDOFF_TAG_$(1)) \
	    MODEL=$(HANDOFF_WORK)/liberty/chest_$(HANDOFF_TAG_$(1))_model.lib \
	    OUTPUT_TIMING=$(HANDOFF_WORK)/liberty/output_timing_$(1).txt \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/liberty.tcl $$(call handoff_log,liberty_$(HANDOFF_TAG_$(1)))

# The early and late views replace release 1.0's single view, whose hold
# on the outputs was optimistic, so that view is removed where it remains.
$(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_min.lib $(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_max.lib &: \
        $(HANDOFF_WORK)/liberty/chest_$(HANDOFF_TAG_$(1))_model.lib $(HANDOFF_WORK)/liberty/output_timing_$(1).txt \
        $(HANDOFF_SCRIPTS)/write_liberty.py
	rm -f $(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1)).lib
	python3 $(HANDOFF_SCRIPTS)/write_liberty.py --corner $(1) \
	    --model $(HANDOFF_WORK)/liberty/chest_$(HANDOFF_TAG_$(1))_model.lib \
	    --timing $(HANDOFF_WORK)/liberty/output_timing_$(1).txt \
	    --early $(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_min.lib --late $(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_max.lib

$(HANDOFF_WORK)/liberty/block_$(1).txt: $(HANDOFF_WORK)/liberty_func.sdc $(HANDOFF_SPEF) $(HANDOFF_PLATFORM) \
        $(HANDOFF_SCRIPTS)/port_timing.tcl $(HANDOFF_SCRIPTS)/block.tcl | $(HANDOFF_FOLDERS)
	$(HANDOFF_BLOCK) CORNER=$(1) SDC_FILE=$(HANDOFF_WORK)/liberty_func.sdc TARGET=block PORT_TIMING=$$@ \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/port_timing.tcl $$(call handoff_log,port_timing_block_$(1))

# The views are read as the top reads them, early with -min and late with -max
$(HANDOFF_WORK)/liberty/model_$(1).txt: $(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_min.lib \
        $(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_max.lib $(HANDOFF_DIR)/chest.lef \
        $(HANDOFF_DIR)/chest.v $(HANDOFF_SCRIPTS)/port_timing.tcl | $(HANDOFF_FOLDERS)
	HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) CORNER=$(1) TARGET=model \
	    EARLY_LIBERTY=$(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_min.lib \
	    LATE_LIBERTY=$(HANDOFF_DIR)/chest_$(HANDOFF_TAG_$(1))_max.lib \
	    LEF=$(HANDOFF_DIR)/chest.lef NETLIST=$(HANDOFF_DIR)/chest.v PORT_TIMING=$$@ \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/port_timing.tcl $$(call handoff_log,port_timing_model_$(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# -----------------------------------------------------------------------------
# Liberty read-back
# -----------------------------------------------------------------------------

$(HANDOFF_WORK)/liberty_check.ok: $(HANDOFF_SCRIPTS)/compare_liberty.py \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty/model_$(corner).txt $(HANDOFF_WORK)/liberty/block_$(corner).txt)
	rm -f $@
	python3 $(HANDOFF_SCRIPTS)/compare_liberty.py \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(HANDOFF_NAME_$(corner)) \
	        $(HANDOFF_WORK)/liberty/model_$(corner).txt $(HANDOFF_WORK)/liberty/block_$(corner).txt) \
	    --report $(HANDOFF_DIR)/liberty_check.rpt
	touch $@
