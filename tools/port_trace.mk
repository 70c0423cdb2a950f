# Port traces of the bench on a reference commit's RTL (release 1.4) and on the working RTL, compared cycle by cycle

TRACE_REF ?= 961a991
TRACE_RTL ?= rtl
TRACE_DIR ?= $(BUILD)/trace
TRACE_SEED ?= 1
TRACE_JOBS ?= 4
TRACE_SIM_JOBS ?= 2
TRACE_DEFINES := -DFUNCTIONAL
TRACE_SIM_FLAGS := $(TRACE_DEFINES) --x-initial 0 --seed $(TRACE_SEED) --threads 1 --build-threads 1 --repeat
TRACE_SIDES := reference candidate
TRACE_STATUS := $(foreach side,$(TRACE_SIDES),$(BENCH_RUNS:%=$(TRACE_DIR)/$(side)/%.status))

.PHONY: trace-compare trace-build trace-runs

trace-compare: $(FW_HEX)
	@$(MAKE) --no-print-directory trace-build
	@$(MAKE) --no-print-directory -j $(TRACE_SIM_JOBS) trace-runs
	@$(PYTHON) checks/port_trace/compare.py --masks checks/port_trace/masks.txt --runs "$(BENCH_RUNS)" \
	  --reference $(TRACE_DIR)/reference --candidate $(TRACE_DIR)/candidate --jobs $(TRACE_JOBS) \
	  --title "Port traces of $(TRACE_RTL) against rtl/ at $(TRACE_REF), seed $(TRACE_SEED), core clock $(BENCH_PERIOD_NS) ns" \
	  --report $(TRACE_DIR)/report.txt

# The reference commit's rtl/ from git, then the bench with the sampling top on each side
trace-build:
	@rm -rf $(TRACE_DIR)
	@mkdir -p $(addprefix $(TRACE_DIR)/,$(TRACE_SIDES))
	@git rev-parse -q --verify '$(TRACE_REF)^{commit}' > /dev/null \
	  || { echo "trace compare: FAIL, the reference commit $(TRACE_REF) is not in this clone"; exit 1; }
	@git archive $(TRACE_REF) rtl | tar -x -C $(TRACE_DIR)/reference \
	  && test -s $(TRACE_DIR)/reference/rtl/balaguer_rte.f \
	  || { echo "trace compare: FAIL, no rtl/balaguer_rte.f at $(TRACE_REF)"; exit 1; }
	@for side in $(TRACE_SIDES); do \
	  if [ $$side = reference ]; then rtl=$(TRACE_DIR)/reference/rtl; else rtl=$(TRACE_RTL); fi; \
	  test -s $$rtl/balaguer_rte.f || { echo "trace compare: FAIL, no balaguer_rte.f in $$rtl"; exit 1; }; \
	  $(PYTHON) checks/port_trace/wrapper.py $$rtl $(TRACE_DIR)/$$side/port_trace_top.sv || exit 1; \
	  { printf '%s\n' $(BENCH_MODELS); sed "s#^rtl/#$$rtl/#" $$rtl/balaguer_rte.f; \
	    echo "-f tb/balaguer_rte_tb.f"; echo $(TRACE_DIR)/$$side/port_trace_top.sv; } > $(TRACE_DIR)/$$side/bench.f; \
	  $(CHECK_SIM) elab $(TRACE_DEFINES) -f $(TRACE_DIR)/$$side/bench.f --top port_trace_top \
	    > $(TRACE_DIR)/$$side/build.log 2>&1 \
	    || { grep -m 10 'error' $(TRACE_DIR)/$$side/build.log; \
	         echo "trace compare: FAIL, the bench does not build on the $$side RTL in $$rtl"; exit 1; }; \
	  echo "trace compare: $$side bench built from $$rtl"; \
	done

trace-runs: $(TRACE_STATUS)

# A run keeps about one and a half CPUs busy even with one simulation thread,
# so two go side by side within four threads. The simulator's exit code goes
# into the status file, and the comparison reports every run.
$(TRACE_DIR)/%.status:
	@mkdir -p $(TRACE_DIR)/$*
	@code=0; timeout $(CHECK_TIMEOUT) $(CHECK_SIM) sim $(TRACE_SIM_FLAGS) -f $(dir $(TRACE_DIR)/$*)bench.f \
	  --top port_trace_top +test=$(notdir $*) +period_ns=$(BENCH_PERIOD_NS) +trace_dir=$(TRACE_DIR)/$* \
	  > $(TRACE_DIR)/$*.log 2>&1 || code=$$?; \
	echo $$code > $@; \
	echo "trace compare: $* exit $$code"
