# SIGN-OFF
# Both levels rebuilt, each signed off in turn with its figures recorded, and every own check
# on the final layouts, with the summary in build/signoff_run/summary.txt. SIGNOFF_ONLY runs
# only the groups given, without recording, to try the sequence.
SIGNOFF_JOBS := 8
SIGNOFF_ONLY :=

.PHONY: signoff release check-faults handoff
signoff:
	@THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ONLY="$(SIGNOFF_ONLY)" \
	  bash checks/signoff.sh

# RELEASE
# The release bars at each level, partition first, on the build that make signoff left, then
# the own checks' fault cases.
RELEASE_OUT := $(BUILD)/release

# The fault cases run beside the partition's release run, and the top's run waits for them.
# They are started as a plain make command, not through the MAKE variable, since make -n runs
# every line that names that variable and would start the sign-off runs.
release:
	@mkdir -p $(RELEASE_OUT); rm -f $(RELEASE_OUT)/failed $(RELEASE_OUT)/faults.log
	@( make --no-print-directory THREADS=$(THREADS) check-faults > $(RELEASE_OUT)/faults.log 2>&1 || touch $(RELEASE_OUT)/failed ) & \
	faults=$$!; \
	for design in wse_stripe neiva_wse; do \
	  if [ $$design = neiva_wse ]; then wait $$faults; fi; \
	  log=$(RELEASE_OUT)/signoff_$$design.log; start=$$SECONDS; \
	  signoff run signoff/$$design.toml -j $(SIGNOFF_JOBS) --release > $$log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -E '^SIGNOFF ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$(cut -d' ' -f2 <<< "$$line")" = PASS ]; then \
	    echo "RELEASE $$design PASS ($$((SECONDS - start)) s): $$line"; \
	  else echo "RELEASE $$design FAIL ($$((SECONDS - start)) s): exit $$status, $${line:-no verdict line}, log in $$log"; \
	    touch $(RELEASE_OUT)/failed; fi; \
	done; \
	grep -E '^FAULTS ' $(RELEASE_OUT)/faults.log || { echo "FAULTS FAIL no verdict, log in $(RELEASE_OUT)/faults.log"; touch $(RELEASE_OUT)/failed; }; \
	if [ -e $(RELEASE_OUT)/failed ]; then echo "MAKE RELEASE FAIL"; exit 1; else echo "MAKE RELEASE PASS"; fi

# FAULT CASES OF THE OWN CHECKS
# Each target plants its faults in copies and passes only if its check fails as expected. The
# netlist cases read the final netlists.
FAULT_TARGETS := check-floorplan-faults check-scan-shift-faults check-reset-sim-faults check-clock-gating-faults \
  check-partition-unchanged-faults check-top-abstract-faults \
  check-flat-timing-faults check-power-faults sram-model-faults stream-pause-faults capture-skew-fault check-patterns-faults atpg-tests-fault
FAULTS_OUT := $(BUILD)/own_checks/fault_targets

# The clean-up stands on a line of its own, which make -n leaves alone.
check-faults:
	@rm -rf $(FAULTS_OUT)
	@mkdir -p $(FAULTS_OUT); failed=0; caught=0; \
	for target in $(FAULT_TARGETS); do \
	  log=$(FAULTS_OUT)/$$target.log; start=$$SECONDS; \
	  $(MAKE) --no-print-directory $$target CHECK_PARTITION_NETLIST=$(BUILD)/wse_stripe/patch/wse_stripe.v \
	    CHECK_TOP_NETLIST=$(BUILD)/neiva_wse/patch/neiva_wse.v > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q MISSED $$log; then verdict=PASS; caught=$$((caught + 1)); else verdict=FAIL; failed=1; fi; \
	  echo "FAULTS $$target $$verdict ($$((SECONDS - start)) s), log in $$log"; sed 's/^/  /' $$log; \
	done; \
	echo "FAULTS $$([ $$failed -eq 0 ] && echo PASS || echo FAIL), $$caught of $(words $(FAULT_TARGETS)) fault targets saw their checks fail"; \
	exit $$failed

# HAND-OFF
# Each level's layout, final netlist, parasitics at every corner and the constraints of every
# mode, the partition's abstract and timing views, the power check's report on the final
# netlists, each level's static drop from its sign-off run, the flat timing summary, the
# partition's ECO report, each level's spare-cell list, the top's abstract and timing views, the
# list of masks that the release needs, and for production test the stuck-at patterns in STIL, the
# scan chain report traced from the final netlists and DEFs, the fault summary by class and unit,
# and the test time.
# The mode constraints source the other files of their folder, which go with them, and the
# sign-off command's helper, which does not: each mode is also written resolved, as
# LEVEL_MODE.resolved.sdc, from the final netlist at the slow corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func scan_shift scan_capture mbist
HANDOFF_wse_stripe := $(BUILD)/wse_stripe/final/wse_stripe.gds $(BUILD)/wse_stripe/views/wse_stripe.lef \
  $(foreach corner,$(CORNERS),$(BUILD)/wse_stripe/views/wse_stripe_$(CELL_CORNER_$(corner)).lib)
HANDOFF_neiva_wse := $(BUILD)/neiva_wse/final/neiva_wse.gds $(BUILD)/neiva_wse/views/neiva_wse.lef \
  $(foreach corner,$(CORNERS),$(BUILD)/neiva_wse/views/neiva_wse_$(CELL_CORNER_$(corner)).lib)
