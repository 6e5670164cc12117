# SETTINGS
# The targets also run alone with make -f from the top of the repository.
THREADS ?= 4
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
ifndef simulate
include tools/tools.mk
endif

# SRAM MODEL
# The project's memory model and the kit's own model take the same pins every cycle.
SRAM_MODEL_BENCH := tests/sram_model/sram_model.f
SRAM_MODEL_SOURCE := tb/wse_sram_model.sv
SRAM_MODEL_OUT := $(BUILD)/sram_model

# Run with model $1 into log $2. Only a clean exit whose last line is SRAM MODEL PASS passes,
# so a compile error or a crash fails too.
sram_model_run = $(call simulate,sram_model_tb,$(SRAM_MODEL_BENCH)) $1 > $2 2>&1 && status=0 || status=$$?; \
  last=$$(tail -n 1 $2); \
  case "$$status $$last" in "0 SRAM MODEL PASS "*) passed=1 ;; *) passed=0 ;; esac

.PHONY: sram-model sram-model-faults
sram-model:
	@mkdir -p $(SRAM_MODEL_OUT)
	@$(call sram_model_run,$(SRAM_MODEL_SOURCE),$(SRAM_MODEL_OUT)/sram_model.log); \
	  grep -v '^SRAM MODEL ' $(SRAM_MODEL_OUT)/sram_model.log | tail -n 12; \
	  if [ $$passed -eq 1 ]; then echo "$$last"; exit 0; fi; \
	  line=$$(grep -m 1 '^SRAM MODEL FAIL ' $(SRAM_MODEL_OUT)/sram_model.log || echo "SRAM MODEL FAIL no result"); \
	  echo "$$line, exit $$status, log in $(SRAM_MODEL_OUT)/sram_model.log"; exit 1

# FAULT CASES
# Each copy of the model carries one planted bug and must fail. Four are in the memory: a
# write-through that returns the old word, an inverted bit mask, A_BIST_EN ignored so the
# functional port always has the memory, and cells that start at zero instead of unknown. Three
# are in the fault hook: a name that matches inside an instance name, the stuck bit moved to its
# neighbour, and a hit counted at every edge. A copy that sed left unchanged counts as missed.
SRAM_MODEL_BUGS := write_through_old mask_inverted bist_en_ignored known_start \
  boundary_ignored stuck_bit_moved hits_every_edge
SRAM_MODEL_BUG_write_through_old := /if (port_ren)/{n;s/held(port_addr, .*);/held(port_addr, memory[port_addr]);/;}
SRAM_MODEL_BUG_mask_inverted := s/\(port_bm *= \)\(.*\);/\1~(\2);/
SRAM_MODEL_BUG_bist_en_ignored := s/= bist_en ? bist_[a-z]* *: \([a-z]*\);/= \1;/
SRAM_MODEL_BUG_known_start := /reg \[BITS-1:0\] memory /a\  initial foreach (memory[i]) memory[i] = 0;
SRAM_MODEL_BUG_boundary_ignored := s/if (have != want && have != {"u_", want})/if (have.len() < want.len() || have.substr(have.len() - want.len(), have.len() - 1) != want)/
SRAM_MODEL_BUG_stuck_bit_moved := s/held\[wse_memory_fault_pkg::bit_index\]/held[wse_memory_fault_pkg::bit_index ^ 1]/
SRAM_MODEL_BUG_hits_every_edge := s/fault_serial = wse_memory_fault_pkg::serial;/fault_serial = 0;/
SRAM_MODEL_FAULT_OUT := $(SRAM_MODEL_OUT)/faults

sram_model_fault = copy=$(SRAM_MODEL_FAULT_OUT)/$1/wse_sram_model.sv; log=$(SRAM_MODEL_FAULT_OUT)/$1/sram_model.log; \
  mkdir -p $(SRAM_MODEL_FAULT_OUT)/$1; \
  sed -e '1i // deliberate test bug: $1' -e '$(SRAM_MODEL_BUG_$1)' $(SRAM_MODEL_SOURCE) > $$copy; \
  if tail -n +2 $$copy | cmp -s - $(SRAM_MODEL_SOURCE); then echo "$1: MISSED, not planted"; missed=1; else \
    $(call sram_model_run,$$copy,$$log); \
    line=$$(grep -m 1 '^SRAM MODEL FAIL ' $$log || true); \
    if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$1: $$line"; \
    else echo "$1: MISSED, exit $$status and no SRAM MODEL FAIL in $$log"; missed=1; fi; \
  fi;

sram-model-faults:
	@mkdir -p $(SRAM_MODEL_FAULT_OUT)
	@missed=0; \
	  $(foreach bug,$(SRAM_MODEL_BUGS),$(call sram_model_fault,$(bug))) \
	  if [ $$missed -eq 0 ]; then echo "SRAM MODEL FAULTS PASS $(words $(SRAM_MODEL_BUGS)) planted bugs caught"; \
	  else echo "SRAM MODEL FAULTS FAIL a planted bug was missed"; exit 1; fi

# TOP-LEVEL BENCH ON BOTH MODELS
# The workload run must give the same label stream and cycle count, and the mbist run's first
# BIST the same cycle count, whichever model stands for the memories. The kit's model has no
# stuck bits, so its mbist run fails once the faulty BISTs begin; only its first BIST counts.
SRAM_BENCH_CELLS := $${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_BENCH_KIT := $${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SRAM_BENCH_REST := $(sort $(wildcard rtl/*.v)) tb/wse_stream_checker.sv tb/wse_csr_checker.sv tb/neiva_wse_tb.sv
SRAM_BENCH_MODELS_own := tb/wse_sram_model.sv tb/wse_sram_macros.sv
SRAM_BENCH_MODELS_kit := tb/wse_sram_model.sv $(SRAM_BENCH_KIT)
SRAM_BENCH_OUT := $(SRAM_MODEL_OUT)/bench

sram_bench_list = { echo +define+FUNCTIONAL; for file in $(SRAM_BENCH_MODELS_$1) $(SRAM_BENCH_CELLS) $(SRAM_BENCH_REST); \
  do echo $$file; done; } > $(SRAM_BENCH_OUT)/$1.f;
sram_bench_run = $(call simulate,neiva_wse_tb,$(SRAM_BENCH_OUT)/$1.f) +test=$2 +period_ns=8.695 \
  > $(SRAM_BENCH_OUT)/$1.$2.log 2>&1 || true;

.PHONY: sram-model-bench
sram-model-bench:
	@mkdir -p $(SRAM_BENCH_OUT)
	@$(foreach model,own kit,$(call sram_bench_list,$(model)) $(foreach run,workload mbist,$(call sram_bench_run,$(model),$(run))))
	@python3 tests/sram_model/compare_bench.py $(SRAM_BENCH_OUT)
