THREADS ?= 4
BUILD ?= build
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

# PLATFORM
PLATFORM := $(FLOW_HOME)/platforms/asap7
VT := LVT RVT SLVT
LIB_GROUPS := SEQ INVBUF SIMPLE AO OA
SLOW_LIBS := $(foreach vt,$(VT),$(foreach group,$(LIB_GROUPS),\
    $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
# The later SIMPLE_RVT_FF file lacks some arcs; the platform's own list takes the first.
FAST_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,$(VT),$(foreach group,$(LIB_GROUPS),\
    $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*))))
TYPICAL_LIBS := $(foreach vt,$(VT),$(foreach group,$(LIB_GROUPS),\
    $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

include tools/tools.mk

# LEVELS
# A level's sources are those that its design description lists.
design-files = $(if $(wildcard designs/$1.json),\
    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))'))

lane_DESIGN := rxeq_lane
lane_RTL := $(call design-files,rxeq_lane)
lane_SDC ?= constraints/rxeq_lane.func.sdc
lane_FLOW_SDC ?= constraints/rxeq_lane.flow.sdc
lane_PARAMETERS := HIDDEN=2
lane_BLACKBOXES :=
lane_EXTRA_LEFS :=
lane_EXTRA_LIBS :=

# DERIVATIVE
# DERIVATIVE=1 builds the top of the 1.7:1 outline, from its own design
# description and layout settings, in a build folder of its own. Without it
# make builds the top of release 1.1.
DERIVATIVE ?= 0
ifeq ($(DERIVATIVE),1)
override BUILD := $(BUILD)/derivative
top_VARIANT := rxeq_top_derivative
else
top_VARIANT := rxeq_top
endif

top_DESIGN := rxeq_top
top_RTL := $(call design-files,$(top_VARIANT))
top_SDC ?= constraints/rxeq_top.func.sdc
top_FLOW_SDC ?= constraints/rxeq_top.flow.sdc
top_PARAMETERS := HIDDEN=2
top_BLACKBOXES := rxeq_lane
top_EXTRA_LEFS :=
top_EXTRA_LIBS :=

-include flow/rxeq_top/settings.mk

STAGE_SCRIPTS := flow/setup.tcl

# $(call level-rules,LEVEL): the stages of one level, each redone when the
# content of what it reads changes
define level-rules
$1_DIR := $(BUILD)/$($1_DESIGN)
$1_SETTINGS := flow/$(or $($1_VARIANT),$($1_DESIGN))/config.tcl
$1_CONSTRAINTS = $$($1_SDC) $$($1_FLOW_SDC) $$(wildcard constraints/$($1_DESIGN).tcl)
$1_VIEWS = $$($1_EXTRA_LEFS) $$($1_EXTRA_LIBS)

$$($1_DIR)/1_synth.stamp: $$($1_VIEWS) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$($1_RTL) $$($1_CONSTRAINTS) tools/synth.tcl $$($1_VIEWS) \
	    --words "$$($1_PARAMETERS) $$($1_BLACKBOXES) $(VT) $$(SYNTH_WORDS)"

$$($1_DIR)/1_synth.v: $$($1_DIR)/1_synth.stamp
	$$(call synthesize,$1)

$$($1_DIR)/2_floorplan.stamp: $$($1_DIR)/1_synth.v FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_VIEWS) $(STAGE_SCRIPTS) flow/floorplan.tcl \
	    --settings $$($1_SETTINGS) --sections COMMON FLOORPLAN

$$($1_DIR)/2_floorplan.odb $$($1_DIR)/2_floorplan.def &: $$($1_DIR)/2_floorplan.stamp
	$$(call layout-stage,$1,floorplan,,$$($1_DIR)/2_floorplan)

$$($1_DIR)/3_pins.stamp: $$($1_DIR)/2_floorplan.odb FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_EXTRA_LIBS) $(STAGE_SCRIPTS) flow/pins.tcl \
	    flow/scripts/pinplan.py --settings $$($1_SETTINGS) --sections COMMON PINS

$$($1_DIR)/3_pins.odb $$($1_DIR)/3_pins.def &: $$($1_DIR)/3_pins.stamp
	$$(call layout-stage,$1,pins,$$($1_DIR)/2_floorplan,$$($1_DIR)/3_pins)

