# POWER
# The three bench runs go on the netlists of the whole design. Each window is simulated again
# up to its end with activity counted from its start, and the timer reads it at the typical corner
# with the final layouts' parasitics.
POWER_PARTITION_NETLIST ?= $(BUILD)/wse_stripe/patch/wse_stripe.v
POWER_TOP_NETLIST ?= $(BUILD)/neiva_wse/patch/neiva_wse.v
POWER_PARTITION_SPEF ?= $(BUILD)/wse_stripe/patch/wse_stripe_typ.spef
POWER_TOP_SPEF ?= $(BUILD)/neiva_wse/patch/neiva_wse_typ.spef
# The bench takes its memory fault package from the own memory model's file, while the kit's models
# stand for the memories.
POWER_BENCH_FILES ?= tb/wse_sram_model.sv tb/wse_stream_checker.sv tb/wse_csr_checker.sv tb/neiva_wse_tb.sv
POWER_OUT := $(BUILD)/power
# POWER_FLAGS=--reuse judges the last run again without simulating.
POWER_FLAGS ?=
# Windows (run_window, such as idle_steady) whose clock network is also reported by tree
# section and gate. The report judges nothing.
POWER_CLOCK_SECTIONS ?=
# Runs go side by side on one thread each.
POWER_JOBS := 4
check-power check-power-faults: override THREADS := 1

power_files = $(POWER_BENCH_FILES) checks/power/power_harness.sv $(POWER_OUT)/run/wse_stripe.v \
  $(POWER_OUT)/run/neiva_wse.v
power_check = POWER_LIBS="$(KIT_LIBS_typ)" POWER_PARTITION_SPEF="$(POWER_PARTITION_SPEF)" \
  POWER_TOP_SPEF="$(POWER_TOP_SPEF)" python3 -u checks/power/power_check.py \
  --run "$(call simulate_netlist,power_harness,checks/power/models.f) $(power_files)" \
  --activity-run "$(call simulate_activity,power_harness,checks/power/models.f,{saif},{scope},{start_ps}) $(power_files)" \
  --sta "sta -no_init -no_splash -threads 1 -exit" --script checks/power/power.tcl \
  --converter checks/power/saif_pins.py --jobs $(POWER_JOBS) \
  $(foreach window,$(POWER_CLOCK_SECTIONS),--clock-sections $(window)) \
  --partition-netlist $(POWER_PARTITION_NETLIST) --top-netlist $(POWER_TOP_NETLIST)

.PHONY: check-power check-power-faults
check-power:
	@mkdir -p $(POWER_OUT)/run
	@$(power_check) --out $(POWER_OUT)/run $(POWER_FLAGS) 2>&1 | tee $(POWER_OUT)/run.log

# FAULT CASES
# Each case judges the last run again with one window's activity replaced, and must fail with
# the line given. A test replaces it by a run of that bench over the same window, a file by
# another window's activity file.
POWER_FAULTS := \
  idle_steady:test:workload:FAIL.idle_stdcell_ratio \
  idle_steady:file:workload_steady:FAIL.power_idle_steady \
  linescan_steady:test:workload:FAIL.one_partition_ratio \
  workload_ir_window:file:missing:FAIL.power_workload_ir_window

check-power-faults:
	@test -r $(POWER_OUT)/run/workload.log || { echo "no power run in $(POWER_OUT)/run to judge again"; exit 1; }
	@missed=0; \
	for case in $(POWER_FAULTS); do \
	  IFS=: read window kind source expected <<< "$$case"; \
	  out=$(POWER_OUT)/fault_$${window}_$$source; rm -rf $$out; mkdir -p $$out; \
	  cp $(POWER_OUT)/run/*.log $(POWER_OUT)/run/*.v $(POWER_OUT)/run/*.saif $$out/; rm -f $$out/*.pins.saif; \
	  if [ $$kind = test ]; then replace="--activity-test $$window=$$source"; \
	  else replace="--activity $$window=$$out/$$source.saif"; fi; \
	  status=0; $(power_check) --out $$out --reuse $$replace > $$out.log 2>&1 || status=$$?; \
	  line=$$(grep -E "^$${expected%%.*} $${expected#*.} " $$out.log || true); \
	  if [ -n "$$line" ] && [ $$status -ne 0 ]; then echo "$$window from $$kind $$source: $$line"; \
	  else echo "$$window from $$kind $$source: MISSED, exit $$status and no $$expected line in $$out.log"; missed=1; fi; \
	done; exit $$missed
