# OWN CHECKS
# LAYOUT_STAGE=place or cts runs the layout checks on an earlier stage, with parasitics estimated
# from the placement, and CHECK_BUILD runs them on a copy of the build folder. Revision B sets
# CHECK_BUILD to its ECO's folder, CHECKS to an output folder of its own and CHECK_RTL to its
# patched copy of the RTL.
CHECK_BUILD ?= $(BUILD)
CHECK_RTL ?= rtl
LAYOUT_STAGE ?= final
CHECKED_DEF := $(CHECK_BUILD)/$(LAYOUT_STAGE).def
CHECKED_SPEF := $(CHECKS)/$(LAYOUT_STAGE).spef
PARASITICS ?= $(if $(filter final route,$(LAYOUT_STAGE)),$(CHECKED_SPEF),placement)
PARASITIC_FILES := $(filter $(CHECKS)/%,$(PARASITICS))
SCAN_CHAINS := $(CHECK_BUILD)/scan_chains.txt
POWER_SOURCES := $(CHECK_BUILD)/power_sources.toml
CHECK_OPENROAD := openroad -no_splash -exit -threads $(THREADS)
RUN_CHECK := scripts/run_check.sh
VERILATE := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
CELL_MODELS := $(CHECKS)/cells.v
MACRO_MODELS := tb/macros/fakeram7_2048x39.v tb/macros/fakeram7_256x32.v
SHIFT_ACTIVITY := $(CHECKS)/shift.vcd
CHAIN_ARGUMENTS = $(shell awk '/^chain/ {printf "+length%d=%d +parity%d=%d ", $$2, $$7, $$2, $$8}' $(1))
# A bad input must make its check report a failed item. A run that stops early does not count.
EXPECT_FAILURE = grep -q '^FAIL  ' $(1) && echo "check failed on its bad input, as it should"

OWN_CHECKS := clocks cells scan shift-sim xprop shift-ir latency bist-netlist outline false-paths
.PHONY: own-checks test-own-checks $(addprefix check-,$(OWN_CHECKS)) $(addprefix test-check-,$(OWN_CHECKS)) \
  test-check-clock-slew ir-report test-ir-report

own-checks: $(addprefix check-,$(OWN_CHECKS))

test-own-checks: $(addprefix test-check-,$(OWN_CHECKS)) test-check-clock-slew test-ir-report

# SHARED INPUTS
# No check names a file of the flow as a prerequisite, since make would then run the flow to
# renew it. What is made from the layout follows its content through a stamp instead.
$(CHECKS)/%.stamp: FORCE
	@mkdir -p $(CHECKS)/logs
	@md5sum $(CHECK_BUILD)/$*.def | cmp -s - $@ || md5sum $(CHECK_BUILD)/$*.def > $@

$(CHECKS)/%.spef: $(CHECKS)/%.stamp scripts/extract.tcl
	CHECK_DEF=$(CHECK_BUILD)/$*.def CHECK_SPEF=$@ $(CHECK_OPENROAD) scripts/extract.tcl > $(CHECKS)/logs/extract_$*.log 2>&1

$(CHECKS)/%.v: $(CHECKS)/%.stamp scripts/write_netlist.tcl
	CHECK_DEF=$(CHECK_BUILD)/$*.def CHECK_NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl \
	  > $(CHECKS)/logs/netlist_$*.log 2>&1

$(CELL_MODELS): scripts/cell_models.tcl tb/cells/ICGx1_ASAP7_75t_L.v
	@mkdir -p $(CHECKS)/logs
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(CHECKS)/logs/cell_models.log 2>&1

# CLOCK TREE
CLOCK_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

define clock_runs
	@status=0; for run in $(CLOCK_RUNS); do \
	  CHECK_DEF=$(1) CHECK_PARASITICS="$(2)" CHECK_MODE=$${run%_*} CHECK_CORNER=$${run#*_} $(3) \
	    $(RUN_CHECK) $(4)/clocks_$$run.log $(CHECK_OPENROAD) scripts/check_clocks.tcl || status=1; \
	done; exit $$status
endef

check-clocks: $(PARASITIC_FILES)
	$(call clock_runs,$(CHECKED_DEF),$(PARASITICS),,$(CHECKS))

test-check-clocks: $(PARASITIC_FILES)
	! CHECK_MODE=func CHECK_CORNER=TT CHECK_DEF=$(CHECKED_DEF) CHECK_PARASITICS="$(PARASITICS)" \
	  CHECK_EDIT=tests/cases/clocks_bad/edit.tcl $(RUN_CHECK) $(CHECKS)/bad/clocks.log $(CHECK_OPENROAD) scripts/check_clocks.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/clocks.log)

