# Implementation flow, one target per level and stage (flow-packet_core-place_global)

FLOW_ROOT := build/flow
FLOW_LEVELS := packet_core balaguer_rte
FLOW_PARTITION := packet_core
FLOW_STAGES := setup synth floorplan scan_swap pdn place_global scan_stitch place_detail
FLOW_ROUTE_STAGES := cts route_global route_detail eco eco_electrical final
LAYOUT_VIEWER ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
export PYTHON

# Routed layouts are extracted in OpenROAD from their DEF, as sign-off does
EXTRACT ?= openroad -no_splash -no_init -threads $(THREADS) -exit
FLOW_CORNERS := slow typ fast

flow_sources = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
flow_common = flow/project.tcl flow/common.tcl flow/$(1).tcl constraints/$(1).sdc $(wildcard tools/hooks/*.tcl)

# Each stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so the stage's own output is judged against the stamp's date.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call run_logged,level,name,command)
define run_logged
	@mkdir -p $(FLOW_ROOT)/$(1)/logs
	@echo "flow: $(1) $(2)"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_ROOT)/$(1) $(3) > $(FLOW_ROOT)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(FLOW_ROOT)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) failed, see $(FLOW_ROOT)/$(1)/logs/$(2).log"; exit 1; }
endef

# $(call pnr_stage,level,stage,previous stage[,more inputs])
define pnr_stage
$(FLOW_ROOT)/$(1)/stamps/$(2).hash: FORCE $(FLOW_ROOT)/$(1)/$(3).odb $(4)
	$$(call update_stamp,flow/$(2).tcl $(call flow_common,$(1)) $(FLOW_ROOT)/$(1)/views.tcl $(FLOW_ROOT)/$(1)/$(3).odb $(4))

$(FLOW_ROOT)/$(1)/$(2).odb: $(FLOW_ROOT)/$(1)/stamps/$(2).hash
	$$(call run_logged,$(1),$(2),$(PNR) flow/$(2).tcl)

flow-$(1)-$(2): $(FLOW_ROOT)/$(1)/$(2).odb
endef

# $(call extract_stage,level,stage): the stage's parasitics at each corner
define extract_stage
$(FLOW_ROOT)/$(1)/$(2).def: $(FLOW_ROOT)/$(1)/$(2).odb

$(FLOW_ROOT)/$(1)/stamps/$(2)_extract.hash: FORCE $(FLOW_ROOT)/$(1)/$(2).def
	$$(call update_stamp,flow/extract.tcl flow/spef_corner.py flow/project.tcl $(FLOW_ROOT)/$(1)/views.tcl $(FLOW_ROOT)/$(1)/$(2).def)

$(foreach corner,$(FLOW_CORNERS),$(FLOW_ROOT)/$(1)/$(2)_$(corner).spef) &: $(FLOW_ROOT)/$(1)/stamps/$(2)_extract.hash
	$$(call run_logged,$(1),$(2)_extract,FLOW_STAGE=$(2) $(EXTRACT) flow/extract.tcl)
endef

define flow_level
$(FLOW_ROOT)/$(1)/stamps/setup.hash: FORCE $(if $(filter-out $(FLOW_PARTITION),$(1)),$(FLOW_ROOT)/$(FLOW_PARTITION)/abstract/views.done)
	$$(call update_stamp,flow/setup.tcl flow/project.tcl flow/$(1).tcl designs/$(1).json \
		$(if $(filter-out $(FLOW_PARTITION),$(1)),$(FLOW_ROOT)/$(FLOW_PARTITION)/final.def \
		$(wildcard $(FLOW_ROOT)/$(FLOW_PARTITION)/abstract/$(FLOW_PARTITION)*)))

$(FLOW_ROOT)/$(1)/views.tcl: $(FLOW_ROOT)/$(1)/stamps/setup.hash
	$$(call run_logged,$(1),setup,tclsh flow/setup.tcl)

# A top's synthesis times the partition by its abstract, so a new abstract
# synthesizes the top again.
$(FLOW_ROOT)/$(1)/stamps/synth.hash: FORCE $(FLOW_ROOT)/$(1)/views.tcl
	$$(call update_stamp,tools/synth.tcl tools/tools.mk constraints/$(1).sdc $(FLOW_ROOT)/$(1)/views.tcl $$(call flow_sources,$(1)) \
		$(if $(filter-out $(FLOW_PARTITION),$(1)),$(wildcard $(FLOW_ROOT)/$(FLOW_PARTITION)/abstract/$(FLOW_PARTITION)*)))

$(FLOW_ROOT)/$(1)/synth.v: $(FLOW_ROOT)/$(1)/stamps/synth.hash
	$$(call run_logged,$(1),synth,$(SYNTH))

# A top's layout holds the partition's abstract as it was read here, so a
# new abstract starts it again from the floorplan.
$(FLOW_ROOT)/$(1)/stamps/floorplan.hash: FORCE $(FLOW_ROOT)/$(1)/synth.v
	$$(call update_stamp,flow/floorplan.tcl $(call flow_common,$(1)) $(FLOW_ROOT)/$(1)/views.tcl $(FLOW_ROOT)/$(1)/synth.v \
		$(if $(filter-out $(FLOW_PARTITION),$(1)),$(wildcard $(FLOW_ROOT)/$(FLOW_PARTITION)/abstract/$(FLOW_PARTITION)*)))

$(FLOW_ROOT)/$(1)/floorplan.odb: $(FLOW_ROOT)/$(1)/stamps/floorplan.hash
	$$(call run_logged,$(1),floorplan,$(PNR) flow/floorplan.tcl)

$(eval $(call pnr_stage,$(1),scan_swap,floorplan))
$(eval $(call pnr_stage,$(1),pdn,scan_swap))
$(eval $(call pnr_stage,$(1),place_global,pdn))
$(eval $(call pnr_stage,$(1),scan_stitch,place_global))
$(eval $(call pnr_stage,$(1),place_detail,scan_stitch))

$(FLOW_ROOT)/$(1)/placed.png: $(FLOW_ROOT)/$(1)/place_detail.odb flow/picture.tcl
	$$(call run_logged,$(1),picture,FLOW_PICTURE=placed QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl)

# From placement to GDS
$(eval $(call pnr_stage,$(1),cts,place_detail))
$(eval $(call pnr_stage,$(1),route_global,cts))
$(eval $(call pnr_stage,$(1),route_detail,route_global))
$(eval $(call extract_stage,$(1),route_detail))
$(eval $(call pnr_stage,$(1),eco,route_detail,flow/eco_repair.tcl $(foreach corner,slow fast,$(FLOW_ROOT)/$(1)/route_detail_$(corner).spef)))
$(eval $(call extract_stage,$(1),eco))
$(eval $(call pnr_stage,$(1),eco_electrical,eco,flow/eco_repair.tcl $(foreach corner,slow fast,$(FLOW_ROOT)/$(1)/eco_$(corner).spef)))

$(FLOW_ROOT)/$(1)/stamps/final.hash: FORCE $(FLOW_ROOT)/$(1)/views.tcl $(FLOW_ROOT)/$(1)/eco_electrical.odb
	$$(call update_stamp,flow/final.tcl $(call flow_common,$(1)) $(FLOW_ROOT)/$(1)/views.tcl $(FLOW_ROOT)/$(1)/eco_electrical.odb)

$(FLOW_ROOT)/$(1)/final.odb: $(FLOW_ROOT)/$(1)/stamps/final.hash
	$$(call run_logged,$(1),final,$(PNR) flow/final.tcl)

flow-$(1)-final: $(FLOW_ROOT)/$(1)/final.odb
$(eval $(call extract_stage,$(1),final))

$(FLOW_ROOT)/$(1)/stamps/final_report.hash: FORCE $(FLOW_ROOT)/$(1)/final_slow.spef $(FLOW_ROOT)/$(1)/final_fast.spef
	$$(call update_stamp,flow/final_report.tcl $(call flow_common,$(1)) $(FLOW_ROOT)/$(1)/views.tcl $(FLOW_ROOT)/$(1)/final.odb \
		$(FLOW_ROOT)/$(1)/final_slow.spef $(FLOW_ROOT)/$(1)/final_fast.spef)

$(FLOW_ROOT)/$(1)/reports/final_timing.txt: $(FLOW_ROOT)/$(1)/stamps/final_report.hash
	$$(call run_logged,$(1),final_report,$(PNR) flow/final_report.tcl)

$(FLOW_ROOT)/$(1)/final.gds: $(FLOW_ROOT)/$(1)/final.odb flow/write_gds.py \
		$(if $(filter-out $(FLOW_PARTITION),$(1)),$(FLOW_ROOT)/$(FLOW_PARTITION)/final.gds)
	$$(call run_logged,$(1),gds,$(KLAYOUT) -zz -r flow/write_gds.py \
		-rd view_list=$(FLOW_ROOT)/$(1)/final_views.txt -rd output=$$@)

$(FLOW_ROOT)/$(1)/routed.png: $(FLOW_ROOT)/$(1)/final.odb flow/picture.tcl
	$$(call run_logged,$(1),routed_picture,FLOW_PICTURE=routed QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl)

flow-$(1)-setup: $(FLOW_ROOT)/$(1)/views.tcl
flow-$(1)-synth: $(FLOW_ROOT)/$(1)/synth.v
flow-$(1)-floorplan: $(FLOW_ROOT)/$(1)/floorplan.odb
flow-$(1)-picture: $(FLOW_ROOT)/$(1)/placed.png
flow-$(1)-gds: $(FLOW_ROOT)/$(1)/final.gds
flow-$(1): $(FLOW_ROOT)/$(1)/place_detail.odb $(FLOW_ROOT)/$(1)/placed.png
flow-$(1)-routed: $(FLOW_ROOT)/$(1)/final.gds $(FLOW_ROOT)/$(1)/routed.png $(FLOW_ROOT)/$(1)/reports/final_timing.txt \
	$(FLOW_ROOT)/$(1)/synth.v

.PHONY: $(foreach stage,$(FLOW_STAGES) $(FLOW_ROUTE_STAGES) picture gds routed,flow-$(1)-$(stage)) flow-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Partition views for the top, from its routed layout, each corner in a
# session of its own
FLOW_ABSTRACT_DIR := $(FLOW_ROOT)/$(FLOW_PARTITION)/abstract
FLOW_PARTITION_SPEF := $(foreach corner,$(FLOW_CORNERS),$(FLOW_ROOT)/$(FLOW_PARTITION)/final_$(corner).spef)
$(FLOW_ROOT)/$(FLOW_PARTITION)/stamps/abstract.hash: FORCE $(FLOW_ROOT)/$(FLOW_PARTITION)/final.odb $(FLOW_PARTITION_SPEF)
	$(call update_stamp,flow/abstract.tcl flow/abstract_lef.tcl $(call flow_common,$(FLOW_PARTITION)) $(FLOW_ROOT)/$(FLOW_PARTITION)/views.tcl \
		$(FLOW_ROOT)/$(FLOW_PARTITION)/final.odb $(FLOW_ROOT)/$(FLOW_PARTITION)/final.def $(FLOW_PARTITION_SPEF))

$(FLOW_ABSTRACT_DIR)/views.done: $(FLOW_ROOT)/$(FLOW_PARTITION)/stamps/abstract.hash
	$(call run_logged,$(FLOW_PARTITION),abstract_lef,FLOW_VIEW=lef $(PNR) flow/abstract.tcl)
	$(call run_logged,$(FLOW_PARTITION),abstract_slow,FLOW_VIEW=slow FLOW_ABSTRACT=1 $(PNR) flow/abstract.tcl)
	$(call run_logged,$(FLOW_PARTITION),abstract_typ,FLOW_VIEW=typ FLOW_ABSTRACT=1 $(PNR) flow/abstract.tcl)
	$(call run_logged,$(FLOW_PARTITION),abstract_fast,FLOW_VIEW=fast FLOW_ABSTRACT=1 $(PNR) flow/abstract.tcl)
	@touch $@

flow-$(FLOW_PARTITION)-abstract: $(FLOW_ABSTRACT_DIR)/views.done

# CI: the partition through placement, then its checks
flow-ci: $(FLOW_ROOT)/$(FLOW_PARTITION)/place_detail.odb
	$(call run_logged,$(FLOW_PARTITION),check,CHECK_STAGE=place_detail $(PNR) flow/check.tcl)
	@if grep -E '$(PNR_NO_MATCH)' $(FLOW_ROOT)/$(FLOW_PARTITION)/logs/check.log; then \
		echo "flow: a constraint of $(FLOW_PARTITION) names nothing"; exit 1; fi
	$(call run_logged,$(FLOW_PARTITION),floorplan_check,CHECK_STAGE=place_detail $(PNR) checks/floorplan_check.tcl)
	@echo "flow: $(FLOW_PARTITION) checks passed"

.PHONY: flow-ci flow-$(FLOW_PARTITION)-abstract FORCE
.SECONDARY:
FORCE:
