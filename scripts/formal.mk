# equivalence proofs of the mutants that no bench run can catch
# Each proof builds its mutant from formal/NAME.mutant in the build folder
# and runs the tasks listed here, and every task must end PASS. The planted
# mutant of the quotient is not redundant, so its proof must fail.

FORMAL := $(BUILD)/mutants/formal
# sby reads its file list relative to the folder it runs in
FORMAL_WORK := $(abspath $(FORMAL))
FORMAL_TIMEOUT ?= 1200
SBY ?= sby

FORMAL_TASKS := cf_step:survivor \
                combine_part_valid:survivor \
                txgeo_ready:survivor \
                combine_write_last:invariants combine_write_last:combine combine_write_last:survivor \
                lane_depth_take:survivor \
                lane_transmit_take:survivor \
                lane_issue_reset:survivor

define formal_run
	@mkdir -p $(FORMAL)/sources; failed=0; \
	for item in $(1); do \
	    proof=$${item%%:*}; task=$${item#*:}; \
	    $(PYTHON_EXE) formal/mutate.py formal/$$proof.mutant $(FORMAL)/sources/$$proof.sv > /dev/null || exit 1; \
	    rm -rf $(FORMAL)/$$proof.$$task; \
	    (cd formal && timeout $(FORMAL_TIMEOUT) $(SBY) -d $(FORMAL_WORK)/$$proof.$$task -f $$proof.sby $$task) \
	        > $(FORMAL)/$$proof.$$task.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(FORMAL)/$$proof.$$task.log; then \
	        echo "$(2): $$proof $$task PASS"; \
	    else \
	        grep -E "summary|DONE" $(FORMAL)/$$proof.$$task.log | tail -3; \
	        echo "$(2): $$proof $$task FAIL (exit $$status)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$(2): PASS ($(words $(1)) tasks)"; \
	else echo "$(2): FAIL"; exit 1; fi
endef

.PHONY: formal formal-planted

formal: formal-planted
	$(call formal_run,$(FORMAL_TASKS),formal)

formal-planted:
	@mkdir -p $(FORMAL)/sources
	$(PYTHON_EXE) formal/mutate.py tests/cases/formal_cf_quotient.mutant $(FORMAL)/sources/formal_cf_quotient.sv
	@rm -rf $(FORMAL)/planted; \
	(cd formal && timeout $(FORMAL_TIMEOUT) $(SBY) -d $(FORMAL_WORK)/planted -f cf_step.sby planted) \
	    > $(FORMAL)/planted.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $(FORMAL)/planted.log; then \
	    grep "failed assertion" $(FORMAL)/planted.log | head -1; \
	    echo "formal-planted: PASS (the proof of the planted mutant fails)"; \
	else \
	    grep -E "summary|DONE" $(FORMAL)/planted.log | tail -4; \
	    echo "formal-planted: FAIL (exit $$status, the planted mutant was not refuted)"; exit 1; \
	fi

# release 1.1's survivors at the top, proved again on the patched RTL
# The proofs run from a copy of formal/ that eco/formal.patch gives the new
# ports. The copy stands beside the patched RTL in the build folder, so its
# ../rtl is the 1.1 RTL.
FORMAL_ECO := $(BUILD)/eco/formal
FORMAL_ECO_WORK := $(abspath $(FORMAL_ECO))/runs
FORMAL_ECO_FILES := $(addprefix formal/,cf_step.sby cf_step.mutant cf_step_miter.sv \
                    txgeo_ready.sby txgeo_ready.mutant txgeo_miter.sv \
                    combine_write_last.sby combine_write_last.mutant write_last_invariants.sv seq_miter.sv \
                    combine_part_valid.sby combine_part_valid.mutant combine_miter.sv \
                    lane_depth_take.sby lane_depth_take.mutant lane_miter.sv sram_pins.v) \
                    tb/models/sg13g2_slgcp_1.v

FORMAL_ECO_TASKS := cf_step:survivor \
                    txgeo_ready:survivor \
                    combine_write_last:invariants combine_write_last:combine combine_write_last:survivor \
                    lane_depth_take:survivor \
                    combine_part_valid:survivor

# planted mutants of the 1.1 coherence-factor unit and the cf_step task that
# must refute each
FORMAL_ECO_PLANTED := formal_eco_cf_quotient:planted formal_eco_cf_mask:planted_mask

.PHONY: eco-formal formal-eco formal-eco-planted

$(STAMPS)/eco-formal: FORCE
	@$(STAMP) $@ $(FORMAL_ECO_FILES) eco/formal.patch

$(FORMAL_ECO)/applied: $(STAMPS)/eco-formal
	@rm -rf $(FORMAL_ECO) && mkdir -p $(FORMAL_ECO)
	cp $(FORMAL_ECO_FILES) $(FORMAL_ECO)/
	patch -p1 --no-backup-if-mismatch --quiet -d $(dir $(FORMAL_ECO)) < eco/formal.patch
	@touch $@

eco-formal: $(FORMAL_ECO)/applied

formal-eco: eco-rtl eco-formal formal-eco-planted
	@mkdir -p $(FORMAL_ECO)/sources $(FORMAL_ECO_WORK); failed=0; \
	for item in $(FORMAL_ECO_TASKS); do \
	    proof=$${item%%:*}; task=$${item#*:}; \
	    $(PYTHON_EXE) formal/mutate.py $(FORMAL_ECO)/$$proof.mutant $(FORMAL_ECO)/sources/$$proof.sv > /dev/null || exit 1; \
	    log=$(FORMAL_ECO_WORK)/$$proof.$$task.log; \
	    rm -rf $(FORMAL_ECO_WORK)/$$proof.$$task; \
	    (cd $(FORMAL_ECO) && timeout $(FORMAL_TIMEOUT) $(SBY) -d $(FORMAL_ECO_WORK)/$$proof.$$task -f $$proof.sby $$task) \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $$log; then \
	        echo "formal-eco: $$proof $$task PASS"; \
	    else \
	        grep -E "summary|DONE|ERROR" $$log | tail -3; \
	        echo "formal-eco: $$proof $$task FAIL (exit $$status)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "formal-eco: PASS ($(words $(FORMAL_ECO_TASKS)) tasks on the 1.1 RTL)"; \
	else echo "formal-eco: FAIL"; exit 1; fi

formal-eco-planted: eco-rtl eco-formal
	@mkdir -p $(FORMAL_ECO)/sources $(FORMAL_ECO_WORK); failed=0; \
	for item in $(FORMAL_ECO_PLANTED); do \
	    name=$${item%%:*}; task=$${item#*:}; \
	    $(PYTHON_EXE) formal/mutate.py tests/cases/$$name.mutant $(FORMAL_ECO)/sources/$$name.sv > /dev/null || exit 1; \
	    log=$(FORMAL_ECO_WORK)/$$name.log; \
	    rm -rf $(FORMAL_ECO_WORK)/$$name; \
	    (cd $(FORMAL_ECO) && timeout $(FORMAL_TIMEOUT) $(SBY) -d $(FORMAL_ECO_WORK)/$$name -f cf_step.sby $$task) \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $$log; then \
	        echo "formal-eco-planted: $$name refuted, $$(grep -o "failed assertion.*" $$log | head -1)"; \
	    else \
	        grep -E "summary|DONE|ERROR" $$log | tail -4; \
	        echo "formal-eco-planted: $$name was not refuted (exit $$status)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "formal-eco-planted: PASS (the proof of every planted mutant fails)"; \
	else echo "formal-eco-planted: FAIL"; exit 1; fi
