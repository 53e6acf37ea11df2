# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the jobs run in the resolved results folder and read their inputs
# from in/ below it. The synthesis job proves the synthesis netlist against the
# RTL and the layout job proves the routed netlist against that. Only exit 0
# passes, because a real difference can also end as exit 2 (no answer within the
# budget).
EQUIV_BUDGET ?= 600
EQUIV_DIR = $(RESULTS)/equiv
EQUIV_SELFTEST_DIR = $(RESULTS)/equiv_selftest
EQUIV_CASE = tests/cases/equiv/$(LEVEL).sed
EQUIV_STEPS = synthesis layout

# $(1) run folder, $(2) netlist, $(3) exit code that passes, $(4) steps
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)
	EQUIV_DIR=$(1) EQUIV_NETLIST=$(2) EQUIV_SYNTH=$(RESULTS)/synth.v EQUIV_BUDGET=$(EQUIV_BUDGET) \
	    $(GATESYN) tools/equiv_job.tcl > $(1)/job.log 2>&1 || (tail -20 $(1)/job.log; exit 1)
	cd "$$(realpath $(1))" && status=0; \
	    for step in $(or $(4),$(EQUIV_STEPS)); do \
	        start=$$(date +%s); \
	        timeout $$(($(EQUIV_BUDGET) + 300)) $(EQCHECK) --config $$step.yaml > $$step.out 2>&1; result=$$?; \
	        echo "equivalence $(LEVEL) $$step: exit $$result after $$(($$(date +%s) - start)) s"; \
	        grep -h 'Verdict:' $$step.out | sed 's/^.*Verdict:/Verdict:/'; \
	        if [ $$result -ne 0 ]; then status=$$result; break; fi; \
	    done; \
	    test $$status -eq $(3)
endef

.PHONY: equiv equiv-selftest equiv-release

equiv: $(RESULTS)/final.odb
	$(call equiv_run,$(EQUIV_DIR),$(RESULTS)/final.v,0)

# The bad input ties one register input of a copy of the netlist to a
# constant. The check has to pass on the netlist, and on the copy the synthesis
# job has to pass and the layout job report a difference (exit 1).
equiv-selftest: equiv
	rm -rf $(EQUIV_SELFTEST_DIR)
	mkdir -p $(EQUIV_SELFTEST_DIR)
	sed -f $(EQUIV_CASE) $(RESULTS)/final.v > $(EQUIV_SELFTEST_DIR)/final.v
	! cmp -s $(RESULTS)/final.v $(EQUIV_SELFTEST_DIR)/final.v
	$(call equiv_run,$(EQUIV_SELFTEST_DIR)/run,$(EQUIV_SELFTEST_DIR)/final.v,1)
	test -f $(EQUIV_SELFTEST_DIR)/run/layout.out

# RELEASE AGAINST RELEASE
# The synthesis netlist of the current RTL is proved against the RTL of an
# earlier release, taken from its commit. Clock gates of the netlist may stand
# for load enables of that RTL, so power changes that only gate registers
# pass, while a register that holds another value in any cycle fails. The
# modules that the current release changes on purpose are taken from the
# current tree, so that the proof holds every other module to the earlier
# release.
EQUIV_BASE ?= b168561
EQUIV_BASE_CURRENT ?= rtl/top/spitfire.sv rtl/top/strip_route.sv rtl/top/seed_split.sv
EQUIV_BASE_DIR = $(RESULTS)/equiv_base
EQUIV_BASE_LEVEL_DIR = $(patsubst %/,%,$(dir $(lastword $(RTL_FILES))))
EQUIV_BASE_EXIT = 0

.PHONY: equiv-release equiv-release-run equiv-release-selftest

equiv-release: $(RESULTS)/synth.v
	rm -rf $(EQUIV_BASE_DIR)
	mkdir -p $(EQUIV_BASE_DIR)/source
	git archive $(EQUIV_BASE) rtl | tar -x -C $(EQUIV_BASE_DIR)/source
	$(foreach file,$(filter $(EQUIV_BASE_LEVEL_DIR)/%,$(EQUIV_BASE_CURRENT)),cp $(file) $(EQUIV_BASE_DIR)/source/$(file) &&) true
	$(if $(EQUIV_BASE_DAMAGE),cp $(EQUIV_BASE_DIR)/source/$(EQUIV_BASE_DAMAGED) $(EQUIV_BASE_DIR)/undamaged.sv \
	    && sed -i -f $(EQUIV_BASE_DAMAGE) $(EQUIV_BASE_DIR)/source/$(EQUIV_BASE_DAMAGED) \
	    && ! cmp -s $(EQUIV_BASE_DIR)/undamaged.sv $(EQUIV_BASE_DIR)/source/$(EQUIV_BASE_DAMAGED))
	base=$$(realpath $(EQUIV_BASE_DIR)/source); \
	    export EQUIV_BASE_FILES="$$base/rtl/common/svt_pkg.sv $$(ls $$base/rtl/common/*.sv | grep -v '/svt_pkg.sv$$' | sort) $$(ls $$base/$(EQUIV_BASE_LEVEL_DIR)/*.sv | sort)"; \
	    $(MAKE) --no-print-directory equiv-release-run EQUIV_BASE_DIR=$(EQUIV_BASE_DIR) EQUIV_BASE_EXIT=$(EQUIV_BASE_EXIT)
	@echo "equivalence $(LEVEL) against $(EQUIV_BASE): exit $(EQUIV_BASE_EXIT) as expected"

equiv-release-run:
	$(call equiv_run,$(EQUIV_BASE_DIR)/run,$(RESULTS)/synth.v,$(EQUIV_BASE_EXIT),release)

# The bad input changes one line of the earlier release's RTL, and the proof
# has to report a difference (exit 1).
equiv-release-selftest: EQUIV_BASE_DAMAGE = tests/cases/equiv/release_$(LEVEL).sed
equiv-release-selftest: EQUIV_BASE_DAMAGED = $(if $(filter wedge,$(LEVEL)),rtl/wedge/const_loader.sv,rtl/top/best_select.sv)
equiv-release-selftest: EQUIV_BASE_DIR = $(RESULTS)/equiv_base_selftest
equiv-release-selftest: EQUIV_BASE_EXIT = 1
equiv-release-selftest: equiv-release
