# SETTINGS
# The targets also run alone with make -f from the top of the repository.
THREADS ?= 4
BUILD ?= build
export PDK_ROOT ?= /opt/pdk
ifndef simulate
include tools/tools.mk
endif

# CAPTURE SKEW
# The top-level bench's capture_skew test forces a reset's arrival on some of the register port's
# fields before the clk side's capture edge and on the request after it, and on the read data
# before the port's capture edge and on its core-ready path after it. It forces signals inside
# the design, which sign-off's bench may not, so it runs here on the RTL with WSE_RESET_SKEW.
CAPTURE_SKEW_OUT := $(BUILD)/capture_skew
# The kit's cell models and the project's SRAM models stand in for the wrappers' cells.
CAPTURE_SKEW_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v tb/wse_sram_model.sv tb/wse_sram_macros.sv
CAPTURE_SKEW_FILES = $(shell python3 -c "import json; design = json.load(open('designs/neiva_wse.json')); \
  print(' '.join(design['files'] + design['bench']['files']))")

# Writes file list $2 with the RTL files taken from folder $1, and runs it into log $3. Only a
# clean exit with BENCH PASS as its verdict passes, so a compile error or a crash fails too.
capture_skew_run = mkdir -p $(dir $2); \
  { echo "+define+WSE_RESET_SKEW"; echo "+define+FUNCTIONAL"; for file in $(CAPTURE_SKEW_MODELS) $(CAPTURE_SKEW_FILES); do \
      if [ "$${file:0:4}" = rtl/ ]; then echo "$1/$${file:4}"; else echo "$$file"; fi; done; } > $2; \
  $(call simulate,neiva_wse_tb,$2) +test=capture_skew > $3 2>&1 && status=0 || status=$$?; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $3 | tail -n 1 || true); \
  passed=$$([ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && echo 1 || echo 0)

.PHONY: capture-skew capture-skew-fault
capture-skew:
	@$(call capture_skew_run,rtl,$(CAPTURE_SKEW_OUT)/rtl.f,$(CAPTURE_SKEW_OUT)/capture_skew.log); \
	  if [ $$passed -eq 1 ]; then echo "CAPTURE SKEW PASS"; exit 0; fi; \
	  echo "CAPTURE SKEW FAIL exit $$status, $${verdict:-no verdict}, log in $(CAPTURE_SKEW_OUT)/capture_skew.log"; exit 1

# FAULT CASE
# The register port and labeler of release 1.3, which confirm a transfer on a sample taken at its
# capture edge, must fail the test.
capture-skew-fault:
	@rm -rf $(CAPTURE_SKEW_OUT)/fault && mkdir -p $(CAPTURE_SKEW_OUT)/fault && cp -r rtl $(CAPTURE_SKEW_OUT)/fault/ \
	  && cd $(CAPTURE_SKEW_OUT)/fault && patch -s -p1 < $(CURDIR)/tests/faults/rtl_1_3.patch
	@$(call capture_skew_run,$(CAPTURE_SKEW_OUT)/fault/rtl,$(CAPTURE_SKEW_OUT)/fault/rtl.f,$(CAPTURE_SKEW_OUT)/fault/capture_skew.log); \
	  first=$$(grep -m 1 'CHECK FAILED' $(CAPTURE_SKEW_OUT)/fault/capture_skew.log | cut -c 1-160 || true); \
	  if [ $$passed -eq 0 ] && [ "$$verdict" = "BENCH FAIL" ]; then echo "CAPTURE SKEW FAULT PASS release 1.3 caught: $$first"; exit 0; fi; \
	  echo "CAPTURE SKEW FAULT FAIL MISSED release 1.3, exit $$status, $${verdict:-no verdict}"; exit 1
