# Latency run of the bench on the routed netlists of both levels

NETLIST_SIM_DIR ?= $(CHECK_ROOT)/netlist_latency
NETLIST_SIM_SEEDS ?= 1 2
NETLIST_SIM_MAX_LATENCY := 6
NETLIST_SIM_WORDS := 2048
NETLIST_SIM_PARTITION ?= $(CHECK_FLOW)/packet_core/final.v
NETLIST_SIM_TOP ?= $(CHECK_FLOW)/balaguer_rte/final.v
NETLIST_SIM_FLAGS := --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL -nospecify
NETLIST_SIM_TIME ?= /usr/bin/time

# The X start runs on the kit's cell models. The random starts take the models
# made from the Liberty functions, as the reset-X check does, because poppy's
# two-state trial had not finished the run on the kit's models after 25 minutes.
NETLIST_SIM_CELLS_x := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETLIST_SIM_CELLS_random := $(CHECK_CELL_MODELS)

.PHONY: check-netlist-latency

# Each start must end in BENCH PASS with no error, give the latency FIGURE
# line within the limit, and compare every shared-memory word with the model
check-netlist-latency: $(CHECK_CELL_MODELS) tests/cases/netlist_latency/shm_read_count.sv
	@status=0; mkdir -p $(NETLIST_SIM_DIR); \
	for netlist in $(NETLIST_SIM_PARTITION) $(NETLIST_SIM_TOP); do \
	  if [ -s $$netlist ]; then \
	    echo "netlist latency: $$netlist, $$(date -r $$netlist '+%F %T'), sha256 $$(sha256sum $$netlist | cut -c 1-12)"; \
	  else \
	    echo "netlist latency: $$netlist is missing: FAIL"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	for start in x $(NETLIST_SIM_SEEDS); do \
	  if [ $$start = x ]; then cells="$(NETLIST_SIM_CELLS_x)"; mode=""; name="X start"; else \
	    cells="$(NETLIST_SIM_CELLS_random)"; name="random start $$start"; \
	    mode="--two-state=random:$$start --two-state-module balaguer_rte"; fi; \
	  files=$(NETLIST_SIM_DIR)/$$start.f; log=$(NETLIST_SIM_DIR)/$$start.log; \
	  { printf '%s\n' $$cells $(CHECK_SRAM_MODELS) rtl/core_pkg.sv $(NETLIST_SIM_PARTITION) $(NETLIST_SIM_TOP); \
	    echo "-f tb/balaguer_rte_tb.f"; echo tests/cases/netlist_latency/shm_read_count.sv; } > $$files; \
	  run=0; \
	  $(NETLIST_SIM_TIME) -f '%e %M' -o $(NETLIST_SIM_DIR)/$$start.time \
	    timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim $(NETLIST_SIM_FLAGS) $$mode -f $$files \
	    --top balaguer_rte_tb +test=latency > $$log 2>&1 || run=$$?; \
	  figure=$$(grep -m 1 '^FIGURE shm_load_latency_cycles ' $$log || true); \
	  words=$$(grep -m 1 '^WORDS ' $$log || true); \
	  latency=$${figure##* }; \
	  failures=""; \
	  case $$run in 0) ;; 124) failures="$$failures, time-out after $(CHECK_TIMEOUT) s" ;; \
	    *) failures="$$failures, exit $$run" ;; esac; \
	  if grep -q '^ERROR\|%Error\|BENCH FAIL' $$log; then failures="$$failures, mismatch with the model"; \
	  elif ! grep -qx 'BENCH PASS' $$log; then failures="$$failures, no verdict"; fi; \
	  if [ -z "$$figure" ]; then failures="$$failures, no FIGURE line"; \
	  elif ! [[ $$latency =~ ^[0-9]+$$ ]] || [ $$latency -gt $(NETLIST_SIM_MAX_LATENCY) ]; then \
	    failures="$$failures, latency $$latency over $(NETLIST_SIM_MAX_LATENCY) cycles"; fi; \
	  if ! [[ "$$words" =~ distinct\ $(NETLIST_SIM_WORDS)\ of\ $(NETLIST_SIM_WORDS),\ stray\ beats\ 0$$ ]]; then \
	    failures="$$failures, not every word compared"; fi; \
	  verdict=PASS; \
	  if [ -n "$$failures" ]; then \
	    grep -m 6 -A 1 '^ERROR\|%Error' $$log || tail -n 5 $$log; \
	    grep ' words differ in all' $$log || true; \
	    verdict="FAIL$$failures"; status=1; \
	  fi; \
	  timing=$$(tail -n 1 $(NETLIST_SIM_DIR)/$$start.time 2>/dev/null || true); \
	  [[ "$$timing" =~ ^[0-9.]+\ [0-9]+$$ ]] || timing="? 0"; \
	  seconds=$${timing% *}; memory=$${timing#* }; \
	  test -z "$$figure" || echo "$$figure"; \
	  echo "netlist latency: $$name: $$verdict" \
	    "($${words:-WORDS missing}, $$seconds s, $$(( memory / 1024 )) MB, $$log)"; \
	done; \
	exit $$status
