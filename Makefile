DESIGN := mre
READS ?= 5
THREADS := 4

# SPEED GRADE
# GRADE=fast builds the 1.50 GHz grade into folders of its own. What differs between the grades
# stands in the grade's settings file, which the constraints read as well.
GRADE ?= standard
export GRADE

# THREE-READ DERIVATIVE AND LOW-POWER LAYOUT
# READS=3 selects mre3, whose rules stand in mre3.mk and run the rules below in a tree of its own.
# LEVEL=mre_low_power selects the low-power layout of revision B in the same way, from low_power.mk.
ifeq ($(READS)$(MRE3_TREE_RUN),3)
include mre3.mk
else ifeq ($(LEVEL)$(LOW_POWER_TREE_RUN),mre_low_power)
include low_power.mk
else
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
$(if $(wildcard $(GRADE_SETTINGS)),,$(error no settings file $(GRADE_SETTINGS) for grade $(GRADE)))
GRADE_SUFFIX := $(if $(filter standard,$(GRADE)),,_$(GRADE))
TARGET := $(DESIGN)$(GRADE_SUFFIX)
BUILD := build/$(TARGET)
GRADE_DESIGN := $(if $(GRADE_SUFFIX),$(BUILD)/design.json)
CHECKS := build/checks$(GRADE_SUFFIX)
RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc)) $(GRADE_SETTINGS)
export FLOW_BUILD := $(BUILD)

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

.PHONY: synth floorplan pin-places place cts route eco gds report final-image timing image early check-floorplan test-check-floorplan FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes, never for a date alone.
define content_stamp
	@mkdir -p $(@D)/logs
	@{ md5sum $(1); echo "$(2)"; } | cmp -s - $@ || { md5sum $(1); echo "$(2)"; } > $@
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL) $(CONSTRAINTS) tools/synth.tcl flow/kit.tcl

synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),READS=$(READS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIS) $(BUILD) $(READS) $(RTL) > $(BUILD)/logs/synth.log 2>&1
	@grep -A3 "design hierarchy" $(BUILD)/synth_cells.rpt | grep cells

# FLOORPLAN
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(CONSTRAINTS) flow/kit.tcl flow/settings.tcl flow/setup.tcl \
  flow/scan.tcl flow/floorplan.tcl flow/power_grid.tcl flow/bumps.tcl

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1
	@cat $(BUILD)/floorplan.rpt

# PIN PLACES
# Every grade takes its signal pins from this file. It is written once from a released layout,
# which make pin-places PIN_SOURCE=path/to/final.def PIN_LABEL="release 1.0, commit 42ae73b" does.
PIN_PLACES := views/$(DESIGN).pins

pin-places:
	@test -n "$(PIN_SOURCE)" || { echo "pin-places needs PIN_SOURCE, the final DEF of a release"; exit 1; }
	@mkdir -p $(BUILD)/logs
	PIN_SOURCE=$(PIN_SOURCE) PIN_PLACES=$(PIN_PLACES) PIN_LABEL="$(PIN_LABEL)" $(LAYOUT) flow/write_pin_places.tcl \
	  > $(BUILD)/logs/pin_places.log 2>&1
	@tail -1 $(BUILD)/logs/pin_places.log
	@head -1 $(PIN_PLACES)

# PLACEMENT
PLACE_INPUTS := $(BUILD)/floorplan.odb $(CONSTRAINTS) flow/kit.tcl flow/settings.tcl flow/setup.tcl flow/place.tcl \
  flow/scan_stitch.tcl $(PIN_PLACES)

place: $(BUILD)/place.odb

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl > $(BUILD)/logs/place.log 2>&1

# CLOCK TREE
CTS_INPUTS := $(BUILD)/place.odb $(CONSTRAINTS) flow/kit.tcl flow/settings.tcl flow/setup.tcl flow/cts.tcl

cts: $(BUILD)/cts.odb

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(LAYOUT) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1
	@cat $(BUILD)/cts.rpt

# ROUTING
ROUTE_INPUTS := $(BUILD)/cts.odb $(CONSTRAINTS) flow/kit.tcl flow/settings.tcl flow/setup.tcl flow/route.tcl

route: $(BUILD)/route.odb

$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(LAYOUT) flow/route.tcl > $(BUILD)/logs/route.log 2>&1

# The routing stage writes final.odb and final.def too; an ECO writes them again.
$(BUILD)/final.def: $(BUILD)/route.odb
	@test -f $@

# ECO
# Run only where the routed design still misses setup or hold.
eco: $(BUILD)/route.odb
	$(LAYOUT) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1

# LAYOUT STREAM
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	FLOW_BUILD=$(BUILD) python3 flow/gds.py > $(BUILD)/logs/gds.log 2>&1
	@tail -1 $(BUILD)/logs/gds.log

# REPORTS
FINAL_REPORTS := flow/report_final.tcl flow/report_clock.tcl flow/report_cells.tcl

report: $(BUILD)/final_report.txt

$(BUILD)/final_report.txt: $(BUILD)/final.def $(CONSTRAINTS) $(FINAL_REPORTS)
	@for run in func:SS shift:SS func:FF shift:FF; do \
	  FLOW_MODE=$${run%:*} FLOW_CORNER=$${run#*:} $(LAYOUT) flow/report_final.tcl \
	    > $(BUILD)/logs/report_$${run%:*}_$${run#*:}.log 2>&1 || exit 1; \
	done
	@for corner in SS TT FF; do \
	  FLOW_STAGE=final FLOW_CORNER=$$corner $(LAYOUT) flow/report_clock.tcl > $(BUILD)/logs/report_clock_$$corner.log 2>&1 || exit 1; \
	done
	$(LAYOUT) flow/report_cells.tcl > $(BUILD)/logs/report_cells.log 2>&1
	@{ for run in func_SS shift_SS func_FF shift_FF; do echo "$$run"; head -4 $(BUILD)/final_timing_$$run.rpt; done; \
	   for corner in SS TT FF; do head -7 $(BUILD)/final_clock_$$corner.rpt; done; \
	   cat $(BUILD)/final_cells.rpt; \
	   echo "global route overflow: $$(cat $(BUILD)/route_congestion.rpt 2>/dev/null | wc -l) congestion report lines"; \
	   echo "router violations: $$(grep -ci 'violation type' $(BUILD)/route_drc.rpt)"; \
	   echo "antenna report lines: $$(cat $(BUILD)/route_antenna.rpt | wc -l)"; } > $@
	@cat $@

timing: $(BUILD)/place_timing.rpt

$(BUILD)/place_timing.rpt: $(BUILD)/place.odb $(CONSTRAINTS) flow/report_timing.tcl
	FLOW_STAGE=place $(LAYOUT) flow/report_timing.tcl > $(BUILD)/logs/place_timing.log 2>&1
	@head -2 $@

image: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=place openroad -no_splash -gui -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

final-image: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final openroad -no_splash -gui -exit flow/image.tcl > $(BUILD)/logs/final_image.log 2>&1

# CHECKS
early: $(BUILD)/place.odb
	signoff run signoff/$(TARGET).toml --early $(BUILD)/place.def --out build/signoff_early$(GRADE_SUFFIX)

check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/place.def CHECK_STAGE=place openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

test-check-floorplan:
	! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_STAGE=floorplan openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

include project.mk
include scripts/checks.mk
include revision_b.mk
include scripts/power_table.mk
endif
