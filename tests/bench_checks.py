#!/usr/bin/env python3
# Testbench checks against bad inputs

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from case_file import (  # noqa: E402
    CMD_REQ, CMD_APB_READ, CMD_APB_POLL, CMD_END, CMD_EXPECT_QUEUED, CMD_REPORT, CMD_WATCHDOG,
    CMD_WAIT_RSP, FLAG_RESPONSE, FLAG_FIRST_AFTER_RESET, REPORT_PORT_RATE, REPORT_LATENCY,
    REPORT_SHARES,
)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ICG_MODEL = f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def design_files():
    """RTL and macro models in the order the design description gives, else by folder."""
    description = ROOT / "designs" / "cmb_top.json"
    if description.exists():
        design = json.loads(description.read_text())
        return list(design["files"]) + ["sim/fakeram_256x128.sv", "sim/fakeram7_256x32.sv"]
    files = ["rtl/common/cmb_pkg.sv"]
    for folder in ("rtl/bank", "rtl/top"):
        packages = sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*_pkg.sv"))
        files += packages
    for folder in ("rtl/common", "rtl/bank", "rtl/top"):
        for path in sorted((ROOT / folder).glob("*.sv")):
            name = str(path.relative_to(ROOT))
            if name not in files:
                files.append(name)
    files += ["sim/fakeram_256x128.sv", "sim/fakeram7_256x32.sv"]
    return files


def build(bench, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / name) for name in design_files()] + [ICG_MODEL, str(bench)]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "cmb_tb", "-j", str(threads), "--Mdir", str(folder / "obj"),
               "-o", "cmb_tb_sim"] + sources
    print(f"build: {folder.name}", flush=True)
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"build of {folder.name} failed, see {folder / 'build.log'}")
    return folder / "obj" / "cmb_tb_sim"


def run(binary, folder, test):
    result = subprocess.run([str(binary), f"+test={test}", "+period_ns=1"], cwd=folder,
                            capture_output=True, text=True, timeout=300)
    return result.stdout + result.stderr


def read_case(name):
    lines = (ROOT / "tests" / "cases" / f"{name}.hex").read_text().splitlines()
    return [line for line in lines if not line.startswith("//")]


def field(line, high, low):
    value = int(line.split("//")[0].strip(), 16)
    return value >> low & ((1 << (high - low + 1)) - 1)


def replace_field(line, high, low, new):
    text = line.split("//")[0].strip()
    value = int(text, 16)
    mask = ((1 << (high - low + 1)) - 1) << low
    value = (value & ~mask) | (new << low & mask)
    return f"{value:0128x} // changed"


def find(lines, predicate, start=0):
    for index in range(start, len(lines)):
        if predicate(lines[index]):
            return index
    raise LookupError("no such line")


def command(line):
    return field(line, 511, 504)


def flags(line):
    return field(line, 451, 444)


# each mutation changes one case file and names the message the bench must print
def mutations():
    def wrong_data(lines):
        index = find(lines, lambda line: command(line) == CMD_REQ and flags(line) & FLAG_RESPONSE
                     and field(line, 497, 496) == 0)
        lines[index] = replace_field(lines[index], 128, 128, field(lines[index], 128, 128) ^ 1)
        return lines

    def wrong_register(lines):
        index = find(lines, lambda line: command(line) == CMD_APB_READ and field(line, 31, 0) != 0)
        lines[index] = replace_field(lines[index], 128, 128, field(lines[index], 128, 128) ^ 1)
        return lines

    def wrong_error(lines):
        index = find(lines, lambda line: command(line) == CMD_APB_READ)
        lines[index] = replace_field(lines[index], 456, 456, field(lines[index], 456, 456) ^ 1)
        return lines

    def no_response_expected(lines):
        index = find(lines, lambda line: command(line) == CMD_REQ and flags(line) & FLAG_RESPONSE)
        lines[index] = replace_field(lines[index], 444, 444, 0)
        return lines

    def rate_threshold(lines):
        index = find(lines, lambda line: command(line) == CMD_REPORT
                     and field(line, 499, 496) == REPORT_PORT_RATE)
        lines[index] = replace_field(lines[index], 443, 412, 101)
        return lines

    def latency_threshold(lines):
        index = find(lines, lambda line: command(line) == CMD_REPORT
                     and field(line, 499, 496) == REPORT_LATENCY)
        lines[index] = replace_field(lines[index], 443, 412, 5)
        return lines

    def wrong_shares(lines):
        index = find(lines, lambda line: command(line) == CMD_REPORT
                     and field(line, 499, 496) == REPORT_SHARES)
        share = field(lines[index], 271, 256)
        lines[index] = replace_field(lines[index], 271, 256, share + 200)
        return lines

    def no_end(lines):
        return [line for line in lines if command(line) != CMD_END]

    def missing(lines):
        return None

    def wrong_queued(lines):
        index = find(lines, lambda line: command(line) == CMD_EXPECT_QUEUED)
        lines[index] = replace_field(lines[index], 443, 412, field(lines[index], 443, 412) + 3)
        return lines

    def lost_request(lines):
        wait = find(lines, lambda line: command(line) == CMD_WAIT_RSP)
        target = field(lines[wait], 411, 384)
        lines[target] = replace_field(lines[target], 511, 504, 0x03)
        lines[target] = replace_field(lines[target], 443, 412, 1)
        return lines

    def short_watchdog(lines):
        index = find(lines, lambda line: command(line) == CMD_WATCHDOG)
        lines[index] = replace_field(lines[index], 443, 412, 500)
        return lines

    def late_first_access(lines):
        index = find(lines, lambda line: command(line) == CMD_REQ and flags(line) & FLAG_FIRST_AFTER_RESET)
        lines.insert(index, f"{3 << 504 | 700 << 412:0128x} // wait 700")
        return lines

    def impossible_poll(lines):
        index = find(lines, lambda line: command(line) == CMD_APB_POLL)
        lines[index] = replace_field(lines[index], 255, 128, 0xDEAD)
        lines[index] = replace_field(lines[index], 31, 0, 0xFFFF)
        lines[index] = replace_field(lines[index], 411, 384, 3)
        return lines

    return [
        ("isolation", wrong_data, "expected status"),
        ("windows", wrong_register, "under mask"),
        ("windows", wrong_error, "pslverr"),
        ("isolation", no_response_expected, "that no read, flush or reserved op awaits"),
        ("workload", rate_threshold, "port rate"),
        ("workload", latency_threshold, "read latency"),
        ("fairness", wrong_shares, "share"),
        ("isolation", no_end, "ends without an end command"),
        ("isolation", missing, "ends without an end command"),
        ("failover", wrong_queued, "unaccepted requests"),
        ("flush", lost_request, "not answered within"),
        ("isolation", short_watchdog, "watchdog"),
        ("resets", late_first_access, "first access after reset taken"),
        ("failover", impossible_poll, "never read"),
    ]


