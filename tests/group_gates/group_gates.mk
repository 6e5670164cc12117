# SETTINGS
# The targets also run alone with make -f from the top of the repository.
THREADS ?= 4
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
ifndef simulate
include tools/tools.mk
endif

# GROUP GATES
# The gated loader, register port and sequencer run in lockstep with their copies from the
# release 1.0 commit, which git writes out with _release added to each module name.
GROUP_GATES_RELEASE := 5e3857a
GROUP_GATES_UNITS := wse_loader wse_csr wse_sequencer
GROUP_GATES_BENCH := tests/group_gates/group_gates.f
GROUP_GATES_OUT := $(BUILD)/group_gates
GROUP_GATES_RUNS := function test_mode pulses unstable_fields
GROUP_GATES_CYCLES ?= 300000
GROUP_GATES_SEED ?= 1

# Release 1.2 changes the loader's ready, which now counts only a taken beat. The 1.0 copy takes
# the same change, so that the comparison still judges the gates alone, and stops the target if
# the edit finds nothing to change.
# Release 1.3's ID goes into 1.0's register file too; CONFIG bit 1, which 1.0 lacks, stays clear
# in the bench. Release 1.5's register port mends and then those of 1.6, 1.7 and 1.8 go in as
# patches written for 1.0's file, which must apply whole.
GROUP_GATES_ID_1_3 := s/32'h5753_0100/32'h5753_0103/
GROUP_GATES_READY_1_2 := s/(beats_through + {11.d0, pix_tready}) < tile_beats/(beats_through + {11'd0, pix_tvalid \& pix_tready}) < tile_beats/
group_gates_release = mkdir -p $(GROUP_GATES_OUT)/release; \
  $(foreach unit,$(GROUP_GATES_UNITS),git show $(GROUP_GATES_RELEASE):rtl/$(unit).v > $(GROUP_GATES_OUT)/release/$(unit).git \
    && sed 's/^module $(unit) /module $(unit)_release /' $(GROUP_GATES_OUT)/release/$(unit).git \
    > $(GROUP_GATES_OUT)/release/$(unit).v &&) true; \
  sed -i "$(GROUP_GATES_READY_1_2)" $(GROUP_GATES_OUT)/release/wse_loader.v; \
  grep -q 'pix_tvalid & pix_tready}) < tile_beats' $(GROUP_GATES_OUT)/release/wse_loader.v \
    || { echo "GROUP GATES FAIL the 1.2 ready change found nothing to change in the 1.0 loader"; exit 1; }; \
  sed -i "$(GROUP_GATES_ID_1_3)" $(GROUP_GATES_OUT)/release/wse_csr.v; \
  grep -q "32'h5753_0103" $(GROUP_GATES_OUT)/release/wse_csr.v \
    || { echo "GROUP GATES FAIL the 1.3 ID found nothing to change in the 1.0 register file"; exit 1; }; \
  patch -s -F 0 $(GROUP_GATES_OUT)/release/wse_csr.v < tests/group_gates/csr_1_5.patch \
    || { echo "GROUP GATES FAIL the 1.5 register port mends do not apply to the 1.0 register file"; exit 1; }; \
  patch -s -F 0 $(GROUP_GATES_OUT)/release/wse_csr.v < tests/group_gates/csr_1_6.patch \
    || { echo "GROUP GATES FAIL the 1.6 register port mend does not apply to the 1.0 register file"; exit 1; }; \
  patch -s -F 0 $(GROUP_GATES_OUT)/release/wse_csr.v < tests/group_gates/csr_1_7.patch \
    || { echo "GROUP GATES FAIL the 1.7 register port mend does not apply to the 1.0 register file"; exit 1; }; \
  patch -s -F 0 $(GROUP_GATES_OUT)/release/wse_csr.v < tests/group_gates/csr_1_8.patch \
    || { echo "GROUP GATES FAIL the 1.8 register port mend does not apply to the 1.0 register file"; exit 1; }

# Run $1 on the units in $2 into log $3. Only a clean exit whose last line is GROUP GATES PASS
# passes, so a compile error or a crash fails too.
group_gates_run = $(call simulate,group_gates_tb,$(GROUP_GATES_BENCH)) $2 \
  $(foreach unit,$(GROUP_GATES_UNITS),$(GROUP_GATES_OUT)/release/$(unit).v) \
  +test=$1 +cycles=$(GROUP_GATES_CYCLES) +seed=$(GROUP_GATES_SEED) > $3 2>&1 && status=0 || status=$$?; \
  last=$$(tail -n 1 $3); \
  case "$$status $$last" in "0 GROUP GATES PASS "*) passed=1 ;; *) passed=0 ;; esac

.PHONY: group-gates group-gates-early-drop group-gates-faults group-gates-spare
group-gates:
	@$(group_gates_release)
	@failed=0; for run in $(GROUP_GATES_RUNS); do \
	  $(call group_gates_run,$$run,$(foreach unit,$(GROUP_GATES_UNITS),rtl/$(unit).v),$(GROUP_GATES_OUT)/$$run.log); \
	  grep -E '^(reach|closed|mismatches|GROUP GATES MISMATCH)' $(GROUP_GATES_OUT)/$$run.log; \
	  if [ $$passed -eq 1 ]; then echo "$$last"; else failed=1; \
	    echo "GROUP GATES FAIL $$run, exit $$status, log in $(GROUP_GATES_OUT)/$$run.log"; fi; \
	done; exit $$failed

