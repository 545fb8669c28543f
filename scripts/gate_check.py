#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_FILES = ["scripts/clock_gate_model.sv", "scripts/gate_check.sv"]
SUMMARY = re.compile(r"gate check tile (\d+) \((\S+)\): (\d+) cycles judged, (\d+) in reset, (\d+) with symbols, "
                     r"(\d+) rows written; root and stages opened ([01]+), closed ([01]+); rows opened ([0-9a-f]+)")
GATES = 9
ROWS = 32


def read_json(path):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)


# the runs that the sign-off command makes of each bench
def benches():
    design = read_json("design.json")
    period = design["clocks"][0]["period_ns"]
    top = {"level": "samos_bps", "top": design["bench"]["top"],
           "files": design["files"] + design["bench"]["files"], "plusargs": design["bench"]["plusargs"],
           "period_ns": period, "instances": 16}
    tile_design = read_json("designs/bps_tile.json")
    with open(os.path.join(ROOT, "signoff/bps_tile.toml"), "rb") as handle:
        tile_config = tomllib.load(handle)
    found = [top]
    for extra in tile_config.get("extra_bench", []):
        found.append({"level": "bps_tile", "top": extra["top"], "files": tile_design["files"] + extra["files"],
                      "plusargs": extra["plusargs"], "period_ns": tile_design["clocks"][0]["period_ns"],
                      "instances": 1})
    return found


def build(bench, work, jobs, replaced):
    folder = os.path.join(work, bench["level"])
    os.makedirs(folder, exist_ok=True)
    files = [replaced.get(path, os.path.join(ROOT, path)) for path in CHECK_FILES + bench["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench",
               "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-I" + os.path.join(ROOT, "rtl"), "-I" + os.path.join(ROOT, "tb")] + files
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0, os.path.join(folder, "obj", "bench")


def run(bench, binary, plusargs, work, timeout):
    name = ",".join(argument[1:] if argument.startswith("+") else argument for argument in plusargs.split())
    log_path = os.path.join(work, bench["level"], f"run.{name}.log")
    arguments = plusargs.split() + [f"+period_ns={bench['period_ns']}"]
    try:
        result = subprocess.run([binary] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + f"\ntime-out after {timeout} s\n"
        status = -1
    with open(log_path, "w") as handle:
        handle.write(" ".join([binary] + arguments) + "\n" + output)
    summaries = [match.groups() for match in SUMMARY.finditer(output)]
    reasons = []
    if status != 0:
        reasons.append(f"exit status {status}")
    if "BENCH FAIL" in output:
        reasons.append(next(line for line in output.splitlines() if "BENCH FAIL" in line))
    if "BENCH PASS" not in output:
        reasons.append("no BENCH PASS")
    if len(summaries) != bench["instances"]:
        reasons.append(f"{len(summaries)} tiles checked, expected {bench['instances']}")
    return name, log_path, reasons, summaries


# over all runs of a bench, every gate of every tile opened and closed
def exercised(bench, results):
    opened = {}
    closed = {}
    rows = {}
    reset = {}
    for _, _, _, summaries in results:
        for tile, _, _, in_reset, _, _, open_bits, closed_bits, row_bits in summaries:
            opened[tile] = opened.get(tile, 0) | int(open_bits, 2)
            closed[tile] = closed.get(tile, 0) | int(closed_bits, 2)
            rows[tile] = rows.get(tile, 0) | int(row_bits, 16)
            reset[tile] = reset.get(tile, 0) + int(in_reset)
    missing = []
    for tile in sorted(opened, key=int):
        for gate in range(GATES):
            label = "root gate" if gate == 0 else f"stage {gate} gate"
            if not opened[tile] >> gate & 1:
                missing.append(f"tile {tile}: {label} never opened outside reset")
            if not closed[tile] >> gate & 1:
                missing.append(f"tile {tile}: {label} never closed")
        if rows[tile] != (1 << ROWS) - 1:
            missing.append(f"tile {tile}: row gates never opened for a symbol: {(1 << ROWS) - 1 & ~rows[tile]:08x}")
        if reset[tile] == 0:
            missing.append(f"tile {tile}: never judged in reset")
    if bench["instances"] == 16 and len(opened) != 16:
        missing.append(f"{len(opened)} of 16 tiles reported")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gate_check"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build with COPY in place of the project's FILE")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    replaced = {}
    for entry in args.replace:
        path, _, copy = entry.partition("=")
        if not copy or not os.path.isfile(copy):
            print(f"FAIL --replace {entry}: no such copy")
            return 1
        replaced[path] = os.path.abspath(copy)

    start = time.time()
    passed = 0
    failed = 0
    used = set()
    for bench in benches():
        used.update(path for path in replaced if path in bench["files"])
        built, binary = build(bench, args.work, args.jobs, replaced)
        if not built:
            print(f"FAIL {bench['level']}: build of {bench['top']}, see {args.work}/{bench['level']}/build.log")
            failed += len(bench["plusargs"]) + 1
            continue
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda plusargs: run(bench, binary, plusargs, args.work, args.timeout),
                                    bench["plusargs"]))
        for name, log_path, reasons, _ in results:
            if reasons:
                failed += 1
                print(f"FAIL {bench['level']} {name}: {'; '.join(reasons)} ({log_path})")
            else:
                passed += 1
                print(f"pass {bench['level']} {name}")
        missing = exercised(bench, results)
        if missing:
            failed += 1
            print(f"FAIL {bench['level']} exercised:")
            for line in missing:
                print(f"  {line}")
        else:
            passed += 1
            print(f"pass {bench['level']} exercised: every gate of every tile opened and closed, every row written")
    for path in sorted(set(replaced) - used):
        failed += 1
        print(f"FAIL --replace {path}: no bench builds it")
    print(f"wall time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
