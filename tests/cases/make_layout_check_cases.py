#!/usr/bin/env python3
"""Writes the small layouts that the clock check and the TopMetal2 check are tried on.

    python3 tests/cases/make_layout_check_cases.py
    python3 tests/cases/make_layout_check_cases.py --gds FOLDER

The second form writes only the TopMetal2 cases, as GDS into FOLDER, since no GDS is kept in
the repository; the TopMetal2 check's test makes them afresh each time.

Clock cases: a clock mux, a root buffer and two leaf buffers with four registers each, once
balanced and once with one register behind a chain of delay cells, and the constraints of
both modes, once with a limit on clock-path slew that no tree meets. TopMetal2 cases: a
cell with TopMetal1 only, and one with two wide TopMetal2 lines 3 um apart.
"""
import pathlib
import sys

import klayout.db as db

HERE = pathlib.Path(__file__).parent
HEADER = "# written by tests/cases/make_layout_check_cases.py\n"
DBU = 1000


def component(name, master, x, y):
    return f"- {name} {master} + PLACED ( {int(x * DBU)} {int(y * DBU)} ) N ;"


def clock_def(delay_stages):
    components = [
        component("u_mux", "sg13g2_mux2_2", 20, 100),
        component("u_root", "sg13g2_buf_8", 40, 100),
        component("u_leaf0", "sg13g2_buf_4", 80, 60),
        component("u_leaf1", "sg13g2_buf_4", 80, 140),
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
            components.append(component(name, "sg13g2_dfrbpq_1", 100 + 12 * bit, 40 + 80 * leaf))
            nets[f"clock_leaf{leaf}"].append(f"( {name} CLK )")

    # the late register hangs on its own chain of delay cells from the trunk
    if delay_stages:
        driver = "( u_root X )"
        nets["clock_trunk"].append("( u_delay0 A )")
        for stage in range(delay_stages):
            components.append(component(f"u_delay{stage}", "sg13g2_dlygate4sd3_1", 60 + 15 * stage, 180))
            if stage:
                nets[f"clock_delay{stage - 1}"].append(f"( u_delay{stage} A )")
            nets[f"clock_delay{stage}"] = [f"( u_delay{stage} X )"]
        components.append(component("r_late", "sg13g2_dfrbpq_1", 160, 180))
        nets[f"clock_delay{delay_stages - 1}"].append("( r_late CLK )")

    pins = []
    for index, name in enumerate(("core_clk", "scan_clk", "test_mode")):
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                    f"  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 {(90 + 10 * index) * DBU} ) E ;")
    lines = [HEADER.rstrip(), "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_case ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {200 * DBU} {200 * DBU} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        lines.append(f"- {name} {' '.join(connections)} ;")
    lines += ["END NETS", "END DESIGN", ""]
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
    (HERE / "clock_func.sdc").write_text(HEADER + FUNC_SDC)
    (HERE / "clock_shift.sdc").write_text(HEADER + SHIFT_SDC)
    (HERE / "clock_func_slew.sdc").write_text(HEADER + SLEW_SDC)


if __name__ == "__main__":
    main()
