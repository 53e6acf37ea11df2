# ECO BENCHES
# The best-fit selector's unit bench and the chip bench run in Poppy on the patched sources. The chip runs
# and their clock period come from the ECO design file, as the sign-off bench takes them. A run passes on
# BENCH PASS with no BENCH FAIL and exit 0. It has caught a fault when it ends on BENCH FAIL with exit 1 to
# 125. Anything else (no verdict, a crash, a signal) fails the target.
ECO_DESIGN := designs/spitfire_eco.json
ECO_SIM_DIR = $(ECO_BUILD)/sim
ECO_DIRECTED := unit limits
ECO_FAULTS := $(sort eco/faults/old_scale.patch eco/faults/early_saturation.patch $(wildcard eco/faults/*.patch))

ECO_UNIT_SIM = $(POPPY) sim rtl/common/svt_pkg.sv rtl/top/best_select.sv tb/best_select_tb.sv \
    --top best_select_tb --seed 1
ECO_CHIP_SIM = $(POPPY) sim $(SIM_MODELS) rtl/common/svt_pkg.sv \
    $$(LC_ALL=C ls rtl/common/*.sv | grep -v svt_pkg) $$(LC_ALL=C ls rtl/wedge/*.sv) $$(LC_ALL=C ls rtl/top/*.sv) \
    model/svt_model_pkg.sv model/top_model.sv tb/spitfire_tb.sv --top spitfire_tb --seed 1 -nospecify --threads 4

# RUN LIST
# One line a run: its name, then the chip bench's plusargs. The unit bench comes first.
$(ECO_SIM_DIR)/runs.txt: $(ECO_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ echo unit; python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	    [print(args.split("+test=")[1].split()[0], args, "+period_ns=%s" % period) for args in design["bench"]["plusargs"]]' \
	    $(ECO_DESIGN); } > $@.new && mv $@.new $@

# Runs every line of the list $(2) on the sources in $(1), logs each in $(3), and sets "verdicts" to name:PASS,
# name:FAIL or name:ERROR for each run.
define eco_runs
verdicts=""; \
while read -r name plusargs; do \
    log=$(3)/$$name.log; \
    if [ $$name = unit ]; then (cd $(1) && $(ECO_UNIT_SIM)) < /dev/null > $$log 2>&1; \
    else (cd $(1) && $(ECO_CHIP_SIM) $$plusargs) < /dev/null > $$log 2>&1; fi; \
    status=$$?; \
    if [ $$status = 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; \
    elif [ $$status -ge 1 ] && [ $$status -le 125 ] && grep -q '^BENCH FAIL$$' $$log; then verdict=FAIL; \
    else verdict=ERROR; fi; \
    verdicts="$$verdicts $$name:$$verdict"; \
done < $(2)
endef

.PHONY: eco-bench eco-bench-faults

eco-bench: eco-sources $(ECO_SIM_DIR)/runs.txt
	@rm -rf $(ECO_SIM_DIR)/runs && mkdir -p $(ECO_SIM_DIR)/runs
	@$(call eco_runs,$(ECO_SRC),$(ECO_SIM_DIR)/runs.txt,$(ECO_SIM_DIR)/runs); \
	failed=""; \
	for item in $$verdicts; do \
	    name=$${item%%:*}; log=$(ECO_SIM_DIR)/runs/$$name.log; \
	    case $$item in \
	        *:PASS) points=$$(grep -c '^chi-square' $$log); \
	            echo "PASS $$name$$(test $$points = 0 || echo ", $$points chi-square codes checked")";; \
	        *) failed="$$failed $$name"; echo "FAIL $$name ($${item#*:}): $$(grep -m 1 'BENCH FAIL at\|rror' $$log || tail -n 1 $$log)";; \
	    esac; \
	done; \
	test -z "$$failed" || { echo "FAIL eco-bench:$$failed (logs in $(ECO_SIM_DIR)/runs)"; exit 1; }; \
	echo "PASS eco-bench: unit bench and $$(($$(wc -l < $(ECO_SIM_DIR)/runs.txt) - 1)) chip runs on $(ECO_SRC)"

# Each fault is applied to a copy of the patched RTL, beside links to the rest of the patched sources. The
# good copy must pass the directed runs, and every directed run must fail on every fault.
eco-bench-faults: eco-sources $(ECO_SIM_DIR)/runs.txt
	@rm -rf $(ECO_SIM_DIR)/faults && mkdir -p $(ECO_SIM_DIR)/faults/good
	@for run in $(ECO_DIRECTED); do grep "^$$run\( \|$$\)" $(ECO_SIM_DIR)/runs.txt; done > $(ECO_SIM_DIR)/faults/directed.txt
	@test $$(wc -l < $(ECO_SIM_DIR)/faults/directed.txt) = $(words $(ECO_DIRECTED)) \
	    || { echo "FAIL eco-bench-faults: the run list lacks one of $(ECO_DIRECTED)"; exit 1; }
	@$(call eco_runs,$(ECO_SRC),$(ECO_SIM_DIR)/faults/directed.txt,$(ECO_SIM_DIR)/faults/good); \
	case "$$verdicts" in *:FAIL*|*:ERROR*) echo "FAIL eco-bench-faults: the good copy gave$$verdicts"; exit 1;; esac; \
	echo "PASS good copy:$$verdicts"
	@failed=""; \
	for fault in $(ECO_FAULTS); do \
	    fault_name=$$(basename $$fault .patch); copy=$(ECO_SIM_DIR)/faults/$$fault_name; mkdir -p $$copy/logs; \
	    if [ ! -f $$fault ]; then echo "FAIL $$fault_name: $$fault is missing"; failed="$$failed $$fault_name"; continue; fi; \
	    cp -r $(ECO_SRC)/rtl $$copy/; \
	    for item in $(ECO_SRC)/*; do \
	        test $$(basename $$item) = rtl || ln -s $(CURDIR)/$$item $$copy/$$(basename $$item); \
	    done; \
	    if ! patch -s -N -p1 -d $$copy < $$fault > $$copy/logs/patch.log 2>&1; then \
	        echo "FAIL $$fault_name: the patch does not apply"; failed="$$failed $$fault_name"; continue; fi; \
	    if diff -r -q $(ECO_SRC)/rtl $$copy/rtl > /dev/null; then \
	        echo "FAIL $$fault_name: the patch changes no RTL"; failed="$$failed $$fault_name"; continue; fi; \
	    $(call eco_runs,$$copy,$(ECO_SIM_DIR)/faults/directed.txt,$$copy/logs); \
	    for item in $$verdicts; do \
	        run=$${item%%:*}; log=$$copy/logs/$$run.log; \
	        case $$item in \
	            *:FAIL) echo "caught $$fault_name in $$run: $$(sed -n 's/^\([0-9]*\) errors, .*/\1/p' $$log) errors, $$(grep -c 'chi-square [0-9]* gave code' $$log) at chi-square points, first: $$(grep -m 1 'BENCH FAIL at' $$log | sed 's/^BENCH FAIL at [0-9.]* ns: //')";; \
	            *:PASS) echo "FAIL $$fault_name: the $$run run passed"; failed="$$failed $$fault_name:$$run";; \
	            *) echo "FAIL $$fault_name: the $$run run gave no verdict: $$(tail -n 1 $$log)"; failed="$$failed $$fault_name:$$run";; \
	        esac; \
	    done; \
	done; \
	test -z "$$failed" || { echo "FAIL eco-bench-faults:$$failed (logs in $(ECO_SIM_DIR)/faults)"; exit 1; }; \
	echo "PASS eco-bench-faults: $(words $(ECO_FAULTS)) faults, each caught by $(ECO_DIRECTED)"
