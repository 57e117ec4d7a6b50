# ----------------------------------------------------------------------
# checks.mk  Own checks of targets that sign-off does not measure
# ----------------------------------------------------------------------

ifndef CHECKS_LOADED
CHECKS_LOADED := 1

include tools/sim.mk

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# Layouts and netlists come from LAYOUT_BUILD, the build folder by
# default. Each level's latest layout is its final one where it exists.
LAYOUT_BUILD    ?= $(BUILD)
latest_layout    = $(firstword $(wildcard $(LAYOUT_BUILD)/$(1)/6_final.def) $(LAYOUT_BUILD)/$(1)/4_place.def)
LAYOUT_pe_slice ?= $(call latest_layout,pe_slice)
LAYOUT_pe_top   ?= $(call latest_layout,pe_top)
SLICE_ABSTRACT  ?= $(LAYOUT_BUILD)/pe_slice/pe_slice.lef

NETLIST_pe_slice ?= $(LAYOUT_BUILD)/pe_slice/6_final.v
NETLIST_pe_top   ?= $(LAYOUT_BUILD)/pe_top/6_final.v $(NETLIST_pe_slice)

IR_REPORT_pe_slice ?= $(BUILD)/signoff/pe_slice/report.json
IR_REPORT_pe_top   ?= $(BUILD)/signoff/pe_top/report.json

CHECKS_DIR := $(BUILD)/checks

# Limits of the specification: SLVT share (section 13.1), channels
# between slices (section 9.1) and static drop of both levels together
# (section 12). Utilization and the keep-out come from the settings.
SLVT_LIMIT    := 28
CHANNEL_LIMIT := 12
IR_TOTAL      := 2.0

# Sub-makes read the same files, whether or not the Makefile includes
# this one.
CHECKS_MAKE = $(MAKE) --no-print-directory $(foreach file,$(filter-out tools/%,$(MAKEFILE_LIST)),-f $(file))

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

XCHECK_BENCH_pe_slice := xcheck_slice_tb
XCHECK_BENCH_pe_top   := xcheck_top_tb

# XCHECK_REPLACE names files that stand in for RTL files of the same name.
XCHECK_REPLACE ?=
xcheck_sources = $(foreach file,$(1),$(or $(filter %/$(notdir $(file)),$(XCHECK_REPLACE)),$(file)))

# The kit's cell models are RVT only, so the LVT and SLVT cells get
# renamed copies without the shared primitives.
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_COPIES := $(CHECKS_DIR)/cells

$(CELL_COPIES)/stamp: $(CELL_MODELS)
	@mkdir -p $(CELL_COPIES)
	@for model in $(CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CELL_COPIES)/$$name.v; \
	  for vt in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model \
	    | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    > $(CELL_COPIES)/$${name}_$$vt.v; \
	  done; \
	done
	@touch $@

# Verdict of a bench run: its own PASS and FAIL lines, and a FAIL where
# the run ends without a verdict
# $(call sim_verdict,NAME,LOG)
sim_verdict = status=$$?; \
  sed -n 's,^\(PASS\|FAIL\) xcheck [a-z_]*:,\1 $(1):,p' $(2); \
  if [ $$status -eq 0 ] && grep -q '^PASS ' $(2) && ! grep -q '^FAIL ' $(2); then exit 0; fi; \
  grep -q '^FAIL ' $(2) || echo "FAIL $(1): no verdict from the simulator (exit $$status), see $(2)"; \
  exit 1

XCHECK_TARGETS := $(foreach level,$(LEVELS),$(level)-xcheck-rtl $(level)-xcheck-netlist)
.PHONY: $(XCHECK_TARGETS)

