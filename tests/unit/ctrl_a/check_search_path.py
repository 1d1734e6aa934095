#!/usr/bin/env python3
"""Search path check of search control, peak merge and history.

tb_search_path.sv replays a command stream and lane results written here, and its log is
compared with the reference model's table decoding, peak and report words, history filters
and rank for the same stream.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ortler_model as reference  # noqa: E402

MASK64 = (1 << 64) - 1

UNIT_SEARCH = 0
UNIT_PEAK = 1
UNIT_HIST = 2


class Model:
    def __init__(self, lanes, seed):
        self.lanes = lanes
        self.random = random.Random(seed)
        self.uw = [0] * 256
        self.hyp = [0] * 512
        self.peak = [[0] * 512 for _ in range(2)]
        self.history = reference.History()
        self.hist = self.history.memories
        self.shift = 3
        self.commands = []
        self.planted = []
        self.expect_read = []
        self.expect_inc = {}
        self.expect_lookup = []
        self.expect_report = []
        self.number = 0

    # command stream
    def sw_write(self, unit, select, index, data):
        self.commands.append((1 << 60) | (unit << 56) | (select << 52) | (index << 40) | (data & 0xFFFFFFFF))
        if unit == UNIT_SEARCH and select == 0:
            self.uw[index & 0xFF] = data
        elif unit == UNIT_SEARCH and select == 1:
            word = index >> 1
            if index & 1:
                self.hyp[word] = (self.hyp[word] & 0xFFFFFFFF) | (data << 32)
            else:
                self.hyp[word] = (self.hyp[word] & ~0xFFFFFFFF) | data
        elif unit == UNIT_HIST:
            word = index >> 1
            if index & 1:
                self.hist[select][word] = (self.hist[select][word] & 0xFFFFFFFF) | (data << 32)
            else:
                self.hist[select][word] = (self.hist[select][word] & ~0xFFFFFFFF & MASK64) | data

    def hist_write64(self, memory, word, value):
        self.sw_write(UNIT_HIST, memory, 2 * word, value & 0xFFFFFFFF)
        self.sw_write(UNIT_HIST, memory, 2 * word + 1, (value >> 32) & 0xFFFFFFFF)

    def lookup(self, beam):
        self.commands.append((2 << 60) | beam)
        self.expect_lookup.append((beam, self.uw[4 * beam + 3] & 0xFFFFFF))

    def wait(self):
        self.commands.append(4 << 60)

    def delay(self, cycles):
        self.commands.append((5 << 60) | cycles)

    def dump(self):
        self.commands.append(6 << 60)

    def set_shift(self, shift):
        self.commands.append((7 << 60) | shift)
        self.shift = shift

    def core_reset(self, cycles):
        self.commands.append((8 << 60) | cycles)

    def sweep_wait(self):
        self.commands.append(9 << 60)

    def ready_random(self, enable):
        self.commands.append((10 << 60) | int(enable))

    def read_check(self, unit, select, index):
        if unit == UNIT_SEARCH and select == 0:
            value = self.uw[index & 0xFF]
        elif unit == UNIT_SEARCH:
            value = (self.hyp[index >> 1] >> (32 * (index & 1))) & 0xFFFFFFFF
        else:
            raise ValueError("only the tables are checked on the fly")
        self.commands.append((11 << 60) | (unit << 56) | (select << 52) | (index << 40) | value)

    def wait_start(self, search, cycles):
        self.commands.append((12 << 60) | (search << 32) | cycles)

    # the block's function
    def settings(self, beam):
        beam_settings = reference.decode_beam(self.uw[4 * beam:4 * beam + 4])
        passes = -(-beam_settings.hyp_count // self.lanes)
        count = beam_settings.window_length + reference.TAPS - 1
        return beam_settings.window_start, count, passes, beam_settings.hyp_count, beam_settings.taps

    def increment(self, beam, hyp):
        return reference.decode_hypotheses(self.hyp[8 * beam:8 * beam + 8])[hyp]

    def search(self, beam, results, dropped=False):
        index = len(self.expect_read)
        number = self.number
        self.number += 1
        self.commands.append((3 << 60) | (number << 16) | beam)
        window, count, passes, hyp_count, taps = self.settings(beam)
        meta = (passes << 27) | (hyp_count << 22) | (number << 6) | beam
        self.expect_read.append((index, number & 1, window, count, passes, taps, window, meta))

        planted = []
        for hyp in range(16):
            timing, metric = results[hyp]
            planted.append((timing << 32) | metric)
        self.planted.extend(planted)

        for pass_number in range(1 if dropped else passes):
            for lane in range(self.lanes):
                hyp = pass_number * self.lanes + lane
                if hyp < hyp_count:
                    self.expect_inc[(index, pass_number, lane)] = self.increment(beam, hyp)
        if dropped:
            return index

        for hyp in range(hyp_count):
            timing, metric = results[hyp]
            self.peak[hyp & 1][8 * beam + hyp // 2] = reference.peak_word(metric, timing, number)
        best = max(range(hyp_count), key=lambda hyp: (results[hyp][1], -hyp))
        timing, metric = results[best]
        chosen = reference.Best(best, timing, metric, self.increment(beam, best))
        rank, _ = self.history.update(beam, number, chosen, self.shift)
        self.expect_report.append(reference.report_word(number, beam, best, timing, rank, metric))
        return index


# The lanes give the metric in 29 bits, since its bits 31:29 are always 0 (units manual, section
# Lanes to peak merge). Hypotheses at or above HYP_COUNT get the largest metrics that fit, so
# one that is not left out wins the search.
METRIC_BITS = 29
METRIC_MAX = (1 << METRIC_BITS) - 1


def random_results(model, hyp_count, tie=None, zero=False):
    results = []
    for hyp in range(16):
        timing = model.random.randrange(1024)
        if zero:
            metric = 0
        else:
            metric = model.random.randrange(METRIC_MAX - 16)
        if hyp >= hyp_count:
            metric = METRIC_MAX - model.random.randrange(16)
        results.append((timing, metric))
    if tie is not None:
        top = max(metric for timing, metric in results[:hyp_count]) + 5
        for hyp in tie:
            results[hyp] = (results[hyp][0], top)
    return results


BEAMS = [
    (0, 993, 16),
    (0, 993, 16),
    (100, 50, 3),
    (400, 300, 9),
    (900, 200, 8),
    (992, 5, 1),
    (1000, 10, 10),
    (10, 0, 0),
    (0, 1023, 17),
    (500, 493, 31),
    (300, 494, 11),
    (5, 40, 10),
    (7, 33, 15),
    (50, 60, 2),
    (0, 993, 16),
    (123, 456, 12),
]


def build(model):
    rnd = model.random

    # tables, written while the sweeps run
    for beam in range(64):
        window, length, count = BEAMS[beam] if beam < len(BEAMS) else (rnd.randrange(993), rnd.randrange(1024), rnd.randrange(32))
        junk2 = rnd.randrange(1 << 32) & 0xFC00FC00
        junk3 = rnd.randrange(8) << 29
        model.sw_write(UNIT_SEARCH, 0, 4 * beam + 0, rnd.randrange(1 << 32))
        model.sw_write(UNIT_SEARCH, 0, 4 * beam + 1, rnd.randrange(1 << 32))
        model.sw_write(UNIT_SEARCH, 0, 4 * beam + 2, junk2 | (length << 16) | window)
        model.sw_write(UNIT_SEARCH, 0, 4 * beam + 3, junk3 | (count << 24) | rnd.randrange(1 << 24))
    for word in range(512):
        model.sw_write(UNIT_SEARCH, 1, 2 * word, rnd.randrange(1 << 32))
        model.sw_write(UNIT_SEARCH, 1, 2 * word + 1, rnd.randrange(1 << 32))

    # history contents that the filters and the rank must handle
    model.sweep_wait()
    model.hist_write64(2, 4 * 20, 0x0000_0100_0000_0000)
    model.hist_write64(2, 4 * 20 + 1, 5 << 48)
    for memory in range(3):
        model.hist_write64(memory, 4 * 5, rnd.randrange(1 << 40))
        model.hist_write64(memory, 4 * 5 + 1, 0xFFFF << 48)
    model.hist_write64(1, 4 * 6, 1 << 63)
    model.hist_write64(1, 4 * 6 + 1, 1 << 48)
    model.hist_write64(2, 4 * 6, (-5) & MASK64)
    model.hist_write64(2, 4 * 6 + 1, 1 << 48)
    model.hist_write64(0, 4 * 9 + 2, 0x1234_5678_9ABC_DEF0)

    model.ready_random(False)

    # full searches back to back, fetched ahead from the lookups
    plan = [
        (0, {}), (1, {"tie": (3, 11)}), (14, {}), (0, {"tie": (1, 2)}),
        (2, {}), (13, {}), (3, {}), (4, {"zero": True}), (5, {}), (6, {}),
        (7, {}), (8, {"tie": (9, 12)}), (9, {}), (10, {}), (11, {}), (12, {}), (15, {}),
    ]
    model.lookup(plan[0][0])
    model.delay(60)
    for step, (beam, options) in enumerate(plan):
        hyp_count = model.settings(beam)[3]
        results = random_results(model, hyp_count, **options)
        if beam == 13:
            results = [(timing, metric) for timing, metric in results]
            results[0] = (results[0][0], rank_tie_metric)
            for hyp in range(1, 16):
                if hyp < hyp_count:
                    results[hyp] = (results[hyp][0], rank_tie_metric - 1 - hyp)
        if beam == 2:
            rank_tie_metric = max(metric for timing, metric in results[:hyp_count])
        model.search(beam, results)
        if step + 1 < len(plan):
            model.delay((0, 300, 30, 2500)[step % 4])
            model.lookup(plan[step + 1][0])
            model.delay((5, 40, 900, 2500)[step % 4])
    model.wait()

    # table reads by software while searches run
    for _ in range(12):
        model.read_check(UNIT_SEARCH, rnd.randrange(2), rnd.randrange(1024))

    # searches without a lookup, a lookup of another beam, and a search offered
    # while its fetch still runs
    model.ready_random(True)
    model.set_shift(0)
    model.search(1, random_results(model, 16))
    for _ in range(6):
        model.read_check(UNIT_SEARCH, rnd.randrange(2), rnd.randrange(1024))
    model.lookup(7)
    model.search(2, random_results(model, 3))
    model.wait()
    model.lookup(9)
    model.search(9, random_results(model, 16))
    model.wait()
    model.set_shift(7)

    # a table written while its fetch runs must be read again
    model.lookup(11)
    model.sw_write(UNIT_SEARCH, 1, 2 * (8 * 11 + 2), 0x7FFF0001)
    model.sw_write(UNIT_SEARCH, 0, 4 * 11 + 3, (9 << 24) | 0x00C0DE)
    model.search(11, random_results(model, 9))
    model.wait()

    # a table written while its fetch is ready must be read again
    model.lookup(3)
    model.delay(200)
    model.sw_write(UNIT_SEARCH, 0, 4 * 3 + 2, (0x120 << 16) | 0x40)
    model.sw_write(UNIT_SEARCH, 0, 4 * 3 + 3, (16 << 24) | 0x5A5A5A)
    model.sw_write(UNIT_SEARCH, 1, 2 * (8 * 3 + 0), 0xDEADBEEF)
    model.sw_write(UNIT_SEARCH, 1, 2 * (8 * 3 + 7) + 1, 0x80000001)
    model.search(3, random_results(model, 16))
    model.wait()

    # a core reset while idle keeps tables and history
    model.core_reset(12)

    # a core reset in the first pass drops that search alone
    model.lookup(0)
    model.delay(100)
    dropped = model.search(0, random_results(model, 16), dropped=True)
    model.wait_start(dropped, 300)
    model.core_reset(6)
    model.search(14, random_results(model, 16))
    model.wait()
    model.set_shift(2)
    for beam in (0, 1, 3, 0):
        model.search(beam, random_results(model, model.settings(beam)[3]))
        model.lookup(beam)
    model.wait()
    model.dump()
    model.commands.append(15 << 60)


def write_run(model, run_dir):
    os.makedirs(run_dir, exist_ok=True)
    with open(os.path.join(run_dir, "commands.hex"), "w") as handle:
        for word in model.commands:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(run_dir, "planted.hex"), "w") as handle:
        for word in model.planted:
            handle.write(f"{word:011x}\n")


KIT_MODELS = (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
)
UNITS = (
    "lib/clock_gate.sv", "lib/sram_1p_256x32.sv", "lib/sram_1p_512x64.sv", "lib/sram_1p_256x64.sv",
    "core/sw_port_arbiter.sv", "core/peak_select.sv", "core/search_control.sv", "core/peak_merge.sv",
    "core/history.sv",
)


def write_file_list(lanes, rtl, bench, run_dir):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(kit, name) for name in KIT_MODELS]
    files.append(os.path.join(ROOT, "tests", "unit", "cross", "sg13g2_slgcp_1.sv"))
    files += [os.path.join(rtl, name) for name in UNITS]
    files.append(bench)
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError(f"no file {missing[0]}")
    path = os.path.join(run_dir, "files.f")
    with open(path, "w") as handle:
        handle.write(f"+define+FUNCTIONAL\n+define+SEARCH_PATH_LANES={lanes}\n")
        handle.write("".join(name + "\n" for name in files))
    return path


def run_simulator(simulate, file_list, run_dir, timeout):
    command = simulate + [file_list, "--top", "tb_search_path", f"+run_dir={run_dir}"]
    with open(os.path.join(run_dir, "run.log"), "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode


def shown(value, digits=16):
    return "missing" if value is None else f"{value:0{digits}x}"


def compare(model, run_dir):
    failures = []
    reads = []
    incs = {}
    lookups = []
    reports = []
    peak = {}
    hist = {}
    starts = []
    latencies = []
    ended = False
    path = os.path.join(run_dir, "sim.log")
    if not os.path.isfile(path):
        return ["no sim.log"]
    with open(path) as handle:
        lines = handle.readlines()

    # a word that holds X or Z does not parse, and counts as a mismatch
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "ERROR":
                failures.append(line.strip())
            elif kind == "READ":
                reads.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]),
                              int(fields[6], 16), int(fields[7]), int(fields[8], 16)))
            elif kind == "INC":
                incs[(int(fields[1]), int(fields[2]), int(fields[3]))] = int(fields[4], 16)
            elif kind == "LOOKUP":
                lookups.append((int(fields[1]), int(fields[2], 16)))
            elif kind == "REPORT":
                reports.append(int(fields[1], 16))
                latencies.append(int(fields[2]))
            elif kind == "START":
                starts.append(int(fields[2]))
            elif kind == "PEAK":
                peak[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif kind == "HIST":
                hist[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif kind == "SWMAX":
                print(f"  worst software answer (search, peak, history): {fields[1]}, {fields[2]}, {fields[3]} cycles")
            elif kind == "END":
                int(fields[1])
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            failures.append(f"sim.log line {number} not understood: {line.strip()}")

    if not ended:
        failures.append("simulation did not finish")
    if reads != model.expect_read:
        for index, (got, want) in enumerate(zip(reads, model.expect_read)):
            if got != want:
                failures.append(f"search {index}: read fields {got} expected {want}")
                break
        if len(reads) != len(model.expect_read):
            failures.append(f"{len(reads)} searches read, {len(model.expect_read)} expected")
    for key, want in model.expect_inc.items():
        if incs.get(key) != want:
            failures.append(f"increment search {key[0]} pass {key[1]} lane {key[2]}: {shown(incs.get(key), 8)} expected {want:08x}")
    if lookups != model.expect_lookup:
        failures.append(f"lookups {lookups} expected {model.expect_lookup}")
    for index, want in enumerate(model.expect_report):
        got = reports[index] if index < len(reports) else None
        if got != want:
            failures.append(f"report {index}: {shown(got)} expected {want:016x}")
    if len(reports) != len(model.expect_report):
        failures.append(f"{len(reports)} reports, {len(model.expect_report)} expected")
    for memory in range(2):
        for word in range(512):
            if peak.get((memory, word)) != model.peak[memory][word]:
                failures.append(f"peak_mem{memory} word {word}: {shown(peak.get((memory, word)))} expected {model.peak[memory][word]:016x}")
    for memory in range(3):
        for word in range(256):
            if hist.get((memory, word)) != model.hist[memory][word]:
                failures.append(f"hist_mem{memory} word {word}: {shown(hist.get((memory, word)))} expected {model.hist[memory][word]:016x}")

    if starts:
        fast = sum(1 for start in starts if start <= 2)
        print(f"  idle with a search offered to read_start: {min(starts)} to {max(starts)} cycles, {fast} of {len(starts)} within 2")
        if starts[0] > 2:
            failures.append(f"first search started {starts[0]} cycles after it could, its beam was fetched ahead")
    if latencies:
        print(f"  search offer to report, rpt_ready random or high: {min(latencies)} to {max(latencies)} cycles")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 9, 10])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "search-path"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds core/ and lib/")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "unit", "ctrl_a", "tb_search_path.sv"))
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--spoil-report", type=int, metavar="INDEX",
                        help="flip bit 0 of that expected report, to see the check fail")
    parser.add_argument("simulate", nargs=argparse.REMAINDER,
                        help="command that simulates a file list, called as COMMAND LIST --top tb_search_path +run_dir=DIR")
    arguments = parser.parse_args()

    if not arguments.simulate or shutil.which(arguments.simulate[0]) is None:
        print(f"FAIL no simulator: {' '.join(arguments.simulate) or 'no command given'}")
        return 1

    status = 0
    for lanes in arguments.lanes:
        run_dir = os.path.abspath(os.path.join(arguments.out, f"lanes{lanes}"))
        model = Model(lanes, arguments.seed)
        build(model)
        if arguments.spoil_report is not None:
            model.expect_report[arguments.spoil_report] ^= 1
        write_run(model, run_dir)
        print(f"LANES={lanes}: {len(model.expect_read)} searches, {len(model.expect_report)} reported")
        try:
            file_list = write_file_list(lanes, os.path.abspath(arguments.rtl), os.path.abspath(arguments.bench), run_dir)
            returncode = run_simulator(arguments.simulate, file_list, run_dir, arguments.timeout)
        except FileNotFoundError as error:
            print(f"FAIL LANES={lanes}: {error}")
            status = 1
            continue
        except subprocess.TimeoutExpired:
            print(f"FAIL LANES={lanes}: no end after {arguments.timeout} s, see {run_dir}/run.log")
            status = 1
            continue
        failures = []
        if returncode != 0:
            failures.append(f"the simulator ended with {returncode}, see {run_dir}/run.log")
            with open(os.path.join(run_dir, "run.log")) as log:
                found = [line.strip() for line in log if re.search("error|assert", line, re.IGNORECASE)]
                failures += list(dict.fromkeys(found))[:5]
        failures += compare(model, run_dir)
        for line in failures[:20]:
            print("  " + line)
        print(f"{'PASS' if not failures else 'FAIL'} LANES={lanes}: {len(failures)} mismatches")
        if failures:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
