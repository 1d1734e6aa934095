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
# --record renews runs/signoff.csv from both sign-offs of make signoff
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
# the routed database that the hand-off views are written from, release 4.1's ECO layout
HANDOFF_LAYOUT ?= $(ECO_LAYOUT)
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
# ECO netlist take three (ECO_GATESIM_JOBS)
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

# release 4.1's change as patches on a copy of the sources: RTL, model, bench and unit benches
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RELEASE_DIR := $(ECO_DIR)/release
ECO_RELEASE_DESIGN := $(ECO_RELEASE_DIR)/design.json
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-source eco-synth
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

# The copy follows the patches by content: a patch that arrives with an older date than the copy,
# as a checkout or a merge can give it, still changes the stamp.
ECO_STAMP := $(ECO_DIR)/patches.sha256

# Each make that needs the stamp writes it, and make ci's two lanes may do so at once, so each
# writes a file of its own and renames it in place only when the content changed. make ci makes the
# copy before its lanes and gives them ECO_STAMP_FORCE empty, so that they take the stamp as it
# stands: renewing it took a job slot, and a goal behind it waited until one was free (the
# sign-off's bench of the patched copy started 18 minutes late).
ECO_STAMP_FORCE ?= FORCE
$(ECO_STAMP): $(ECO_STAMP_FORCE)
	mkdir -p $(ECO_DIR)
	sha256sum $(ECO_PATCHES) eco/source.py > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

