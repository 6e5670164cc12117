# PARTITION UNCHANGED
# The partition is release 1.2's. Its DEF, netlist, database, GDS, abstract and
# timing views must equal release 1.2's, whose hashes flow/base_1_2.sha256 keeps. It stands in
# for sign-off's frozen check, which does not take a start equal to the final layout.
UNCHANGED_FILES := build/wse_stripe/patch/wse_stripe.def build/wse_stripe/patch/wse_stripe.v \
  build/wse_stripe/patch/wse_stripe.odb build/wse_stripe/final/wse_stripe.gds build/wse_stripe/views/wse_stripe.lef \
  $(foreach corner,$(CORNERS),build/wse_stripe/views/wse_stripe_$(CELL_CORNER_$(corner)).lib)
UNCHANGED_ROOT ?= $(ROOT)
UNCHANGED_OUT := $(BUILD)/own_checks/partition_unchanged

# Compares the files under root $1 with the committed hashes. A file that is missing, or whose
# path the hash list does not name, fails.
partition_unchanged = failed=0; \
  for file in $(UNCHANGED_FILES); do \
    want=$$(awk -v path="$$file" '$$2 == path {print $$1}' $(BASE_HASHES)); \
    if [ -z "$$want" ]; then echo "$$file: no hash of release 1.2"; failed=1; continue; fi; \
    if [ ! -s $1/$$file ]; then echo "$$file: missing"; failed=1; continue; fi; \
    got=$$(sha256sum < $1/$$file | cut -c 1-64); \
    if [ "$$got" = "$$want" ]; then echo "$$file: equal to release 1.2"; else echo "$$file: differs from release 1.2"; failed=1; fi; \
  done

.PHONY: check-partition-unchanged check-partition-unchanged-faults
check-partition-unchanged: wse_stripe
	@$(call partition_unchanged,$(UNCHANGED_ROOT)); \
	  if [ $$failed -eq 0 ]; then echo "PARTITION UNCHANGED PASS $(words $(UNCHANGED_FILES)) files equal to release 1.2"; \
	  else echo "PARTITION UNCHANGED FAIL"; exit 1; fi

# FAULT CASE
# A copy of the partition's files with one byte of the DEF changed must fail, on the DEF alone.
check-partition-unchanged-faults: wse_stripe
	@rm -rf $(UNCHANGED_OUT) && mkdir -p $(UNCHANGED_OUT)
	@for file in $(UNCHANGED_FILES); do mkdir -p $(UNCHANGED_OUT)/$$(dirname $$file); cp $$file $(UNCHANGED_OUT)/$$file; done; \
	  sed -i '0,/^DESIGN /s/^DESIGN /DESIGN  /' $(UNCHANGED_OUT)/build/wse_stripe/patch/wse_stripe.def; \
	  $(call partition_unchanged,$(UNCHANGED_OUT)) > $(UNCHANGED_OUT)/check.log; cat $(UNCHANGED_OUT)/check.log; \
	  if [ $$failed -eq 1 ] && [ "$$(grep -c 'differs' $(UNCHANGED_OUT)/check.log)" = 1 ] \
	    && grep -q 'wse_stripe.def: differs' $(UNCHANGED_OUT)/check.log; then \
	    echo "PARTITION UNCHANGED FAULTS PASS the changed DEF was caught"; \
	  else echo "PARTITION UNCHANGED FAULTS FAIL MISSED the changed DEF"; exit 1; fi
