SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
CHECK_THREADS ?= 2

BUILD := build
STAMPS := $(BUILD)/stamps
STAMP := scripts/stamp
TECH_DIR := $(BUILD)/tech
PLATFORM_DIR := $(abspath $(TECH_DIR))/ihp-sg13g2

design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/sos_part.json)
TOP_RTL := $(call design_files,designs/sos_top.json)
PART_SYNTH := $(BUILD)/sos_part/synth
TOP_SYNTH := $(BUILD)/sos_top/synth

# flow.mk may name its targets and the placed layouts for the early check
FLOW_TARGETS :=
CI_FLOW_TARGETS :=
PART_EARLY_INPUT = $(PART_SYNTH)/synth.v
TOP_EARLY_INPUT = $(TOP_SYNTH)/synth.v

.DEFAULT_GOAL := all
include flow/flow.mk

.PHONY: all tech check-withdrawn check-model synth synth-part synth-top sim sim-planted \
        signoff-design signoff-design-part signoff-design-top signoff-mutants-top signoff-mutants-part \
        signoff-early signoff-early-part signoff-early-top ci tool-versions FORCE

all: synth check-withdrawn $(FLOW_TARGETS)

# technology set-up
$(STAMPS)/tech: FORCE
	@$(STAMP) $@ scripts/tech_setup.tcl scripts/withdrawn_macros.txt \
	    $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(TECH_DIR)/memories.txt: $(STAMPS)/tech
	tclsh scripts/tech_setup.tcl $(TECH_DIR)

tech: $(TECH_DIR)/memories.txt

