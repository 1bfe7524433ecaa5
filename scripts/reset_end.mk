# CORE RESET AT THE END OF A COMMAND
# The bench on the RTL in CHECK_RTL at the grade's clk_core period, one simulation for each clk_cfg
# phase of the command's last edge, four at a time.
RESET_END := $(CHECKS)/reset_end
# Phases in odd picoseconds, so that no edge of clk_cfg meets one of clk_core at either grade.
RESET_END_PHASES := 0.101 0.727 1.353 1.979 2.605 3.231 3.857 4.483
RESET_END_PERIOD = $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' $(GRADE_SETTINGS))
RESET_END_LOGS = $(foreach phase,$(RESET_END_PHASES),$(1)/phase_$(phase).txt)

define reset_end_run
rm -rf $(1) && mkdir -p $(1) && ls $(2)/*.v tb/cells/*.v $(MACRO_MODELS) tb/reset_end_tb.sv > $(1)/files.f && \
{ start=$$(date +%s); \
  printf '%s\n' $(RESET_END_PHASES) | xargs -P 4 -I PHASE sh -c \
    '$(RUN_CHECK) $(1)/phase_PHASE.log $(SIMULATION_ONE_THREAD) -f $(1)/files.f --top reset_end_tb \
      $(call SIMULATION_DEFINE,RESET_END_TOP=$(DESIGN)) $(call SIMULATION_DEFINE,RESET_END_READS=$(READS)) \
      +period_ns=$(RESET_END_PERIOD) +cfg_phase_ns=PHASE > $(1)/phase_PHASE.txt'; \
  status=$$?; \
  cat $(call RESET_END_LOGS,$(1)); \
  echo "$(DESIGN) at $(READS) reads on $(2), clk_core $(RESET_END_PERIOD) ns, $(words $(RESET_END_PHASES)) phases in $$(($$(date +%s) - start)) s"; \
  test $$status -eq 0; }
endef

.PHONY: reset-end test-reset-end
reset-end:
	@$(call reset_end_run,$(RESET_END),$(CHECK_RTL))

# The bad RTL takes the end-of-command rule out of the register port and sequencer again.
test-reset-end:
	$(call patched_rtl,$(RESET_END)_bad,tests/cases/reset_end_bad/rtl.patch)
	@! { $(call reset_end_run,$(RESET_END)_bad/runs,$(RESET_END)_bad/rtl); } > $(RESET_END)_bad/summary.log
	@grep '^FAIL  ' $(RESET_END)_bad/summary.log | head -n 12; tail -n 1 $(RESET_END)_bad/summary.log
	@$(call EXPECT_FAILURE,$(RESET_END)_bad/summary.log)