$(foreach level,$(LEVELS),$(level)-xcheck-rtl):%-xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/$*
	@printf '%s\n' $(call xcheck_sources,$(call rtl_files,$*)) $(wildcard models/*.sv) \
	  tests/$(XCHECK_BENCH_$*).sv > $(CHECKS_DIR)/$*/xcheck_rtl.f
	@$(call sim_cmd,$(CHECKS_DIR)/$*/xcheck_rtl.f,$(XCHECK_BENCH_$*),$(CHECKS_DIR)/$*/xcheck_rtl.log); \
	$(call sim_verdict,xcheck/$*/rtl,$(CHECKS_DIR)/$*/xcheck_rtl.log)

# The netlist brings its own clock gate cells, so only the memory models
# are added.
$(foreach level,$(LEVELS),$(level)-xcheck-netlist):%-xcheck-netlist: $(CELL_COPIES)/stamp
	@mkdir -p $(CHECKS_DIR)/$*
	@for netlist in $(NETLIST_$*); do \
	  [ -r $$netlist ] || { echo "FAIL xcheck/$*/netlist: no netlist $$netlist"; exit 1; }; \
	done
	@printf '%s\n' rtl/pe_pkg.sv $(NETLIST_$*) $(wildcard $(CELL_COPIES)/*.v) $(wildcard models/fakeram*.sv) \
	  tests/$(XCHECK_BENCH_$*).sv > $(CHECKS_DIR)/$*/xcheck_netlist.f
	@$(call sim_netlist_cmd,$(CHECKS_DIR)/$*/xcheck_netlist.f,$(XCHECK_BENCH_$*),$(CHECKS_DIR)/$*/xcheck_netlist.log); \
	$(call sim_verdict,xcheck/$*/netlist,$(CHECKS_DIR)/$*/xcheck_netlist.log)

# ----------------------------------------------------------------------
# Full-length bench runs
# ----------------------------------------------------------------------

# The sign-off bench runs the policer-write and throughput tests short,
# to keep its runs within their time budget. At that length the first
# no longer meets the policer race, and the second's window is a tenth of
# the specified one, so both also run here at full length.
LONG_RUNS := policer_write:+order_trials=400 throughput:+warmup=4000+window=40000 \
             table_move: mgmt_pulse:

.PHONY: pe_top-long-runs
pe_top-long-runs:
	@mkdir -p $(CHECKS_DIR)/long
	@printf '%s\n' $(call rtl_files,pe_top) $(wildcard models/*.sv) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	  > $(CHECKS_DIR)/long/bench.f
	@failed=0; \
	for run in $(LONG_RUNS); do \
	  test=$${run%%:*}; args=$$(echo "$${run#*:}" | sed 's/+/ +/g'); \
	  log=$(CHECKS_DIR)/long/$$test.log; \
	  $(call sim_args_cmd,$(CHECKS_DIR)/long/bench.f,pe_top_tb,+test=$$test $$args,$$log); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 5 $$log | grep -c '^BENCH PASS')" -eq 1 ] \
	     && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS long/$$test"; \
	  else \
	    echo "FAIL long/$$test: exit $$status, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------

# SLVT share at both levels, utilization of the slice, and channels and
# the monitor keep-out of the top. Signal wires are required only in a
# final layout.
CHECK_LEFS_pe_slice :=
CHECK_LEFS_pe_top    = $(SLICE_ABSTRACT)

.PHONY: $(foreach level,$(LEVELS),$(level)-check-layout)
$(foreach level,$(LEVELS),$(level)-check-layout):%-check-layout:
	@mkdir -p $(CHECKS_DIR)/$*
	@FLOW_LEVEL=$* FLOW_DEF=$(LAYOUT_$*) \
	FLOW_SETTINGS=flow/$*/settings.tcl \
	FLOW_LEFS="$(KIT_LEFS) $(MACRO_LEFS) $(CHECK_LEFS_$*)" \
	CHECK_SLVT_LIMIT=$(SLVT_LIMIT) CHECK_CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	CHECK_ROUTED=$(if $(findstring 6_final,$(LAYOUT_$*)),1,0) \
	openroad -exit -no_splash scripts/check_layout.tcl > $(CHECKS_DIR)/$*/check_layout.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|SLVT|utilization|widest|monitor keep-out|[0-9]+ supply)' $(CHECKS_DIR)/$*/check_layout.log; \
	grep -q -E '^(check_layout $*: |FAIL )' $(CHECKS_DIR)/$*/check_layout.log \
	  || echo "FAIL check_layout/$*: no verdict from the layout check (exit $$status), see $(CHECKS_DIR)/$*/check_layout.log"; \
	exit $$status

# ----------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------

# export-pins rewrites the committed tables from the top's latest layout.
PIN_TABLES := doc/pins

.PHONY: export-pins check-pins
export-pins:
	tclsh scripts/export_pins.tcl $(LAYOUT_pe_top) $(PIN_TABLES)

check-pins:
	@rm -rf $(CHECKS_DIR)/pins
	@tclsh scripts/export_pins.tcl $(LAYOUT_pe_top) $(CHECKS_DIR)/pins
	@tclsh scripts/check_pins.tcl $(PIN_TABLES) $(CHECKS_DIR)/pins $(LAYOUT_pe_top) $(SLICE_ABSTRACT)

# ----------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------

# The top's sign-off feeds its grid at the points that the grid script
# writes under the bumps. bump-sources commits them to the sign-off
# configuration, and check-bumps fails when they differ from the grid's.
BUMP_GRID   ?= $(LAYOUT_BUILD)/pe_top/power_sources.toml
BUMP_CONFIG := signoff/pe_top.bumps.toml

.PHONY: bump-sources check-bumps
bump-sources:
	python3 scripts/bump_sources.py write $(BUMP_GRID) $(BUMP_CONFIG)

check-bumps:
	@python3 scripts/bump_sources.py check $(BUMP_GRID) $(BUMP_CONFIG)

# ----------------------------------------------------------------------
# Static drop of both levels
# ----------------------------------------------------------------------

.PHONY: check-ir-sum
check-ir-sum:
	@python3 scripts/check_ir_sum.py --slice $(IR_REPORT_pe_slice) --top $(IR_REPORT_pe_top) --total $(IR_TOTAL)

# ----------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------

# Each hand-off SDC is read alone, in an empty folder outside the
# project, and timed against the project's SDC on the hand-off netlist,
# parasitics and libraries, one corner a session. The hand-off file
# takes each port budget's reference register over all corners at once,
# and the project's at each corner, so their slacks may differ by a
# picosecond or two.
HANDOFF_CHECK     := $(CHECKS_DIR)/handoff
HANDOFF_TOLERANCE ?= 2.0

# $(call handoff_session,LEVEL,MODE,CORNER,KIND,SDC,FOLDER)
handoff_session = ( cd $(6) && HANDOFF_KIND=$(4) HANDOFF_TOP=$(TOP_$(1)) \
  HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(1)/6_final.v) HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/6_final.spef) \
  HANDOFF_LIBS="$(abspath $(call handoff_libs,$(1),$(3)))" HANDOFF_SDC=$(5) \
  sta -no_splash -exit $(CURDIR)/scripts/handoff_timing.tcl \
  > $(abspath $(HANDOFF_CHECK))/$(1).$(2).$(3).$(4).txt 2>&1 )

.PHONY: check-handoff
check-handoff:
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@session=$$(mktemp -d); \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "check-handoff: $(level) $(mode) $(corner)"; \
	  $(call handoff_session,$(level),$(mode),$(corner),project,constraints/$(level).$(mode).sdc,$(CURDIR)) & \
	  $(call handoff_session,$(level),$(mode),$(corner),handoff,$(abspath $(HANDOFF)/$(level)/$(level).$(mode).sdc),$$session) & \
	  wait; ))) \
	rm -rf $$session; \
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --results $(HANDOFF_CHECK) --levels $(LEVELS) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE)

# Bad input: the slice's hand-off SDC with two faults, read at SS only.
# The check must fail on exactly these two items.
HANDOFF_CASE          := $(BUILD)/handoff_case
HANDOFF_CASE_EXPECTED := FAIL handoff/pe_slice/func/standalone FAIL handoff/pe_slice/shift/SS

.PHONY: handoff-case
handoff-case:
	@tests/cases/handoff_faults.sh $(HANDOFF) $(HANDOFF_CASE)
	@if $(CHECKS_MAKE) check-handoff LEVELS=pe_slice HANDOFF_CORNERS=SS HANDOFF=$(HANDOFF_CASE) \
	  HANDOFF_CHECK=$(HANDOFF_CASE)/results > $(HANDOFF_CASE)/verdict.txt 2>&1; then \
	  cat $(HANDOFF_CASE)/verdict.txt; echo "handoff case: passed a bad SDC"; exit 1; \
	elif [ "$$(sed -n 's/^\(FAIL [^:]*\):.*/\1/p' $(HANDOFF_CASE)/verdict.txt | sort | xargs)" = "$(HANDOFF_CASE_EXPECTED)" ]; then \
	  grep '^FAIL' $(HANDOFF_CASE)/verdict.txt; echo "handoff case: failed as it must, on both faults"; \
	else \
	  cat $(HANDOFF_CASE)/verdict.txt; echo "handoff case: not the expected items"; exit 1; \
	fi

# ----------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------

# Every check runs, and one that fails stops none of the others.
OWN_CHECKS := $(XCHECK_TARGETS) pe_top-long-runs $(foreach level,$(LEVELS),$(level)-check-layout) check-pins check-bumps check-ir-sum

.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

endif
