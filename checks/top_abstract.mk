# TOP ABSTRACT
# The top is laid out anew, but the chip's floorplan and routing were made for release 1.2's
# abstract. This build's abstract must equal it in every line but the antenna figures of its
# pins, which follow the new wiring.
TOP_ABSTRACT_1_2 := views/1.2/neiva_wse.lef
TOP_ABSTRACT ?= $(BUILD)/neiva_wse/views/neiva_wse.lef
TOP_ABSTRACT_OUT := $(BUILD)/own_checks/top_abstract

# Compares abstract $1 with release 1.2's, antenna lines aside, and counts the lines that differ.
top_abstract_compare = mkdir -p $(TOP_ABSTRACT_OUT); \
  antenna='^[[:space:]]*ANTENNA'; \
  grep -v -E "$$antenna" $(TOP_ABSTRACT_1_2) > $(TOP_ABSTRACT_OUT)/old.lef; \
  grep -v -E "$$antenna" $1 > $(TOP_ABSTRACT_OUT)/new.lef; \
  lines=$$(grep -c . $(TOP_ABSTRACT_OUT)/new.lef); \
  status=0; diff $(TOP_ABSTRACT_OUT)/old.lef $(TOP_ABSTRACT_OUT)/new.lef > $(TOP_ABSTRACT_OUT)/diff.txt || status=$$?; \
  changed=$$(grep -c '^[<>]' $(TOP_ABSTRACT_OUT)/diff.txt || true)

.PHONY: check-top-abstract check-top-abstract-faults
check-top-abstract: neiva_wse
	@$(call top_abstract_compare,$(TOP_ABSTRACT)); \
	  if [ $$status -eq 0 ] && [ $$lines -gt 1000 ]; then \
	    echo "TOP ABSTRACT PASS $$lines lines equal to release 1.2's, antenna figures aside"; \
	  else echo "TOP ABSTRACT FAIL $$changed lines differ from release 1.2's (status $$status), see $(TOP_ABSTRACT_OUT)/diff.txt"; exit 1; fi

# FAULT CASE
# A copy with one pin's first rectangle moved by 0.01 um must fail.
check-top-abstract-faults: neiva_wse
	@mkdir -p $(TOP_ABSTRACT_OUT); copy=$(TOP_ABSTRACT_OUT)/moved_pin.lef; \
	  awk '!done && /^[[:space:]]*RECT / { $$2 = sprintf("%.3f", $$2 + 0.01); done = 1 } { print }' $(TOP_ABSTRACT) > $$copy; \
	  $(call top_abstract_compare,$$copy); \
	  if [ $$status -eq 1 ] && [ $$changed -eq 2 ]; then echo "TOP ABSTRACT FAULTS PASS the moved pin was caught"; \
	  else echo "TOP ABSTRACT FAULTS FAIL MISSED the moved pin (status $$status, $$changed lines)"; exit 1; fi