$$($1_DIR)/4_pdn.stamp: $$($1_DIR)/3_pins.odb FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_EXTRA_LIBS) $(STAGE_SCRIPTS) flow/pdn.tcl \
	    --settings $$($1_SETTINGS) --sections COMMON "POWER GRID"

$$($1_DIR)/4_pdn.odb $$($1_DIR)/4_pdn.def &: $$($1_DIR)/4_pdn.stamp
	$$(call layout-stage,$1,pdn,$$($1_DIR)/3_pins,$$($1_DIR)/4_pdn)

$$($1_DIR)/5_scan.stamp: $$($1_DIR)/4_pdn.odb FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_EXTRA_LIBS) $(STAGE_SCRIPTS) flow/scan_swap.tcl \
	    --settings $$($1_SETTINGS) --sections COMMON SCAN

$$($1_DIR)/5_scan.odb $$($1_DIR)/5_scan.def &: $$($1_DIR)/5_scan.stamp
	$$(call layout-stage,$1,scan_swap,$$($1_DIR)/4_pdn,$$($1_DIR)/5_scan)

$$($1_DIR)/6_place.stamp: $$($1_DIR)/5_scan.odb FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_EXTRA_LIBS) $(STAGE_SCRIPTS) flow/place.tcl \
	    --settings $$($1_SETTINGS) --sections COMMON SCAN PLACEMENT

$$($1_DIR)/6_place.odb $$($1_DIR)/6_place.def &: $$($1_DIR)/6_place.stamp
	$$(call layout-stage,$1,place,$$($1_DIR)/5_scan,$$($1_DIR)/6_place)

$$($1_DIR)/6_place.report.stamp: $$($1_DIR)/6_place.odb FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_EXTRA_LIBS) $(STAGE_SCRIPTS) flow/report.tcl \
	    --settings $$($1_SETTINGS) --sections COMMON REPORTS

$$($1_DIR)/6_place.timing.rpt: $$($1_DIR)/6_place.report.stamp
	$$(call layout-stage,$1,report,$$($1_DIR)/6_place,$$($1_DIR)/6_place.report)

$$($1_DIR)/6_place.abstract.stamp: $$($1_DIR)/6_place.odb FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_EXTRA_LIBS) $(STAGE_SCRIPTS) flow/abstract.tcl \
	    --settings $$($1_SETTINGS) --sections COMMON

$$($1_DIR)/$($1_DESIGN).lef: $$($1_DIR)/6_place.abstract.stamp
	$$(call layout-stage,$1,abstract,$$($1_DIR)/6_place,$$($1_DIR)/6_place.abstract)

$$($1_DIR)/$($1_DESIGN)_slow.lib: $$($1_DIR)/6_place.abstract.stamp flow/view.tcl
	$$(call view-stage,$1,slow,$(SLOW_LIBS) $$($1_EXTRA_LIBS))

$$($1_DIR)/$($1_DESIGN)_fast.lib: $$($1_DIR)/6_place.abstract.stamp flow/view.tcl
	$$(call view-stage,$1,fast,$(FAST_LIBS) $$($1_FAST_EXTRA_LIBS))

$$($1_DIR)/$($1_DESIGN)_typical.lib: $$($1_DIR)/6_place.abstract.stamp flow/view.tcl
	$$(call view-stage,$1,typical,$(TYPICAL_LIBS) $$($1_TYPICAL_EXTRA_LIBS))

$$($1_DIR)/7_cts.stamp: $$($1_DIR)/6_place.odb $$($1_FAST_EXTRA_LIBS) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_VIEWS) $$($1_FAST_EXTRA_LIBS) $(STAGE_SCRIPTS) \
	    flow/cts.tcl --settings $$($1_SETTINGS) --sections COMMON "CLOCK TREE"

$$($1_DIR)/7_cts.odb $$($1_DIR)/7_cts.def &: $$($1_DIR)/7_cts.stamp
	$$(call layout-stage,$1,cts,$$($1_DIR)/6_place,$$($1_DIR)/7_cts,both)

$$($1_DIR)/8_route.stamp: $$($1_DIR)/7_cts.odb $$($1_FAST_EXTRA_LIBS) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_VIEWS) $$($1_FAST_EXTRA_LIBS) $(STAGE_SCRIPTS) \
	    flow/route.tcl --settings $$($1_SETTINGS) --sections COMMON "CLOCK TREE" ROUTING

