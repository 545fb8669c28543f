#!/usr/bin/env python3

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import Failure, inverts, is_flop, is_scan_flop, passes, run, verilator_cells  # noqa: E402

PERIOD_NS = 10
MARGIN_CYCLES = 256


def output_pin(master_pins):
    return next(pin for pin, kind in master_pins.items() if kind == "output")


class Level:
    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = top
        self.directions = directions
        self.graphs = {}
        self.chains_of = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = netlist.Graph(self.modules[name], self.directions)
        return self.graphs[name]

    def clock_source(self, module, net):
        return self.graph(module).clock_source(net)

    # The chain of a module from one port to another: flops in order, each as
    # (path, master, clock port of the module, gated), and the number of
    # inversions along the chain, flops included.
    def chain(self, module, scan_in):
        key = (module, scan_in)
        if key in self.chains_of:
            return self.chains_of[key]
        graph = self.graph(module)
        net = graph.net(scan_in)
        flops = []
        inversions = 0
        visited = set()
        while True:
            through = self.next_stops(module, net)
            ends = list(through)
            if len(ends) != 1:
                last = flops[-1][0] if flops else scan_in
                names = ", ".join(sorted(f"{stop[0]}/{stop[1]}" for stop in ends)[:6]) or "nothing"
                raise Failure(f"{module}: the chain from {scan_in} after {last} reaches {names}")
            (instance, pin), inverted = ends[0], through[ends[0]]
            inversions += inverted
            if instance == "port":
                result = (flops, inversions, pin)
                self.chains_of[key] = result
                return result
            if instance in visited:
                raise Failure(f"{module}: the chain from {scan_in} loops at {instance}")
            visited.add(instance)
            master = graph.master(instance)
            if master in self.modules:
                inner, inner_inversions, inner_out = self.chain(master, pin)
                for path, cell, port, gated in inner:
                    outer_net = graph.pin_net(instance, port)
                    if outer_net is None:
                        raise Failure(f"{module}: {instance} has no connection on its clock port {port}")
                    outer_port, outer_gated = self.clock_source(module, outer_net)
                    flops.append((f"{instance}/{path}", cell, outer_port, gated or outer_gated))
                inversions += inner_inversions
                net = graph.pin_net(instance, inner_out)
            else:
                port, gated = self.clock_source(module, graph.pin_net(instance, "CLK"))
                flops.append((instance, master, port, gated))
                inversions += 1
                net = graph.pin_net(instance, "QN")
            if net is None:
                raise Failure(f"{module}: the chain stops at {instance}, whose output is open")

    # Scan inputs, output ports and scan inputs of hierarchical instances that
    # a net reaches through buffers and inverters, with the inversions on the
    # way to each.
    def next_stops(self, module, net):
        graph = self.graph(module)
        through = {}
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inverted = frontier.pop()
            for instance, pin in graph.loads.get(current, []):
                if instance == "port":
                    if re.fullmatch(r"scan(_\w+)?_out(\[\d+\])?", pin):
                        through[(instance, pin)] = inverted
                    continue
                master = graph.master(instance)
                if is_scan_flop(master) and pin == "SI":
                    through[(instance, pin)] = inverted
                elif master in self.modules and pin.startswith("scan_in"):
                    through[(instance, pin)] = inverted
                elif passes(master):
                    following = graph.pin_net(instance, output_pin(self.directions[master]))
                    if following is not None and following not in seen:
                        seen.add(following)
                        frontier.append((following, inverted + inverts(master)))
        return through

    # Every flop of a module, hierarchical instances expanded.
    def all_flops(self, module, prefix=""):
        graph = self.graph(module)
        result = []
        for instance in graph.module.instances.values():
            if instance.master in self.modules:
                result.extend(self.all_flops(instance.master, f"{prefix}{instance.name}/"))
            elif is_flop(instance.master):
                result.append((f"{prefix}{instance.name}", instance.master))
        return result

    # Clock ports of the top whose flops feed a net, through any logic.
    def cone_clocks(self, net, memo, depth=0):
        if net in memo:
            return memo[net]
        graph = self.graph(self.top)
        memo[net] = set()
        driver = graph.driver.get(net)
        result = set()
        if driver is not None and driver[0] != "port":
            instance = driver[0]
            master = graph.master(instance)
            if master in self.modules:
                result = {self.clock_source(self.top, graph.pin_net(instance, "clk"))[0]}
            elif is_flop(master):
                result = {self.clock_source(self.top, graph.pin_net(instance, "CLK"))[0]}
            elif depth < 200:
                for pin, kind in self.directions[master].items():
                    if kind == "input":
                        following = graph.pin_net(instance, pin)
                        if following is not None:
                            result |= self.cone_clocks(following, memo, depth + 1)
        memo[net] = result
        return result


def scan_ports(module):
    inputs = []
    for port in module.port_order:
        if re.fullmatch(r"scan(_\w+)?_in", port):
            inputs.extend(module.bits(port))
    return inputs


def write_bench(path, module, chains, cycles):
    width = len(chains)
    tied = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "rst_cfg_n": "1'b1"}
    lines = [
        "module scan_bench;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        f"  logic [{width - 1}:0] response [{cycles}];",
        "  logic clock = 1'b0;",
    ]
    connections = []
    for port in module.port_order:
        kind = module.ports[port]
        bits = module.bits(port)
        declared = f"[{len(bits) - 1}:0] " if port in module.widths else ""
        lines.append(f"  logic {declared}{port}_signal;")
        connections.append(f"    .{port}({port}_signal)")
        if kind != "input":
            continue
        if port.startswith(("clk", "clock")):
            lines.append(f"  assign {port}_signal = clock;")
        elif re.fullmatch(r"scan(_\w+)?_in", port):
            continue
        else:
            lines.append(f"  assign {port}_signal = {tied.get(port, '0')};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    inputs = ", ".join(f"{name.replace('[', '_signal[', 1) if '[' in name else name + '_signal'}"
                       for name, _ in reversed(chains))
    outputs = ", ".join(f"{name.replace('[', '_signal[', 1) if '[' in name else name + '_signal'}"
                        for _, name in reversed(chains))
    lines += [
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      {{{inputs}}} = pattern[cycle];",
        f"      #{PERIOD_NS / 2 - 1};",
        f"      response[cycle] = {{{outputs}}};",
        "      #1;",
        "      clock = 1'b1;",
        f"      #{PERIOD_NS / 2};",
        "      clock = 1'b0;",
        "    end",
        '    $writememb("response.mem", response);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift_delay(sent, received, longest):
    for delay in range(0, len(sent) - 64):
        for inverted in (0, 1):
            if all(received[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, len(sent))):
                return delay, inverted
        if delay > longest + 8:
            break
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    # the top's Verilator build took 620 s beside the top's sign-off run
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    for path in args.netlist + args.liberty:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # trace
    modules = netlist.read_verilog(*args.netlist)
    if args.top not in modules:
        raise Failure(f"no module {args.top} in {' '.join(args.netlist)}")
    directions = netlist.kit_directions(args.flow_home)
    for name, module in modules.items():
        netlist.add_module_pins(directions, module)
    level = Level(modules, args.top, directions)
    top = modules[args.top]
    chains = []
    for scan_in in scan_ports(top):
        flops, inversions, scan_out = level.chain(args.top, scan_in)
        chains.append((scan_in, scan_out, flops, inversions))
    if not chains:
        raise Failure(f"{args.top} has no scan input")

    # synchronizer first stages: the first register of each bps_sync
    graph = level.graph(args.top)
    first_stages = set()
    memo = {}
    for instance in top.instances.values():
        if is_flop(instance.master) and re.search(r"(^|/)meta(\[\d+\])?(\$|$)", instance.name):
            own = level.clock_source(args.top, graph.pin_net(instance.name, "CLK"))[0]
            sources = level.cone_clocks(graph.pin_net(instance.name, "D"), memo)
            if not sources - {own}:
                raise Failure(f"{instance.name} is named as a synchronizer first stage, "
                              f"but captures only from {own}")
            first_stages.add(instance.name)

    # flops outside every chain
    chained = {path for chain in chains for path, _, _, _ in chain[2]}
    outside = [(path, master) for path, master in level.all_flops(args.top) if path not in chained]
    outside_scan = [path for path, master in outside if is_scan_flop(master)]
    outside_other = [path for path, master in outside
                     if not (master.startswith("DFFASRHQN") and re.search(r"release_n", path))]

    # simulate
    longest = max(len(chain[2]) for chain in chains)
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    write_bench(os.path.join(args.work, "scan_bench.sv"), top,
                [(scan_in, scan_out) for scan_in, scan_out, _, _ in chains], cycles)
    used = {instance.master for module in modules.values() for instance in module.instances.values()}
    cells = verilator_cells(os.path.join(args.work, "cells"), args.liberty, used - set(modules))
    traced_seconds = time.time() - start
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_bench",
         "-Mdir", "obj", "-o", "scan_bench", cells, *[os.path.abspath(path) for path in args.netlist],
         "scan_bench.sv"], args.work, args.timeout, "verilator.log")
    build_seconds = time.time() - start - traced_seconds
    if os.path.exists(os.path.join(args.work, "response.mem")):
        os.remove(os.path.join(args.work, "response.mem"))
    run([os.path.join("obj", "scan_bench")], args.work, args.timeout, "simulation.log")
    with open(os.path.join(args.work, "response.mem")) as handle:
        words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    if len(words) != cycles or any(len(word) != len(chains) or set(word) - {"0", "1"} for word in words):
        raise Failure(f"response.mem holds {len(words)} words, not {cycles} of {len(chains)} known bits")
    response = [[int(bit) for bit in reversed(word)] for word in words]

    # results
    failures = 0
    print(f"scan {args.level}: {len(chains)} chains, {sum(len(chain[2]) for chain in chains)} scan flops, "
          f"{cycles} shift cycles at {PERIOD_NS} ns")
    for index, (scan_in, scan_out, flops, inversions) in enumerate(chains):
        sent = [bits[index] for bits in pattern]
        received = [bits[index] for bits in response]
        delay, inverted = shift_delay(sent, received, longest)
        clocks = sorted({clock for _, _, clock, _ in flops})
        problems = []
        if delay is None:
            problems.append("pattern not found at the output")
        elif delay != len(flops):
            problems.append(f"shift delay {delay} differs from the {len(flops)} flops traced")
        elif inverted != inversions % 2:
            problems.append("output polarity differs from the trace")
        if len(clocks) != 1:
            problems.append(f"mixes clocks {', '.join(clocks)}")
        if flops and flops[-1][0] in first_stages:
            problems.append(f"ends on synchronizer first stage {flops[-1][0]}")
        if not flops:
            problems.append("holds no flop")
        failures += bool(problems)
        seen = "no delay found" if delay is None else f"delay {delay}{', inverted' if inverted else ''}"
        print(f"scan {args.level} chain {scan_in} -> {scan_out}: {len(flops)} flops, {seen}, "
              f"clock {'/'.join(clocks) or '-'}, last flop {flops[-1][0] if flops else '-'} "
              f"(limit: delay equals flops, pattern intact, one clock, no synchronizer first stage last) "
              f"{'FAIL ' + '; '.join(problems) if problems else 'PASS'}")
    print(f"scan {args.level} scan flops outside every chain: {len(outside_scan)} (limit 0) "
          f"{'PASS' if not outside_scan else 'FAIL ' + ', '.join(outside_scan[:5])}")
    print(f"scan {args.level} flops outside every chain that are not reset-synchronizer first stages: "
          f"{len(outside_other)} (limit 0) {'PASS' if not outside_other else 'FAIL ' + ', '.join(outside_other[:5])}")
    print(f"scan {args.level} synchronizer first stages found: {len(first_stages)}")
    failures += bool(outside_scan) + bool(outside_other)
    print(f"scan {args.level} time: trace {traced_seconds:.0f} s, build {build_seconds:.0f} s, "
          f"total {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"scan: FAIL {error}")
        sys.exit(1)
