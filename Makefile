include tools/tools.mk
-include model/model.mk
include tools/bench.mk
include tools/round_trip.mk
include tools/same_edge.mk

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python

# SLICE
SLICE       = crb_slice
SLICE_BUILD = build/$(SLICE)
SLICE_JSON ?= designs/$(SLICE).json
SLICE_RTL   = $(shell jq -r '.files[]' $(SLICE_JSON) 2>/dev/null)
SLICE_SETUP = flow/$(SLICE)/setup.tcl
SLICE_SDC   = constraints/$(SLICE).sdc
SLICE_ENV   = BLOCK=$(SLICE) BUILD_DIR=$(SLICE_BUILD)
SLICE_LIBS  = $(shell $(SLICE_ENV) tclsh flow/list_files.tcl libs)

FLOW_COMMON = flow/common.tcl $(SLICE_SETUP) $(SLICE_SDC)

.PHONY: all synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice gds-slice views-slice picture-slice \
        slice ci-flow equiv-slice early-slice clean-slice FORCE

all: slice

# A stage reruns only when the content of its inputs changes: each stamp holds their hashes and is rewritten only
# when these differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# SYNTHESIS
$(SLICE_BUILD)/synth.stamp: tools/synth.tcl $(SLICE_SETUP) $(SLICE_SDC) $(SLICE_JSON) $(SLICE_RTL) FORCE
	$(stamp)

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	@test -n "$(SLICE_RTL)" || { echo "no RTL listed in $(SLICE_JSON)"; exit 1; }
	mkdir -p $(SLICE_BUILD)/synth $(SLICE_BUILD)/logs
	rm -rf $(SLICE_BUILD)/synth/stages
	printf '%s\n' $(SLICE_RTL) > $(SLICE_BUILD)/synth/rtl.f
	$(SYNTH_RUN) $(SLICE_SETUP) $(SLICE_BUILD)/synth/rtl.f $(SLICE_BUILD)/synth > $(SLICE_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(SLICE_BUILD)/synth/synth.v $@

synth-slice: $(SLICE_BUILD)/synth.v

# LAYOUT STAGES
# $(call layout_stage,NAME,SCRIPT,INPUTS)
define layout_stage
$(SLICE_BUILD)/$(1).stamp: $(FLOW_COMMON) $(2) $(3) FORCE
	$$(stamp)

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).stamp
	mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_ENV) $(PNR_RUN) -log $(SLICE_BUILD)/logs/$(1).log $(2) > /dev/null 2>&1 || { tail -20 $(SLICE_BUILD)/logs/$(1).log; exit 1; }
	@grep '^stage' $(SLICE_BUILD)/logs/$(1).log || true
endef

$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,flow/pdn.tcl flow/scan.tcl flow/checks.tcl flow/$(SLICE)/floorplan.tcl $(SLICE_BUILD)/synth.v))
$(eval $(call layout_stage,3_place,flow/place.tcl,flow/scan.tcl $(SLICE_BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_cts,flow/cts.tcl,flow/margins.tcl flow/scan_order.tcl flow/$(SLICE)/clock.tcl $(PNR_HOOKS) $(SLICE_BUILD)/3_place.odb))
$(eval $(call layout_stage,5_1_grt,flow/grt.tcl,flow/margins.tcl $(PNR_HOOKS) $(SLICE_BUILD)/4_cts.odb))
$(eval $(call layout_stage,5_route,flow/route.tcl,flow/$(SLICE)/eco.tcl $(SLICE_BUILD)/5_1_grt.odb))
$(eval $(call layout_stage,6_final,flow/finish.tcl,$(SLICE_BUILD)/5_route.odb))

floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
place-slice: $(SLICE_BUILD)/3_place.odb
cts-slice: $(SLICE_BUILD)/4_cts.odb
grt-slice: $(SLICE_BUILD)/5_1_grt.odb
route-slice: $(SLICE_BUILD)/5_route.odb

# GDS
# The register files have no layout in the kit. They stay empty cells in the GDS, which the decks take as black boxes.
$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(SLICE_BUILD)/6_final.def $@ $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    "$(shell $(SLICE_ENV) tclsh flow/list_files.tcl lefs)" "$(shell $(SLICE_ENV) tclsh flow/list_files.tcl gds)"

gds-slice: $(SLICE_BUILD)/6_final.gds

# VIEWS
# Each corner's view is written in a session of its own.
$(SLICE_BUILD)/views/$(SLICE)_%.lib: $(SLICE_BUILD)/6_final.odb flow/views.tcl
	mkdir -p $(@D)
	$(SLICE_ENV) CORNERS=$* VIEW_CORNER=$* $(PNR_RUN) -log $(SLICE_BUILD)/logs/7_views_$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(SLICE_BUILD)/logs/7_views_$*.log; exit 1; }

views-slice: $(SLICE_BUILD)/views/$(SLICE)_ss.lib $(SLICE_BUILD)/views/$(SLICE)_tt.lib $(SLICE_BUILD)/views/$(SLICE)_ff.lib

# PICTURE
picture-slice: $(SLICE_BUILD)/6_final.odb
	$(SLICE_ENV) PICTURE_DEF=$(SLICE_BUILD)/6_final.def PICTURE_PNG=$(SLICE_BUILD)/6_final.png $(VIEWER_RUN) flow/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

slice: gds-slice views-slice

# CI
# The slice through global placement, then its constraints, macros and supplies.
ci-flow: $(SLICE_BUILD)/3_place.odb
	$(SLICE_ENV) $(PNR_RUN) -log $(SLICE_BUILD)/logs/ci_check.log flow/ci_check.tcl > /dev/null 2>&1 || { grep '^check\|^Error' $(SLICE_BUILD)/logs/ci_check.log; exit 1; }
	@grep '^check' $(SLICE_BUILD)/logs/ci_check.log

equiv-slice: $(SLICE_BUILD)/3_place.odb
	$(EQUIV_RUN) $(SLICE) $(SLICE_BUILD)/3_place.equiv.v $(SLICE_BUILD)/synth/stages $(SLICE_BUILD)/synth/rtl.f $(SLICE_BUILD)/equiv $(SLICE_LIBS)

early-slice: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/$(SLICE).toml --early $(SLICE_BUILD)/3_place.def

clean-slice:
	rm -rf $(SLICE_BUILD)

FORCE:

include flow/crb_top/top.mk

# CI
# The test command of the repository: function at both levels, the slice to global placement with its
# equivalence and floorplan checks, and every level's constraints before routing.
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Every level from the RTL to GDS, the sign-off command at each level, then the project's own checks.
# Every step runs even when an earlier one fails.
.PHONY: signoff
signoff:
	scripts/signoff_all.sh
