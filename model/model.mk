# Murphi protocol models, run by hand outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
	MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh $(MODEL_DIR)/murphi/run_model.sh
SHM_MODEL = $(MODEL_DIR)/murphi/shm_protocol.m
PIPELINE_MODEL = $(MODEL_DIR)/murphi/access_pipeline.m

.PHONY: model model-full model-variants model-tools

model-tools:
	@if ! command -v rumur > /dev/null; then \
	  if [ "$$(id -u)" = 0 ]; then apt-get update && apt-get install -y rumur; \
	  else sudo apt-get update && sudo apt-get install -y rumur; fi; \
	fi
	@command -v rumur > /dev/null

model: model-tools
	@$(MODEL_RUN) $(SHM_MODEL) shm_doorbells pass BRIDGE=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bridge pass DOORBELLS=false
	@$(MODEL_RUN) $(PIPELINE_MODEL) access_pipeline pass

# Doorbells and bridge in one state space, about 15 minutes on 4 threads
model-full: MODEL_TIMEOUT = 1800
model-full: model-tools
	@$(MODEL_RUN) $(SHM_MODEL) shm_protocol pass

# Every broken variant must end in a counterexample
model-variants: model-tools
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug1 fail BUG=1 DOORBELLS=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug2 fail BUG=2 DOORBELLS=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug3 fail BUG=3 BRIDGE=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug4 fail BUG=4 BRIDGE=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug5_bridge fail BUG=5 DOORBELLS=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug5_doorbells fail BUG=5 BRIDGE=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug6_bridge fail BUG=6 DOORBELLS=false
	@$(MODEL_RUN) $(SHM_MODEL) shm_bug6_doorbells fail BUG=6 BRIDGE=false
	@$(MODEL_RUN) $(PIPELINE_MODEL) access_pipeline_bug1 fail BUG=1
	@$(MODEL_RUN) $(PIPELINE_MODEL) access_pipeline_bug2 fail BUG=2
	@$(MODEL_RUN) $(PIPELINE_MODEL) access_pipeline_bug3 fail BUG=3
