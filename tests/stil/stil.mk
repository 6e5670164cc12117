# SETTINGS
# The targets also run alone with make -f from the top of the repository.
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
STIL_CASES := tests/cases/stil
STIL_OUT ?= $(BUILD)/stil
PATTERNS ?= $(BUILD)/patterns/patterns.txt

# SMALL CASE
# Two small partitions and a top with buffers, inverters, a delay cell, a lockup latch and a flop that
# takes the chain through a multiplexer. Each tool must pass the good input and fail the bad one.
stil_case_netlists := --top-netlist $(STIL_CASES)/neiva_wse.v --partition-netlist $(STIL_CASES)/wse_stripe.v \
  --top-def $(STIL_CASES)/neiva_wse.def --partition-def $(STIL_CASES)/wse_stripe.def

# Run command $1 into log $2, expecting verdict $3 on its last line.
stil_expect = { $1 > $2 2>&1 || true; }; last=$$(tail -n 1 $2); echo "$$last  ($2)"; \
  case "$$last" in "$3") ;; *) failed=1 ;; esac

# The edited file has the first bit of the first scan_in[1] string flipped.
stil_flip = awk '!done && /"scan_in\[1\]" = / { at = index($$0, "= ") + 2; bit = substr($$0, at, 1); \
  $$0 = substr($$0, 1, at - 1) (bit == "0" ? "1" : "0") substr($$0, at + 1); done = 1 } { print }'

.PHONY: stil-cases scan-report stil
stil-cases:
	@mkdir -p $(STIL_OUT); failed=0; \
	  $(call stil_expect,python3 flow/scan_report.py $(stil_case_netlists) --output $(STIL_OUT)/case_report.txt \
	    --compare $(STIL_CASES)/patterns.txt,$(STIL_OUT)/case_report.log,SCAN REPORT PASS); \
	  $(call stil_expect,python3 flow/scan_report.py $(stil_case_netlists) --output $(STIL_OUT)/case_report.txt \
	    --compare $(STIL_CASES)/patterns_swapped.txt,$(STIL_OUT)/case_swapped.log,SCAN REPORT FAIL); \
	  $(call stil_expect,python3 flow/stil.py --patterns $(STIL_CASES)/patterns.txt \
	    --stil $(STIL_OUT)/case.stil,$(STIL_OUT)/case_write.log,STIL WRITE PASS); \
	  $(call stil_expect,python3 flow/stil.py --check --patterns $(STIL_CASES)/patterns.txt \
	    --stil $(STIL_OUT)/case.stil,$(STIL_OUT)/case_check.log,STIL CHECK PASS); \
	  $(stil_flip) $(STIL_OUT)/case.stil > $(STIL_OUT)/case_edited.stil; \
	  $(call stil_expect,python3 flow/stil.py --check --patterns $(STIL_CASES)/patterns.txt \
	    --stil $(STIL_OUT)/case_edited.stil,$(STIL_OUT)/case_edited.log,STIL CHECK FAIL); \
	  if [ $$failed -eq 0 ]; then echo "STIL CASES PASS"; else echo "STIL CASES FAIL"; exit 1; fi

# RELEASE PATTERNS
# The report is traced from the final netlists and DEFs alone, and then compared with the pattern set.
scan-report:
	@mkdir -p $(STIL_OUT)
	@python3 flow/scan_report.py --output $(STIL_OUT)/scan_report.txt --compare $(PATTERNS)

stil: scan-report
	@python3 flow/stil.py --gzip --patterns $(PATTERNS) --stil $(STIL_OUT)/neiva_wse.stil.gz
	@python3 flow/stil.py --check --patterns $(PATTERNS) --stil $(STIL_OUT)/neiva_wse.stil.gz
