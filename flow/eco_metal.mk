# =============================================================================
# eco_metal.mk
# Metal-only ECO stage on the routed base
# =============================================================================

# make eco-metal METAL_ECO=NAME takes eco/NAME/change.patch as the changed
# RTL, model and case generator. The base's files stay as they are: the
# patch goes onto a copy, whose design file the stage's sign-off names.

METAL_ECO     ?= revision_m1
METAL_BASE    ?= $(ECO_RESULTS)
METAL_COPY    := build/eco_metal/$(METAL_ECO)
METAL_STAGE   := $(METAL_COPY)/stage
METAL_SYNTH   := em12_$(METAL_ECO)
METAL_VARIANT := em12_$(METAL_ECO)_eco
METAL_NETLIST := $(WORK)/results/asap7/chest/$(METAL_SYNTH)/1_2_yosys.v
METAL_RESULTS := $(WORK)/results/asap7/chest/$(METAL_VARIANT)
METAL_FINAL   := $(METAL_RESULTS)/6_final.odb
METAL_SCRIPTS := flow/eco_metal

# Cases that the patch's generator writes anew; every other case must come
# out as committed
METAL_CASES := kernel_rewrite

# Farthest a spare may stand from the place that its loads and drivers
# average to, along x or along y (Metal-Only ECO note, section 2)
METAL_REACH ?= 30

LIBRARY_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
METAL_LOGIC  := $(wildcard $(addprefix $(LIBRARY_DIR)/asap7sc7p5t_,AO_RVT_SS_nldm_211120.lib.gz \
                INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
                SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib))
METAL_PORTS  := $(foreach flavour,L R SL,$(wildcard $(LIBRARY_DIR)/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)) \
                $(LIBRARY_DIR)/fakeram_256x64.lib $(LIBRARY_DIR)/fakeram_256x128.lib

.PHONY: eco-metal eco-metal-copy eco-metal-synth eco-metal-difference eco-metal-select eco-metal-layout \
        eco-metal-checks eco-metal-signoff eco-metal-frozen-fault

# -----------------------------------------------------------------------------
# Patched copy and its cases
# -----------------------------------------------------------------------------

$(METAL_COPY)/design.json: eco/$(METAL_ECO)/change.patch design.json $(RTL_FILES) $(wildcard model/*.py) \
                           $(METAL_SCRIPTS)/copy_design.py
	rm -rf $(METAL_COPY)/rtl $(METAL_COPY)/model $(METAL_COPY)/tests $(METAL_COPY)/cases
	mkdir -p $(METAL_COPY)/tests/cases
	cp -r rtl model $(METAL_COPY)/
	patch -d $(METAL_COPY) -p1 --no-backup-if-mismatch --forward < eco/$(METAL_ECO)/change.patch
	cd $(METAL_COPY)/model && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest -q
	cd $(METAL_COPY) && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --output cases
	diff -r -x README.rst $(addprefix -x ,$(METAL_CASES)) $(METAL_COPY)/cases tests/cases
	cp -r $(addprefix $(METAL_COPY)/cases/,$(METAL_CASES)) $(METAL_COPY)/tests/cases/
	python3 $(METAL_SCRIPTS)/copy_design.py --design design.json --copy $(METAL_COPY) \
	    --cases $(METAL_CASES)

# -----------------------------------------------------------------------------
# Resynthesis of the copy, in a variant of its own
# -----------------------------------------------------------------------------

$(METAL_NETLIST): $(METAL_COPY)/design.json flow/config.mk constraints/func.sdc
	rm -f $(WORK)/results/asap7/chest/$(METAL_SYNTH)/1_*
	$(FLOW) FLOW_VARIANT=$(METAL_SYNTH) synth \
	    VERILOG_FILES="$(abspath $(METAL_COPY)/rtl/chest_pkg.sv) $(filter-out %/chest_pkg.sv,$(sort $(wildcard $(abspath $(METAL_COPY))/rtl/*.sv)))"

eco-metal-copy: $(METAL_COPY)/design.json
eco-metal-synth: $(METAL_NETLIST)

# -----------------------------------------------------------------------------
# Logic difference, mapped onto the spare types
# -----------------------------------------------------------------------------

$(METAL_STAGE)/base.json: $(METAL_BASE)/6_final.odb $(METAL_SCRIPTS)/dump_database.py
	mkdir -p $(METAL_STAGE)
	openroad -python -exit -no_splash $(METAL_SCRIPTS)/dump_database.py -- \
	    --database $(METAL_BASE)/6_final.odb --output $@

$(METAL_STAGE)/new.json: $(METAL_NETLIST) $(METAL_SCRIPTS)/flatten.tcl
	mkdir -p $(METAL_STAGE)
	ECO_NETLIST=$(METAL_NETLIST) ECO_LIBERTY="$(METAL_PORTS)" ECO_JSON=$@ \
	    yosys -q -l $(METAL_STAGE)/flatten.log -c $(METAL_SCRIPTS)/flatten.tcl

# The library of the spare types is written here at run time, never kept
$(METAL_STAGE)/spare_cells.lib: $(METAL_STAGE)/base.json $(METAL_SCRIPTS)/liberty.py
	python3 $(METAL_SCRIPTS)/liberty.py --dump $< --library-dir $(LIBRARY_DIR) \
	    --output $@ --flop $(METAL_STAGE)/spare_flop.txt

# The difference maps its patch with map_patch.tcl and proves the mapped
# patch equal to the new functions.
$(METAL_STAGE)/difference.json: $(METAL_STAGE)/base.json $(METAL_STAGE)/new.json \
                                $(METAL_STAGE)/spare_cells.lib $(METAL_SCRIPTS)/difference.py \
                                $(METAL_SCRIPTS)/rectify.py $(METAL_SCRIPTS)/map_patch.tcl
	python3 $(METAL_SCRIPTS)/difference.py --base $(METAL_STAGE)/base.json \
	    --new $(METAL_STAGE)/new.json --liberty $(METAL_LOGIC) \
	    --hold scan_en=0 --clocks dsp_clk apb_clk --inserted 'scan_in*' 'scan_out*' \
	    --spare-flop $$(cat $(METAL_STAGE)/spare_flop.txt) --spare-liberty $(METAL_STAGE)/spare_cells.lib \
	    --map-script $(METAL_SCRIPTS)/map_patch.tcl --output $(METAL_STAGE) \
	    | tee $(METAL_STAGE)/difference.log
	cat $(METAL_STAGE)/mapped.stat

eco-metal-difference: $(METAL_STAGE)/difference.json

# -----------------------------------------------------------------------------
# Spares, edits, routing and the final views
# -----------------------------------------------------------------------------

# Stops before any edit when the spares within reach are too few
$(METAL_STAGE)/edits.txt: $(METAL_STAGE)/difference.json $(METAL_SCRIPTS)/select_spares.py
	python3 $(METAL_SCRIPTS)/select_spares.py --base $(METAL_STAGE)/base.json \
	    --difference $< --mapped $(METAL_STAGE)/mapped.json --reach $(METAL_REACH) \
	    --prefix eco_$(METAL_ECO) --edits $@.new --report $(METAL_STAGE)/selection.json \
	    | tee $(METAL_STAGE)/selection.log
	mv $@.new $@

eco-metal-select: $(METAL_STAGE)/edits.txt

$(METAL_RESULTS)/6_final.gds: $(METAL_STAGE)/edits.txt $(METAL_SCRIPTS)/apply.tcl flow/eco_splice.tcl flow/eco_route.py
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	ECO_METAL_INPUT=$(abspath $(METAL_BASE)/6_final.odb) ECO_METAL_EDITS=$(abspath $<) \
	ECO_METAL_OUTPUT=$(METAL_RESULTS)/6_1_fill.odb \
	    $(FLOW) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/$(METAL_SCRIPTS)/apply.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_metal
	$(FLOW) FLOW_VARIANT=$(METAL_VARIANT) do-6_final.sdc do-6_report
	$(FLOW) FLOW_VARIANT=$(METAL_VARIANT) do-gds

eco-metal-layout: $(METAL_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Cost of the change
# -----------------------------------------------------------------------------

# At each speed grade, in a folder of its own
METAL_COST = $(METAL_COPY)/cost
$(METAL_COPY)/cost.rpt: $(METAL_RESULTS)/6_final.gds $(METAL_SCRIPTS)/cost.tcl $(METAL_SCRIPTS)/cost.py \
                        $(METAL_SCRIPTS)/wire_length.py
	mkdir -p $(METAL_COST)
	for side in base eco; do \
	    database=$$(test $$side = base && echo $(METAL_BASE) || echo $(METAL_RESULTS)); \
	    openroad -python -exit -no_splash $(METAL_SCRIPTS)/wire_length.py -- --database $$database/6_final.odb \
	        --nets $(METAL_STAGE)/touched_nets.txt --output $(METAL_COST)/$$side.length.txt || exit 1; \
	done
	for period in $(GRADES); do \
	    mkdir -p $(METAL_COST)/$$period; \
	    cp $(METAL_COST)/base.length.txt $(METAL_COST)/eco.length.txt $(METAL_COST)/$$period/; \
	    for corner in SS FF TT; do \
	        for side in base eco; do \
	            database=$$(test $$side = base && echo $(METAL_BASE) || echo $(METAL_RESULTS)); \
	            DSP_PERIOD=$$period DATABASE=$$database/6_final.odb SPEF=$$database/6_final.spef CORNER=$$corner \
	            NETS=$(METAL_STAGE)/touched_nets.txt CLOCKS=$(METAL_STAGE)/clock_nets.txt \
	            PINS=$(METAL_STAGE)/pins.txt \
	            OUTPUT=$(METAL_COST)/$$period/$$side.$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	                openroad -no_init -exit $(METAL_SCRIPTS)/cost.tcl > $(METAL_COST)/$$period/$$side.$$corner.log 2>&1 \
	                || { tail -20 $(METAL_COST)/$$period/$$side.$$corner.log; exit 1; }; \
	        done; \
	    done; \
	    python3 $(METAL_SCRIPTS)/cost.py --folder $(METAL_COST)/$$period --selection $(METAL_STAGE)/selection.json \
	        --label "$(METAL_ECO), dsp_clk at $$period ps" --output $(METAL_COPY)/cost_$$period.rpt || exit 1; \
	done
	cat $(addprefix $(METAL_COPY)/cost_,$(addsuffix .rpt,$(GRADES))) > $@
	cat $@

# -----------------------------------------------------------------------------
# The project's own checks and sign-off of the change
# -----------------------------------------------------------------------------

# Both parts run, whatever the first one gives, and both must pass
eco-metal-checks: $(METAL_RESULTS)/6_final.gds
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh --rtl-root $(METAL_COPY)
	openroad -python -exit -no_splash scripts/check_floorplan.py -- \
	    --database $(METAL_FINAL) --config flow/config.mk --outline $(FLOORPLAN)/outline.mk --final
	scripts/scan_shift.sh $(METAL_FINAL)
	openroad -python -exit -no_splash scripts/fanout_check.py -- --database $(METAL_FINAL)
	for period in $(GRADES); do \
	    DSP_PERIOD=$$period DATABASE=$(METAL_FINAL) SPEF=$(METAL_RESULTS)/6_final.spef \
	        openroad -no_init -exit scripts/stage_use.tcl || exit 1; \
	done
	openroad -python -exit -no_splash scripts/vt_share.py -- --database $(METAL_FINAL)
	openroad -python -exit -no_splash scripts/spare_report.py -- --database $(METAL_FINAL) \
	    --config flow/config.mk --csv $(METAL_COPY)/spare_cells.csv --distances $(METAL_COPY)/spare_distances.csv
	openroad -python -exit -no_splash scripts/check_revision_ties.py -- --database $(METAL_FINAL)

# At both speed grades; each runs whatever the other gives
METAL_CONFIGS := chest_eco_metal chest_eco_metal_1g2

eco-metal-signoff: $(METAL_RESULTS)/6_final.gds
	failed=0; \
	for config in $(METAL_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) --out $(METAL_COPY)/signoff_$$config \
	        -D copy=$(METAL_COPY) -D synthesis=$(WORK)/results/asap7/chest/$(METAL_SYNTH) \
	        -D results=$(METAL_RESULTS) -D base=$(METAL_BASE) || failed=1; \
	done; \
	test $$failed -eq 0

eco-metal: $(METAL_COPY)/cost.rpt
	$(MAKE) --no-print-directory -k eco-metal-checks; own=$$?; \
	$(MAKE) --no-print-directory eco-metal-signoff; verdict=$$?; \
	test $$own -eq 0 -a $$verdict -eq 0

# -----------------------------------------------------------------------------
# Frozen layers, seen to fail once
# -----------------------------------------------------------------------------

# A copy of the ECO's database with one cell resized must fail frozen, on
# base_layers, with that one cell counted as resized
METAL_FAULT := $(METAL_COPY)/frozen_fault
eco-metal-frozen-fault: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(METAL_FAULT)
	DATABASE=$(METAL_FINAL) OUTPUT=$(METAL_FAULT)/6_final.odb \
	    openroad -python -exit -no_splash $(METAL_SCRIPTS)/resize_one.py
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FAULT)/6_final.gds
	! signoff run signoff/chest_eco_metal.toml --only frozen --out $(METAL_FAULT)/signoff \
	    -D copy=$(METAL_COPY) -D synthesis=$(WORK)/results/asap7/chest/$(METAL_SYNTH) \
	    -D results=$(METAL_FAULT) -D base=$(METAL_BASE)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    items = {item["name"]: item["status"] for item in report["checks"]["frozen"]["items"]}; \
	    sys.exit(0 if items.get("base_layers") == "fail" and report["figures"]["cells_resized"] == 1 else 1)' \
	    $(METAL_FAULT)/signoff/report.json