# The weak buffer must fail the slew and nothing else.
test-check-clock-slew: $(PARASITIC_FILES)
	! CHECK_MODE=func CHECK_CORNER=SS CHECK_DEF=$(CHECKED_DEF) CHECK_PARASITICS="$(PARASITICS)" \
	  CHECK_EDIT=tests/cases/clock_slew_bad/edit.tcl $(RUN_CHECK) $(CHECKS)/bad/clock_slew.log $(CHECK_OPENROAD) scripts/check_clocks.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/clock_slew.log)
	@if grep '^FAIL  ' $(CHECKS)/bad/clock_slew.log | grep -v ' slew '; then echo "a check other than the slew failed"; exit 1; fi
	@echo "failed on the slew alone: $$(grep -c '^FAIL  .* slew ' $(CHECKS)/bad/clock_slew.log) slew lines"

# CELL MIX
check-cells:
	CHECK_DEF=$(CHECKED_DEF) CHECK_HOLD_LIST=$(CHECK_BUILD)/hold_cells.txt CHECK_REPLACED=$(CHECK_BUILD)/eco_replaced.txt $(RUN_CHECK) $(CHECKS)/cells.log $(CHECK_OPENROAD) scripts/check_cells.tcl

# The unloaded buffer must fail the count of outputs that drive nothing and nothing else.
test-check-cells:
	! CHECK_DEF=tests/cases/cells_bad/cells.def $(RUN_CHECK) $(CHECKS)/bad/cells.log $(CHECK_OPENROAD) scripts/check_cells.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/cells.log)
	! CHECK_DEF=tests/cases/cells_unloaded/cells.def $(RUN_CHECK) $(CHECKS)/bad/cells_unloaded.log $(CHECK_OPENROAD) scripts/check_cells.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/cells_unloaded.log)
	@if grep '^FAIL  ' $(CHECKS)/bad/cells_unloaded.log | grep -v ' drive nothing: '; then echo "a check other than the unloaded outputs failed"; exit 1; fi

# SCAN CHAINS
check-scan:
	CHECK_DEF=$(CHECKED_DEF) CHECK_SCAN_CHAINS=$(SCAN_CHAINS) $(RUN_CHECK) $(CHECKS)/scan.log $(CHECK_OPENROAD) scripts/check_scan.tcl

test-check-scan:
	! CHECK_DEF=$(CHECKED_DEF) CHECK_SCAN_CHAINS=$(SCAN_CHAINS) CHECK_EDIT=tests/cases/scan_bad/edit.tcl \
	  $(RUN_CHECK) $(CHECKS)/bad/scan.log $(CHECK_OPENROAD) scripts/check_scan.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/scan.log)

# SHIFT SIMULATION
# The activity of the passing run feeds the shift-mode IR drop check.
$(CHECKS)/shift/Vshift_tb: $(CHECKS)/$(LAYOUT_STAGE).v $(CELL_MODELS) tb/own/shift_tb.sv $(MACRO_MODELS)
	$(VERILATE) --trace --top-module shift_tb -Mdir $(CHECKS)/shift -o Vshift_tb tb/own/shift_tb.sv $(filter %.v,$^) \
	  > $(CHECKS)/logs/shift_build.log 2>&1

check-shift-sim: $(CHECKS)/shift/Vshift_tb
	$(RUN_CHECK) $(CHECKS)/shift_sim.log $< $(call CHAIN_ARGUMENTS,$(SCAN_CHAINS)) +dump=$(SHIFT_ACTIVITY)

$(CHECKS)/bad/shift.v: $(CHECKS)/$(LAYOUT_STAGE).stamp scripts/write_netlist.tcl tests/cases/shift_sim_bad/edit.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(CHECKED_DEF) CHECK_NETLIST=$@ CHECK_EDIT=tests/cases/shift_sim_bad/edit.tcl $(CHECK_OPENROAD) scripts/write_netlist.tcl \
	  > $(CHECKS)/logs/netlist_shift_bad.log 2>&1

