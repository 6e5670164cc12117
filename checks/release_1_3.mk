# LAYOUT OF RELEASE 1.3
# Release 1.4 adds test patterns to release 1.3 and changes no layout. Both levels' GDS, final
# netlists, DEFs, databases, parasitics and views must equal run 27's build of release 1.3, whose
# hashes flow/release_1_3.sha256 keeps.
RELEASE_1_3_COMMIT := fbaae96
RELEASE_1_3_HASHES := flow/release_1_3.sha256
RELEASE_1_3_FILES := $(foreach design,$(DESIGNS),build/$(design)/final/$(design).gds build/$(design)/patch/$(design).v \
  build/$(design)/patch/$(design).def build/$(design)/patch/$(design).odb \
  $(foreach corner,$(CORNERS),build/$(design)/patch/$(design)_$(corner).spef) build/$(design)/views/$(design).lef \
  $(foreach corner,$(CORNERS),build/$(design)/views/$(design)_$(CELL_CORNER_$(corner)).lib))
RELEASE_1_3_ROOT ?= $(ROOT)
RELEASE_1_3_BUILD ?= $(ROOT)
RELEASE_1_3_OUT := $(BUILD)/own_checks/release_1_3

# Compares the files under root $1 with hash list $2. A missing file, or one that the list does
# not name, fails.
release_1_3_compare = failed=0; \
  for file in $(RELEASE_1_3_FILES); do \
    want=$$(awk -v path="$$file" '$$2 == path {print $$1}' $2); \
    if [ -z "$$want" ]; then echo "$$file: no hash of release 1.3"; failed=1; continue; fi; \
    if [ ! -s $1/$$file ]; then echo "$$file: missing"; failed=1; continue; fi; \
    got=$$(sha256sum < $1/$$file | cut -c 1-64); \
    if [ "$$got" = "$$want" ]; then echo "$$file: equal to release 1.3"; else echo "$$file: differs from release 1.3"; failed=1; fi; \
  done

.PHONY: check-release-1-3 check-release-1-3-faults release-1-3-hashes
check-release-1-3: wse_stripe neiva_wse
	@$(call release_1_3_compare,$(RELEASE_1_3_ROOT),$(RELEASE_1_3_HASHES)); \
	  if [ $$failed -eq 0 ]; then echo "RELEASE 1.3 LAYOUT PASS $(words $(RELEASE_1_3_FILES)) files equal to release 1.3"; \
	  else echo "RELEASE 1.3 LAYOUT FAIL"; exit 1; fi

# FAULT CASE
# A copy of the hash list with the top GDS's hash changed in one digit must fail, on the GDS alone.
check-release-1-3-faults: wse_stripe neiva_wse
	@rm -rf $(RELEASE_1_3_OUT) && mkdir -p $(RELEASE_1_3_OUT)
	@awk '$$2 == "build/neiva_wse/final/neiva_wse.gds" {$$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2)} {print}' \
	  $(RELEASE_1_3_HASHES) > $(RELEASE_1_3_OUT)/hashes.sha256; \
	  $(call release_1_3_compare,$(RELEASE_1_3_ROOT),$(RELEASE_1_3_OUT)/hashes.sha256) > $(RELEASE_1_3_OUT)/check.log; \
	  cat $(RELEASE_1_3_OUT)/check.log; \
	  if [ $$failed -eq 1 ] && [ "$$(grep -c 'differs' $(RELEASE_1_3_OUT)/check.log)" = 1 ] \
	    && grep -q 'neiva_wse.gds: differs' $(RELEASE_1_3_OUT)/check.log; then \
	    echo "RELEASE 1.3 LAYOUT FAULTS PASS the changed GDS hash was caught"; \
	  else echo "RELEASE 1.3 LAYOUT FAULTS FAIL MISSED the changed GDS hash"; exit 1; fi

# The hashes are written once, from a build of release 1.3 in RELEASE_1_3_BUILD, and committed.
release-1-3-hashes:
	@{ echo "# Release 1.3 layouts at commit $(RELEASE_1_3_COMMIT), written by make release-1-3-hashes"; \
	  cd $(RELEASE_1_3_BUILD) && sha256sum $(RELEASE_1_3_FILES); } > $(RELEASE_1_3_HASHES)
	@cat $(RELEASE_1_3_HASHES)
