# MASK LIST
# The shapes that differ on each layer between release 1.2's GDS and this build's, both levels
# read flat, in runs/mask_list.txt. The layers that differ are the masks to make. It fails if a
# base layer (below Metal1) differs, because the change must be metal-only. A level's failed
# table is kept as LEVEL.failed.txt, marked as failed, so that the hand-off finds no list. A level
# that is laid out anew needs every mask, and gets a line that says so in place of a table.
MASK_LIST_OUT := $(BUILD)/mask_list
MASK_LIST_LEVELS := $(filter-out $(LAYOUT_RUN),neiva_wse wse_stripe)
KIT_KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
mask_list = $(PYTHON_EXE) flow/mask_list.py --top $1 --old $(BASE)/source/build/$1/final/$1.gds \
  --new $(BUILD)/$1/final/$1.gds --technology $(KIT_KLAYOUT_TECH) --threads $(THREADS) --out $(MASK_LIST_OUT)/$1.txt

.PHONY: report-masks
report-masks: $(BASE)/done.sha256 $(DESIGNS)
	@rm -rf $(MASK_LIST_OUT); mkdir -p $(MASK_LIST_OUT)
	@status=0; $(foreach level,$(MASK_LIST_LEVELS),$(call mask_list,$(level)) \
	  || { status=1; { mv -f $(MASK_LIST_OUT)/$(level).txt $(MASK_LIST_OUT)/$(level).failed.txt 2>/dev/null || true; }; \
	    echo "MASK LIST FAIL $(level): this table is not a mask list" >> $(MASK_LIST_OUT)/$(level).failed.txt; };) \
	  $(foreach level,$(LAYOUT_RUN),echo "$(level): laid out anew, every mask is new" > $(MASK_LIST_OUT)/$(level).txt;) \
	  cat $(foreach level,$(LAYOUT_RUN) $(MASK_LIST_LEVELS),$$(ls $(MASK_LIST_OUT)/$(level).txt $(MASK_LIST_OUT)/$(level).failed.txt 2>/dev/null)) \
	  < /dev/null > runs/mask_list.txt; exit $$status