$$($1_DIR)/8_route.odb $$($1_DIR)/8_route.def &: $$($1_DIR)/8_route.stamp
	$$(call layout-stage,$1,route,$$($1_DIR)/7_cts,$$($1_DIR)/8_route,both)

$$($1_DIR)/9_final.stamp: $$($1_DIR)/8_route.odb $$($1_FAST_EXTRA_LIBS) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< $$($1_CONSTRAINTS) $$($1_VIEWS) $$($1_FAST_EXTRA_LIBS) $(STAGE_SCRIPTS) \
	    flow/final.tcl --settings $$($1_SETTINGS) --sections COMMON

$$($1_DIR)/9_final.odb $$($1_DIR)/9_final.def $$($1_DIR)/9_final.spef $$($1_DIR)/9_final.v &: $$($1_DIR)/9_final.stamp
	$$(call layout-stage,$1,final,$$($1_DIR)/8_route,$$($1_DIR)/9_final,both)

# HAND-OFF VIEWS
# The routed level's views, each corner's timing view from a session of its own.
$1_FINAL := $$($1_DIR)/final
$1_HANDOFF := $$($1_FINAL)/$($1_DESIGN).gds $$($1_FINAL)/$($1_DESIGN).lef \
    $$(foreach corner,slow typical fast,$$($1_FINAL)/$($1_DESIGN)_$$(corner).lib) \
    $$($1_FINAL)/$($1_DESIGN).v $$($1_FINAL)/$($1_DESIGN).def $$($1_FINAL)/$($1_DESIGN).spef \
    $$(foreach mode,func shift,$$($1_FINAL)/$($1_DESIGN).$$(mode).sdc)

$$($1_FINAL)/views.stamp: $$($1_DIR)/9_final.odb $$($1_FAST_EXTRA_LIBS) $$($1_TYPICAL_EXTRA_LIBS) FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$($1_DIR)/9_final.odb $$($1_DIR)/9_final.spef $$($1_CONSTRAINTS) \
	    $$($1_VIEWS) $$($1_FAST_EXTRA_LIBS) $$($1_TYPICAL_EXTRA_LIBS) $(STAGE_SCRIPTS) flow/abstract.tcl flow/view.tcl

$$($1_FINAL)/$($1_DESIGN).lef: export ABSTRACT_LEF = $$@
$$($1_FINAL)/$($1_DESIGN).lef: $$($1_FINAL)/views.stamp
	$$(call layout-stage,$1,abstract,$$($1_DIR)/9_final,$$($1_FINAL)/abstract)

$$($1_FINAL)/$($1_DESIGN)_slow.lib: $$($1_FINAL)/views.stamp
	$$(call final-view,$1,slow,$(SLOW_LIBS) $$($1_EXTRA_LIBS))

$$($1_FINAL)/$($1_DESIGN)_typical.lib: $$($1_FINAL)/views.stamp
	$$(call final-view,$1,typical,$(TYPICAL_LIBS) $$($1_TYPICAL_EXTRA_LIBS))

$$($1_FINAL)/$($1_DESIGN)_fast.lib: $$($1_FINAL)/views.stamp
	$$(call final-view,$1,fast,$(FAST_LIBS) $$($1_FAST_EXTRA_LIBS))

$$($1_FINAL)/$($1_DESIGN).v $$($1_FINAL)/$($1_DESIGN).def $$($1_FINAL)/$($1_DESIGN).spef &: \
    $$($1_DIR)/9_final.v $$($1_DIR)/9_final.def $$($1_DIR)/9_final.spef
	@mkdir -p $$($1_FINAL)
	cp $$($1_DIR)/9_final.v $$($1_FINAL)/$($1_DESIGN).v
	cp $$($1_DIR)/9_final.def $$($1_FINAL)/$($1_DESIGN).def
	cp $$($1_DIR)/9_final.spef $$($1_FINAL)/$($1_DESIGN).spef

$$($1_FINAL)/$($1_DESIGN).%.sdc: constraints/$($1_DESIGN).%.sdc $$($1_CONSTRAINTS) $$($1_DIR)/9_final.odb flow/mode_sdc.tcl
	$$(call mode-sdc,$1,$$*,$$@)

$$($1_FINAL)/gds.stamp: $$($1_DIR)/9_final.odb $$($1_GDS_FILES) FORCE
	@mkdir -p $$($1_FINAL)
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$($1_DIR)/9_final.odb $$($1_GDS_FILES) tools/gds.tcl

$$($1_FINAL)/$($1_DESIGN).gds: $$($1_FINAL)/gds.stamp
	$$(call layout-gds,$1,$$($1_DIR)/9_final.def,$$@,$(CELL_GDS) $$($1_GDS_FILES))

$$($1_DIR)/9_final.picture.stamp: $$($1_DIR)/9_final.def FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< flow/picture.tcl

$$($1_DIR)/9_final.png: $$($1_DIR)/9_final.picture.stamp
	$$(call picture,$1,$$($1_DIR)/9_final.def,$$@)

$$($1_DIR)/6_place.picture.stamp: $$($1_DIR)/6_place.def FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ --files $$< flow/picture.tcl

$$($1_DIR)/6_place.png: $$($1_DIR)/6_place.picture.stamp
	$$(call picture,$1,$$($1_DIR)/6_place.def,$$@)

.PHONY: $1-synth $1-floorplan $1-pins $1-pdn $1-scan $1-place $1-report $1-picture $1-abstract $1-outline $1-all \
    $1-cts $1-route $1-final $1-handoff $1-script
$1-cts: $$($1_DIR)/7_cts.odb
$1-route: $$($1_DIR)/8_route.odb
$1-final: $$($1_DIR)/9_final.odb
$1-handoff: $$($1_HANDOFF)

# A script of one's own on a stage's database, in the level's environment:
# make top-script SCRIPT=path/name FROM=7_cts (SCRIPT without .tcl, from flow/)
$1-script:
	$$(call layout-stage,$1,$$(SCRIPT),$$($1_DIR)/$$(FROM),$$($1_DIR)/$$(FROM).$$(notdir $$(SCRIPT)),both)
$1-synth: $$($1_DIR)/1_synth.v
$1-floorplan: $$($1_DIR)/2_floorplan.odb
$1-pins: $$($1_DIR)/3_pins.odb
$1-pdn: $$($1_DIR)/4_pdn.odb
$1-scan: $$($1_DIR)/5_scan.odb
$1-place: $$($1_DIR)/6_place.odb
$1-report: $$($1_DIR)/6_place.timing.rpt
$1-picture: $$($1_DIR)/6_place.png
$1-abstract: $$($1_DIR)/$($1_DESIGN).lef $$($1_DIR)/$($1_DESIGN)_slow.lib $$($1_DIR)/$($1_DESIGN)_fast.lib $$($1_DIR)/$($1_DESIGN)_typical.lib
$1-all: $1-place $1-report $1-picture
$1-outline: $$($1_DIR)/5_scan.odb
	$(PYTHON) flow/scripts/outline.py $$($1_DIR)/5_scan.cells.json \
	    --settings $$($1_SETTINGS)
endef

$(eval $(call level-rules,lane))
$(eval $(call level-rules,top))

# PROJECT CHECKS
# What sign-off does not measure: utilization at placement, SLVT share,
# channels, routing layers and chains, the routed netlists against the RTL, the
# scan shift and four-state simulations, and timing, clock trees and Gray buses
# across the hierarchy at both corners in both modes.
.PHONY: check-lane check-top check-flat check-scan check-fourstate check-survivors checks signoff
check-lane: lane-handoff
	$(PYTHON) scripts/physical.py utilization rxeq_lane $(lane_DIR)/6_place.def
	$(foreach check,slvt layers chains,$(PYTHON) scripts/physical.py $(check) rxeq_lane $(lane_FINAL)/rxeq_lane.def \
	    --record $(lane_DIR)/6_place.chains.tsv &&) true
	$(call equivalence,lane)

check-top: top-handoff
	$(PYTHON) scripts/physical.py utilization rxeq_top $(top_DIR)/6_place.def --lef $(top_LANE_LEF)
	$(foreach check,slvt channels layers chains,$(PYTHON) scripts/physical.py $(check) rxeq_top $(top_FINAL)/rxeq_top.def \
	    --lef $(top_LANE_LEF) --record $(top_DIR)/6_place.chains.tsv &&) true
	$(call equivalence,top,--synthesized $(top_DIR)/1_synth.v)

