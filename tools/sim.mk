# FOUR-STATE CHECK
# The chip runs in Poppy from an unknown start, and no control output may be
# unknown once reset has acted. The selftest plants a lost reset in a copy of
# the RTL and must see the check fail.
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := +define+FUNCTIONAL \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach m,2P_512x16 1P_512x64 1P_256x32 2P_256x32,$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(m)_c2_bm_bist.v) \
    $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_RTL = rtl/common/svt_pkg.sv $(filter-out rtl/common/svt_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
    $(sort $(wildcard rtl/wedge/*.sv)) $(sort $(wildcard rtl/top/*.sv))
XPROP_DIR = $(BUILD)/xprop

.PHONY: xprop xprop-selftest

xprop:
	@mkdir -p $(XPROP_DIR)
	$(POPPY) sim $(SIM_MODELS) $(SIM_RTL) tb/xprop_tb.sv --top xprop_tb --seed 1 -nospecify > $(XPROP_DIR)/xprop.log 2>&1 \
	    || { tail -5 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep -q "^XPROP PASS" $(XPROP_DIR)/xprop.log || { tail -5 $(XPROP_DIR)/xprop.log; exit 1; }
	@grep "^XPROP" $(XPROP_DIR)/xprop.log

xprop-selftest:
	@rm -rf $(XPROP_DIR)/bad && mkdir -p $(XPROP_DIR)/bad
	@cp -r rtl tb $(XPROP_DIR)/bad/
	@cd $(XPROP_DIR)/bad && patch -s -p1 < $(CURDIR)/tests/cases/xprop_unreset_skid.patch
	@cd $(XPROP_DIR)/bad && $(POPPY) sim $(SIM_MODELS) $(SIM_RTL) tb/xprop_tb.sv --top xprop_tb --seed 1 -nospecify \
	    > check.log 2>&1; grep -q "^XPROP FAIL" check.log \
	    && echo "PASS xprop-selftest: the lost reset leaves a control output unknown" \
	    || { echo "FAIL xprop-selftest: the planted fault was not seen"; tail -5 check.log; exit 1; }

# SCAN SHIFT
# The routed netlist of the level, with the partition's netlist at the top,
# flushes a random pattern through every chain that the stitching lists, then
# loads, captures and unloads every chain with scan_en changed by the tester's
# protocol. The selftest runs each case of tests/cases/scan, a bad netlist
# (.sed) or a bad protocol (.f, plusargs), and must see exactly the verdicts
# that the case's "# expect:" lines name. A case with a "# level:" line runs
# only at the levels that it names.
SCAN_DIR = $(BUILD)/scan_shift/$(LEVEL)
SCAN_NETLISTS = $(foreach b,$(BLOCKS),$(BUILD)/$(b)/final.v)
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_CASES := $(sort $(wildcard tests/cases/scan/*.sed tests/cases/scan/*.f))
SCAN_SIM = $(POPPY) sim $(SIM_MODELS) $(SCAN_NETLISTS) $(if $(BLOCKS),+define+SCAN_TOP) +incdir+$(SCAN_DIR) \
    tb/scan_shift_tb.sv -f $(SCAN_DIR)/lengths.f --top scan_shift_tb --seed $(SCAN_SEED) --threads $(SCAN_THREADS) -nospecify

.PHONY: scan-shift scan-shift-selftest scan-lengths

# The flop list is generated from the stitching's chain lists and never committed.
scan-lengths:
	@mkdir -p $(SCAN_DIR) && rm -f $(SCAN_DIR)/lengths.f $(SCAN_DIR)/scan_flops.svh
	@tclsh scripts/scan_lengths.tcl $(LEVEL) $(BUILD) $(SCAN_DIR)/lengths.f
	@tclsh scripts/scan_flops.tcl $(LEVEL) $(BUILD) $(SCAN_DIR)/scan_flops.svh

scan-shift: scan-lengths
	@rm -f $(SCAN_DIR)/shift.log
	@test -f $(RESULTS)/final.v || { echo "FAIL scan-shift: no netlist $(RESULTS)/final.v"; exit 1; }
	$(SCAN_SIM) $(RESULTS)/final.v > $(SCAN_DIR)/shift.log 2>&1 || { tail -12 $(SCAN_DIR)/shift.log; exit 1; }
	@for verdict in SHIFT CAPTURE PROTOCOL; do \
	    grep -q "^SCAN $$verdict PASS" $(SCAN_DIR)/shift.log || { tail -12 $(SCAN_DIR)/shift.log; exit 1; }; \
	done
	@grep "^chain\|^capture chain\|^capture:\|^SCAN" $(SCAN_DIR)/shift.log

scan-shift-selftest: scan-lengths
	@test -n "$(SCAN_CASES)" || { echo "FAIL scan-shift-selftest: no cases in tests/cases/scan"; exit 1; }
	@for case in $(SCAN_CASES); do \
	    name=$$(basename $$case); \
	    if grep -q '^# level: ' $$case && ! grep -q '^# level: .*\<$(LEVEL)\>' $$case; then \
	        echo "SKIP $$name: runs at $$(sed -n 's/^# level: //p' $$case) only"; continue; \
	    fi; \
	    bad=$(SCAN_DIR)/selftest/$${name%.*}; rm -rf $$bad && mkdir -p $$bad; \
	    test $$(grep -c '^# expect: SCAN \(SHIFT\|CAPTURE\|PROTOCOL\) ' $$case) = 3 \
	        || { echo "FAIL $$name: the case does not name all three verdicts"; exit 1; }; \
	    case $$case in \
	    *.sed) \
	        sed -f $$case $(RESULTS)/final.v > $$bad/final.v || exit 1; \
	        if cmp -s $(RESULTS)/final.v $$bad/final.v; then echo "FAIL $$name: the netlist is unchanged"; exit 1; fi; \
	        netlist=$$bad/final.v; options=;; \
	    *) \
	        netlist=$(RESULTS)/final.v; options="-f $$case";; \
	    esac; \
	    if $(SCAN_SIM) $$options $$netlist > $$bad/shift.log 2>&1; then echo "FAIL $$name: the bad input passed"; exit 1; fi; \
	    sed -n 's/^# expect: //p' $$case > $$bad/expected.txt; \
	    while read -r line; do \
	        grep -q -F "$$line" $$bad/shift.log || { echo "FAIL $$name: no '$$line'"; grep "^SCAN" $$bad/shift.log; exit 1; }; \
	    done < $$bad/expected.txt || exit 1; \
	    echo "PASS $$name: $$(sed -n 's/.*\(SCAN [A-Z]* FAIL: .*\)/\1/p' $$bad/shift.log | tr '\n' ' ')"; \
	done

# PLANTED BENCH FAULTS
# Each case tests/cases/bench_*.patch is a fault in the RTL whose "caught by:"
# lines name the runs that must catch it: a level and its run in the level's
# design file, or a unit whose bench is tb/UNIT_tb.sv. Every named run must
# pass on the committed sources and end on BENCH FAIL, with exit 1 to 125, on
# a copy of the sources with the fault. A run with no verdict, a crash or a
# signal fails the target.
BENCH_FAULT_DIR = $(abspath $(BUILD))/bench_faults
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_*.patch))
BENCH_THREADS ?= 4

# $(1) sources folder, $(2) runs file, $(3) log folder; sets verdicts to RUN:PASS, RUN:FAIL or RUN:ERROR
define bench_runs
verdicts=""; \
while read -r bench run; do \
    label=$$bench$${run:+.$$run}; log=$(3)/$$label.log; \
    (cd $(1) && python3 $(CURDIR)/scripts/bench_args.py $$bench $$run > $(3)/$$label.f \
        && $(POPPY) sim $(SIM_MODELS) -f $(3)/$$label.f --seed 1 -nospecify --threads $(BENCH_THREADS)) \
        < /dev/null > $$log 2>&1; \
    status=$$?; \
    if [ $$status = 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
    elif [ $$status -ge 1 ] && [ $$status -le 125 ] && grep -q '^BENCH FAIL$$' $$log; then verdict=FAIL; \
    else verdict=ERROR; fi; \
    verdicts="$$verdicts $$label:$$verdict"; \
done < $(2)
endef

.PHONY: bench-faults

bench-faults:
	@test -n "$(BENCH_FAULTS)" || { echo "FAIL bench-faults: no case tests/cases/bench_*.patch"; exit 1; }
	@rm -rf $(BENCH_FAULT_DIR) && mkdir -p $(BENCH_FAULT_DIR)/clean
	@for case in $(BENCH_FAULTS); do \
	    name=$$(basename $$case .patch); \
	    head -n 1 $$case | grep -q '^deliberate test bug: ' \
	        || { echo "FAIL $$name: the first line is not 'deliberate test bug: ...'"; exit 1; }; \
	    sed -n 's/^caught by: //p' $$case > $(BENCH_FAULT_DIR)/$$name.runs; \
	    test -s $(BENCH_FAULT_DIR)/$$name.runs || { echo "FAIL $$name: no 'caught by:' line"; exit 1; }; \
	done
	@sort -u $(BENCH_FAULT_DIR)/*.runs > $(BENCH_FAULT_DIR)/clean/runs.txt
	@$(call bench_runs,$(CURDIR),$(BENCH_FAULT_DIR)/clean/runs.txt,$(BENCH_FAULT_DIR)/clean); \
	case "$$verdicts" in *:FAIL*|*:ERROR*) echo "FAIL bench-faults: the committed sources gave$$verdicts"; exit 1;; esac; \
	echo "PASS committed sources:$$verdicts"
	@failed=""; \
	for case in $(BENCH_FAULTS); do \
	    name=$$(basename $$case .patch); copy=$(BENCH_FAULT_DIR)/$$name; \
	    mkdir -p $$copy/logs && cp -r rtl model tb designs $$copy/; \
	    if ! patch -s -N -p1 -d $$copy < $$case > $$copy/logs/patch.log 2>&1; then \
	        echo "FAIL $$name: the patch does not apply"; failed="$$failed $$name"; continue; fi; \
	    if diff -r -q rtl $$copy/rtl > /dev/null; then \
	        echo "FAIL $$name: the patch changes no RTL"; failed="$$failed $$name"; continue; fi; \
	    if ! diff -r -q model $$copy/model > /dev/null || ! diff -r -q tb $$copy/tb > /dev/null \
	        || ! diff -r -q designs $$copy/designs > /dev/null; then \
	        echo "FAIL $$name: the patch changes the bench, not only the RTL"; failed="$$failed $$name"; continue; fi; \
	    $(call bench_runs,$$copy,$(BENCH_FAULT_DIR)/$$name.runs,$$copy/logs); \
	    for item in $$verdicts; do \
	        run=$${item%:*}; log=$$copy/logs/$$run.log; \
	        case $$item in \
	            *:FAIL) echo "caught $$name in $$run: $$(grep -m 1 '^BENCH FAIL at\|^ERROR at' $$log | cut -c 1-160)";; \
	            *:PASS) echo "FAIL $$name: $$run passed"; failed="$$failed $$name:$$run";; \
	            *) echo "FAIL $$name: $$run gave no verdict: $$(tail -n 1 $$log)"; failed="$$failed $$name:$$run";; \
	        esac; \
	    done; \
	done; \
	test -z "$$failed" || { echo "FAIL bench-faults:$$failed (logs in $(BENCH_FAULT_DIR))"; exit 1; }; \
	echo "PASS bench-faults: $(words $(BENCH_FAULTS)) planted faults, each caught by every run that it names"

# WORKLOAD TRACE
# The level's power workload (the run that the sign-off configuration's
# [power] table names, else the bench's workload run) on the RTL, with every
# signal and array dumped for the power breakdown's per-cycle counts. The
# trace takes about 0.2 GB for the partition and 1.3 GB for the top.
POWER_DIR = $(BUILD)/power/$(LEVEL)
POWER_RUN = $(or $(shell sed -n 's/^workload *= *"test=\([a-z_]*\)".*/\1/p' signoff/$(LEVEL).toml),workload)
POWER_TRACE = $(POWER_DIR)/trace.vcd

.PHONY: power-trace
power-trace:
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_TRACE)
	@python3 scripts/bench_args.py $(LEVEL) $(POWER_RUN) > $(POWER_DIR)/bench.f
	$(POPPY) sim $(SIM_MODELS) -f $(POWER_DIR)/bench.f --seed 1 -nospecify --threads $(BENCH_THREADS) \
	    -vcd $(POWER_TRACE) +vcd_arrays > $(POWER_DIR)/trace.log 2>&1 || { tail -5 $(POWER_DIR)/trace.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(POWER_DIR)/trace.log \
	    || { tail -5 $(POWER_DIR)/trace.log; echo "FAIL power-trace: the $(POWER_RUN) run gave no BENCH PASS"; exit 1; }
	@echo "power-trace: $(LEVEL) run $(POWER_RUN), $$(grep -m 1 'hash' $(POWER_DIR)/trace.log)"

# BENCH PROBES
# The top's reset runs with tb/spitfire_probes.sv bound in, which checks the
# road readers' link-reset balance and the abort words inside the chip. The
# sign-off bench leaves the file out, since its benches may not reach into the
# design. The selftest makes the road reader's count step by eleven on a strip
# flush in a copy of the RTL and must see the balance check fail.
PROBE_DIR = $(BUILD)/bench_probes
PROBE_RUNS := reset_link reset_both

# $(1) sources folder, $(2) log folder
define probe_runs
for run in $(PROBE_RUNS); do \
    (cd $(1) && python3 $(CURDIR)/scripts/bench_args.py spitfire $$run > $(2)/$$run.f \
        && $(POPPY) sim $(SIM_MODELS) -f $(2)/$$run.f $(CURDIR)/tb/spitfire_probes.sv --seed 1 -nospecify \
            --threads $(BENCH_THREADS)) < /dev/null > $(2)/$$run.log 2>&1; \
    echo "$$run exit $$? $$(grep -c '^BENCH PASS$$' $(2)/$$run.log) $$(grep -c 'not probed' $(2)/$$run.log)"; \
done > $(2)/verdicts.txt
endef

.PHONY: bench-probes bench-probes-selftest

bench-probes:
	@rm -rf $(PROBE_DIR)/clean && mkdir -p $(PROBE_DIR)/clean
	@$(call probe_runs,$(CURDIR),$(CURDIR)/$(PROBE_DIR)/clean)
	@cat $(PROBE_DIR)/clean/verdicts.txt
	@test "$$(awk '$$3 == 0 && $$4 == 1 && $$5 == 0' $(PROBE_DIR)/clean/verdicts.txt | wc -l)" = $(words $(PROBE_RUNS)) \
	    || { echo "FAIL bench-probes: a run failed, gave no verdict or ran without its probes"; exit 1; }
	@echo "PASS bench-probes: $(PROBE_RUNS) with the probes bound in"

bench-probes-selftest:
	@rm -rf $(PROBE_DIR)/bad && mkdir -p $(PROBE_DIR)/bad/logs
	@cp -r rtl model tb designs $(PROBE_DIR)/bad/
	@patch -s -p1 -d $(PROBE_DIR)/bad < tests/cases/probes_balance_step.patch
	@$(call probe_runs,$(CURDIR)/$(PROBE_DIR)/bad,$(CURDIR)/$(PROBE_DIR)/bad/logs)
	@grep -q "reset_balance is .*outside -1 to 10" $(PROBE_DIR)/bad/logs/reset_link.log \
	    && echo "PASS bench-probes-selftest: $$(grep -m 1 -o 'wedge [0-9] road reader reset_balance is [0-9-]*' \
	        $(PROBE_DIR)/bad/logs/reset_link.log) with the count stepping by eleven" \
	    || { echo "FAIL bench-probes-selftest: the balance check did not fire"; tail -5 $(PROBE_DIR)/bad/logs/reset_link.log; exit 1; }
