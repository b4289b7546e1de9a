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

HANDOFF_FILES := $(addprefix $(HANDOFF)/, \
    sos_top.gds sos_top.lef $(foreach corner,$(HANDOFF_CORNERS),sos_top_$(corner).lib) \
    sos_top.v sos_part.v \
    $(foreach level,sos_top sos_part,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
    sos_top_func.sdc sos_top_shift.sdc sos_top_func.resolved.sdc sos_top_shift.resolved.sdc \
    sos_part.lef $(foreach corner,$(HANDOFF_CORNERS),sos_part_$(corner).lib) memory_map.rst \
    sos_top_spares.csv sos_part_spares.csv)

handoff_session = HANDOFF_STEP=$(1) HANDOFF_NAME=$(2) HANDOFF_DB=$(3) HANDOFF_OUT=$(abspath $(HANDOFF)) \
    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff.tcl

.PHONY: handoff handoff-views

# Both levels are built first, the partition's views before the top, which
# reads them. handoff-views alone packs the databases that are there, and the
# timing models are then held to the layout.
handoff:
	$(MAKE) --no-print-directory part-views top-final
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-models

handoff-views: $(HANDOFF)/manifest.txt

# copies of the final results
$(HANDOFF)/sos_top.gds: $(TOP_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sos_top.v: $(TOP_FINAL).v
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

# the spare lists, from the final layouts
$(HANDOFF)/sos_top_spares.csv $(HANDOFF)/sos_part_spares.csv &: $(TOP_FINAL).odb $(PART_RESULTS)/6_final.odb \
        scripts/spare_list.tcl
	$(MAKE) --no-print-directory spare-list

# the banked memory map, from its section title in the plan to the next title
# A title is a line underlined by punctuation at least as long as itself.
HANDOFF_PLAN ?= doc/plan.rst
HANDOFF_MAP_TITLE := Memories and the banked memory map

$(HANDOFF)/memory_map.rst: $(HANDOFF_PLAN)
	@mkdir -p $(@D)
	@awk -v title="$(HANDOFF_MAP_TITLE)" ' \
	    /^[-=~^"*+#]+$$/ && last != "" && length($$0) >= length(last) { \
	        if (found) { done = 1; exit } \
	        found = last == title \
	    } \
	    found { print last } \
	    { last = $$0 } \
	    END { if (!found) exit 1; if (!done) print last }' $< > $@.new || \
	    { rm -f $@.new; echo "handoff: $< has no section \"$(HANDOFF_MAP_TITLE)\""; exit 1; }
	mv $@.new $@

# parasitics as sign-off extracts them, one extraction a level with the
# level's sign-off configuration, which the model check shares
MODEL_CHECK = $(BUILD)/model_timing
MODEL_SIGNOFF = $(MODEL_CHECK)/signoff
PARASITICS_typ := typ_1p20V_25C
MODEL_TOP_SPEF = $(MODEL_SIGNOFF)/sos_top/parasitics/$(PARASITICS_slow).spef

$(MODEL_SIGNOFF)/sos_part/parasitics/$(PARASITICS_slow).spef: $(PART_RESULTS)/6_final.odb
$(MODEL_TOP_SPEF): $(TOP_FINAL).odb
$(MODEL_SIGNOFF)/%/parasitics/$(PARASITICS_slow).spef:
	@mkdir -p $(MODEL_CHECK)
	$(SIGNOFF) run signoff/$*.toml --only parasitics --out $(MODEL_SIGNOFF)/$* -j $(SIGNOFF_THREADS) \
	    > $(MODEL_CHECK)/$*_parasitics.log 2>&1 || { tail -5 $(MODEL_CHECK)/$*_parasitics.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_top_$(corner).spef): $(HANDOFF)/sos_top_%.spef: $(MODEL_TOP_SPEF)
	@mkdir -p $(@D)
	cp $(MODEL_SIGNOFF)/sos_top/parasitics/$(PARASITICS_$*).spef $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_part_$(corner).spef): $(HANDOFF)/sos_part_%.spef: \
        $(MODEL_SIGNOFF)/sos_part/parasitics/$(PARASITICS_slow).spef
	@mkdir -p $(@D)
	cp $(MODEL_SIGNOFF)/sos_part/parasitics/$(PARASITICS_$*).spef $@

# timing models, one corner a session, since with several loaded the fast
# model would take the slow corner's clock-to-output
# The partition's model is written from its routed database like its views,
# but on its sign-off parasitics, and the block's on those of the top with the
# partition's hand-off model.
handoff_model = HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_$(2)) $(4)" \
    HANDOFF_SPEF=$(abspath $(HANDOFF))/$(1)_$(2).spef HANDOFF_SDC=$(3) \
    $(call handoff_session,timing,$(1),$(5)) > $(HANDOFF)/$(1)_$(2)_timing.log 2>&1 || \
    { tail -20 $(HANDOFF)/$(1)_$(2)_timing.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_part_$(corner).lib): $(HANDOFF)/sos_part_%.lib: \
        $(PART_RESULTS)/6_final.odb $(HANDOFF)/sos_part_%.spef $(PART_SDC) scripts/handoff.tcl
	$(call handoff_model,sos_part,$*,$(PART_SDC),,$<)
	@grep -h "^handoff:" $(HANDOFF)/sos_part_$*_timing.log

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sos_top_$(corner).lib): $(HANDOFF)/sos_top_%.lib: \
        $(TOP_FINAL).odb $(HANDOFF)/sos_top_%.spef $(HANDOFF)/sos_part_%.lib $(TOP_SDC) scripts/handoff.tcl
	$(call handoff_model,sos_top,$*,$(TOP_SDC),$(HANDOFF)/sos_part_$*.lib,$<)
	@grep -h "^handoff:" $(HANDOFF)/sos_top_$*_timing.log

