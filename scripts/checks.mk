# Project checks beyond sign-off

BUILD ?= build
ifndef run_layout
include tools/tools.mk
endif
ifndef run_sim
-include $(BUILD)/checks/run_sim.mk
endif

CHECKS := $(BUILD)/checks
CHECK_LANE_LEF ?= $(BUILD)/bacq_lane/views/bacq_lane.lef

# Final inputs of each level
ifeq ($(CHECK_INPUTS),placed)
LANE_DEF     ?= $(BUILD)/bacq_lane/place.def
TOP_DEF      ?= $(BUILD)/bacq_top/3_place.def
LANE_NETLIST ?= $(CHECKS)/estimated/bacq_lane.v
TOP_NETLIST  ?= $(CHECKS)/estimated/bacq_top.v
LANE_SPEF_SS ?= $(CHECKS)/estimated/bacq_lane.spef
LANE_SPEF_FF ?= $(CHECKS)/estimated/bacq_lane.spef
TOP_SPEF_SS  ?= $(CHECKS)/estimated/bacq_top.spef
TOP_SPEF_FF  ?= $(CHECKS)/estimated/bacq_top.spef
else
LANE_DEF     ?= $(BUILD)/bacq_lane/final.def
TOP_DEF      ?= $(BUILD)/bacq_top/final.def
LANE_NETLIST ?= $(BUILD)/signoff/bacq_lane/layout/final.v
TOP_NETLIST  ?= $(BUILD)/signoff/bacq_top/layout/final.v
LANE_SPEF_SS ?= $(BUILD)/signoff/bacq_lane/parasitics/SS.spef
LANE_SPEF_FF ?= $(BUILD)/signoff/bacq_lane/parasitics/FF.spef
TOP_SPEF_SS  ?= $(BUILD)/signoff/bacq_top/parasitics/SS.spef
TOP_SPEF_FF  ?= $(BUILD)/signoff/bacq_top/parasitics/FF.spef
endif
# The flat session sees the partitions' insides, so it reads their bounds too
FLAT_SDC_FUNC  ?= constraints/bacq_top_func.sdc constraints/bacq_top_func_inside.sdc
FLAT_SDC_SHIFT ?= constraints/bacq_top_shift.sdc

flat_inputs = FLAT_LANE_NETLIST=$(LANE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
  FLAT_LANE_SPEF_SS=$(LANE_SPEF_SS) FLAT_LANE_SPEF_FF=$(LANE_SPEF_FF) \
  FLAT_TOP_SPEF_SS=$(TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(TOP_SPEF_FF) \
  FLAT_SDC_FUNC="$(FLAT_SDC_FUNC)" FLAT_SDC_SHIFT="$(FLAT_SDC_SHIFT)"
simulate = $(call run_sim,{files},{top})

.PHONY: checks checks-selftest checks-estimates check-flat-timing check-clocks check-gray check-utilization \
  check-vt-mix check-channels check-scan-shift check-four-state

# Every check, with a count at the end
CHECK_TARGETS := check-flat-timing check-clocks check-gray check-utilization check-vt-mix check-channels \
  check-scan-shift check-four-state
checks:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$target FAILED"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# Netlists and estimated parasitics of the placed levels
checks-estimates: $(BUILD)/bacq_lane/place.odb $(BUILD)/bacq_top/3_place.odb
	@mkdir -p $(CHECKS)/estimated
	FLAT_ESTIMATE_DB=$(BUILD)/bacq_lane/place.odb FLAT_ESTIMATE_OUT=$(CHECKS)/estimated/bacq_lane \
	  $(call run_layout,scripts/flat_timing.tcl,$(CHECKS)/estimated/bacq_lane.log) | grep "^flat_timing:"
	FLAT_ESTIMATE_DB=$(BUILD)/bacq_top/3_place.odb FLAT_ESTIMATE_OUT=$(CHECKS)/estimated/bacq_top \
	  $(call run_layout,scripts/flat_timing.tcl,$(CHECKS)/estimated/bacq_top.log) | grep "^flat_timing:"

# Flat timing at SS and FF in both modes
check-flat-timing: $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_SPEF_SS) $(LANE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF)
	@mkdir -p $(CHECKS)/flat_timing
	@misses=0; for mode in func shift; do for corner in SS FF; do \
	  $(flat_inputs) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CHECKS)/flat_timing/$${mode}_$$corner.rpt \
	    $(call run_layout,scripts/flat_timing.tcl,$(CHECKS)/flat_timing/$${mode}_$$corner.log) \
	    > $(CHECKS)/flat_timing/$${mode}_$$corner.out 2>&1 || misses=$$((misses + 1)); \
	  grep "^flat_timing:" $(CHECKS)/flat_timing/$${mode}_$$corner.out || tail -n 5 $(CHECKS)/flat_timing/$${mode}_$$corner.out; \
	done; done; test $$misses -eq 0

