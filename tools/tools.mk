# TOOLS
SYNTH := gatesyn
LAYOUT := laypnr
VIEWER := openroad

# SYNTHESIS SETTINGS
# leak_price weighs SLVT cells against their faster timing. Raise it when
# the SLVT share of cells passes the specification's 32%.
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_AIM ?= 0.92
SYNTH_KEEP_MODULES ?=
SYNTH_WORDS = $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_AIM) $(SYNTH_KEEP_MODULES)

# RECIPES
# $(call synthesize,LEVEL): the level's netlist and its reports
define synthesize
	@mkdir -p $(BUILD)/$($1_DESIGN)
	@echo "synthesis of $($1_DESIGN)"
	@env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    SLOW_LIBS="$(SLOW_LIBS)" SYNTH_EXTRA_LIBS="$($1_EXTRA_LIBS)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $($1_EXTRA_LEFS)" \
	    SYNTH_TOP=$($1_DESIGN) SYNTH_FILES="$($1_RTL)" SYNTH_SDC=$($1_SDC) \
	    SYNTH_PARAMETERS="$($1_PARAMETERS)" SYNTH_BLACKBOXES="$($1_BLACKBOXES)" \
	    SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_AIM=$(SYNTH_AIM) \
	    SYNTH_OUT=$(BUILD)/$($1_DESIGN) SYNTH_NETLIST=$(BUILD)/$($1_DESIGN)/1_synth.v \
	    $(SYNTH) tools/synth.tcl > $(BUILD)/$($1_DESIGN)/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$($1_DESIGN)/1_synth.log; exit 1; }
	@grep -E '\[(FLOW-04[0-6]|PROOF-001)\]' $(BUILD)/$($1_DESIGN)/1_synth.log || true
endef

# $(call layout-stage,LEVEL,SCRIPT,INPUT,RESULT[,both]): one stage from
# INPUT.odb (empty: the netlist) to RESULT.odb and RESULT.def, at the slow
# corner or, given both, at the slow and the fast corner
define layout-stage
	@echo "$2 of $($1_DESIGN): $4"
	@env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) LEVEL=$(or $($1_VARIANT),$($1_DESIGN)) DESIGN=$($1_DESIGN) \
	    SLOW_LIBS="$(SLOW_LIBS) $($1_EXTRA_LIBS)" \
	    FAST_LIBS="$(if $5,$(FAST_LIBS) $($1_FAST_EXTRA_LIBS))" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $($1_EXTRA_LEFS)" \
	    NETLIST=$(BUILD)/$($1_DESIGN)/1_synth.v SDC=$($1_FLOW_SDC) \
	    INPUT=$(if $3,$3.odb) RESULT=$4 VIEW_DIR=$(BUILD)/$($1_DESIGN) \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit flow/$2.tcl > $4.log 2>&1 \
	    || { tail -30 $4.log; exit 1; }
endef

# $(call picture,LEVEL,DEF,PNG): an image of a layout, drawn by the open tool
define picture
	@echo "picture of $($1_DESIGN): $3"
	@env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $($1_EXTRA_LEFS)" \
	    LAYOUT_DEF=$2 PICTURE=$3 \
	    $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $3.log 2>&1 \
	    || { tail -20 $3.log; exit 1; }
endef

# $(call view-stage,LEVEL,CORNER,LIBS): the level's timing view at one corner,
# in a session of its own so that no other corner's delays leak into it
define view-stage
	@echo "$2 view of $($1_DESIGN)"
	@env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) LEVEL=$(or $($1_VARIANT),$($1_DESIGN)) DESIGN=$($1_DESIGN) \
	    SLOW_LIBS="$3" VIEW_CORNER=$2 \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $($1_EXTRA_LEFS)" \
	    NETLIST=$(BUILD)/$($1_DESIGN)/1_synth.v SDC=$($1_FLOW_SDC) \
	    INPUT=$(BUILD)/$($1_DESIGN)/6_place.odb RESULT=$(BUILD)/$($1_DESIGN)/6_place.$2_view \
	    VIEW_DIR=$(BUILD)/$($1_DESIGN) \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit flow/view.tcl \
	    > $(BUILD)/$($1_DESIGN)/6_place.$2_view.log 2>&1 \
	    || { tail -30 $(BUILD)/$($1_DESIGN)/6_place.$2_view.log; exit 1; }
