#!/usr/bin/env python3
"""Writes the small layouts that the clock check and the TopMetal2 check are tried on.

    python3 tests/cases/make_layout_check_cases.py
    python3 tests/cases/make_layout_check_cases.py --gds FOLDER

The second form writes only the TopMetal2 cases, as GDS into FOLDER, since no GDS is kept in
the repository; the TopMetal2 check's test makes them afresh each time.

Clock cases: a clock mux, a root buffer and two leaf buffers with four registers each, once
balanced and once with one register behind a chain of delay cells, the balanced layout's
parasitics as a SPEF, and the constraints of both modes, once with a limit on clock-path slew
that no tree meets. Two more put the second leaf behind a clock gate, once directly and once
with the gate's subtree left behind a chain of delay cells. TopMetal2 cases: a cell with TopMetal1 only, and one with two wide
TopMetal2 lines 3 um apart.
"""
import pathlib
import sys

import klayout.db as db

HERE = pathlib.Path(__file__).parent
HEADER = "# written by tests/cases/make_layout_check_cases.py\n"
DBU = 1000


def component(name, master, x, y):
    return f"- {name} {master} + PLACED ( {int(x * DBU)} {int(y * DBU)} ) N ;"


# input pins on the west edge, by their height in um
PORT_Y = {"core_clk": 90, "scan_clk": 100, "test_mode": 110}


def clock_layout(delay_stages, gate_stages=None):
    cells = [
        ("u_mux", "sg13g2_mux2_2", 20, 100),
        ("u_root", "sg13g2_buf_8", 40, 100),
        ("u_leaf0", "sg13g2_buf_4", 80, 60),
        ("u_leaf1", "sg13g2_buf_4", 80, 140),
    ]
    nets = {
        "core_clk": ["( PIN core_clk )", "( u_mux A0 )"],
        "scan_clk": ["( PIN scan_clk )", "( u_mux A1 )"],
        "test_mode": ["( PIN test_mode )", "( u_mux S )"],
        "clock_root": ["( u_mux X )", "( u_root A )"],
        "clock_trunk": ["( u_root X )", "( u_leaf0 A )", "( u_leaf1 A )"],
        "clock_leaf0": ["( u_leaf0 X )"],
        "clock_leaf1": ["( u_leaf1 X )"],
    }
    for leaf in range(2):
        for bit in range(4):
            name = f"r{leaf}_{bit}"
            cells.append((name, "sg13g2_dfrbpq_1", 100 + 12 * bit, 40 + 80 * leaf))
            nets[f"clock_leaf{leaf}"].append(f"( {name} CLK )")

    # the second leaf behind a gate, whose enable and test enable come from a port of their own,
    # with a chain of delay cells between the gate and the leaf where gate_stages asks for one
    if gate_stages is not None:
        cells.append(("u_gate", "sg13g2_slgcp_1", 60, 140))
        nets["clock_trunk"].remove("( u_leaf1 A )")
        nets["clock_trunk"].append("( u_gate CLK )")
        nets["gate_enable"] = ["( PIN gate_enable )", "( u_gate GATE )", "( u_gate SCE )"]
        driver = "( u_gate GCLK )"
        for stage in range(gate_stages):
            cells.append((f"u_gate_delay{stage}", "sg13g2_dlygate4sd3_1", 62 + 3 * stage, 150))
            nets[f"gate_delay{stage}"] = [driver, f"( u_gate_delay{stage} A )"]
            driver = f"( u_gate_delay{stage} X )"
        nets["gated_leaf"] = [driver, "( u_leaf1 A )"]

    # the late register hangs on its own chain of delay cells from the trunk
    if delay_stages:
        driver = "( u_root X )"
        nets["clock_trunk"].append("( u_delay0 A )")
        for stage in range(delay_stages):
            cells.append((f"u_delay{stage}", "sg13g2_dlygate4sd3_1", 60 + 15 * stage, 180))
            if stage:
                nets[f"clock_delay{stage - 1}"].append(f"( u_delay{stage} A )")
            nets[f"clock_delay{stage}"] = [f"( u_delay{stage} X )"]
        cells.append(("r_late", "sg13g2_dfrbpq_1", 160, 180))
        nets[f"clock_delay{delay_stages - 1}"].append("( r_late CLK )")

    return cells, nets


