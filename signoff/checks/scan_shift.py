#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

import levels
import netlist

LEVELS = {
    "bank": {"design": "cmb_bank", "netlists": levels.netlists("bank"), "chains": 14},
    "top": {"design": "cmb_top", "netlists": levels.netlists("top"), "chains": 132,
            "partitions": levels.netlists("bank")},
}
MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeram7_256x32.sv"]
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
# Spare flops wait for metal-only changes and stand on no chain.
SPARE_PREFIX = "spare_"
CLOCKS = ("clk", "apb_pclk")
HELD_HIGH = ("scan_en", "rst_n", "apb_presetn")
MINIMUM_COMPARED = 128


class Design:
    """A netlist flattened on demand, with nets named by instance path."""

    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.top = top
        self.outputs = outputs
        self.tables = {}

    def table(self, name):
        if name in self.tables:
            return self.tables[name]
        module = self.modules[name]
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            if root(left) != root(right):
                alias[root(left)] = root(right)
        loads = {}
        drivers = {}
        pins = {}
        for instance, (master, connections) in module.instances.items():
            widths = self.modules[master].widths if master in self.modules else {}
            for pin, net in netlist.bit_connections(module, connections, widths).items():
                if net is None:
                    continue
                net = root(net)
                pins[(instance, pin)] = net
                if self.is_output(master, pin):
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
        ports = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                ports.setdefault(root(bit), []).append(bit)
        self.tables[name] = (root, loads, drivers, pins, ports)
        return self.tables[name]

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        if master in self.modules:
            return self.modules[master].ports.get(base) == "output"
        return base in self.outputs.get(master, set())

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name].instances[instance][0]
        return name

    def master(self, path, instance):
        return self.modules[self.module_at(path)].instances[instance][0]

    def net_of(self, path, instance, pin):
        _, _, _, pins, _ = self.table(self.module_at(path))
        return pins.get((instance, pin))

    def followers(self, path, net):
        """Scan inputs and top ports that a net reaches through buffers and inverters."""
        reached = []
        pending = [(path, net, 0)]
        seen = set()
        while pending:
            path, net, parity = pending.pop()
            module = self.module_at(path)
            root, loads, _, _, ports = self.table(module)
            net = root(net)
            if (path, net) in seen:
                continue
            seen.add((path, net))
            for port in ports.get(net, []):
                if not path:
                    if self.modules[module].ports.get(port.split("[")[0]) == "output":
                        reached.append(("port", port, path, parity))
                    continue
                parent = path[:-1]
                outer = self.net_of(parent, path[-1], port)
                if outer is not None and self.is_output(self.module_at(path), port):
                    pending.append((parent, outer, parity))
            for instance, pin in loads.get(net, []):
                master = self.master(path, instance)
                if master in self.modules:
                    pending.append((path + (instance,), pin, parity))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = self.net_of(path, instance, "Y")
                    if output is not None:
                        pending.append((path, output, parity ^ master.startswith("INV")))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", instance, path, parity))
        return reached

    def scan_flops(self, path=()):
        count = 0
        for instance, (master, _) in self.modules[self.module_at(path)].instances.items():
            if master in self.modules:
                count += self.scan_flops(path + (instance,))
            elif SCAN_FLOP.match(master) and not instance.startswith(SPARE_PREFIX):
                count += 1
        return count


def trace_chain(design, index, visited):
    """Length and inversion of one chain from scan_in to scan_out, or the reason it is broken."""
    net = f"scan_in[{index}]"
    path = ()
    length = 0
    parity = 0
    while True:
        reached = design.followers(path, net)
        flops = [entry for entry in reached if entry[0] == "flop"]
        ends = [entry for entry in reached if entry[0] == "port" and entry[1].startswith("scan_out[")]
        if not flops and len(ends) == 1 and ends[0][1] == f"scan_out[{index}]":
            return length, parity ^ ends[0][3], None
        if len(flops) != 1:
            where = "scan_in" if not length else "/".join(path + (last,))
            targets = [entry[1] for entry in flops + ends][:3]
            return length, parity, f"after {length} flops ({where}) the chain reaches {len(flops)} scan inputs and {targets or 'nothing'}"
        _, instance, path, step = flops[0]
        key = path + (instance,)
        if key in visited:
            return length, parity, f"{'/'.join(key)} is on two chains"
        visited.add(key)
        length += 1
        parity ^= step ^ 1
        last = instance
        net = design.net_of(path, instance, "QN")
        if net is None:
            return length, parity, f"{'/'.join(key)} drives nothing"


