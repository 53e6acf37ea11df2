# STAGE MARGINS
# Endpoint slack at each stage comes from a layout session on that stage's
# database, and sign-off's from a timing run of the sign-off command in a
# folder of its own, or with MARGIN_FROM_SIGNOFF=1 from the level's whole
# sign-off run. That run is repeated only when the final DEF has changed.
MARGIN_DIR = $(RESULTS)/margins
MARGIN_SIGNOFF = $(if $(MARGIN_FROM_SIGNOFF),$(BUILD)/signoff/$(LEVEL),$(BUILD)/so-$(LEVEL))
MARGIN_STAGES := place cts global_route final
MARGIN_CHECK = python3 scripts/stage_margins.py

.PHONY: stage-margins stage-margins-level stage-margins-signoff stage-margins-selftest

stage-margins:
	$(MAKE) LEVEL=wedge BUILD=$(BUILD) THREADS=$(THREADS) stage-margins-level
	$(MAKE) LEVEL=spitfire BUILD=$(BUILD) THREADS=$(THREADS) stage-margins-level

$(MARGIN_DIR)/%.txt: $(RESULTS)/final.odb scripts/stage_margins.tcl
	@mkdir -p $(MARGIN_DIR)
	MARGIN_STAGE=$* MARGIN_OUT=$@ $(LAYOUT) scripts/stage_margins.tcl $(LAYOUT_LOG) $(MARGIN_DIR)/$*.log \
	    > /dev/null 2>&1 || (tail -20 $(MARGIN_DIR)/$*.log; exit 1)

# The run's verdict is not judged here: an endpoint that fails at sign-off is
# what the check looks for, so only the run's own slack files are read.
stage-margins-signoff: $(RESULTS)/final.odb
	@mkdir -p $(MARGIN_DIR)
	@if $(MARGIN_CHECK) current --signoff $(MARGIN_SIGNOFF) --layout $(RESULTS)/final.def; then \
	    echo "stage margins: sign-off timing of $(LEVEL) is current"; \
	else \
	    signoff run signoff/$(LEVEL).toml --only slack -j $(THREADS) --out $(MARGIN_SIGNOFF) \
	        > $(MARGIN_DIR)/signoff.log 2>&1; \
	    tail -n 3 $(MARGIN_DIR)/signoff.log; \
	fi

stage-margins-level: $(foreach stage,$(MARGIN_STAGES),$(MARGIN_DIR)/$(stage).txt) stage-margins-signoff
	$(MARGIN_CHECK) changes --level $(LEVEL) --settings $(LEVEL_DIR)/config.mk --signoff $(MARGIN_SIGNOFF) \
	    --layout $(RESULTS)/final.def --synthesis $(RESULTS)/reports/synth_paths.txt --report $(MARGIN_DIR)/changes.tsv \
	    $(foreach stage,$(MARGIN_STAGES),$(MARGIN_DIR)/$(stage).txt)
	$(MARGIN_CHECK) check --level $(LEVEL) --settings $(LEVEL_DIR)/config.mk --global-route $(MARGIN_DIR)/global_route.txt \
	    --signoff $(MARGIN_SIGNOFF) --layout $(RESULTS)/final.def --report $(MARGIN_DIR)/check.txt

