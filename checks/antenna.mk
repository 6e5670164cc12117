# STRICT ANTENNA RULES
# The kit's antenna deck credits a gate with a diode that only a higher metal joins, so it
# passes most missing block-edge diodes. The strict copy, written from the kit's deck at run
# time, counts only a diode of over 0.16 um2 on the net itself, and reads the top's final GDS
# flat. It takes about 55 minutes on one core.
ANTENNA_OUT := $(BUILD)/own_checks/antenna
ANTENNA_GDS := $(BUILD)/neiva_wse/final/neiva_wse.gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

strict_deck = sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $1 && \
  [ $$(cmp -s $(ANTENNA_DECKS)/antenna.drc $1; echo $$?) -eq 1 ] && [ $$(grep -c 'area(d) > 0.16 ? 0 :' $1) -ge 1 ]
strict_run = klayout -b -r $1/strict.drc -rd input=$2 -rd topcell=neiva_wse -rd report=$1/antenna.lyrdb > $1/run.log 2>&1 && \
  python3 checks/antenna_report.py $1/antenna.lyrdb

.PHONY: check-antenna-strict check-antenna-strict-faults
check-antenna-strict:
	@rm -rf $(ANTENNA_OUT); mkdir -p $(ANTENNA_OUT)
	@$(call strict_deck,$(ANTENNA_OUT)/strict.drc) || { echo "ANTENNA STRICT FAIL the kit's deck did not take the edits"; exit 1; }
	@$(call strict_run,$(ANTENNA_OUT),$(ANTENNA_GDS))

# FAULT CASE
# The top's GDS without its block-edge diodes must fail.
check-antenna-strict-faults:
	@rm -rf $(ANTENNA_OUT)/faults; mkdir -p $(ANTENNA_OUT)/faults
	@$(call strict_deck,$(ANTENNA_OUT)/faults/strict.drc) || { echo "ANTENNA STRICT FAIL the kit's deck did not take the edits"; exit 1; }
	@$(PYTHON_EXE) checks/strip_diodes.py $(ANTENNA_GDS) $(ANTENNA_OUT)/faults/no_diodes.gds
	@if $(call strict_run,$(ANTENNA_OUT)/faults,$(ANTENNA_OUT)/faults/no_diodes.gds); then \
	  echo "ANTENNA STRICT FAULTS MISSED the GDS without diodes passed"; exit 1; \
	else echo "ANTENNA STRICT FAULTS PASS the GDS without diodes failed"; fi
