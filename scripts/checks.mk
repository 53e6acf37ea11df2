# FLOORPLAN AND SCAN CHECK
STAGE ?= place
CHECK_OPENROAD ?= openroad
CHECK_LEF_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_SRAM_LEF_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CHECK_LEVEL = $(notdir $(RESULTS))
CHECK_VIEWS = CHECK_TECH_LEF=$(CHECK_LEF_DIR)/sg13g2_tech.lef CHECK_CELL_LEF=$(CHECK_LEF_DIR)/sg13g2_stdcell.lef \
    CHECK_SRAM_LEF_DIR=$(CHECK_SRAM_LEF_DIR) CHECK_PARTITION_LEF=$(BUILD)/wedge/wedge.lef
CHECK_RUN = $(CHECK_OPENROAD) -no_init -no_splash -exit

.PHONY: check-floorplan check-floorplan-selftest check-floorplan-always

check-floorplan:
	$(CHECK_VIEWS) CHECK_LEVEL=$(CHECK_LEVEL) CHECK_STAGE=$(STAGE) CHECK_DEF=$(RESULTS)/$(STAGE).def \
	    CHECK_CONFIG=flow/$(CHECK_LEVEL)/config.mk CHECK_TECH_DIR=$(BUILD)/tech \
	    $(CHECK_RUN) scripts/check_floorplan.tcl

# BAD INPUTS
# Each case in tests/cases/floorplan damages an input of one level and stage.
# A .tcl case damages a copy of the level's DEF in the database, a .sh case
# edits its text, a .patch case changes the level's settings, and a folder
# stands in for the technology set-up. expected.txt gives a case's lines as
# "case level stage kind text". A case that reaches the items has a "fails"
# line for each item that must fail, with the text of its FAIL line, and every
# other item must keep its verdict on the clean input of that level and stage.
# A case that stops before the items has one "stops" line. A "misses" line
# names an item that the case breaks without a "fails" line, and the self-test
# must reject the case for exactly those items.
CHECK_CASE_DIR := tests/cases/floorplan
CHECK_SELFTEST_DIR = $(BUILD)/check-floorplan-selftest
CHECK_CASES := $(sort $(basename $(notdir $(filter-out %/damage.tcl %/expected.txt,$(wildcard $(CHECK_CASE_DIR)/*)))))
CHECK_CLEAN := $(sort $(shell awk '{ print $$2 "_" $$3 }' $(CHECK_CASE_DIR)/expected.txt))
CHECK_CLEAN_VERDICTS = $(foreach run,$(CHECK_CLEAN),$(CHECK_SELFTEST_DIR)/clean/$(run)/verdicts.txt)

# Item verdicts of a run as "PASS item" or "FAIL item", the summary line left out
CHECK_VERDICTS = sed -n -E 's/^(PASS|FAIL) ([^:]+): .*/\1 \2/p'

check-floorplan-selftest: $(foreach case,$(CHECK_CASES),$(CHECK_SELFTEST_DIR)/$(case)/check.log)
	@test -n "$(CHECK_CASES)" || { echo "FAIL check-floorplan-selftest: no cases in $(CHECK_CASE_DIR)"; exit 1; }
	@for name in $$(cut -d ' ' -f 1 $(CHECK_CASE_DIR)/expected.txt); do \
	    case " $(CHECK_CASES) " in *" $$name "*) ;; *) echo "FAIL check-floorplan-selftest: no case $$name"; exit 1 ;; esac; \
	done
	@rejected=$$(awk '$$4 == "misses" { print $$1 }' $(CHECK_CASE_DIR)/expected.txt | sort -u | wc -l); \
	echo "PASS check-floorplan-selftest: $$(( $(words $(CHECK_CASES)) - rejected )) bad inputs failed as expected, $$rejected with an unlisted damage rejected"

check-floorplan-always:

# CLEAN INPUTS
# An item that fails on the clean input can't show a case's damage. It must be
# listed in signoff/pending as CI lists it, and every case must fail it too.
$(CHECK_SELFTEST_DIR)/clean/%/verdicts.txt: check-floorplan-always
	@rm -rf $(@D) && mkdir -p $(@D)
	@level=$(firstword $(subst _, ,$*)); stage=$(lastword $(subst _, ,$*)); \
	export $(CHECK_VIEWS) CHECK_LEVEL=$$level CHECK_STAGE=$$stage; \
	CHECK_DEF=$(BUILD)/$$level/$$stage.def CHECK_CONFIG=flow/$$level/config.mk CHECK_TECH_DIR=$(BUILD)/tech \
	    $(CHECK_RUN) scripts/check_floorplan.tcl > $(@D)/check.log 2>&1; \
	status=$$?; \
	if [ $$status -gt 1 ] || ! grep -q -E "^(PASS|FAIL) $$level $$stage: " $(@D)/check.log; then \
	    tail -3 $(@D)/check.log; echo "FAIL clean $$level $$stage: the check ended with status $$status before its summary"; exit 1; \
	fi; \
	$(CHECK_VERDICTS) $(@D)/check.log | grep -v -x "[A-Z]* $$level $$stage" > $@.run; \
	test -s $@.run || { echo "FAIL clean $$level $$stage: no item verdicts"; exit 1; }; \
	sed -n 's/^FAIL //p' $@.run | while read -r item; do \
	    key=floorplan_$${level}_$$(echo "$$item" | tr ' ' _); \
	    if grep -q "^$$key " signoff/pending; then \
	        echo "OPEN clean $$level $$stage: $$item fails on the clean input and is listed as $$key"; \
	    else \
	        echo "FAIL clean $$level $$stage: $$item fails on the clean input and signoff/pending has no $$key"; exit 1; \
	    fi; \
	done || exit 1; \
	mv $@.run $@; \
	echo "PASS clean $$level $$stage: $$(grep -c '^PASS' $@) of $$(wc -l < $@) items pass"

# CASES
$(CHECK_SELFTEST_DIR)/%/check.log: check-floorplan-always $(CHECK_CLEAN_VERDICTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@grep "^$* " $(CHECK_CASE_DIR)/expected.txt > $(@D)/expected.txt \
	    || { echo "FAIL $*: no expected line in $(CHECK_CASE_DIR)/expected.txt"; exit 1; }; \
	set -f; set -- $$(head -1 $(@D)/expected.txt); level=$$2; stage=$$3; \
	kinds=$$(cut -d ' ' -f 4 $(@D)/expected.txt | sort -u | tr '\n' ' '); \
	if [ $$(cut -d ' ' -f 2,3 $(@D)/expected.txt | sort -u | wc -l) -ne 1 ]; then \
	    echo "FAIL $*: its expected lines name more than one level or stage"; exit 1; \
	fi; \
	case "$$kinds:$$(wc -l < $(@D)/expected.txt)" in \
	    "stops :1" | "fails :"* | "fails misses :"*) ;; \
	    *) echo "FAIL $*: expected lines of kinds '$$kinds' are neither one stops line nor fails lines"; exit 1 ;; \
	esac; \
	bad=$(CHECK_CASE_DIR)/$*; def=$(BUILD)/$$level/$$stage.def; config=flow/$$level/config.mk; tech=$(BUILD)/tech; \
	export $(CHECK_VIEWS) CHECK_LEVEL=$$level CHECK_STAGE=$$stage; \
	if [ -f $$bad.tcl ]; then \
	    CASE_INPUT=$$def CASE_OUTPUT=$(@D)/$$stage.def CASE_SCRIPT=$$bad.tcl \
	        $(CHECK_RUN) $(CHECK_CASE_DIR)/damage.tcl > $(@D)/damage.log 2>&1 \
	        || { tail -3 $(@D)/damage.log; echo "FAIL $*: the damage could not be applied"; exit 1; }; \
	    def=$(@D)/$$stage.def; \
	elif [ -f $$bad.sh ]; then \
	    sh $$bad.sh $$def $(@D)/$$stage.def || { echo "FAIL $*: the edit could not be applied"; exit 1; }; \
	    def=$(@D)/$$stage.def; \
	elif [ -f $$bad.patch ]; then \
	    patch -s -o - $$config $$bad.patch > $(@D)/config.mk || { echo "FAIL $*: the patch could not be applied"; exit 1; }; \
	    config=$(@D)/config.mk; \
	elif [ -d $$bad ]; then \
	    tech=$$bad; \
	else \
	    echo "FAIL $*: no .tcl, .sh or .patch file and no folder"; exit 1; \
	fi; \
	CHECK_DEF=$$def CHECK_CONFIG=$$config CHECK_TECH_DIR=$$tech $(CHECK_RUN) scripts/check_floorplan.tcl > $@.run 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL $*: the check passed"; exit 1; fi; \
	while read -r name line_level line_stage kind text; do \
	    if [ $$kind != misses ] && ! grep -q -- "^FAIL $$text" $@.run; then \
	        echo "FAIL $*: no line 'FAIL $$text' in $@.run"; exit 1; \
	    fi; \
	done < $(@D)/expected.txt || exit 1; \
	$(CHECK_VERDICTS) $@.run | grep -v -x "[A-Z]* $$level $$stage" > $(@D)/verdicts.txt; \
	if [ "$$kinds" = "stops " ]; then \
	    if grep -q -v -x "FAIL inputs" $(@D)/verdicts.txt; then \
	        echo "FAIL $*: the check reached the items, where the case expects it to stop before them"; exit 1; \
	    fi; \
	    mv $@.run $@; \
	    echo "PASS $*: stops before the items with $$(grep -m 1 '^FAIL inputs' $@ | cut -c 1-120)"; \
	    exit 0; \
	fi; \
	if [ $$status -ne 1 ] || ! grep -q -E "^FAIL $$level $$stage: " $@.run; then \
	    tail -3 $@.run; echo "FAIL $*: the check ended with status $$status before its summary"; exit 1; \
	fi; \
	awk -F '\t' -v OFS='\t' ' \
	    FILENAME == ARGV[1] { \
	        split($$0, field, " "); \
	        item = $$0; \
	        sub(/^[^ ]+ [^ ]+ [^ ]+ [^ ]+ /, "", item); \
	        if (field[4] == "fails") { sub(/:.*/, "", item); expected[item] = 1 } \
	        next \
	    } \
	    { verdict = substr($$0, 1, 4); item = substr($$0, 6) } \
	    FILENAME == ARGV[2] { clean[item] = verdict; next } \
	    { \
	        seen[item] = 1; \
	        if (!(item in clean)) print item, item " is not reported on the clean input"; \
	        else if (item in expected && clean[item] == "FAIL") print item, item " fails on the clean input as well"; \
	        else if (!(item in expected) && verdict == "FAIL" && clean[item] == "PASS") \
	            print item, item " fails, but passes on the clean input and no fails line names it"; \
	        else if (!(item in expected) && verdict == "PASS" && clean[item] == "FAIL") \
	            print item, item " passes, but fails on the clean input"; \
	    } \
	    END { for (item in clean) if (!(item in seen)) print item, item " is missing from the output" } \
	    ' $(@D)/expected.txt $(CHECK_SELFTEST_DIR)/clean/$${level}_$$stage/verdicts.txt $(@D)/verdicts.txt \
	    | sort > $(@D)/differences.txt; \
	sed -n 's/^[^ ]* [^ ]* [^ ]* misses //p' $(@D)/expected.txt | sort > $(@D)/misses.txt; \
	if [ -s $(@D)/misses.txt ]; then \
	    if cut -f 1 $(@D)/differences.txt | sort | cmp -s - $(@D)/misses.txt; then \
	        mv $@.run $@; \
	        cut -f 2 $(@D)/differences.txt | sed "s/^/PASS $*: rejected as it must be, /"; \
	        exit 0; \
	    fi; \
	    cut -f 2 $(@D)/differences.txt | sed "s/^/    /"; \
	    echo "FAIL $*: the differences above are not exactly the items of its misses lines"; exit 1; \
	fi; \
	if [ -s $(@D)/differences.txt ]; then \
	    cut -f 2 $(@D)/differences.txt | sed "s/^/FAIL $*: /"; exit 1; \
	fi; \
	mv $@.run $@; \
	failing=$$(sed -n 's/^[^ ]* [^ ]* [^ ]* fails \([^:]*\):.*/\1/p' $(@D)/expected.txt); \
	others=$$(( $$(wc -l < $(@D)/verdicts.txt) - $$(echo "$$failing" | wc -l) )); \
	echo "PASS $*: $$(echo "$$failing" | paste -s -d , - | sed 's/,/, /g') failed as expected, the other $$others items as on the clean input"; \
	grep -E "^FAIL [^:]+: " $@ | grep -v "^FAIL $$level $$stage: " | cut -c 1-150 | sed 's/^/    /'

# FLOW CHECK BAD INPUTS
# A damaged copy of the partition's results carries one fault of each kind,
# and the flow check must name all seven.
.PHONY: check-flow-selftest
check-flow-selftest:
	@sh tests/cases/flow/damage.sh $(BUILD)/wedge $(BUILD)/check-flow-selftest
	@if python3 scripts/check_flow.py --level wedge --results $(BUILD)/check-flow-selftest \
	    --pending signoff/pending > $(BUILD)/check-flow-selftest/check.log; then \
	    echo "FAIL check-flow-selftest: the damaged results passed"; exit 1; fi
	@test $$(grep -c '^FAIL' $(BUILD)/check-flow-selftest/check.log) -eq 7 \
	    || { echo "FAIL check-flow-selftest: not every planted fault was named"; cat $(BUILD)/check-flow-selftest/check.log; exit 1; }
	@echo "PASS check-flow-selftest: seven planted faults named"

# TARGETS CHECK
# The specification's targets that the sign-off command does not judge, from
# the final DEFs, correlation reports and sign-off reports of one build.
.PHONY: check-targets check-targets-selftest
check-targets:
	python3 scripts/check_targets.py --build $(BUILD) --pending signoff/pending

# TARGETS CHECK BAD INPUTS
# Each case in tests/cases/targets is a shell fragment with a function named
# damage, which edits a scratch copy of the check's inputs with the helpers of
# damage.sh. The check must pass on the undamaged copy and fail on every case
# with a FAIL line of the target and text that expected.txt gives for it.
TARGETS_CASE_DIR := tests/cases/targets
TARGETS_SELFTEST_DIR = $(BUILD)/check-targets-selftest
TARGETS_CASES := $(sort $(basename $(notdir $(filter-out %/damage.sh,$(wildcard $(TARGETS_CASE_DIR)/*.sh)))))

check-targets-selftest:
	@test -n "$(TARGETS_CASES)" || { echo "FAIL check-targets-selftest: no cases in $(TARGETS_CASE_DIR)"; exit 1; }
	@for name in $$(cut -d ' ' -f 1 $(TARGETS_CASE_DIR)/expected.txt); do \
	    case " $(TARGETS_CASES) " in *" $$name "*) ;; *) echo "FAIL check-targets-selftest: no case $$name"; exit 1 ;; esac; \
	done
	@rm -rf $(TARGETS_SELFTEST_DIR) && mkdir -p $(TARGETS_SELFTEST_DIR)
	@for case in good $(TARGETS_CASES); do \
	    folder=$(TARGETS_SELFTEST_DIR)/$$case; \
	    mkdir -p $$folder/tech; \
	    for level in wedge spitfire; do \
	        mkdir -p $$folder/$$level/reports $$folder/signoff/$$level; \
	        test -f $(BUILD)/$$level/final.def && ln -s $(abspath $(BUILD)/$$level/final.def) $$folder/$$level/final.def \
	            && cp $(BUILD)/$$level/reports/correlation.txt $$folder/$$level/reports/ \
	            && cp $(BUILD)/signoff/$$level/report.json $$folder/signoff/$$level/ \
	            || { echo "FAIL check-targets-selftest: the $$level inputs could not be copied"; exit 1; }; \
	    done; \
	    cp $(BUILD)/tech/dont_use.tsv $$folder/tech/ && cp signoff/pending $$folder/pending \
	        || { echo "FAIL check-targets-selftest: the inputs could not be copied"; exit 1; }; \
	    if [ $$case != good ]; then \
	        ( cd $$folder && damage() { false; } && . $(abspath $(TARGETS_CASE_DIR))/damage.sh \
	            && . $(abspath $(TARGETS_CASE_DIR))/$$case.sh && damage ) \
	            || { echo "FAIL $$case: the damage could not be applied"; exit 1; }; \
	    fi; \
	    if python3 scripts/check_targets.py --build $$folder --pending $$folder/pending > $$folder/check.log 2>&1; then \
	        [ $$case = good ] || { cat $$folder/check.log; echo "FAIL $$case: the check passed"; exit 1; }; \
	        echo "PASS good: $$(tail -1 $$folder/check.log)"; \
	    elif [ $$case = good ]; then \
	        cat $$folder/check.log; echo "FAIL check-targets-selftest: the undamaged inputs failed"; exit 1; \
	    else \
	        key=$$(sed -n "s/^$$case \([a-z_]*\) .*/\1/p" $(TARGETS_CASE_DIR)/expected.txt); \
	        text=$$(sed -n "s/^$$case [a-z_]* //p" $(TARGETS_CASE_DIR)/expected.txt); \
	        test -n "$$key" -a -n "$$text" || { echo "FAIL $$case: no expected line in $(TARGETS_CASE_DIR)/expected.txt"; exit 1; }; \
	        grep "^FAIL $$key: " $$folder/check.log | grep -q -F -- "$$text" \
	            || { cat $$folder/check.log; echo "FAIL $$case: no FAIL $$key line with '$$text'"; exit 1; }; \
	        echo "PASS $$case: $$(grep "^FAIL $$key: " $$folder/check.log | grep -m 1 -F -- "$$text" | cut -c 1-160)"; \
	    fi; \
	done
	@echo "PASS check-targets-selftest: $(words $(TARGETS_CASES)) bad inputs failed as expected"

# POWER BREAKDOWN
# Where a level's power goes, by class, unit, clock gate, register and SRAM.
# It reads the sign-off run's figures, power table and activity and the routed
# DEF of the build POWER_FROM, which it never writes, and the per-cycle counts
# of the level's workload on the RTL. The top reads the partition's sign-off
# folder too. The tables are printed and kept in $(POWER_DIR)/breakdown.rst.
POWER_FROM ?= $(BUILD)
POWER_LEVEL = $(if $(BLOCKS),top,partition)
POWER_VIEWS = --liberty $(LIB_TYP) --lef $(CELL_LEF) $(foreach m,$(MACRO_MASTERS),$(SRAMS)/lef/$(m).lef) \
    --partition-lef $(foreach b,$(BLOCKS),$(POWER_FROM)/$(b)/$(b).lef) --layout $(POWER_FROM)/$(LEVEL)/final.def
POWER_ARGS = --level $(POWER_LEVEL) $(POWER_VIEWS) \
    --sram-liberty $(foreach m,$(MACRO_MASTERS),$(SRAMS)/lib/$(m)_typ_1p20V_25C.lib) \
    $(foreach b,$(BLOCKS),--partition-signoff $(POWER_FROM)/signoff/$(b)) --hold $(POWER_DIR)/hold.tsv --rst

.PHONY: power-breakdown power-breakdown-selftest
power-breakdown: power-trace
	python3 scripts/register_hold.py --level $(POWER_LEVEL) --vcd $(POWER_TRACE) --scope $(TOP)_tb.dut \
	    $(POWER_VIEWS) --out $(POWER_DIR)/hold.tsv
	@python3 scripts/power_breakdown.py $(POWER_ARGS) --signoff $(POWER_FROM)/signoff/$(LEVEL) > $(POWER_DIR)/breakdown.tmp
	@{ echo ".. Generated by make power-breakdown LEVEL=$(LEVEL) POWER_FROM=$(POWER_FROM)"; \
	   echo "   (scripts/power_breakdown.py and scripts/register_hold.py)."; cat $(POWER_DIR)/breakdown.tmp; } \
	    > $(POWER_DIR)/breakdown.rst && rm $(POWER_DIR)/breakdown.tmp && cat $(POWER_DIR)/breakdown.rst

# POWER BREAKDOWN BAD INPUTS
# Each case damages a copy of the level's sign-off folder, and the breakdown
# must fail on it with the message that the case names ('+' for a space).
POWER_SELFTEST_DIR = $(BUILD)/power-selftest/$(LEVEL)
POWER_CASES := missing:missing+file cut:cut+short lines:the+power+table+and+the+layout+differ figure:no+figure+clock_power_mw \
    total:power_mw+is activity:unparsed+line+5

power-breakdown-selftest:
	@test -f $(POWER_DIR)/hold.tsv || { echo "FAIL power-breakdown-selftest: no $(POWER_DIR)/hold.tsv, run power-breakdown first"; exit 1; }
	@for item in $(POWER_CASES); do \
	    case=$${item%%:*}; expected=$$(echo $${item#*:} | tr + ' '); folder=$(POWER_SELFTEST_DIR)/$$case; \
	    rm -rf $$folder && mkdir -p $$folder/power $$folder/activity; \
	    from=$(POWER_FROM)/signoff/$(LEVEL); \
	    cp $$from/report.json $$folder/ && cp $$from/power/instances.tsv $$folder/power/ \
	        && cp $$from/activity/activity.tcl $$folder/activity/ || { echo "FAIL $$case: no sign-off folder $$from"; exit 1; }; \
	    case $$case in \
	        missing) rm $$folder/activity/activity.tcl;; \
	        cut) head -c $$(($$(wc -c < $$from/power/instances.tsv) / 2)) $$from/power/instances.tsv > $$folder/power/instances.tsv;; \
	        lines) head -n 1000 $$from/power/instances.tsv > $$folder/power/instances.tsv;; \
	        figure) python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['figures']['clock_power_mw']; json.dump(r,open(sys.argv[1],'w'))" $$folder/report.json;; \
	        total) python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['figures']['power_mw']*=1.01; json.dump(r,open(sys.argv[1],'w'))" $$folder/report.json;; \
	        activity) sed -i '5s/.*/set "::so::activity(core_clk)" {fast 0.5}/' $$folder/activity/activity.tcl;; \
	    esac; \
	    if python3 scripts/power_breakdown.py $(POWER_ARGS) --signoff $$folder > $$folder/check.log 2>&1; then \
	        echo "FAIL $$case: the breakdown passed"; exit 1; fi; \
	    grep -q "^FAIL power_breakdown: .*$$expected" $$folder/check.log \
	        || { tail -3 $$folder/check.log; echo "FAIL $$case: no message '$$expected'"; exit 1; }; \
	    echo "PASS $$case: $$(grep -m 1 '^FAIL power_breakdown' $$folder/check.log | cut -c 1-150)"; \
	done
	@echo "PASS power-breakdown-selftest: $(words $(POWER_CASES)) bad inputs failed as expected"
