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
# that the case's "# expect:" lines name.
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
	    name=$$(basename $$case); bad=$(SCAN_DIR)/selftest/$${name%.*}; rm -rf $$bad && mkdir -p $$bad; \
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
