# STUCK-AT PATTERNS
# The engine reads the final netlists and DEFs with the kit's Liberty and writes the pattern set,
# the fault list, the summary and the chain trace. It depends on the files alone, not on the flow's
# stage rules.
PATTERNS_TOP_NETLIST ?= $(BUILD)/neiva_wse/patch/neiva_wse.v
PATTERNS_TOP_DEF ?= $(BUILD)/neiva_wse/patch/neiva_wse.def
PATTERNS_PARTITION_NETLIST ?= $(BUILD)/wse_stripe/patch/wse_stripe.v
PATTERNS_PARTITION_DEF ?= $(BUILD)/wse_stripe/patch/wse_stripe.def
PATTERNS_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
PATTERNS_DIR ?= $(BUILD)/patterns
PATTERN_THREADS ?= 8
PATTERN_SEED ?= 1
# The SAT step stops here and leaves the rest undecided, the faults of a skipped proof among them,
# so that a stuck run ends. It counts wall time from the generator's start and is checked between
# steps; run 28 reached 1,311 s under load, so it is about twice the former 1,200 s.
PATTERN_TIME_BUDGET ?= 2400
PATTERN_CONSTRAINTS := test_mode=1 rst_n=1 reg_rst_n=1 mbist_en=0 reg_clk=0

ATPG_SOURCES := $(addprefix atpg/,netlist.cpp engine.cpp faults.cpp cnf.cpp chain.cpp output.cpp api.cpp)
ATPG_HEADERS := atpg/netlist.h atpg/engine.h
ATPG_ENGINE := $(PATTERNS_DIR)/bin/libatpg.so

# -march=native stays off: the compiler miscompiles under it on some hosts.
$(ATPG_ENGINE): $(ATPG_SOURCES) $(ATPG_HEADERS)
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -fPIC -shared -pthread -o $@.new $(ATPG_SOURCES)
	mv $@.new $@

.PHONY: patterns atpg-tests atpg-tests-fault
patterns: $(ATPG_ENGINE)
	python3 atpg/atpg.py --engine $(ATPG_ENGINE) --out $(PATTERNS_DIR) \
	  --top-netlist $(PATTERNS_TOP_NETLIST) --top-def $(PATTERNS_TOP_DEF) \
	  --partition-netlist $(PATTERNS_PARTITION_NETLIST) --partition-def $(PATTERNS_PARTITION_DEF) \
	  $(addprefix --liberty ,$(PATTERNS_LIBERTY)) $(addprefix --constrain ,$(PATTERN_CONSTRAINTS)) \
	  --threads $(PATTERN_THREADS) --seed $(PATTERN_SEED) --time-budget $(PATTERN_TIME_BUDGET)
	@cat $(PATTERNS_DIR)/summary.txt

# UNIT TESTS
# Small netlists with known classes; the fault case runs one of them against a wrong expectation
# and passes only if the runner fails on it.
atpg-tests: $(ATPG_ENGINE)
	python3 atpg/tests.py --engine $(ATPG_ENGINE) --out $(BUILD)/atpg_tests

atpg-tests-fault: $(ATPG_ENGINE)
	@if python3 atpg/tests.py --engine $(ATPG_ENGINE) --out $(BUILD)/atpg_tests_fault --plant-wrong-answer > $(BUILD)/atpg_tests_fault.log 2>&1; then \
	  cat $(BUILD)/atpg_tests_fault.log; echo "ATPG TESTS FAULT CASE FAIL: a wrong expectation passed"; exit 1; fi
	@tail -n 3 $(BUILD)/atpg_tests_fault.log
	@echo "ATPG TESTS FAULT CASE PASS: the wrong expectation was caught"