handoff_items = $(HANDOFF_$1) $(BUILD)/$1/patch/$1.v $(foreach corner,$(CORNERS),$(BUILD)/$1/patch/$1_$(corner).spef) \
  $(if $(call laid_out,$1),,$(BUILD)/$1/patch/changes.txt) $(BUILD)/$1/patch/spares.txt \
  $(foreach mode,$(HANDOFF_MODES),constraints/$1/$(mode).sdc) $(BUILD)/signoff/$1/report.json
MASK_LISTS := $(foreach design,$(DESIGNS),$(BUILD)/mask_list/$(design).txt)
HANDOFF_REPORTS := $(POWER_OUT)/run.log $(FLAT_OUT)/summary.txt $(MASK_LISTS) $(PATTERNS_DIR)/patterns.txt $(PATTERNS_DIR)/summary.txt
HANDOFF_TEST := $(HANDOFF)/test

resolve_libs_wse_stripe = $(KIT_LIBS_slow)
resolve_libs_neiva_wse = $(KIT_LIBS_slow) $(BUILD)/wse_stripe/views/wse_stripe_$(CELL_CORNER_slow).lib
resolve_sdc = RESOLVE_LIBS="$(resolve_libs_$1)" RESOLVE_NETLIST=$(BUILD)/$1/patch/$1.v RESOLVE_DESIGN=$1 \
  RESOLVE_SPEF=$(BUILD)/$1/patch/$1_slow.spef RESOLVE_SDC=constraints/$1/$2.sdc \
  RESOLVE_OUT=$(HANDOFF)/$1/$1_$2.resolved.sdc sta -no_init -no_splash -exit checks/resolve_sdc.tcl

handoff: wse_stripe neiva_wse
	@missing=0; \
	for item in $(foreach design,$(DESIGNS),$(call handoff_items,$(design))) $(HANDOFF_REPORTS); do \
	  test -s $$item || { echo "handoff: missing $$item"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: failed, nothing delivered"; exit 1; fi
	@$(foreach design,$(MASK_LIST_LEVELS),grep -A 1 '^New GDS' $(BUILD)/mask_list/$(design).txt \
	  | grep -q "$$(sha256sum $(BUILD)/$(design)/final/$(design).gds | cut -c 1-64)" \
	  || { echo "handoff: the mask list of $(design) is not of the GDS delivered; run make report-masks"; echo "handoff: failed, nothing delivered"; exit 1; } &&) true
	@rm -rf $(HANDOFF)
	@$(foreach design,$(DESIGNS),mkdir -p $(HANDOFF)/$(design) \
	  && cp $(filter-out %.sdc %/report.json %/changes.txt %/spares.txt,$(call handoff_items,$(design))) constraints/$(design)/*.sdc $(HANDOFF)/$(design)/ \
	  $(if $(call laid_out,$(design)),,&& cp $(BUILD)/$(design)/patch/changes.txt $(HANDOFF)/$(design)/eco_changes.txt) \
	  && cp $(BUILD)/$(design)/patch/spares.txt $(HANDOFF)/$(design)/spare_cells.txt \
	  && python3 checks/ir_report.py --run $(BUILD)/signoff/$(design) --out $(HANDOFF)/$(design)/ir_drop.txt &&) true
	@$(foreach design,$(DESIGNS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call resolve_sdc,$(design),$(mode)) > $(HANDOFF)/$(design)/$(design)_$(mode).resolved.log 2>&1 \
	    || { tail -n 5 $(HANDOFF)/$(design)/$(design)_$(mode).resolved.log; echo "handoff: $(design) $(mode) not resolved"; exit 1; } \
	  && rm $(HANDOFF)/$(design)/$(design)_$(mode).resolved.log &&)) true
	@cp $(POWER_OUT)/run.log $(HANDOFF)/power_report.txt
	@cp $(FLAT_OUT)/summary.txt $(HANDOFF)/flat_timing.txt
	@cat $(MASK_LISTS) > $(HANDOFF)/mask_list.txt
	@mkdir -p $(HANDOFF_TEST) && { python3 flow/stil.py --gzip --patterns $(PATTERNS_DIR)/patterns.txt --stil $(HANDOFF_TEST)/neiva_wse.stil.gz \
	  && python3 flow/stil.py --check --patterns $(PATTERNS_DIR)/patterns.txt --stil $(HANDOFF_TEST)/neiva_wse.stil.gz \
	  && python3 flow/scan_report.py --output $(HANDOFF_TEST)/scan_chains.txt --compare $(PATTERNS_DIR)/patterns.txt; } \
	  > $(HANDOFF_TEST)/patterns.log 2>&1 || { tail -n 5 $(HANDOFF_TEST)/patterns.log; echo "handoff: test patterns failed"; exit 1; }
	@grep '^test time: ' $(HANDOFF_TEST)/patterns.log > $(HANDOFF_TEST)/test_time.txt && rm $(HANDOFF_TEST)/patterns.log
	@grep -q '^test_coverage_constraint_excluded ' $(PATTERNS_DIR)/summary.txt \
	  || { echo "handoff: $(PATTERNS_DIR)/summary.txt is from a generator that left faults hidden by the setup out of the test coverage; run make patterns"; exit 1; }
	@cp $(PATTERNS_DIR)/summary.txt $(HANDOFF_TEST)/fault_summary.txt
	@cd $(HANDOFF) && find . -type f ! -name contents.sha256 | sort | xargs sha256sum > contents.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/contents.sha256) files in $(HANDOFF), listed in contents.sha256"
