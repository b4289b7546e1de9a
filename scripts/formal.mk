# equivalence proofs of the mutants that no bench run can catch
# Each proof builds its mutant from formal/NAME.mutant in the build folder
# and runs the tasks listed here, and every task must end PASS. The planted
# mutants are not redundant, so their proofs must fail.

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
                lane_issue_reset:survivor \
                lane_last_channel:lane lane_last_channel:row lane_last_channel:regs \
                seq_channel_send:sequencer seq_channel_send:idle seq_channel_send:partition seq_channel_send:lane \
                part_sum_hold:partition part_sum_hold:row \
                lane_sum_valid:lane lane_sum_valid:partition \
                regs_scale_reset:survivor regs_scale_reset:sequencer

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

# planted mutants, each with the proof and task that must refute it
FORMAL_PLANTED := tests/cases/formal_cf_quotient.mutant:cf_step:planted \
                  tests/cases/formal_cf_mask.mutant:cf_step:planted_mask \
                  formal/seq_channel_send_planted.mutant:seq_channel_send:planted \
                  formal/part_sum_hold_planted.mutant:part_sum_hold:planted \
                  formal/lane_sum_valid_planted.mutant:lane_sum_valid:planted \
                  formal/regs_scale_reset_planted.mutant:regs_scale_reset:planted

.PHONY: formal formal-planted

formal: formal-planted
	$(call formal_run,$(FORMAL_TASKS),formal)

formal-planted:
	@mkdir -p $(FORMAL)/sources; failed=0; \
	for item in $(FORMAL_PLANTED); do \
	    spec=$${item%%:*}; rest=$${item#*:}; proof=$${rest%%:*}; task=$${rest#*:}; \
	    name=$$(basename $$spec .mutant); \
	    $(PYTHON_EXE) formal/mutate.py $$spec $(FORMAL)/sources/$$name.sv > /dev/null || exit 1; \
	    log=$(FORMAL)/$$name.log; \
	    rm -rf $(FORMAL)/$$name; \
	    (cd formal && timeout $(FORMAL_TIMEOUT) $(SBY) -d $(FORMAL_WORK)/$$name -f $$proof.sby $$task) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $$log; then \
	        echo "formal-planted: $$name refuted, $$(grep -o "failed assertion.*" $$log | head -1)"; \
	    else \
	        grep -E "summary|DONE|ERROR" $$log | tail -4; \
	        echo "formal-planted: $$name was not refuted (exit $$status)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "formal-planted: PASS (the proof of every planted mutant fails)"; \
	else echo "formal-planted: FAIL"; exit 1; fi