# constraints whose port budgets name the reference pins that the sign-off
# helper chose on the layout, for tools that lack the helper
$(foreach mode,func shift,$(HANDOFF)/sos_top_$(mode).resolved.sdc): $(HANDOFF)/sos_top_%.resolved.sdc: \
        $(TOP_FINAL).odb $(HANDOFF)/sos_top_slow.spef $(HANDOFF)/sos_part_slow.lib \
        constraints/sos_top_%.sdc scripts/handoff.tcl
	HANDOFF_MODE=$* HANDOFF_LIBS="$(HANDOFF_LIBS_slow) $(HANDOFF)/sos_part_slow.lib" \
	    HANDOFF_SPEF=$(abspath $(HANDOFF))/sos_top_slow.spef HANDOFF_SDC=constraints/sos_top_$*.sdc \
	    $(call handoff_session,constraints,sos_top,$<) > $(HANDOFF)/sos_top_$*_constraints.log 2>&1 || \
	    { tail -20 $(HANDOFF)/sos_top_$*_constraints.log; exit 1; }

$(HANDOFF)/sos_top.lef: $(TOP_FINAL).odb scripts/handoff.tcl flow/scripts/pin_antennas.tcl signoff/sos_top.toml
	@mkdir -p $(@D)
	$(call handoff_session,abstract,sos_top,$<) > $(HANDOFF)/sos_top_abstract.log 2>&1 || \
	    { tail -20 $(HANDOFF)/sos_top_abstract.log; exit 1; }
	@grep -h "^handoff:\|FLW-0150" $(HANDOFF)/sos_top_abstract.log
	CHECK_LEF=$@ CHECK_LEFS=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CHECK_CONFIG=signoff/sos_top.toml \
	    $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/check_pin_antennas.tcl

