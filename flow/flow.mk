# layout flow of both levels on OpenROAD-flow-scripts

FLOW_PLATFORM := ihp-sg13g2
PART_RESULTS := $(abspath $(BUILD))/sos_part/results/$(FLOW_PLATFORM)/sos_part/base
TOP_RESULTS := $(abspath $(BUILD))/sos_top/results/$(FLOW_PLATFORM)/sos_top/base
PART_SDC := constraints/sos_part_func.sdc
TOP_SDC := constraints/sos_top_func.sdc
FLOW_SCRIPTS := $(wildcard flow/scripts/*.tcl)

# The netlist and its constraints enter as the flow's synthesis results, so
# the flow's own synthesis never runs. make is told that they are old (-o),
# and a content change removes the stages after them instead.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1) \
    PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(OPENROAD_EXE) \
    SYNTH_NETLIST_FILES=$(abspath $(2))/synth.v SDC_FILE=$(CURDIR)/$(3) \
    -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc
PART_FLOW = $(call flow_make,sos_part,$(PART_SYNTH),$(PART_SDC),$(PART_RESULTS))
TOP_FLOW = $(call flow_make,sos_top,$(TOP_SYNTH),$(TOP_SDC),$(TOP_RESULTS)) PART_VIEWS=$(PART_RESULTS)

# restart points
# a new netlist or SDC restarts at the netlist's database, a new setting or
# hook script at the floorplan
$(STAMPS)/part-netlist: $(PART_SYNTH)/synth.v FORCE
	@$(STAMP) $@ $(PART_SYNTH)/synth.v $(PART_SDC)

$(STAMPS)/part-settings: FORCE
	@$(STAMP) $@ flow/sos_part/config.mk $(FLOW_SCRIPTS)

$(PART_RESULTS)/1_2_yosys.v: $(STAMPS)/part-netlist $(STAMPS)/part-settings
	@mkdir -p $(PART_RESULTS)
	@if ! cmp -s $(PART_SYNTH)/synth.v $@ || ! cmp -s $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc; then \
	    cp $(PART_SYNTH)/synth.v $@; cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc; \
	    rm -f $(PART_RESULTS)/1_synth.odb; \
	fi
	rm -f $(PART_RESULTS)/2_1_floorplan.odb
	@touch $@

$(STAMPS)/top-netlist: $(TOP_SYNTH)/synth.v FORCE
	@$(STAMP) $@ $(TOP_SYNTH)/synth.v $(TOP_SDC)

$(STAMPS)/top-settings: FORCE
	@$(STAMP) $@ flow/sos_top/config.mk $(FLOW_SCRIPTS)

$(TOP_RESULTS)/1_2_yosys.v: $(STAMPS)/top-netlist $(STAMPS)/top-settings $(STAMPS)/part-views
	@mkdir -p $(TOP_RESULTS)
	@if ! cmp -s $(TOP_SYNTH)/synth.v $@ || ! cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; then \
	    cp $(TOP_SYNTH)/synth.v $@; cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	    rm -f $(TOP_RESULTS)/1_synth.odb; \
	fi
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	@touch $@

# partition
PART_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: part-floorplan part-global-place part-place part-report part-picture \
        part-check part-check-planted

part-floorplan: $(PART_RESULTS)/1_2_yosys.v
	$(PART_FLOW) floorplan

part-global-place: part-floorplan
	$(PART_FLOW) $(PART_RESULTS)/3_3_place_gp.odb

part-place: part-floorplan
	$(PART_FLOW) place

part-report: part-place
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report

$(PART_RESULTS)/3_place.def: part-place
	DEF_SOURCE=$(PART_RESULTS)/3_place.odb DEF_TARGET=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads 1 flow/scripts/write_def.tcl

# the early sign-off check reads the placed partition
PART_EARLY_INPUT = $(PART_RESULTS)/3_place.def

part-picture: $(PART_RESULTS)/3_place.def
	@test -n "$(PICTURE_EXE)" || { echo "part-picture: PICTURE_EXE is not set"; exit 1; }
	PICTURE_LEFS="$(PART_LEFS)" PICTURE_DEF=$(PART_RESULTS)/3_place.def \
	    PICTURE_WIDTH=640 PICTURE_PNG=runs/sos_part_placed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -exit -no_init flow/scripts/picture.tcl

# pictures stay under 300 KB, and the top's needs 3.5 um a pixel or less, or
# its cells are left out

# floorplan check
# the check reads the legalized placement, since global placement still lets
# cells stand in the macros' halos
check_floorplan = CHECK_INPUT=$(1) CHECK_CONFIG=$(2) CHECK_LEFS="$(3)" \
    $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/check_floorplan.tcl

part-check: part-place
	$(call check_floorplan,$(PART_RESULTS)/3_place.odb,flow/sos_part/config.mk,$(PART_LEFS))

part-check-planted: tech
	@mkdir -p $(BUILD)/layout
	@if $(call check_floorplan,tests/cases/floorplan_flipped_macro.def,flow/sos_part/config.mk,$(PART_LEFS)) \
	        > $(BUILD)/layout/check_planted.log 2>&1; then \
	    cat $(BUILD)/layout/check_planted.log; echo "part-check-planted: the flipped macro passed"; exit 1; \
	elif ! grep -q "FAIL orientation" $(BUILD)/layout/check_planted.log; then \
	    cat $(BUILD)/layout/check_planted.log; echo "part-check-planted: failed for another reason"; exit 1; \
	else \
	    grep "FAIL orientation" $(BUILD)/layout/check_planted.log; \
	    echo "part-check-planted: the flipped macro is caught"; \
	fi

# partition views for the top
# the timing models are written one corner a session, since with both corners
# loaded the fast model would take the slow clock-to-output
PART_VIEWS := $(PART_RESULTS)/sos_part.lef $(PART_RESULTS)/sos_part_slow.lib $(PART_RESULTS)/sos_part_fast.lib

.PHONY: part-views
part-views: part-place
	@if [ ! -f $(PART_RESULTS)/sos_part_fast.lib ] || \
	        [ $(PART_RESULTS)/3_place.odb -nt $(PART_RESULTS)/sos_part_fast.lib ]; then \
	    $(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	        CORNERS=slow ABSTRACT_SOURCE=3_place && \
	    $(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	        CORNERS=fast ABSTRACT_SOURCE=3_place; \
	fi

$(STAMPS)/part-views: part-views FORCE
	@$(STAMP) $@ $(PART_VIEWS)

# top
TOP_LEFS = $(PART_LEFS) $(PART_RESULTS)/sos_part.lef

.PHONY: top-floorplan top-place top-report top-picture top-check

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-report: top-place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report

$(TOP_RESULTS)/3_place.def: top-place
	DEF_SOURCE=$(TOP_RESULTS)/3_place.odb DEF_TARGET=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads 1 flow/scripts/write_def.tcl

top-picture: $(TOP_RESULTS)/3_place.def
	@test -n "$(PICTURE_EXE)" || { echo "top-picture: PICTURE_EXE is not set"; exit 1; }
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/3_place.def \
	    PICTURE_WIDTH=1100 PICTURE_PNG=runs/sos_top_placed.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_EXE) -exit -no_init flow/scripts/picture.tcl

top-check: top-place
	$(call check_floorplan,$(TOP_RESULTS)/3_place.odb,flow/sos_top/config.mk,$(TOP_LEFS))

FLOW_TARGETS += part-place top-place
CI_FLOW_TARGETS += part-check part-check-planted
