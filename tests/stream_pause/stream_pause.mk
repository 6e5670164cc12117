# SETTINGS
# The targets also run alone with make -f from the top of the repository.
THREADS ?= 4
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
ifndef simulate
include tools/tools.mk
endif

# STREAM PAUSE
# The loader takes tiles from a sender that pauses before and at the last beat.
STREAM_PAUSE_BENCH := tests/stream_pause/stream_pause.f
STREAM_PAUSE_SOURCE := rtl/wse_loader.v
STREAM_PAUSE_OUT := $(BUILD)/stream_pause

# Run with loader $1 into log $2. Only a clean exit whose last line is STREAM PAUSE PASS passes,
# so a compile error or a crash fails too.
stream_pause_run = $(call simulate,stream_pause_tb,$(STREAM_PAUSE_BENCH)) $1 > $2 2>&1 && status=0 || status=$$?; \
  last=$$(tail -n 1 $2); \
  case "$$status $$last" in "0 STREAM PAUSE PASS "*) passed=1 ;; *) passed=0 ;; esac

.PHONY: stream-pause stream-pause-faults
stream-pause:
	@mkdir -p $(STREAM_PAUSE_OUT)
	@$(call stream_pause_run,$(STREAM_PAUSE_SOURCE),$(STREAM_PAUSE_OUT)/stream_pause.log); \
	  grep '^case ' $(STREAM_PAUSE_OUT)/stream_pause.log; \
	  if [ $$passed -eq 1 ]; then echo "$$last"; exit 0; fi; \
	  line=$$(grep -m 1 '^STREAM PAUSE FAIL ' $(STREAM_PAUSE_OUT)/stream_pause.log || echo "STREAM PAUSE FAIL no result"); \
	  echo "$$line, exit $$status, log in $(STREAM_PAUSE_OUT)/stream_pause.log"; exit 1

# FAULT CASES
# Each copy of the loader carries one planted bug and must fail. take_stuck_missing_last is the
# top's sign-off mutant 13, which the top-level bench leaves alive. ready_after_last keeps ready
# high in the cycle after a tile's last beat, drop_holds_ready keeps it low one cycle longer
# after a missing pix_tlast, and stage_data_early writes the port's data instead of the beat's.
# ready_rule_1_1 restores release 1.1's ready, which counts pix_tready in place of the taken beat
# and so falls every other cycle while the sender pauses at the last beat. A copy that sed left
# unchanged counts as missed.
STREAM_PAUSE_BUGS := take_stuck_missing_last ready_after_last drop_holds_ready stage_data_early ready_rule_1_1
STREAM_PAUSE_BUG_take_stuck_missing_last := s/\(missing_last *= *\)take & /\1/
STREAM_PAUSE_BUG_ready_after_last := s/(beats_through + {11.d0, taken_now}) < tile_beats/beats_through < tile_beats/
STREAM_PAUSE_BUG_drop_holds_ready := s/\(room_for_next *= *\)drop | /\1/
STREAM_PAUSE_BUG_stage_data_early := s/stage_data <= data_in;/stage_data <= pix_tdata;/
STREAM_PAUSE_BUG_ready_rule_1_1 := s/\((beats_through + {11.d0, \)taken_now}) < tile_beats/\1pix_tready}) < tile_beats/
STREAM_PAUSE_FAULT_OUT := $(STREAM_PAUSE_OUT)/faults

stream_pause_fault = copy=$(STREAM_PAUSE_FAULT_OUT)/$1/wse_loader.v; log=$(STREAM_PAUSE_FAULT_OUT)/$1/stream_pause.log; \
  mkdir -p $(STREAM_PAUSE_FAULT_OUT)/$1; \
  sed -e '1i // deliberate test bug: $1' -e '$(STREAM_PAUSE_BUG_$1)' $(STREAM_PAUSE_SOURCE) > $$copy; \
  if tail -n +2 $$copy | cmp -s - $(STREAM_PAUSE_SOURCE); then echo "$1: MISSED, not planted"; missed=1; else \
    $(call stream_pause_run,$$copy,$$log); \
    line=$$(grep -m 1 '^STREAM PAUSE FAIL ' $$log || true); \
    first=$$(grep -m 1 '^ERROR: ' $$log | sed 's/^ERROR: [^ ]* //' || true); \
    if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "$1: $$first"; \
    else echo "$1: MISSED, exit $$status and no STREAM PAUSE FAIL in $$log"; missed=1; fi; \
  fi;

stream-pause-faults:
	@mkdir -p $(STREAM_PAUSE_FAULT_OUT)
	@missed=0; \
	  $(foreach bug,$(STREAM_PAUSE_BUGS),$(call stream_pause_fault,$(bug))) \
	  if [ $$missed -eq 0 ]; then echo "STREAM PAUSE FAULTS PASS $(words $(STREAM_PAUSE_BUGS)) planted bugs caught"; \
	  else echo "STREAM PAUSE FAULTS FAIL a planted bug was missed"; exit 1; fi
