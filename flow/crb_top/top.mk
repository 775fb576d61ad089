# TOP
TOP       = crb_top
TOP_BUILD = build/$(TOP)
TOP_JSON ?= design.json
TOP_SETUP = flow/$(TOP)/setup.tcl
TOP_SDC   = constraints/$(TOP).sdc
TOP_ENV   = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) SLICE_VIEWS=$(abspath $(SLICE_BUILD)/views)

# The slice is a cell of its timing view at the top, so its own sources stay out of the top's synthesis. The
# package and the clock gate serve both levels.
SLICE_OWN_RTL = $(filter-out rtl/crb_pkg.sv rtl/crb_clock_gate.sv,$(SLICE_RTL))
TOP_RTL       = $(filter-out $(SLICE_OWN_RTL),$(shell jq -r '.files[]' $(TOP_JSON) 2>/dev/null))

# SLICE VIEWS
# Built by the slice's own targets. The abstract is written in the session of the slow view.
# The layout reads the slow and fast views, sign-off the typical one too.
SLICE_LEF   = $(SLICE_BUILD)/views/$(SLICE).lef
SLICE_VIEWS = $(SLICE_BUILD)/views/$(SLICE)_ss.lib $(SLICE_BUILD)/views/$(SLICE)_ff.lib $(SLICE_LEF)
$(SLICE_LEF): $(SLICE_BUILD)/views/$(SLICE)_ss.lib ;

TOP_COMMON = flow/common.tcl $(TOP_SETUP) $(TOP_SDC) $(SLICE_VIEWS)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top picture-top views-top handoff \
        early-top top \
        check-pins check-slice-row check-slice-utilization check-slvt check-floorplan-top check-floorplan-slice \
        check-scan-slice check-scan-top check-reset-x-top check-reset-x-top-open check-flat-timing check-skew checks-top \
        clean-top

# SYNTHESIS
$(TOP_BUILD)/synth.stamp: tools/synth.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_JSON) $(TOP_RTL) $(SLICE_BUILD)/views/$(SLICE)_ss.lib $(SLICE_LEF) FORCE
	$(stamp)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@test -n "$(TOP_RTL)" || { echo "no RTL listed in $(TOP_JSON)"; exit 1; }
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	rm -rf $(TOP_BUILD)/synth/stages
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/rtl.f
	$(TOP_ENV) $(SYNTH_RUN) $(TOP_SETUP) $(TOP_BUILD)/synth/rtl.f $(TOP_BUILD)/synth > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_BUILD)/synth/synth.v $@

synth-top: $(TOP_BUILD)/synth.v

# LAYOUT STAGES
# $(call top_stage,NAME,SCRIPT,INPUTS)
define top_stage
$(TOP_BUILD)/$(1).stamp: $(TOP_COMMON) $(2) $(3) FORCE
	$$(stamp)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_BUILD)/logs/$(1).log $(2) > /dev/null 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep '^stage' $(TOP_BUILD)/logs/$(1).log || true
endef

$(eval $(call top_stage,2_floorplan,flow/floorplan.tcl,flow/pdn.tcl flow/scan.tcl flow/checks.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl constraints/south_pins.csv $(TOP_BUILD)/synth.v))
$(eval $(call top_stage,3_place,flow/$(TOP)/place.tcl,flow/scan.tcl flow/$(TOP)/scan.tcl $(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,4_cts,flow/cts.tcl,flow/margins.tcl flow/scan_order.tcl flow/$(TOP)/clock.tcl $(PNR_HOOKS) $(TOP_BUILD)/3_place.odb))
$(eval $(call top_stage,5_1_grt,flow/grt.tcl,flow/margins.tcl $(PNR_HOOKS) flow/$(TOP)/grt_repair.tcl flow/$(TOP)/limits.tcl $(TOP_BUILD)/4_cts.odb))
$(eval $(call top_stage,5_route,flow/route.tcl,$(PNR_HOOKS) flow/$(TOP)/eco.tcl flow/$(TOP)/route_repair.tcl flow/$(TOP)/limits.tcl $(TOP_BUILD)/5_1_grt.odb))
$(eval $(call top_stage,6_final,flow/finish.tcl,$(TOP_BUILD)/5_route.odb))

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.odb
cts-top: $(TOP_BUILD)/4_cts.odb
grt-top: $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_route.odb
final-top: $(TOP_BUILD)/6_final.odb

# GDS
# The four slices are instances of the slice's own GDS. The top's memories have no layout in the kit and stay
# empty cells, as the register files do inside the slice.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/views/$(SLICE)_tt.lib flow/$(TOP)/gds.py
	$(PYTHON_EXE) flow/$(TOP)/gds.py $(TOP_BUILD)/6_final.def $@ $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    "$(shell $(TOP_ENV) tclsh flow/list_files.tcl lefs)" "$(shell $(TOP_ENV) tclsh flow/list_files.tcl gds)" \
	    $(abspath $(SLICE_BUILD)/6_final.gds) > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@grep '^gds' $(TOP_BUILD)/logs/gds.log

gds-top: $(TOP_BUILD)/6_final.gds

top: gds-top

# PICTURE
# Drawn at 0.25 um a pixel, where the cells still show, then shrunk to 1000 pixels wide for the run records.
picture-top: $(TOP_BUILD)/6_final.odb
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_PNG=$(TOP_BUILD)/6_final.png $(VIEWER_RUN) flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	convert $(TOP_BUILD)/6_final.png -resize 1000x -colors 64 $(TOP_BUILD)/6_final_small.png

# VIEWS
# The top's abstract and timing views, one corner a session as the slice's. Each corner links the slice's view of
# the same corner, and the abstract is written in the session of the slow view.
TOP_LEF = $(TOP_BUILD)/views/$(TOP).lef
$(TOP_LEF): $(TOP_BUILD)/views/$(TOP)_ss.lib ;

$(TOP_BUILD)/views/$(TOP)_%.lib: $(TOP_BUILD)/6_final.odb $(SLICE_VIEWS) $(SLICE_BUILD)/views/$(SLICE)_%.lib flow/views.tcl
	mkdir -p $(@D)
	$(TOP_ENV) CORNERS=$* VIEW_CORNER=$* $(PNR_RUN) -log $(TOP_BUILD)/logs/7_views_$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(TOP_BUILD)/logs/7_views_$*.log; exit 1; }

views-top: $(TOP_BUILD)/views/$(TOP)_ss.lib $(TOP_BUILD)/views/$(TOP)_tt.lib $(TOP_BUILD)/views/$(TOP)_ff.lib

# HAND-OFF
# GDS, LEF, Liberty per corner, netlist, SPEF and per-mode SDC of both levels, the south pin list, the port
# budgets and the flat timing reports, with a manifest of them all.
HANDOFF       = build/handoff
HANDOFF_MODES = func shift
HANDOFF_SDC   = $(foreach mode,$(HANDOFF_MODES),$(TOP_BUILD)/views/$(TOP)_$(mode).sdc $(SLICE_BUILD)/views/$(SLICE)_$(mode).sdc)

# The source constraints read procedures of the sign-off command, which an integrator does not have. Each mode's
# file is written by the timer on the routed level instead, with the mode's case set and every reference pin
# resolved.
# $(call mode_sdc,LEVEL,BUILD,ENV,MODE)
define mode_sdc
$(2)/views/$(1)_$(4).sdc: $(2)/6_final.odb $(SLICE_VIEWS) constraints/$(1).sdc scripts/handoff/mode_sdc.tcl
	mkdir -p $$(@D) $(2)/logs
	$(3) SDC_MODE=$(4) SDC_OUT=$$@ $$(PNR_RUN) -log $(2)/logs/7_sdc_$(4).log scripts/handoff/mode_sdc.tcl > /dev/null 2>&1 || { tail -20 $(2)/logs/7_sdc_$(4).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(TOP),$(TOP_BUILD),$(TOP_ENV),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(SLICE),$(SLICE_BUILD),$(SLICE_ENV),$(mode))))

# $(call gather,LEVEL)
define gather
	cp -p build/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp -p build/$(1)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp -p build/$(1)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp -p build/$(1)/views/$(1).lef build/$(1)/views/$(1)_*.lib build/$(1)/views/$(1)_*.sdc $(HANDOFF)/$(1)/
endef

handoff: gds-top views-top gds-slice views-slice $(HANDOFF_SDC) check-flat-timing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(TOP) $(HANDOFF)/$(SLICE) $(HANDOFF)/flat_timing
	$(call gather,$(TOP))
	$(call gather,$(SLICE))
	cp -p constraints/south_pins.csv $(HANDOFF)/
	cp -p $(TOP_CHECKS)/flat/reports/*.rpt $(TOP_CHECKS)/flat_timing.log $(HANDOFF)/flat_timing/
	python3 scripts/handoff/budgets.py $(HANDOFF) --top $(TOP) --block $(SLICE) --out $(HANDOFF)/budgets.rst
	python3 scripts/handoff/manifest.py $(HANDOFF) --top $(TOP) --block $(SLICE) --build build

# HAND-OFF READ-BACK
# Every view of the folder read back: the LEFs against the netlists and the south pin list, the timing views in
# the timer one a session, and the GDS with its slice instances against the LEFs and the routed top.
HANDOFF_TOP   = $(HANDOFF)/$(TOP)/$(TOP)
HANDOFF_SLICE = $(HANDOFF)/$(SLICE)/$(SLICE)
handoff_views = $(foreach corner,ss tt ff,--view $(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib)

.PHONY: check-handoff check-handoff-lef check-handoff-liberty check-handoff-gds

check-handoff-lef:
	$(call own_check,handoff_lef_top,python3 scripts/checks/handoff_lef.py $(HANDOFF_TOP).lef --macro $(TOP) --netlist $(HANDOFF_TOP).v --supply-layer $(shell BLOCK=$(TOP) tclsh scripts/handoff/setting.tcl pdn_pin_layer) --pin-list $(HANDOFF)/south_pins.csv)
	$(call own_check,handoff_lef_slice,python3 scripts/checks/handoff_lef.py $(HANDOFF_SLICE).lef --macro $(SLICE) --netlist $(HANDOFF_SLICE).v --supply-layer $(shell BLOCK=$(SLICE) tclsh scripts/handoff/setting.tcl pdn_pin_layer))

check-handoff-liberty:
	$(call own_check,handoff_liberty_top,python3 scripts/checks/handoff_liberty.py --cell $(TOP) --netlist $(HANDOFF_TOP).v $(call handoff_views,$(TOP)) --work $(TOP_CHECKS)/handoff)
	$(call own_check,handoff_liberty_slice,python3 scripts/checks/handoff_liberty.py --cell $(SLICE) --netlist $(HANDOFF_SLICE).v $(call handoff_views,$(SLICE)) --work $(TOP_CHECKS)/handoff)

HANDOFF_ABSTRACT = $(shell BLOCK=$(TOP) tclsh scripts/handoff/setting.tcl macro_names) \
                   $(shell BLOCK=$(SLICE) tclsh scripts/handoff/setting.tcl macro_names)
HANDOFF_GDS_ARGS = $(HANDOFF_TOP).gds --top $(TOP) --top-lef $(HANDOFF_TOP).lef --block $(SLICE) \
                   --block-gds $(HANDOFF_SLICE).gds --block-lef $(HANDOFF_SLICE).lef --instances 4 \
                   --def $(TOP_BUILD)/6_final.def --abstract "$(strip $(HANDOFF_ABSTRACT))"

check-handoff-gds:
	$(call own_check,handoff_gds,$(PYTHON_EXE) scripts/checks/handoff_gds.py $(HANDOFF_GDS_ARGS))

check-handoff: check-handoff-lef check-handoff-liberty check-handoff-gds

# CELL CENSUS
# Cells by unit in each level's synthesized netlist and by kind in its routed database, and the endpoints that hold
# repair found with the delay cells that each class holds. The census reads a build as it stands and rebuilds
# nothing: CENSUS_FROM names the build folder, CENSUS_DIR takes the tables. A build of release 1.0, whose clock tree
# stage repaired hold too, is read with CENSUS_BEFORE=4_cts CENSUS_PARASITICS=placement CENSUS_STRIP=1.
CENSUS_FROM        ?= build
CENSUS_DIR         ?= $(TOP_BUILD)/census
CENSUS_BEFORE      ?= 5_1_grt_before_hold
CENSUS_PARASITICS  ?= global_routing
CENSUS_STRIP       ?= 0
CENSUS_HOLD_MARGIN ?= 20

# $(call census,SCRIPT,LEVEL,INPUT,LOG)
define census
	CENSUS_LEVEL=$(2) $(3) CENSUS_DIR=$(CENSUS_DIR) SLICE_VIEWS=$(abspath $(CENSUS_FROM)/$(SLICE)/views) \
	    $(PNR_RUN) -log $(CENSUS_DIR)/$(4).log scripts/census/$(1).tcl > /dev/null 2>&1 || { tail -3 $(CENSUS_DIR)/$(4).log; exit 1; }
	@tail -1 $(CENSUS_DIR)/$(4).log
endef

# $(call hold_census,LEVEL)
define hold_census
	$(call census,hold,$(1),BLOCK=$(1) BUILD_DIR=$(CENSUS_FROM)/$(1) CENSUS_PASS=before \
	    CENSUS_BEFORE=$(CENSUS_FROM)/$(1)/$(CENSUS_BEFORE).odb CENSUS_PARASITICS=$(CENSUS_PARASITICS) \
	    CENSUS_STRIP=$(CENSUS_STRIP) CENSUS_MARGIN=$(CENSUS_HOLD_MARGIN),hold_before_$(1))
	$(call census,hold,$(1),BLOCK=$(1) BUILD_DIR=$(CENSUS_FROM)/$(1) CENSUS_PASS=routed \
	    CENSUS_BEFORE=$(CENSUS_FROM)/$(1)/$(CENSUS_BEFORE).odb CENSUS_PARASITICS=$(CENSUS_PARASITICS) \
	    CENSUS_STRIP=$(CENSUS_STRIP) CENSUS_MARGIN=$(CENSUS_HOLD_MARGIN) CENSUS_ROUTED=$(CENSUS_FROM)/$(1)/6_final.odb,hold_routed_$(1))
endef

.PHONY: cell-census census-targets release-targets check-skew-release
cell-census:
	mkdir -p $(CENSUS_DIR)
	$(call census,units,$(TOP),CENSUS_NETLIST=$(CENSUS_FROM)/$(TOP)/synth.v,units_$(TOP))
	$(call census,units,$(SLICE),CENSUS_NETLIST=$(CENSUS_FROM)/$(SLICE)/synth.v,units_$(SLICE))
	$(call census,kinds,$(TOP),CENSUS_DB=$(CENSUS_FROM)/$(TOP)/6_final.odb,kinds_$(TOP))
	$(call census,kinds,$(SLICE),CENSUS_DB=$(CENSUS_FROM)/$(SLICE)/6_final.odb,kinds_$(SLICE))
	$(call hold_census,$(TOP))
	$(call hold_census,$(SLICE))

# The targets of the cell recovery against the census and the top's sign-off run.
census-targets:
	$(call own_check,census_targets,python3 scripts/census/targets.py scripts/census/targets.csv $(CENSUS_DIR) build/signoff)

# The targets of the gated memory clocks: power, drop, setup and cells against release 1.2's sign-off and census.
# The slice may hold its 20 memory clock gates more than release 1.2's 23,773 cells.
release-targets:
	$(call own_check,release_targets,python3 scripts/census/targets.py scripts/census/release_targets.csv $(CENSUS_DIR) build/signoff)

early-top: $(TOP_BUILD)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/3_place.def

# OWN CHECKS
# Each check prints its verdict and keeps a log in $(TOP_CHECKS). The layout checks read the routed top and the
# routed slice unless told otherwise.
TOP_CHECKS      = $(TOP_BUILD)/checks
TOP_CHECK_DEF  ?= $(TOP_BUILD)/6_final.def
SLICE_CHECK_DEF ?= $(SLICE_BUILD)/6_final.def
TOP_LEVEL       = $(TOP)=$(TOP_BUILD)/6_final.v,$(TOP_BUILD)/6_final.spef
SLICE_LEVEL     = $(SLICE)=$(SLICE_BUILD)/6_final.v,$(SLICE_BUILD)/6_final.spef

# $(call own_check,NAME,COMMAND)
define own_check
	@mkdir -p $(TOP_CHECKS)
	$(2) 2>&1 | tee $(TOP_CHECKS)/$(1).log; exit $${PIPESTATUS[0]}
endef

check-pins: $(TOP_BUILD)/6_final.odb
	$(call own_check,south_pins,$(TOP_ENV) LAYOUT_DEF=$(TOP_CHECK_DEF) PIN_LIST=constraints/south_pins.csv $(PNR_RUN) scripts/checks/south_pins.tcl)

check-slice-row: $(TOP_BUILD)/6_final.odb
	$(call own_check,slice_row,$(TOP_ENV) LAYOUT_DEF=$(TOP_CHECK_DEF) $(PNR_RUN) scripts/checks/slice_row.tcl)

# The slice's outline is sized on its placed cells.
check-slice-utilization: $(SLICE_BUILD)/3_place.odb
	$(call own_check,slice_utilization,$(SLICE_ENV) LAYOUT_DEF=$(SLICE_BUILD)/3_place.def $(PNR_RUN) scripts/checks/slice_utilization.tcl)

check-slvt: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.odb
	$(call own_check,slvt_top,$(TOP_ENV) CHECK_BLOCK=$(TOP) LAYOUT_DEF=$(TOP_CHECK_DEF) $(PNR_RUN) scripts/checks/slvt_share.tcl)
	$(call own_check,slvt_slice,$(SLICE_ENV) CHECK_BLOCK=$(SLICE) LAYOUT_DEF=$(SLICE_CHECK_DEF) $(PNR_RUN) scripts/checks/slvt_share.tcl)

check-floorplan-top: $(TOP_BUILD)/3_place.odb
	$(call own_check,ci_floorplan,$(TOP_ENV) LAYOUT_DEF=$(TOP_BUILD)/3_place.def $(PNR_RUN) scripts/checks/ci_floorplan.tcl)

# For CI on the placed slice: its outline and its own chains.
check-floorplan-slice: check-slice-utilization $(SLICE_BUILD)/3_place.odb
	$(call own_check,scan_slice_placed,scripts/sim/scan_shift $(SLICE_BUILD)/3_place.v --top $(SLICE) --work $(TOP_CHECKS)/scan_slice_placed)

check-scan-slice: $(SLICE_BUILD)/6_final.odb
	$(call own_check,scan_slice,scripts/sim/scan_shift $(SLICE_BUILD)/6_final.v --top $(SLICE) --work $(TOP_CHECKS)/scan_slice)

check-scan-top: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.odb
	$(call own_check,scan_top,scripts/sim/scan_shift $(TOP_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v --top $(TOP) --work $(TOP_CHECKS)/scan_top)

# The four-state reset bench on the routed top and slices at zero delay. check-reset-x-top-open runs it on a copy of
# the top whose one-bit register RESET_X_OPEN has its data pin tied to X, so that it never takes the reset, and
# passes only if the bench fails there.
RESET_X_OPEN         ?= u_cfg.cfg_out_valid
RESET_X_OPEN_NETLIST  = $(TOP_CHECKS)/reset_x_top_open/$(TOP).v

check-reset-x-top: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.odb
	$(call own_check,reset_x_top,scripts/sim/reset_x $(TOP_BUILD)/6_final.v $(SLICE_BUILD)/6_final.v --work $(TOP_CHECKS)/reset_x_top)

check-reset-x-top-open: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.odb
	@mkdir -p $(dir $(RESET_X_OPEN_NETLIST))
	sed '/^ [^ ]* \\$(subst .,\.,$(RESET_X_OPEN))[$$ ]/,/;/ s/\.D([^)]*)/.D(1'"'"'bx)/' $(TOP_BUILD)/6_final.v > $(RESET_X_OPEN_NETLIST)
	@! cmp -s $(TOP_BUILD)/6_final.v $(RESET_X_OPEN_NETLIST) || { echo "no register $(RESET_X_OPEN) in $(TOP_BUILD)/6_final.v"; exit 1; }
	scripts/sim/reset_x $(RESET_X_OPEN_NETLIST) $(SLICE_BUILD)/6_final.v --work $(TOP_CHECKS)/reset_x_top_open 2>&1 \
	    | tee $(TOP_CHECKS)/reset_x_top_open.log
	@grep -qx 'reset_x FAIL' $(TOP_CHECKS)/reset_x_top_open.log && grep -qx 'BENCH FAIL' $(TOP_CHECKS)/reset_x_top_open/sim.log

check-flat-timing: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.odb
	$(call own_check,flat_timing,scripts/checks/flat_timing --level $(TOP_LEVEL) --level $(SLICE_LEVEL) --work $(TOP_CHECKS)/flat)

check-skew: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.odb
	$(call own_check,clock_skew,scripts/checks/clock_skew --level $(TOP_LEVEL) --level $(SLICE_LEVEL) --work $(TOP_CHECKS)/skew)

# Release 1.2's flat skew and insertion, which the gated memory clocks may not exceed. The targets stand in a
# variable because a comma inside a call's argument would split it.
SKEW_RELEASE_TARGETS = --target-skew-ps ss=79.0,ff=67.4 --target-insertion-ps ss=562.0

check-skew-release: $(TOP_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.odb
	$(call own_check,clock_skew_release,scripts/checks/clock_skew --level $(TOP_LEVEL) --level $(SLICE_LEVEL) \
	    $(SKEW_RELEASE_TARGETS) --work $(TOP_CHECKS)/skew_release)

checks-top: check-pins check-slice-row check-slice-utilization check-slvt check-scan-slice check-scan-top \
            check-reset-x-top check-flat-timing check-skew

clean-top:
	rm -rf $(TOP_BUILD)

# CLOCK TABLES
# The clock tree of both levels stage by stage at SS and FF, with the slice view's insertion at each slice pin and the
# mean arrivals by level. Like the census, it reads a build as it stands and rebuilds nothing: CLOCK_FROM names the
# build folder, and the tables go to $(TOP_CHECKS)/clock_tables.
CLOCK_FROM        ?= build
CLOCK_TOP_LEVEL    = $(TOP)=$(CLOCK_FROM)/$(TOP)/6_final.v,$(CLOCK_FROM)/$(TOP)/6_final.spef
CLOCK_SLICE_LEVEL  = $(SLICE)=$(CLOCK_FROM)/$(SLICE)/6_final.v,$(CLOCK_FROM)/$(SLICE)/6_final.spef

.PHONY: clock-tables
clock-tables:
	$(call own_check,clock_tables,scripts/checks/clock_tables --level $(CLOCK_TOP_LEVEL) --level $(CLOCK_SLICE_LEVEL) --views $(CLOCK_FROM)/$(SLICE)/views --work $(TOP_CHECKS)/clock_tables)
