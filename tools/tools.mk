# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
# Settings that only the layout tool takes, one file a level, sourced by every layout stage.
FLOW_HOOKS := tools/hooks
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
synthesize = gatesyn $(SYNTH_SCRIPT)
# The same synthesis with module borders kept, for the cells of each unit.
unit_size = gatesyn tools/unit_size.tcl

# LAYOUT
LAYOUT_VERSION := $(shell laypnr --version 2>&1)
layout = laypnr -threads $(THREADS) -no_splash -exit
route_layout = laypnr -threads $(ROUTE_THREADS) -no_splash -exit
# Flat timing of both levels, with the partition's parasitics read under each instance.
time_flat = laypnr -threads $(THREADS) -no_splash -exit

# PICTURES
# The layout tool draws no pictures, so OpenROAD's GUI renders them from a DEF.
PICTURE_VERSION := $(shell openroad -version 2>&1 | head -n 1)
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

# SIMULATION
simulate = poppy sim --threads $(THREADS) --seed 1 --top $1 -f $2
simulate_netlist = $(call simulate,$1,$2) -nospecify
# Net activity under scope $4 as SAIF in $3, counted from $5 ps to the end of the run.
simulate_activity = $(call simulate_netlist,$1,$2) --activity $3 --activity-scope $4 --activity-from $5

# GDS
# KLayout merges the routed DEF with the cells' layouts.
GDS_VERSION := $(shell klayout -v 2>&1)
merge_gds = klayout -zz -r

# EQUIVALENCE
EQUIVALENCE_SCRIPT := tools/equivalence.sh
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1)
prove_equivalence = sh $(EQUIVALENCE_SCRIPT)