# Clock insertion and skew at SS
check-clocks: $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_SPEF_SS) $(TOP_SPEF_SS)
	@mkdir -p $(CHECKS)
	$(flat_inputs) CLOCK_REPORT=$(CHECKS)/clock_report.txt \
	  $(call run_layout,scripts/clock_report.tcl,$(CHECKS)/clock_report.log) | grep "^clock_report:"

# Gray pointer buses at SS and FF, written as the hand-off report
check-gray: $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_SPEF_SS) $(LANE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF)
	@mkdir -p $(CHECKS)
	@misses=0; for corner in SS FF; do \
	  $(flat_inputs) GRAY_CORNER=$$corner GRAY_REPORT=$(CHECKS)/gray_report_$$corner.txt \
	    $(call run_layout,scripts/gray_report.tcl,$(CHECKS)/gray_report_$$corner.log) \
	    > $(CHECKS)/gray_report_$$corner.out 2>&1 || misses=$$((misses + 1)); \
	  grep "^gray_report:" $(CHECKS)/gray_report_$$corner.out || tail -n 5 $(CHECKS)/gray_report_$$corner.out; \
	done; \
	{ echo "Gray pointer buses, lane_clk to core_clk"; echo; \
	  cat $(CHECKS)/gray_report_SS.txt $(CHECKS)/gray_report_FF.txt; } > $(CHECKS)/gray_report.txt; \
	echo "gray_report: wrote $(CHECKS)/gray_report.txt"; test $$misses -eq 0

# Utilization of each level
check-utilization: $(LANE_DEF) $(TOP_DEF) $(CHECK_LANE_LEF)
	@mkdir -p $(CHECKS)
	@misses=0; for def in $(LANE_DEF) $(TOP_DEF); do \
	  UTILIZATION_DEF=$$def UTILIZATION_LANE_LEF=$(CHECK_LANE_LEF) \
	    $(call run_layout,scripts/utilization.tcl,$(CHECKS)/utilization.log) > $(CHECKS)/utilization.out 2>&1 \
	    || misses=$$((misses + 1)); \
	  grep "^utilization:" $(CHECKS)/utilization.out || tail -n 5 $(CHECKS)/utilization.out; \
	done; test $$misses -eq 0

# SLVT share of each level and of the whole design
check-vt-mix: $(LANE_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(CHECKS)
	VT_LANE_NETLIST=$(LANE_NETLIST) VT_TOP_NETLIST=$(TOP_NETLIST) \
	  $(call run_layout,scripts/vt_mix.tcl,$(CHECKS)/vt_mix.log) | grep "^vt_mix:"

# Channels between the partitions
check-channels: $(TOP_DEF) $(CHECK_LANE_LEF)
	@mkdir -p $(CHECKS)
	CHANNELS_DEF=$(TOP_DEF) CHANNELS_LANE_LEF=$(CHECK_LANE_LEF) \
	  $(call run_layout,scripts/channels.tcl,$(CHECKS)/channels.log) | grep "^channels:"

# Scan shift through every chain of both levels
SCAN_LANE_NETLIST ?= $(LANE_NETLIST)
SCAN_TOP_NETLIST  ?= $(TOP_NETLIST)
SCAN_LANE_OPTIONS ?=
check-scan-shift: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
	@test -n '$(value run_sim)' || { echo "scan_shift: FAIL, no simulator command (run_sim)"; exit 1; }
	python3 scripts/scan_shift/run.py --top bacq_lane --folder $(CHECKS)/scan_shift/lane $(SCAN_LANE_OPTIONS) \
	  --simulate '$(simulate)' $(SCAN_LANE_NETLIST)
	python3 scripts/scan_shift/run.py --top bacq_top --folder $(CHECKS)/scan_shift/top --model tb/fakeram_256x128.sv \
	  --simulate '$(simulate)' $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)