$(ECO_DESIGN): design.json $(RTL_LIST) $(RTL_SOURCES) $(BENCH_SOURCES) $(wildcard model/*.py) \
    $(wildcard tests/unit/*/* tests/cases/*) $(ECO_PATCHES) eco/source.py $(ECO_STAMP)
	mkdir -p $(ECO_DIR)
	$(PYTHON) eco/source.py --out $(ECO_SRC) --design $@ --release-design $(ECO_RELEASE_DESIGN) $(ECO_PATCHES)

$(ECO_RTL_LIST): $(ECO_DESIGN) ;

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(FUNC_SDC) tools/synth.tcl tools/clock_gate_pins.py
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_LIST),$(FUNC_SDC),$(PARAMETERS),$(ECO_SYNTH_DIR)/synth.log) \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	$(call synth_summary,$(ECO_SYNTH_DIR)/synth.log)
	$(call clock_gate_summary,$(ECO_SYNTH_DIR)/synth.log)
	! $(call synth_missed,$(ECO_SYNTH_DIR)/synth.log)

# the patched model's tests and the patched unit benches on the patched RTL
.PHONY: eco-model eco-unit watchdog-margins answer-time-check
eco-model: $(ECO_DESIGN)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

eco-unit: $(ECO_DESIGN)
	$(MAKE) unit UNIT_LISTS='$(ECO_SRC)/tests/unit/*/*.f' UNIT_DIR=$(ECO_DIR)/unit

# the watchdog's unit bench on the patched scheduler with late synchronizer resolution, each core
# period with its WATCHDOG values, then the values one off, which must fail where the bounds of
# the reset and clock-stop chapter say, and a scheduler that misses a lowered limit
WATCHDOG_MARGIN_DIR := $(BUILD)/watchdog-margins

watchdog-margins: $(ECO_DESIGN)
	tests/watchdog/margins.sh $(WATCHDOG_MARGIN_DIR) $(ECO_SRC) $(SIMULATE)

# the bridge and the stop control with every synchronizer late: the worst table read of a row and
# reads of a stopped core, then bad inputs that must fail, among them release 4.0's stop control
ANSWER_TIME_DIR := $(BUILD)/answer-time
RELEASE_40 := b4b23e4

answer-time-check: $(ECO_DESIGN)
	mkdir -p $(ANSWER_TIME_DIR)
	git show $(RELEASE_40):rtl/cross/stop_control.sv > $(ANSWER_TIME_DIR)/stop_control_release.sv
	tests/answer/answer_time.sh $(ANSWER_TIME_DIR)/run $(ECO_SRC) $(ANSWER_TIME_DIR)/stop_control_release.sv $(SIMULATE)

# the patched bench at both ends of the core clock range, 7.8125 ns with WATCHDOG 0 and 6.25 ns
# with WATCHDOG 1, each from a design file of the patched copy with its own core period and
# +watchdog in every run. eco-gatesim runs the same on ECO_NETLIST, the ECO layout's netlist
# unless given
ECO_BENCH_CLOCKS := 7.8125 6.25
ECO_NETLIST ?= $(ECO_DIR)/final.v
ECO_GATESIM_JOBS ?= 3
eco_bench_design = $(ECO_DIR)/bench-$(1)ns/design.json
ECO_BENCH_DESIGNS := $(foreach period,$(ECO_BENCH_CLOCKS),$(call eco_bench_design,$(period)))
ECO_BENCH_SIM = $(MAKE) --no-print-directory bench-sim BENCH_SRAM_RULES=$(ECO_SRC)/tb/sram_rules.sv

define eco_bench_clock
$(call eco_bench_design,$(1)): $(ECO_DESIGN) eco/bench_design.py
	$(PYTHON) eco/bench_design.py --design $(ECO_DESIGN) --period $(1) --watchdog $(2) --out $$@

.PHONY: eco-bench-sim-$(1) eco-gatesim-$(1)
eco-bench-sim-$(1): $(call eco_bench_design,$(1))
	$(ECO_BENCH_SIM) BENCH_DESIGN=$(call eco_bench_design,$(1)) RTL_LIST=$(ECO_RTL_LIST) \
	    BENCH_SIM_DIR=$(ECO_DIR)/bench-$(1)ns/rtl

eco-gatesim-$(1): $(call eco_bench_design,$(1)) $(filter $(ECO_DIR)/final.v,$(ECO_NETLIST))
	test -s $(ECO_NETLIST) || { echo "FAIL  no netlist $(ECO_NETLIST)"; exit 1; }
	$(ECO_BENCH_SIM) BENCH_DESIGN=$(call eco_bench_design,$(1)) BENCH_NETLIST=$(ECO_NETLIST) \
	    BENCH_SIM_DIR=$(ECO_DIR)/bench-$(1)ns/gates BENCH_SIM_JOBS=$(ECO_GATESIM_JOBS)
endef
$(eval $(call eco_bench_clock,7.8125,0))
$(eval $(call eco_bench_clock,6.25,1))

.PHONY: eco-bench-sim eco-gatesim eco-bench-release edge-loss-check
eco-bench-sim: $(foreach period,$(ECO_BENCH_CLOCKS),eco-bench-sim-$(period))
eco-gatesim: $(foreach period,$(ECO_BENCH_CLOCKS),eco-gatesim-$(period))

# the patched bench on the release 4.0 RTL at the design's core period, which must fail on
# REVISION and the WATCHDOG field alone, then the check on spoilt copies of its logs
eco-bench-release: $(ECO_DESIGN)
	rm -rf $(ECO_RELEASE_DIR)/bench-sim
	! $(ECO_BENCH_SIM) BENCH_DESIGN=$(ECO_RELEASE_DESIGN) BENCH_SIM_DIR=$(ECO_RELEASE_DIR)/bench-sim \
	    > $(ECO_RELEASE_DIR)/bench-sim.log 2>&1
	runs=$$($(PYTHON) -c 'import json; print(len(json.load(open("$(ECO_RELEASE_DESIGN)"))["bench"]["plusargs"]))'); \
	tests/eco/release_bench.sh $(ECO_RELEASE_DIR)/bench-sim $$runs; \
	tests/eco/release_bench_test.sh $(ECO_RELEASE_DIR)/bench-sim $$runs $(ECO_RELEASE_DIR)/check-test

# stop_restart on the patched RTL with WATCHDOG 4, a limit of ten quiet core cycles, at both ends
# of the range, where it must keep a capture that lost a single smp_clk edge. The bench's
# synchronizers never resolve late, so a lost edge leaves 8 or 9 quiet cycles at 7.8125 ns and 10
# or 11 at 6.25 ns, where ten is the smallest limit that lets one through. With WATCHDOG 3 the run
# at 6.25 ns sees every lost edge, so the check must fail there.
EDGE_LOSS_DIR := $(BUILD)/edge-loss
EDGE_LOSS_WATCHDOG := 4
EDGE_LOSS_SEEN := 3

edge-loss-check: $(ECO_BENCH_DESIGNS)
	for period in $(ECO_BENCH_CLOCKS); do \
	    tests/watchdog/edge_loss.sh $(EDGE_LOSS_DIR)/$${period}ns $(ECO_RTL_LIST) $(call eco_bench_design,$${period}) \
	        $(EDGE_LOSS_WATCHDOG) $(SIMULATE) || exit 1; \
	done
	! tests/watchdog/edge_loss.sh $(EDGE_LOSS_DIR)/seen $(ECO_RTL_LIST) $(call eco_bench_design,6.25) \
	    $(EDGE_LOSS_SEEN) $(SIMULATE) > $(EDGE_LOSS_DIR)/seen.txt
	grep "^FAIL edge loss: the run passed" $(EDGE_LOSS_DIR)/seen.txt

# the change on the routed release 4.0 database: signals found by function, the nearest free spare
# cells wired to them, and only the changed nets routed again
FLOW_HOME ?= /opt/orfs/flow
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO_LAYOUT := $(ECO_DIR)/final
ECO_START := $(ECO_DIR)/start_netlist.txt
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_CHANGE := eco/spares.toml
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_ENV = START_DB=$(FINAL_LAYOUT).odb PATCH=$(ECO_PATCH) ECO_OUT=$(ECO_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
ECO_STAGE_OPTIONS = --start $(ECO_START) --def $(FINAL_LAYOUT).def --liberty $(firstword $(SLOW_LIBS)) --lef $(CELL_LEF)

.PHONY: eco eco-check-tests eco-equiv eco-checks eco-slack-check eco-floorplan-check eco-paths eco-figure signoff-eco
eco: $(ECO_LAYOUT).gds

$(ECO_START): $(FINAL_LAYOUT).odb flow/eco_dump.tcl $(PNR_COMMON)
	mkdir -p $(ECO_DIR)
	START_DB=$(FINAL_LAYOUT).odb DUMP=$@ $(call pnr_run,$(ECO_DIR)/dump.log,flow/eco_dump.tcl) > /dev/null \
	    || { tail -20 $(ECO_DIR)/dump.log; exit 1; }

$(ECO_PATCH): $(ECO_START) $(ECO_SYNTH_NETLIST) $(FINAL_LAYOUT).def $(ECO_CHANGE) flow/eco_spares.py flow/eco_netlist.py
	$(PYTHON) flow/eco_spares.py $(ECO_STAGE_OPTIONS) --synth $(ECO_SYNTH_NETLIST) --change $(ECO_CHANGE) \
	    --patch $@ --summary $(ECO_DIR)/patch_summary.txt --clock-neighbours $(ECO_DIR)/clock_neighbours.txt

$(ECO_LAYOUT).def: $(ECO_PATCH) $(FINAL_LAYOUT).odb flow/eco.tcl flow/split_nets.tcl $(PNR_TIMED)
	$(ECO_ENV) $(call pnr_run,$(ECO_DIR)/eco.log,flow/eco.tcl) > /dev/null || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	grep -E "^(eco: [0-9]|split nets|antenna violations|router violations)" $(ECO_DIR)/eco.log

$(ECO_LAYOUT).v $(ECO_LAYOUT).odb $(ECO_LAYOUT).spef $(ECO_LAYOUT)_slow.spef $(ECO_LAYOUT)_fast.spef: $(ECO_LAYOUT).def ;

$(ECO_LAYOUT).gds: $(ECO_LAYOUT).def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --top $(TOP) --out $@

# the stage refuses the layout without the patch and a change that differs from the patched RTL,
# each seen here on its bad case
eco-check-tests: $(ECO_START) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	tests/eco/spares_check_test.sh $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_STAGE_OPTIONS)

# equivalence of the ECO netlist with the patched RTL, in two proofs as routed-equiv: the patched
# synthesis with the patched RTL, then the ECO netlist with the patched synthesis
ECO_EQUIV_DIR := $(BUILD)/eco-equiv

eco-equiv: $(ECO_LAYOUT).v $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(call equiv_reference,$(ECO_RTL_LIST),$(ECO_EQUIV_DIR)/in/reference.v) > $(ECO_EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	$(equiv_job) --work $(ECO_EQUIV_DIR) --netlist $(ECO_SYNTH_NETLIST) --reference $(ECO_EQUIV_DIR)/in/reference.v \
	    --hints $(ECO_SYNTH_DIR)/hints
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_RUN) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	$(call equiv_verdict,$(ECO_EQUIV_DIR)/run.log)
	$(MAKE) netlist-equiv NETLIST_EQUIV_DIR=$(BUILD)/eco-equiv-netlist NETLIST_EQUIV_GOLDEN=$(ECO_SYNTH_NETLIST) \
	    NETLIST_EQUIV_CANDIDATE=$(ECO_LAYOUT).v

# negative slack of the ECO layout fails as after routing
eco-slack-check: $(ECO_LAYOUT).def
	$(MAKE) route-slack-check ROUTE_REPORT=$(ECO_DIR)/reports/eco.rpt

# the spare cells used and left by region, and the reach of the clusters that keep free cells; the
# lane fences and the scan chains are checked on the placed layout, since the routed one has
# neither fences nor the chains' bare connections
eco-floorplan-check: $(ECO_LAYOUT).def
	DEF=$(ECO_LAYOUT).def CHECKS="macros pins layers spares" \
	    $(call pnr_run,$(ECO_DIR)/check_floorplan.log,flow/check_floorplan.tcl) > /dev/null \
	    || { grep -E "^(FAIL|floorplan check)" $(ECO_DIR)/check_floorplan.log; exit 1; }
	grep -E "used|region|samples|^floorplan check" $(ECO_DIR)/check_floorplan.log

# the worst setup and hold path through each spare cell used, in each mode at each corner, on the
# sign-off's parasitics of the ECO layout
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

# the project's own checks on the ECO layout and the patched RTL
ECO_CHECK_DIR := $(BUILD)/eco-checks

eco-checks: $(ECO_LAYOUT).def $(ECO_LAYOUT).gds
	$(MAKE) scan-check clock-gate-check CHECKED_NETLIST=$(ECO_LAYOUT).v CHECK_DIR=$(ECO_CHECK_DIR)
	tests/reset/reset_x.sh $(ECO_RTL_LIST) $(ECO_CHECK_DIR)/reset_rtl $(SIMULATE)
	tests/reset/reset_x.sh $(ECO_LAYOUT).v $(ECO_CHECK_DIR)/reset $(SIMULATE)
	$(MAKE) clock-check CLOCK_LAYOUT=$(ECO_LAYOUT) CLOCK_LOG=$(ECO_CHECK_DIR)/clock_check.log \
	    CLOCK_NEIGHBOURS=$(ECO_DIR)/clock_neighbours.txt
	$(MAKE) eco-floorplan-check eco-slack-check
	$(MAKE) split-net-check SPLIT_LAYOUT=$(ECO_LAYOUT) SPLIT_LOG=$(ECO_CHECK_DIR)/split_nets.log
	$(KLAYOUT_PYTHON) flow/check_topmetal2.py $(ECO_LAYOUT).gds --top $(TOP)
	RTL_LIST=$(ECO_RTL_LIST) tests/latency/capture_latency.sh $(ECO_CHECK_DIR)/latency $(SIMULATE)

# the sign-off's bench, coverage and mutant draw on release 4.1's patched RTL and bench, at
# 6.25 ns with WATCHDOG 1
.PHONY: eco-bench
eco-bench: $(call eco_bench_design,6.25)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-eco-bench

# the whole sign-off of the ECO layout, with the own checks first and the clock check and the
# change's paths on its parasitics after
signoff-eco: $(ECO_LAYOUT).def $(ECO_LAYOUT).gds $(call eco_bench_design,6.25)
	$(MAKE) eco-checks
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_RECORD) --out $(BUILD)/signoff-eco
	$(MAKE) clock-check CLOCK_LAYOUT=$(ECO_LAYOUT) CLOCK_SPEF_DIR=$(BUILD)/signoff-eco/parasitics \
	    CLOCK_LOG=$(ECO_CHECK_DIR)/clock_signoff.log CLOCK_NEIGHBOURS=$(ECO_DIR)/clock_neighbours.txt
	$(MAKE) eco-paths

# the spare cells that the change used, the cells that it rewired and the wires of the nets
# that it routed again, over the cells around them
eco-figure: $(ECO_LAYOUT).def flow/eco_picture.py
	mkdir -p $(BUILD)/figures doc/figures
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/eco_picture.py --eco $(ECO_LAYOUT).def --patch $(ECO_PATCH) \
	    --width 640 --out $(BUILD)/figures/eco.png
	convert $(BUILD)/figures/eco.png -colors 32 -set comment "generated by make eco-figure" \
	    -define png:exclude-chunks=date,time PNG8:doc/figures/eco.png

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
# then on its spoilt copies
PEAK_CHECK_DIR := $(BUILD)/peak-check

.PHONY: peak-check
peak-check:
	tests/unit/peak/match.sh $(PEAK_CHECK_DIR) $(SIMULATE)

# the best path of the peak merge proved equal to that of release 3.0 at every cycle, without
# software accesses, each spoilt copy failing
PEAK_PROOF_DIR := $(BUILD)/peak-proof

.PHONY: peak-proof
peak-proof:
	tests/unit/peak/prove.sh $(PEAK_PROOF_DIR)

# proofs of the sign-off's mutants that no port can show, each also failing on a bad input. Those of
# the earlier draws run on release 2.1's RTL, whose lines they name, those of later draws on
# MUTANT_HEAD_RTL, the head's unless given. eco-mutant-proofs runs them on release 4.1's patched
# copy.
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
# peak check's release 3.0 reference the keep of the peak merge under test, when it is not six.
MUTANT_SURVIVOR_DIR := $(BUILD)/mutant-survivors
MUTANT_PEAK_KEEP :=
MUTANT_SURVIVOR_JOBS := 4

