# Balaguer-RTE: RTL, bench, flow and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD := build
LEVELS := packet_core balaguer_rte
THREADS ?= 4
export THREADS

include tools/tools.mk
include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/handoff.mk
include tools/checks.mk
include tools/netlist_sim.mk
include tools/layout_checks.mk
include tools/port_trace.mk

.PHONY: help ci lock signoff-quick signoff-quick-125mhz signoff-early signoff equiv-packet_core slack-classes check-grade-125mhz

help:
	@echo "make ci              what CI runs on every landing"
	@echo "make bench           every testbench run on the RTL"
	@echo "make firmware        assemble the firmware images"
	@echo "make model           the protocol models (outside CI)"
	@echo "make trace-compare   every port of both levels against release 1.4, cycle by cycle (outside CI)"
	@echo "make signoff-quick   sign-off lock, design, bench, coverage and mutant checks of both levels,"
	@echo "                     and design and bench of both at 125 MHz"
	@echo "make signoff-early   sign-off early checks of both levels on their placed layouts"
	@echo "make handoff         hand-off views of both levels in build/handoff, checked, with a manifest"
	@echo "make signoff         every level from a clean checkout to GDS, then the whole sign-off of both grades"
	@echo "make power-breakdown-LEVEL"
	@echo "                     power by unit and clock gate, on the sign-off run (outside CI)"

# Locked limits
lock:
	signoff lock

# Sign-off checks that need only the sources
SIGNOFF_JOBS ?= 4
signoff-quick:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level.quick; \
	done
	$(MAKE) signoff-quick-125mhz

# The 125 MHz grade's design descriptions and its bench at 8.0 ns. Its two
# configurations build the same bench, so they run side by side on half the
# jobs each.
signoff-quick-125mhz:
	@mkdir -p $(BUILD)/signoff
	status=0; jobs=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_125mhz.toml --only design,bench -j $$(( ($(SIGNOFF_JOBS) + 1) / 2 )) \
	    --out $(BUILD)/signoff/$${level}_125mhz.quick > $(BUILD)/signoff/$${level}_125mhz.quick.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(LEVELS); do cat $(BUILD)/signoff/$${level}_125mhz.quick.log; done; \
	exit $$status

# Equivalence of the partition's placed netlist with its RTL
equiv-packet_core: $(BUILD)/flow/packet_core/place_detail.odb
	tools/equiv.sh packet_core $< $(BUILD)/equiv/packet_core

# Early sign-off: the partition on its placed layout, the top on its netlist
signoff-early: $(BUILD)/flow/packet_core/placed.def $(BUILD)/flow/balaguer_rte/synth.v
	signoff run signoff/packet_core.toml --early $(BUILD)/flow/packet_core/placed.def --out $(BUILD)/signoff/packet_core.early
	signoff run signoff/balaguer_rte.toml --early $(BUILD)/flow/balaguer_rte/synth.v --out $(BUILD)/signoff/balaguer_rte.early

$(BUILD)/flow/packet_core/placed.def: $(BUILD)/flow/packet_core/place_detail.odb

# Continuous integration
ci:
	$(MAKE) lock
	$(MAKE) firmware
	$(MAKE) signoff-quick
	$(MAKE) flow-ci
	$(MAKE) equiv-packet_core
	$(MAKE) flow-balaguer_rte-synth
	$(MAKE) signoff-early
	$(MAKE) bench

# Flops on SRAM address, data and mask pins have their reset tied off
check-sram-pins-%:
	CHECK_DB=$(BUILD)/flow/$*/final.odb $(PNR) checks/sram_pin_flops.tcl

# Current density of each supply grid, from sign-off's static drop analysis
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
GRID_LEFS_packet_core := $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GRID_LEFS_balaguer_rte := $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/flow/packet_core/abstract/packet_core.lef
GRID_IR_DIR ?= $(BUILD)/signoff/$*/ir

# The chip's grid is taken to feed the top's TopMetal2 straps at their west and
# east ends. The partition's feeds, the top's TopVia2 over its straps, are not
# in its own data, so its straps are held to their whole load.
GRID_FEED_balaguer_rte := --feed west,east

GRID_CURRENT_DIR ?= $(BUILD)/checks/grid_current

check-grid-current-%:
	@mkdir -p $(GRID_CURRENT_DIR)
	python3 checks/grid_current.py $(GRID_FEED_$*) $* $(BUILD)/flow/$*/final.def $(TECH_LEF) $(GRID_IR_DIR) \
	  $(GRID_CURRENT_DIR)/$*.txt $(GRID_LEFS_$*)

# The flow's final timing beside sign-off's, by mode and corner
SIGNOFF_OUT_packet_core ?= $(BUILD)/signoff/packet_core
SIGNOFF_OUT_balaguer_rte ?= $(BUILD)/signoff/balaguer_rte

CORRELATION_DIR ?= $(BUILD)/checks/correlation

