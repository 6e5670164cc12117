# FLOORPLAN CHECK
# Both levels are checked even when the first fails, and the target fails if either does.
# STITCHED=1 turns chains that are not stitched yet from a skip into a failure. Without DEFs
# given, the check and its faults read the placed DEF of release 1.1's partition in the base,
# which release 1.2 kept, and the top's placed DEF of this build.
CHECK_DEF_wse_stripe ?= $(BASE_1_1)/build/wse_stripe/place/wse_stripe.def
CHECK_DEF_neiva_wse ?= $(BUILD)/neiva_wse/place/neiva_wse.def
CHECK_PARTITION_LEF ?= $(BUILD)/wse_stripe/views/wse_stripe.lef
STITCHED ?= 0
check_openroad = openroad -threads $(THREADS) -no_init -no_splash -exit
check_floorplan = $(check_openroad) checks/floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|SKIP) |: [0-9]+ passed|ERROR'
check_top_env = CHECK_PARTITION_DEF=$1 CHECK_PARTITION_LEF=$(CHECK_PARTITION_LEF)

.PHONY: check-floorplan check-floorplan-faults
check-floorplan:
	@failed=0; \
	CHECK_DEF=$(CHECK_DEF_wse_stripe) STITCHED=$(STITCHED) $(check_floorplan) || failed=1; \
	CHECK_DEF=$(CHECK_DEF_neiva_wse) $(call check_top_env,$(CHECK_DEF_wse_stripe)) STITCHED=$(STITCHED) \
	  $(check_floorplan) || failed=1; \
	if [ $$failed = 1 ]; then echo "check-floorplan: failed"; fi; exit $$failed

# FAULT CASES
# Each copy of a placed DEF carries one fault, and the check must print the line given.
# The stitched cases take test-only chains, and the top's stitched case reads the
# partition's stitched copy. A case marked final reads this build's final DEFs.
FAULT_DIR := $(BUILD)/checks_scratch/faults
FLOORPLAN_FAULTS := \
  wse_stripe:rotated_sram:FAIL.sram_orientation \
  wse_stripe:pin_north:FAIL.signal_pins \
  wse_stripe:cell_in_halo:FAIL.keepout \
  wse_stripe:stitched:PASS.scan_chains \
  wse_stripe:unbalanced:FAIL.scan_chains \
  neiva_wse:wide_channel:FAIL.channels \
  neiva_wse:signal_on_top_metal:FAIL.routing_layers \
  neiva_wse:stitched:PASS.scan_chains
FINAL_DEF = $(BUILD)/$1/patch/$1.def

check-floorplan-faults:
	@mkdir -p $(FAULT_DIR); missed=0; \
	for case in $(FLOORPLAN_FAULTS); do \
	  IFS=: read design fault expected stage <<< "$$case"; \
	  copy=$(FAULT_DIR)/$${design}_$$fault; stitched=0; \
	  if [ "$$stage" = final ]; then \
	    def=$(call FINAL_DEF,neiva_wse); lefs=$(CHECK_PARTITION_LEF); stitched=1; \
	    top="$(call check_top_env,$(call FINAL_DEF,wse_stripe))"; \
	  elif [ $$design = neiva_wse ]; then \
	    def=$(CHECK_DEF_neiva_wse); lefs=$(CHECK_PARTITION_LEF); \
	    top="$(call check_top_env,$(FAULT_DIR)/wse_stripe_stitched.def)"; \
	  else def=$(CHECK_DEF_wse_stripe); lefs=; top=; fi; \
	  FAULT=$$fault FAULT_DEF=$$def FAULT_LEFS="$$lefs" FAULT_OUT=$$copy.def \
	    $(check_openroad) checks/floorplan_faults.tcl > $$copy.log 2>&1 || { tail -n 5 $$copy.log; missed=1; continue; }; \
	  status=0; env CHECK_DEF=$$copy.def STITCHED=$$stitched $$top $(check_openroad) checks/floorplan.tcl > $$copy.txt 2>&1 || status=$$?; \
	  line=$$(grep -E "^$${expected%%.*} $$design\.$${expected#*.} " $$copy.txt || true); \
	  verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	  if [ -n "$$line" ] && [ $$verdict = $${expected%%.*} ]; then echo "$$fault: $$line"; \
	  else echo "$$fault: MISSED, exit $$status and no $$expected line in $$copy.txt"; missed=1; fi; \
	done; exit $$missed