# withdrawn shapes, on every view and netlist built so far and on a planted netlist
check-withdrawn: tech
	$(PYTHON_EXE) scripts/check_withdrawn $(TECH_DIR) flow/*/config.mk \
	    $$(ls -d $(BUILD)/sos_part $(BUILD)/sos_top 2>/dev/null)
	@if $(PYTHON_EXE) scripts/check_withdrawn tests/cases/withdrawn_1024x64.v > $(BUILD)/withdrawn_planted.log; then \
	    echo "check-withdrawn: the planted 1024x64 netlist passed"; exit 1; \
	elif ! grep -q "holds RM_IHPSG13_1P_1024x64_c2_bm_bist" $(BUILD)/withdrawn_planted.log; then \
	    cat $(BUILD)/withdrawn_planted.log; echo "check-withdrawn: the planted netlist failed for another reason"; exit 1; \
	else \
	    echo "check-withdrawn: the planted 1024x64 netlist fails as it must"; \
	fi

# synthesis
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(SYNTH_LIBS) text="$$($(SYNTH_VERSION_CMD))"

$(STAMPS)/synth-part: FORCE | tech
	@$(STAMP) $@ $(PART_RTL) constraints/sos_part_func.sdc $(SYNTH_INPUTS)

$(PART_SYNTH)/synth.v: $(STAMPS)/synth-part
	@mkdir -p $(PART_SYNTH)
	$(SYNTH_CMD) top sos_part out $(PART_SYNTH) tech $(TECH_DIR) \
	    sdc constraints/sos_part_func.sdc threads $(SYNTH_THREADS) files "$(PART_RTL)" \
	    > $(PART_SYNTH)/synth.log 2>&1 || { tail -20 $(PART_SYNTH)/synth.log; exit 1; }
	@cat $(PART_SYNTH)/cell_counts.txt

$(STAMPS)/synth-top: FORCE | tech
	@$(STAMP) $@ $(TOP_RTL) constraints/sos_top_func.sdc $(SYNTH_INPUTS)

$(TOP_SYNTH)/synth.v: $(STAMPS)/synth-top
	@mkdir -p $(TOP_SYNTH)
	$(SYNTH_CMD) top sos_top out $(TOP_SYNTH) tech $(TECH_DIR) \
	    sdc constraints/sos_top_func.sdc threads $(SYNTH_THREADS) files "$(TOP_RTL)" blackbox sos_part \
	    > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@cat $(TOP_SYNTH)/cell_counts.txt

synth-part: $(PART_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v
synth: synth-part synth-top

# testbench
SIM_SCRIPT ?= tb/run_bench.sh
sim:
	VERILATOR="$(VERILATOR)" FOUR_STATE_SIM="$(SIM_FOUR_STATE_CMD)" bash $(SIM_SCRIPT)

# Each planted fault of the RTL must fail its run with the message given
# (dots stand for spaces).
SIM_PLANTED := bench_choice_from_working_copy:mask_load:result.of.region.0: \
               bench_mask_on_update_only:mask_cases:result.of.region.2: \
               bench_mask_port_reset:reg_reset:SPEED_MASK.read.in.the.first.cycle.after.a.register.reset
SIM_PLANTED_DIR := $(BUILD)/bench_planted

sim-planted:
	@failed=0; \
	for fault in $(SIM_PLANTED); do \
	    IFS=: read -r name test text <<< "$$fault"; \
	    folder=$(SIM_PLANTED_DIR)/$$name; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $$folder < tests/cases/$$name.patch || exit 1; \
	    log=$$folder/bench/sos_tb.test=$$test.two.log; \
	    if BENCH_RTL=$$folder/rtl BENCH_BUILD=$$folder/bench bash $(SIM_SCRIPT) $$test > $$folder/bench.log 2>&1; then \
	        echo "sim-planted: $$name passed $$test"; failed=1; \
	    elif ! grep -q "BENCH FAIL $$test .*$$text" $$log; then \
	        tail -5 $$folder/bench.log; echo "sim-planted: $$name failed $$test for another reason"; failed=1; \
	    else \
	        grep -m 1 "BENCH FAIL $$test .*$$text" $$log | cut -c1-200; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "sim-planted: PASS (every planted fault fails its run)"; \
	else echo "sim-planted: FAIL"; exit 1; fi

# reference model against its own properties, and the cases against the model
check-model:
	$(PYTHON_EXE) model/check_model.py
	$(PYTHON_EXE) model/make_cases.py --check

# sign-off of sources and constraints
# Each run has a folder of its own, since CI runs some side by side and a run
# refuses a folder that another wrote.
signoff-design-top:
	$(SIGNOFF) run signoff/sos_top.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/sos_top_design

signoff-design-part:
	$(SIGNOFF) run signoff/sos_part.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/sos_part_design

# coverage joins from the RTL freeze on
signoff-mutants-part:
	$(SIGNOFF) run signoff/sos_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	    --out $(SIGNOFF_OUT)/sos_part_function

signoff-design: signoff-design-top signoff-design-part

# the partition's RTL is mutated where the top's testbench runs it
signoff-mutants-top:
	$(SIGNOFF) run signoff/sos_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	    --out $(SIGNOFF_OUT)/sos_top_function

signoff-early-part: $(PART_EARLY_INPUT)
	$(SIGNOFF) run signoff/sos_part.toml --early $(PART_EARLY_INPUT) --out $(SIGNOFF_OUT)/sos_part_early

signoff-early-top: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/sos_top.toml --early $(TOP_EARLY_INPUT) --out $(SIGNOFF_OUT)/sos_top_early

signoff-early: signoff-early-part signoff-early-top

# continuous integration: every step runs, and the last line counts them
# Layouts past the partition's global placement, the whole sign-off runs and
# the own checks on the routed block are left to make signoff.
# The mutants take most of the run, so they go on beside the other steps and
# their log is shown at the end.
CI_BACKGROUND_STEPS = signoff-mutants-top signoff-mutants-part
CI_STEPS = check-model formal synth check-withdrawn $(CI_FLOW_TARGETS) \
           check-global-place check-global-place-planted equiv-part equiv-part-planted \
           checks-planted signoff-early-part signoff-early-top
CI_LOGS := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; background=""; \
	for step in $(CI_BACKGROUND_STEPS); do \
	    echo "ci: $$step, in the background"; \
	    $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1 & \
	    background="$$background $$step:$$!"; \
	done; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	for job in $$background; do \
	    echo "ci: $${job%%:*}, from the background"; \
	    if wait $${job#*:}; then status=0; else status=1; fi; \
	    cat $(CI_LOGS)/$${job%%:*}.log; \
	    if [ $$status -eq 0 ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: $${job%%:*} FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

tool-versions:
	@$(TOOL_VERSION_CMDS)

FORCE:
include scripts/formal.mk
include scripts/checks.mk
include scripts/account.mk
include scripts/handoff.mk
include scripts/spares.mk
