SHELL := bash
.SHELLFLAGS := -eo pipefail -c

# TIMES=FILE appends the target, start, end and exit status of every recipe line to FILE, which
# .ci/times.py sums by target
TIMES ?=
ifneq ($(TIMES),)
SHELL := $(CURDIR)/.ci/timed_shell
.SHELLFLAGS = $(abspath $(TIMES)) $(or $@,-) -eo pipefail -c
endif
.DELETE_ON_ERROR:

TOP := ortler_nbm
PYTHON ?= python3
# the Python that has KLayout's module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
# cores of the sign-off runs that make ci makes, beside its other jobs
SIGNOFF_JOBS ?= 3
# --record renews runs/signoff.csv from the sign-off of make signoff
SIGNOFF_RECORD ?=
SIGNOFF_HOME ?= /opt/signoff
OPENROAD ?= openroad
LANES ?=
PDK_ROOT ?= /opt/pdk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
EQUIV_DIR := $(BUILD)/equiv
UNIT_DIR := $(BUILD)/unit
CHECK_DIR := $(BUILD)/checks
HANDOFF_DIR := $(BUILD)/handoff

RTL_LIST := rtl/files.f
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis leaves out the clock gate without a test pin, the scan flops and delay cells, which
# layout puts in, and the cells that only layout or the pad ring place
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad*

CLOCK_PORTS := core_clk smp_clk fab_clk scan_clk
# the clock gates of the register banks open in shift by scan_en, and the root gate keeps test_mode
GATE_TEST_PORT := scan_en
KEPT_GATES := u_clock_reset.u_core_gate.u_gate=test_mode
SCAN_OUTPUTS := scan_out
SCAN_CONSTANTS := scan_en=0

PARAMETERS := $(if $(LANES),LANES=$(LANES))

include tools/tools.mk

export TOP PDK_ROOT SRAM_MACROS LANES

RTL_SOURCES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST) 2>/dev/null)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(PNR_DIR)/place.def
PLACED_NETLIST := $(PNR_DIR)/place.v
FINAL_LAYOUT := $(PNR_DIR)/final
EQUIV_NETLIST ?= $(PLACED_NETLIST)
# the routed database that the hand-off views are written from
HANDOFF_LAYOUT ?= $(FINAL_LAYOUT)
CHECKED_NETLIST ?= $(PLACED_NETLIST)
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: all model cases unit bench bench-sim gate-activity synth kept-registers edge-loss-check outline outline-check floorplan scan pdn place cts groute \
    route picture \
    early early-synth gds routed-picture figure congestion signoff-release signoff-extra topmetal2-check \
    latency-check check-tests mutant-proofs route-slack-check power-sources power-probes power-budget parasitics-check \
    layout-check floorplan-check pin-check pin-reference slack-check scan-check reset-check clock-gate-check clock-check equiv ci signoff clean \
    lane-check lane-proof gate-paths gate-activity \
    handoff handoff-views handoff-checks handoff-layout-check handoff-netlist-check handoff-sdc-check handoff-check-tests

all: synth

# reference model and test cases
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py --output tests/cases --quiet

# unit benches, one file list each, named after its bench module
UNIT_LISTS ?= tests/unit/*/*.f

unit:
	passed=0; failed=0; \
	for list in $(UNIT_LISTS); do \
	    bench=tb_$$(basename $$list .f); \
	    log=$(UNIT_DIR)/$$bench.log; \
	    mkdir -p $(UNIT_DIR); \
	    if $(call simulate,$$list,$$bench) > $$log 2>&1 && grep -q "^PASS $$bench" $$log; then \
	        passed=$$((passed + 1)); echo "PASS $$bench"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$bench (see $$log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# search control, peak merge and history at 8, 9 and 10 lanes against the reference model, then
# the check on its bad inputs; SEARCH_PATH_RELEASE runs both on the RTL of that commit instead
SEARCH_PATH_DIR := $(BUILD)/search-path
SEARCH_PATH_RELEASE ?=
SEARCH_PATH_RTL := $(if $(SEARCH_PATH_RELEASE),$(SEARCH_PATH_DIR)/release/rtl,rtl)

.PHONY: search-path-check
search-path-check:
	rm -rf $(SEARCH_PATH_DIR)
	mkdir -p $(SEARCH_PATH_DIR)/release
	$(if $(SEARCH_PATH_RELEASE),git archive $(SEARCH_PATH_RELEASE) rtl | tar -x -C $(SEARCH_PATH_DIR)/release)
	$(PYTHON) tests/unit/ctrl_a/check_search_path.py --rtl $(SEARCH_PATH_RTL) --out $(SEARCH_PATH_DIR)/run \
	    $(SIMULATE)
	PYTHON=$(PYTHON) tests/unit/ctrl_a/check_search_path_test.sh $(SEARCH_PATH_DIR)/test $(SEARCH_PATH_RTL) $(SIMULATE)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# every run of the top-level bench under the simulator, with the kit's cell models and the SRAM pin
# rules bound in; BENCH_NETLIST runs it on a netlist instead of the RTL
BENCH_SIM_DIR := $(BUILD)/bench-sim
# runs of the bench at once, each with the simulator's pinned threads; the gate-level runs of the
# routed netlist take three (GATESIM_JOBS)
BENCH_SIM_JOBS ?= 1
BENCH_DESIGN ?= design.json
BENCH_SRAM_RULES ?= tb/sram_rules.sv
BENCH_NETLIST ?=

bench-sim:
	mkdir -p $(BENCH_SIM_DIR)
	{ tests/kit_models.sh; echo "$(or $(BENCH_NETLIST),-f $(RTL_LIST))"; \
	    $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))'; \
	    echo $(BENCH_SRAM_RULES); } > $(BENCH_SIM_DIR)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); \
	    print("\n".join(a + " +period_ns=%g" % d["clocks"][0]["period_ns"] for a in d["bench"]["plusargs"]))' \
	    > $(BENCH_SIM_DIR)/runs.txt
	rm -f $(BENCH_SIM_DIR)/results.txt
	tr '\n' '\0' < $(BENCH_SIM_DIR)/runs.txt | xargs -0 -r -P $(BENCH_SIM_JOBS) -I ARGS bash -o pipefail -c ' \
	    args="$$1"; log=$(BENCH_SIM_DIR)/$$(echo "$$args" | tr -c "a-z0-9_\n" "_").log; \
	    if $(call simulate,$(BENCH_SIM_DIR)/files.f,ortler_nbm_tb) $$args 2>&1 | tail -c 20M > $$log \
	        && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS $$args $$(grep -h "^ahb error worst" $$log)"; \
	    else \
	        echo "FAIL $$args (see $$log)"; \
	    fi >> $(BENCH_SIM_DIR)/results.txt' bash ARGS
	sort $(BENCH_SIM_DIR)/results.txt
	passed=$$(grep -c "^PASS" $(BENCH_SIM_DIR)/results.txt || true); \
	failed=$$(grep -c -v "^PASS" $(BENCH_SIM_DIR)/results.txt || true); \
	runs=$$(grep -c . $(BENCH_SIM_DIR)/runs.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$runs

# edges of every clock gate in the workload run on the synthesized netlist, and the power that
# they save against clocking each register behind them on every root gate edge
GATE_ACTIVITY_DIR := $(BUILD)/gate-activity
ROOT_GATE := $(firstword $(subst =, ,$(KEPT_GATES)))

# the core clock period of design.json, at which the bench runs
CORE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

gate-activity: $(SYNTH_NETLIST) flow/gate_activity.py
	mkdir -p $(GATE_ACTIVITY_DIR)
	$(PYTHON) flow/gate_activity.py probe --netlist $(SYNTH_NETLIST) --gates $(SYNTH_DIR)/clock_gates.txt \
	    --top $(TOP) --root-gate $(ROOT_GATE) --out $(GATE_ACTIVITY_DIR)/probe.sv
	{ tests/kit_models.sh; echo $(SYNTH_NETLIST); \
	    $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))'; \
	    echo $(BENCH_SRAM_RULES); echo $(GATE_ACTIVITY_DIR)/probe.sv; } > $(GATE_ACTIVITY_DIR)/files.f
	$(call simulate,$(GATE_ACTIVITY_DIR)/files.f,ortler_nbm_tb) +test=workload +period_ns=$(CORE_PERIOD) \
	    > $(GATE_ACTIVITY_DIR)/workload.log 2>&1
	grep -q "^BENCH PASS" $(GATE_ACTIVITY_DIR)/workload.log
	$(PYTHON) flow/gate_activity.py estimate --gates $(SYNTH_DIR)/clock_gates.txt --log $(GATE_ACTIVITY_DIR)/workload.log \
	    | tee $(GATE_ACTIVITY_DIR)/estimate.txt

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_LIST) $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl tools/clock_gate_pins.py
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL_LIST),$(FUNC_SDC),$(PARAMETERS),$(SYNTH_DIR)/synth.log) \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call synth_summary,$(SYNTH_DIR)/synth.log)
	$(call clock_gate_summary,$(SYNTH_DIR)/synth.log)
	cat $(SYNTH_DIR)/counts.txt
	! $(call synth_missed,$(SYNTH_DIR)/synth.log)

# the watchdog's unit bench with late synchronizer resolution, each core period with its WATCHDOG
# values, then the values one off, which must fail where the bounds of the reset and clock-stop
# chapter say, and a scheduler that misses a lowered limit
.PHONY: watchdog-margins
WATCHDOG_MARGIN_DIR := $(BUILD)/watchdog-margins

watchdog-margins:
	tests/watchdog/margins.sh $(WATCHDOG_MARGIN_DIR) $(SIMULATE)

# the bench at both ends of the core clock range, 7.8125 ns with WATCHDOG 0 and 6.25 ns with
# WATCHDOG 1, each from a copy of design.json with its own core period and WATCHDOG in every run.
# gatesim runs the same on GATESIM_NETLIST, the routed netlist unless given.
BENCH_RANGE_DIR := $(BUILD)/bench-range
BENCH_CLOCKS := 7.8125 6.25
GATESIM_NETLIST ?= $(FINAL_LAYOUT).v
# The gate-level runs take three at once, since one after another the 12 runs at a clock took
# 13 minutes, 5 of them in stop_restart.
GATESIM_JOBS ?= 3
bench_range_design = $(BENCH_RANGE_DIR)/$(1)ns/design.json
BENCH_RANGE_DESIGNS := $(foreach period,$(BENCH_CLOCKS),$(call bench_range_design,$(period)))
BENCH_RANGE_SIM = $(MAKE) --no-print-directory bench-sim

define bench_clock
$(call bench_range_design,$(1)): design.json tests/bench/bench_design.py
	$(PYTHON) tests/bench/bench_design.py --design design.json --period $(1) --watchdog $(2) --out $$@

.PHONY: bench-sim-$(1) gatesim-$(1)
bench-sim-$(1): $(call bench_range_design,$(1))
	$(BENCH_RANGE_SIM) BENCH_DESIGN=$(call bench_range_design,$(1)) BENCH_SIM_DIR=$(BENCH_RANGE_DIR)/$(1)ns/rtl

gatesim-$(1): $(call bench_range_design,$(1)) $(filter $(FINAL_LAYOUT).v,$(GATESIM_NETLIST))
	test -s $(GATESIM_NETLIST) || { echo "FAIL  no netlist $(GATESIM_NETLIST)"; exit 1; }
	$(BENCH_RANGE_SIM) BENCH_DESIGN=$(call bench_range_design,$(1)) BENCH_NETLIST=$(GATESIM_NETLIST) \
	    BENCH_SIM_DIR=$(BENCH_RANGE_DIR)/$(1)ns/gates BENCH_SIM_JOBS=$(GATESIM_JOBS)
endef
$(eval $(call bench_clock,7.8125,0))
$(eval $(call bench_clock,6.25,1))

.PHONY: bench-range gatesim bench-release edge-loss-check
bench-range: $(foreach period,$(BENCH_CLOCKS),bench-sim-$(period))
gatesim: $(foreach period,$(BENCH_CLOCKS),gatesim-$(period))

# the bench on release 4.0's RTL at the design's core period with WATCHDOG 0, which must fail on
# REVISION and the WATCHDOG field alone, then the check on spoilt copies of its logs
BENCH_RELEASE_DIR := $(BUILD)/bench-release
BENCH_RELEASE_DESIGN := $(BENCH_RELEASE_DIR)/design.json

$(BENCH_RELEASE_DESIGN): design.json tests/bench/bench_design.py
	$(PYTHON) tests/bench/bench_design.py --design design.json --period $(CORE_PERIOD) --watchdog 0 --out $@

bench-release: $(BENCH_RELEASE_DESIGN)
	rm -rf $(BENCH_RELEASE_DIR)/rtl $(BENCH_RELEASE_DIR)/bench-sim
	git archive $(RELEASE_40) rtl | tar -x -C $(BENCH_RELEASE_DIR)
	sed 's|^rtl/|$(BENCH_RELEASE_DIR)/rtl/|' $(BENCH_RELEASE_DIR)/rtl/files.f > $(BENCH_RELEASE_DIR)/files.f
	grep -q "REVISION_VALUE = 32'h0000_0201;" $(BENCH_RELEASE_DIR)/rtl/core/config_regs.sv
	! $(BENCH_RANGE_SIM) BENCH_DESIGN=$(BENCH_RELEASE_DESIGN) RTL_LIST=$(BENCH_RELEASE_DIR)/files.f \
	    BENCH_SIM_DIR=$(BENCH_RELEASE_DIR)/bench-sim > $(BENCH_RELEASE_DIR)/bench-sim.log 2>&1
	runs=$$($(PYTHON) -c 'import json; print(len(json.load(open("$(BENCH_RELEASE_DESIGN)"))["bench"]["plusargs"]))'); \
	tests/bench/release_bench.sh $(BENCH_RELEASE_DIR)/bench-sim $$runs; \
	tests/bench/release_bench_test.sh $(BENCH_RELEASE_DIR)/bench-sim $$runs $(BENCH_RELEASE_DIR)/check-test

# stop_restart with WATCHDOG 4, a limit of ten quiet core cycles, at both ends of the range, where
# it must keep a capture that lost a single smp_clk edge. The bench's synchronizers never resolve
# late, so a lost edge leaves 8 or 9 quiet cycles at 7.8125 ns and 10 or 11 at 6.25 ns, where ten
# is the smallest limit that lets one through. With WATCHDOG 3 the run at 6.25 ns sees every lost
# edge, so the check must fail there.
EDGE_LOSS_DIR := $(BUILD)/edge-loss
EDGE_LOSS_WATCHDOG := 4
EDGE_LOSS_SEEN := 3

edge-loss-check: $(BENCH_RANGE_DESIGNS)
	for period in $(BENCH_CLOCKS); do \
	    tests/watchdog/edge_loss.sh $(EDGE_LOSS_DIR)/$${period}ns $(RTL_LIST) $(call bench_range_design,$${period}) \
	        $(EDGE_LOSS_WATCHDOG) $(SIMULATE) || exit 1; \
	done
	! tests/watchdog/edge_loss.sh $(EDGE_LOSS_DIR)/seen $(RTL_LIST) $(call bench_range_design,6.25) \
	    $(EDGE_LOSS_SEEN) $(SIMULATE) > $(EDGE_LOSS_DIR)/seen.txt
	grep "^FAIL edge loss: the run passed" $(EDGE_LOSS_DIR)/seen.txt

# A metal-only change on the spare cells of a routed database: signals found by function, the
# nearest free spare cells wired to them, and only the changed nets routed again. ECO_RTL_PATCHES
# give the changed RTL on a copy of the sources and ECO_CHANGE the change in spare cells. Both
# default to a trial change on the routed layout, CTRL bit 12 as a bit that software writes and
# reads, which is a test input and never released.
FLOW_HOME ?= /opt/orfs/flow
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_PATCHES ?= tests/cases/eco_trial_rtl.patch
ECO_CHANGE ?= tests/cases/eco_trial_spares.toml
ECO_START_LAYOUT ?= $(FINAL_LAYOUT)
ECO_LAYOUT := $(ECO_DIR)/final
ECO_START := $(ECO_DIR)/start_netlist.txt
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_ENV = START_DB=$(ECO_START_LAYOUT).odb PATCH=$(ECO_PATCH) ECO_OUT=$(ECO_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
ECO_STAGE_OPTIONS = --start $(ECO_START) --def $(ECO_START_LAYOUT).def --liberty $(firstword $(SLOW_LIBS)) --lef $(CELL_LEF)

.PHONY: eco eco-synth eco-check-tests eco-slack-check eco-floorplan-check eco-paths eco-figure
eco: $(ECO_LAYOUT).gds
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_DESIGN): design.json $(RTL_LIST) $(RTL_SOURCES) $(ECO_RTL_PATCHES) eco/source.py
	mkdir -p $(ECO_DIR)
	$(PYTHON) eco/source.py --out $(ECO_SRC) --design $@ $(ECO_RTL_PATCHES)

$(ECO_RTL_LIST): $(ECO_DESIGN) ;

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(FUNC_SDC) tools/synth.tcl tools/clock_gate_pins.py
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_LIST),$(FUNC_SDC),$(PARAMETERS),$(ECO_SYNTH_DIR)/synth.log) \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	$(call synth_summary,$(ECO_SYNTH_DIR)/synth.log)
	$(call clock_gate_summary,$(ECO_SYNTH_DIR)/synth.log)
	! $(call synth_missed,$(ECO_SYNTH_DIR)/synth.log)

$(ECO_START): $(ECO_START_LAYOUT).odb flow/eco_dump.tcl $(PNR_COMMON)
	mkdir -p $(ECO_DIR)
	START_DB=$(ECO_START_LAYOUT).odb DUMP=$@ $(call pnr_run,$(ECO_DIR)/dump.log,flow/eco_dump.tcl) > /dev/null \
	    || { tail -20 $(ECO_DIR)/dump.log; exit 1; }

$(ECO_PATCH): $(ECO_START) $(ECO_SYNTH_NETLIST) $(ECO_START_LAYOUT).def $(ECO_CHANGE) flow/eco_spares.py flow/eco_netlist.py
	$(PYTHON) flow/eco_spares.py $(ECO_STAGE_OPTIONS) --synth $(ECO_SYNTH_NETLIST) --change $(ECO_CHANGE) \
	    --patch $@ --summary $(ECO_DIR)/patch_summary.txt --clock-neighbours $(ECO_DIR)/clock_neighbours.txt

$(ECO_LAYOUT).def: $(ECO_PATCH) $(ECO_START_LAYOUT).odb flow/eco.tcl flow/split_nets.tcl $(PNR_TIMED)
	$(ECO_ENV) $(call pnr_run,$(ECO_DIR)/eco.log,flow/eco.tcl) > /dev/null || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	grep -E "^(eco: [0-9]|split nets|antenna violations|router violations)" $(ECO_DIR)/eco.log

$(ECO_LAYOUT).v $(ECO_LAYOUT).odb $(ECO_LAYOUT).spef $(ECO_LAYOUT)_slow.spef $(ECO_LAYOUT)_fast.spef: $(ECO_LAYOUT).def ;

$(ECO_LAYOUT).gds: $(ECO_LAYOUT).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --top $(TOP) --out $@

# the stage must accept the trial change and refuse its spoilt copies: the layout's own synthesis
# as the changed one, wrong logic that only the proof or the random patterns find, a rewired
# buffer of a scan input, and a register named as changed that the change leaves as it is
eco-check-tests: $(ECO_PATCH) $(SYNTH_NETLIST)
	PYTHON=$(PYTHON) tests/eco/spares_check_test.sh $(ECO_CHANGE) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_STAGE_OPTIONS)

# negative slack of the changed layout fails as after routing
eco-slack-check: $(ECO_LAYOUT).def
	$(MAKE) route-slack-check ROUTE_REPORT=$(ECO_DIR)/reports/eco.rpt ROUTE_DEF=$(ECO_LAYOUT).def

# the spare cells used and left by region, and the reach of the clusters that keep free cells; the
# lane fences and the scan chains are checked on the placed layout, since the routed one has
# neither fences nor the chains' bare connections
eco-floorplan-check: $(ECO_LAYOUT).def
	DEF=$(ECO_LAYOUT).def CHECKS="macros pins layers spares" \
	    $(call pnr_run,$(ECO_DIR)/check_floorplan.log,flow/check_floorplan.tcl) > /dev/null \
	    || { grep -E "^(FAIL|floorplan check)" $(ECO_DIR)/check_floorplan.log; exit 1; }
	grep -E "used|region|samples|^floorplan check" $(ECO_DIR)/check_floorplan.log

# the worst setup and hold path through each spare cell used, in each mode at each corner, on a
# sign-off's parasitics of the changed layout
ECO_PATHS_SPEF_DIR ?= $(BUILD)/signoff-eco/parasitics

eco-paths: $(ECO_LAYOUT).def
	for mode in func shift; do \
	    for corner in slow typ fast; do \
	        spef=$(ECO_PATHS_SPEF_DIR)/$$(case $$corner in slow) echo $(SIGNOFF_CORNER_slow);; \
	            typ) echo $(SIGNOFF_CORNER_typ);; fast) echo $(SIGNOFF_CORNER_fast);; esac).spef; \
	        DEF=$(ECO_LAYOUT).def SPEF=$$spef USED=$(ECO_DIR)/spares_used.txt MODE=$$mode CORNER=$$corner \
	            SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	            $(call pnr_run,$(ECO_DIR)/paths_$${mode}_$$corner.log,flow/eco_paths.tcl) > /dev/null \
	            || { tail -5 $(ECO_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	        grep "^path " $(ECO_DIR)/paths_$${mode}_$$corner.log; \
	    done; \
	done | tee $(ECO_DIR)/paths.txt

# the spare cells that the change used, the cells that it rewired and the wires of the nets
# that it routed again, over the cells around them
eco-figure: $(ECO_LAYOUT).def flow/eco_picture.py
	mkdir -p $(BUILD)/figures
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/eco_picture.py --eco $(ECO_LAYOUT).def --patch $(ECO_PATCH) \
	    --width 640 --out $(BUILD)/figures/eco.png

# registers that the former blanket keeping would hold, against the committed synthesis
kept-registers: $(SYNTH_NETLIST)
	$(MAKE) synth SYNTH_DIR=$(BUILD)/synth-keep SYNTH_REGISTERS=keep
	$(call kept_registers,$(BUILD)/synth-keep,$(SYNTH_DIR))

# layout stages
PNR_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) OUT=$(PNR_DIR)
PNR_COMMON := flow/settings.tcl
pnr_stage = $(PNR_ENV) $(call pnr_run,$(PNR_DIR)/$(1).log,flow/$(2).tcl) > /dev/null \
    || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }

# die and lane fences from the measured areas in flow/outline.json
flow/outline.tcl: flow/outline.json flow/outline.py signoff/$(TOP).limits.toml
	$(PYTHON) flow/outline.py derive

# the committed outline must be what the derivation gives from the committed measurement
outline-check:
	mkdir -p $(BUILD)/outline
	$(PYTHON) flow/outline.py derive --out $(BUILD)/outline/outline.tcl
	diff flow/outline.tcl $(BUILD)/outline/outline.tcl

# Release 5.0 keeps release 4.1's die and pins, so make outline measures the layout into its own
# folder and prints what it would derive beside the kept outline, without writing flow/outline.*
OUTLINE_DIR := $(BUILD)/outline
outline: $(PLACED_DEF) $(PNR_DIR)/groute.odb
	mkdir -p $(OUTLINE_DIR)
	$(PYTHON) flow/outline.py measure --place $(PLACED_DEF) --final $(PNR_DIR)/groute.def \
	    --note "layout of commit $(shell git rev-parse --short HEAD), placed and after global route" \
	    --out $(OUTLINE_DIR)/measured.json
	$(PYTHON) flow/outline.py derive --measured $(OUTLINE_DIR)/measured.json --out $(OUTLINE_DIR)/derived.tcl \
	    --kept flow/outline.tcl

floorplan: $(PNR_DIR)/floorplan.odb
scan: $(PNR_DIR)/scan.odb
pdn: $(PNR_DIR)/pdn.odb
place: $(PLACED_DEF)
cts: $(PNR_DIR)/cts.odb
groute: $(PNR_DIR)/groute.odb
route: $(FINAL_LAYOUT).def

$(PNR_DIR)/floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/lane_groups.tcl flow/outline.tcl $(PNR_COMMON)
	mkdir -p $(PNR_DIR)
	$(call pnr_stage,floorplan,floorplan)

$(PNR_DIR)/scan.odb: $(PNR_DIR)/floorplan.odb flow/scan_swap.tcl $(PNR_COMMON)
	$(call pnr_stage,scan,scan_swap)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/scan.odb flow/pdn.tcl $(PNR_COMMON)
	$(call pnr_stage,pdn,pdn)

$(PLACED_DEF): $(PNR_DIR)/pdn.odb flow/place.tcl flow/lane_groups.tcl flow/scan_stitch.tcl flow/scan_trace.tcl \
    flow/spares.tcl flow/report.tcl flow/parasitics.tcl $(PNR_COMMON) $(FUNC_SDC)
	$(call pnr_stage,place,place)

$(PLACED_NETLIST): $(PLACED_DEF) ;

PNR_TIMED := flow/scenes.tcl flow/parasitics.tcl flow/timing_report.tcl $(PNR_COMMON) $(FUNC_SDC) $(SHIFT_SDC) tools/pnr_hooks.tcl

$(PNR_DIR)/cts.odb: $(PLACED_DEF) flow/cts.tcl flow/clock_tree.tcl $(PNR_TIMED)
	$(call pnr_stage,cts,cts)

# a global route that misses its gate leaves groute_failed.def, drawn as the congestion picture
$(PNR_DIR)/groute.odb: $(PNR_DIR)/cts.odb flow/global_route.tcl flow/clock_tree.tcl $(PNR_TIMED)
	rm -f $(PNR_DIR)/groute_failed.def
	$(PNR_ENV) $(call pnr_run,$(PNR_DIR)/groute.log,flow/global_route.tcl) > /dev/null || { \
	    tail -30 $(PNR_DIR)/groute.log; \
	    if [ -f $(PNR_DIR)/groute_failed.def ]; then QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/groute_failed.def \
	        IMAGE=$(PNR_DIR)/congestion.png OUT=$(PNR_DIR) $(OPENROAD) -exit flow/picture.tcl > /dev/null 2>&1; fi; \
	    exit 1; }

$(FINAL_LAYOUT).def: $(PNR_DIR)/groute.odb flow/route.tcl flow/split_nets.tcl $(PNR_TIMED)
	$(call pnr_stage,route,route)

$(FINAL_LAYOUT).v: $(FINAL_LAYOUT).def ;

$(FINAL_LAYOUT).spef: $(FINAL_LAYOUT).def ;

$(FINAL_LAYOUT).odb: $(FINAL_LAYOUT).def ;

gds: $(FINAL_LAYOUT).gds

$(FINAL_LAYOUT).gds: $(FINAL_LAYOUT).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --top $(TOP) --out $@

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) IMAGE=$(PNR_DIR)/placed.png OUT=$(PNR_DIR) \
	    $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

routed-picture: $(FINAL_LAYOUT).def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(PNR_DIR)/routed.png OUT=$(PNR_DIR) \
	    $(OPENROAD) -exit flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1

# no shape on TopMetal2, and the kit's TM2.bR measured
topmetal2-check: $(FINAL_LAYOUT).gds
	$(KLAYOUT_PYTHON) flow/check_topmetal2.py $< --top $(TOP)

# the README's layout pictures, with the run named in the legend
# Set FIGURE_LAYOUT, not FINAL_LAYOUT, to draw another routed layout, because the flow's rules
# would try to rebuild a FINAL_LAYOUT.
FIGURE_LAYOUT ?= $(FINAL_LAYOUT)
FIGURE_RUN ?= commit $(shell git rev-parse --short HEAD)
FIGURE_WIDTHS := layout:640 layout_large:1600

figure: $(FIGURE_LAYOUT).def flow/floorplan_picture.py
	mkdir -p $(BUILD)/figures doc/figures
	for figure in $(FIGURE_WIDTHS); do \
	    name=$${figure%:*}; \
	    QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/floorplan_picture.py --def $< --width $${figure#*:} \
	        --run "$(FIGURE_RUN)" --out $(BUILD)/figures/$$name.png; \
	    convert $(BUILD)/figures/$$name.png -colors 32 -set comment "generated by make figure" \
	        -define png:exclude-chunks=date,time PNG8:doc/figures/$$name.png; \
	done

# feed points of the drop analysis, written into the committed sign-off file
power-sources: $(FINAL_LAYOUT).def
	$(PYTHON) flow/power_sources.py $< signoff/power_sources.toml

# where the power of a sign-off's workload goes, by unit and by kind, and what clock gates could save of
# it, from a simulation of the workload with a probe on every register of the layout. POWER_DIR is the
# sign-off's power folder and POWER_DEF its layout, which is read, never rebuilt
POWER_DIR ?= $(BUILD)/signoff/power
POWER_DEF ?= $(FINAL_LAYOUT).def
POWER_NAME ?= $(POWER_DEF)
POWER_OUT := $(BUILD)/power
POWER_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')

power-probes:
	mkdir -p $(POWER_OUT)
	$(PYTHON) flow/power_budget.py probes --def $(POWER_DEF) --out $(POWER_OUT)/probe
	{ tests/kit_models.sh; echo "-f $(RTL_LIST)"; \
	    $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))'; \
	    echo $(BENCH_SRAM_RULES); echo +incdir+$(POWER_OUT)/probe; \
	    echo tests/power/unit_activity.sv; echo tests/power/power_harness.sv; } > $(POWER_OUT)/files.f
	$(call simulate,$(POWER_OUT)/files.f,power_harness) +test=workload +period_ns=$(POWER_PERIOD) \
	    > $(POWER_OUT)/probes.log 2>&1 || { tail -20 $(POWER_OUT)/probes.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_OUT)/probes.log

power-budget: power-probes
	$(PYTHON) flow/power_budget.py budget --power-dir $(POWER_DIR) --def $(POWER_DEF) --name "$(POWER_NAME)" \
	    --shares $(POWER_OUT)/probes.log --out $(POWER_OUT)/budget.txt

# capture done to the first read data of its search, at most one sample cycle plus 7 core cycles
latency-check:
	tests/latency/capture_latency.sh $(BUILD)/latency $(SIMULATE)

# legal reads of the two-cycle SRAM wrappers, then a read on two edges in a row, which the
# wrapper's assertion must refuse, and wrappers that load their read register one edge early
.PHONY: sram-read-check
SRAM_READ_DIR := $(BUILD)/sram-read

sram-read-check:
	tests/unit/sram_read/check.sh $(SRAM_READ_DIR) $(SIMULATE)

# the capture front end, the reader and their memories beside those of release 3.0 on random
# captures and reads, then spoilt copies of the new units, each of which must fail
.PHONY: capture-match
CAPTURE_MATCH_DIR := $(BUILD)/capture-match

capture-match:
	tests/unit/capture/match.sh $(CAPTURE_MATCH_DIR) $(SIMULATE)


# the gated lane beside the lane of release 2.1 on random passes, then on its bad inputs
LANE_CHECK_DIR := $(BUILD)/lane-check

lane-check:
	tests/unit/lane/match.sh $(LANE_CHECK_DIR) $(SIMULATE)

# the history unit beside release 3.0's at every port, and proved equal to it cycle for cycle,
# each with spoilt copies that must fail
HISTORY_CHECK_DIR := $(BUILD)/history-check
HISTORY_PROOF_DIR := $(BUILD)/history-proof

.PHONY: history-check history-proof

history-check:
	tests/unit/history/match.sh $(HISTORY_CHECK_DIR) $(SIMULATE)

history-proof:
	tests/unit/history/prove.sh $(HISTORY_PROOF_DIR)

# the gated lane proved equal to the lane of release 2.1 at its ports, each bad input failing
LANE_PROOF_DIR := $(BUILD)/lane-proof

lane-proof:
	tests/unit/lane/prove.sh $(LANE_PROOF_DIR)

# the peak merge beside the peak merge of release 3.0 on random passes and software accesses,
# then on its spoilt copies. Release 3.0's software port is given the head's keep of four cycles
# in place of its six.
PEAK_CHECK_DIR := $(BUILD)/peak-check
PEAK_KEEP := 4

.PHONY: peak-check
peak-check:
	PEAK_RELEASE_KEEP=$(PEAK_KEEP) tests/unit/peak/match.sh $(PEAK_CHECK_DIR) $(SIMULATE)

# the best path of the peak merge proved equal to that of release 3.0 at every cycle, without
# software accesses, each spoilt copy failing
PEAK_PROOF_DIR := $(BUILD)/peak-proof

.PHONY: peak-proof
peak-proof:
	tests/unit/peak/prove.sh $(PEAK_PROOF_DIR)

# proofs of the sign-off's mutants that no port can show, each also failing on a bad input. Those of
# the earlier draws run on release 2.1's RTL, whose lines they name, those of later draws on
# MUTANT_HEAD_RTL, the head's unless given.
MUTANT_PROOF_DIR := $(BUILD)/mutant-proofs
MUTANT_HEAD_RTL := rtl
EQUIV_RELEASE ?= 7ddee6a
MUTANT_RTL = $(MUTANT_PROOF_DIR)-release/rtl

mutant-proofs:
	rm -rf $(MUTANT_PROOF_DIR)-release
	mkdir -p $(MUTANT_PROOF_DIR)-release
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $(MUTANT_PROOF_DIR)-release
	tests/mutants/prove.sh $(MUTANT_PROOF_DIR) $(MUTANT_RTL) $(MUTANT_HEAD_RTL)
	tests/mutants/register_known.sh $(MUTANT_PROOF_DIR)/register-known-release $(MUTANT_RTL)/core/config_regs.sv \
	    $(MUTANT_RTL)/lib/sync_bit.sv
	tests/mutants/register_known.sh $(MUTANT_PROOF_DIR)/register-known $(MUTANT_HEAD_RTL)/core/config_regs.sv \
	    $(MUTANT_HEAD_RTL)/lib/sync_bit.sv $(MUTANT_HEAD_RTL)/lib/clock_gate.sv tests/mutants/clock_gate_cell.sv

# the sign-off's survivors that a unit check can see, each written into a copy of MUTANT_HEAD_RTL,
# on which the check must fail, while it passes on the unchanged copy. MUTANT_PEAK_KEEP gives the
# peak check's release 3.0 reference the keep of the peak merge under test.
MUTANT_SURVIVOR_DIR := $(BUILD)/mutant-survivors
MUTANT_PEAK_KEEP ?= $(PEAK_KEEP)
MUTANT_SURVIVOR_JOBS := 4

.PHONY: mutant-survivors
mutant-survivors:
	PEAK_RELEASE_KEEP=$(MUTANT_PEAK_KEEP) SURVIVOR_JOBS=$(MUTANT_SURVIVOR_JOBS) \
	    tests/mutants/survivors.sh $(MUTANT_SURVIVOR_DIR) $(MUTANT_HEAD_RTL) $(SIMULATE)

# release 3.0's search control, configuration registers and report queue beside the head's on
# random traffic, then on spoilt copies, each of which must fail. Release 3.0's units are given
# release 4.1's keep of four cycles, WATCHDOG and REVISION, which the head carries.
CONTROL_CHECK_DIR := $(BUILD)/control-check

.PHONY: control-check control-proof
control-check:
	tests/unit/control/match.sh $(CONTROL_CHECK_DIR) $(SIMULATE)

# the configuration registers and the report queue proved equal to release 3.0's cycle for cycle,
# and hyp_mem's port idle after every read, each proof failing on a spoilt copy
CONTROL_PROOF_DIR := $(BUILD)/control-proof

control-proof:
	tests/unit/control/prove.sh $(CONTROL_PROOF_DIR)

# the project's own checks, each seen failing on its bad cases
check-tests:
	tests/check_floorplan_test.sh
	tests/clock_check_test.sh
	tests/parasitics_check_test.sh
	tests/topmetal2_check_test.sh $(KLAYOUT_PYTHON)
	tests/latency_test.sh $(SIMULATE)
	tests/clock_gate_pins_test.sh $(PYTHON)
	tests/power_budget_test.sh
	tests/pin_check_test.sh $(PYTHON)

# checks of the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# placement, macros, supply connections, netlist structure and crossings of the placed design
layout-check: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only placement,macros,grid,structure,crossings \
	    -D layout=$(basename $(PLACED_DEF)) --out $(BUILD)/signoff-layout

# The die and every pin's shapes, layer and direction must stay those of release 4.1, whose outline
# the chip holds, on the placed and the routed layout. The reference is written from release
# 4.1's routed DEF (commit 12578b4) by make pin-reference PIN_REFERENCE_DEF=that DEF.
PIN_REFERENCE := flow/release41_pins.txt
PIN_REFERENCE_DEF ?=

pin-check: $(PLACED_DEF) $(FINAL_LAYOUT).def $(PIN_REFERENCE)
	$(PYTHON) flow/pin_check.py check --reference $(PIN_REFERENCE) $(PLACED_DEF) $(FINAL_LAYOUT).def

pin-reference:
	$(PYTHON) flow/pin_check.py reference --def $(PIN_REFERENCE_DEF) --source "release 4.1" --out $(PIN_REFERENCE)

floorplan-check: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(call pnr_stage,check_floorplan,check_floorplan)
	tail -1 $(PNR_DIR)/check_floorplan.log

# scan shift through every chain, and no unknown control output after the block reset
scan-check: $(CHECKED_NETLIST)
	tests/scan/scan_shift.sh $(CHECKED_NETLIST) $(PNR_DIR)/scan_chains.txt $(CHECK_DIR)/scan $(SIMULATE)

# every clock gate but the root gate opens by scan_en
clock-gate-check: $(CHECKED_NETLIST)
	$(call clock_gate_pins,$(CHECKED_NETLIST),--check)

reset-check: $(CHECKED_NETLIST)
	tests/reset/reset_x.sh $(RTL_LIST) $(CHECK_DIR)/reset_rtl $(SIMULATE)
	tests/reset/reset_x.sh $(CHECKED_NETLIST) $(CHECK_DIR)/reset $(SIMULATE)

# insertion delay, skew and slew of every clock tree, in each mode at each corner, on the
# extraction scaled as the sign-off scales it. CLOCK_LAYOUT measures another routed layout without
# rebuilding FINAL_LAYOUT, and CLOCK_SPEF_DIR reads the sign-off's own parasitics folder instead
CLOCK_LAYOUT ?= $(FINAL_LAYOUT)
CLOCK_SPEF_DIR ?=
CLOCK_LOG ?= $(PNR_DIR)/clock_check.log
CLOCK_NEIGHBOURS ?=
CLOCK_SPEFS = $(if $(CLOCK_SPEF_DIR), \
    SPEF_SLOW=$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef SPEF_TYP=$(CLOCK_SPEF_DIR)/typ_1p20V_25C.spef \
    SPEF_FAST=$(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef, \
    SPEF_SLOW=$(CLOCK_LAYOUT)_slow.spef SPEF_TYP=$(CLOCK_LAYOUT).spef SPEF_FAST=$(CLOCK_LAYOUT)_fast.spef)

clock-check: $(CLOCK_LAYOUT).def
	mkdir -p $(dir $(CLOCK_LOG))
	status=0; \
	$(PNR_ENV) DEF=$< PARASITICS=spef $(CLOCK_SPEFS) $(if $(CLOCK_NEIGHBOURS),CLOCK_NEIGHBOURS=$(CLOCK_NEIGHBOURS)) \
	    $(call pnr_run,$(CLOCK_LOG),flow/clock_check.tcl) > /dev/null \
	    || status=$$?; \
	grep -E '^(ok|FAIL|note) |^clock check:' $(CLOCK_LOG) || tail -30 $(CLOCK_LOG); \
	exit $$status

# the hand-off SPEF of a routed layout against the sign-off's parasitics of it, at the slow corner:
# wire resistance and capacitance, every clock sink's arrival and the worst setup and hold slack,
# timed alike on both. It fails where a sink's early or late arrival differs by more than
# PARASITICS_ARRIVAL_LIMIT (ns), unless PARASITICS_REPORT_ONLY=1, and always on a missing or
# unreadable input. Slack is judged only where PARASITICS_SLACK_LIMIT is given.
# PARASITICS_LAYOUT and PARASITICS_SIGNOFF_DIR compare another layout and its sign-off
PARASITICS_DIR := $(BUILD)/parasitics
PARASITICS_LAYOUT ?= $(HANDOFF_LAYOUT)
PARASITICS_SIGNOFF_DIR ?= $(or $(CLOCK_SPEF_DIR),$(BUILD)/signoff/parasitics)
PARASITICS_CORNERS ?= slow
PARASITICS_REPORT_ONLY ?=
PARASITICS_ARRIVAL_LIMIT ?= 0.010
PARASITICS_SLACK_LIMIT ?=
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

parasitics-check: $(PARASITICS_LAYOUT).def $(foreach corner,$(PARASITICS_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
	mkdir -p $(PARASITICS_DIR)
	status=0; \
	for corner in $(PARASITICS_CORNERS); do \
	    flow_spef=$(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	    signoff_spef=$(PARASITICS_SIGNOFF_DIR)/$$(case $$corner in slow) echo $(SIGNOFF_CORNER_slow);; \
	        typ) echo $(SIGNOFF_CORNER_typ);; fast) echo $(SIGNOFF_CORNER_fast);; esac).spef; \
	    for side in flow signoff; do \
	        for mode in func shift; do \
	            spef=$$([ $$side = flow ] && echo $$flow_spef || echo $$signoff_spef); \
	            table=$(PARASITICS_DIR)/$${side}_$${mode}_$$corner.tsv; \
	            rm -f $$table; \
	            [ -f $$spef ] || continue; \
	            $(PNR_ENV) DEF=$< SPEF=$$spef MODE=$$mode CORNER=$$corner TABLE=$$table \
	                $(call pnr_run,$(PARASITICS_DIR)/$${side}_$${mode}_$$corner.log,flow/parasitics_timing.tcl) > /dev/null \
	                || tail -5 $(PARASITICS_DIR)/$${side}_$${mode}_$$corner.log; \
	        done; \
	    done; \
	    $(PYTHON) flow/compare_parasitics.py --corner $$corner --flow-spef $$flow_spef --signoff-spef $$signoff_spef \
	        --flow-timing $(PARASITICS_DIR)/flow_{func,shift}_$$corner.tsv \
	        --signoff-timing $(PARASITICS_DIR)/signoff_{func,shift}_$$corner.tsv \
	        --arrival-limit $(PARASITICS_ARRIVAL_LIMIT) $(if $(PARASITICS_SLACK_LIMIT),--slack-limit $(PARASITICS_SLACK_LIMIT)) \
	        $(if $(PARASITICS_REPORT_ONLY),--report-only) | tee $(PARASITICS_DIR)/compare_$$corner.txt \
	        || status=1; \
	done; \
	exit $$status

# negative setup slack after placement fails unless flow/slack_pending lists place_setup_CLOCK with
# its reason; the sign-off takes its open items from the locked tb/pending alone
slack-check: $(PLACED_DEF)
	awk -v pending=flow/slack_pending ' \
	    BEGIN { while ((getline line < pending) > 0) { split(line, word); listed[word[1]] = 1 } } \
	    /^clock +WNS/ { table = 1; next } \
	    table && NF == 4 && $$2 ~ /^-?[0-9.]+$$/ { \
	        key = "place_setup_" $$1; \
	        if ($$2 < 0 && !(key in listed)) { print "FAIL  " key " " $$2 " ns, not in " pending; failed = 1 } \
	        else print "ok    " key " " $$2 " ns" } \
	    table && NF == 0 { table = 0 } \
	    END { exit failed }' $(PNR_DIR)/reports/place.rpt
	grep -q "^clock  *WNS" $(PNR_DIR)/reports/place.rpt

# equivalence of the last netlist of the flow with the RTL
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(RTL_LIST),$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(equiv_job) --work $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --reference $(EQUIV_DIR)/in/reference.v \
	    --hints $(SYNTH_DIR)/hints
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	$(call equiv_verdict,$(EQUIV_DIR)/run.log)

ROUTE_REPORT ?= $(PNR_DIR)/reports/route.rpt
ROUTE_DEF ?= $(FINAL_LAYOUT).def

# negative setup or hold slack after routing fails unless flow/slack_pending lists
# route_SETUP-OR-HOLD_SCENE_CLOCK
route-slack-check: $(ROUTE_DEF)
	awk -v pending=flow/slack_pending ' \
	    BEGIN { while ((getline line < pending) > 0) { split(line, word); listed[word[1]] = 1 } } \
	    /^scene +clock +setup WNS/ { table = 1; next } \
	    table && NF == 8 && $$3 ~ /^-?[0-9.]+$$/ { \
	        for (kind = 0; kind < 2; kind++) { \
	            value = kind ? $$6 : $$3; key = "route_" (kind ? "hold" : "setup") "_" $$1 "_" $$2; \
	            if (value < 0 && !(key in listed)) { print "FAIL  " key " " value " ns, not in " pending; failed = 1 } \
	            else print "ok    " key " " value " ns" } \
	        next } \
	    table && NF < 8 { table = 0 } \
	    END { exit failed }' $(ROUTE_REPORT)
	grep -q "^scene *clock *setup WNS" $(ROUTE_REPORT)

# signal nets of a routed layout that the sign-off's extraction can read in pieces, after the
# check's test on the cases (net5080 of release 3.0's first route must be found)
SPLIT_LAYOUT ?= $(FINAL_LAYOUT)
SPLIT_LOG ?= $(PNR_DIR)/split_nets.log
# on the final layout a point of five shapes that routed the same way twice is noted and left to
# the sign-off's parasitics check, as the route stage leaves it
SPLIT_OPENS_ONLY ?= 1

.PHONY: split-net-check
split-net-check: $(SPLIT_LAYOUT).def
	tests/split_nets_test.sh env $(call pnr_run,/dev/null,)
	mkdir -p $(dir $(SPLIT_LOG))
	SPLIT_OPENS_ONLY=$(SPLIT_OPENS_ONLY) DEF=$< $(call pnr_run,$(SPLIT_LOG),flow/split_nets.tcl) > /dev/null \
	    || { grep -E '^FAIL|^split nets:' $(SPLIT_LOG) || tail -20 $(SPLIT_LOG); exit 1; }
	grep -E '^note|^split nets:' $(SPLIT_LOG)

# hand-off views of the routed block, each corner's timing in a session of its own
HANDOFF_VIEWS := func_slow func_typ func_fast shift_slow shift_fast
HANDOFF_CORNERS := slow typ fast
HANDOFF_JOBS ?= 5
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_ENV = LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
handoff_run = $(HANDOFF_ENV) $(3) $(call pnr_run,$(HANDOFF_LOG_DIR)/$(1).log,flow/$(2).tcl) > /dev/null \
    || { tail -20 $(HANDOFF_LOG_DIR)/$(1).log; exit 1; }
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

HANDOFF_FILES := $(HANDOFF_DIR)/RELEASE $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
    $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(TOP)_$(view).lib $(HANDOFF_DIR)/$(TOP)_$(view).sdc)

handoff:
	$(MAKE) -j $(HANDOFF_JOBS) handoff-checks

handoff-views: $(HANDOFF_FILES)

$(HANDOFF_LOG_DIR):
	mkdir -p $@

# The views keep the block's names from release to release. RELEASE names the release, the
# commit that the views were built from, the programming model that REVISION reads in the RTL and
# the core clock period of design.json, which the views are timed at.
RELEASE := 5.2
REVISION := 0x0000_0401

$(HANDOFF_DIR)/RELEASE: $(HANDOFF_LAYOUT).gds rtl/core/config_regs.sv design.json
	mkdir -p $(HANDOFF_DIR)
	grep -q "REVISION_VALUE = 32'h$(patsubst 0x%,%,$(REVISION));" rtl/core/config_regs.sv \
	    || { echo "FAIL  REVISION of the RTL is not $(REVISION)"; exit 1; }
	commit=$$(git rev-parse --short HEAD 2>/dev/null) || commit=unknown; \
	changed=$$(git status --porcelain --untracked-files=no 2>/dev/null | head -1); \
	period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	    || { echo "FAIL  no core clock period in design.json"; exit 1; }; \
	printf '%s release %s\ncommit %s%s\nREVISION %s\ncore_clk %s ns\n' $(TOP) $(RELEASE) $$commit \
	    "$${changed:+ with uncommitted changes}" $(REVISION) $$period > $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT).gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# every corner's SPEF from one extraction of the routed DEF, which leaves out the router's pin
# access patches as the sign-off's extraction does
# The extraction runs in OpenROAD, the sign-off's own extractor, and not in the router, whose
# extraction puts about 8% more capacitance on the median clock net. OpenROAD writes the sign-off's
# SPEF net for net, in about a minute against ten seconds.
EXTRACT_THREADS := 4
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) &: $(HANDOFF_LAYOUT).def \
    flow/handoff_extract.tcl flow/parasitics.tcl $(PNR_COMMON) | $(HANDOFF_LOG_DIR)
	$(HANDOFF_ENV) $(OPENROAD) -threads $(EXTRACT_THREADS) -no_splash -exit flow/handoff_extract.tcl \
	    > $(HANDOFF_LOG_DIR)/extract.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/extract.log; exit 1; }
	grep -h "^hand-off extraction:" $(HANDOFF_LOG_DIR)/extract.log

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_LAYOUT).odb flow/handoff_abstract.tcl $(PNR_COMMON) | $(HANDOFF_LOG_DIR)
	$(call handoff_run,abstract,handoff_abstract)

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v: $(HANDOFF_DIR)/$(TOP).lef ;

# the timing views come from the constraints without their input drivers
$(HANDOFF_DIR)/work/%_undriven.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)/work
	grep -v '^\s*set_driving_cell' $< > $@

define handoff_view
$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_LAYOUT).odb $(HANDOFF_DIR)/$(TOP)_$(call view_corner,$(1)).spef \
    $(HANDOFF_DIR)/work/$(call view_mode,$(1))_undriven.sdc flow/handoff_timing.tcl $(PNR_COMMON) | $(HANDOFF_LOG_DIR)
	$$(call handoff_run,timing_$(1),handoff_timing,MODE=$(call view_mode,$(1)) CORNER=$(call view_corner,$(1)))

$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(HANDOFF_DIR)/$(TOP)_$(1).lib ;

handoff-check-$(1): $(HANDOFF_FILES) | $(HANDOFF_LOG_DIR)
	$$(call handoff_run,check_$(1),handoff_check,MODE=$(call view_mode,$(1)) CORNER=$(call view_corner,$(1)))
	grep -E '^(ok|FAIL|note|hand-off)' $(HANDOFF_LOG_DIR)/check_$(1).log
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_view,$(view))))
.PHONY: $(foreach view,$(HANDOFF_VIEWS),handoff-check-$(view))

handoff-layout-check: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds
	$(KLAYOUT_PYTHON) flow/check_handoff_layout.py --lef $(HANDOFF_DIR)/$(TOP).lef --gds $(HANDOFF_DIR)/$(TOP).gds --top $(TOP)

handoff-netlist-check: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v | $(HANDOFF_LOG_DIR)
	$(call handoff_run,check_netlists,check_handoff_netlists)
	grep -E '^(ok|FAIL|hand-off)' $(HANDOFF_LOG_DIR)/check_netlists.log

# the SDC must stand alone at the chip: no sourced file and no path of this machine
handoff-sdc-check: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(TOP)_$(view).sdc)
	tests/handoff_sdc_check.sh $^

handoff-checks: handoff-layout-check handoff-netlist-check handoff-sdc-check \
    $(foreach view,$(HANDOFF_VIEWS),handoff-check-$(view))
	for file in $(HANDOFF_FILES); do test -s $$file || { echo "FAIL  $$file missing or empty"; exit 1; }; done
	ls -l $(HANDOFF_FILES)

# the hand-off checks, each seen failing on a spoilt copy of the views
handoff-check-tests: handoff-views
	HANDOFF_VIEWS_DIR=$(HANDOFF_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) \
	    tests/handoff_check_test.sh env $(call pnr_run,/dev/null,)

# make ci runs two lanes side by side, each a make of its own with a fixed job count, and every tool
# in them at a pinned thread count (tools.mk and SIGNOFF_JOBS). A layout job takes at most four
# threads, and a check at most two, or SIGNOFF_JOBS for the sign-off's bench runs. While the layout
# is built, its lane runs one stage and the checks of the placed layout, about 6 cores, beside the
# checks lane's bench runs and proofs, about 8, within the 15 cores of the CI machine. Once the
# route is done, the layout lane's five jobs can take up to 20 threads (a gate-level bench of the
# routed netlist runs three simulations of two threads) for the few minutes in which the sign-off's
# bench and the longest proofs still go on; mutant-survivors takes four simulations at once for a
# few seconds. The hand-off views come first after the route, since their five timing sessions and
# their tests are the lane's longest chain. Each target's output is printed whole when it ends, -k carries into both lanes, and
# build/ci/times.txt gives the wall and processor time of every target. A new check goes into
# CI_CHECKS if it reads no netlist or layout, else CI_LAYOUT.
CI_DIR := $(BUILD)/ci
CI_TIMES := $(CI_DIR)/times.tsv

# run before the lanes: outline-check compares flow/outline.tcl, which the layout lane may write
# again, and both lanes read the bench's design files at both ends of the clock range
CI_FIRST := outline-check $(BENCH_RANGE_DESIGNS)

# synthesis, the layout stages and every check that reads a netlist or a layout. make orders them by
# the files that they read and otherwise starts them as listed, so the stages come first, then the
# checks of the routed layout, longest first, ahead of those of the placed one, which fill the other
# jobs while the tree and the route are built. The spare-cell stage runs on its trial change.
CI_LAYOUT := synth eco-synth place route handoff-checks gatesim-7.8125 gatesim-6.25 eco-check-tests eco \
    handoff-check-tests routed-netlist-checks eco-floorplan-check eco-slack-check equiv-check-tests \
    routed-equiv early layout-check clock-check split-net-check gds topmetal2-check route-slack-check \
    floorplan-check pin-check slack-check
CI_LAYOUT_JOBS ?= 5

# checks that read no netlist or layout, longest first
CI_CHECKS := bench history-proof peak-proof lane-proof control-proof check-tests mutant-proofs release-equiv-tests \
    release-equiv bench-sim bench-sim-7.8125 bench-sim-6.25 bench-release search-path-check mutant-survivors edge-loss-check \
    answer-time-check ahb-reset-release block-reset-release model unit sram-read-check capture-match peak-check control-check \
    history-check watchdog-margins lane-check latency-check
CI_CHECK_JOBS ?= 4

.PHONY: ci-lanes ci-layout ci-checks routed-netlist-checks routed-equiv

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	status=0; \
	$(MAKE) $(CI_FIRST) TIMES=$(CI_TIMES) || status=1; \
	$(MAKE) -j 2 --output-sync=target ci-lanes TIMES=$(CI_TIMES) || status=1; \
	$(PYTHON) .ci/times.py $(CI_TIMES) --out $(CI_DIR)/times.txt || status=1; \
	exit $$status

ci-lanes: ci-layout ci-checks

# make warns that each lane's own job count resets the jobserver, which is what is wanted here
ci-layout:
	+$(MAKE) -j $(CI_LAYOUT_JOBS) $(CI_LAYOUT)

ci-checks:
	+$(MAKE) -j $(CI_CHECK_JOBS) $(CI_CHECKS)

# the checks of the routed netlist
routed-netlist-checks: $(FINAL_LAYOUT).v
	$(MAKE) scan-check reset-check clock-gate-check CHECKED_NETLIST=$(FINAL_LAYOUT).v

# equivalence of the routed netlist with the RTL in two proofs: the synthesized netlist with the
# RTL, guided by the synthesis hints, then the routed netlist with the synthesized one. Both are
# one-way proofs of the same kind (each power-up of the second design acts as one of the first,
# with scan_en at 0), so together they prove the routed netlist against the RTL. The routed
# netlist against the RTL in one proof could end without an answer after half an hour on the lanes'
# multipliers, whose hints end at the synthesized netlist.
routed-equiv: $(FINAL_LAYOUT).v $(SYNTH_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(SYNTH_NETLIST)
	$(MAKE) netlist-equiv NETLIST_EQUIV_DIR=$(BUILD)/routed-equiv NETLIST_EQUIV_GOLDEN=$(SYNTH_NETLIST) \
	    NETLIST_EQUIV_CANDIDATE=$(FINAL_LAYOUT).v

# one netlist of library cells against another, such as the routed netlist against the synthesized
# one; only a proof passes, and the exit status of the check is kept in the folder's file exit
NETLIST_EQUIV_DIR ?= $(BUILD)/netlist-equiv
NETLIST_EQUIV_GOLDEN ?= $(SYNTH_NETLIST)
NETLIST_EQUIV_CANDIDATE ?= $(FINAL_LAYOUT).v

.PHONY: netlist-equiv equiv-check-tests
netlist-equiv:
	test -s $(NETLIST_EQUIV_GOLDEN) || { echo "FAIL  no netlist $(NETLIST_EQUIV_GOLDEN)"; exit 1; }
	test -s $(NETLIST_EQUIV_CANDIDATE) || { echo "FAIL  no netlist $(NETLIST_EQUIV_CANDIDATE)"; exit 1; }
	rm -rf $(NETLIST_EQUIV_DIR)
	mkdir -p $(NETLIST_EQUIV_DIR)/in
	$(equiv_job) --work $(NETLIST_EQUIV_DIR) --netlist $(NETLIST_EQUIV_CANDIDATE) --golden-netlist $(NETLIST_EQUIV_GOLDEN)
	cd $$(realpath $(NETLIST_EQUIV_DIR)) && { status=0; $(EQUIV_RUN) > run.log 2>&1 || status=$$?; echo $$status > exit; }
	$(call equiv_verdict,$(NETLIST_EQUIV_DIR)/run.log) || tail -20 $(NETLIST_EQUIV_DIR)/run.log
	test "$$(cat $(NETLIST_EQUIV_DIR)/exit)" = 0

# the netlist proof must find a fault: the routed netlist with one NAND gate of the logic made a NOR
# gate must end with a difference (exit status 1), not a pass or no answer
EQUIV_TEST_DIR := $(BUILD)/equiv-check-tests
# The spoilt gate is the first NAND of the routed netlist. Where the proof finds its difference
# only under a pairing of registers that their names do not give, it ends undecided (2) and
# names the difference, which fails the check as well.
equiv-check-tests: $(FINAL_LAYOUT).v $(SYNTH_NETLIST)
	rm -rf $(EQUIV_TEST_DIR)
	mkdir -p $(EQUIV_TEST_DIR)
	$(PYTHON) tests/equiv/spoil_netlist.py $(FINAL_LAYOUT).v $(EQUIV_TEST_DIR)/spoilt.v
	! $(MAKE) --no-print-directory netlist-equiv NETLIST_EQUIV_DIR=$(EQUIV_TEST_DIR)/run \
	    NETLIST_EQUIV_GOLDEN=$(SYNTH_NETLIST) NETLIST_EQUIV_CANDIDATE=$(EQUIV_TEST_DIR)/spoilt.v
	status=$$(cat $(EQUIV_TEST_DIR)/run/exit); \
	if [ "$$status" = 1 ] || { [ "$$status" = 2 ] && grep -q "Verdict: INCONCLUSIVE (exit 2): difference-" $(EQUIV_TEST_DIR)/run/run.log; }; then \
	    echo "PASS  equiv check test: the spoilt routed netlist differs from the synthesized one (exit status $$status)"; \
	else \
	    echo "FAIL  equiv check test: exit status $$status, expected 1, or 2 with a difference"; exit 1; \
	fi

# release 4.1's patched sources, made from its commit by its own script
RELEASE_41 := 12578b4
RELEASE_41_DIR := $(BUILD)/release-$(RELEASE_41)
RELEASE_41_SRC := $(RELEASE_41_DIR)/src

$(RELEASE_41_SRC)/design.json:
	rm -rf $(RELEASE_41_DIR)
	mkdir -p $(RELEASE_41_DIR)
	git archive $(RELEASE_41) | tar -x -C $(RELEASE_41_DIR)
	cd $(RELEASE_41_DIR) && $(PYTHON) eco/source.py --out src --design src/design.json eco/*.patch

# the bridge and the stop control with every synchronizer late: the worst table read of a row,
# reads of a stopped core, stops while the hold runs and wakes on a blocked edge, then bad inputs
# that must fail, among them the stop controls of releases 4.0 and 4.1
ANSWER_TIME_DIR := $(BUILD)/answer-time
RELEASE_40 := b4b23e4

.PHONY: answer-time-check
answer-time-check: $(RELEASE_41_SRC)/design.json
	mkdir -p $(ANSWER_TIME_DIR)
	git show $(RELEASE_40):rtl/cross/stop_control.sv > $(ANSWER_TIME_DIR)/stop_control_40.sv
	tests/answer/answer_time.sh $(ANSWER_TIME_DIR)/run $(ANSWER_TIME_DIR)/stop_control_40.sv \
	    $(RELEASE_41_SRC)/rtl/cross/stop_control.sv $(SIMULATE)

# the unit benches of the AHB port around domain resets on release 5.0's RTL, where each must fail
# with every fault of that release that it is written to find
AHB_RESET_RELEASE_DIR := $(BUILD)/ahb-reset-release
RELEASE_50 := f5851ea

.PHONY: ahb-reset-release
ahb-reset-release:
	rm -rf $(AHB_RESET_RELEASE_DIR)
	mkdir -p $(AHB_RESET_RELEASE_DIR)
	git archive $(RELEASE_50) rtl | tar -x -C $(AHB_RESET_RELEASE_DIR)
	tests/unit/ahb_reset/release.sh $(AHB_RESET_RELEASE_DIR)/run $(AHB_RESET_RELEASE_DIR)/rtl $(SIMULATE)

# the block reset benches must fail on release 5.1, whose fabric side forwarded sample accesses
# while the block reset still held the bridge ends
BLOCK_RESET_RELEASE_DIR := $(BUILD)/block-reset-release
RELEASE_51 := fbcf3e5

.PHONY: block-reset-release
block-reset-release:
	rm -rf $(BLOCK_RESET_RELEASE_DIR)
	mkdir -p $(BLOCK_RESET_RELEASE_DIR)
	git archive $(RELEASE_51) rtl | tar -x -C $(BLOCK_RESET_RELEASE_DIR)
	tests/unit/block_reset/release.sh $(BLOCK_RESET_RELEASE_DIR)/run $(BLOCK_RESET_RELEASE_DIR)/rtl $(SIMULATE)

# Every unit that the bridge change of release 5.1 leaves alone proved equal to release 5.0's RTL
# register by register. The AHB slave, the capture unit, the clock and reset unit and the top differ
# by design. The equivalence check takes word-level cells only in its golden, so Yosys lowers the
# head's reference to gate cells and ties its undefined bits to 0. Those of release 5.0 stay free,
# so a proof holds whatever value they take.
YOSYS ?= yosys
RELEASE_EQUIV_DIR ?= $(BUILD)/release-equiv
RELEASE_EQUIV_HEAD ?= rtl
RELEASE_EQUIV_UNITS ?= stop_control capture_reader search_control lane peak_merge history scheduler \
    report_out config_regs

# one unit: NAME, clock inputs, parameters as the top gives them. Synthesis's reference step runs
# in the copy's folder, so the unit's paths are absolute.
RELEASE_EQUIV_WORK = $(abspath $(RELEASE_EQUIV_DIR))

define release_equiv_unit
.PHONY: release-equiv-$(1)
release-equiv-$(1):
	rm -rf $(RELEASE_EQUIV_WORK)/$(1)
	mkdir -p $(RELEASE_EQUIV_WORK)/$(1)/reference
	$(call unit_reference,$(RELEASE_EQUIV_WORK)/release,rtl/files.f,$(1),$(3),$(RELEASE_EQUIV_WORK)/$(1)/reference/release.v) \
	    > $(RELEASE_EQUIV_WORK)/$(1)/release.log 2>&1 || { tail -20 $(RELEASE_EQUIV_WORK)/$(1)/release.log; exit 1; }
	$(call unit_reference,$(RELEASE_EQUIV_WORK)/head,rtl/files.f,$(1),$(3),$(RELEASE_EQUIV_WORK)/$(1)/reference/head.v) \
	    > $(RELEASE_EQUIV_WORK)/$(1)/head.log 2>&1 || { tail -20 $(RELEASE_EQUIV_WORK)/$(1)/head.log; exit 1; }
	cd $(RELEASE_EQUIV_WORK)/$(1)/reference && $(YOSYS) -q -l ../lower.log -p 'read_verilog -icells head.v; \
	    hierarchy -top $(1); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr head_gates.v'
	$(unit_equiv_job) --work $(RELEASE_EQUIV_WORK)/$(1) --top $(1) --netlist $(RELEASE_EQUIV_WORK)/$(1)/reference/head_gates.v \
	    --golden-reference $(RELEASE_EQUIV_WORK)/$(1)/reference/release.v \
	    --candidate-reference $(RELEASE_EQUIV_WORK)/$(1)/reference/head.v $(addprefix --clock ,$(2))
	cd $$$$(realpath $(RELEASE_EQUIV_WORK)/$(1)) && { status=0; $(EQUIV_RUN) > run.log 2>&1 || status=$$$$?; echo $$$$status > exit; }
	$(call equiv_verdict,$(RELEASE_EQUIV_WORK)/$(1)/run.log) || tail -20 $(RELEASE_EQUIV_WORK)/$(1)/run.log
	test "$$$$(cat $(RELEASE_EQUIV_WORK)/$(1)/exit)" = 0
endef
$(eval $(call release_equiv_unit,stop_control,clk,BUSY_WIDTH=6))
$(eval $(call release_equiv_unit,capture_reader,clk,MAX_PASSES=2))
$(eval $(call release_equiv_unit,search_control,clk,$(PARAMETERS)))
$(eval $(call release_equiv_unit,lane,clk,))
$(eval $(call release_equiv_unit,peak_merge,clk,$(PARAMETERS)))
$(eval $(call release_equiv_unit,history,clk,))
$(eval $(call release_equiv_unit,scheduler,clk,))
$(eval $(call release_equiv_unit,report_out,clk,ZERO_FIRST=19 ZERO_BITS=3))
$(eval $(call release_equiv_unit,config_regs,clk,$(PARAMETERS)))

.PHONY: release-equiv release-equiv-tests
release-equiv:
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/release $(RELEASE_EQUIV_DIR)/head
	git archive $(RELEASE_50) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/release
	cp -r $(RELEASE_EQUIV_HEAD) $(RELEASE_EQUIV_DIR)/head/rtl
	$(MAKE) --no-print-directory -j 1 $(addprefix release-equiv-,$(RELEASE_EQUIV_UNITS))

# The proof must fail on a spoilt copy of the head: the scheduler's watchdog compare made strict,
# and the stop control's handshake waiting for three gated edges. Each case gives the spoilt file,
# the unit proved and the exit statuses allowed, a difference (1).
RELEASE_EQUIV_TEST_DIR := $(BUILD)/release-equiv-tests
RELEASE_EQUIV_CASES := scheduler:scheduler:1 stop_control:stop_control:1

release-equiv-tests:
	rm -rf $(RELEASE_EQUIV_TEST_DIR)
	for case in $(RELEASE_EQUIV_CASES); do \
	    IFS=: read -r spoilt unit allowed <<< "$$case"; \
	    dir=$(RELEASE_EQUIV_TEST_DIR)/$$spoilt-$$unit; \
	    mkdir -p $$dir/copy; \
	    cp -r rtl $$dir/copy/rtl; \
	    patch -d $$dir/copy -p1 --batch -i $(CURDIR)/tests/cases/release_equiv_$$spoilt.patch > $$dir/patch.log; \
	    ! $(MAKE) --no-print-directory release-equiv RELEASE_EQUIV_HEAD=$$dir/copy/rtl RELEASE_EQUIV_DIR=$$dir/run \
	        RELEASE_EQUIV_UNITS=$$unit > $$dir/run.log 2>&1 \
	        || { echo "FAIL  release equiv test: the spoilt $$spoilt passed in $$unit"; exit 1; }; \
	    status=$$(cat $$dir/run/$$unit/exit 2>/dev/null || echo none); \
	    [[ ,$$allowed, == *,$$status,* ]] \
	        || { echo "FAIL  release equiv test: $$spoilt in $$unit ended with $$status, not $$allowed"; exit 1; }; \
	    echo "PASS  release equiv test: the spoilt $$spoilt fails in $$unit with exit status $$status"; \
	done

# the worst setup and hold slack into every clock gate's enable, by kind of gate, at each corner on
# the sign-off's parasitics
GATE_SPEF_DIR ?= $(BUILD)/signoff/parasitics

.PHONY: gate-paths
gate-paths: $(FINAL_LAYOUT).def
	for corner in slow typ fast; do \
	    spef=$(GATE_SPEF_DIR)/$$(case $$corner in slow) echo $(SIGNOFF_CORNER_slow);; \
	        typ) echo $(SIGNOFF_CORNER_typ);; fast) echo $(SIGNOFF_CORNER_fast);; esac).spef; \
	    DEF=$(FINAL_LAYOUT).def SPEF=$$spef MODE=func CORNER=$$corner SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	        $(call pnr_run,$(CHECK_DIR)/gate_paths_$$corner.log,flow/gate_paths.tcl) > /dev/null \
	        || { tail -5 $(CHECK_DIR)/gate_paths_$$corner.log; exit 1; }; \
	    grep "^gate " $(CHECK_DIR)/gate_paths_$$corner.log; \
	done | tee $(CHECK_DIR)/gate_paths.txt

# own timing of a routed layout on the sign-off's parasitics at the 128 MHz core clock beside the
# signed-off 6.25 ns, in both modes at each corner, and the clock arrival of TIMING_REGISTERS against
# the CTRL bank. Each setup, recovery and gate enable slack at the longer period must be at least
# the one at 6.25 ns, each hold and removal slack the same. At 6.25 ns every endpoint's slack must
# agree with the sign-off's timing report within TIMING_SIGNOFF_LIMIT (ns). Ports whose budget counts
# from another reference register than in the sign-off's constraints are listed instead. Then the
# judgement must fail on spoilt copies of the tables and of the sign-off's report, and the timing on
# a register name that matches nothing and on another layout's SPEF. TIMING_LAYOUT and
# TIMING_SPEF_DIR time another layout, which is read, never rebuilt
TIMING_RANGE_DIR := $(BUILD)/timing-range
TIMING_LAYOUT ?= $(FINAL_LAYOUT)
TIMING_SPEF_DIR ?= $(BUILD)/signoff/parasitics
TIMING_SIGNOFF_REPORT ?= $(dir $(patsubst %/,%,$(TIMING_SPEF_DIR)))report.json
TIMING_SIGNOFF_TIMING ?= $(dir $(TIMING_SIGNOFF_REPORT))timing
TIMING_SIGNOFF_LIMIT ?= 0.001
TIMING_BASE_PERIOD := 6.25
TIMING_LONG_PERIOD := 7.8125
# the CTRL bank stands in until the spare flip-flops of a metal-only change are named here
TIMING_BANK := u_config_regs.enable u_config_regs.filter_shift[*]
TIMING_REGISTERS ?= $(TIMING_BANK)
TIMING_CORNERS := $(foreach corner,slow typ fast,--corner $(corner)=$(SIGNOFF_CORNER_$(corner)))
TIMING_TEST_DIR := $(TIMING_RANGE_DIR)/test
# The sessions run in OpenROAD, the sign-off's own timer, since the router's timer differed from the
# sign-off's by up to 16 ps at single endpoints (tools/README.rst). Two run side by side.
TIMING_THREADS := 4
# one mode and corner: SPEF, MODE, CORNER, PERIOD, table and log name without suffix, registers
timing_session = DEF=$(TIMING_LAYOUT).def SPEF=$(1) MODE=$(2) CORNER=$(3) PERIOD=$(4) TABLE=$(5).tsv \
    SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) WATCHED_REGISTERS='$(6)' BANK_REGISTERS='$(TIMING_BANK)' \
    $(OPENROAD) -threads $(TIMING_THREADS) -no_splash -exit flow/timing_range.tcl > $(5).log 2>&1

.PHONY: timing-range
timing-range:
	rm -rf $(TIMING_RANGE_DIR)
	mkdir -p $(TIMING_TEST_DIR)
	for file in $(TIMING_LAYOUT).def $(TIMING_SIGNOFF_REPORT); do \
	    test -f $$file || { echo "FAIL  no $$file"; exit 1; }; \
	done
	for period in $(TIMING_BASE_PERIOD) $(TIMING_LONG_PERIOD); do \
	    for corner in slow typ fast; do \
	        spef=$(TIMING_SPEF_DIR)/$$(case $$corner in slow) echo $(SIGNOFF_CORNER_slow);; \
	            typ) echo $(SIGNOFF_CORNER_typ);; fast) echo $(SIGNOFF_CORNER_fast);; esac).spef; \
	        for mode in func shift; do \
	            name=$(TIMING_RANGE_DIR)/$${mode}_$${corner}_$$period; \
	            $(call timing_session,$$spef,$$mode,$$corner,$$period,$$name,$(TIMING_REGISTERS)) & \
	        done; \
	        for mode in func shift; do \
	            wait -n || { tail -5 $(TIMING_RANGE_DIR)/*_$${corner}_$$period.log; exit 1; }; \
	        done; \
	    done; \
	done
	$(PYTHON) flow/timing_range.py --tables $(TIMING_RANGE_DIR) --base $(TIMING_BASE_PERIOD) \
	    --period $(TIMING_LONG_PERIOD) --signoff $(TIMING_SIGNOFF_REPORT) --signoff-timing $(TIMING_SIGNOFF_TIMING) \
	    --signoff-limit $(TIMING_SIGNOFF_LIMIT) $(TIMING_CORNERS) --summary $(TIMING_RANGE_DIR)/summary.txt
	PYTHON=$(PYTHON) tests/timing_range_test.sh $(TIMING_RANGE_DIR) $(TIMING_SIGNOFF_REPORT) $(TIMING_SIGNOFF_TIMING) \
	    $(TIMING_SIGNOFF_LIMIT) $(TIMING_BASE_PERIOD) $(TIMING_LONG_PERIOD) $(TIMING_CORNERS)
	$(call timing_session,tests/cases/clock_balanced.spef,func,slow,$(TIMING_LONG_PERIOD),$(TIMING_TEST_DIR)/foreign_spef,$(TIMING_REGISTERS)) & \
	$(call timing_session,$(TIMING_SPEF_DIR)/$(SIGNOFF_CORNER_slow).spef,func,slow,$(TIMING_LONG_PERIOD),$(TIMING_TEST_DIR)/unknown_register,u_config_regs.no_such_register) & \
	for test in foreign_spef unknown_register; do \
	    if wait -n; then echo "FAIL  a timing session on another layout's SPEF or an unknown register passed"; exit 1; fi; \
	done
	grep -h "driven nets have no parasitics" $(TIMING_TEST_DIR)/foreign_spef.log
	grep -h "no clocked register named u_config_regs.no_such_register" $(TIMING_TEST_DIR)/unknown_register.log

# the whole sign-off with the own checks, the clock check and the gate enables on the sign-off's
# parasitics, then the layout's timing at 7.8125 ns with the clock arrival of the four flip-flops
# that release 4.1 added, now registers of the RTL; the drop analysis's feed points are written from
# the layout first
ADDED_REGISTERS := u_config_regs.watchdog_extra[*] u_stop_control.hold[4]

signoff: $(FINAL_LAYOUT).def $(FINAL_LAYOUT).gds
	$(MAKE) scan-check reset-check clock-gate-check clock-check topmetal2-check latency-check pin-check \
	    CHECKED_NETLIST=$(FINAL_LAYOUT).v
	$(MAKE) power-sources
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -D layout=$(FINAL_LAYOUT) --out $(BUILD)/signoff
	$(MAKE) clock-check CLOCK_SPEF_DIR=$(BUILD)/signoff/parasitics CLOCK_LOG=$(CHECK_DIR)/clock_signoff.log \
	    CLOCK_NEIGHBOURS=flow/release41_registers.txt
	$(MAKE) parasitics-check
	$(MAKE) gate-paths
	$(MAKE) timing-range TIMING_REGISTERS='$(ADDED_REGISTERS)'

# the release bars
signoff-release: $(FINAL_LAYOUT).def $(FINAL_LAYOUT).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -D layout=$(FINAL_LAYOUT) --out $(BUILD)/signoff-release

# the whole sign-off with the kit's extra DRC rules, which the committed configuration leaves out
# for their time (over half an hour on one core); the copy keeps the configuration's name
EXTRA_CONFIG := $(BUILD)/extra/$(TOP).toml
signoff-extra: $(FINAL_LAYOUT).def $(FINAL_LAYOUT).gds
	mkdir -p $(dir $(EXTRA_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(EXTRA_CONFIG)
	$(SIGNOFF) run $(EXTRA_CONFIG) -D layout=$(FINAL_LAYOUT) --out $(BUILD)/signoff-extra

# tracks over capacity at the history channel mouths and the east margin after global route
congestion: $(PNR_DIR)/groute.odb
	$(PYTHON) flow/congestion_map.py $(PNR_DIR)/reports/congestion.rpt $(PNR_DIR)/groute.def \
	    --image $(PNR_DIR)/congestion.png

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIV_DIR) $(UNIT_DIR) $(CHECK_DIR) $(HANDOFF_DIR) $(BUILD)/signoff $(BUILD)/signoff-* \
	    $(ECO_DIR) $(BENCH_RANGE_DIR) $(BENCH_RELEASE_DIR)

.PHONY: FORCE
FORCE:
