#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

# mode, corner and the checks timed there
SESSIONS = [
    ("func", "SS", ("setup", "hold")),
    ("func", "FF", ("hold",)),
    ("shift", "SS", ("setup", "hold")),
    ("shift", "FF", ("hold",)),
]


class Failure(Exception):
    pass


# the platform's files, each flavour
def corner_liberty(flow_home, corner, folder):
    source = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for flavour in ("L", "R", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(os.path.join(source, f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{date}.lib.gz"))
        files.append(clock_gate_fix(os.path.join(source, f"asap7sc7p5t_SEQ_{flavour}VT_{corner}_nldm_220123.lib"),
                                    folder))
    for path in files:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    return files


# The kit's clock gates give their falling clock arc a condition on ENA and
# SE. With SE held high by case analysis in shift mode, the timer then drops
# the gate's clock arcs, and every flop behind a gate goes untimed. The
# condition is removed in a copy kept in the work folder.
def clock_gate_fix(path, folder):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        raise Failure(f"{path}: the clock gates' falling arc condition was not found")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for SS or FF")
    parser.add_argument("--tile-spef", required=True, help="{corner} stands for SS or FF")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--top", default="samos_bps")
    parser.add_argument("--tile", default="bps_tile")
    parser.add_argument("--ideal-clocks", action="store_true")
    parser.add_argument("--work", required=True)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    start = time.time()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    jobs = []
    for mode, corner, sides in SESSIONS:
        files = {
            "TOP_NETLIST": args.top_netlist,
            "TILE_NETLIST": args.tile_netlist,
            "TOP_SPEF": args.top_spef.format(corner=corner),
            "TILE_SPEF": args.tile_spef.format(corner=corner),
        }
        for path in files.values():
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")
        # the mode's SDC, then the files that add to it, as sign-off reads them
        first = os.path.join(args.constraints, f"{args.top}_{mode}.sdc")
        if not os.path.isfile(first):
            raise Failure(f"missing file {first}")
        sdcs = [first] + sorted(glob.glob(os.path.join(args.constraints, f"{args.top}_{mode}_*.sdc")))
        liberty = corner_liberty(args.flow_home, corner, os.path.join(args.work, "liberty"))
        environment = dict(os.environ, LIBERTY=" ".join(liberty),
                           TOP=args.top, TILE=args.tile, SIDES=" ".join(sides),
                           PROPAGATED="0" if args.ideal_clocks else "1",
                           SDC=" ".join(os.path.abspath(path) for path in sdcs),
                           **{key: os.path.abspath(path) for key, path in files.items()})
        jobs.append((mode, corner, sides, environment))

    # one corner a session, at most the given number at once
    results = {}
    running = []
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < args.parallel:
            mode, corner, sides, environment = pending.pop(0)
            log = open(os.path.join(args.work, f"{mode}_{corner}.log"), "w")
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script], stdout=log,
                                       stderr=subprocess.STDOUT, env=environment, cwd=os.getcwd())
            running.append((mode, corner, sides, process, log, time.time()))
        for entry in list(running):
            mode, corner, sides, process, log, began = entry
            if process.poll() is None:
                if time.time() - began > args.timeout:
                    process.kill()
                    raise Failure(f"the {mode} {corner} session timed out after {args.timeout} s")
                continue
            running.remove(entry)
            log.close()
            with open(log.name) as handle:
                text = handle.read()
            if process.returncode != 0 or "FLAT end" not in text:
                raise Failure(f"the {mode} {corner} session failed (exit {process.returncode}, log {log.name})")
            results[(mode, corner)] = (sides, text, log.name)
        time.sleep(1)

    failures = 0
    stage = "ideal clocks" if args.ideal_clocks else "propagated clocks"
    for mode, corner, sides, _ in jobs:
        _, text, log = results[(mode, corner)]
        figures = dict(re.findall(r"^FLAT (\S+ \S+) (\S+)$", text, re.M))
        tiles = re.search(r"^FLAT tiles (\d+)$", text, re.M)
        if not tiles or int(tiles.group(1)) != 16:
            raise Failure(f"the {mode} {corner} session found no 16 tile copies (log {log})")
        registers = re.search(r"^FLAT registers (\d+)$", text, re.M)
        untimed = re.search(r"^FLAT untimed (\d+)$", text, re.M)
        names = re.search(r"^FLAT untimed_names(.*)$", text, re.M)
        if not registers or not untimed or not names:
            raise Failure(f"the {mode} {corner} session lacks its register count (log {log})")
        verdict = "PASS" if int(untimed.group(1)) == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"flat {mode} {corner}: {untimed.group(1)} of {registers.group(1)} registers have no timed data input "
              f"(limit 0) {verdict}{' (first: ' + names.group(1).strip() + ')' if verdict == 'FAIL' else ''}")
        for side in sides:
            try:
                wns = float(figures[f"{side} wns"]) * 1e12
                tns = float(figures[f"{side} tns"]) * 1e12
                crossing = {way: figures[f"{side} {way}"] for way in ("into", "out_of")}
            except (KeyError, ValueError):
                raise Failure(f"the {mode} {corner} session lacks a {side} figure (log {log})")
            verdict = "PASS" if wns >= 0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"flat {mode} {corner} {side}: WNS {wns:.1f} ps, TNS {tns:.1f} ps (limit 0) {verdict} ({stage})")
            for way, value in crossing.items():
                direction = "into the tiles" if way == "into" else "out of the tiles"
                if value == "none":
                    print(f"flat {mode} {corner} {side} {direction}: no path")
                    continue
                slack = float(value) * 1e12
                print(f"flat {mode} {corner} {side} {direction}: worst slack {slack:.1f} ps (limit 0) "
                      f"{'PASS' if slack >= 0 else 'FAIL'} (paths in {log})")
    print(f"flat time: {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"flat: FAIL {error}")
        sys.exit(1)