# the merged layout is checked against the partition's own, and the whole
# folder for withdrawn memories, before the manifest is written
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(PART_VIEWS_DIR)/sos_part.gds scripts/handoff.py
	@rm -f $@
	$(PYTHON_EXE) scripts/check_withdrawn $(HANDOFF)
	$(PYTHON_EXE) scripts/handoff.py --folder $(HANDOFF) --partition-gds $(PART_VIEWS_DIR)/sos_part.gds \
	    --sram $(HANDOFF_SRAM)

# timing models against the layout
# Each port group's worst setup and hold slack through a level's model is
# compared with the same group's in timing of its layout, on the sign-off
# parasitics from which the models were written. With MODEL_PARASITICS=handoff
# the layout is timed on the hand-off's own netlists and parasitics.
MODEL_LIBRARY_DIR = $(HANDOFF)
MODEL_PARASITICS ?= signoff
MODEL_CORNERS := slow fast

# tolerance of a pair, model less layout
MODEL_OPTIMISTIC_PS := 20
MODEL_PESSIMISTIC_PS := 50
MODEL_TOLERANCE_REASON := optimistic by at most 20 ps, under half the 50 ps hold uncertainty, and \
    pessimistic by at most 50 ps, the whole hold uncertainty, which costs margin but hides no violation
MODEL_GROUPS_sos_top_func := load load_* desc desc_* res res_* cfg cfg_*
MODEL_GROUPS_sos_top_shift := scan scan_*
MODEL_GROUPS_sos_part_func := part_id part_id* ld ld_* cmd cmd_* psum psum_*
MODEL_GROUPS_sos_part_shift := scan scan_*
MODEL_RUNS := $(foreach level,sos_part sos_top,$(foreach mode,func shift,$(foreach corner,$(MODEL_CORNERS),$(level).$(mode).$(corner))))

model_spef_signoff = $(MODEL_SIGNOFF)/$(1)/parasitics/$(PARASITICS_$(2)).spef
model_spef_handoff = $(HANDOFF)/$(1)_$(2).spef
model_netlist_signoff = $(MODEL_SIGNOFF)/$(1)/layout/final.v
model_netlist_handoff = $(HANDOFF)/$(1).v
model_spef = $(call model_spef_$(MODEL_PARASITICS),$(1),$(2))
model_netlist = $(call model_netlist_$(MODEL_PARASITICS),$(1))

# the whole block flat, as flat timing loads it, or the partition alone
model_layout_sos_top = FLAT_NETLISTS="$(call model_netlist,sos_part) $(call model_netlist,sos_top)" \
    FLAT_TOP=sos_top FLAT_BLOCK=sos_part \
    FLAT_TOP_SPEF=$(call model_spef,sos_top,$(1)) FLAT_BLOCK_SPEF=$(call model_spef,sos_part,$(1))
model_layout_sos_part = MODEL_NETLIST=$(call model_netlist,sos_part) MODEL_SPEF=$(call model_spef,sos_part,$(1))

# port budgets of the top as handed off, and of the partition from its own constraints
model_constraints_sos_top = $(HANDOFF)/sos_top_$(1).resolved.sdc
model_constraints_sos_part = constraints/sos_part_$(1).sdc

# step, level, mode and corner
model_budgets = $(abspath $(MODEL_CHECK))/$(2)_$(3)_$(4).sdc
model_session = MODEL_STEP=$(1) MODEL_NAME=$(2) MODEL_MODE=$(3) MODEL_CORNER=$(4) \
    MODEL_WORK=$(abspath $(MODEL_CHECK)) MODEL_LIBS="$(LIBS_$(4))" MODEL_GROUPS="$(MODEL_GROUPS_$(2)_$(3))" \
    MODEL_BUDGETS=$(call model_budgets,$(1),$(2),$(3),$(4)) \
    MODEL_SDC=$(if $(filter budgets,$(1)),$(call model_constraints_$(2),$(3)),$(call model_budgets,$(1),$(2),$(3),$(4))) \
    MODEL_LIBRARY=$(MODEL_LIBRARY_DIR)/$(2)_$(4).lib $(call model_layout_$(2),$(4)) \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/model_timing.tcl \
    > $(MODEL_CHECK)/$(2)_$(3)_$(4)_$(1).log 2>&1

# corners, and levels with their modes
space := $(subst ,, )
comma := ,
model_compare = $(PYTHON_EXE) scripts/model_compare.py \
    --optimistic-ps $(MODEL_OPTIMISTIC_PS) --pessimistic-ps $(MODEL_PESSIMISTIC_PS) \
    --reason "$(MODEL_TOLERANCE_REASON)" --corners $(subst $(space),$(comma),$(1)) \
    $(foreach level,$(2),--expect '$(level)=$(MODEL_GROUPS_$(subst /,_,$(level)))')
model_logs = $(1)/*_budgets.log $(1)/*_layout.log $(1)/*_model.log

model_field = $(word $(1),$(subst ., ,$*))

.PHONY: handoff-models handoff-models-planted model-parasitics $(addprefix model-run-,$(MODEL_RUNS))

model-parasitics: $(if $(filter signoff,$(MODEL_PARASITICS)), \
    $(MODEL_SIGNOFF)/sos_part/parasitics/$(PARASITICS_slow).spef $(MODEL_TOP_SPEF))

# A session that fails leaves its groups without figures, which the
# comparison reports.
$(addprefix model-run-,$(MODEL_RUNS)): model-run-%: model-parasitics
	@mkdir -p $(MODEL_CHECK)
	@$(call model_session,budgets,$(call model_field,1),$(call model_field,2),$(call model_field,3)); \
	$(call model_session,layout,$(call model_field,1),$(call model_field,2),$(call model_field,3)); \
	$(call model_session,model,$(call model_field,1),$(call model_field,2),$(call model_field,3)); \
	true

handoff-models:
	@rm -f $(call model_logs,$(MODEL_CHECK))
	@$(MAKE) --no-print-directory $(addprefix model-run-,$(MODEL_RUNS))
	$(call model_compare,$(MODEL_CORNERS),sos_part/func sos_part/shift sos_top/func sos_top/shift) \
	    --rst $(MODEL_CHECK)/figures.rst $(call model_logs,$(MODEL_CHECK))

# a partition model whose clock-to-output delay of psum_valid is 10% long
# must fail on the psum group's setup alone, against the hand-off's own
# parasitics, on which the true model agrees
handoff-models-planted:
	@mkdir -p $(MODEL_CHECK)/planted
	@rm -f $(call model_logs,$(MODEL_CHECK)/planted)
	$(PYTHON_EXE) tests/cases/model_scaled_arc.py --pin psum_valid --factor 1.1 \
	    $(HANDOFF)/sos_part_slow.lib $(MODEL_CHECK)/planted/sos_part_slow.lib
	@$(MAKE) --no-print-directory model-run-sos_part.func.slow MODEL_CHECK=$(MODEL_CHECK)/planted \
	    MODEL_LIBRARY_DIR=$(MODEL_CHECK)/planted MODEL_PARASITICS=handoff MODEL_CORNERS=slow
	@log=$(MODEL_CHECK)/planted/compare.log; \
	if $(call model_compare,slow,sos_part/func) $(call model_logs,$(MODEL_CHECK)/planted) > $$log 2>&1; then \
	    cat $$log; echo "handoff-models-planted: the scaled arc passed"; exit 1; \
	elif [ "$$(grep -c "^model_timing: sos_part func slow .*difference" $$log)" != 1 ] || \
	        ! grep -q "^model_timing: sos_part func slow psum setup: .*difference -" $$log; then \
	    cat $$log; echo "handoff-models-planted: failed for another reason"; exit 1; \
	else \
	    grep "difference\|FAIL" $$log; echo "handoff-models-planted: PASS (the scaled arc is caught)"; \
	fi
