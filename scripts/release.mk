# release under sign-off and hand-off
# Release 1.1 is the speed-mask ECO on release 1.0's routed top, with release
# 1.0's partition. RELEASE=1.0 gives the frozen top's own sign-off and
# hand-off as 1.0 ran them, with their outputs in folders of their own.
RELEASE ?= 1.1

ifeq ($(RELEASE),1.1)
TOP_SIGNOFF := sos_top_eco
TOP_FINAL = $(TOP_ECO_RESULTS)/6_final
TOP_BUILD_TARGETS := synth-eco eco-tb top-eco
TOP_SIGNOFF_STEP := signoff-top-eco
TOP_CHECK_STEPS := check-withdrawn-eco top-final-check top-final-check-planted
SIGNOFF_BARS := --release
RELEASE_SUFFIX :=
else ifeq ($(RELEASE),1.0)
TOP_SIGNOFF := sos_top
TOP_FINAL = $(TOP_RESULTS)/6_final
TOP_BUILD_TARGETS := top-final
TOP_SIGNOFF_STEP := signoff-top
TOP_CHECK_STEPS := top-check
# release 1.0 was signed off without the release bars
SIGNOFF_BARS :=
RELEASE_SUFFIX := -1.0
else
$(error RELEASE is 1.0 or 1.1, not $(RELEASE))
endif

# sign-off run of a level, by the level's design name
level_signoff = $(if $(filter sos_top,$(1)),$(TOP_SIGNOFF),$(1))

.PHONY: signoff-1.0 handoff-1.0 signoff-top-eco signoff-early-eco check-withdrawn-eco \
        top-final-check top-final-check-planted

signoff-1.0:
	@$(MAKE) --no-print-directory signoff RELEASE=1.0

handoff-1.0:
	@$(MAKE) --no-print-directory handoff RELEASE=1.0

signoff-top-eco:
	-$(SIGNOFF) run signoff/sos_top_eco.toml $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/sos_top_eco -j $(SIGNOFF_THREADS)
	@$(call signoff_verdict,sos_top_eco)

signoff-early-eco: $(ECO_SYNTH)/synth.v
	$(SIGNOFF) run signoff/sos_top_eco.toml --early $(ECO_SYNTH)/synth.v --out $(SIGNOFF_OUT)/sos_top_eco_early

# the patched RTL, its netlists and the patch's own sources
check-withdrawn-eco:
	$(PYTHON_EXE) scripts/check_withdrawn $(ECO_DIR) $(BUILD)/sos_top_eco eco

# floorplan check of the final top
# The routed layout also has fill and decap cells in the channels, which the
# check would take for logic there, so it reads a copy of the DEF without
# them and with its component count corrected.
FINAL_FLOORPLAN = $(CHECKS)/floorplan
final_floorplan_def = count=$$({ grep -c '^ *- [^ ]* sg13g2_\(fill\|decap\)' $(TOP_FINAL).def || true; }) && \
    awk -v dropped=$$count ' \
        /^COMPONENTS [0-9]+ ;/ { $$2 -= dropped; inside = 1 } \
        /^END COMPONENTS/ { inside = 0 } \
        !(inside && $$1 == "-" && $$3 ~ /^sg13g2_(fill|decap)/)' $(TOP_FINAL).def \
        $(if $(2),| sed -f $(2)) > $(1)

top-final-check:
	@mkdir -p $(FINAL_FLOORPLAN)
	@$(call final_floorplan_def,$(FINAL_FLOORPLAN)/$(TOP_SIGNOFF).def,)
	$(call check_floorplan,$(FINAL_FLOORPLAN)/$(TOP_SIGNOFF).def,flow/sos_top/config.mk,$(TOP_LEFS))

# an ECO gate moved into the central channel must fail the keep-outs
FINAL_FLOORPLAN_PLANT := tests/cases/floorplan_channel_gate.sed

top-final-check-planted:
	@mkdir -p $(FINAL_FLOORPLAN)
	@$(call final_floorplan_def,$(FINAL_FLOORPLAN)/planted.def,$(FINAL_FLOORPLAN_PLANT))
	@$(call final_floorplan_def,$(FINAL_FLOORPLAN)/unplanted.def,)
	@if cmp -s $(FINAL_FLOORPLAN)/planted.def $(FINAL_FLOORPLAN)/unplanted.def; then \
	    echo "top-final-check-planted: $(FINAL_FLOORPLAN_PLANT) changed nothing"; exit 1; \
	fi
	@rm -f $(FINAL_FLOORPLAN)/unplanted.def
	@if $(call check_floorplan,$(FINAL_FLOORPLAN)/planted.def,flow/sos_top/config.mk,$(TOP_LEFS)) \
	        > $(FINAL_FLOORPLAN)/planted.log 2>&1; then \
	    echo "top-final-check-planted: the gate in the central channel passed"; exit 1; \
	elif ! grep -q "^FAIL keepout: 1 problem: eco_[0-9]* (sg13g2_[a-z0-9_]*) in the central channel$$" \
	        $(FINAL_FLOORPLAN)/planted.log; then \
	    grep "^FAIL\|^FLOORPLAN" $(FINAL_FLOORPLAN)/planted.log | cut -c1-300; \
	    echo "top-final-check-planted: failed for another reason"; exit 1; \
	else \
	    grep "^FAIL keepout" $(FINAL_FLOORPLAN)/planted.log; \
	    echo "top-final-check-planted: PASS (the gate in the central channel is caught)"; \
	fi
