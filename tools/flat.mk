# FLAT TIMING
# The whole die is timed from every level's routed netlist and parasitics, in
# one laypnr session for each mode and corner, side by side.
FLAT_INPUT ?= $(BUILD)
FLAT_DIR = $(BUILD)/spitfire/flat
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SRAMS = $(sort $(shell sed -n 's/^MACRO_MASTERS *:= *//p' flow/wedge/config.mk flow/spitfire/config.mk))
FLAT_LIB_slow = $(LIB_SLOW) $(foreach m,$(FLAT_SRAMS),$(SRAMS)/lib/$(m)_slow_1p08V_125C.lib)
FLAT_LIB_fast = $(LIB_FAST) $(foreach m,$(FLAT_SRAMS),$(SRAMS)/lib/$(m)_fast_1p32V_m55C.lib)
FLAT_INPUTS = $(foreach level,spitfire wedge,$(FLAT_INPUT)/$(level)/final.v \
    $(FLAT_INPUT)/$(level)/final_slow.spef $(FLAT_INPUT)/$(level)/final_fast.spef)
FLAT_CHECK = python3 scripts/flat_timing.py --top spitfire

# A session's inputs as shell variables, so that a bad input case can replace one.
# $(1) session folder, $(2) mode, $(3) corner
flat_inputs = FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=spitfire FLAT_BLOCK=wedge \
    FLAT_LIBERTY="$(FLAT_LIB_$(3))" \
    FLAT_TOP_NETLIST=$(FLAT_INPUT)/spitfire/final.v FLAT_BLOCK_NETLIST=$(FLAT_INPUT)/wedge/final.v \
    FLAT_TOP_SPEF=$(FLAT_INPUT)/spitfire/final_$(3).spef FLAT_BLOCK_SPEF=$(FLAT_INPUT)/wedge/final_$(3).spef \
    FLAT_SDC=constraints/spitfire_$(2).sdc

# The exit code goes to the folder, where the check reads it, so a crash or a
# time-out of one session fails the check without stopping the others.
FLAT_SESSION = export FLAT_OUT FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_BLOCK FLAT_LIBERTY FLAT_TOP_NETLIST \
    FLAT_BLOCK_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_SDC; \
    mkdir -p $$FLAT_OUT; \
    timeout $(FLAT_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
        > $$FLAT_OUT/session.log 2>&1; \
    echo $$? > $$FLAT_OUT/status

.PHONY: flat-timing flat-timing-selftest

flat-timing: $(FLAT_INPUTS)
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@$(foreach session,$(FLAT_SESSIONS),( \
	    $(call flat_inputs,$(FLAT_DIR)/$(session),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))));\
	    $(FLAT_SESSION) ) & ) wait
	@$(FLAT_CHECK) --folder $(FLAT_DIR) --sessions $(FLAT_SESSIONS) --summary $(FLAT_DIR)/summary.txt

# BAD INPUTS
# Each case in tests/cases/flat is a shell fragment that replaces one input of
# the shift session at the slow corner, or damages its reports afterwards in a
# function named damage. The check must pass on the good session and fail on
# every case with the line that expected.txt gives for it.
FLAT_CASE_DIR := tests/cases/flat
FLAT_SELFTEST_DIR = $(BUILD)/spitfire/flat-selftest
FLAT_CASES := $(sort $(basename $(notdir $(wildcard $(FLAT_CASE_DIR)/*.sh))))

flat-timing-selftest: $(FLAT_INPUTS)
	@test -n "$(FLAT_CASES)" || { echo "FAIL flat-timing-selftest: no cases in $(FLAT_CASE_DIR)"; exit 1; }
	@rm -rf $(FLAT_SELFTEST_DIR) && mkdir -p $(FLAT_SELFTEST_DIR)
	@$(foreach case,good $(FLAT_CASES),( \
	    $(call flat_inputs,$(FLAT_SELFTEST_DIR)/$(case)/shift_slow,shift,slow); \
	    case_dir=$(FLAT_SELFTEST_DIR)/$(case); mkdir -p $$case_dir; damage() { :; }; \
	    if [ $(case) != good ]; then . $(FLAT_CASE_DIR)/$(case).sh; fi; \
	    $(FLAT_SESSION); damage ) & ) wait
	@$(FLAT_CHECK) --folder $(FLAT_SELFTEST_DIR)/good --sessions shift_slow > $(FLAT_SELFTEST_DIR)/good/check.log \
	    || { cat $(FLAT_SELFTEST_DIR)/good/check.log; echo "FAIL flat-timing-selftest: the good session failed"; exit 1; }
	@for case in $(FLAT_CASES); do \
	    expected=$$(sed -n "s/^$$case //p" $(FLAT_CASE_DIR)/expected.txt); \
	    test -n "$$expected" || { echo "FAIL $$case: no expected line in $(FLAT_CASE_DIR)/expected.txt"; exit 1; }; \
	    if $(FLAT_CHECK) --folder $(FLAT_SELFTEST_DIR)/$$case --sessions shift_slow > $(FLAT_SELFTEST_DIR)/$$case/check.log; \
	    then echo "FAIL $$case: the check passed"; exit 1; fi; \
	    grep -q -F -- "$$expected" $(FLAT_SELFTEST_DIR)/$$case/check.log \
	        || { echo "FAIL $$case: no line '$$expected' in $(FLAT_SELFTEST_DIR)/$$case/check.log"; exit 1; }; \
	    echo "PASS $$case: $$(grep -m 1 -F -- "$$expected" $(FLAT_SELFTEST_DIR)/$$case/check.log | cut -c 1-150)"; \
	done
	@echo "PASS flat-timing-selftest: $(words $(FLAT_CASES)) bad inputs failed as expected"
