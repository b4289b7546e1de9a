# cells and power of both levels by group and by unit
# Each level's power table, activity and typical parasitics come from a run of
# the sign-off power check, and the layout tool reports the same netlist on
# the same activity beside it. The partition goes first, since the top counts
# each copy of it at the partition's own total.
.PHONY: power-account power-account-planted

ACCOUNT_OUT ?= $(BUILD)/power_account
ACCOUNT_RUN_sos_part ?= $(SIGNOFF_OUT)/sos_part
ACCOUNT_RUN_sos_top ?= $(SIGNOFF_OUT)/sos_top
ACCOUNT_DB_sos_part ?= $(PART_RESULTS)/6_final.odb
ACCOUNT_DB_sos_top ?= $(TOP_RESULTS)/6_final.odb
ACCOUNT_SYNTH_sos_part ?= $(PART_SYNTH)/synth.v
ACCOUNT_SYNTH_sos_top ?= $(TOP_SYNTH)/synth.v
ACCOUNT_LIBS_sos_part = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
ACCOUNT_LIBS_sos_top = $(ACCOUNT_LIBS_sos_part) $(PART_VIEWS_DIR)/sos_part_typ.lib

account_kinds = ACCOUNT_LEVEL=$(1) ACCOUNT_DB=$(ACCOUNT_DB_$(1)) ACCOUNT_SYNTH=$(ACCOUNT_SYNTH_$(1)) \
    ACCOUNT_KINDS=$(ACCOUNT_OUT)/$(1)_kinds.tsv \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/cell_account.tcl \
    > $(ACCOUNT_OUT)/$(1)_kinds.log 2>&1 || { tail -5 $(ACCOUNT_OUT)/$(1)_kinds.log; exit 1; }

account_layout_power = POWER_LEVEL=$(1) POWER_CORNERS=typ POWER_ACTIVITY=$(ACCOUNT_RUN_$(1))/activity/activity.tcl \
    POWER_NETLIST=$(ACCOUNT_RUN_$(1))/layout/final.v POWER_SDC=constraints/$(1)_func.sdc \
    POWER_LIBS_typ="$(ACCOUNT_LIBS_$(1))" POWER_SPEF_typ=$(ACCOUNT_RUN_$(1))/parasitics/typ_1p20V_25C.spef \
    POWER_RESULT=$(ACCOUNT_OUT)/$(1)_layout_total.txt POWER_INSTANCES=$(ACCOUNT_OUT)/$(1)_layout.tsv \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads 1 scripts/power_corners.tcl \
    > $(ACCOUNT_OUT)/$(1)_layout.log 2>&1 || { tail -5 $(ACCOUNT_OUT)/$(1)_layout.log; exit 1; }

# Each partition of the top adds the total of the partition's own table from
# the same tool to what the top's table gives it.
account_table = $(if $(filter sign-off,$(2)),$(ACCOUNT_RUN_$(1))/power/instances.tsv,$(ACCOUNT_OUT)/$(1)_layout.tsv)
account_power = $(PYTHON_EXE) scripts/power_account.py --level $(1) --kinds $(ACCOUNT_OUT)/$(1)_kinds.tsv \
    --power $(call account_table,$(1),$(2)) --source $(2) $(if $(filter sign-off,$(2)),--cells) \
    $(if $(filter sos_top,$(1)),--block sos_part=$(call account_table,sos_part,$(2))) \
    >> $(ACCOUNT_OUT)/account.txt || { tail -1 $(ACCOUNT_OUT)/account.txt; exit 1; }

power-account:
	@mkdir -p $(ACCOUNT_OUT)
	@rm -f $(ACCOUNT_OUT)/*.tsv $(ACCOUNT_OUT)/*.txt $(ACCOUNT_OUT)/*.log
	@$(call account_kinds,sos_part)
	@$(call account_layout_power,sos_part)
	@$(call account_kinds,sos_top)
	@$(call account_layout_power,sos_top)
	@$(call account_power,sos_part,sign-off)
	@$(call account_power,sos_part,layout)
	@$(call account_power,sos_top,sign-off)
	@$(call account_power,sos_top,layout)
	@grep -h "^power_corners .*typ: total" $(ACCOUNT_OUT)/sos_part_layout.log $(ACCOUNT_OUT)/sos_top_layout.log
	@grep -v ": PASS$$" $(ACCOUNT_OUT)/account.txt
	@echo "power_account: PASS (both levels, from the sign-off power tables and the layout tool's)"

# the planted kind lists and power tables: each bad one must fail for its own reason
ACCOUNT_CASES = tests/cases/power_account
ACCOUNT_FAULTS = no_kind.tsv:instances.tsv:"has no known kind: buffer" \
                 kinds.tsv:missing.tsv:"instances of .* are not in" \
                 kinds.tsv:unparsed.tsv:"unparsed line: hold7"

power-account-planted:
	@mkdir -p $(ACCOUNT_OUT)
	@$(PYTHON_EXE) scripts/power_account.py --level case --kinds $(ACCOUNT_CASES)_kinds.tsv \
	    --power $(ACCOUNT_CASES)_instances.tsv --source planted --cells > $(ACCOUNT_OUT)/planted_good.log 2>&1 && \
	    grep -q "planted: total  *9  *1.917  *0.085  *0.0000  *2.003" $(ACCOUNT_OUT)/planted_good.log || \
	    { cat $(ACCOUNT_OUT)/planted_good.log; echo "power-account-planted: the good case did not pass as counted"; exit 1; }
	@failed=0; \
	for fault in $(ACCOUNT_FAULTS); do \
	    kinds=$${fault%%:*}; rest=$${fault#*:}; table=$${rest%%:*}; message=$${rest#*:}; \
	    log=$(ACCOUNT_OUT)/planted_$${kinds%.tsv}_$${table%.tsv}.log; \
	    if $(PYTHON_EXE) scripts/power_account.py --level case --kinds $(ACCOUNT_CASES)_$$kinds \
	            --power $(ACCOUNT_CASES)_$$table --source planted > $$log 2>&1; then \
	        cat $$log; echo "power-account-planted: $$kinds with $$table passed"; failed=1; \
	    elif ! grep -q "FAIL: .*$$message" $$log; then \
	        cat $$log; echo "power-account-planted: $$kinds with $$table failed for another reason"; failed=1; \
	    else \
	        tail -1 $$log; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "power-account-planted: PASS (a cell of no known kind, an instance without a kind and an unparsed line fail)"; \
	else echo "power-account-planted: FAIL"; exit 1; fi