.PHONY: mutant-survivors
mutant-survivors:
	PEAK_RELEASE_KEEP=$(MUTANT_PEAK_KEEP) SURVIVOR_JOBS=$(MUTANT_SURVIVOR_JOBS) \
	    tests/mutants/survivors.sh $(MUTANT_SURVIVOR_DIR) $(MUTANT_HEAD_RTL) $(SIMULATE)

# both on release 4.1's patched copy, whose peak merge keeps the memory for four cycles
.PHONY: eco-mutant-proofs eco-mutant-survivors
eco-mutant-proofs: $(ECO_DESIGN)
	$(MAKE) --no-print-directory mutant-proofs MUTANT_HEAD_RTL=$(ECO_SRC)/rtl MUTANT_PROOF_DIR=$(ECO_DIR)/mutant-proofs

eco-mutant-survivors: $(ECO_DESIGN)
	$(MAKE) --no-print-directory mutant-survivors MUTANT_HEAD_RTL=$(ECO_SRC)/rtl MUTANT_PEAK_KEEP=4 \
	    MUTANT_SURVIVOR_DIR=$(ECO_DIR)/mutant-survivors

# release 3.0's search control, configuration registers and report queue beside the head's on
# random traffic, then on spoilt copies, each of which must fail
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

# the flow's extraction of a routed layout against the sign-off's parasitics of it, at each corner:
# wire resistance and capacitance, every clock sink's arrival and the worst setup and hold slack,
# timed alike on both. It fails beyond PARASITICS_ARRIVAL_LIMIT and PARASITICS_SLACK_LIMIT (ns)
# unless PARASITICS_REPORT_ONLY=1, and always on a missing or unreadable input.
# PARASITICS_EXTRACT=1 extracts CLOCK_LAYOUT.odb anew with the flow's present extraction
PARASITICS_DIR := $(BUILD)/parasitics
PARASITICS_SIGNOFF_DIR ?= $(or $(CLOCK_SPEF_DIR),$(BUILD)/signoff/parasitics)
PARASITICS_EXTRACT ?=
PARASITICS_REPORT_ONLY ?=
PARASITICS_ARRIVAL_LIMIT ?= 0.010
PARASITICS_SLACK_LIMIT ?= 0.010
PARASITICS_FLOW = $(if $(PARASITICS_EXTRACT),$(PARASITICS_DIR)/flow,$(CLOCK_LAYOUT))
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

