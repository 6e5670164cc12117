# PATTERNS
# The stuck-at pattern set is simulated on the final netlists with the kit's cell models. Every
# pattern runs with its chains loaded directly, a few run serially through the scan ports, and
# faults sampled from the fault list are planted in copies of the netlists.
PATTERNS_DIR ?= $(BUILD)/patterns
PATTERNS_PARTITION_NETLIST ?= $(BUILD)/wse_stripe/patch/wse_stripe.v
PATTERNS_TOP_NETLIST ?= $(BUILD)/neiva_wse/patch/neiva_wse.v
PATTERNS_OUT ?= $(BUILD)/own_checks/patterns
PATTERNS_PARTS ?= 4
PATTERNS_SERIAL_CAPTURES ?= 4
PATTERNS_SIMULATIONS := 2
check-patterns check-patterns-faults: THREADS := 4

pattern_netlists = --partition-netlist $(PATTERNS_PARTITION_NETLIST) --top-netlist $(PATTERNS_TOP_NETLIST)
run_pattern_sims = python3 checks/patterns/run_sims.py --parallel $(PATTERNS_SIMULATIONS) \
  --simulate "$(call simulate_netlist,pattern_tb,checks/patterns/bench.f)" --bench $1 --jobs $2 --logs $3

.PHONY: check-patterns check-patterns-faults
check-patterns:
	@rm -rf $(PATTERNS_OUT)/bench $(PATTERNS_OUT)/faults $(PATTERNS_OUT)/logs
	@mkdir -p $(PATTERNS_OUT)/logs
	@python3 checks/patterns/write_bench.py --patterns $(PATTERNS_DIR)/patterns.txt $(pattern_netlists) \
	  --out $(PATTERNS_OUT)/bench --parts $(PATTERNS_PARTS) --serial-captures $(PATTERNS_SERIAL_CAPTURES) \
	  || { echo "CHECK PATTERNS FAIL"; exit 1; }
	@cp $(PATTERNS_OUT)/bench/jobs.txt $(PATTERNS_OUT)/jobs.txt
	@faults=; if python3 checks/patterns/plant_faults.py --patterns $(PATTERNS_DIR)/patterns.txt \
	    --faults $(PATTERNS_DIR)/faults.txt $(pattern_netlists) --out $(PATTERNS_OUT)/faults; then \
	    cat $(PATTERNS_OUT)/faults/jobs.txt >> $(PATTERNS_OUT)/jobs.txt; faults="--faults $(PATTERNS_OUT)/faults"; fi; \
	  $(call run_pattern_sims,$(PATTERNS_OUT)/bench,$(PATTERNS_OUT)/jobs.txt,$(PATTERNS_OUT)/logs) \
	    || { echo "CHECK PATTERNS FAIL"; exit 1; }; \
	  python3 checks/patterns/report.py --patterns $(PATTERNS_DIR)/patterns.txt --bench $(PATTERNS_OUT)/bench \
	    --logs $(PATTERNS_OUT)/logs --report $(PATTERNS_OUT)/report.txt $$faults

# FAULT CASES
# One copy of the pattern set expects one unload bit flipped, and must give exactly that
# mismatch. Another exchanges two cells of chain 0 that capture different new bits, and must fail.
PATTERNS_BAD := $(PATTERNS_OUT)/bad

check-patterns-faults:
	@rm -rf $(PATTERNS_BAD)
	@mkdir -p $(PATTERNS_BAD)/logs
	@python3 checks/patterns/bad_patterns.py --patterns $(PATTERNS_DIR)/patterns.txt --out $(PATTERNS_BAD)
	@read -r _ flip_pattern flip_cell flip_old flip_new < <(grep "^flip " $(PATTERNS_BAD)/cases.txt); \
	  read -r _ swap_patterns swap_first swap_second < <(grep "^swap " $(PATTERNS_BAD)/cases.txt); \
	  python3 checks/patterns/write_bench.py --patterns $(PATTERNS_BAD)/flipped.txt $(pattern_netlists) \
	    --out $(PATTERNS_BAD)/flipped --parts 1 --no-serial --only $$flip_pattern || exit 1; \
	  python3 checks/patterns/write_bench.py --patterns $(PATTERNS_BAD)/swapped.txt $(pattern_netlists) \
	    --out $(PATTERNS_BAD)/swapped --parts 1 --no-serial --only $$swap_patterns || exit 1; \
	  sed 's/^direct_0 /flipped /' $(PATTERNS_BAD)/flipped/jobs.txt > $(PATTERNS_BAD)/flipped_jobs.txt; \
	  sed 's/^direct_0 /swapped /' $(PATTERNS_BAD)/swapped/jobs.txt > $(PATTERNS_BAD)/swapped_jobs.txt; \
	  $(call run_pattern_sims,$(PATTERNS_BAD)/flipped,$(PATTERNS_BAD)/flipped_jobs.txt,$(PATTERNS_BAD)/logs) >/dev/null; \
	  $(call run_pattern_sims,$(PATTERNS_BAD)/swapped,$(PATTERNS_BAD)/swapped_jobs.txt,$(PATTERNS_BAD)/logs) >/dev/null; \
	  missed=0; \
	  flip_log=$(PATTERNS_BAD)/logs/flipped.log; \
	  total=$$(awk '$$1 == "result" { sum += $$9 } END { print sum + 0 }' $$flip_log); \
	  if grep -q "^PATTERN SIM DONE" $$flip_log && [ "$$total" = 1 ] \
	    && grep -q "^mismatch $$flip_pattern unload cell $$flip_cell expected $$flip_new got $$flip_old$$" $$flip_log; then \
	    echo "flipped unload bit (pattern $$flip_pattern, cell $$flip_cell, $$flip_old to $$flip_new): caught, exactly that mismatch"; \
	  else echo "flipped unload bit (pattern $$flip_pattern, cell $$flip_cell): MISSED, $$total mismatches in $$flip_log"; missed=1; fi; \
	  swap_log=$(PATTERNS_BAD)/logs/swapped.log; \
	  total=$$(awk '$$1 == "result" { sum += $$9 } END { print sum + 0 }' $$swap_log); \
	  if grep -q "^PATTERN SIM DONE" $$swap_log && [ "$$total" -gt 0 ]; then \
	    echo "exchanged cells $$swap_first and $$swap_second (patterns $$swap_patterns): caught, $$total mismatches"; \
	  else echo "exchanged cells $$swap_first and $$swap_second: MISSED, $$total mismatches in $$swap_log"; missed=1; fi; \
	  if [ $$missed -eq 0 ]; then echo "CHECK PATTERNS FAULTS PASS"; else echo "CHECK PATTERNS FAULTS FAIL"; exit 1; fi

