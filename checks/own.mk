# NETLISTS
# Both checks read the synthesized netlists unless these are set, for example to the final ones.
CHECK_PARTITION_NETLIST ?= $(BUILD)/wse_stripe/synth/wse_stripe.v
CHECK_TOP_NETLIST ?= $(BUILD)/neiva_wse/synth/neiva_wse.v
CHECK_OUT := $(BUILD)/own_checks

.PHONY: check-reset-sim check-clock-gating

# RESET SIMULATION
# A run passes only on a clean exit with RESET SIM PASS as its last line, so a compile error
# or a crash fails it too.
reset_sim = $(call $1,reset_sim_tb,checks/reset_sim/bench.f) $2 > $(CHECK_OUT)/$3.log 2>&1 \
  && status=0 || status=$$?; \
  tail -n 5 $(CHECK_OUT)/$3.log; \
  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CHECK_OUT)/$3.log)" != "RESET SIM PASS" ]; then \
    echo "RESET SIM FAIL $3, exit $$status, log in $(CHECK_OUT)/$3.log"; exit 1; fi

check-reset-sim:
	@mkdir -p $(CHECK_OUT)
	@for netlist in $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST); do \
	  test -r $$netlist || { echo "RESET SIM FAIL cannot read $$netlist"; exit 1; }; done
	@echo "reset simulation of the RTL"
	@$(call reset_sim,simulate,$(RTL_FILES),reset_sim_rtl)
	@echo "reset simulation of $(CHECK_PARTITION_NETLIST) and $(CHECK_TOP_NETLIST)"
	@$(call reset_sim,simulate_netlist,$(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST),reset_sim_netlist)

# CLOCK GATING
check-clock-gating:
	@mkdir -p $(CHECK_OUT)
	@CLOCK_GATING_LIBS="$(KIT_LIBS_slow)" CLOCK_GATING_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  CLOCK_GATING_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  sta -no_init -no_splash -exit checks/clock_gating.tcl > $(CHECK_OUT)/clock_gating.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -v "^Warning" $(CHECK_OUT)/clock_gating.log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(CHECK_OUT)/clock_gating.log | grep -q "^CLOCK GATING PASS"; then \
	    echo "clock gating check failed, exit $$status, log in $(CHECK_OUT)/clock_gating.log"; exit 1; fi