parasitics-check: $(CLOCK_LAYOUT).def
	mkdir -p $(PARASITICS_DIR)
	if [ -n "$(PARASITICS_EXTRACT)" ]; then \
	    LAYOUT=$(CLOCK_LAYOUT) EXTRACTION=$(PARASITICS_DIR)/flow \
	        $(call pnr_run,$(PARASITICS_DIR)/extract.log,flow/extract.tcl) > /dev/null \
	        || { tail -20 $(PARASITICS_DIR)/extract.log; exit 1; }; \
	fi
	status=0; \
	for corner in slow typ fast; do \
	    flow_spef=$(PARASITICS_FLOW)$$([ $$corner = typ ] || echo _$$corner).spef; \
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
	        --arrival-limit $(PARASITICS_ARRIVAL_LIMIT) --slack-limit $(PARASITICS_SLACK_LIMIT) \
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

# negative setup or hold slack after routing fails unless flow/slack_pending lists
# route_SETUP-OR-HOLD_SCENE_CLOCK
route-slack-check: $(FINAL_LAYOUT).def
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
# capacitance of the nominal extraction at each corner, as the sign-off scales it
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88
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
# commit that the views were built from, the programming model that REVISION reads in the patched
# RTL and the core clock period of design.json, which the views are timed at.
RELEASE := 4.1
REVISION := 0x0000_0401