# Four-state reset run of the RTL top
check-four-state:
	@test -n '$(value run_sim)' || { echo "four_state: FAIL, no simulator command (run_sim)"; exit 1; }
	bash scripts/four_state/run.sh $(CHECKS)/four_state '$(simulate)'

# Each check on its bad input, which it must fail
# The broken scan link is made from the lane netlist by one sed edit that ties
# the first SI pin of the file to 0.
selftest_fails = if $(1) > $(CHECKS)/selftest/$(2).out 2>&1; then \
  echo "self-test: FAIL, $(2) passed its bad input"; bad=$$((bad + 1)); \
  else grep -m 3 "FAIL" $(CHECKS)/selftest/$(2).out; echo "self-test: $(2) failed its bad input, as it must"; fi;
checks-selftest: $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_SPEF_SS) $(TOP_SPEF_SS) $(CHECK_LANE_LEF)
	@mkdir -p $(CHECKS)/selftest/scan_shift
	@test -n '$(value run_sim)' || { echo "self-test: FAIL, no simulator command (run_sim)"; exit 1; }
	@sed "0,/\.SI(\([^)]*\))/s//.SI(1'b0)/" $(LANE_NETLIST) > $(CHECKS)/selftest/scan_shift/bacq_lane.v
	@bad=0; \
	$(call selftest_fails,$(flat_inputs) FLAT_SDC_FUNC=tests/cases/flat_timing_tight_setup.sdc FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_REPORT=$(CHECKS)/selftest/flat.rpt $(call run_layout,scripts/flat_timing.tcl,$(CHECKS)/selftest/flat.log),flat_timing) \
	$(call selftest_fails,$(flat_inputs) FLAT_SDC_FUNC=tests/cases/clock_report_late_source.sdc \
	  CLOCK_REPORT=$(CHECKS)/selftest/clock.txt $(call run_layout,scripts/clock_report.tcl,$(CHECKS)/selftest/clock.log),clock_report) \
	$(call selftest_fails,$(flat_inputs) FLAT_SDC_FUNC=tests/cases/gray_report_slow_bit.sdc GRAY_CORNER=SS \
	  GRAY_REPORT=$(CHECKS)/selftest/gray.txt $(call run_layout,scripts/gray_report.tcl,$(CHECKS)/selftest/gray.log),gray_report) \
	$(call selftest_fails,UTILIZATION_DEF=tests/cases/utilization_full_lane.def \
	  $(call run_layout,scripts/utilization.tcl,$(CHECKS)/selftest/utilization.log),utilization) \
	$(call selftest_fails,VT_LANE_NETLIST=tests/cases/vt_mix_lane.v VT_TOP_NETLIST=tests/cases/vt_mix_top.v \
	  $(call run_layout,scripts/vt_mix.tcl,$(CHECKS)/selftest/vt_mix.log),vt_mix) \
	$(call selftest_fails,CHANNELS_DEF=tests/cases/channels_wide_gap.def CHANNELS_LANE_LEF=$(CHECK_LANE_LEF) \
	  $(call run_layout,scripts/channels.tcl,$(CHECKS)/selftest/channels.log),channels) \
	$(call selftest_fails,python3 scripts/scan_shift/run.py --top bacq_lane --folder $(CHECKS)/selftest/scan_shift $(SCAN_LANE_OPTIONS) \
	  --expect $(CHECKS)/scan_shift/lane/chains.json --simulate '$(simulate)' $(CHECKS)/selftest/scan_shift/bacq_lane.v,scan_shift) \
	$(call selftest_fails,bash scripts/four_state/run.sh $(CHECKS)/selftest/four_state '$(simulate)' \
	  -f tests/cases/four_state_no_core_reset.f,four_state) \
	test $$bad -eq 0