# each bench change disables the response a check depends on
BENCH_CHANGES = [
    ("held_response[port] = sampled_rsp_valid[port] && !rsp_ready[port];",
     "held_response[port] = sampled_rsp_valid[port];",
     "isolation", "changed or withdrawn before rsp_ready"),
    ("localparam int RESET_READY_EDGE = 4;", "localparam int RESET_READY_EDGE = 1;",
     "resets", "req_ready high at reset edge"),
    ("localparam int SWEEP_CYCLES = 512;", "localparam int SWEEP_CYCLES = 900;",
     "resets", "edges after the reset release"),
]


def main():
    parser = argparse.ArgumentParser(description="Show that every bench check fails on a bad input.")
    parser.add_argument("--out", default=str(ROOT / "build" / "bench" / "checks"))
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    failures = 0
    passes = 0

    # A check counts as caught when its message appears more often than in
    # the unchanged run, so that faults of the design do not mask it.
    plain = out / "plain"
    binary = build(ROOT / "tb" / "cmb_tb.sv", plain, arguments.threads)
    (plain / "tests").symlink_to(ROOT / "tests")
    baseline = {}

    def occurrences(test, message):
        if test not in baseline:
            baseline[test] = run(binary, plain, test)
            (plain / f"{test}.log").write_text(baseline[test])
        return baseline[test].count(message)

    for number, (test, change, message) in enumerate(mutations()):
        folder = out / f"case{number:02d}"
        (folder / "tests" / "cases").mkdir(parents=True)
        lines = change(read_case(test))
        if lines is not None:
            (folder / "tests" / "cases" / f"{test}.hex").write_text("\n".join(lines) + "\n")
        output = run(binary, folder, test)
        (folder / "run.log").write_text(output)
        caught = "BENCH FAIL" in output and output.count(message) > occurrences(test, message)
        print(f"{'caught' if caught else 'MISSED'}: {change.__name__} in {test} ({message})", flush=True)
        passes += caught
        failures += not caught

    # bench changes need a build of their own
    source = (ROOT / "tb" / "cmb_tb.sv").read_text()
    changed = source
    for original, replacement, _, _ in BENCH_CHANGES:
        if original not in changed:
            raise SystemExit(f"bench text not found: {original}")
        changed = changed.replace(original, replacement)
    folder = out / "changed"
    folder.mkdir(parents=True)
    (folder / "cmb_tb.sv").write_text(changed)
    binary = build(folder / "cmb_tb.sv", folder, arguments.threads)
    (folder / "tests").symlink_to(ROOT / "tests")
    for original, _, test, message in BENCH_CHANGES:
        output = run(binary, folder, test)
        (folder / f"{test}.log").write_text(output)
        caught = "BENCH FAIL" in output and output.count(message) > occurrences(test, message)
        print(f"{'caught' if caught else 'MISSED'}: bench with '{original}' changed, {test} ({message})",
              flush=True)
        passes += caught
        failures += not caught

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