$(HANDOFF_DIR)/RELEASE: $(HANDOFF_LAYOUT).gds $(ECO_DESIGN) design.json
	mkdir -p $(HANDOFF_DIR)
	grep -q "REVISION_VALUE = 32'h$(patsubst 0x%,%,$(REVISION));" $(ECO_SRC)/rtl/core/config_regs.sv \
	    || { echo "FAIL  REVISION of the patched RTL is not $(REVISION)"; exit 1; }
	commit=$$(git rev-parse --short HEAD 2>/dev/null) || commit=unknown; \
	changed=$$(git status --porcelain --untracked-files=no 2>/dev/null | head -1); \
	period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	    || { echo "FAIL  no core clock period in design.json"; exit 1; }; \
	printf '%s release %s\ncommit %s%s\nREVISION %s\ncore_clk %s ns\n' $(TOP) $(RELEASE) $$commit \
	    "$${changed:+ with uncommitted changes}" $(REVISION) $$period > $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT).gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_LAYOUT).spef
	mkdir -p $(HANDOFF_DIR)
	grep -m 1 -q '^\*C_UNIT 1 PF$$' $<
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@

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
# checks lane's two bench runs and two proofs, about 8, within the 15 cores of the CI machine. Once
# the route is done, the layout lane's four jobs can take up to 16 threads (a gate-level bench of
# the ECO netlist runs three simulations of two threads) for the few minutes in which the bench
# runs still go on, and fill the cores that the checks lane leaves after about 18 minutes;
# mutant-survivors takes four simulations at once for a few seconds. Each target's output is printed whole when
# it ends, -k carries into both lanes, and build/ci/times.txt gives the wall and processor time of
# every target. A new check goes into CI_CHECKS if it reads no netlist or layout, else CI_LAYOUT.
CI_DIR := $(BUILD)/ci
CI_TIMES := $(CI_DIR)/times.tsv

# run before the lanes: outline-check compares flow/outline.tcl, which the layout lane may write
# again, and both lanes read the patched sources and the patched bench's design files where eco/
# holds patches
CI_FIRST := outline-check $(if $(ECO_PATCHES),eco-source $(ECO_BENCH_DESIGNS))

# synthesis, the layout stages and every check that reads a netlist or a layout. make orders them by
# the files that they read and otherwise starts them as listed, so the stages come first, the ECO
# stage right after the route, and the checks of the routed layout, longest first, ahead of those
# of the placed one, which fill the other jobs while the tree and the route are built.
CI_LAYOUT := synth eco-synth place route eco handoff-checks eco-checks eco-gatesim-7.8125 eco-gatesim-6.25 \
    handoff-check-tests eco-check-tests routed-netlist-checks equiv-check-tests eco-equiv routed-equiv \
    early layout-check clock-check split-net-check gds topmetal2-check route-slack-check floorplan-check \
    pin-check slack-check
