#!/usr/bin/env python3
"""Group the failing endpoints of flow/timing_budget.tcl tables by class.

usage: timing_budget.py TABLE [TABLE ...]
"""
import re
import sys

# first match wins; each class is matched on "start end"
CLASSES = [
    ("read 2P 512x32 (cap_mem)", r"u_cap_mem\d\.u_macro/B_"),
    ("read 1P 512x64 (peak_mem, hyp_mem)", r"u_(peak_mem|hyp_mem)\d?\.u_macro/A_"),
    ("read 1P 256x64 (hist_mem)", r"u_hist_mem\d\.u_macro/A_"),
    ("read 1P 256x32 (uw_mem)", r"u_uw_mem\.u_macro/A_"),
    ("memory data to logic", r"\.u_(cap|peak|hyp|hist|uw)_mem\d?\.b?_?rdata"),
    ("clock gate enables", r"u_clock_gate\.u_gate/GATE|\.u_gate/GATE"),
    ("reset recovery", r"/(RESET_B|SET_B)$"),
    ("synchronous reset copy", r"^u_clock_reset\.srst"),
    ("ports", r"^(rpt_|iq_|ahb_|tune_|stop_|scan_)[^. ]* |\s(rpt_|ahb_|tune_|stop_|scan_)[^. ]*$"),
    ("broadcast to the lanes", r"^(u_capture_reader|u_search_control)\S* g_lane\["),
    ("lane stages", r"^g_lane\[\d+\]\S* g_lane\["),
    ("lane results to peak merge", r"^g_lane\[\d+\]\S* u_peak_merge"),
    ("peak merge compare chains", r"u_peak_merge\S*$"),
    ("history filters and rank scan", r"u_history\S*$"),
    ("bridges and configuration reads", r"u_config_regs\S*$|u_ahb_slave\S*$|u_stop_control\S* u_config"),
    ("search control and scheduler", r"(u_search_control|u_scheduler|u_capture_reader|u_report_out)\S*$"),
]


def classify(start, end):
    text = start + " " + end
    for name, pattern in CLASSES:
        if re.search(pattern, text):
            return name
    return "other"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    rows = {}
    for path in sys.argv[1:]:
        ended = False
        scene = None
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "source":
                    scene = f"{fields[2]} {fields[3]}"
                elif fields[0] == "end" and len(fields) == 1:
                    ended = True
                elif fields[0] == "end" and len(fields) == 8 and scene:
                    _, side, slack, _, _, depth, start, end = fields
                    key = (scene, side, classify(start, end))
                    count, worst, deepest, example = rows.get(key, (0, 0.0, 0, ""))
                    if float(slack) < worst or count == 0:
                        worst = float(slack)
                        example = f"{start} -> {end}"
                    rows[key] = (count + 1, worst, max(deepest, int(depth)), example)
                else:
                    sys.exit(f"{path}:{number}: unparsed line")
        if not ended:
            sys.exit(f"{path}: table has no end line")
    print("scene\tcheck\tclass\tendpoints\tworst_ns\tdepth\tworst path")
    for key in sorted(rows, key=lambda k: (k[0], k[1], rows[k][1])):
        count, worst, deepest, example = rows[key]
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{count}\t{worst:.3f}\t{deepest}\t{example}")


if __name__ == "__main__":
    main()
