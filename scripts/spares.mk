# spare cells of both levels: reach from the logic cells, and the hand-off list

.PHONY: check-spares check-spares-planted spare-list

SPARES := $(CHECKS)/spares
SPARE_LEVELS := sos_part sos_top

# kinds that every cluster holds, ties aside
SPARE_KINDS ?= nand2 nor2 and2 or2 inv mux2 xor2 a21oi buf sdfrbpq

# A level's limit is the SPARE_REACH that its flow configuration exports, read
# by make itself, unless the command line gives it.
flow_setting = $(shell $(MAKE) -s --no-print-directory -f flow/$(1)/config.mk \
    --eval 'spare-setting: ; @echo "$$($(2))"' spare-setting)
PART_SPARE_REACH ?= $(call flow_setting,sos_part,SPARE_REACH)
TOP_SPARE_REACH ?= $(call flow_setting,sos_top,SPARE_REACH)
PART_SPARE_CONTROL_REACH ?= $(call flow_setting,sos_part,SPARE_CONTROL_REACH)
TOP_SPARE_CONTROL_REACH ?= $(call flow_setting,sos_top,SPARE_CONTROL_REACH)
PART_SPARE_CONTROL ?= $(call flow_setting,sos_part,SPARE_CONTROL)
TOP_SPARE_CONTROL ?= $(call flow_setting,sos_top,SPARE_CONTROL)
spare_unset = $(strip $(foreach name,PART_SPARE_REACH TOP_SPARE_REACH PART_SPARE_CONTROL_REACH TOP_SPARE_CONTROL_REACH \
    PART_SPARE_CONTROL TOP_SPARE_CONTROL SPARE_KINDS,$(if $(strip $($(name))),,$(name))))

SPARE_DB_sos_part = $(PART_RESULTS)/6_final.odb
SPARE_DB_sos_top = $(TOP_RESULTS)/6_final.odb
SPARE_SYNTH_sos_part = $(PART_SYNTH)/synth.v
SPARE_SYNTH_sos_top = $(TOP_SYNTH)/synth.v
SPARE_REACH_sos_part = $(PART_SPARE_REACH)
SPARE_REACH_sos_top = $(TOP_SPARE_REACH)
SPARE_CONTROL_sos_part = $(PART_SPARE_CONTROL)
SPARE_CONTROL_sos_top = $(TOP_SPARE_CONTROL)
SPARE_CONTROL_REACH_sos_part = $(PART_SPARE_CONTROL_REACH)
SPARE_CONTROL_REACH_sos_top = $(TOP_SPARE_CONTROL_REACH)

# level, planted fault and log
spare_reach = REACH_LEVEL=$(1) REACH_DB=$(SPARE_DB_$(1)) REACH_SYNTH=$(SPARE_SYNTH_$(1)) \
    SPARE_KINDS="$(SPARE_KINDS)" SPARE_REACH="$(SPARE_REACH_$(1))" REACH_PLANT=$(2) \
    SPARE_CONTROL='$(SPARE_CONTROL_$(1))' SPARE_CONTROL_REACH="$(SPARE_CONTROL_REACH_$(1))" \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/spare_reach.tcl > $(3) 2>&1

spare_settings_check = if [ -n "$(spare_unset)" ]; then \
    echo "$(1): $(spare_unset) set neither by the flow configuration nor on the command line"; \
    echo "$(1): FAIL"; exit 1; \
    fi

# every logic cell within reach of a spare of each kind
check-spares:
	@$(call spare_settings_check,check-spares)
	@mkdir -p $(SPARES)
	@failed=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_reach,$(level),,$(SPARES)/$(level)_reach.log) || failed=1;) \
	for level in $(SPARE_LEVELS); do \
	    grep -q "^spare_reach $$level: \(PASS\|FAIL\)" $(SPARES)/$${level}_reach.log || tail -5 $(SPARES)/$${level}_reach.log; \
	    grep "^spare_reach" $(SPARES)/$${level}_reach.log; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-spares: PASS (both levels, every logic cell within reach of each kind of spare)"; \
	else echo "check-spares: FAIL"; exit 1; fi

# The spares of one kind around a logic cell are removed, which must fail the
# reach of that kind alone.
SPARE_PLANT := tests/cases/spare_reach_gap.tcl
SPARE_PLANT_FAILURE := FAIL (nand2: [0-9]* logic cells beyond [0-9.]* um, farthest [0-9.]* um[;)]

spare_planted = log=$(SPARES)/planted/$(1)_reach.log; \
    if $(call spare_reach,$(1),$(SPARE_PLANT),$$log); then \
        tail -3 $$log; echo "check-spares-planted: $(1) passed with its gap"; failed=1; \
    elif ! grep -q "^spare_reach $(1): $(SPARE_PLANT_FAILURE)" $$log; then \
        tail -5 $$log; echo "check-spares-planted: $(1) failed for another reason"; failed=1; \
    else \
        grep "^spare_reach plant:\|^spare_reach $(1): FAIL" $$log; \
    fi;

check-spares-planted:
	@$(call spare_settings_check,check-spares-planted)
	@mkdir -p $(SPARES)/planted
	@failed=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_planted,$(level))) \
	if [ $$failed -eq 0 ]; then echo "check-spares-planted: PASS (the gap in the nand2 spares is caught at both levels)"; \
	else echo "check-spares-planted: FAIL"; exit 1; fi

# the hand-off list of each level, written only when every spare is tied off
spare-list:
	@mkdir -p $(HANDOFF) $(SPARES)
	@failed=0; \
	$(foreach level,$(SPARE_LEVELS),SPARE_DB=$(SPARE_DB_$(level)) SPARE_LIST=$(HANDOFF)/$(level)_spares.csv \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/spare_list.tcl \
	    > $(SPARES)/$(level)_list.log 2>&1 || failed=1;) \
	for level in $(SPARE_LEVELS); do \
	    grep -q "^spare_list.*: \(PASS\|FAIL\)" $(SPARES)/$${level}_list.log || tail -5 $(SPARES)/$${level}_list.log; \
	    grep "^spare_list" $(SPARES)/$${level}_list.log | tail -5; \
	done; \
	if [ $$failed -eq 0 ]; then echo "spare-list: PASS ($(HANDOFF)/sos_part_spares.csv and $(HANDOFF)/sos_top_spares.csv)"; \
	else echo "spare-list: FAIL"; exit 1; fi