CI_LAYOUT_JOBS ?= 4

# checks that read no netlist or layout, longest first
CI_CHECKS := bench eco-bench history-proof peak-proof lane-proof control-proof check-tests mutant-proofs \
    eco-mutant-proofs bench-sim eco-bench-sim search-path-check mutant-survivors eco-mutant-survivors \
    edge-loss-check eco-bench-release answer-time-check model eco-model unit eco-unit sram-read-check \
    capture-match peak-check control-check history-check watchdog-margins lane-check latency-check
CI_CHECK_JOBS ?= 4

.PHONY: ci-lanes ci-layout ci-checks routed-netlist-checks routed-equiv

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	status=0; \
	$(MAKE) $(CI_FIRST) TIMES=$(CI_TIMES) || status=1; \
	$(MAKE) -j 2 --output-sync=target ci-lanes TIMES=$(CI_TIMES) ECO_STAMP_FORCE= || status=1; \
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
equiv-check-tests: $(FINAL_LAYOUT).v $(SYNTH_NETLIST)
	rm -rf $(EQUIV_TEST_DIR)
	mkdir -p $(EQUIV_TEST_DIR)
	$(PYTHON) tests/equiv/spoil_netlist.py $(FINAL_LAYOUT).v $(EQUIV_TEST_DIR)/spoilt.v
	! $(MAKE) --no-print-directory netlist-equiv NETLIST_EQUIV_DIR=$(EQUIV_TEST_DIR)/run \
	    NETLIST_EQUIV_GOLDEN=$(SYNTH_NETLIST) NETLIST_EQUIV_CANDIDATE=$(EQUIV_TEST_DIR)/spoilt.v
	test "$$(cat $(EQUIV_TEST_DIR)/run/exit)" = 1 \
	    && echo "PASS  equiv check test: the spoilt routed netlist differs from the synthesized one" \
	    || { echo "FAIL  equiv check test: exit status $$(cat $(EQUIV_TEST_DIR)/run/exit), expected 1"; exit 1; }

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
# the one at 6.25 ns, each hold and removal slack the same, and the 6.25 ns figures must agree with
# the sign-off's report within TIMING_SIGNOFF_LIMIT (ns). Then the judgement must fail on spoilt
# copies of the tables, and the timing on a register name that matches nothing and on another
# layout's SPEF. TIMING_LAYOUT and TIMING_SPEF_DIR time another layout, which is read, never rebuilt
TIMING_RANGE_DIR := $(BUILD)/timing-range
TIMING_LAYOUT ?= $(ECO_DIR)/final
TIMING_SPEF_DIR ?= $(BUILD)/signoff-eco/parasitics
TIMING_SIGNOFF_REPORT ?= $(dir $(patsubst %/,%,$(TIMING_SPEF_DIR)))report.json
TIMING_SIGNOFF_LIMIT ?= 0.010
TIMING_BASE_PERIOD := 6.25
TIMING_LONG_PERIOD := 7.8125
# the CTRL bank stands in until the spare flip-flops of a metal-only change are named here
TIMING_BANK := u_config_regs.enable u_config_regs.filter_shift[*]
TIMING_REGISTERS ?= $(TIMING_BANK)
TIMING_CORNERS := $(foreach corner,slow typ fast,--corner $(corner)=$(SIGNOFF_CORNER_$(corner)))
TIMING_TEST_DIR := $(TIMING_RANGE_DIR)/test
# one mode and corner: SPEF, MODE, CORNER, PERIOD, table and log name without suffix, registers
timing_session = DEF=$(TIMING_LAYOUT).def SPEF=$(1) MODE=$(2) CORNER=$(3) PERIOD=$(4) TABLE=$(5).tsv \
    SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) WATCHED_REGISTERS='$(6)' BANK_REGISTERS='$(TIMING_BANK)' \
    $(call pnr_run,$(5).log,flow/timing_range.tcl) > /dev/null