# Routed level gates
# Each routed level is timed from wires extracted from its DEF, at SS and FF
# in both modes, and fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro, an open supply, an unrouted net, a router violation or
# negative slack that signoff/pending does not list.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_LANE_VIEWS ?= $(BUILD)/bacq_lane/views
GATE_TOP_RESULTS ?= $(BUILD)/bacq_top
.PHONY: gate-lane gate-top gate-selftest
EXTRACT = openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
gate-lane: $(BUILD)/bacq_lane/final.odb
	@mkdir -p $(CHECKS)/gate_lane
	EXTRACT_DEF=$(BUILD)/bacq_lane/final.def EXTRACT_LEFS= EXTRACT_SPEF=$(CHECKS)/gate_lane/extracted.spef \
	  $(EXTRACT) > $(CHECKS)/gate_lane/extract.log 2>&1 || { tail -n 20 $(CHECKS)/gate_lane/extract.log; exit 1; }
	@for mode in func shift; do \
	  GATE_DB=$(BUILD)/bacq_lane/final.odb GATE_SPEF=$(CHECKS)/gate_lane/extracted.spef GATE_MODE=$$mode GATE_SDC=constraints/bacq_lane_$$mode.sdc \
	    GATE_FOLDER=$(CHECKS)/gate_lane $(call run_layout,scripts/route_gate.tcl,$(CHECKS)/gate_lane/$$mode.log) \
	    > /dev/null 2>&1 || true; \
	done
	python3 scripts/route_gate.py $(CHECKS)/gate_lane/func.log $(CHECKS)/gate_lane/shift.log --level bacq_lane \
	  --drc $(BUILD)/bacq_lane/reports/final_drc.rpt

gate-top: $(GATE_TOP_RESULTS)/final.odb
	@mkdir -p $(CHECKS)/gate_top
	EXTRACT_DEF=$(GATE_TOP_RESULTS)/final.def EXTRACT_LEFS="$(GATE_LANE_VIEWS)/bacq_lane.lef $(SRAM_LEF)" \
	  EXTRACT_SPEF=$(CHECKS)/gate_top/extracted.spef \
	  $(EXTRACT) > $(CHECKS)/gate_top/extract.log 2>&1 || { tail -n 20 $(CHECKS)/gate_top/extract.log; exit 1; }
	@for mode in func shift; do \
	  view=$$([ $$mode = func ] && echo bacq_lane || echo bacq_lane_shift); \
	  GATE_DB=$(GATE_TOP_RESULTS)/final.odb GATE_SPEF=$(CHECKS)/gate_top/extracted.spef GATE_MODE=$$mode GATE_SDC=constraints/bacq_top_$$mode.sdc \
	    GATE_LIBS_SS="$(KIT_LIB)/fakeram_256x128.lib $(GATE_LANE_VIEWS)/$${view}_ss.lib" \
	    GATE_LIBS_FF="$(KIT_LIB)/fakeram_256x128.lib $(GATE_LANE_VIEWS)/$${view}_ff.lib" \
	    GATE_FOLDER=$(CHECKS)/gate_top $(call run_layout,scripts/route_gate.tcl,$(CHECKS)/gate_top/$$mode.log) \
	    > /dev/null 2>&1 || true; \
	done
	python3 scripts/route_gate.py $(CHECKS)/gate_top/func.log $(CHECKS)/gate_top/shift.log --level bacq_top \
	  --drc $(GATE_TOP_RESULTS)/reports/final_drc.rpt

# The judge must fail a gate log with negative slack and a router violation
# that the pending list does not name
gate-selftest:
	@if python3 scripts/route_gate.py tests/cases/route_gate_func.log tests/cases/route_gate_shift.log --level bacq_top \
	  --drc tests/cases/route_gate_one_violation.rpt --pending tests/cases/route_gate_pending_empty; then \
	  echo "gate self-test: FAIL, the bad gate log passed"; exit 1; fi
	@echo "gate self-test: pass, the bad gate log failed"