check-correlation-%:
	@mkdir -p $(CORRELATION_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    base=$(CORRELATION_DIR)/$*_$${mode}_$$corner; \
	    FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/flow/$* CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode \
	      SIGNOFF_OUT=$(SIGNOFF_OUT_$*) CHECK_REPORTS=$(CORRELATION_DIR) \
	      $(PNR) checks/correlation.tcl > $$base.log 2>&1 || status=1; \
	    if [ -s $$base.txt ]; then tail -n 1 $$base.txt; else echo "correlation: $* $$mode $$corner did not run, see $$base.log"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# Power by unit, group, clock gate and SRAM on sign-off's workload (outside CI).
# The power step reads sign-off's database, which only OpenROAD reads. The
# timing step takes the partition's slow view from POWER_FLOW.
POWER_STA ?= openroad -no_splash -no_init -exit -threads 2
POWER_FLOW ?= $(BUILD)/flow

power-breakdown-%:
	@mkdir -p $(BUILD)/checks/power/$*
	@rm -f $(BUILD)/checks/power/$*.txt $(BUILD)/checks/power/$*/*.tsv
	@start=$$(date +%s); status=0; \
	for step in power timing; do \
	  POWER_LEVEL=$* POWER_STEP=$$step SIGNOFF_OUT=$(SIGNOFF_OUT_$*) POWER_DATA=$(BUILD)/checks/power/$* \
	    POWER_FLOW_BUILD=$(POWER_FLOW)/$* $(POWER_STA) checks/power_breakdown.tcl \
	    > $(BUILD)/checks/power/$*/$$step.log 2>&1 & \
	  eval "job_$$step=$$!"; \
	done; \
	wait $$job_power || status=1; \
	wait $$job_timing || status=1; \
	tail -q -n 1 $(BUILD)/checks/power/$*/power.log $(BUILD)/checks/power/$*/timing.log; \
	if [ $$status -eq 0 ]; then \
	  $(PYTHON) checks/power_breakdown.py $* $(BUILD)/checks/power/$* $(SIGNOFF_OUT_$*) $(BUILD)/checks/power/$*.txt || status=1; \
	else \
	  echo "power breakdown $*: FAIL, see $(BUILD)/checks/power/$*/*.log" | tee $(BUILD)/checks/power/$*.txt; \
	fi; \
	echo "power breakdown: $* took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Setup endpoints within SLACK_MARGIN of failing, flat, by path class, with
# where the worst path of each class spends its time (outside CI). CORE_PERIOD
# picks the speed grade.
SLACK_MARGIN ?= 0.3
SLACK_CORNER ?= slow
SLACK_DIR ?= $(BUILD)/checks/slack_classes

slack-classes:
	@mkdir -p $(SLACK_DIR)
	FLOW_LEVEL=balaguer_rte FLOW_BUILD=$(BUILD)/flow/balaguer_rte SIGNOFF_MODE=func CHECK_CORNER=$(SLACK_CORNER) \
	  SLACK_MARGIN=$(SLACK_MARGIN) FLAT_PARTITION_OUT=$(FLAT_PARTITION_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	  CHECK_SDC=$(FLAT_SDC) CHECK_REPORTS=$(SLACK_DIR) $(PNR) checks/slack_classes.tcl > $(SLACK_DIR)/classes.log 2>&1 \
	  || { tail -n 20 $(SLACK_DIR)/classes.log; exit 1; }
	$(PYTHON) checks/slack_classes.py --classes $(SLACK_DIR)/classes_func_$(SLACK_CORNER).tsv \
	  --paths $(SLACK_DIR)/classes_func_$(SLACK_CORNER).paths.txt --top-def $(BUILD)/flow/balaguer_rte/final.def \
	  --partition-def $(BUILD)/flow/packet_core/final.def --out $(SLACK_DIR)/summary_func_$(SLACK_CORNER).txt

# The checks of the 125 MHz grade that depend on the period or the power:
# flat timing, the timing views, correlation and grid current, on that
# grade's sign-off folders
GRADE_125MHZ := CORE_PERIOD=8.0
GRADE_125MHZ_VARS := LAYOUT_CHECK_ROOT=$(BUILD)/checks/125mhz \
	FLAT_PARTITION_OUT=$(BUILD)/signoff/packet_core_125mhz FLAT_TOP_OUT=$(BUILD)/signoff/balaguer_rte_125mhz \
	SIGNOFF_OUT_packet_core=$(BUILD)/signoff/packet_core_125mhz SIGNOFF_OUT_balaguer_rte=$(BUILD)/signoff/balaguer_rte_125mhz \
	CORRELATION_DIR=$(BUILD)/checks/125mhz/correlation GRID_CURRENT_DIR=$(BUILD)/checks/125mhz/grid_current \
	GRID_IR_DIR='$$(BUILD)/signoff/$$*_125mhz/ir'
GRADE_125MHZ_CHECKS := check-flat-timing check-abstract-timing \
	check-grid-current-packet_core check-grid-current-balaguer_rte \
	check-correlation-packet_core check-correlation-balaguer_rte

check-grade-125mhz:
	@status=0; \
	for check in $(GRADE_125MHZ_CHECKS); do \
	  $(GRADE_125MHZ) $(MAKE) $$check $(GRADE_125MHZ_VARS) || { echo "signoff: $$check at 125 MHz failed"; status=1; }; \
	done; \
	exit $$status

# Every level from a clean checkout to GDS, then the whole sign-off of both
# speed grades and the project's own checks. Each partition configuration
# runs before its top, since the top reads its verdict, and the two grades of
# a level run side by side. SIGNOFF_FLAGS passes --record or --release
# through.
SIGNOFF_GRADES := "" _125mhz

signoff:
	$(MAKE) flow-packet_core-routed flow-packet_core-abstract
	$(MAKE) flow-balaguer_rte-routed
	$(MAKE) handoff
	@mkdir -p $(BUILD)/signoff
	status=0; \
	for level in $(LEVELS); do \
	  jobs=""; \
	  for grade in $(SIGNOFF_GRADES); do \
	    signoff run signoff/$$level$$grade.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$$level$$grade.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  for grade in $(SIGNOFF_GRADES); do cat $(BUILD)/signoff/$$level$$grade.log; done; \
	done; \
	for check in check-layout check-scan-packet_core check-scan-balaguer_rte check-reset-x check-netlist-latency \
	    check-sram-pins-packet_core check-sram-pins-balaguer_rte \
	    check-grid-current-packet_core check-grid-current-balaguer_rte \
	    check-correlation-packet_core check-correlation-balaguer_rte check-grade-125mhz; do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
