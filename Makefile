SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.SUFFIXES:
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS := 4
ROUTE_THREADS := 8

include tools/tools.mk

# KIT
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CORNERS := slow typ fast
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
MACRO_CORNER_slow := slow_1p08V_125C
MACRO_CORNER_typ := typ_1p20V_25C
MACRO_CORNER_fast := fast_1p32V_m55C

export KIT_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export KIT_CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export KIT_MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
kit_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$1).lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(MACRO_CORNER_$1).lib)
export KIT_LIBS_slow := $(call kit_libs,slow)
export KIT_LIBS_typ := $(call kit_libs,typ)
export KIT_LIBS_fast := $(call kit_libs,fast)
export KIT_RC := $(PLATFORM)/setRC.tcl
export KIT_EXTRACTION := $(PLATFORM)/rcx_patterns.rules
export KIT_LAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
export KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
# The SRAMs' bit-cell placeholders are empty in their GDS.
export KIT_GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# No pads in the core, no clock gate without a test enable, and the platform's own bars.
export KIT_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
KIT_FILES = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) $(KIT_RC) $(KIT_EXTRACTION) \
  $(foreach corner,$(CORNERS),$(KIT_LIBS_$(corner)))

# DESIGNS
# The partition is built first, and the top reads its routed views as a block.
DESIGNS := wse_stripe neiva_wse
STAGES_wse_stripe := synth floorplan global place clock global_route route eco patch final
STAGES_neiva_wse := synth floorplan global place clock global_route route eco patch final
export RTL_DIR := $(ROOT)/rtl
RTL_FILES = $(sort $(wildcard rtl/*.v))
export SIGNOFF_SDC_DIR := /opt/signoff
SDC_wse_stripe ?= constraints/wse_stripe/flow.sdc
SDC_neiva_wse ?= constraints/neiva_wse/flow.sdc
VIEWS_SDC_wse_stripe := constraints/wse_stripe/views.sdc
BLACKBOXES_wse_stripe :=
BLACKBOXES_neiva_wse := wse_stripe
BLOCK_VIEWS_wse_stripe :=
BLOCK_VIEWS_neiva_wse := $(BUILD)/wse_stripe/views/wse_stripe.lef \
  $(foreach corner,$(CORNERS),$(BUILD)/wse_stripe/views/wse_stripe_$(CELL_CORNER_$(corner)).lib)
BLOCK_STAGES_wse_stripe :=
BLOCK_STAGES_neiva_wse := $(BUILD)/wse_stripe/views/done.sha256
BLOCK_GDS_wse_stripe :=
BLOCK_GDS_neiva_wse := $(BUILD)/wse_stripe/final/wse_stripe.gds
FLOW_LIBRARY := flow/lib.tcl

# RELEASE 1.2 BASE
# The partition is release 1.2's layout, built again from that commit with its own flow in a
# folder of its own (which itself builds release 1.1 from its commit first). The base must equal
# the hashes that flow/base_1_2.sha256 keeps of it.
BASE_COMMIT := fab808261437b40805401639ca5198eee3c9c6b1
BASE := $(BUILD)/base
BASE_HASHES := flow/base_1_2.sha256
base_layout = $(BASE)/source/build/$1/patch/$1
# Release 1.1's build inside it, whose placement and scan chain reports the own checks read
BASE_1_1 := $(BASE)/source/build/base/source
# The base is held to its hashes when it is built and again at every ECO that reads it.
base_check = { grep -v '^\#' $(BASE_HASHES) | ( cd $(BASE)/source && sha256sum --check --strict ) > $(BASE)/hashes.log 2>&1 \
  || { cat $(BASE)/hashes.log; echo "base: differs from release 1.2"; exit 1; }; }
# Release 1.2's own Makefile builds release 1.1 by git archive from this repository.
base_build = rm -rf $(BASE)/source && mkdir -p $(BASE)/source \
  && git -C $(ROOT) archive $(BASE_COMMIT) | tar -x -C $(BASE)/source \
  && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$$(git -C $(ROOT) rev-parse --absolute-git-dir) \
    $(MAKE) -C $(BASE)/source THREADS=$(THREADS) \
    ROUTE_THREADS=$(ROUTE_THREADS) wse_stripe neiva_wse > $(BASE)/build.log 2>&1 \
  || { tail -n 30 $(BASE)/build.log; echo "base: build failed"; exit 1; }
BASE_FILES := $(foreach design,$(DESIGNS),build/$(design)/synth/$(design).v build/$(design)/patch/$(design).v \
  build/$(design)/patch/$(design).def build/$(design)/patch/$(design).odb build/$(design)/final/$(design).gds) \
  build/wse_stripe/views/wse_stripe.lef $(foreach corner,$(CORNERS),build/wse_stripe/views/wse_stripe_$(CELL_CORNER_$(corner)).lib)

$(BASE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(BASE_COMMIT) $(SYNTH_VERSION) $(LAYOUT_VERSION) $(GDS_VERSION)"; sha256sum $(BASE_HASHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE)/done.sha256: $(BASE)/inputs.sha256
	@if cmp -s $< $@; then touch $@; else \
	  echo "base: building release 1.2 at $(BASE_COMMIT), log in build/base"; rm -f $@; \
	  $(base_build); \
	  $(base_check); \
	  cp $< $@; echo "base: done in $$SECONDS s, equal to release 1.2"; fi

# The hashes are written once, from a build of the base, and committed.
.PHONY: base base-hashes
base: $(BASE)/done.sha256
base-hashes:
	@mkdir -p $(BASE)
	@$(base_build)
	@{ echo "# Release 1.2 layouts at commit $(BASE_COMMIT), written by make base-hashes"; \
	  cd $(BASE)/source && sha256sum $(BASE_FILES); } > $(BASE_HASHES)
	@cat $(BASE_HASHES)

# STAGE INPUTS
# A stage runs again only when the content of what it reads changes, never for a date.
# Each level's constraints count whole, with the files that its SDC sources.
constraint_files = $(sort $(wildcard constraints/$1/*.sdc)) $(SIGNOFF_SDC_DIR)/sdc.tcl
# *_after names the stages that must be done first, *_reads the files whose hashes count.
# A level's own scripts in flow/DESIGN/ count for the stages that source them.
own_scripts = $(wildcard $(foreach script,$2,flow/$1/$(script)))
# A level's settings for the layout tool alone, if any, count for every layout stage.
hooks = $(wildcard $(FLOW_HOOKS)/$1.tcl)
synth_after = $(BLOCK_STAGES_$1)
synth_reads = $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_LIBRARY) $(call hooks,$1) flow/link.tcl $(call constraint_files,$1) $(KIT_FILES) $(BLOCK_VIEWS_$1)
synth_tools = $(SYNTH_VERSION) $(LAYOUT_VERSION)

floorplan_after = $(BUILD)/$1/synth/done.sha256
floorplan_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/floorplan.tcl flow/scan.tcl flow/$1/setup.tcl flow/$1/floorplan.tcl \
  flow/$1/grid.tcl $(call constraint_files,$1) $(KIT_FILES) $(BUILD)/$1/synth/$1.odb $(BLOCK_VIEWS_$1)
floorplan_tools = $(LAYOUT_VERSION)

global_after = $(BUILD)/$1/floorplan/done.sha256
global_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/global.tcl flow/chains.tcl flow/$1/setup.tcl $(call constraint_files,$1) $(KIT_FILES) \
  $(call own_scripts,$1,chains.tcl) $(BUILD)/$1/floorplan/$1.odb $(BLOCK_VIEWS_$1)
global_tools = $(LAYOUT_VERSION)

place_after = $(BUILD)/$1/global/done.sha256
place_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/place.tcl flow/spares.tcl flow/image.tcl flow/$1/setup.tcl $(call constraint_files,$1) \
  $(KIT_FILES) $(call own_scripts,$1,trees.tcl spares.tcl) $(BUILD)/$1/global/$1.odb $(BLOCK_VIEWS_$1)
place_tools = $(LAYOUT_VERSION) $(PICTURE_VERSION)

clock_after = $(BUILD)/$1/place/done.sha256
clock_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/clock.tcl flow/$1/setup.tcl flow/$1/clock.tcl $(call constraint_files,$1) $(KIT_FILES) \
  $(BUILD)/$1/place/$1.odb $(BLOCK_VIEWS_$1)
clock_tools = $(LAYOUT_VERSION)

global_route_after = $(BUILD)/$1/clock/done.sha256
global_route_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/global_route.tcl flow/$1/setup.tcl $(call constraint_files,$1) $(KIT_FILES) \
  $(call own_scripts,$1,antennas.tcl) $(BUILD)/$1/clock/$1.odb $(BLOCK_VIEWS_$1)
global_route_tools = $(LAYOUT_VERSION)

route_after = $(BUILD)/$1/global_route/done.sha256
route_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/route.tcl flow/image.tcl flow/$1/setup.tcl $(call constraint_files,$1) $(KIT_FILES) \
  $(BUILD)/$1/global_route/$1.odb $(BLOCK_VIEWS_$1)
route_tools = $(LAYOUT_VERSION) $(PICTURE_VERSION)

# The last violations on extracted wires are mended on the routed database.
eco_after = $(BUILD)/$1/route/done.sha256
eco_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/eco.tcl flow/image.tcl flow/$1/setup.tcl $(call constraint_files,$1) $(KIT_FILES) \
  $(BUILD)/$1/route/$1.odb $(BLOCK_VIEWS_$1)
eco_tools = $(LAYOUT_VERSION) $(PICTURE_VERSION)

# The top is laid out anew from its RTL, and its patch stage takes the ECO stage's layout with
# the spare list of its placement. The partition has no change: its layout, netlist and
# parasitics are release 1.2's. A level with a metal-only change names its script here; the
# touched nets are then routed in a scratch session where every other net is held as special
# wiring, on the layers named here, and spliced into the edited DEF.
LAYOUT_RUN := neiva_wse
METAL_CHANGE_wse_stripe :=
METAL_CHANGE_neiva_wse :=
METAL_LAYERS := Metal2-Metal3
BASE_STAGE_FILES = $1.def $1.odb $1.v $(foreach corner,$(CORNERS),$1_$(corner).spef) spares.txt summary.txt
LAYOUT_STAGE_FILES = $1.def $1.odb $1.v $(foreach corner,$(CORNERS),$1_$(corner).spef) summary.txt
laid_out = $(filter $1,$(LAYOUT_RUN))
patch_after = $(if $(call laid_out,$1),$(BUILD)/$1/eco/done.sha256 $(BUILD)/$1/place/done.sha256,\
  $(BASE)/done.sha256 $(BUILD)/$1/synth/done.sha256 $(BLOCK_STAGES_$1))
patch_reads = $(if $(call laid_out,$1),flow/image.tcl $(foreach file,$(call LAYOUT_STAGE_FILES,$1),$(BUILD)/$1/eco/$(file)) \
  $(BUILD)/$1/place/spares.txt $(BUILD)/$1/global/scan_chains.txt,\
  $(FLOW_LIBRARY) $(call hooks,$1) flow/metal_edit.tcl flow/metal_route.tcl flow/metal_final.tcl flow/core_area.tcl flow/splice_def.py \
  flow/rerouted_nets.py flow/metal_changes.py flow/image.tcl flow/$1/setup.tcl $(METAL_CHANGE_$1) $(call constraint_files,$1) $(KIT_FILES) \
  $(foreach file,$(call BASE_STAGE_FILES,$1),$(BASE)/source/build/$1/patch/$(file)) $(BUILD)/$1/synth/$1.v $(BLOCK_VIEWS_$1) \
  $(BASE_1_1)/build/$1/global/scan_chains.txt)
patch_tools = $(LAYOUT_VERSION) $(PICTURE_VERSION) $(METAL_LAYERS)

final_after = $(BUILD)/$1/patch/done.sha256
final_reads = flow/gds.py flow/spare_picture.tcl $(FLOW_LIBRARY) $(KIT_FILES) $(KIT_LAYOUT_TECH) $(KIT_GDS) $(BUILD)/$1/patch/$1.def \
  $(BLOCK_VIEWS_$1) $(BLOCK_GDS_$1) $(call own_scripts,$1,picture.tcl)
final_tools = $(GDS_VERSION)

# The views come from the routed partition, with the GDS beside them for the top.
views_after = $(BUILD)/$1/patch/done.sha256 $(BUILD)/$1/final/done.sha256
views_reads = $(FLOW_LIBRARY) $(call hooks,$1) flow/views.tcl flow/$1/setup.tcl $(call constraint_files,$1) $(KIT_FILES) \
  $(BUILD)/$1/patch/$1.odb $(BUILD)/$1/final/$1.gds $(foreach corner,$(CORNERS),$(BUILD)/$1/patch/$1_$(corner).spef)
views_tools = $(LAYOUT_VERSION)

equivalence_after = $(BUILD)/$1/global/done.sha256
equivalence_reads = $(RTL_FILES) $(EQUIVALENCE_SCRIPT) $(KIT_FILES) $(BUILD)/$1/global/$1.v \
  $(BUILD)/$1/synth/hints/hints.lec
equivalence_tools = $(SYNTH_VERSION) $(EQUIVALENCE_VERSION)

# STAGE COMMANDS
# Each runs from the repository root with the stage's settings in its environment.
stage_env = FLOW_DESIGN=$1 FLOW_STAGE=$2 FLOW_OUT=$(BUILD)/$1/$2 FLOW_BUILD=$(BUILD) FLOW_ROOT=$(ROOT) \
  FLOW_SDC=$(abspath $(SDC_$1)) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) SYNTH_BLACKBOXES="$(BLACKBOXES_$1)" \
  FLOW_BLOCK_VIEWS="$(BLOCK_VIEWS_$1)" FLOW_BLOCK_GDS="$(BLOCK_GDS_$1)"
log = > $(BUILD)/$1/$2/$3.log 2>&1

synth_command = $(synthesize) $(call log,$1,synth,synth) && $(layout) flow/link.tcl $(call log,$1,synth,link)
floorplan_command = $(layout) flow/floorplan.tcl $(call log,$1,floorplan,floorplan)
global_command = $(layout) flow/global.tcl $(call log,$1,global,global)
place_command = $(layout) flow/place.tcl $(call log,$1,place,place) \
  && $(picture) flow/image.tcl $(call log,$1,place,image)
clock_command = $(layout) flow/clock.tcl $(call log,$1,clock,clock)
global_route_command = $(layout) flow/global_route.tcl $(call log,$1,global_route,global_route)
route_command = $(route_layout) flow/route.tcl $(call log,$1,route,route) \
  && $(picture) flow/image.tcl $(call log,$1,route,image)
eco_command = $(route_layout) flow/eco.tcl $(call log,$1,eco,eco) \
  && $(picture) flow/image.tcl $(call log,$1,eco,image)
metal_change = METAL_BASE_DEF=$(call base_layout,$1).def METAL_CHANGE=$(METAL_CHANGE_$1) METAL_LAYERS=$(METAL_LAYERS) \
  METAL_CHAINS=$(BASE_1_1)/build/$1/global/scan_chains.txt \
  $(layout) flow/metal_edit.tcl \
  $(call log,$1,patch,edit) && METAL_LAYERS=$(METAL_LAYERS) $(route_layout) flow/metal_route.tcl $(call log,$1,patch,route) \
  && python3 flow/splice_def.py --edited $(BUILD)/$1/patch/edited.def --routed $(BUILD)/$1/patch/scratch.def \
    --touched $(BUILD)/$1/patch/touched_nets.txt --out $(BUILD)/$1/patch/$1.def $(call log,$1,patch,splice) \
  && METAL_BASE_ODB=$(call base_layout,$1).odb $(layout) flow/core_area.tcl $(call log,$1,patch,core) \
  && $(layout) flow/metal_final.tcl $(call log,$1,patch,final)
# A level without a change keeps 1.2's database, netlist and parasitics, and its DEF is 1.2's
# written again by the edit session with nothing to edit, as the changed level's is.
no_change = $(foreach file,$(call BASE_STAGE_FILES,$1),cp $(BASE)/source/build/$1/patch/$(file) $(BUILD)/$1/patch/ &&) \
  METAL_BASE_DEF=$(call base_layout,$1).def METAL_CHANGE=/dev/null METAL_LAYERS=$(METAL_LAYERS) \
  METAL_CHAINS=$(BASE_1_1)/build/$1/global/scan_chains.txt $(layout) flow/metal_edit.tcl $(call log,$1,patch,edit) \
  && cp $(BUILD)/$1/patch/edited.def $(BUILD)/$1/patch/$1.def
laid_out_copy = $(foreach file,$(call LAYOUT_STAGE_FILES,$1),cp $(BUILD)/$1/eco/$(file) $(BUILD)/$1/patch/ &&) \
  cp $(BUILD)/$1/place/spares.txt $(BUILD)/$1/global/scan_chains.txt $(BUILD)/$1/patch/ && $(picture) flow/image.tcl $(call log,$1,patch,image)
patch_command = $(if $(call laid_out,$1),$(laid_out_copy),$(metal_patch))
metal_patch = $(base_check) && $(if $(METAL_CHANGE_$1),$(metal_change),$(no_change)) \
  && python3 flow/rerouted_nets.py --start $(call base_layout,$1).def \
  --final $(BUILD)/$1/patch/$1.def --touched $(BUILD)/$1/patch/touched_nets.txt \
  --out $(BUILD)/$1/patch/rerouted.txt $(call log,$1,patch,rerouted) \
  && python3 flow/metal_changes.py --start $(call base_layout,$1).def --final $(BUILD)/$1/patch/$1.def \
    --roles $(BUILD)/$1/patch/roles.txt --rerouted $(BUILD)/$1/patch/rerouted.txt --out $(BUILD)/$1/patch/changes.txt \
    --spares $(BASE)/source/build/$1/patch/spares.txt --spares-out $(BUILD)/$1/patch/spares.txt \
  && $(picture) flow/image.tcl $(call log,$1,patch,image)
final_command = $(merge_gds) flow/gds.py $(call log,$1,final,gds) \
  $(if $(call own_scripts,$1,picture.tcl),&& $(picture) flow/$1/picture.tcl $(call log,$1,final,picture)) \
  && $(picture) flow/spare_picture.tcl $(call log,$1,final,spare_picture)
views_command = $(foreach corner,$(CORNERS),FLOW_SDC=$(abspath $(VIEWS_SDC_$1)) FLOW_CORNER=$(corner) \
  FLOW_CORNER_NAME=$(CELL_CORNER_$(corner)) $(layout) flow/views.tcl $(call log,$1,views,$(corner)) &&) \
  cp $(BUILD)/$1/final/$1.gds $(BUILD)/$1/views/
equivalence_command = $(prove_equivalence) $(call log,$1,equivalence,equivalence)

# STAGE RULES
define stage_rules
$(BUILD)/$1/$2/inputs.sha256: FORCE $(call $2_after,$1)
	@mkdir -p $$(@D)
	@{ echo "$(call $2_tools)"; sha256sum $(call $2_reads,$1); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$1/$2/done.sha256: $(BUILD)/$1/$2/inputs.sha256
	@if cmp -s $$< $$@; then touch $$@; else \
	  echo "$1 $2: running, log in build/$1/$2"; rm -f $$@ $(BUILD)/$1/$2/*.log; \
	  ( export $(call stage_env,$1,$2); $(call $2_command,$1) ) \
	    || { tail -n 30 $(BUILD)/$1/$2/*.log; echo "$1 $2: failed"; exit 1; }; \
	  cp $$< $$@; echo "$1 $2: done in $$$$SECONDS s"; fi
endef

$(foreach design,$(DESIGNS),$(foreach stage,$(STAGES_$(design)),$(eval $(call stage_rules,$(design),$(stage)))))
$(eval $(call stage_rules,wse_stripe,views))
$(eval $(call stage_rules,wse_stripe,equivalence))

# TARGETS
.PHONY: all FORCE ci-flow $(DESIGNS) wse_stripe-views $(foreach design,$(DESIGNS),$(addprefix $(design)-,$(STAGES_$(design))))
FORCE:

all: $(DESIGNS)

wse_stripe: $(BUILD)/wse_stripe/final/done.sha256 $(BUILD)/wse_stripe/views/done.sha256
neiva_wse: $(BUILD)/neiva_wse/final/done.sha256 $(BUILD)/neiva_wse/views/done.sha256

$(foreach design,$(DESIGNS),$(foreach stage,$(STAGES_$(design)),$(eval $(design)-$(stage): $(BUILD)/$(design)/$(stage)/done.sha256)))
wse_stripe-views: $(BUILD)/wse_stripe/views/done.sha256

# The partition through global placement, then its netlist proved against the RTL.
ci-flow: $(BUILD)/wse_stripe/global/done.sha256 $(BUILD)/wse_stripe/equivalence/done.sha256

# SIZE BY UNIT
# Each level synthesized again with its module borders kept, for its cells by unit in
# build/DESIGN/units/units.txt. UNIT_PARAMETERS overrides parameters of the level for a
# study (LANES=2), and UNIT_OUT names the folder of such a run.
UNIT_PARAMETERS ?=
UNIT_OUT ?= units
define unit_rule
.PHONY: $1-units
$1-units:
	@mkdir -p $(BUILD)/$1/$(UNIT_OUT)
	@( export $(call stage_env,$1,$(UNIT_OUT)) UNIT_PARAMETERS="$(UNIT_PARAMETERS)"; \
	  $(unit_size) $(call log,$1,$(UNIT_OUT),units) ) || { tail -n 30 $(BUILD)/$1/$(UNIT_OUT)/units.log; exit 1; }
	@cat $(BUILD)/$1/$(UNIT_OUT)/units.txt
endef
$(foreach design,$(DESIGNS),$(eval $(call unit_rule,$(design))))

# CAPTURE HOLD REPORT
# Hold between the register port's flops and the core's on the routed top, in one mode at
# one corner, from the layout tool's own timer. It reports and judges nothing.
CAPTURE_MODE ?= scan_capture
CAPTURE_CORNER ?= fast
.PHONY: report-capture
report-capture: neiva_wse
	@mkdir -p $(BUILD)/neiva_wse/capture
	@( export $(call stage_env,neiva_wse,capture) FLOW_MODE=$(CAPTURE_MODE) FLOW_CORNER=$(CAPTURE_CORNER); \
	  $(layout) flow/capture_paths.tcl > $(BUILD)/neiva_wse/capture/$(CAPTURE_MODE)_$(CAPTURE_CORNER).log 2>&1 ) \
	  || { tail -n 20 $(BUILD)/neiva_wse/capture/$(CAPTURE_MODE)_$(CAPTURE_CORNER).log; exit 1; }
	@cat $(BUILD)/neiva_wse/capture/capture_hold_$(CAPTURE_CORNER).txt

# ADDED CELLS REPORT
# The cells that layout adds to each level's synthesized netlist, by class and by the stage
# that added them, from the DEF of every stage. ADDED_CELLS_BUILD names another build to
# read. It reports and judges nothing.
ADDED_CELLS_BUILD ?= $(BASE_1_1)/build
added_cells_lefs = $(KIT_CELL_LEF) $(KIT_MACRO_LEFS) $(ADDED_CELLS_BUILD)/wse_stripe/views/wse_stripe.lef
.PHONY: report-added-cells
report-added-cells:
	@mkdir -p $(BUILD)/added_cells
	@$(foreach design,$(DESIGNS),python3 flow/added_cells.py --build $(ADDED_CELLS_BUILD) --design $(design) \
	  $(foreach lef,$(added_cells_lefs),--lef $(lef)) --out $(BUILD)/added_cells/$(design).txt && echo &&) true

# LAYOUT FIGURES
# The outline, west pins, TopMetal2 straps and signal wire by layer that the integration
# notes quote, from both levels' final DEFs. LAYOUT_FIGURES_BUILD names another build to
# read. It reports and judges nothing.
LAYOUT_FIGURES_BUILD ?= $(BUILD)
.PHONY: report-layout-figures
report-layout-figures:
	@mkdir -p $(BUILD)/layout_figures
	@python3 flow/layout_figures.py --top $(LAYOUT_FIGURES_BUILD)/neiva_wse/patch/neiva_wse.def \
	  --partition $(LAYOUT_FIGURES_BUILD)/wse_stripe/patch/wse_stripe.def | tee $(BUILD)/layout_figures/figures.txt

# SPARE CELLS REPORT
# The spare gates of both levels by type and by cluster, written to runs/spare_cells.txt from
# the ECO's lists. It reports and judges nothing.
.PHONY: report-spares
report-spares: wse_stripe neiva_wse
	@python3 flow/spare_report.py $(foreach design,$(DESIGNS),--level $(design) $(BUILD)/$(design)/patch/spares.txt) \
	  --out runs/spare_cells.txt
	@grep -A 20 "By type" runs/spare_cells.txt | head -n 40

# TOP VIEWS AND MASK LIST
include flow/top_views.mk
include flow/mask_list.mk

# OWN CHECKS
include checks/checks.mk
include checks/own.mk
include checks/top.mk
include checks/power.mk
include checks/scan_shift.mk
include checks/patterns.mk
include checks/release.mk
include checks/antenna.mk
include checks/partition_unchanged.mk
include checks/top_abstract.mk
include tests/sram_model/sram_model.mk
include tests/stream_pause/stream_pause.mk
include tests/capture_skew/capture_skew.mk
include tests/group_gates/group_gates.mk
include atpg/atpg.mk
include tests/stil/stil.mk

# CONTINUOUS INTEGRATION
# The steps, their order and the closing count are in checks/ci.sh.
.PHONY: ci
ci:
	@bash checks/ci.sh

# CLEAN
.PHONY: $(foreach design,$(DESIGNS),clean-$(design))
$(foreach design,$(DESIGNS),$(eval clean-$(design): ; rm -rf $(BUILD)/$(design)))