$(CHECKS)/bad/shift/Vshift_tb: $(CHECKS)/bad/shift.v $(CELL_MODELS) tb/own/shift_tb.sv $(MACRO_MODELS)
	$(VERILATE) --top-module shift_tb -Mdir $(CHECKS)/bad/shift -o Vshift_tb tb/own/shift_tb.sv $(filter %.v,$^) \
	  > $(CHECKS)/logs/shift_bad_build.log 2>&1

test-check-shift-sim: $(CHECKS)/bad/shift/Vshift_tb
	! $(RUN_CHECK) $(CHECKS)/bad/shift_sim.log $< $(call CHAIN_ARGUMENTS,$(SCAN_CHAINS))
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/shift_sim.log)

# FOUR-STATE RESET
define file_list
	@mkdir -p $(dir $(2))
	ls $(1)/*.v tb/cells/*.v $(MACRO_MODELS) tb/own/xprop_tb.sv > $(2)
endef

check-xprop:
	$(call file_list,$(CHECK_RTL),$(CHECKS)/xprop/files.f)
	$(RUN_CHECK) $(CHECKS)/xprop/xprop.log $(SIMULATION) -f $(CHECKS)/xprop/files.f --top xprop_tb

# The bad cases patch a copy of the RTL.
define patched_rtl
	rm -rf $(1) && mkdir -p $(1) && cp -r $(CHECK_RTL) $(1)/
	patch -s -d $(1) -p1 < $(2)
endef

test-check-xprop:
	$(call patched_rtl,$(CHECKS)/bad/xprop,tests/cases/xprop_bad/fault.patch)
	$(call file_list,$(CHECKS)/bad/xprop/rtl,$(CHECKS)/bad/xprop/files.f)
	! $(RUN_CHECK) $(CHECKS)/bad/xprop/xprop.log $(SIMULATION) -f $(CHECKS)/bad/xprop/files.f --top xprop_tb
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/xprop/xprop.log)

# SHIFT-MODE IR DROP
# The timer's VCD reader takes a line that starts with # for a time, so a real value whose
# identifier code begins with # stops it (the bench's PERIOD got #!$ in one netlist). No cell
# sees the bench's real variables, so the activity that the drop check reads leaves them out.
SHIFT_CELL_ACTIVITY := $(CHECKS)/shift_cells.vcd

define cell_activity
	awk '/^[ \t]*\$$var real / { next } /^r/ { next } { print }' $(SHIFT_ACTIVITY) > $(SHIFT_CELL_ACTIVITY)
endef

check-shift-ir: check-shift-sim $(PARASITIC_FILES)
	$(cell_activity)
	CHECK_DEF=$(CHECKED_DEF) CHECK_PARASITICS="$(PARASITICS)" CHECK_ACTIVITY=$(SHIFT_CELL_ACTIVITY) \
	  CHECK_POWER_SOURCES=$(POWER_SOURCES) CHECK_OUTPUT=$(CHECKS)/shift_ir \
	  $(RUN_CHECK) $(CHECKS)/shift_ir.log $(CHECK_OPENROAD) scripts/check_shift_ir.tcl

test-check-shift-ir: check-shift-sim $(PARASITIC_FILES)
	$(cell_activity)
	! CHECK_DEF=$(CHECKED_DEF) CHECK_PARASITICS="$(PARASITICS)" CHECK_ACTIVITY=$(SHIFT_CELL_ACTIVITY) \
	  CHECK_POWER_SOURCES=tests/cases/shift_ir_bad/power_sources.toml CHECK_OUTPUT=$(CHECKS)/bad/shift_ir \
	  $(RUN_CHECK) $(CHECKS)/bad/shift_ir.log $(CHECK_OPENROAD) scripts/check_shift_ir.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/shift_ir.log)

# PASS-2 LATENCY
define latency_build
	@mkdir -p $(2)
	$(VERILATE) --top-module latency_tb -Mdir $(2) -o Vlatency_tb tb/own/latency_tb.sv $(1)/*.v tb/cells/*.v \
	  $(MACRO_MODELS) > $(2)/build.log 2>&1
endef

check-latency:
	$(call latency_build,$(CHECK_RTL),$(CHECKS)/latency)
	$(RUN_CHECK) $(CHECKS)/latency/latency.log $(CHECKS)/latency/Vlatency_tb

test-check-latency:
	$(call patched_rtl,$(CHECKS)/bad/latency,tests/cases/latency_bad/fault.patch)
	$(call latency_build,$(CHECKS)/bad/latency/rtl,$(CHECKS)/bad/latency)
	! $(RUN_CHECK) $(CHECKS)/bad/latency/latency.log $(CHECKS)/bad/latency/Vlatency_tb
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/latency/latency.log)

# MEMORY BIST ON THE NETLIST
$(CHECKS)/bist/Vbist_tb: $(CHECKS)/$(LAYOUT_STAGE).v $(CELL_MODELS) tb/own/bist_tb.sv $(MACRO_MODELS)
	$(VERILATE) --top-module bist_tb -Mdir $(CHECKS)/bist -o Vbist_tb tb/own/bist_tb.sv $(filter %.v,$^) \
	  > $(CHECKS)/logs/bist_build.log 2>&1

check-bist-netlist: $(CHECKS)/bist/Vbist_tb
	$(RUN_CHECK) $(CHECKS)/bist.log $<

BAD_MACRO_MODELS := tb/macros/fakeram7_2048x39.v tests/cases/bist_netlist_bad/fakeram7_256x32.v

$(CHECKS)/bad/bist/Vbist_tb: $(CHECKS)/$(LAYOUT_STAGE).v $(CELL_MODELS) tb/own/bist_tb.sv $(BAD_MACRO_MODELS)
	$(VERILATE) --top-module bist_tb -Mdir $(CHECKS)/bad/bist -o Vbist_tb tb/own/bist_tb.sv $(filter %.v,$^) \
	  > $(CHECKS)/logs/bist_bad_build.log 2>&1

test-check-bist-netlist: $(CHECKS)/bad/bist/Vbist_tb
	! $(RUN_CHECK) $(CHECKS)/bad/bist.log $<
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/bist.log)

# OUTLINE AND UTILIZATION
check-outline:
	@status=0; \
	CHECK_STAGE=floorplan CHECK_DEF=$(CHECK_BUILD)/floorplan.def $(RUN_CHECK) $(CHECKS)/outline_floorplan.log \
	  $(CHECK_OPENROAD) scripts/check_outline.tcl || status=1; \
	CHECK_STAGE=$(LAYOUT_STAGE) CHECK_DEF=$(CHECKED_DEF) $(RUN_CHECK) $(CHECKS)/outline.log \
	  $(CHECK_OPENROAD) scripts/check_outline.tcl || status=1; \
	exit $$status

test-check-outline:
	! CHECK_STAGE=final CHECK_DEF=tests/cases/outline_bad/outline.def $(RUN_CHECK) $(CHECKS)/bad/outline.log \
	  $(CHECK_OPENROAD) scripts/check_outline.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/outline.log)

# IR DROP REPORT
# The worst drop of each rail and where it lies, from the shift analysis that check-shift-ir leaves
# and from the functional analysis of the last sign-off run. No drop is held to a limit here, but a
# missing file or a line that does not parse fails.
SIGNOFF_IR ?= build/signoff_full$(GRADE_SUFFIX)/ir

ir-report:
	@mkdir -p $(CHECKS)
	@tclsh scripts/ir_report.tcl shift $(CHECKS)/shift_ir func $(SIGNOFF_IR) > $(CHECKS)/ir_report.txt; \
	  status=$$?; cat $(CHECKS)/ir_report.txt; exit $$status

test-ir-report:
	@mkdir -p $(CHECKS)/bad
	! tclsh scripts/ir_report.tcl bad tests/cases/ir_report_bad > $(CHECKS)/bad/ir_report.txt
	@grep '^FAIL  ' $(CHECKS)/bad/ir_report.txt
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/ir_report.txt)

# FALSE PATH INSIDE ONE CLOCK
# The functional mode's false path into the lockup latch stands only while the latch's output
# reaches nothing but SI pins that scan_en selects.
check-false-paths:
	CHECK_DEF=$(CHECKED_DEF) $(RUN_CHECK) $(CHECKS)/false_paths.log $(CHECK_OPENROAD) scripts/check_false_paths.tcl

test-check-false-paths:
	! CHECK_DEF=$(CHECKED_DEF) CHECK_EDIT=tests/cases/false_paths_bad/edit.tcl \
	  $(RUN_CHECK) $(CHECKS)/bad/false_paths.log $(CHECK_OPENROAD) scripts/check_false_paths.tcl
	@$(call EXPECT_FAILURE,$(CHECKS)/bad/false_paths.log)
