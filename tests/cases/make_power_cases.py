#!/usr/bin/env python3
"""Writes the small sign-off power folder that the power budget is tried on.

    python3 tests/cases/make_power_cases.py

A core clock mux and root gate, one clock buffer over two lane registers, a peak-merge register
and an SRAM, a stop-control register on the ungated clock, a capture register on smp_clk, three
unnamed gates and a filler. It writes the layout (power_budget.def), the power table
(power_budget.tsv) and a copy cut off in its eighth line (power_budget_truncated.tsv), the
activity (power_budget_activity.tcl), the sign-off's report (power_budget_report.json), a
report whose total is 1% above the table's (power_budget_report_off.json), and the log of a
probed simulation (power_budget_probes.log).
"""
import json
import pathlib

CASES = pathlib.Path(__file__).parent
CORE, SMP = 2.56e8, 6.14e7

# name, cell, x, y (DEF units), internal, switching, leakage (W), clock and output density
CELLS = [
    ("u_clock_reset.u_core_mux.u_mux", "sg13g2_mux2_2", 10000, 50000, 2.0e-6, 1.0e-6, 1e-10, None),
    ("u_clock_reset.u_core_gate.u_gate", "sg13g2_slgcp_1", 40000, 50000, 3.0e-6, 1.0e-6, 1e-10, None),
    ("clkbuf_0__000001_", "sg13g2_buf_8", 60000, 50000, 20.0e-6, 30.0e-6, 2e-10, None),
    ("u_stop_control.enable$_DFF_PP0_", "sg13g2_sdfrbpq_1", 20000, 20000, 5.0e-6, 0.0, 1e-10, (CORE, 0.0)),
    ("g_lane[0].u_lane.u_nco.phase[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 80000, 60000, 7.0e-6, 0.5e-6, 1e-10, (CORE, 1.2e8)),
    ("g_lane[0].u_lane.u_nco.phase[1]$_DFF_P_", "sg13g2_sdfrbpq_1", 85000, 60000, 6.5e-6, 0.4e-6, 1e-10, (CORE, 0.9e8)),
    ("u_peak_merge.best[0]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 90000, 90000, 5.0e-6, 0.01e-6, 1e-10, (CORE, 1e5)),
    ("u_capture.sample_i[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 10000, 10000, 1.5e-6, 0.1e-6, 1e-10, (SMP, 3e7)),
    ("_000101_", "sg13g2_xor2_1", 82000, 62000, 1.0e-6, 0.8e-6, 1e-11, None),
    ("_000102_", "sg13g2_inv_1", 81000, 58000, 0.5e-6, 0.4e-6, 1e-11, None),
    ("_000103_", "sg13g2_nand2_1", 88000, 80000, 0.2e-6, 0.1e-6, 1e-11, None),
    ("u_history.u_hist_mem0.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 120000, 120000, 40.0e-6, 0.2e-6, 1e-9, None),
    ("FILLER_0_1", "sg13g2_fill_1", 5000, 5000, 0.0, 0.0, 0.0, None),
]

MUX, GATE, BUFFER, STOP, PHASE0, PHASE1, BEST, SAMPLE, XOR, INV, NAND, SRAM, _ = (cell[0] for cell in CELLS)
NETS = [
    ("core_clk", [("PIN", "core_clk"), (MUX, "A0")]),
    ("scan_clk", [("PIN", "scan_clk"), (MUX, "A1")]),
    ("smp_clk", [("PIN", "smp_clk"), (SAMPLE, "CLK")]),
    ("fab_clk", [("PIN", "fab_clk")]),
    ("_000002_", [(MUX, "X"), (GATE, "CLK"), (STOP, "CLK")]),
    ("_000001_", [(GATE, "GCLK"), (BUFFER, "A")]),
    ("clknet_0__000001_", [(BUFFER, "X"), (PHASE0, "CLK"), (PHASE1, "CLK"), (BEST, "CLK"), (SRAM, "A_CLK")]),
    ("_000010_", [(STOP, "Q"), (GATE, "GATE")]),
    ("_000011_", [(PHASE0, "Q"), (XOR, "A"), (INV, "A")]),
    ("_000012_", [(PHASE1, "Q"), (XOR, "B"), (NAND, "B")]),
    ("_000013_", [(INV, "Y"), (PHASE0, "D")]),
    ("_000014_", [(XOR, "X"), (PHASE1, "D")]),
    ("_000015_", [(BEST, "Q"), (NAND, "A"), (SRAM, "A_DIN[0]")]),
    ("_000016_", [(NAND, "Y"), (BEST, "D")]),
]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def members(pairs):
    return " ".join(f"( {escaped(inst)} {pin} )" for inst, pin in pairs)


def main():
    lines = ["# written by tests/cases/make_power_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN ortler_nbm ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 150000 150000 ) ;", f"COMPONENTS {len(CELLS)} ;"]
    lines += [f"    - {escaped(name)} {cell} + PLACED ( {x} {y} ) N ;" for name, cell, x, y, *_ in CELLS]
    lines += ["END COMPONENTS", "PINS 4 ;"]
    for port, y in (("core_clk", 50000), ("scan_clk", 52000), ("smp_clk", 10000), ("fab_clk", 12000)):
        lines += [f"    - {port} + NET {port} + DIRECTION INPUT + USE CLOCK", "      + PORT",
                  "        + LAYER Metal3 ( -100 -100 ) ( 100 100 )", f"        + PLACED ( 0 {y} ) E ;"]
    lines += ["END PINS", f"NETS {len(NETS)} ;"]
    for net, pairs in NETS:
        use = "CLOCK" if "clk" in net or net in ("_000001_", "_000002_") else "SIGNAL"
        # the leaf net's connections wrap onto a second line, as in a routed DEF
        lines += [f"    - {net} {members(pairs[:2])}", f"      {members(pairs[2:])} + USE {use}",
                  "      + ROUTED Metal2 ( 60000 50000 ) ( * 60000 )",
                  "      NEW Metal3 ( 60000 60000 ) ( 90000 * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    (CASES / "power_budget.def").write_text("\n".join(lines) + "\n")

    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}"
             for name, cell, _, _, internal, switching, leakage, _ in CELLS]
    (CASES / "power_budget.tsv").write_text("\n".join(rows) + "\n")
    (CASES / "power_budget_truncated.tsv").write_text("\n".join(rows[:7] + [rows[7][:40]]) + "\n")

    lines = ["# written by tests/cases/make_power_cases.py", 'set "::so::activity(core_clk)" {2.56e+08 0.5}']
    for name, _, _, _, _, _, _, density in CELLS:
        if density:
            pins = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
            lines += [f'set "::so::activity({pins}.CLK)" {{{density[0]:g} 0.5}}',
                      f'set "::so::activity({pins}.Q)" {{{density[1]:g} 0.5}}']
    lines += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {", "}"]
    (CASES / "power_budget_activity.tcl").write_text("\n".join(lines) + "\n")

    def milliwatts(chosen):
        return sum(sum(cell[4:7]) for cell in CELLS if chosen(cell)) * 1e3

    figures = {"power_mw": milliwatts(lambda cell: True),
               "internal_power_mw": sum(cell[4] for cell in CELLS) * 1e3,
               "switching_power_mw": sum(cell[5] for cell in CELLS) * 1e3,
               "leakage_power_mw": sum(cell[6] for cell in CELLS) * 1e3,
               "clock_power_mw": milliwatts(lambda cell: cell[0] in (MUX, GATE, BUFFER)),
               "sequential_power_mw": milliwatts(lambda cell: cell[7] is not None),
               "macro_power_mw": milliwatts(lambda cell: cell[0] == SRAM),
               "workload_ns": 1000.0}
    figures["combinational_power_mw"] = figures["power_mw"] - figures["clock_power_mw"] - \
        figures["sequential_power_mw"] - figures["macro_power_mw"]
    (CASES / "power_budget_report.json").write_text(json.dumps({"figures": figures}, indent=1) + "\n")
    figures["power_mw"] *= 1.01
    (CASES / "power_budget_report_off.json").write_text(json.dumps({"figures": figures}, indent=1) + "\n")

    log = ["# written by tests/cases/make_power_cases.py", "BENCH PASS",
           "ACTIVITY unit lane_0 core_clk 2 1000 800 300 900 400",
           "ACTIVITY unit capture core_clk 1 1000 500 0 500 0",
           "ACTIVITY unit peak_merge core_clk 1 1000 20 0 20 0",
           "ACTIVITY unit stop_control core_clk 1 1000 10 0 10 0",
           "ACTIVITY bank u_capture.sample_i smp_clk 1 240 200 0 200 0",
           "ACTIVITY bank u_peak_merge.best core_clk 1 1000 20 0 20 0",
           "ACTIVITY bank u_stop_control.enable core_clk 1 1000 10 0 10 0",
           "POWER_SEARCH 1 500 250", "POWER_SEARCH 2 480 250",
           "POWER_RUN run_ns 7812.5", "POWER_RUN core_cycles 1000", "POWER_RUN searches 2",
           "POWER_RUN sustained_cycles 980", "POWER_RUN sustained_window 500.0"]
    (CASES / "power_budget_probes.log").write_text("\n".join(log) + "\n")


if __name__ == "__main__":
    main()
