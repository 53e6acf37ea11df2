# KIT DECKS BEYOND SIGN-OFF
# The kit's extra DRC rules and a stricter copy of its antenna deck, on a
# level's final GDS. Both take long on one core, so neither is part of
# make signoff. make -j 2 -k decks-extra runs the two side by side. The folder
# is absolute, because the antenna deck resolves its report's path from the
# folder of the GDS that it reads.
DECKS_DIR = $(abspath $(BUILD))/decks/$(LEVEL)
DECKS_GDS = $(RESULTS)/final.gds
DECKS_DEF = $(RESULTS)/final.def
DECKS_ALLOWED ?= signoff/decks_allowed.toml
DECKS_THREADS ?= 1
DECKS_LEF = $(CELL_LEF) $(MACRO_LEF) $(wildcard $(SRAMS)/lef/*.lef)
DECKS_BLOCKS = $(foreach b,$(BLOCKS),$(b)=$(BUILD)/$(b)/final.def)
DECKS_SUMMARY = python3 scripts/deck_markers.py --level $(LEVEL) \
    $(if $(DECKS_DEF),--def $(DECKS_DEF) --lef $(DECKS_LEF) $(if $(BLOCKS),--block $(DECKS_BLOCKS)))

.PHONY: decks-extra decks-extra-rules decks-antenna decks-selftest

decks-extra: decks-extra-rules decks-antenna

# EXTRA RULES
# The sign-off command runs the kit's whole deck with the extra rules through
# the level's variant. Its DRC must pass, and the markers are listed by rule
# and place either way.
decks-extra-rules:
	@rm -rf $(DECKS_DIR)/extra-rules && mkdir -p $(DECKS_DIR)
	@start=$$(date +%s); \
	signoff run signoff/variants/$(LEVEL)_extra_rules.toml -D build=$(BUILD) --only drc -j 1 \
	    --out $(DECKS_DIR)/extra-rules > $(DECKS_DIR)/extra_rules.log 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(DECKS_DIR)/extra_rules.log
	@grep -E '^(PASS|FAIL|ERROR|N/A) +drc|^ +(note|deck):|^ +rule/' $(DECKS_DIR)/extra_rules.log || true
	@$(DECKS_SUMMARY) --deck extra-rules --log $(DECKS_DIR)/extra_rules.log --finished '^(PASS|FAIL) +drc' \
	    --report $(DECKS_DIR)/extra-rules/drc/*.lyrdb --table $(DECKS_DIR)/extra_rules_markers.tsv \
	    > $(DECKS_DIR)/extra_rules_markers.txt; status=$$?; cat $(DECKS_DIR)/extra_rules_markers.txt; exit $$status
	@grep -q -E '^PASS +drc' $(DECKS_DIR)/extra_rules.log \
	    || { echo "FAIL extra-rules $(LEVEL): the sign-off command's DRC did not pass"; exit 1; }

# STRICT ANTENNA DECK
# The kit's antenna deck counts a net as protected by any diffusion that the
# whole net reaches. The copy counts each layer's metal up to the first layer
# that joins a diffusion, which is how the wafer charges. It is made at run
# time outside the repository, and it must carry every edit, since an
# edit that no longer matches would leave the kit's own deck.
KIT_RULE_DECKS = $(KIT)/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA = $(BUILD)/decks/antenna_strict.drc

$(STRICT_ANTENNA): $(KIT_RULE_DECKS)/antenna.drc scripts/decks.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
	    && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new && grep -q "^script_dir = '" $@.new \
	    || { echo "FAIL decks: the kit's antenna deck no longer takes the edits"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The deck runs with its ratio limits scaled by DECKS_SCREEN, so that it also
# reports the nets that come nearest to them. The summary judges every ratio
# against the kit's own limits.
DECKS_SCREEN ?= 0.5
KIT_RULE_VALUES = $(KIT_RULE_DECKS)/sg13g2_tech_default.json
SCREEN_VALUES = $(BUILD)/decks/antenna_screen_$(DECKS_SCREEN).json

$(SCREEN_VALUES): $(KIT_RULE_VALUES) scripts/antenna_screen.py
	@mkdir -p $(@D)
	python3 scripts/antenna_screen.py --kit-rules $< --scale $(DECKS_SCREEN) --out $@

decks-antenna: $(STRICT_ANTENNA) $(SCREEN_VALUES)
	@rm -rf $(DECKS_DIR)/antenna && mkdir -p $(DECKS_DIR)/antenna
	@start=$$(date +%s); \
	klayout -b -r $(STRICT_ANTENNA) -rd input=$(DECKS_GDS) -rd topcell=$(TOP) -rd threads=$(DECKS_THREADS) \
	    -rd drc_json_default=$(SCREEN_VALUES) -rd report=$(DECKS_DIR)/antenna/antenna.lyrdb \
	    -rd log=$(DECKS_DIR)/antenna/deck.log > $(DECKS_DIR)/antenna/run.log 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(DECKS_DIR)/antenna/run.log
	@$(DECKS_SUMMARY) --deck antenna --log $(DECKS_DIR)/antenna/run.log --finished '^exit 0 after' \
	    --report $(DECKS_DIR)/antenna/antenna.lyrdb --limits $(KIT_RULE_VALUES) --allowed $(DECKS_ALLOWED) \
	    --table $(DECKS_DIR)/antenna_markers.tsv > $(DECKS_DIR)/antenna_markers.txt; \
	    status=$$?; cat $(DECKS_DIR)/antenna_markers.txt; exit $$status

# BAD INPUTS
# Each case of tests/cases/decks builds a small layout with planted antenna
# faults, and the antenna step must end as expected.txt says for it (failed,
# allowed or passed) and print the line given there.
DECKS_CASE_DIR := tests/cases/decks
DECKS_SELFTEST_DIR = $(BUILD)/decks-selftest

decks-selftest: $(STRICT_ANTENNA) $(SCREEN_VALUES)
	@test -s $(DECKS_CASE_DIR)/expected.txt || { echo "FAIL decks-selftest: no cases"; exit 1; }
	@failed=0; \
	while read -r name outcome expected; do \
	    dir=$(DECKS_SELFTEST_DIR)/$$name; rm -rf $$dir && mkdir -p $$dir; \
	    if ! sh $(DECKS_CASE_DIR)/$$name.sh $(BUILD) $$dir > $$dir/case.log 2>&1; then \
	        echo "FAIL $$name: the case could not be built"; failed=1; continue; \
	    fi; \
	    allowed=$(DECKS_ALLOWED); test -f $$dir/allowed.toml && allowed=$$dir/allowed.toml; \
	    $(MAKE) -s --no-print-directory LEVEL=wedge BUILD=$(BUILD) DECKS_DIR=$$dir DECKS_GDS=$$dir/final.gds \
	        DECKS_DEF= DECKS_ALLOWED=$$allowed decks-antenna < /dev/null > $$dir/check.log 2>&1; status=$$?; \
	    if [ $$outcome = fail ] && [ $$status -eq 0 ]; then \
	        echo "FAIL $$name: the check passed"; failed=1; \
	    elif [ $$outcome != fail ] && [ $$status -ne 0 ]; then \
	        echo "FAIL $$name: the check failed"; failed=1; \
	    elif ! grep -q -F -- "$$expected" $$dir/check.log; then \
	        echo "FAIL $$name: no line '$$expected' in $$dir/check.log"; failed=1; \
	    else \
	        echo "PASS $$name: $$(grep -m 1 -F -- "$$expected" $$dir/check.log | cut -c 1-160)"; \
	    fi; \
	done < $(DECKS_CASE_DIR)/expected.txt; \
	exit $$failed
