# FLAT TIMING
# The routed top with the routed partition in its four places, every mode at every corner.
FLAT_TOP := $(BUILD)/neiva_wse
FLAT_PARTITION := $(BUILD)/wse_stripe
FLAT_MODES := func scan_shift mbist
FLAT_OUT := $(BUILD)/own_checks/flat_timing

.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(FLAT_OUT); failed=0; \
	for corner in $(CORNERS); do for mode in $(FLAT_MODES); do \
	  case $$corner in slow) libs="$(KIT_LIBS_slow)";; typ) libs="$(KIT_LIBS_typ)";; fast) libs="$(KIT_LIBS_fast)";; esac; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP)/eco/neiva_wse.v FLAT_PARTITION_NETLIST=$(FLAT_PARTITION)/eco/wse_stripe.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP)/eco/neiva_wse_$$corner.spef \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION)/eco/wse_stripe_$$corner.spef \
	  FLAT_SDC=$(ROOT)/constraints/neiva_wse/$$mode.sdc \
	  $(time_flat) checks/flat_timing.tcl > $(FLAT_OUT)/$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) ' $(FLAT_OUT)/$$mode.$$corner.log \
	    || { echo "FAIL flat_timing.$$mode.$$corner no verdict, log in $(FLAT_OUT)/$$mode.$$corner.log"; failed=1; }; \
	done; done; exit $$failed

# HAND-OFF
# Each level's layout, abstract, timing views, netlists, parasitics and constraints, and the
# power check's report on the final netlists.
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: wse_stripe neiva_wse
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/wse_stripe $(HANDOFF)/neiva_wse
	cp $(BUILD)/wse_stripe/final/wse_stripe.gds $(BUILD)/wse_stripe/views/wse_stripe.lef \
	  $(BUILD)/wse_stripe/views/wse_stripe_*.lib $(BUILD)/wse_stripe/eco/wse_stripe.v \
	  $(BUILD)/wse_stripe/eco/wse_stripe_{slow,typ,fast}.spef constraints/wse_stripe/*.sdc $(HANDOFF)/wse_stripe/
	cp $(BUILD)/neiva_wse/final/neiva_wse.gds $(BUILD)/neiva_wse/eco/neiva_wse.v \
	  $(BUILD)/neiva_wse/eco/neiva_wse_{slow,typ,fast}.spef constraints/neiva_wse/*.sdc \
	  $(BUILD)/neiva_wse/final/neiva_wse_small.png $(HANDOFF)/neiva_wse/
	@test -r $(POWER_OUT)/run.log || { echo "handoff: no power report in $(POWER_OUT), run make check-power first"; exit 1; }
	cp $(POWER_OUT)/run.log $(HANDOFF)/power_report.txt
	@cd $(HANDOFF) && sha256sum */* power_report.txt > contents.sha256 && echo "handoff: $$(wc -l < contents.sha256) files in $(HANDOFF)"
