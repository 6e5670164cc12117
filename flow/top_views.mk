# TOP LEVEL VIEWS
# The abstract and the timing views of neiva_wse for the chip, one process a corner as for the
# partition's, the abstract with the slow corner. top-views writes those of this build's layout,
# and top-views-1-2 those of release 1.2 from the base build, with release 1.2's partition views.
TOP_VIEWS_SDC := constraints/neiva_wse/views.sdc
TOP_VIEWS_1_2_BUILD := $(BASE)/source/build
top_views_reads = $(FLOW_LIBRARY) $(call hooks,neiva_wse) flow/top_views.tcl flow/neiva_wse/setup.tcl \
  $(call constraint_files,neiva_wse) $(KIT_FILES) $1/neiva_wse.odb $(foreach corner,$(CORNERS),$1/neiva_wse_$(corner).spef) $2

# Target $1 writes into build/neiva_wse/$2 from the database and parasitics in folder $3, with the
# partition views $4, once the stages $5 are done. Like a stage, it runs again only when the
# content of what it reads changes, and it first removes the old views so that a failed corner
# leaves none behind.
define top_views_rules
$(BUILD)/neiva_wse/$2/inputs.sha256: FORCE $5
	@mkdir -p $$(@D)
	@{ echo "$(LAYOUT_VERSION)"; sha256sum $(call top_views_reads,$3,$4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/neiva_wse/$2/done.sha256: $(BUILD)/neiva_wse/$2/inputs.sha256
	@if cmp -s $$< $$@; then touch $$@; else \
	  echo "neiva_wse $2: running, log in build/neiva_wse/$2"; \
	  rm -f $$@ $(BUILD)/neiva_wse/$2/*.log $(BUILD)/neiva_wse/$2/neiva_wse.lef $(BUILD)/neiva_wse/$2/neiva_wse_*.lib; \
	  ( export $(call stage_env,neiva_wse,$2) FLOW_SDC=$(abspath $(TOP_VIEWS_SDC)) FLOW_BLOCK_VIEWS="$(strip $4)" \
	      VIEWS_DB=$3/neiva_wse.odb VIEWS_SPEF_DIR=$3; \
	    $(foreach corner,$(CORNERS),SECONDS=0 && FLOW_CORNER=$(corner) FLOW_CORNER_NAME=$(CELL_CORNER_$(corner)) \
	      $(layout) flow/top_views.tcl $(call log,neiva_wse,$2,$(corner)) \
	      && echo "neiva_wse $2: $(corner) in $$$$SECONDS s" &&) true ) \
	    || { tail -n 30 $(BUILD)/neiva_wse/$2/*.log; echo "neiva_wse $2: failed"; exit 1; }; \
	  cp $$< $$@; echo "neiva_wse $2: done in $$$$SECONDS s"; fi

.PHONY: $1
$1: $(BUILD)/neiva_wse/$2/done.sha256
endef

$(eval $(call top_views_rules,top-views,views,$(BUILD)/neiva_wse/patch,$(BLOCK_VIEWS_neiva_wse),\
  $(BUILD)/neiva_wse/patch/done.sha256 $(BLOCK_STAGES_neiva_wse)))
$(eval $(call top_views_rules,top-views-1-2,views_1_2,$(TOP_VIEWS_1_2_BUILD)/neiva_wse/patch,\
  $(patsubst $(BUILD)/%,$(TOP_VIEWS_1_2_BUILD)/%,$(BLOCK_VIEWS_neiva_wse)),$(BASE)/done.sha256))