endef

# $(call final-view,LEVEL,CORNER,LIBS): the routed level's timing view at one
# corner, from its extracted parasitics, in a session of its own
define final-view
	@echo "$2 view of routed $($1_DESIGN)"
	@env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) LEVEL=$(or $($1_VARIANT),$($1_DESIGN)) DESIGN=$($1_DESIGN) \
	    SLOW_LIBS="$3" VIEW_CORNER=$2 \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $($1_EXTRA_LEFS)" \
	    NETLIST=$(BUILD)/$($1_DESIGN)/1_synth.v SDC=$($1_FLOW_SDC) \
	    INPUT=$(BUILD)/$($1_DESIGN)/9_final.odb SPEF=$(BUILD)/$($1_DESIGN)/9_final.spef \
	    RESULT=$(BUILD)/$($1_DESIGN)/final/$2_view VIEW_DIR=$(BUILD)/$($1_DESIGN)/final \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit flow/view.tcl \
	    > $(BUILD)/$($1_DESIGN)/final/$2_view.log 2>&1 \
	    || { tail -30 $(BUILD)/$($1_DESIGN)/final/$2_view.log; exit 1; }
endef

# $(call layout-gds,LEVEL,DEF,GDS,CELL_GDS): the layout as GDS with the cells'
# and blocks' own layouts; the SRAM models have none
define layout-gds
	@echo "GDS of $($1_DESIGN): $3"
	@env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) LEVEL=$(or $($1_VARIANT),$($1_DESIGN)) DESIGN=$($1_DESIGN) \
	    SLOW_LIBS="$(SLOW_LIBS) $($1_EXTRA_LIBS)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $($1_EXTRA_LEFS)" \
	    INPUT=$(BUILD)/$($1_DESIGN)/9_final.odb CELL_GDS="$4" GDS=$3 \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit tools/gds.tcl > $3.log 2>&1 \
	    || { tail -30 $3.log; exit 1; }
endef

# $(call mode-sdc,LEVEL,MODE,SDC): the mode's constraints as the routed level
# reads them, with the port budgets resolved against its clock tree
define mode-sdc
	@echo "$2 constraints of routed $($1_DESIGN)"
	@mkdir -p $(BUILD)/$($1_DESIGN)/final
	@env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) LEVEL=$(or $($1_VARIANT),$($1_DESIGN)) DESIGN=$($1_DESIGN) \
	    SLOW_LIBS="$(SLOW_LIBS) $($1_EXTRA_LIBS)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $($1_EXTRA_LEFS)" \
	    NETLIST=$(BUILD)/$($1_DESIGN)/1_synth.v SDC=constraints/$($1_DESIGN).$2.sdc \
	    INPUT=$(BUILD)/$($1_DESIGN)/9_final.odb SPEF=$(BUILD)/$($1_DESIGN)/9_final.spef \
	    RESULT=$(BUILD)/$($1_DESIGN)/final/$2_sdc MODE_SDC=$3 \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit flow/mode_sdc.tcl \
	    > $(BUILD)/$($1_DESIGN)/final/$2_sdc.log 2>&1 \
	    || { tail -30 $(BUILD)/$($1_DESIGN)/final/$2_sdc.log; exit 1; }
endef

# $(call flat-timing,MODE,CORNER,LIBS): setup and hold, clock trees and Gray
# buses of the flat hierarchy, one mode and corner a session
define flat-timing
	@mkdir -p $(BUILD)/timing
	@echo "flat timing of $1 at the $2 corner"
	@env TIMING_MODE=$1 TIMING_CORNER=$2 TIMING_LIBS="$3" \
	    TIMING_TOP_DIR=$(top_FINAL) TIMING_LANE_DIR=$(lane_FINAL) TIMING_REPORTS=$(BUILD)/timing \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit scripts/timing/all_checks.tcl \
	    > $(BUILD)/timing/$1_$2.log 2>&1; code=$$?; tail -n 4 $(BUILD)/timing/$1_$2.log; exit $$code
endef

