# SCAN SHIFT
# The final netlists shift a code through all 8 chains in the scan_shift mode, the partition
# alone and then both levels together. Each chain's length comes from the stitching reports
# in each level's patch stage: the partition's is release 1.1's, which 1.2 kept, and the top's
# is that of its own placement.
SCAN_PARTITION_NETLIST ?= $(BUILD)/wse_stripe/patch/wse_stripe.v
SCAN_TOP_NETLIST ?= $(BUILD)/neiva_wse/patch/neiva_wse.v
SCAN_PARTITION_CHAINS ?= $(BUILD)/wse_stripe/patch/scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/neiva_wse/patch/scan_chains.txt
SCAN_OUT := $(BUILD)/own_checks/scan_shift
check-scan-shift check-scan-shift-faults: THREADS := 4

scan_top_lengths = --partition-chains $(SCAN_PARTITION_CHAINS) --top-chains $(SCAN_TOP_CHAINS) --top-netlist $1

# Run $1 simulates netlists $2, with options $4 and the lengths that chain_lengths.py gives for
# arguments $3.
# A missing report, a compile error or a crash leaves no SCAN SHIFT PASS as the last line.
scan_shift = lengths=$$(python3 checks/scan_shift/chain_lengths.py $3) \
  || { echo "SCAN SHIFT FAIL $1, no chain lengths"; exit 1; }; \
  $(call simulate_netlist,scan_shift_tb,checks/scan_shift/bench.f) $4 $2 $$lengths > $(SCAN_OUT)/$1.log 2>&1 \
  && status=0 || status=$$?; \
  grep -E "^chain [0-9]+ " $(SCAN_OUT)/$1.log || true

.PHONY: check-scan-shift check-scan-shift-faults
check-scan-shift:
	@mkdir -p $(SCAN_OUT)
	@echo "scan shift of $(SCAN_PARTITION_NETLIST) alone"
	@$(call scan_shift,partition,$(SCAN_PARTITION_NETLIST),--partition-chains $(SCAN_PARTITION_CHAINS),+define+SCAN_PARTITION); \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_OUT)/partition.log)" != "SCAN SHIFT PASS" ]; then \
	    echo "SCAN SHIFT FAIL partition, exit $$status, log in $(SCAN_OUT)/partition.log"; exit 1; fi
	@echo "scan shift of $(SCAN_TOP_NETLIST) with its partitions"
	@$(call scan_shift,top,$(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST),$(call scan_top_lengths,$(SCAN_TOP_NETLIST))); \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_OUT)/top.log)" != "SCAN SHIFT PASS" ]; then \
	    echo "SCAN SHIFT FAIL top, exit $$status, log in $(SCAN_OUT)/top.log"; exit 1; fi
	@echo "SCAN SHIFT PASS"

# FAULT CASE
# A copy of the top netlist has one chain's last flop skip the flop before it and two chains'
# last flops trade scan inputs. Exactly those three chains must fail.
SCAN_FAULT_SKIP := 3
SCAN_FAULT_SWAP := 1 6
SCAN_FAULT_NETLIST := $(SCAN_OUT)/faults/neiva_wse.v

check-scan-shift-faults:
	@mkdir -p $(SCAN_OUT)/faults
	@python3 checks/scan_shift/break_chains.py --netlist $(SCAN_TOP_NETLIST) --out $(SCAN_FAULT_NETLIST) \
	  --skip $(SCAN_FAULT_SKIP) --swap $(SCAN_FAULT_SWAP)
	@$(call scan_shift,faults,$(SCAN_PARTITION_NETLIST) $(SCAN_FAULT_NETLIST),$(call scan_top_lengths,$(SCAN_FAULT_NETLIST))); \
	  missed=0; broken=" $(SCAN_FAULT_SKIP) $(SCAN_FAULT_SWAP) "; \
	  for chain in 0 1 2 3 4 5 6 7; do \
	    if [[ "$$broken" == *" $$chain "* ]]; then want=FAIL; else want=PASS; fi; \
	    grep -q "^chain $$chain $$want " $(SCAN_OUT)/faults.log || { echo "chain $$chain: MISSED, no $$want"; missed=1; }; \
	  done; \
	  if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(SCAN_OUT)/faults.log)" != "SCAN SHIFT FAIL" ]; then \
	    echo "faults: MISSED, exit $$status and no SCAN SHIFT FAIL at the end of $(SCAN_OUT)/faults.log"; missed=1; fi; \
	  if [ $$missed -eq 0 ]; then echo "scan shift fault case caught: chains" $$broken "fail, the others pass"; fi; \
	  exit $$missed
