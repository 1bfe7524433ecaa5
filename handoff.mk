# HAND-OFF VIEWS
# GDS, abstract LEF, a Liberty model and a stand-alone SDC for each mode and corner, the timing and
# LVS netlists, SPEF and the scan chain description, all in build/mre/handoff. FLOW_BUILD names
# another layout's folder (revision B's), and HANDOFF_CHECK and HANDOFF_SCAN_CHAINS go with it.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CHECK := build/handoff_check$(GRADE_SUFFIX)
HANDOFF_SCAN_CHAINS := views/$(TARGET).scan_chains.txt
HANDOFF_RUNS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

.PHONY: handoff check-handoff test-check-handoff check-lef-compare test-check-lef-compare handoff-reports

# The views come from the frozen layout. No file of the flow is a prerequisite, since make would
# then run the flow to renew it, so a missing layout stops the recipe instead.
handoff:
	@test -f $(FLOW_BUILD)/final.odb && test -f $(FLOW_BUILD)/final.gds || { echo "no final layout in $(FLOW_BUILD)"; exit 1; }
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECK)/logs
	$(LAYOUT) flow/handoff.tcl > $(HANDOFF_CHECK)/logs/handoff.log 2>&1
	@for run in $(HANDOFF_RUNS); do \
	  echo "timing model and SDC $$run"; \
	  FLOW_MODE=$${run%_*} FLOW_CORNER=$${run#*_} $(LAYOUT) flow/handoff.tcl \
	    > $(HANDOFF_CHECK)/logs/handoff_$$run.log 2>&1 || exit 1; \
	  FLOW_MODE=$${run%_*} FLOW_CORNER=$${run#*_} $(LAYOUT) flow/handoff_sdc.tcl \
	    > $(HANDOFF_CHECK)/logs/handoff_sdc_$$run.log 2>&1 || exit 1; \
	done
	cp $(FLOW_BUILD)/final.gds $(HANDOFF)/mre.gds
	cp $(HANDOFF_SCAN_CHAINS) $(HANDOFF)/
	ls $(HANDOFF)

# CHECK OF THE VIEWS
# The committed constraints' findings and port slacks come first, then the flat netlist at each
# mode and corner, then each mode's model against the flat netlist at the same corner.
HANDOFF_STEPS := views lvs reference:func:SS reference:func:FF reference:shift:SS reference:shift:FF \
  $(addprefix timing:,$(subst _,:,$(HANDOFF_RUNS))) $(addprefix model:,$(subst _,:,$(HANDOFF_RUNS)))

define handoff_check
mkdir -p $(2); status=0; for step in $(3); do \
  set -- $$(echo $$step | tr : ' '); \
  CHECK_HANDOFF=$(1) CHECK_OUTPUT=$(2) CHECK_STEP=$$1 CHECK_MODE=$$2 CHECK_CORNER=$$3 \
    $(RUN_CHECK) $(2)/$$(echo $$step | tr : _).log $(CHECK_OPENROAD) scripts/check_handoff.tcl || status=1; \
done; exit $$status
endef

check-handoff:
	@$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK),$(HANDOFF_STEPS))

# ABSTRACTS OF TWO GRADES
# Both grades go into the same outline of the chip, so their abstracts must agree in the outline,
# every pin's direction, use, layer and rectangles, the supply pins at the bumps and the
# obstructions. A missing LEF fails. A faster grade's release runs this once the standard grade's
# views are built.
LEF_REFERENCE ?= build/mre/handoff/mre.lef
LEF_OTHER ?= $(if $(GRADE_SUFFIX),$(HANDOFF),build/mre_fast/handoff)/mre.lef
LEF_COMPARE := tclsh scripts/check_lef_compare.tcl
LEF_BAD := $(HANDOFF_CHECK)/bad_lef

check-lef-compare:
	@$(RUN_CHECK) $(HANDOFF_CHECK)/lef_compare.log $(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_OTHER)

# The reference against itself must pass, and against a copy with one pin moved by one track, or
# with one pin on another layer, must fail.
test-check-lef-compare:
	rm -rf $(LEF_BAD) && mkdir -p $(LEF_BAD)
	sed -f tests/cases/lef_compare_bad/moved_pin.sed $(LEF_REFERENCE) > $(LEF_BAD)/moved_pin.lef
	sed -f tests/cases/lef_compare_bad/layer.sed $(LEF_REFERENCE) > $(LEF_BAD)/layer.lef
	$(RUN_CHECK) $(LEF_BAD)/same.log $(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_REFERENCE)
	! $(RUN_CHECK) $(LEF_BAD)/moved_pin.log $(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_BAD)/moved_pin.lef
	@$(call EXPECT_FAILURE,$(LEF_BAD)/moved_pin.log)
	! $(RUN_CHECK) $(LEF_BAD)/layer.log $(LEF_COMPARE) $(LEF_REFERENCE) $(LEF_BAD)/layer.lef
	@$(call EXPECT_FAILURE,$(LEF_BAD)/layer.log)

# The first bad case drops a pin from the LEF and misnames a port in one SDC, in a copy of the
# views. The second drops the case on the clock gates' SE from the shift SDC at SS, and must fail
# on the registers behind the gates.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
HANDOFF_GATES_BAD := $(HANDOFF_CHECK)/bad_gates

test-check-handoff:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	ln -s $(abspath $(HANDOFF))/* $(HANDOFF_BAD)/views/
	rm $(HANDOFF_BAD)/views/mre_func_SS.sdc $(HANDOFF_BAD)/views/mre.lef
	sed -f tests/cases/handoff_bad/sdc.sed $(HANDOFF)/mre_func_SS.sdc > $(HANDOFF_BAD)/views/mre_func_SS.sdc
	sed -f tests/cases/handoff_bad/lef.sed $(HANDOFF)/mre.lef > $(HANDOFF_BAD)/views/mre.lef
	@( $(call handoff_check,$(HANDOFF_BAD)/views,$(HANDOFF_BAD),views reference:func timing:func:SS) ) \
	  > $(HANDOFF_BAD)/check.log; status=$$?; cat $(HANDOFF_BAD)/check.log; test $$status -ne 0
	@$(call EXPECT_FAILURE,$(HANDOFF_BAD)/check.log)
	rm -rf $(HANDOFF_GATES_BAD) && mkdir -p $(HANDOFF_GATES_BAD)/views
	ln -s $(abspath $(HANDOFF))/* $(HANDOFF_GATES_BAD)/views/
	rm $(HANDOFF_GATES_BAD)/views/mre_shift_SS.sdc
	sed -f tests/cases/handoff_gates_bad/sdc.sed $(HANDOFF)/mre_shift_SS.sdc > $(HANDOFF_GATES_BAD)/views/mre_shift_SS.sdc
	@( $(call handoff_check,$(HANDOFF_GATES_BAD)/views,$(HANDOFF_GATES_BAD),reference:shift timing:shift:SS) ) \
	  > $(HANDOFF_GATES_BAD)/check.log; status=$$?; cat $(HANDOFF_GATES_BAD)/check.log; test $$status -ne 0
	@grep '^FAIL  .*every register sees both edges' $(HANDOFF_GATES_BAD)/check.log > /dev/null \
	  && echo "check failed on the registers behind the clock gates, as it should"

# DROP MAPS
# Both modes' drop maps and their summary go beside the views. They come from the last sign-off run
# and from the shift drop check, so this runs after make signoff.
handoff-reports: ir-report
	@mkdir -p $(HANDOFF)/ir/func $(HANDOFF)/ir/shift
	cp $(SIGNOFF_IR)/VDD.voltage.csv $(SIGNOFF_IR)/VSS.voltage.csv $(HANDOFF)/ir/func/
	cp $(CHECKS)/shift_ir/VDD.voltage.csv $(CHECKS)/shift_ir/VSS.voltage.csv $(HANDOFF)/ir/shift/
	cp $(CHECKS)/ir_report.txt $(HANDOFF)/ir/
