#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def drop_output(text, top, port):
    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"eqcheck_job: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # the port's nets stay as a plain wire, so its drivers still connect
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def read_needs(path):
    if not path.is_file():
        sys.exit(f"eqcheck_job: no {path}")
    needs = {}
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            break
        match = re.match(r"# the job needs (\w+): (\S+)$", line)
        if match:
            needs[match.group(1)] = match.group(2)
        elif not line.startswith("# generated-by:"):
            sys.exit(f"eqcheck_job: cannot follow the hints: {line}")
    return needs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    # the golden is either the RTL as read (--reference) with the synthesis hints (--hints), a
    # netlist of library cells (--golden-netlist), which needs no hints, or the RTL of another
    # release as read (--golden-reference). In the last case the netlist is the candidate's own
    # reference lowered to gate cells, --candidate-reference names that reference, and the
    # registers are compared one to one.
    parser.add_argument("--reference", type=Path)
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--golden-netlist", type=Path)
    parser.add_argument("--golden-reference", type=Path)
    parser.add_argument("--candidate-reference", type=Path)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    arguments = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder
    work = arguments.work.resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    goldens = [arguments.reference, arguments.golden_netlist, arguments.golden_reference]
    if sum(golden is not None for golden in goldens) != 1:
        sys.exit("eqcheck_job: give one of --reference, --golden-netlist and --golden-reference")
    if bool(arguments.hints) != bool(arguments.reference):
        sys.exit("eqcheck_job: --hints goes with --reference, and only with it")
    if bool(arguments.candidate_reference) != bool(arguments.golden_reference):
        sys.exit("eqcheck_job: --candidate-reference goes with --golden-reference, and only with it")
    with_hints = arguments.reference is not None

    def copy_netlist(source, name):
        text = source.read_text()
        for port in arguments.remove_port:
            text = drop_output(text, arguments.top, port)
        (inputs / name).write_text(text)

    copy_netlist(arguments.netlist, "netlist.v")

    if arguments.golden_netlist:
        copy_netlist(arguments.golden_netlist, "golden.v")
        reference = inputs / "golden.v"
        boxes = reference.with_name(reference.name + ".boxes")
        # the macros are cells of the libraries in both netlists, so no module is a box
        boxes.write_text("")
        needs = {}
    elif arguments.golden_reference:
        # both references must hold the same boxes, since the job reads the golden's for both
        golden_boxes = arguments.golden_reference.with_name(arguments.golden_reference.name + ".boxes")
        candidate_boxes = arguments.candidate_reference.with_name(arguments.candidate_reference.name + ".boxes")
        for path in (arguments.golden_reference, golden_boxes, candidate_boxes):
            if not path.is_file():
                sys.exit(f"eqcheck_job: no {path}")
        if golden_boxes.read_text() != candidate_boxes.read_text():
            sys.exit(f"eqcheck_job: {golden_boxes} and {candidate_boxes} differ")
        copy_netlist(arguments.golden_reference, "golden.v")
        reference = inputs / "golden.v"
        boxes = reference.with_name(reference.name + ".boxes")
        shutil.copyfile(golden_boxes, boxes)
        needs = {}
    else:
        hints = inputs / "hints"
        if hints.exists():
            shutil.rmtree(hints)
        shutil.copytree(arguments.hints.resolve(), hints)
        needs = read_needs(hints / "hints.lec")

        reference = arguments.reference.resolve()
        if reference.parent != inputs:
            sys.exit(f"eqcheck_job: the reference must lie in {inputs}")
        boxes = reference.with_name(reference.name + ".boxes")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = dict(item.split("=", 1) for item in arguments.constant)
    lines = [
        "input_paths:",
        f"  - ['in/{reference.name}', 'in/{boxes.name}']",
        f"  - ['in/netlist.v', 'in/{boxes.name}']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(str(Path(path).resolve()) for path in arguments.liberty)}",
    ]
    if arguments.golden_reference:
        lines += ["registers: paired", "coarse_cells: true", "fine_cells: both"]
    else:
        lines += ["mode: replace", "golden_x: free"]
    if arguments.reference:
        lines.append("coarse_cells: true")
    lines += [
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    ]
    if with_hints:
        lines.append("hints: ['in/hints']")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]

    # keys that the hints ask for, such as clock gates read as enables
    given = {}
    for line in lines:
        if not line.startswith(" "):
            key, _, value = line.partition(":")
            given[key] = value.strip()
    for key, value in needs.items():
        if key in given and given[key] != value:
            sys.exit(f"eqcheck_job: the hints need {key}: {value}, the job has {given[key]}")
        if key not in given:
            lines.append(f"{key}: {value}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