def clock_def(delay_stages, gate_stages=None):
    cells, nets = clock_layout(delay_stages, gate_stages)
    components = [component(*cell) for cell in cells]
    pins = []
    ports = dict(PORT_Y, **({"gate_enable": 120} if gate_stages is not None else {}))
    for name, y in ports.items():
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                    f"  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 {y * DBU} ) E ;")
    lines = [HEADER.rstrip(), "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_case ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {200 * DBU} {200 * DBU} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        lines.append(f"- {name} {' '.join(connections)} ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


# a resistor from the driver to each load, with the wire's capacitance at the load
OHM_PER_UM = 0.5
PF_PER_UM = 0.0002


def clock_spef(delay_stages):
    cells, nets = clock_layout(delay_stages)
    places = {name: (x, y) for name, _, x, y in cells}
    places.update({port: (0, y) for port, y in PORT_Y.items()})

    def node(connection):
        words = connection.strip("() ").split()
        return words[1] if words[0] == "PIN" else f"{words[0]}:{words[1]}"

    def place(connection):
        words = connection.strip("() ").split()
        return places[words[1] if words[0] == "PIN" else words[0]]

    lines = ["// " + HEADER[2:].rstrip(), '*SPEF "IEEE 1481-1998"', '*DESIGN "clock_case"',
             '*DATE ""', '*VENDOR ""', '*PROGRAM "make_layout_check_cases.py"', '*VERSION ""',
             '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
             "*PORTS", *(f"{port} I" for port in PORT_Y), ""]
    for name, connections in nets.items():
        driver, loads = connections[0], connections[1:]
        if not loads:
            continue
        lengths = [sum(abs(a - b) for a, b in zip(place(driver), place(load))) for load in loads]
        total = sum(lengths) * PF_PER_UM
        lines += [f"*D_NET {name} {total:.6f}", "*CONN"]
        lines += [f"*P {node(driver)} I" if "PIN" in driver else f"*I {node(driver)} O"]
        lines += [f"*I {node(load)} I" for load in loads]
        lines += ["*CAP"]
        lines += [f"{index + 1} {node(load)} {length * PF_PER_UM:.6f}" for index, (load, length) in
                  enumerate(zip(loads, lengths))]
        lines += ["*RES"]
        lines += [f"{index + 1} {node(driver)} {node(load)} {length * OHM_PER_UM:.3f}" for index, (load, length) in
                  enumerate(zip(loads, lengths))]
        lines += ["*END", ""]
    return "\n".join(lines)


FUNC_SDC = """create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_case_analysis 0 [get_ports test_mode]
"""
SHIFT_SDC = """create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
"""
SLEW_SDC = FUNC_SDC + "set_max_transition 0.005 -clock_path [get_clocks core_clk]\n"


def topmetal2_gds(path, lines):
    layout = db.Layout()
    layout.dbu = 1.0 / DBU
    top = layout.create_cell("metal_case")
    top.shapes(layout.layer(126, 0)).insert(db.Box(0, 0, 20 * DBU, 80 * DBU))
    for x0, x1 in lines:
        top.shapes(layout.layer(134, 0)).insert(db.Box(int(x0 * DBU), 0, int(x1 * DBU), 60 * DBU))
    options = db.SaveLayoutOptions()
    options.gds2_libname = "make_layout_check_cases"
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--gds":
        folder = pathlib.Path(sys.argv[2])
        topmetal2_gds(folder / "topmetal2_clean.gds", [])
        topmetal2_gds(folder / "topmetal2_wide_lines.gds", [(30, 40), (43, 53)])
        return
    (HERE / "clock_balanced.def").write_text(clock_def(0))
    (HERE / "clock_skewed.def").write_text(clock_def(5))
    (HERE / "clock_balanced.spef").write_text(clock_spef(0))
    (HERE / "clock_gated.def").write_text(clock_def(0, 0))
    (HERE / "clock_gated_unbalanced.def").write_text(clock_def(0, 6))
    (HERE / "clock_func.sdc").write_text(HEADER + FUNC_SDC)
    (HERE / "clock_shift.sdc").write_text(HEADER + SHIFT_SDC)
    (HERE / "clock_func_slew.sdc").write_text(HEADER + SLEW_SDC)


if __name__ == "__main__":
    main()
