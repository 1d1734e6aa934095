#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PORT = "hold_done"


def fail(message):
    sys.exit(f"cut hold: {message}")


def cut_stop_control(path):
    text = path.read_text()

    # the hold of release 4.1 is {hold_high, hold}, that of later releases one 5-bit hold
    idle = re.compile(r"^(    assign idle = .*) & \((?:\{hold_high, hold\}|hold) == 5'd0\);$", re.M)
    text, count = idle.subn(r"\1 & %s;" % PORT, text)
    if count != 1:
        fail(f"{path}: {count} idle terms of the hold, one expected")

    port = re.compile(r"^    input  logic( +)core_reset_waiting,$", re.M)
    text, count = port.subn(r"\g<0>\n    input  logic\1%s," % PORT, text)
    if count != 1:
        fail(f"{path}: no core_reset_waiting input to put {PORT} after")

    # release 4.1 clocks the hold's fifth bit by the gated clock, which serves nothing else
    text, blocks = re.subn(r"^    always_ff @\(posedge gated_clk\b.*?^    end\n\n", "", text, flags=re.M | re.S)
    text, ports = re.subn(r"^    input  logic +gated_clk,\n", "", text, flags=re.M)
    if (blocks, ports) not in ((0, 0), (1, 1)) or "gated_clk" in text:
        fail(f"{path}: gated_clk serves more than the fifth hold bit")
    path.write_text(text)
    return ports == 1


def cut_top(path, gated_clk):
    text = path.read_text()

    header = re.compile(r"^(module ortler_nbm #\(.*?^\) \()\n", re.M | re.S)
    text, count = header.subn(r"\1\n    input  logic        %s,\n" % PORT, text)
    if count != 1:
        fail(f"{path}: no port list of ortler_nbm")

    instance = re.search(r"^    stop_control #\(.*?^    \);$", text, re.M | re.S)
    if not instance:
        fail(f"{path}: no stop_control instance")
    connection = re.compile(r"^( +)\.core_reset_waiting( +)\(core_reset_waiting\),$", re.M)
    column = len("core_reset_waiting") - len(PORT)
    body, count = connection.subn(
        lambda match: f"{match.group(0)}\n{match.group(1)}.{PORT}{match.group(2)}{' ' * column}({PORT}),",
        instance.group(0))
    if count != 1:
        fail(f"{path}: the stop_control instance does not connect core_reset_waiting once")
    body, count = re.subn(r"^ +\.gated_clk +\(core_gated_clk\),\n", "", body, flags=re.M)
    if count != int(gated_clk):
        fail(f"{path}: the stop_control instance connects gated_clk {count} times, {int(gated_clk)} expected")
    text = text[:instance.start()] + body + text[instance.end():]
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True, help="folder of a copy of the RTL")
    arguments = parser.parse_args()

    stop_control = arguments.rtl / "cross" / "stop_control.sv"
    top = arguments.rtl / "ortler_nbm.sv"
    for path in (stop_control, top):
        if not path.is_file():
            fail(f"no {path}")
    gated_clk = cut_stop_control(stop_control)
    cut_top(top, gated_clk)
    print(f"cut hold: the wake hold of {stop_control} is the input {PORT} of the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