# A host that drops csr_req before csr_ack, which the order of the handshake rules out, is expected to
# see 1.1 and 1.0 differ at the register port alone. The target passes when exactly that is seen.
group-gates-early-drop:
	@$(group_gates_release)
	@$(call group_gates_run,early_drop,$(foreach unit,$(GROUP_GATES_UNITS),rtl/$(unit).v),$(GROUP_GATES_OUT)/early_drop.log); \
	  grep -E '^(reach|closed|mismatches|GROUP GATES MISMATCH)' $(GROUP_GATES_OUT)/early_drop.log; \
	  if grep -q '^mismatches: loader 0, sequencer 0, register port core side [0-9]*, register port host side [1-9]' \
	    $(GROUP_GATES_OUT)/early_drop.log; then echo "GROUP GATES EARLY DROP SEEN the register port differs when csr_req falls before csr_ack"; \
	  else echo "GROUP GATES EARLY DROP FAIL, exit $$status, log in $(GROUP_GATES_OUT)/early_drop.log"; exit 1; fi

# FAULT CASES
# Each copy of a 1.1 unit loses one term of one gate enable, or a load stage its tiles' first
# beats, and must fail the function run.
GROUP_GATES_BUGS := tile_clear_lost first_beat_lost seed_hold_lost port_open_lost settle_lost load_enable_lost
GROUP_GATES_BUG_tile_clear_lost := wse_loader s/(take | tile_busy | tile_clear)/(take | tile_busy)/
GROUP_GATES_BUG_first_beat_lost := wse_loader s/(select),/(select \& ~first_beat),/
GROUP_GATES_BUG_seed_hold_lost := wse_csr s/data_written | seed_list_hold | list_take/data_written | list_take/
GROUP_GATES_BUG_port_open_lost := wse_csr s/(request_in | (port_state != PORT_IDLE))/(request_in)/
GROUP_GATES_BUG_settle_lost := wse_sequencer s/ | (settle_count != 4.d0)),/),/
GROUP_GATES_BUG_load_enable_lost := wse_sequencer s/ | ~load_enable | load_done/ | load_done/
GROUP_GATES_FAULT_OUT := $(GROUP_GATES_OUT)/faults

group_gates_fault = unit=$(word 1,$(GROUP_GATES_BUG_$1)); copy=$(GROUP_GATES_FAULT_OUT)/$1/$$unit.v; \
  log=$(GROUP_GATES_FAULT_OUT)/$1/group_gates.log; mkdir -p $(GROUP_GATES_FAULT_OUT)/$1; \
  sed '$(wordlist 2,20,$(GROUP_GATES_BUG_$1))' rtl/$$unit.v > $$copy; \
  units=$$(for other in $(GROUP_GATES_UNITS); do \
    if [ $$other = $$unit ]; then echo $$copy; else echo rtl/$$other.v; fi; done); \
  if cmp -s $$copy rtl/$$unit.v; then echo "$1: MISSED, not planted"; missed=1; else \
    $(call group_gates_run,function,$$units,$$log); \
    line=$$(grep -m 1 '^GROUP GATES MISMATCH ' $$log || true); \
    if [ $$status -eq 0 ] && [ $$passed -eq 0 ] && [ -n "$$line" ]; then echo "$1: $$line"; \
    else echo "$1: MISSED, exit $$status and no GROUP GATES MISMATCH in $$log"; missed=1; fi; \
  fi;

group-gates-faults:
	@$(group_gates_release)
	@missed=0; \
	  $(foreach bug,$(GROUP_GATES_BUGS),$(call group_gates_fault,$(bug))) \
	  if [ $$missed -eq 0 ]; then echo "GROUP GATES FAULTS PASS $(words $(GROUP_GATES_BUGS)) planted bugs caught"; \
	  else echo "GROUP GATES FAULTS FAIL a planted bug was missed"; exit 1; fi

# SPARE TERM
# The flow gate's pass_count_update term never decides: FINISH hands over to IDLE with
# load_enable low, so ~load_enable already opens the gate in that cycle. The copy without the
# term must pass the function run.
GROUP_GATES_SPARE_EDIT := s/ | output_reads_done | pass_count_update)/ | output_reads_done)/

group-gates-spare:
	@$(group_gates_release)
	@mkdir -p $(GROUP_GATES_FAULT_OUT)/spare; copy=$(GROUP_GATES_FAULT_OUT)/spare/wse_sequencer.v; \
	  sed '$(GROUP_GATES_SPARE_EDIT)' rtl/wse_sequencer.v > $$copy; \
	  if cmp -s $$copy rtl/wse_sequencer.v; then echo "GROUP GATES SPARE FAIL, term not removed"; exit 1; fi; \
	  $(call group_gates_run,function,rtl/wse_loader.v rtl/wse_csr.v $$copy,$(GROUP_GATES_FAULT_OUT)/spare/group_gates.log); \
	  grep -E '^(reach|mismatches)' $(GROUP_GATES_FAULT_OUT)/spare/group_gates.log; \
	  if [ $$passed -eq 1 ]; then echo "GROUP GATES SPARE the flow gate without pass_count_update matches 1.0"; \
	  else echo "GROUP GATES SPARE FAIL the term decides, log in $(GROUP_GATES_FAULT_OUT)/spare/group_gates.log"; exit 1; fi