# BAD INPUTS
# Each case in tests/cases/margins is a shell fragment with a function named
# damage, which edits the inputs of the level's check in a scratch folder:
# settings.mk, global_route.txt, final.def and the sign-off folder signoff/,
# where an unchanged file is a link to the real one. The check must pass on
# the undamaged folder and fail on every case with the line that expected.txt
# gives for it.
MARGIN_CASE_DIR := tests/cases/margins
MARGIN_SELFTEST_DIR = $(BUILD)/margins-selftest
MARGIN_CASES := $(sort $(basename $(notdir $(wildcard $(MARGIN_CASE_DIR)/*.sh))))

stage-margins-selftest: $(MARGIN_DIR)/global_route.txt stage-margins-signoff
	@test -n "$(MARGIN_CASES)" || { echo "FAIL stage-margins-selftest: no cases in $(MARGIN_CASE_DIR)"; exit 1; }
	@rm -rf $(MARGIN_SELFTEST_DIR) && mkdir -p $(MARGIN_SELFTEST_DIR)
	@for case in good $(MARGIN_CASES); do \
	    folder=$(MARGIN_SELFTEST_DIR)/$$case; \
	    mkdir -p $$folder/signoff/layout; \
	    cp $(LEVEL_DIR)/config.mk $$folder/settings.mk; \
	    cp $(MARGIN_DIR)/global_route.txt $$folder/global_route.txt; \
	    ln -s $(abspath $(RESULTS)/final.def) $$folder/final.def; \
	    ln -s $(abspath $(MARGIN_SIGNOFF)/layout/final.def) $$folder/signoff/layout/final.def; \
	    for facts in $(MARGIN_SIGNOFF)/timing/*/*/sta.tsv; do \
	        target=$$folder/signoff/$${facts#$(MARGIN_SIGNOFF)/}; \
	        mkdir -p $$(dirname $$target); ln -s $(abspath .)/$$facts $$target; \
	    done; \
	    if [ $$case != good ]; then \
	        ( cd $$folder && damage() { :; } && . $(abspath $(MARGIN_CASE_DIR))/$$case.sh && damage ) \
	            || { echo "FAIL $$case: the damage could not be applied"; exit 1; }; \
	    fi; \
	    if $(MARGIN_CHECK) check --level $(LEVEL) --settings $$folder/settings.mk --global-route $$folder/global_route.txt \
	        --signoff $$folder/signoff --layout $$folder/final.def > $$folder/check.log 2>&1; then \
	        [ $$case = good ] || { echo "FAIL $$case: the check passed"; exit 1; }; \
	    elif [ $$case = good ]; then \
	        cat $$folder/check.log; echo "FAIL stage-margins-selftest: the undamaged inputs failed"; exit 1; \
	    else \
	        expected=$$(sed -n "s/^$$case //p" $(MARGIN_CASE_DIR)/expected.txt); \
	        test -n "$$expected" || { echo "FAIL $$case: no expected line in $(MARGIN_CASE_DIR)/expected.txt"; exit 1; }; \
	        grep -q -F -- "$$expected" $$folder/check.log \
	            || { echo "FAIL $$case: no line '$$expected' in $$folder/check.log"; exit 1; }; \
	        echo "PASS $$case: $$(grep -m 1 -F -- "$$expected" $$folder/check.log | cut -c 1-160)"; \
	    fi; \
	done
	@echo "PASS stage-margins-selftest: $(words $(MARGIN_CASES)) bad inputs failed as expected"

# TIMING VIEW ARCS
# Every signal pin of the LEF must have an arc in each timing view, except an
# input that the sign-off configuration lists as unread.
.PHONY: view-arcs

view-arcs: abstract
	python3 scripts/view_arcs.py --level $(LEVEL) --lef $(RESULTS)/$(TOP).lef --config signoff/$(LEVEL).toml \
	    --report $(RESULTS)/reports/view_arcs.txt $(foreach c,slow typ fast,$(c)=$(RESULTS)/$(TOP)_$(c).lib)

# HAND-OFF VIEWS
# Each level's views, technology set-up and reports go to
# $(BUILD)/handoff/<level>/, each level from a make call of its own.
HANDOFF_DIR = $(BUILD)/handoff/$(LEVEL)
HANDOFF_MODES := func shift

.PHONY: handoff handoff-level

handoff:
	$(MAKE) LEVEL=wedge BUILD=$(BUILD) THREADS=$(THREADS) handoff-level
	$(MAKE) LEVEL=spitfire BUILD=$(BUILD) THREADS=$(THREADS) handoff-level
	@echo "handoff: views of wedge and spitfire in $(BUILD)/handoff"

$(RESULTS)/$(TOP)_scan.v: $(RESULTS)/final.odb flow/abstract.tcl
	ABSTRACT_CORNER=none ABSTRACT_VIEW=scan $(LAYOUT) flow/abstract.tcl $(LAYOUT_LOG) $(RESULTS)/logs/abstract_scan.log \
	    > /dev/null 2>&1 || (tail -20 $(RESULTS)/logs/abstract_scan.log; exit 1)

$(foreach mode,$(HANDOFF_MODES),$(RESULTS)/$(TOP)_$(mode).sdc): $(RESULTS)/$(TOP)_%.sdc: \
    $(RESULTS)/final.odb flow/abstract.tcl constraints/$(TOP)_%.sdc
	ABSTRACT_CORNER=slow ABSTRACT_VIEW=$* $(LAYOUT) flow/abstract.tcl $(LAYOUT_LOG) $(RESULTS)/logs/abstract_$*_sdc.log \
	    > /dev/null 2>&1 || (tail -20 $(RESULTS)/logs/abstract_$*_sdc.log; exit 1)

HANDOFF_VIEWS = final.gds $(TOP).lef $(foreach c,slow typ fast,$(TOP)_$(c).lib) final.v $(TOP)_scan.v \
    scan_chains.txt $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc)
HANDOFF_SPEF := typ:final.spef slow:final_slow.spef fast:final_fast.spef
HANDOFF_REPORTS := correlation.txt correlation_ratios.txt view_arcs.txt

# The two checks are run and their reports handed over whatever they find, so
# that a miss shows in the hand-off rather than stopping it. A check that
# cannot run writes no report, and the copy then fails.
handoff-level: fill abstract $(RESULTS)/$(TOP)_scan.v $(foreach mode,$(HANDOFF_MODES),$(RESULTS)/$(TOP)_$(mode).sdc)
	rm -f $(RESULTS)/reports/view_arcs.txt $(MARGIN_DIR)/check.txt $(MARGIN_DIR)/changes.tsv
	-$(MAKE) -s BUILD=$(BUILD) THREADS=$(THREADS) view-arcs
	-$(MAKE) -s BUILD=$(BUILD) THREADS=$(THREADS) stage-margins-level
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/tech $(HANDOFF_DIR)/reports
	cp $(addprefix $(RESULTS)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	$(foreach entry,$(HANDOFF_SPEF),cp $(RESULTS)/$(lastword $(subst :, ,$(entry))) \
	    $(HANDOFF_DIR)/$(TOP)_$(firstword $(subst :, ,$(entry))).spef &&) true
	cp $(TECH_DIR)/*.tcl $(TECH_DIR)/dont_use.tsv $(HANDOFF_DIR)/tech/
	$(MARGIN_CHECK) table --out $(HANDOFF_DIR)/stage_margins.tsv flow/wedge/config.mk flow/spitfire/config.mk
	cp $(addprefix $(RESULTS)/reports/,$(HANDOFF_REPORTS)) $(HANDOFF_DIR)/reports/
	cp $(MARGIN_DIR)/check.txt $(HANDOFF_DIR)/reports/stage_margins.txt
	cp $(MARGIN_DIR)/changes.tsv $(HANDOFF_DIR)/reports/stage_margin_changes.tsv
	cd $(HANDOFF_DIR) && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	@echo "handoff $(LEVEL): $$(find $(HANDOFF_DIR) -type f | wc -l) files in $(HANDOFF_DIR)"
	@grep -h -E "^(view arcs|stage margins) " $(HANDOFF_DIR)/reports/view_arcs.txt $(HANDOFF_DIR)/reports/stage_margins.txt
