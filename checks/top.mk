# FLAT TIMING
# The routed top with the routed partition in its four places, every mode at every corner, and
# then the top through the partition's Liberty view of that corner, whose paths through the
# partition's ports must time as they do flat.
FLAT_TOP := $(BUILD)/neiva_wse
FLAT_PARTITION := $(BUILD)/wse_stripe
FLAT_VIEWS := $(BUILD)/wse_stripe/views
FLAT_MODES := func scan_shift scan_capture mbist
FLAT_OUT := $(BUILD)/own_checks/flat_timing
flat_view = $(FLAT_VIEWS)/wse_stripe_$(CELL_CORNER_$1).lib

# A session at corner $1 in mode $2, through view $3 if one is given, logs to $4.log and keeps
# its port figures in $5. Its verdicts go to the summary, and a session without one fails.
flat_session = $(if $3,,rm -f $5;) \
  FLAT_CORNER=$1 FLAT_MODE=$2 FLAT_LIBS="$(KIT_LIBS_$1)" FLAT_VIEW_LIB="$3" FLAT_PORT_FIGURES=$5 \
  FLAT_TOP_NETLIST=$(FLAT_TOP)/patch/neiva_wse.v FLAT_PARTITION_NETLIST=$(FLAT_PARTITION)/patch/wse_stripe.v \
  FLAT_TOP_SPEF=$(FLAT_TOP)/patch/neiva_wse_$1.spef FLAT_PARTITION_SPEF=$(FLAT_PARTITION)/patch/wse_stripe_$1.spef \
  FLAT_SDC=$(ROOT)/constraints/neiva_wse/$2.sdc \
  $(time_flat) checks/flat_timing.tcl > $4.log 2>&1 || failed=1; \
  grep -E '^(PASS|FAIL) ' $4.log | tee -a $(FLAT_OUT)/summary.txt \
    || { echo "FAIL flat_timing.$2.$1$(if $3,.views) no verdict, log in $4.log" | tee -a $(FLAT_OUT)/summary.txt; failed=1; }

.PHONY: check-flat-timing check-flat-timing-faults
check-flat-timing:
	@rm -rf $(FLAT_OUT); mkdir -p $(FLAT_OUT); failed=0; \
	$(foreach corner,$(CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_session,$(corner),$(mode),,$(FLAT_OUT)/$(mode).$(corner),$(FLAT_OUT)/$(mode).$(corner).ports); \
	  $(call flat_session,$(corner),$(mode),$(call flat_view,$(corner)),$(FLAT_OUT)/$(mode).$(corner).views,$(FLAT_OUT)/$(mode).$(corner).ports);)) \
	verdict=$$([ $$failed -eq 0 ] && echo PASS || echo FAIL); \
	echo "FLAT TIMING $$verdict, $$(grep -c '^PASS ' $(FLAT_OUT)/summary.txt) passed, $$(grep -c '^FAIL ' $(FLAT_OUT)/summary.txt) failed" \
	  | tee -a $(FLAT_OUT)/summary.txt; \
	exit $$failed

# FAULT CASE
# The functional mode at the fast corner, compared through the slow corner's view, as a view
# written with several corners loaded would be. The comparison must fail on hold.
FLAT_FAULT_OUT := $(FLAT_OUT)/faults

check-flat-timing-faults: FLAT_OUT := $(FLAT_FAULT_OUT)
check-flat-timing-faults:
	@rm -rf $(FLAT_OUT); mkdir -p $(FLAT_OUT); failed=0; \
	{ $(call flat_session,fast,func,,$(FLAT_OUT)/func.fast,$(FLAT_OUT)/func.fast.ports); } > /dev/null; \
	if [ $$failed -ne 0 ]; then echo "flat timing fault case: MISSED, the flat session failed on its own, log in $(FLAT_OUT)/func.fast.log"; exit 1; fi; \
	{ $(call flat_session,fast,func,$(call flat_view,slow),$(FLAT_OUT)/func.fast.slow_view,$(FLAT_OUT)/func.fast.ports); } > /dev/null; \
	line=$$(grep -E '^FAIL flat_timing\.views\.hold\.func\.fast ' $(FLAT_OUT)/func.fast.slow_view.log || true); \
	if [ -n "$$line" ] && [ $$failed -ne 0 ]; then echo "slow view at the fast corner: $$line"; \
	else echo "slow view at the fast corner: MISSED, exit $$failed and no hold FAIL line in $(FLAT_OUT)/func.fast.slow_view.log"; exit 1; fi
