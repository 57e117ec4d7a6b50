# ----------------------------------------------------------------------
# Makefile  Implementation flow of the port extender
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := place

LEVELS       := pe_slice pe_top
BUILD        ?= build
THREADS      ?= 4

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
export PLATFORM_DIR

# RVT first, since the first threshold named gives flops and clock buffers
VT_TAGS      := RVT LVT SLVT
VT_LEF_TAGS  := R L SL

# $(call corner_libs,SS|FF|TT)
corner_libs = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

LIBS_SS      := $(call corner_libs,SS)
LIBS_FF      := $(call corner_libs,FF)
LIBS_TT      := $(call corner_libs,TT)
KIT_LEFS     := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,$(VT_LEF_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Macros, with a typical view only
MACROS       := fakeram_256x128 fakeram7_256x32 fakeram7_128x64
MACRO_LIBS   := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS   := $(MACROS:%=$(LEF_DIR)/%.lef)

# Cells barred from synthesis: the kit's congested small cells, scan flops
# (put in after the floorplan), and flops and latches without a scan twin
NO_SCAN_TWIN   := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* $(NO_SCAN_TWIN)

# Cells barred from layout; the hold buffers HB* stay free
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp33_ASAP7* $(NO_SCAN_TWIN)

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

TOP_pe_slice      := pe_slice
DESIGN_pe_slice   := designs/pe_slice.json
SDC_FUNC_pe_slice := constraints/pe_slice.func.sdc

TOP_pe_top        := pe_top
DESIGN_pe_top     := design.json
SDC_FUNC_pe_top   := constraints/pe_top.func.sdc

# The top holds the slice as a hardened block
BLACKBOX_pe_top         := pe_slice
SLICE_VIEWS             := $(BUILD)/pe_slice/pe_slice.lef \
                           $(BUILD)/pe_slice/pe_slice_SS.lib \
                           $(BUILD)/pe_slice/pe_slice_FF.lib \
                           $(BUILD)/pe_slice/pe_slice_TT.lib
EXTRA_LEFS_pe_top       := $(BUILD)/pe_slice/pe_slice.lef
EXTRA_LIBS_pe_top_SS    := $(BUILD)/pe_slice/pe_slice_SS.lib
EXTRA_LIBS_pe_top_FF    := $(BUILD)/pe_slice/pe_slice_FF.lib
EXTRA_LIBS_pe_top_TT    := $(BUILD)/pe_slice/pe_slice_TT.lib

# Sources as the design description lists them; RTL_FILES_LEVEL overrides
design_key   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_$(1)) $(2) 2>/dev/null)
rtl_files    = $(or $(RTL_FILES_$(1)),$(call design_key,$(1),files))
rtl_includes = $(or $(RTL_INCLUDES_$(1)),$(call design_key,$(1),inc))
sdc_files    = $(wildcard constraints/$(1).*.sdc)

include tools/tools.mk
include checks.mk
include scan.mk
include tools/flat.mk

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# A stage runs again only when the content of its inputs or its command
# changes: the stamp holds the sha1 of both.
# $(call stage,LEVEL,NAME,INPUTS,OUTPUTS,COMMAND)
define stage
$(shell mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports)$(file >$(BUILD)/$(1)/$(2).cmd,$(5))
	@stamp=$(BUILD)/$(1)/$(2).sha1; \
	sum=$$(cat $(3) $(BUILD)/$(1)/$(2).cmd | sha1sum | cut -c1-40) || exit 1; \
	if [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) $(2): running"; \
	  start=$$(date +%s); \
	  ( $(5) ) || exit 1; \
	  echo $$sum > $$stamp; \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# A level's stages read its hardened blocks' timing views, so a new view
# redoes them.
LAYOUT_COMMON = tools/stage.tcl tools/layout_options.tcl tools/tools.mk flow/long_nets.tcl flow/parasitics.tcl flow/extract.tcl flow/clock_arrival.tcl flow/$(1)/settings.tcl $(call sdc_files,$(1)) $(EXTRA_LIBS_$(1)_SS) $(EXTRA_LIBS_$(1)_FF)

