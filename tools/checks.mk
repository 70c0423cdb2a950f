# Tools and kit views
BUILD ?= build
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
YOSYS ?= yosys
CHECK_SIM ?= $(or $(SIM_TOOL),poppy)
CHECK_PNR ?= $(or $(PNR),laypnr -exit -no_splash -threads 4)
CHECK_TIMEOUT ?= 900

CHECK_ROOT := $(BUILD)/checks
CHECK_FLOW := $(BUILD)/flow
CHECK_CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_SRAM_MODELS := $(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     $(CHECK_SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHECK_CELL_MODELS := $(CHECK_ROOT)/cells/sg13g2_liberty.v tests/cases/cells/sg13g2_slgcp_1.v
CHECK_SIM_FLAGS := --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL

.PHONY: check-scan-packet_core check-scan-balaguer_rte check-reset-x check-reset-x-rtl

# Cell models from the kit's Liberty functions; the clock gate has none
$(CHECK_ROOT)/cells/sg13g2_liberty.v: $(CHECK_CELL_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; write_verilog -noattr $@.new" \
	  > $(@D)/yosys.log 2>&1 || { cat $(@D)/yosys.log; exit 1; }
	grep -q '^module sg13g2_sdfrbpq_1' $@.new
	mv -f $@.new $@

# ---------------------------------------------------------------------------
# Scan shift

SCAN_CHAINS_packet_core := 4
SCAN_CHAINS_balaguer_rte := 22
SCAN_PARTITIONS_balaguer_rte := packet_core
SCAN_DEFINES_balaguer_rte := -DTOP_LEVEL

# The routed netlist where the flow has written one, else one from placement
scan_netlist = $(or $(wildcard $(CHECK_FLOW)/$(1)/final.v),$(CHECK_ROOT)/scan_shift/$(1)/placed.v)
scan_report = $(wildcard $(CHECK_FLOW)/$(1)/reports/scan_chains.txt)

$(CHECK_ROOT)/scan_shift/%/placed.v: $(CHECK_FLOW)/%/place_detail.odb checks/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@.new $(CHECK_PNR) checks/scan_shift/write_netlist.tcl > $(@D)/placed.log 2>&1 \
	  || { cat $(@D)/placed.log; exit 1; }
	mv -f $@.new $@

define scan_level
$(CHECK_ROOT)/scan_shift/$(1)/chains.svh: checks/scan_shift/trace_chains.py $(CHECK_CELL_LIB) \
		$(call scan_netlist,$(1)) $(foreach part,$(SCAN_PARTITIONS_$(1)),$(call scan_netlist,$(part)))
	@mkdir -p $$(@D)
	rm -f $$@
	$(PYTHON) checks/scan_shift/trace_chains.py --top $(1) --netlist $(call scan_netlist,$(1)) \
	  --chains $(SCAN_CHAINS_$(1)) --liberty $(CHECK_CELL_LIB) \
	  $(foreach part,$(SCAN_PARTITIONS_$(1)),--partition $(part)=$(call scan_netlist,$(part)):$(SCAN_CHAINS_$(part))) \
	  $(foreach part,$(SCAN_PARTITIONS_$(1)) $(1),$(foreach report,$(call scan_report,$(part)),--report $(report))) \
	  --include $$@.new --summary $$(@D)/chains.txt
	mv -f $$@.new $$@

check-scan-$(1): $(CHECK_ROOT)/scan_shift/$(1)/chains.svh $(CHECK_CELL_MODELS) tests/cases/scan_shift/scan_shift_tb.sv
	@echo "scan shift: $(1) on $(call scan_netlist,$(1))"
	@{ echo "+incdir+$(CHECK_ROOT)/scan_shift/$(1)"; \
	   for file in $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
	       $(foreach part,$(SCAN_PARTITIONS_$(1)),$(call scan_netlist,$(part))) \
	       $(call scan_netlist,$(1)) tests/cases/scan_shift/scan_shift_tb.sv; do echo $$$$file; done; \
	 } > $(CHECK_ROOT)/scan_shift/$(1)/files.f
	@start=$$$$(date +%s); status=0; \
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim $(CHECK_SIM_FLAGS) $(SCAN_DEFINES_$(1)) \
	  -f $(CHECK_ROOT)/scan_shift/$(1)/files.f --top scan_shift_tb \
	  > $(CHECK_ROOT)/scan_shift/$(1)/sim.log 2>&1 || status=$$$$?; \
	grep -E '^chain [0-9]+ length|^SCAN SHIFT' $(CHECK_ROOT)/scan_shift/$(1)/sim.log || true; \
	echo "scan shift: $(1) simulated in $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	test $$$$status -eq 0 && grep -qx "SCAN SHIFT PASS $(SCAN_CHAINS_$(1)) chains, [0-9]*-bit pattern" \
	  $(CHECK_ROOT)/scan_shift/$(1)/sim.log \
	  || { echo "scan shift: $(1) FAIL, see $(CHECK_ROOT)/scan_shift/$(1)/sim.log"; exit 1; }
endef

$(foreach level,packet_core balaguer_rte,$(eval $(call scan_level,$(level))))

# ---------------------------------------------------------------------------
# Unknown outputs after reset

RESET_X_DIR := $(CHECK_ROOT)/reset_x
RESET_X_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_X_CYCLES ?= 400
RESET_X_RTL_LIST ?= rtl/balaguer_rte.f
RESET_X_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RESET_X_PARTITION := $(call scan_netlist,packet_core)
RESET_X_TOP_RTL = $(filter-out $(filter-out rtl/clock_gate.sv rtl/core_pkg.sv,$(shell cat rtl/packet_core.f)),$(shell cat rtl/balaguer_rte.f))
RESET_X_SOURCES_rtl = $(RESET_X_KIT_CELLS) $(CHECK_SRAM_MODELS) $(shell cat $(RESET_X_RTL_LIST))
RESET_X_SOURCES_netlist = $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(RESET_X_TOP_RTL) $(RESET_X_PARTITION)

# $(call reset_x_runs,variant): an X start, then a random two-state start per
# seed. Every start's samples must equal the X start's, or, where the X start
# failed, the first random start's. Sets status on a failure.
define reset_x_runs
mkdir -p $(RESET_X_DIR)/$(1); \
printf '%s\n' $(RESET_X_SOURCES_$(1)) tests/cases/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/$(1)/files.f; \
reference=""; reference_name=""; \
for start in x $(RESET_X_SEEDS); do \
  if [ $$start = x ]; then mode=""; name="X start"; else \
    mode="--two-state=random:$$start --two-state-module balaguer_rte"; name="random start $$start"; fi; \
  log=$(RESET_X_DIR)/$(1)/$$start.log; trace=$(RESET_X_DIR)/$(1)/$$start.trace; rm -f $$trace; \
  begin=$$(date +%s); run=0; \
  timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim $(CHECK_SIM_FLAGS) $$mode -f $(RESET_X_DIR)/$(1)/files.f \
    --top reset_x_tb +cycles=$(RESET_X_CYCLES) +trace=$$trace > $$log 2>&1 || run=$$?; \
  verdict=PASS; \
  if [ $$run -ne 0 ] || ! grep -q '^RESET X PASS' $$log || [ ! -s $$trace ]; then \
    verdict="FAIL, exit $$run"; grep -m 12 ' edge: \|RESET X\|rror' $$log || tail -n 5 $$log; \
  elif [ -z "$$reference" ]; then \
    reference=$$trace; reference_name="$$name"; \
  elif ! cmp -s $$trace $$reference; then \
    verdict="FAIL, samples differ from the $$reference_name"; \
    diff $$reference $$trace | head -n 3 || true; \
  fi; \
  echo "reset x: $(1), $$name: $$verdict" \
    "($$(grep -o '[0-9]* samples' $$log | head -n 1), $$(( $$(date +%s) - begin )) s, $$log)"; \
  case "$$verdict" in PASS) ;; *) status=1 ;; esac; \
done
endef

check-reset-x-rtl: tests/cases/reset_x/reset_x_tb.sv
	@status=0; \
	$(call reset_x_runs,rtl); \
	exit $$status

# The top's RTL, then the top's RTL around the partition's layout netlist,
# whose samples must also equal the RTL's
check-reset-x: $(CHECK_CELL_MODELS) $(RESET_X_PARTITION) tests/cases/reset_x/reset_x_tb.sv
	@status=0; \
	$(call reset_x_runs,rtl); \
	echo "reset x: partition netlist $(RESET_X_PARTITION)"; \
	$(call reset_x_runs,netlist); \
	if [ -s $(RESET_X_DIR)/rtl/x.trace ] && cmp -s $(RESET_X_DIR)/rtl/x.trace $(RESET_X_DIR)/netlist/x.trace; then \
	  echo "reset x: netlist samples equal the RTL's: PASS"; \
	else \
	  echo "reset x: netlist samples equal the RTL's: FAIL"; status=1; \
	  diff $(RESET_X_DIR)/rtl/x.trace $(RESET_X_DIR)/netlist/x.trace | head -n 3 || true; \
	fi; \
	exit $$status