check-flat: lane-handoff top-handoff
	$(call flat-timing,func,slow,$(SLOW_LIBS) $(SRAM_LIBS))
	$(call flat-timing,func,fast,$(FAST_LIBS) $(SRAM_LIBS))
	$(call flat-timing,shift,slow,$(SLOW_LIBS) $(SRAM_LIBS))
	$(call flat-timing,shift,fast,$(FAST_LIBS) $(SRAM_LIBS))
	$(PYTHON) scripts/timing/corners.py $(BUILD)/timing --mode func --corners slow fast \
	    --output $(BUILD)/timing/func_corners.rst

check-scan: lane-handoff top-handoff
	BUILD=$(BUILD) bash tests/scan/run.sh

check-fourstate:
	BUILD=$(BUILD) DESIGN=designs/$(top_VARIANT).json bash tests/fourstate/run.sh

check-survivors:
	bash tests/survivors/run.sh $(if $(filter 1,$(DERIVATIVE)),derivative,release)

checks: check-lane check-top check-flat check-scan check-fourstate check-survivors

# HAND-OFF
# What the chip team takes from the routed levels: the top's GDS with the
# partitions merged, its abstract with the M8 straps as pins, its timing models
# at three corners, the netlists, the parasitics, the constraints by mode and
# corner with the port budgets as numbers, a clock report and a pin map. ASAP7
# has one set of extraction rules, so each level has one SPEF for every corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
slow_HANDOFF_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)
typical_HANDOFF_LIBS = $(TYPICAL_LIBS) $(SRAM_LIBS)
fast_HANDOFF_LIBS = $(FAST_LIBS) $(SRAM_LIBS)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rxeq_top.$(mode).$(corner).sdc))
HANDOFF_FILES := $(HANDOFF)/rxeq_top.gds $(HANDOFF)/rxeq_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rxeq_top_$(corner).lib) \
    $(HANDOFF)/rxeq_top.v $(HANDOFF)/rxeq_lane.v $(HANDOFF)/rxeq_top.spef $(HANDOFF)/rxeq_lane.spef \
    $(HANDOFF_SDC) $(HANDOFF)/clocks.rst $(HANDOFF)/pins.rst $(HANDOFF)/chains.rst $(HANDOFF)/budgets.rst

.PHONY: handoff check-model check-model-planted trial-instance
handoff: $(HANDOFF_FILES)

$(HANDOFF)/rxeq_top.gds: $(top_FINAL)/rxeq_top.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/rxeq_top.lef: $(top_FINAL)/rxeq_top.lef scripts/handoff.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff.py lef $< $@ --tech-lef $(TECH_LEF)

# The level's own views leave out the scan inputs' setup, which the layout's
# constraints take off, so the hand-off models are written again with it, from
# the flat block as the hand-off SDC is.
$(HANDOFF)/rxeq_top_%.lib: flow/handoff_view.tcl $(HANDOFF)/rxeq_top.lef scripts/handoff.py \
    $(HANDOFF)/rxeq_top.v $(HANDOFF)/rxeq_lane.v $(HANDOFF)/rxeq_top.spef $(HANDOFF)/rxeq_lane.spef
	$(call handoff-view,$*,$($*_HANDOFF_LIBS),$@.new)
	$(PYTHON) scripts/handoff.py liberty $@.new --lef $(HANDOFF)/rxeq_top.lef
	mv $@.new $@

$(HANDOFF)/rxeq_top.v $(HANDOFF)/rxeq_top.spef: $(HANDOFF)/%: $(top_FINAL)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/rxeq_lane.v $(HANDOFF)/rxeq_lane.spef: $(HANDOFF)/%: $(lane_FINAL)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

# $(call handoff-mode-rules,MODE,CORNER): one constraint file from the flat block
define handoff-mode-rules
$(HANDOFF)/rxeq_top.$1.$2.sdc $(HANDOFF)/flat/$1.$2.ports.tsv $(HANDOFF)/flat/$1.$2.clocks.tsv &: \
    constraints/rxeq_top.$1.sdc constraints/rxeq_top.tcl constraints/rxeq_lane.$1.sdc constraints/rxeq_lane.tcl \
    flow/handoff_sdc.tcl flow/handoff_ports.tcl \
    $(HANDOFF)/rxeq_top.v $(HANDOFF)/rxeq_lane.v $(HANDOFF)/rxeq_top.spef $(HANDOFF)/rxeq_lane.spef
	$$(call handoff-sdc,$1,$2,$$($2_HANDOFF_LIBS))

