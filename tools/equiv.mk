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

# $(1) run folder, $(2) netlist, $(3) exit code that passes
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)
	EQUIV_DIR=$(1) EQUIV_NETLIST=$(2) EQUIV_SYNTH=$(RESULTS)/synth.v EQUIV_BUDGET=$(EQUIV_BUDGET) \
	    $(GATESYN) tools/equiv_job.tcl > $(1)/job.log 2>&1 || (tail -20 $(1)/job.log; exit 1)
	cd "$$(realpath $(1))" && status=0; \
	    for step in $(EQUIV_STEPS); do \
	        start=$$(date +%s); \
	        timeout $$(($(EQUIV_BUDGET) + 300)) $(EQCHECK) --config $$step.yaml > $$step.out 2>&1; result=$$?; \
	        echo "equivalence $(LEVEL) $$step: exit $$result after $$(($$(date +%s) - start)) s"; \
	        grep -h 'Verdict:' $$step.out | sed 's/^.*Verdict:/Verdict:/'; \
	        if [ $$result -ne 0 ]; then status=$$result; break; fi; \
	    done; \
	    test $$status -eq $(3)
endef

.PHONY: equiv equiv-selftest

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