# $(call equivalence,LEVEL[,OPTIONS]): the level's routed netlist against its RTL
define equivalence
	@echo "equivalence of $($1_DESIGN)"
	@env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) SLOW_LIBS="$(SLOW_LIBS)" \
	    PARAMETERS="$($1_PARAMETERS)" DESCRIPTION=designs/$(or $($1_VARIANT),$($1_DESIGN)).json \
	    tools/eqcheck.sh $($1_DESIGN) \
	    $($1_FINAL)/$($1_DESIGN).v $($1_DIR)/eqcheck $2
endef

# $(call handoff-sdc,MODE,CORNER,LIBS): the mode's constraints at one corner
# with the port budgets as numbers, the port slacks and the clock figures, from
# the flat block
define handoff-sdc
	@echo "$1 constraints of the flat rxeq_top at the $2 corner"
	@mkdir -p $(HANDOFF)/flat
	@env DESIGN=rxeq_top PARTITION=rxeq_lane HANDOFF_CORNER=$2 HANDOFF_LIBS="$3" \
	    HANDOFF_MACROS="$(notdir $(basename $(SRAM_LIBS)))" \
	    MODE_SOURCE=constraints/rxeq_top.$1.sdc MODE_SDC=$(HANDOFF)/rxeq_top.$1.$2.sdc \
	    TOP_NETLIST=$(HANDOFF)/rxeq_top.v PARTITION_NETLIST=$(HANDOFF)/rxeq_lane.v \
	    TOP_SPEF=$(HANDOFF)/rxeq_top.spef PARTITION_SPEF=$(HANDOFF)/rxeq_lane.spef \
	    PORT_SLACKS=$(HANDOFF)/flat/$1.$2.ports.tsv CLOCK_FIGURES=$(HANDOFF)/flat/$1.$2.clocks.tsv \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF)/flat/$1.$2.log 2>&1 || { tail -20 $(HANDOFF)/flat/$1.$2.log; exit 1; }
	@grep '^handoff_sdc' $(HANDOFF)/flat/$1.$2.log
endef

# $(call handoff-model,MODE,CORNER,CELL_LIBS,MODEL_LIB,RESULT): port slacks of
# the timing model in a wrapper, under the same constraints
define handoff-model
	@mkdir -p $(dir $5)
	@env CELL=rxeq_top CELL_LIBS="$3" MODEL_LIB=$4 WRAPPER=$(HANDOFF)/model/wrapper.v WRAPPER_TOP=rxeq_top_model \
	    MODE_SDC=$(HANDOFF)/rxeq_top.$1.$2.sdc RESULT=$5 \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit flow/handoff_model.tcl \
	    > $5.log 2>&1 || { tail -20 $5.log; exit 1; }
	@grep '^handoff_model' $5.log | tail -1
endef

# $(call trial-instance,MODE,CORNER,CELL_LIBS): the block from its hand-off
# views alone, placed in a chip outline with drivers and loads, timed at its
# boundary by the open tool
define trial-instance
	@echo "trial instance of rxeq_top in $1 at the $2 corner"
	@env TRIAL_DIR=$(TRIAL) HANDOFF_DIR=$(HANDOFF) MODE=$1 CORNER=$2 CELL_LIBS="$3" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" PLATFORM=$(PLATFORM) \
	    $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit flow/handoff_trial.tcl \
	    > $(TRIAL)/$1.$2.log 2>&1 || { tail -20 $(TRIAL)/$1.$2.log; exit 1; }
	@grep '^trial' $(TRIAL)/$1.$2.log
endef

# $(call handoff-view,CORNER,LIBS,LIB): the block's timing model at one
# corner from the flat block, in a session of its own, with the scan ports'
# setup timed
define handoff-view
	@echo "$1 timing model of the flat rxeq_top"
	@mkdir -p $(HANDOFF)/views
	@env DESIGN=rxeq_top PARTITION=rxeq_lane VIEW_CORNER=$1 VIEW_LIBS="$2" SDC=$(top_FLOW_SDC) \
	    TOP_NETLIST=$(HANDOFF)/rxeq_top.v PARTITION_NETLIST=$(HANDOFF)/rxeq_lane.v \
	    TOP_SPEF=$(HANDOFF)/rxeq_top.spef PARTITION_SPEF=$(HANDOFF)/rxeq_lane.spef MODEL_LIB=$3 \
	    $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit flow/handoff_view.tcl \
	    > $(HANDOFF)/views/$1.log 2>&1 || { tail -30 $(HANDOFF)/views/$1.log; exit 1; }
endef