.PHONY: timing-range
timing-range:
	rm -rf $(TIMING_RANGE_DIR)
	mkdir -p $(TIMING_TEST_DIR)
	for file in $(TIMING_LAYOUT).def $(TIMING_SIGNOFF_REPORT); do \
	    test -f $$file || { echo "FAIL  no $$file"; exit 1; }; \
	done
	for period in $(TIMING_BASE_PERIOD) $(TIMING_LONG_PERIOD); do \
	    for mode in func shift; do \
	        for corner in slow typ fast; do \
	            spef=$(TIMING_SPEF_DIR)/$$(case $$corner in slow) echo $(SIGNOFF_CORNER_slow);; \
	                typ) echo $(SIGNOFF_CORNER_typ);; fast) echo $(SIGNOFF_CORNER_fast);; esac).spef; \
	            name=$(TIMING_RANGE_DIR)/$${mode}_$${corner}_$$period; \
	            $(call timing_session,$$spef,$$mode,$$corner,$$period,$$name,$(TIMING_REGISTERS)) \
	                || { tail -5 $$name.log; exit 1; }; \
	        done; \
	    done; \
	done
	$(PYTHON) flow/timing_range.py --tables $(TIMING_RANGE_DIR) --base $(TIMING_BASE_PERIOD) \
	    --period $(TIMING_LONG_PERIOD) --signoff $(TIMING_SIGNOFF_REPORT) --signoff-limit $(TIMING_SIGNOFF_LIMIT) \
	    $(TIMING_CORNERS) --summary $(TIMING_RANGE_DIR)/summary.txt
	PYTHON=$(PYTHON) tests/timing_range_test.sh $(TIMING_RANGE_DIR) $(TIMING_SIGNOFF_REPORT) \
	    $(TIMING_BASE_PERIOD) $(TIMING_LONG_PERIOD) $(TIMING_CORNERS)
	$(call timing_session,tests/cases/clock_balanced.spef,func,slow,$(TIMING_LONG_PERIOD),$(TIMING_TEST_DIR)/foreign_spef,$(TIMING_REGISTERS)) \
	    && { echo "FAIL  the timing of another layout's SPEF passed"; exit 1; } \
	    || grep -h "driven nets have no parasitics" $(TIMING_TEST_DIR)/foreign_spef.log
	$(call timing_session,$(TIMING_SPEF_DIR)/$(SIGNOFF_CORNER_slow).spef,func,slow,$(TIMING_LONG_PERIOD),$(TIMING_TEST_DIR)/unknown_register,u_config_regs.no_such_register) \
	    && { echo "FAIL  the timing of an unknown register passed"; exit 1; } \
	    || grep -h "no clocked register named u_config_regs.no_such_register" $(TIMING_TEST_DIR)/unknown_register.log

# the whole sign-off with the own checks, the clock check and the gate enables on the sign-off's
# parasitics; the drop analysis's feed points are written from the layout first
signoff: $(FINAL_LAYOUT).def $(FINAL_LAYOUT).gds $(ECO_LAYOUT).def $(ECO_LAYOUT).gds
	$(MAKE) scan-check reset-check clock-gate-check clock-check topmetal2-check latency-check CHECKED_NETLIST=$(FINAL_LAYOUT).v
	$(MAKE) power-sources
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -D layout=$(FINAL_LAYOUT) --out $(BUILD)/signoff
	$(MAKE) clock-check CLOCK_SPEF_DIR=$(BUILD)/signoff/parasitics CLOCK_LOG=$(CHECK_DIR)/clock_signoff.log
	$(MAKE) gate-paths
	$(MAKE) signoff-eco
	$(MAKE) timing-range TIMING_REGISTERS="$$(sed -n 's/^spare \([^ ]*\) sg13g2_dfrbp_1 .*/\1/p' $(ECO_DIR)/spares_used.txt | tr '\n' ' ')"

# the release bars
signoff-release: $(ECO_LAYOUT).def $(ECO_LAYOUT).gds $(call eco_bench_design,6.25)
	$(SIGNOFF) run $(ECO_CONFIG) --release --out $(BUILD)/signoff-release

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
	    $(ECO_DIR) $(ECO_EQUIV_DIR) $(ECO_CHECK_DIR)

.PHONY: FORCE
FORCE:
