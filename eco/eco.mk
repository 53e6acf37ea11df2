# ECO SOURCES
# An ECO changes a release's routed top while the release's sources stay as
# they are. Its RTL, model and bench changes are patches in eco/, applied to a
# copy of rtl/, model/ and tb/ that stands beside links to the rest of the
# project, so that the project's own rules run on the copy unchanged
# (make -C $(ECO_SRC) BUILD=...).
# eco/ holds no patch between changes, and every ECO goal then fails. No CI
# or make signoff run exercises this stage, which last ran for release 1.1
# (commit 2a97da0) before that change went into the sources.
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb
ECO_LINKED := Makefile constraints designs doc eco flow runs scripts signoff tests tools

# An ECO goal without a patch stops here, before make starts any stage that the
# ECO's targets depend on, such as the top's own flow.
ifeq ($(ECO_PATCHES),)
ifneq ($(filter eco eco-%,$(MAKECMDGOALS)),)
$(error FAIL $(filter eco eco-%,$(MAKECMDGOALS)): no change in eco/ (no eco/*.patch))
endif
endif

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patches.sha

$(ECO_SRC)/patches.sha: FORCE
	@STAMP_SETTINGS="$(ECO_PATCHES)" $(STAMP) $@.new-input $(ECO_PATCHES) \
	    $(shell find $(ECO_COPIED) -type f | sort)
	@if cmp -s $@.new-input $@; then rm -f $@.new-input; else \
	    rm -rf $(ECO_SRC).tmp && mkdir -p $(ECO_SRC).tmp \
	    && cp -r $(ECO_COPIED) $(ECO_SRC).tmp/ \
	    && for patch in $(ECO_PATCHES); do \
	        patch -s -p1 -d $(ECO_SRC).tmp < $$patch || { echo "FAIL eco-sources: $$patch does not apply"; exit 1; }; \
	    done \
	    && for item in $(ECO_LINKED); do ln -s $(CURDIR)/$$item $(ECO_SRC).tmp/$$item; done \
	    && ln -s $(abspath $(ECO_BUILD)) $(ECO_SRC).tmp/build \
	    && mv $@.new-input $(ECO_SRC).tmp/patches.sha \
	    && rm -rf $(ECO_SRC) && mv $(ECO_SRC).tmp $(ECO_SRC) \
	    && echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"; \
	fi
	@ln -sfn ../tech $(ECO_BUILD)/tech && ln -sfn ../wedge $(ECO_BUILD)/wedge

# ECO LAYOUT
# The ECO starts from the release's routed top in $(BUILD)/spitfire and writes
# its own database under $(ECO_BUILD)/spitfire, where the partition's views are
# those of the release, by link. Run with LEVEL=spitfire.
ECO_RESULTS = $(ECO_BUILD)/spitfire
# Instances whose registers the change may alter. Release 1.1 changed the four
# best_select units, and the next change sets its own.
ECO_UNITS := u_best_select[0-3]\.
ECO_LIBERTY = $(LIB_SLOW) $(MACRO_LIB_SLOW)
# Setup slack kept in hand at repair, in ns, for the new nets' estimates.
ECO_SETUP_MARGIN := 0.45
# The same on extracted wires, for the second round.
ECO_ROUTED_MARGIN := 0.10
ECO_ENV = RESULTS=$(ECO_RESULTS) ECO_START_DB=$(RESULTS)/final.odb ECO_START_RESULTS=$(RESULTS) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUTED_MARGIN=$(ECO_ROUTED_MARGIN)

.PHONY: eco eco-synth eco-patch eco-layout
eco: $(ECO_RESULTS)/final.gds eco-abstract

eco-synth: eco-sources
	$(MAKE) -C $(ECO_SRC) LEVEL=$(LEVEL) THREADS=$(THREADS) synth

$(ECO_RESULTS)/eco/patch.sha: eco-synth FORCE | $(RESULTS)/final.odb
	@$(STAMP) $@ flow/eco_cones.py $(RESULTS)/final.v $(RESULTS)/final.def $(ECO_RESULTS)/synth.v $(ECO_LIBERTY)

eco-patch: $(ECO_RESULTS)/eco/patch.tcl
$(ECO_RESULTS)/eco/patch.tcl: $(ECO_RESULTS)/eco/patch.sha
	python3 flow/eco_cones.py --old $(RESULTS)/final.v --def $(RESULTS)/final.def --new $(ECO_RESULTS)/synth.v --liberty $(ECO_LIBERTY) \
	    --units '$(ECO_UNITS)' --out $@ --summary $(ECO_RESULTS)/eco/patch.txt > $(ECO_RESULTS)/eco/patch.log 2>&1 \
	    || { tail -5 $(ECO_RESULTS)/eco/patch.log; exit 1; }
	@head -4 $(ECO_RESULTS)/eco/patch.txt

$(ECO_RESULTS)/eco.sha: FORCE | $(ECO_RESULTS)/eco/patch.tcl
	@STAMP_SETTINGS="$(ECO_SETUP_MARGIN) $(ECO_ROUTED_MARGIN) $(HOLD_MARGIN)" $(STAMP) $@ flow/eco.tcl $(COMMON) \
	    $(ECO_RESULTS)/eco/patch.tcl $(RESULTS)/final.odb $(RESULTS)/final_slow.spef $(RESULTS)/final_fast.spef

eco-layout: $(ECO_RESULTS)/eco.odb
$(ECO_RESULTS)/eco.odb: $(ECO_RESULTS)/eco.sha
	mkdir -p $(ECO_RESULTS)/reports $(ECO_RESULTS)/logs
	$(ECO_ENV) $(LAYOUT) flow/eco.tcl $(LAYOUT_LOG) $(ECO_RESULTS)/logs/eco.log > /dev/null 2>&1 \
	    || (tail -40 $(ECO_RESULTS)/logs/eco.log; exit 1)

$(ECO_RESULTS)/eco_finish.sha: FORCE | $(ECO_RESULTS)/eco.odb
	@$(STAMP) $@ flow/eco_finish.tcl $(COMMON) flow/utilization.tcl flow/spef_scale.py $(SDC_FUNC) $(SDC_SHIFT) \
	    $(ECO_RESULTS)/eco.odb

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/eco_finish.sha
	$(ECO_ENV) $(LAYOUT) flow/eco_finish.tcl $(LAYOUT_LOG) $(ECO_RESULTS)/logs/final.log > /dev/null 2>&1 \
	    || (tail -40 $(ECO_RESULTS)/logs/final.log; exit 1)

# ECO GDS, FILL AND VIEWS
# As for the levels of the release, from the ECO's database.
$(ECO_RESULTS)/merged.gds: $(ECO_RESULTS)/final.odb flow/gds.py $(MACRO_GDS)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_RESULTS)/final.def -rd gds_file=$@ \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" -rd layouts="$(CELL_GDS) $(MACRO_GDS)" \
	    -rd map=$(KIT)/libs.tech/klayout/tech/sg13g2.map > $(ECO_RESULTS)/logs/gds.log 2>&1 \
	    || (tail -20 $(ECO_RESULTS)/logs/gds.log; exit 1)

ECO_FILL_PARTS = $(foreach group,$(FILL_GROUPS),$(ECO_RESULTS)/fill/$(group).gds)

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/merged.gds flow/fill.py flow/fill_merge.py
	rm -rf $(ECO_RESULTS)/fill && mkdir -p $(ECO_RESULTS)/fill
	for group in $(FILL_GROUPS); do \
	    klayout -zz -r flow/fill.py -rd gds_in=$< -rd gds_out=$(ECO_RESULTS)/fill/$$group.gds -rd threads=1 \
	        -rd layers="$$(echo $$group | tr , ' ')" -rd macros="RM_IHPSG13_* $(BLOCKS)" \
	        > $(ECO_RESULTS)/logs/fill_$$group.log 2>&1 & \
	done; wait
	klayout -zz -r flow/fill_merge.py -rd gds_in=$< -rd parts="$(ECO_FILL_PARTS)" -rd gds_out=$@ \
	    > $(ECO_RESULTS)/logs/fill.log 2>&1 || (tail -5 $(ECO_RESULTS)/logs/fill_*.log $(ECO_RESULTS)/logs/fill.log; exit 1)

.PHONY: eco-abstract
eco-abstract: $(ECO_RESULTS)/$(TOP).lef $(foreach c,slow typ fast,$(ECO_RESULTS)/$(TOP)_$(c).lib)

$(ECO_RESULTS)/$(TOP).lef: $(ECO_RESULTS)/final.odb
	RESULTS=$(ECO_RESULTS) ABSTRACT_CORNER=none $(LAYOUT) flow/abstract.tcl $(LAYOUT_LOG) $(ECO_RESULTS)/logs/abstract_lef.log > /dev/null 2>&1

$(ECO_RESULTS)/$(TOP)_%.lib: $(ECO_RESULTS)/final.odb
	RESULTS=$(ECO_RESULTS) ABSTRACT_CORNER=$* $(LAYOUT) flow/abstract.tcl $(LAYOUT_LOG) $(ECO_RESULTS)/logs/abstract_$*.log > /dev/null 2>&1

# ECO SIZE AND FROZEN TABLE
# The cells and nets that the ECO changed, and the [frozen] table of its
# sign-off configuration, whose exceptions are the release's cells that the
# ECO removed. Each change commits its own configuration
# (signoff/spitfire_eco.toml) and table (signoff/spitfire_eco.frozen.toml),
# and the committed table must equal the one written here.
.PHONY: eco-changes
eco-changes: $(ECO_RESULTS)/final.odb
	python3 scripts/eco_changes.py --start $(RESULTS)/final.def --eco $(ECO_RESULTS)/final.def \
	    --out $(ECO_RESULTS)/eco/changes.txt --frozen $(ECO_RESULTS)/eco/frozen.toml
	@cmp -s $(ECO_RESULTS)/eco/frozen.toml signoff/spitfire_eco.frozen.toml \
	    || { echo "FAIL eco-changes: the ECO removed other cells; rewrite signoff/spitfire_eco.frozen.toml"; exit 1; }

# ECO CHECKS
# The project's own checks on the ECO's database run in the ECO's build
# folder, where the partition's views and the top's scan chains, which the
# ECO leaves alone, are linked from the release.
.PHONY: eco-links eco-check-floorplan eco-scan-shift eco-flat-timing eco-view-arcs eco-xprop eco-check-targets
eco-links: $(ECO_RESULTS)/final.odb
	@ln -sfn ../../spitfire/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	@mkdir -p $(ECO_BUILD)/signoff && ln -sfn ../../signoff/wedge $(ECO_BUILD)/signoff/wedge \
	    && ln -sfn ../../signoff/spitfire_eco $(ECO_BUILD)/signoff/spitfire

eco-check-floorplan: eco-links
	$(MAKE) -s LEVEL=spitfire BUILD=$(ECO_BUILD) STAGE=final check-floorplan

eco-scan-shift: eco-links
	$(MAKE) -s LEVEL=spitfire BUILD=$(ECO_BUILD) THREADS=$(THREADS) scan-shift

eco-flat-timing: eco-links
	$(MAKE) -s BUILD=$(ECO_BUILD) FLAT_INPUT=$(ECO_BUILD) THREADS=$(THREADS) flat-timing

eco-view-arcs: eco-abstract
	python3 scripts/view_arcs.py --level spitfire --lef $(ECO_RESULTS)/$(TOP).lef --config signoff/spitfire_eco.toml \
	    --report $(ECO_RESULTS)/reports/view_arcs.txt $(foreach c,slow typ fast,$(c)=$(ECO_RESULTS)/$(TOP)_$(c).lib)

eco-xprop: eco-sources
	$(MAKE) -s -C $(ECO_SRC) THREADS=$(THREADS) xprop

# The targets check reads the ECO's sign-off run as the top's. The ECO has no
# global-route stage, so there are no estimates to hold to its extraction.
ECO_NO_ESTIMATES := the ECO has no global-route stage whose estimates could be held to extraction
eco-check-targets: eco-links
	python3 scripts/check_targets.py --build $(ECO_BUILD) --pending signoff/pending \
	    --not-applicable "rc_correlation_nets=$(ECO_NO_ESTIMATES)" \
	    --not-applicable "rc_correlation_endpoints=$(ECO_NO_ESTIMATES)"

# ECO HAND-OFF VIEWS
# The top's views from the ECO's database go to $(BUILD)/handoff/spitfire_eco,
# beside the release's partition views, which the ECO leaves as they are.
ECO_HANDOFF_DIR = $(BUILD)/handoff/spitfire_eco
ECO_HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(ECO_RESULTS)/$(TOP)_$(mode).sdc)

$(ECO_RESULTS)/$(TOP)_scan.v: $(ECO_RESULTS)/final.odb flow/abstract.tcl
	RESULTS=$(ECO_RESULTS) ABSTRACT_CORNER=none ABSTRACT_VIEW=scan $(LAYOUT) flow/abstract.tcl $(LAYOUT_LOG) \
	    $(ECO_RESULTS)/logs/abstract_scan.log > /dev/null 2>&1 || (tail -20 $(ECO_RESULTS)/logs/abstract_scan.log; exit 1)

$(ECO_HANDOFF_SDC): $(ECO_RESULTS)/$(TOP)_%.sdc: $(ECO_RESULTS)/final.odb flow/abstract.tcl constraints/$(TOP)_%.sdc
	RESULTS=$(ECO_RESULTS) ABSTRACT_CORNER=slow ABSTRACT_VIEW=$* $(LAYOUT) flow/abstract.tcl $(LAYOUT_LOG) \
	    $(ECO_RESULTS)/logs/abstract_$*_sdc.log > /dev/null 2>&1 || (tail -20 $(ECO_RESULTS)/logs/abstract_$*_sdc.log; exit 1)

.PHONY: eco-handoff
eco-handoff: eco eco-links $(ECO_RESULTS)/$(TOP)_scan.v $(ECO_HANDOFF_SDC)
	rm -f $(ECO_RESULTS)/reports/view_arcs.txt
	-$(MAKE) -s LEVEL=spitfire BUILD=$(BUILD) THREADS=$(THREADS) eco-view-arcs eco-changes
	rm -rf $(ECO_HANDOFF_DIR) && mkdir -p $(ECO_HANDOFF_DIR)/tech $(ECO_HANDOFF_DIR)/reports
	cp $(addprefix $(ECO_RESULTS)/,$(HANDOFF_VIEWS)) $(ECO_HANDOFF_DIR)/
	$(foreach entry,$(HANDOFF_SPEF),cp $(ECO_RESULTS)/$(lastword $(subst :, ,$(entry))) \
	    $(ECO_HANDOFF_DIR)/$(TOP)_$(firstword $(subst :, ,$(entry))).spef &&) true
	cp $(TECH_DIR)/*.tcl $(TECH_DIR)/dont_use.tsv $(ECO_HANDOFF_DIR)/tech/
	cp $(ECO_RESULTS)/reports/view_arcs.txt $(ECO_RESULTS)/eco/changes.txt $(ECO_HANDOFF_DIR)/reports/
	cd $(ECO_HANDOFF_DIR) && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	@echo "handoff spitfire_eco: $$(find $(ECO_HANDOFF_DIR) -type f | wc -l) files in $(ECO_HANDOFF_DIR)"
	@grep -h -E "^view arcs " $(ECO_HANDOFF_DIR)/reports/view_arcs.txt

# ECO EQUIVALENCE
# The project's own proof runs in the patched copy, on the ECO's synthesis
# and routed netlist. The routed database is taken as made (-o), so that the
# copy's make does not look for the release flow's stages in the ECO's folder.
.PHONY: eco-equiv
eco-equiv: $(ECO_RESULTS)/final.odb
	$(MAKE) -C $(ECO_SRC) LEVEL=spitfire THREADS=$(THREADS) -o build/spitfire/final.odb equiv
