import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file to derive from")
    parser.add_argument("--period", required=True, type=float, help="core_clk period in ns")
    parser.add_argument("--watchdog", required=True, type=int, help="WATCHDOG that the bench writes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not 0 <= arguments.watchdog <= 7:
        sys.exit(f"bench design: WATCHDOG {arguments.watchdog} is outside 0 to 7")
    design = json.loads(Path(arguments.design).read_text())
    clock = design["clocks"][0]
    if clock["port"] != "core_clk":
        sys.exit(f"bench design: the first clock of {arguments.design} is {clock['port']}, not core_clk")
    clock["period_ns"] = arguments.period
    clock["target_ns"] = arguments.period

    # the bench takes the core period from the design file and the field from its plusarg
    plusargs = design["bench"]["plusargs"]
    if not plusargs:
        sys.exit(f"bench design: {arguments.design} has no bench runs")
    runs = []
    for run in plusargs:
        if len(re.findall(r"\+watchdog=", run)) > 1:
            sys.exit(f"bench design: the run '{run}' sets WATCHDOG more than once")
        kept = re.sub(r"\s*\+watchdog=\S*", "", run).strip()
        runs.append(f"{kept} +watchdog={arguments.watchdog}")
    design["bench"]["plusargs"] = runs

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
