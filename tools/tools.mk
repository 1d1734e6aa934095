SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# runs repeat exactly at a fixed thread count, so the counts are pinned
SYNTH_THREADS := 4
PNR_THREADS := 4
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1800

# synthesis: OUT, FILELIST, SDC, PARAMETER=VALUE list, LOG
# The tool ties the test pin of every gate that it puts in, so the step after it moves these pins to
# GATE_TEST_PORT and fails on any gate left elsewhere.
SYNTH_REGISTERS ?= free
SYNTH_CLOCK_GATING ?= off
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_REGISTERS=$(SYNTH_REGISTERS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SIGNOFF_SDC_DIR=$(SIGNOFF_HOME) \
    $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 \
    && $(call clock_gate_pins,$(1)/$(TOP).v,--report $(1)/clock_gates.txt) >> $(5) 2>&1

# test pins of the clock gates: NETLIST, more options (--check changes nothing)
clock_gate_pins = $(PYTHON) tools/clock_gate_pins.py --netlist $(1) --test-port $(GATE_TEST_PORT) \
    $(addprefix --keep ,$(KEPT_GATES)) $(2)
clock_gate_summary = grep -h "^clock gate pins:" $(1)

# the summary line of a synthesis log, and a clock missed by far, which relaxes the whole clock
synth_summary = grep -h "FLOW-040" $(1)
synth_missed = grep -h "FLOW-042" $(1)

# registers that only the keeping holds, by unit, and what they cost: KEEP-OUT, FREE-OUT
kept_registers = $(PYTHON) tools/kept_registers.py --keep $(1) --free $(2) --units

# one stage script of the layout, run from the project root: LOG, SCRIPT
pnr_run = FLOW_HOOKS=tools/pnr_hooks.tcl $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(1) $(2)

# simulation of a file list; the check scripts add LIST --top TOP. Unpinned, the simulator takes
# about four cores for a run and its build.
SIM_THREADS := 2
SIMULATE = $(SIM) sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f
simulate = $(SIMULATE) $(1) --top $(2)

# equivalence: the reference is the RTL as read, without the scan outputs that layout rewires
equiv_reference = $(SYNTH) ref --top $(TOP) --ignore-assertions --threads $(EQUIV_THREADS) \
    $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) $(addprefix -G ,$(PARAMETERS)) \
    -f $(1) -o $(2) --findings $(2).findings
equiv_job = $(PYTHON) tools/eqcheck_job.py --top $(TOP) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
    $(addprefix --liberty ,$(SLOW_LIBS)) $(addprefix --clock ,$(CLOCK_PORTS)) \
    $(addprefix --constant ,$(SCAN_CONSTANTS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS))
EQUIV_RUN = $(EQUIV) --config job.yaml

# one unit of an RTL as read, for a comparison with another release: FOLDER (where the file list's
# paths start), FILELIST, TOP, PARAMETER=VALUE list, OUT
unit_reference = cd $(1) && $(SYNTH) ref --top $(3) --ignore-assertions --threads $(EQUIV_THREADS) \
    $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(4)) -f $(2) -o $(5) --findings $(5).findings

# the job of such a comparison, register by register; the Makefile adds the unit's files and clocks
unit_equiv_job = $(PYTHON) tools/eqcheck_job.py --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
    $(addprefix --liberty ,$(SLOW_LIBS))
equiv_verdict = grep "Verdict" $(1)