.PHONY: place $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn $(level)-place $(level)-cts $(level)-route $(level)-eco $(level)-final)

place: $(foreach level,$(LEVELS),$(level)-place)

$(foreach level,$(LEVELS),$(level)-synth):%-synth:
	$(call stage,$*,1_synth,$(call rtl_files,$*) tools/synth.tcl tools/tools.mk $(call sdc_files,$*),$(BUILD)/$*/1_synth.v,$(call synth_cmd,$*))

$(foreach level,$(LEVELS),$(level)-floorplan):%-floorplan: %-synth
	$(call stage,$*,2_floorplan,$(BUILD)/$*/1_synth.v flow/$*/floorplan.tcl flow/scan_swap.tcl $(call LAYOUT_COMMON,$*) $(EXTRA_LEFS_$*),$(BUILD)/$*/2_floorplan.odb,$(call layout_cmd,$*,2_floorplan,$(BUILD)/$*/1_synth.v,$(BUILD)/$*/2_floorplan.odb,flow/$*/floorplan.tcl flow/scan_swap.tcl))

$(foreach level,$(LEVELS),$(level)-pdn):%-pdn: %-floorplan
	$(call stage,$*,3_pdn,$(BUILD)/$*/2_floorplan.odb flow/$*/pdn.tcl $(call LAYOUT_COMMON,$*),$(BUILD)/$*/3_pdn.odb,$(call layout_cmd,$*,3_pdn,$(BUILD)/$*/2_floorplan.odb,$(BUILD)/$*/3_pdn.odb,flow/$*/pdn.tcl))

$(foreach level,$(LEVELS),$(level)-place):%-place: %-pdn
	$(call stage,$*,4_place,$(BUILD)/$*/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(call LAYOUT_COMMON,$*),$(BUILD)/$*/4_place.odb $(BUILD)/$*/4_place.def,$(call layout_cmd,$*,4_place,$(BUILD)/$*/3_pdn.odb,$(BUILD)/$*/4_place.odb,flow/place.tcl))

# Clock tree, with hold repaired at both corners
$(foreach level,$(LEVELS),$(level)-cts):%-cts: %-place
	$(call stage,$*,5_cts,$(BUILD)/$*/4_place.odb flow/cts.tcl flow/scan_order.tcl flow/reports.tcl $(call LAYOUT_COMMON,$*),$(BUILD)/$*/5_cts.odb,$(call layout_cmd,$*,5_cts,$(BUILD)/$*/4_place.odb,$(BUILD)/$*/5_cts.odb,flow/cts.tcl flow/reports.tcl,SS FF))

# Routing, with timing on extracted wires
# The top's route is carried on from its own wires while violations are
# left, up to TOP_ROUTE_CALLS router calls in all. CI of commit d224186 took
# 8,816 s of its 10,800 s with the top routed in one call, and how long
# the later calls take depends on what the first leaves, so CI routes the
# top in one call and gives TOP_ROUTE_CALLS=1.
TOP_ROUTE_CALLS ?= 3
ROUTE_CALLS_pe_top = FLOW_ROUTE_CALLS=$(TOP_ROUTE_CALLS)

$(foreach level,$(LEVELS),$(level)-route):%-route: %-cts
	$(call stage,$*,6_route,$(BUILD)/$*/5_cts.odb flow/route.tcl flow/reports.tcl $(call LAYOUT_COMMON,$*),$(BUILD)/$*/6_route.odb $(BUILD)/$*/6_route.spef,FLOW_CLOCK_TREE_BUILT=1 $(ROUTE_CALLS_$*) $(call layout_cmd,$*,6_route,$(BUILD)/$*/5_cts.odb,$(BUILD)/$*/6_route.odb,flow/route.tcl flow/reports.tcl,SS FF))

# Last timing repair on the routed layout, and the route of what it changed.
# A top whose route was left with violations and whose repair is left out
# is routed on from its wires with router seed TOP_ECO_REROUTE, then the
# next seeds, up to the level's eco_route_calls calls. The route of run
# route-top-22 rested at 7,069 violations in its own session; in this
# stage each seeded call gave up after four or five rounds, at 6,960,
# 6,308 and 6,204. CI gives none, since it routes the top once within
# its time.
TOP_ECO_REROUTE ?= 1
ECO_REROUTE_pe_top = $(if $(filter-out none,$(TOP_ECO_REROUTE)),FLOW_ECO_REROUTE_SEED=$(TOP_ECO_REROUTE))

$(foreach level,$(LEVELS),$(level)-eco):%-eco: %-route
	$(call stage,$*,6_eco,$(BUILD)/$*/6_route.odb $(BUILD)/$*/6_route.spef flow/eco.tcl flow/clock_level.tcl flow/slice_lead.tcl flow/port_hold.tcl flow/reports.tcl $(call LAYOUT_COMMON,$*),$(BUILD)/$*/6_eco.odb $(BUILD)/$*/6_eco.spef,FLOW_CLOCK_TREE_BUILT=1 $(ECO_REROUTE_$*) $(call layout_cmd,$*,6_eco,$(BUILD)/$*/6_route.odb,$(BUILD)/$*/6_eco.odb,flow/eco.tcl flow/reports.tcl,SS FF))

# Fill, final checks, netlist and parasitics, then the GDS
$(foreach level,$(LEVELS),$(level)-final):%-final: %-eco
	$(call stage,$*,6_final,$(BUILD)/$*/6_eco.odb flow/final.tcl flow/reports.tcl $(call LAYOUT_COMMON,$*),$(BUILD)/$*/6_final.odb $(BUILD)/$*/6_final.v $(BUILD)/$*/6_final.spef,FLOW_CLOCK_TREE_BUILT=1 $(call layout_cmd,$*,6_final,$(BUILD)/$*/6_eco.odb,$(BUILD)/$*/6_final.odb,flow/final.tcl flow/reports.tcl,SS FF))
	$(call stage,$*,6_final_gds,$(BUILD)/$*/6_final.def scripts/merge_gds.py $(EXTRA_GDS_$*),$(BUILD)/$*/6_final.gds,$(call gds_cmd,$*))

# The kit's cells have a layout in each threshold; the memories have
# none and stay empty cells.
CELL_GDS         := $(foreach vt,$(VT_LEF_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS      := fakeram*
EXTRA_GDS_pe_top := $(BUILD)/pe_slice/6_final.gds

# $(call gds_cmd,LEVEL)
gds_cmd = klayout -zz -r scripts/merge_gds.py \
  -rd def_file=$(BUILD)/$(1)/6_final.def \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lef_files="$(KIT_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS_$(1))" \
  -rd gds_files="$(CELL_GDS) $(EXTRA_GDS_$(1))" \
  -rd empty_cells="$(EMPTY_CELLS)" \
  -rd top=$(TOP_$(1)) \
  -rd output=$(BUILD)/$(1)/6_final.gds \
  > $(BUILD)/$(1)/logs/6_final_gds.log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/logs/6_final_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------

# The top's layout reads the slice's views
pe_top-floorplan: pe_slice-views

# Views are written one session a corner, from the final layout with its
# extracted wires, or from the placement (SLICE_VIEWS_FROM=place) while
# the slice is not routed. Each source has a folder of its own, and the
# chosen one is copied beside the slice's stages.
SLICE_VIEWS_FROM ?= final
VIEW_INPUT_final := $(BUILD)/pe_slice/6_final.odb
VIEW_INPUT_place := $(BUILD)/pe_slice/4_place.odb
VIEW_FILES_final := $(BUILD)/pe_slice/6_final.odb $(BUILD)/pe_slice/6_final.spef
VIEW_FILES_place := $(BUILD)/pe_slice/4_place.odb
VIEW_ENV_final   := FLOW_CLOCK_TREE_BUILT=1 FLOW_SPEF=$(BUILD)/pe_slice/6_final.spef

# $(call slice_view,SOURCE,CORNER)
slice_view = $(call stage,pe_slice,views_$(1)_$(2),$(VIEW_FILES_$(1)) flow/pe_slice/views.tcl $(call LAYOUT_COMMON,pe_slice),$(BUILD)/pe_slice/views_$(1)/pe_slice_$(2).lib,FLOW_SDC_WITHOUT_DRIVERS=1 $(VIEW_ENV_$(1)) $(call layout_cmd,pe_slice,views_$(1)_$(2),$(VIEW_INPUT_$(1)),$(BUILD)/pe_slice/views_$(1)/pe_slice_$(2).lib,flow/pe_slice/views.tcl,$(2)))

.PHONY: pe_slice-views pe_slice-views-final pe_slice-views-place
pe_slice-views: pe_slice-views-$(SLICE_VIEWS_FROM)
	cp $(BUILD)/pe_slice/views_$(SLICE_VIEWS_FROM)/pe_slice.lef $(BUILD)/pe_slice/views_$(SLICE_VIEWS_FROM)/pe_slice_*.lib $(BUILD)/pe_slice/

$(foreach source,final place,pe_slice-views-$(source)):pe_slice-views-%: pe_slice-%
	@mkdir -p $(BUILD)/pe_slice/views_$*
	$(call slice_view,$*,SS)
	$(call slice_view,$*,FF)
	$(call slice_view,$*,TT)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole run of a level, which takes tens of minutes and tens of GB
.PHONY: $(foreach level,$(LEVELS),$(level)-signoff)
$(foreach level,$(LEVELS),$(level)-signoff):%-signoff: %-final
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$*

# Flat timing of the top with every slice's netlist and parasitics, in
# both modes at SS and FF, one session each. Negative slack of a slice
# pin group or of the whole design fails, unless signoff/pending lists
# the miss under flat-setup-GROUP or flat-hold-GROUP and the slack is no
# worse than the row's figure. flat-check judges the last reports again.
FLAT_RUNS    := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS := $(FLAT_RUNS:%=$(BUILD)/flat/%.txt)
FLAT_PENDING ?= signoff/pending

.PHONY: flat-timing flat-check flat-timing-case
flat-timing: pe_top-final
	@mkdir -p $(BUILD)/flat
	@rm -f $(FLAT_REPORTS)
	@$(foreach run,$(FLAT_RUNS),$(call flat_cmd,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))),$(BUILD)/flat/$(run).txt) && tail -n 1 $(BUILD)/flat/$(run).log && ) \
	python3 scripts/check_flat.py --pending $(FLAT_PENDING) $(FLAT_REPORTS)

flat-check:
	python3 scripts/check_flat.py --pending $(FLAT_PENDING) $(FLAT_REPORTS)

# Made-up reports: the verdict passes with rows for every miss, and fails
# on exactly the expected items with four faults in the rows.
FLAT_CASE := tests/cases/flat_timing

flat-timing-case:
	@mkdir -p $(BUILD)
	@python3 scripts/check_flat.py --pending $(FLAT_CASE)/pending $(FLAT_RUNS:%=$(FLAT_CASE)/%.txt) \
	  > $(BUILD)/flat_timing_case.txt \
	  || { cat $(BUILD)/flat_timing_case.txt; echo "flat timing case: failed although every miss is listed"; exit 1; }
	@if python3 scripts/check_flat.py --pending $(FLAT_CASE)/pending_bad $(FLAT_RUNS:%=$(FLAT_CASE)/%.txt) \
	  > $(BUILD)/flat_timing_case.txt; then \
	  cat $(BUILD)/flat_timing_case.txt; echo "flat timing case: passed bad pending rows"; exit 1; \
	elif sed -n 's/^\(FAIL [^:]*\):.*/\1/p' $(BUILD)/flat_timing_case.txt | sort | diff - $(FLAT_CASE)/expected; then \
	  echo "flat timing case: failed as it must, on all four faults"; \
	else \
	  cat $(BUILD)/flat_timing_case.txt; echo "flat timing case: not the expected items"; exit 1; \
	fi

# Hand-off views of each level: GDS, netlist, SPEF and the SDC of each
# mode, and the slice's LEF and Liberty of each corner. Each SDC is
# written by the timer after reading the project's on the final netlist,
# so that it stands alone: no file is sourced, and every port budget
# names its reference register.
HANDOFF         := $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF TT

# $(call handoff_libs,LEVEL,CORNER)
handoff_libs = $(LIBS_$(2)) $(MACRO_LIBS) $(if $(EXTRA_LIBS_$(1)_$(2)),$(HANDOFF)/pe_slice/pe_slice_$(2).lib)

# $(call handoff_sdc_cmd,LEVEL,MODE)
handoff_sdc_cmd = HANDOFF_TOP=$(TOP_$(1)) HANDOFF_MODE=$(2) \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/6_final.v HANDOFF_SPEF=$(HANDOFF)/$(1)/6_final.spef \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))") \
  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUTPUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
  sta -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF)/logs/$(1).$(2).sdc.log 2>&1 \
  || { tail -n 20 $(HANDOFF)/logs/$(1).$(2).sdc.log; exit 1; }

.PHONY: handoff handoff-sdc
handoff: pe_top-final pe_slice-views
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/6_final.gds $(BUILD)/$$level/6_final.v $(BUILD)/$$level/6_final.spef \
	    $(BUILD)/$$level/6_final.def $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(BUILD)/pe_slice/pe_slice.lef $(BUILD)/pe_slice/pe_slice_SS.lib $(BUILD)/pe_slice/pe_slice_FF.lib \
	  $(BUILD)/pe_slice/pe_slice_TT.lib $(HANDOFF)/pe_slice/
	$(MAKE) --no-print-directory handoff-sdc
	@ls -l $(HANDOFF)/*

handoff-sdc:
	@mkdir -p $(HANDOFF)/logs
	@rm -f $(HANDOFF)/*/*.sdc
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_cmd,$(level),$(mode)) && \
	  tail -n 1 $(HANDOFF)/logs/$(level).$(mode).sdc.log && )) echo "handoff: every SDC written"

# Everything from a clean checkout: both levels to GDS, a whole sign-off
# run of each, one at a time, the own checks, the scan and equivalence
# checks, and the hand-off views with their SDC read back. Every part
# runs, and any that fails fails the target.
SIGNOFF_PARTS := pe_slice-signoff pe_top-signoff flat-timing own-checks scan-checks handoff check-handoff handoff-case

.PHONY: signoff
signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: $(foreach level,$(LEVELS),$(level)-inputs $(level)-early $(level)-check-floorplan)

# Partial runs use a few cores and a folder each, since a run empties
# its folder first and CI runs them beside the layout.
SIGNOFF_JOBS ?= 3

# Lock, design description, testbench and mutants
$(foreach level,$(LEVELS),$(level)-inputs):%-inputs:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/$*-inputs

# Constraints and taps on the placed layout
$(foreach level,$(LEVELS),$(level)-early):%-early:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/$*/4_place.def \
	  --out $(BUILD)/signoff/$*-early

# Routing gate on the final layout: router violations and negative slack
# unless listed in signoff/pending, and always supplies, unrouted nets,
# antennas, unconstrained ends, constraints that match nothing and
# parasitics estimated rather than extracted
.PHONY: $(foreach level,$(LEVELS),$(level)-route-gate) route-gate-case
$(foreach level,$(LEVELS),$(level)-route-gate):%-route-gate:
	python3 scripts/check_route.py $* --reports $(BUILD)/$*/reports --log $(BUILD)/$*/logs/6_final.log

route-gate-case:
	@if python3 scripts/check_route.py pe_slice --reports tests/cases/route_gate \
	  --log tests/cases/route_gate/6_final.log \
	  --extract-log tests/cases/route_gate/6_final_extract.log > $(BUILD)/route_gate_case.txt; then \
	  cat $(BUILD)/route_gate_case.txt; echo "route gate case: passed a bad layout"; exit 1; \
	elif [ $$(grep -c '^FAIL' $(BUILD)/route_gate_case.txt) -eq 6 ]; then \
	  echo "route gate case: failed as it must, on all six items"; \
	else \
	  cat $(BUILD)/route_gate_case.txt; echo "route gate case: not every item failed"; exit 1; \
	fi

# Floorplan and scan targets on the placed layout
$(foreach level,$(LEVELS),$(level)-check-floorplan):%-check-floorplan:
	@mkdir -p $(BUILD)/$*/reports
	FLOW_LEVEL=$* FLOW_TOP=$(TOP_$*) \
	FLOW_DEF=$(BUILD)/$*/4_place.def \
	FLOW_SETTINGS=flow/$*/settings.tcl \
	FLOW_LEFS="$(KIT_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS_$*)" \
	openroad -exit -no_splash scripts/check_floorplan.tcl \
	2>&1 | tee $(BUILD)/$*/reports/check_floorplan.txt

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Each check runs once; one that fails stops only the checks that need it.
# The flow runs through the final layout at both levels, in a make call of
# its own, since the top's layout takes longest and leads every other
# check. The other checks run beside it at a lower priority, and a check
# of a layout waits until the stage that it reads has passed: the early
# sign-off and the floorplan check wait for the placement, the rest for
# the final layout. The checks are listed in the order in which their
# inputs come.
CI_LAYOUT      := ci-pe_slice-place ci-pe_slice-final ci-pe_top-place ci-pe_top-final
CI_CHECKS_SOON := ci-pe_top-inputs ci-pe_slice-inputs ci-pe_slice-xcheck-rtl ci-pe_top-xcheck-rtl \
                  ci-pe_top-long-runs ci-route-gate-case ci-flat-timing-case
CI_CHECKS_SLICE := ci-pe_slice-early ci-pe_slice-check-floorplan ci-pe_slice-route-gate \
                  ci-pe_slice-equiv ci-pe_slice-xcheck-netlist ci-pe_slice-check-layout
CI_CHECKS_TOP  := ci-pe_top-early ci-pe_top-check-floorplan ci-pe_top-route-gate ci-pe_top-equiv \
                  ci-pe_top-xcheck-netlist ci-pe_top-check-layout ci-check-pins ci-equiv-case
CI_OTHERS      := $(CI_CHECKS_SOON) $(CI_CHECKS_SLICE) $(CI_CHECKS_TOP)
CI_CHECKS      := $(CI_LAYOUT) $(CI_OTHERS)
CI_STATUS      := $(BUILD)/ci_status.txt
CI_MARKS       := $(BUILD)/ci_marks
CI_JOBS        ?= 4
CI_NICE        ?= nice -n 10

# The layout stage that a check waits for
$(foreach level,$(LEVELS),$(eval CI_NEEDS_ci-$(level)-early := ci-$(level)-place) \
  $(eval CI_NEEDS_ci-$(level)-check-floorplan := ci-$(level)-place) \
  $(foreach check,route-gate equiv xcheck-netlist check-layout,$(eval CI_NEEDS_ci-$(level)-$(check) := ci-$(level)-final)))
CI_NEEDS_ci-check-pins := ci-pe_top-final
CI_NEEDS_ci-equiv-case := ci-pe_top-final

# The slice's layout runs alone, as it took twice its time beside the
# other checks; every other check waits for it.
ci_needs = $(or $(CI_NEEDS_$(1)),$(if $(filter $(1),$(CI_LAYOUT)),,ci-pe_slice-final))

# Checks that are known to fail, each with its reason, are listed in
# .ci/open. Such a check is reported as open and does not fail CI, and
# one that passes while it is listed fails CI until its line is removed.
CI_OPEN := .ci/open

# CI gives the slice's equivalence proof 15 minutes, far above the time
# it takes. The checks of a final netlist wait for the layout in CI's own
# order, so their make calls do not visit the layout's stages, which the
# layout's own make call may still be writing.
CI_ARGS_pe_slice-equiv := EQUIV_BUDGET_S=900 SCAN_AFTER_pe_slice=
CI_ARGS_pe_top-equiv   := SCAN_AFTER_pe_top=
CI_ARGS_equiv-case     := SCAN_AFTER_pe_top=

.PHONY: ci ci-layout ci-others $(CI_CHECKS)

ci:
	@rm -rf $(CI_STATUS) $(CI_MARKS)
	@mkdir -p $(CI_MARKS)
	@start=$$(date +%s); \
	( $(MAKE) --no-print-directory ci-layout CI_START=$$start TOP_ROUTE_CALLS=1 TOP_ECO_REROUTE=none; touch $(CI_MARKS)/layout-ended ) & \
	layout=$$!; \
	$(CI_NICE) $(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-others CI_START=$$start TOP_ROUTE_CALLS=1 TOP_ECO_REROUTE=none; \
	wait $$layout; \
	passed=0; failed=0; open=0; \
	echo; \
	for check in $(CI_CHECKS); do \
	  result=$$(sed -n "s/^$$check //p" $(CI_STATUS) 2>/dev/null | tail -n 1); \
	  listed=$$(grep -v '^#' $(CI_OPEN) 2>/dev/null | awk -v c=$$check '$$1 == c' | head -n 1); \
	  if [ "$$result" = passed ] && [ -z "$$listed" ]; then \
	    echo "$$check passed"; passed=$$((passed + 1)); \
	  elif [ "$$result" = passed ]; then \
	    echo "$$check failed: it passes but $(CI_OPEN) lists it"; failed=$$((failed + 1)); \
	  elif [ "$$result" = failed ] && [ -n "$$listed" ]; then \
	    echo "$$check open: $$(echo "$$listed" | cut -d' ' -f2- | sed 's/^ *//')"; open=$$((open + 1)); \
	  elif [ "$$result" = failed ]; then \
	    echo "$$check failed"; failed=$$((failed + 1)); \
	  else \
	    echo "$$check failed: not run"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci time: $$(( $$(date +%s) - start )) s"; \
	echo "open: $$open, listed in $(CI_OPEN)"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-layout: ci-pe_top-final
ci-pe_top-final: ci-pe_top-place
ci-pe_top-place: ci-pe_slice-final
ci-pe_slice-final: ci-pe_slice-place
ci-others: $(CI_OTHERS)

# Each check's line on standard output gives its end, in seconds from
# the start of CI. A layout stage leaves a mark with its result; a check
# that needs it waits for the mark, and fails if the layout's make call
# ended without it.
$(CI_CHECKS):ci-%:
	@$(if $(call ci_needs,$@),until [ -e $(CI_MARKS)/$(call ci_needs,$@) ] || [ -e $(CI_MARKS)/layout-ended ]; do sleep 20; done; \
	if [ "$$(cat $(CI_MARKS)/$(call ci_needs,$@) 2>/dev/null)" != passed ]; then \
	  echo "$@ failed" >> $(CI_STATUS); \
	  echo "ci: $@ failed: $(call ci_needs,$@) did not pass"; exit 1; \
	fi;) \
	if $(MAKE) --no-print-directory $* $(CI_ARGS_$*); then \
	  echo "$@ passed" >> $(CI_STATUS); $(if $(filter $@,$(CI_LAYOUT)),echo passed > $(CI_MARKS)/$@;) \
	  echo "ci: $@ passed at $$(( $$(date +%s) - $(or $(CI_START),0) )) s"; \
	else \
	  echo "$@ failed" >> $(CI_STATUS); $(if $(filter $@,$(CI_LAYOUT)),echo failed > $(CI_MARKS)/$@;) \
	  echo "ci: $@ failed at $$(( $$(date +%s) - $(or $(CI_START),0) )) s"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The top's picture in the README, drawn from its latest placed layout.
# Standard cells are drawn only at 0.2 um a pixel or finer, so the picture
# is drawn large and then reduced.
PICTURE_LEFS := $(KIT_LEFS) $(MACRO_LEFS) $(BUILD)/pe_slice/pe_slice.lef

.PHONY: pictures
pictures:
	@mkdir -p $(BUILD)/pictures
	PICTURE_LEFS="$(PICTURE_LEFS)" \
	PICTURE_DEF=$(BUILD)/pe_top/4_place.def \
	PICTURE_RESOLUTION=0.18 \
	PICTURE_PNG=$(abspath $(BUILD))/pictures/pe_top.png \
	QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/pictures/pe_top.log 2>&1
	convert $$(ls $(BUILD)/pictures/pe_top_*.png | sort -V) +append -resize 1200x -colors 32 doc/layout_top.png

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

.PHONY: versions
versions:
	@$(tool_versions)