$(HANDOFF)/model/$1.$2.ports.tsv: $(HANDOFF)/rxeq_top_$2.lib $(HANDOFF)/rxeq_top.$1.$2.sdc \
    $(HANDOFF)/model/wrapper.v flow/handoff_model.tcl flow/handoff_ports.tcl
	$$(call handoff-model,$1,$2,$$($2_HANDOFF_LIBS),$(HANDOFF)/rxeq_top_$2.lib,$(HANDOFF)/model/$1.$2)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff-mode-rules,$(mode),$(corner)))))

$(HANDOFF)/clocks.rst: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/flat/func.$(corner).clocks.tsv $(HANDOFF)/rxeq_top_$(corner).lib)
	$(PYTHON) scripts/handoff.py clocks $(filter %.tsv,$^) --model-dir $(HANDOFF) --cell rxeq_top --output $@

$(HANDOFF)/pins.rst: $(HANDOFF)/rxeq_top.lef scripts/handoff.py
	$(PYTHON) scripts/handoff.py pins $< --output $@

$(HANDOFF)/chains.rst: $(top_DIR)/6_place.chains.tsv $(lane_DIR)/6_place.chains.tsv scripts/handoff.py
	$(PYTHON) scripts/handoff.py chains $(top_DIR)/6_place.chains.tsv $(lane_DIR)/6_place.chains.tsv --output $@

$(HANDOFF)/budgets.rst: $(HANDOFF_SDC) scripts/handoff.py
	$(PYTHON) scripts/handoff.py budgets $(HANDOFF_SDC) --output $@

# The integration notes include these tables. Refresh them from a new build.
INTEGRATION_TABLES := pins clocks chains budgets
.PHONY: integration-doc
# The derivative's tables go beside the release's, under names of their own.
INTEGRATION_PREFIX := $(if $(filter 1,$(DERIVATIVE)),integration_derivative_,integration_)
integration-doc: $(foreach table,$(INTEGRATION_TABLES),$(HANDOFF)/$(table).rst)
	$(foreach table,$(INTEGRATION_TABLES),cp $(HANDOFF)/$(table).rst doc/$(INTEGRATION_PREFIX)$(table).rst &&) true

# MODEL CHECK
# Every port's setup and hold slack through the timing model against the flat
# block's, in both modes at each corner, under the same hand-off constraints.
# A port with a set_max_delay bound (the resets) may only read pessimistic in
# the model, by any amount; every other port must agree within the tolerance.
MODEL_TOLERANCE := 5
MODEL_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

$(HANDOFF)/model/wrapper.v: $(HANDOFF)/rxeq_top.lef scripts/handoff.py
	@mkdir -p $(HANDOFF)/model
	$(PYTHON) scripts/handoff.py wrapper $< --module rxeq_top_model --output $@

check-model: $(foreach run,$(MODEL_RUNS),$(HANDOFF)/model/$(run).ports.tsv)
	$(PYTHON) scripts/handoff.py compare --tolerance $(MODEL_TOLERANCE) --report-dir $(HANDOFF)/model \
	    --block $(foreach run,$(MODEL_RUNS),$(HANDOFF)/flat/$(run).ports.tsv) \
	    --model $(foreach run,$(MODEL_RUNS),$(HANDOFF)/model/$(run).ports.tsv) \
	    --sdc $(foreach run,$(MODEL_RUNS),$(HANDOFF)/rxeq_top.$(run).sdc) \
	    --output $(HANDOFF)/model/check.summary

# The same comparison on a copy of the slow model with the rise and fall tables
# of one lane input's first setup arc raised by 50 ps; it must miss.
check-model-planted: $(HANDOFF)/model/func.slow.ports.tsv
	$(PYTHON) scripts/handoff.py plant $(HANDOFF)/rxeq_top_slow.lib $(HANDOFF)/model/planted/rxeq_top_slow.lib \
	    --port 'lane0_data[0]'
	$(call handoff-model,func,slow,$(slow_HANDOFF_LIBS),$(HANDOFF)/model/planted/rxeq_top_slow.lib,$(HANDOFF)/model/planted/func.slow)
	! $(PYTHON) scripts/handoff.py compare --tolerance $(MODEL_TOLERANCE) --report-dir $(HANDOFF)/model/planted \
	    --block $(HANDOFF)/flat/func.slow.ports.tsv --model $(HANDOFF)/model/planted/func.slow.ports.tsv \
	    --sdc $(HANDOFF)/rxeq_top.func.slow.sdc --output $(HANDOFF)/model/planted/check.summary

# TRIAL INSTANCE
# The block as a chip team first meets it: a fresh folder, the hand-off LEF,
# Liberty and SDC only, the block in a larger outline with a driver on every
# input and a load on every output, timed at its boundary. Not run in CI.
TRIAL := $(BUILD)/trial
TRIAL_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

$(TRIAL)/rxeq_chip.v: $(HANDOFF)/rxeq_top.lef $(HANDOFF)/rxeq_top_slow.lib scripts/handoff.py FORCE
	rm -rf $(TRIAL)
	@mkdir -p $(TRIAL)
	$(PYTHON) scripts/handoff.py trial $(HANDOFF)/rxeq_top.lef --lib $(HANDOFF)/rxeq_top_slow.lib \
	    --module rxeq_chip --output $@

define trial-rules
$(TRIAL)/$1.$2.log: $(TRIAL)/rxeq_chip.v $(HANDOFF)/rxeq_top.$1.$2.sdc $(HANDOFF)/rxeq_top_$2.lib flow/handoff_trial.tcl
	$$(call trial-instance,$1,$2,$$($2_HANDOFF_LIBS))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call trial-rules,$(mode),$(corner)))))

trial-instance: $(foreach run,$(TRIAL_RUNS),$(TRIAL)/$(run).log)
	@cat $(TRIAL)/*.summary

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, the
# partition first, and the project's own checks.
# The flat top has about 330,000 cells, and its checks ran out of memory with
# more jobs beside other runs: four at a time fit. SIGNOFF_FLAGS takes
# --release (the release bars) and --record (figures into runs/signoff.csv).
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
# Every step runs even when one before it fails, so that one run gives each
# level's verdict; make fails at the end if any did.
signoff: all
	@rc=0; \
	signoff run signoff/rxeq_lane.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || rc=1; \
	signoff run signoff/$(top_VARIANT).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || rc=1; \
	$(MAKE) checks || rc=1; \
	exit $$rc

.DELETE_ON_ERROR:
.PHONY: all clean-lane clean-top FORCE
all: lane-all lane-handoff top-all top-handoff

clean-lane:
	rm -rf $(lane_DIR)

clean-top:
	rm -rf $(top_DIR)

FORCE:

# README PICTURES
# Reduced copies of the placed layouts, drawn by the flow's picture stage. With
# DERIVATIVE=1 the derivative's top is drawn for its run record instead.
ifeq ($(DERIVATIVE),1)
doc/images/rxeq_top_derivative.png: $(BUILD)/rxeq_top/9_final.png
	@mkdir -p doc/images
	convert $< -resize 800x $@
else
doc/images/rxeq_top.png: $(BUILD)/rxeq_top/9_final.png
	@mkdir -p doc/images
	convert $< -resize 800x $@

doc/images/rxeq_lane.png: $(BUILD)/rxeq_lane/9_final.png
	@mkdir -p doc/images
	convert $< -resize 240x $@
endif

# STATIC-IR FEED POINTS
# The sign-off configuration's supply sources follow the top's M8 straps.
.PHONY: top-feed
top-feed: $(top_DIR)/4_pdn.def
	$(PYTHON) flow/scripts/feed_points.py $< --settings $(top_SETTINGS) --toml signoff/$(top_VARIANT).toml

.PHONY: pictures ci
ifeq ($(DERIVATIVE),1)
pictures: doc/images/rxeq_top_derivative.png
else
pictures: doc/images/rxeq_top.png doc/images/rxeq_lane.png
endif

# CHECKS
# The landing checks: specification and model tests, the bench with its
# mutants, the ppm simulation, the flow at full size, early sign-off and the
# floorplan check at every level.
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