def cell_models(folder, masters):
    """Kit models of the RVT cells, and wrappers that give the other thresholds the same function."""
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise FileNotFoundError(f"no cell models in {folder}")
    outputs = netlist.cell_outputs(files)
    headers = {}
    for path in files:
        with open(path) as handle:
            for found in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)", handle.read()):
                headers[found.group(1)] = [pin.strip() for pin in found.group(2).split(",")]
    wrappers = []
    for master in sorted(masters):
        found = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", master)
        if not found:
            continue
        base = found.group(1) + "R"
        if base not in headers:
            raise KeyError(f"no model of {base} for {master}")
        pins = headers[base]
        declarations = "".join(f"  {'output' if pin in outputs[base] else 'input'} {pin};\n" for pin in pins)
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        wrappers.append(f"module {master} ({', '.join(pins)});\n{declarations}  {base} u_cell ({connections});\nendmodule\n")
        outputs[master] = outputs[base]
    return files, wrappers, outputs


def write_bench(path, module, chains, cycles, seed):
    lines = ["// Scan shift bench", "`timescale 1ns / 1ps", "", "module scan_shift_tb;"]
    connections = []
    for port, kind in module.ports.items():
        width = module.widths.get(port)
        declared = f"[{width - 1}:0] " if width else ""
        if kind == "input":
            value = "1'b1" if port in HELD_HIGH else "'0"
            if port in CLOCKS:
                value = "1'b0"
            lines.append(f"  logic {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    clocks = [port for port in CLOCKS if port in module.ports]
    lines += [
        "",
        *[f"  always #5 {clock} = ~{clock};" for clock in clocks],
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        f"  logic [{chains - 1}:0] captured;",
        "",
        "  initial begin",
        f"    void'($urandom({seed}));",
        f"    for (int bit_index = 0; bit_index < {chains}; bit_index++) scan_in[bit_index] = $urandom_range(1);",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(posedge {clocks[0]});",
        "      captured = scan_in;",
        "      #1;",
        '      $display("SHIFT %0d %b %b", cycle, captured, scan_out);',
        f"      for (int bit_index = 0; bit_index < {chains}; bit_index++) scan_in[bit_index] = $urandom_range(1);",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measure(inputs, outputs, chain):
    """Every lag and inversion at which a chain's output repeats its input."""
    column = -1 - chain
    sent = [row[column] for row in inputs]
    seen = [row[column] for row in outputs]
    matches = []
    for lag in range(len(sent) - MINIMUM_COMPARED + 1):
        for inverted in (0, 1):
            if all(seen[cycle] in "01" and int(seen[cycle]) == int(sent[cycle - lag]) ^ inverted
                   for cycle in range(lag, len(sent))):
                matches.append((lag + 1, inverted))
    return matches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), default="bank")
    parser.add_argument("--netlist", help="the level's netlist in place of its final or placed one")
    parser.add_argument("--partition", action="append", default=None, help="netlist of a hardened partition")
    parser.add_argument("--mutate", metavar="SED", help="run on a copy of the level's netlist changed by a sed recipe")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", default=None)
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR", ""))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    level = LEVELS[args.level]
    out = args.out or f"build/checks/scan/{args.level}"
    os.makedirs(out, exist_ok=True)
    if not args.simulator:
        print("FAIL scan: no simulator command given")
        return 2

    # read the netlists
    def first(candidates):
        return [path for path in candidates if os.path.isfile(path)][:1] or candidates[:1]

    paths = [args.netlist] if args.netlist else first(level["netlists"])
    partitions = args.partition if args.partition is not None else first(level.get("partitions", []))
    paths = paths + [path for path in partitions if path not in paths]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"FAIL scan {level['design']}: netlist missing: {', '.join(missing)}")
        return 2
    if args.mutate:
        copy = os.path.join(out, "mutated_" + os.path.basename(paths[0]))
        shutil.copyfile(paths[0], copy)
        subprocess.run(["sed", "-i", "-f", args.mutate, copy], check=True)
        if subprocess.run(["cmp", "-s", paths[0], copy]).returncode == 0:
            print(f"FAIL scan {level['design']}: recipe {args.mutate} changed nothing")
            return 2
        print(f"scan: {paths[0]} replaced by a copy changed by {args.mutate}")
        paths[0] = copy
    print(f"scan: reading {', '.join(paths)}")
    try:
        modules = netlist.read(paths)
        masters = {master for module in modules.values() for master, _ in module.instances.values()}
        models, wrappers, outputs = cell_models(args.cells, masters)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL scan {level['design']}: cannot read: {error}")
        return 2
    if level["design"] not in modules:
        print(f"FAIL scan {level['design']}: no module {level['design']} in {paths}")
        return 2
    unknown = sorted(master for master in masters if master not in outputs and master not in modules
                     and not master.startswith("fakeram"))
    if unknown:
        print(f"FAIL scan {level['design']}: no model for {unknown[:5]}")
        return 2
    design = Design(modules, level["design"], outputs)
    top = modules[level["design"]]

    # trace every chain
    chain_count = top.widths.get("scan_in", 0)
    if chain_count != level["chains"] or top.widths.get("scan_out") != chain_count:
        print(f"FAIL scan {level['design']}: {chain_count} scan_in and {top.widths.get('scan_out')} scan_out ports, "
              f"expected {level['chains']}")
        return 1
    visited = set()
    chains = []
    for index in range(chain_count):
        length, parity, broken = trace_chain(design, index, visited)
        chains.append((length, parity, broken))
    total = design.scan_flops()
    print(f"scan: {len(visited)} of {total} scan flops on {chain_count} chains, "
          f"lengths {min(c[0] for c in chains)} to {max(c[0] for c in chains)}")

    # shift a random pattern through every chain
    cycles = max(c[0] for c in chains) + 2 * MINIMUM_COMPARED
    bench = os.path.join(out, "scan_shift_tb.sv")
    write_bench(bench, top, chain_count, cycles, args.seed)
    wrapper_file = os.path.join(out, "threshold_cells.v")
    with open(wrapper_file, "w") as handle:
        handle.write("\n".join(wrappers))
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(models + [wrapper_file] + MACRO_MODELS + paths + [bench]) + "\n")
    print(f"scan: shifting {cycles} cycles with scan_en high, log in {out}/sim.log")
    command = args.simulator.split() + ["gates", listing, "scan_shift_tb", str(args.seed)]
    try:
        with open(os.path.join(out, "sim.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except (OSError, subprocess.SubprocessError) as error:
        print(f"FAIL scan {level['design']}: simulation did not run: {error}")
        return 2
    inputs, outputs_seen = [], []
    done = False
    with open(os.path.join(out, "sim.log")) as log:
        for line in log:
            found = re.match(r"SHIFT (\d+) ([01xz]+) ([01xz]+)$", line.strip())
            if found:
                inputs.append(found.group(2))
                outputs_seen.append(found.group(3))
            done = done or line.strip() == "SHIFT DONE"
    if result.returncode != 0 or not done or len(inputs) != cycles:
        print(f"FAIL scan {level['design']}: simulation ended with exit {result.returncode} after {len(inputs)} of {cycles} cycles")
        return 2

    # compare each chain's delay and inversion with its structure
    misses = 0
    for index, (length, parity, broken) in enumerate(chains):
        matches = measure(inputs, outputs_seen, index)
        shifted = ", ".join(f"{lag} cycles{' inverted' if inverted else ''}" for lag, inverted in matches)
        shifted = f"the pattern comes out after {shifted}" if matches else "the pattern never comes out"
        passed = broken is None and matches == [(length, parity)]
        misses += not passed
        expected = broken or f"{length} flops{', inverting' if parity else ''}"
        print(f"{'PASS' if passed else 'FAIL'} chain {index}: {expected}; {shifted}")
    if len(visited) != total:
        print(f"FAIL scan coverage: {total - len(visited)} scan flops on no chain")
        misses += 1
    print(f"{'PASS' if not misses else 'FAIL'} scan {level['design']}: {chain_count - misses} of {chain_count} chains shift as stitched")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
