# hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= 2
HANDOFF_LIB_DIR = $(PLATFORM_DIR)/lib
HANDOFF_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# libraries of each corner, the partitions' models included
HANDOFF_LIBS_slow = $(HANDOFF_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(HANDOFF_LIB_DIR)/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ = $(HANDOFF_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(HANDOFF_LIB_DIR)/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(HANDOFF_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(HANDOFF_LIB_DIR)/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

# capacitance of each corner against the rules' nominal, as the flow extracts
HANDOFF_SCALES := slow 1.12 typ 1.0 fast 0.88

HANDOFF_FILES := $(addprefix $(HANDOFF)/, \
    sos_top.gds sos_top.lef $(foreach corner,$(HANDOFF_CORNERS),sos_top_$(corner).lib) \
    sos_top.v sos_part.v \
    $(foreach level,sos_top sos_part,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
    sos_top_func.sdc sos_top_shift.sdc sos_top_func.resolved.sdc sos_top_shift.resolved.sdc \
    sos_part.lef $(foreach corner,$(HANDOFF_CORNERS),sos_part_$(corner).lib) plan.rst)

handoff_session = HANDOFF_STEP=$(1) HANDOFF_NAME=$(2) HANDOFF_DB=$(3) HANDOFF_OUT=$(abspath $(HANDOFF)) \
    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff.tcl

.PHONY: handoff handoff-views

# Both levels are built first, the partition's views before the top, which
# reads them. handoff-views alone packs the databases that are there.
handoff:
	$(MAKE) --no-print-directory part-views top-final
	$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF)/manifest.txt

# copies of the final results
$(HANDOFF)/sos_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sos_top.v: $(TOP_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sos_part.v: $(PART_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sos_top_func.sdc $(HANDOFF)/sos_top_shift.sdc: $(HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sos_part.lef: $(PART_VIEWS_DIR)/sos_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_part_$(corner).lib): $(HANDOFF)/%: $(PART_VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/plan.rst: doc/plan.rst
	@mkdir -p $(@D)
	cp $< $@

# parasitics, one extraction a level
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_top_$(corner).spef) &: $(TOP_RESULTS)/6_final.odb scripts/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SCALES="$(HANDOFF_SCALES)" \
	    $(call handoff_session,parasitics,sos_top,$<) > $(HANDOFF)/sos_top_parasitics.log 2>&1 || \
	    { tail -20 $(HANDOFF)/sos_top_parasitics.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_part_$(corner).spef) &: $(PART_RESULTS)/6_final.odb scripts/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SCALES="$(HANDOFF_SCALES)" \
	    $(call handoff_session,parasitics,sos_part,$<) > $(HANDOFF)/sos_part_parasitics.log 2>&1 || \
	    { tail -20 $(HANDOFF)/sos_part_parasitics.log; exit 1; }

# timing models, one corner a session, since with several loaded the fast
# model would take the slow corner's clock-to-output
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_top_$(corner).lib): $(HANDOFF)/sos_top_%.lib: \
        $(TOP_RESULTS)/6_final.odb $(HANDOFF)/sos_top_%.spef $(PART_VIEWS_DIR)/sos_part_%.lib $(TOP_SDC) scripts/handoff.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*) $(PART_VIEWS_DIR)/sos_part_$*.lib" \
	    HANDOFF_SPEF=$(abspath $(HANDOFF))/sos_top_$*.spef HANDOFF_SDC=$(TOP_SDC) \
	    $(call handoff_session,timing,sos_top,$<) > $(HANDOFF)/sos_top_$*_timing.log 2>&1 || \
	    { tail -20 $(HANDOFF)/sos_top_$*_timing.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF)/sos_top_$*_timing.log

# constraints whose port budgets name the reference pins that the sign-off
# helper chose on the layout, for tools that lack the helper
$(foreach mode,func shift,$(HANDOFF)/sos_top_$(mode).resolved.sdc): $(HANDOFF)/sos_top_%.resolved.sdc: \
        $(TOP_RESULTS)/6_final.odb $(HANDOFF)/sos_top_slow.spef $(PART_VIEWS_DIR)/sos_part_slow.lib \
        constraints/sos_top_%.sdc scripts/handoff.tcl
	HANDOFF_MODE=$* HANDOFF_LIBS="$(HANDOFF_LIBS_slow) $(PART_VIEWS_DIR)/sos_part_slow.lib" \
	    HANDOFF_SPEF=$(abspath $(HANDOFF))/sos_top_slow.spef HANDOFF_SDC=constraints/sos_top_$*.sdc \
	    $(call handoff_session,constraints,sos_top,$<) > $(HANDOFF)/sos_top_$*_constraints.log 2>&1 || \
	    { tail -20 $(HANDOFF)/sos_top_$*_constraints.log; exit 1; }

$(HANDOFF)/sos_top.lef: $(TOP_RESULTS)/6_final.odb scripts/handoff.tcl
	@mkdir -p $(@D)
	$(call handoff_session,abstract,sos_top,$<) > $(HANDOFF)/sos_top_abstract.log 2>&1 || \
	    { tail -20 $(HANDOFF)/sos_top_abstract.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF)/sos_top_abstract.log

# the merged layout is checked against the partition's own, and the whole
# folder for withdrawn memories, before the manifest is written
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(PART_VIEWS_DIR)/sos_part.gds scripts/handoff.py
	@rm -f $@
	$(PYTHON_EXE) scripts/check_withdrawn $(HANDOFF)
	$(PYTHON_EXE) scripts/handoff.py --folder $(HANDOFF) --partition-gds $(PART_VIEWS_DIR)/sos_part.gds \
	    --sram $(HANDOFF_SRAM)