# DELAYS
# A sample of the patterns with the layout's delays, written as SDF from both levels' parasitics,
# at the slow and the fast corner. The direct load skips the shift path, so a chain pattern and
# one capture pattern also run serially, which takes about six minutes a corner.
PATTERNS_TIMED := $(PATTERNS_OUT)/timed
PATTERNS_TIMED_SAMPLE ?= 7
PATTERNS_TIMED_CORNERS := slow fast
sdf_corner_slow := MAXIMUM
sdf_corner_fast := MINIMUM

.PHONY: check-patterns-timed
check-patterns-timed: THREADS := 4
check-patterns-timed:
	@rm -rf $(PATTERNS_TIMED)
	@mkdir -p $(PATTERNS_TIMED)
	@python3 checks/patterns/write_bench.py --patterns $(PATTERNS_DIR)/patterns.txt $(pattern_netlists) \
	  --out $(PATTERNS_TIMED)/bench --parts 1 --sample $(PATTERNS_TIMED_SAMPLE) --serial-captures 1 \
	  || { echo "CHECK PATTERNS TIMED FAIL"; exit 1; }
	@$(foreach corner,$(PATTERNS_TIMED_CORNERS), \
	  SDF_LIBS="$(KIT_LIBS_$(corner))" SDF_PARTITION_NETLIST=$(PATTERNS_PARTITION_NETLIST) \
	  SDF_TOP_NETLIST=$(PATTERNS_TOP_NETLIST) SDF_SDC=$(ROOT)/constraints/neiva_wse/scan_capture.sdc \
	  SDF_TOP_SPEF=$(BUILD)/neiva_wse/patch/neiva_wse_$(corner).spef \
	  SDF_PARTITION_SPEF=$(BUILD)/wse_stripe/patch/wse_stripe_$(corner).spef SDF_OUT=$(PATTERNS_TIMED)/$(corner).sdf \
	  $(time_flat) checks/patterns/write_sdf.tcl > $(PATTERNS_TIMED)/sdf_$(corner).log 2>&1 \
	  && grep -q "^SDF WRITTEN" $(PATTERNS_TIMED)/sdf_$(corner).log \
	  || { echo "CHECK PATTERNS TIMED FAIL, no SDF at $(corner), log in $(PATTERNS_TIMED)/sdf_$(corner).log"; exit 1; };)
	@$(foreach corner,$(PATTERNS_TIMED_CORNERS), \
	  mkdir -p $(PATTERNS_TIMED)/$(corner); \
	  sed 's|$$| +sdf=$(PATTERNS_TIMED)/$(corner).sdf,+sdf_corner=$(sdf_corner_$(corner))|' \
	    $(PATTERNS_TIMED)/bench/jobs.txt > $(PATTERNS_TIMED)/$(corner)/jobs.txt; \
	  python3 checks/patterns/run_sims.py --parallel 1 \
	    --simulate "$(call simulate,pattern_tb,checks/patterns/bench.f) +define+TIMED" --bench $(PATTERNS_TIMED)/bench \
	    --jobs $(PATTERNS_TIMED)/$(corner)/jobs.txt --logs $(PATTERNS_TIMED)/$(corner) > $(PATTERNS_TIMED)/$(corner)/runs.txt & ) \
	  wait
	@failed=0; \
	  $(foreach corner,$(PATTERNS_TIMED_CORNERS), \
	  python3 checks/patterns/report.py --patterns $(PATTERNS_DIR)/patterns.txt --bench $(PATTERNS_TIMED)/bench \
	    --logs $(PATTERNS_TIMED)/$(corner) --report $(PATTERNS_TIMED)/report_$(corner).txt --timed $(corner) \
	    || failed=1; \
	  grep -h -i "violation" $(PATTERNS_TIMED)/$(corner)/*.log || true;) \
	  if [ $$failed -eq 0 ]; then echo "CHECK PATTERNS TIMED PASS"; else echo "CHECK PATTERNS TIMED FAIL"; exit 1; fi
