#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""
import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"


class CheckError(Exception):
    pass


class View:
    def __init__(self, module, cells, modules):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for instance in module.instances:
            directions = pin_directions(instance.cell, cells, modules)
            if directions is None:
                continue
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                names = pin_bit_names(instance.cell, pin, len(bits), modules)
                for bit, name in zip(bits, names):
                    if direction == "input":
                        self.loads.setdefault(bit, []).append((instance, name))
                    elif direction == "output":
                        self.drivers[bit] = (instance, name)
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)
            self.drivers[target] = ("assign", source)
        self.outputs = set()
        for name, direction in module.ports.items():
            if direction == "output":
                self.outputs.update(module.port_bits(name))


def pin_directions(cell, cells, modules):
    if cell in cells:
        return cells[cell].pins
    if cell in modules:
        return modules[cell].ports
    return None


def pin_bit_names(cell, pin, count, modules):
    if cell in modules:
        bits = modules[cell].port_bits(pin)
        if len(bits) != count:
            raise CheckError(f"pin {pin} of {cell} has {len(bits)} bits but {count} are connected")
        return bits
    return [pin] * count


def instance_output(instance, pin_bit, modules):
    module = modules[instance.cell]
    for name, direction in module.ports.items():
        bits = module.port_bits(name)
        if pin_bit in bits:
            connected = instance.pins.get(name, [])
            index = bits.index(pin_bit)
            return connected[index] if index < len(connected) else None
    return None


class Tracer:
    def __init__(self, top, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {name: View(module, cells, modules) for name, module in modules.items()}
        self.top = top

    def hops(self, context, net, parity, seen_nets):
        # scan inputs and the top's scan_out bits that a net reaches through buffers, inverters and assigns
        module_name = context[-1][0]
        view = self.views[module_name]
        key = (tuple(name for name, _ in context), net)
        if key in seen_nets:
            return []
        seen_nets.add(key)
        found = []
        for instance, pin in view.loads.get(net, []):
            if instance.cell in self.cells:
                cell = self.cells[instance.cell]
                if cell.is_scan_flop() and pin == "SI":
                    found.append(("flop", context, instance, parity))
                    continue
                polarity = cell.buffer_polarity()
                if polarity is None:
                    continue
                for output in cell.outputs():
                    for bit in instance.pins.get(output, []):
                        found.extend(self.hops(context, bit, parity ^ polarity, seen_nets))
            elif instance.cell in self.modules and pin.split("[")[0] == SCAN_IN:
                inner = context + [(instance.cell, instance)]
                found.extend(self.hops(inner, pin, parity, seen_nets))
        for target in view.aliases.get(net, []):
            found.extend(self.hops(context, target, parity, seen_nets))
        if net in view.outputs and net.split("[")[0] == SCAN_OUT:
            if len(context) == 1:
                found.append(("out", net, parity))
            else:
                instance = context[-1][1]
                outer = instance_output(instance, net, self.modules)
                if outer is not None and not outer.startswith("1'b"):
                    found.extend(self.hops(context[:-1], outer, parity, seen_nets))
        return found

    def chain(self, start):
        context = [(self.top, None)]
        flops = []
        visited = set()
        net = start
        parity = 0
        while True:
            found = self.hops(context, net, parity, set())
            if not found:
                where = flops[-1][0] if flops else start
                raise CheckError(f"chain from {start} is broken after {where}: its output reaches no scan input")
            if len(found) > 1:
                names = [describe(item) for item in found[:4]]
                raise CheckError(f"chain from {start} forks after {flops[-1][0] if flops else start}: {', '.join(names)}")
            item = found[0]
            if item[0] == "out":
                return flops, item[1], item[2]
            _, context, instance, parity = item
            path = "/".join([entry[1].name for entry in context[1:]] + [instance.name])
            if path in visited:
                raise CheckError(f"chain from {start} loops back to {path}")
            visited.add(path)
            flops.append((path, instance.cell))
            cell = self.cells[instance.cell]
            outputs = [pin for pin in cell.outputs() if instance.pins.get(pin)]
            if len(outputs) != 1:
                raise CheckError(f"scan flop {path} drives {len(outputs)} outputs")
            parity ^= 1 if outputs[0].endswith("N") else 0
            net = instance.pins[outputs[0]][0]

    def all_scan_flops(self, module_name=None, prefix=""):
        module_name = module_name or self.top
        found = []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.cells and self.cells[instance.cell].is_scan_flop():
                found.append(prefix + instance.name)
            elif instance.cell in self.modules:
                found.extend(self.all_scan_flops(instance.cell, prefix + instance.name + "/"))
        return found

    def enable_faults(self):
        # scan and test enable pins that scan_en does not reach through buffers
        faults = []
        for name, view in self.views.items():
            module = view.module
            if SCAN_ENABLE not in module.ports:
                continue
            for instance in module.instances:
                if instance.cell in self.cells:
                    if "SE" not in self.cells[instance.cell].pins:
                        continue
                    pin = "SE"
                elif instance.cell in self.modules and SCAN_ENABLE in self.modules[instance.cell].ports:
                    pin = SCAN_ENABLE
                else:
                    continue
                bits = instance.pins.get(pin, [])
                if len(bits) != 1 or not self.from_enable(view, bits[0]):
                    faults.append(f"{name}/{instance.name}/{pin}")
        return faults

    def from_enable(self, view, net):
        parity = 0
        for _ in range(1000):
            if net == SCAN_ENABLE:
                return parity == 0
            driver = view.drivers.get(net)
            if driver is None:
                return False
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            cell = self.cells.get(instance.cell)
            if cell is None or cell.buffer_polarity() is None:
                return False
            parity ^= cell.buffer_polarity()
            net = instance.pins[cell.inputs()[0]][0]
        return False


def describe(item):
    if item[0] == "out":
        return item[1]
    return "/".join([entry[1].name for entry in item[1][1:]] + [item[2].name])


def write_models(cells, used, folder):
    # Yosys models the Liberty functions, and skips the clock gates, whose latch is a state table, so those and the
    # physical-only cells are written here.
    os.makedirs(folder, exist_ok=True)
    liberty_models = os.path.join(folder, "liberty_cells.v")
    if not os.path.exists(liberty_models):
        reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in netlist.platform_liberty())
        result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {liberty_models}.part"],
                                capture_output=True, text=True)
        if result.returncode:
            raise CheckError(f"yosys could not model the cells: {result.stderr.strip()[-400:]}")
        os.replace(liberty_models + ".part", liberty_models)

    with open(liberty_models) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    extra = []
    for name in sorted(used):
        if name in modelled:
            continue
        cell = cells.get(name)
        if cell is not None and cell.clock_gate:
            # latch_posedge_precontrol: the enable is latched while CLK is low
            extra.append(
                f"module {name} (CLK, ENA, SE, GCLK);\n"
                "  input CLK, ENA, SE;\n"
                "  output GCLK;\n"
                "  reg enable_latch;\n"
                "  always @(CLK or ENA or SE)\n"
                "    if (!CLK)\n"
                "      enable_latch = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latch;\n"
                "endmodule\n")
        elif cell is None:
            extra.append(f"module {name} ();\nendmodule\n")
        else:
            raise CheckError(f"cell {name} has no model")
    own_models = os.path.join(folder, "own_cells.v")
    with open(own_models, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py\n")
        handle.write("\n".join(extra))
    return [liberty_models, own_models]


def write_bench(top_module, clocks, width, cycles, folder):
    lines = ["// generated by scripts/scan_shift.py", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] scan_in_value = {width}'b0;",
             f"  wire [{width - 1}:0] scan_out_value;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer trace;", ""]
    connections = []
    for port in top_module.port_order:
        direction = top_module.ports[port]
        bits = top_module.port_bits(port)
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == SCAN_ENABLE:
            connections.append(f".{port}(1'b1)")
        elif port == SCAN_IN:
            connections.append(f".{port}(scan_in_value{'' if len(bits) > 1 else '[0]'})")
        elif port == SCAN_OUT:
            connections.append(f".{port}(scan_out_value{'' if len(bits) > 1 else '[0]'})")
        elif direction == "input":
            connections.append(f".{port}({len(bits)}'b0)")
    lines.append(f"  {top_module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += ["", "  initial begin", '    $readmemb("pattern.mem", pattern);', '    trace = $fopen("trace.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in_value = pattern[cycle];", "      #5 clock = 1'b1;", "      #3 $fwrite(trace, \"%b\\n\", scan_out_value);",
              "      #2 clock = 1'b0;", "    end", "    $fclose(trace);", "    $finish;", "  end", "", "endmodule", ""]
    path = os.path.join(folder, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def bit_index(name):
    return int(name[name.index("[") + 1:-1]) if "[" in name else 0


def compare(column, length, parity, pattern, observed):
    # mismatches at the traced delay and parity, and the delay and parity at which the pattern does emerge
    stream = [line[column] if column < len(line) else "x" for line in observed]
    bits = len(pattern)

    def misses(delay, flip):
        count = 0
        for index in range(bits):
            cycle = index + delay - 1
            if cycle >= len(stream):
                return None
            if stream[cycle] != str(pattern[index] ^ flip):
                count += 1
        return count

    wrong = misses(length, parity)
    if wrong is None:
        raise CheckError("the simulation ended before the pattern could emerge")
    if wrong == 0:
        return 0, None
    emerged = None
    for delay in range(1, len(stream) - bits + 2):
        for flip in (0, 1):
            if misses(delay, flip) == 0:
                emerged = (delay, flip)
                break
        if emerged:
            break
    return wrong, emerged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    cells = netlist.read_liberty(netlist.platform_liberty())
    modules = netlist.read_verilog(args.netlist)
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {args.netlist[0]}")
    top = modules[args.top]
    tracer = Tracer(args.top, modules, cells)

    # static trace
    starts = sorted(top.port_bits(SCAN_IN), key=bit_index) if SCAN_IN in top.ports else []
    if not starts:
        raise CheckError(f"{args.top} has no {SCAN_IN} port")
    chains = []
    for index, start in enumerate(starts):
        flops, end, parity = tracer.chain(start)
        expected_end = SCAN_OUT + start[len(SCAN_IN):]
        if end != expected_end:
            raise CheckError(f"chain from {start} ends on {end}, not {expected_end}")
        if not flops:
            raise CheckError(f"chain from {start} holds no flip-flop")
        chains.append((start, end, flops, parity))
        print(f"scan: {start} -> {end}: {len(flops)} flip-flops, {'odd' if parity else 'even'} inversions, "
              f"first {flops[0][0]}, last {flops[-1][0]}")

    chained = {path for chain in chains for path, _ in chain[2]}
    every = tracer.all_scan_flops()
    unchained = [path for path in every if path not in chained]
    if unchained:
        raise CheckError(f"{len(unchained)} of {len(every)} scan flip-flops are in no chain, e.g. {unchained[0]}")
    enable_faults = tracer.enable_faults()
    if enable_faults:
        raise CheckError(f"{len(enable_faults)} scan or test enable pins are not driven from {SCAN_ENABLE}, "
                         f"e.g. {enable_faults[0]}")

    # simulation
    used = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in modules:
                continue
            if instance.cell not in cells and any(instance.pins.values()):
                given = {os.path.splitext(os.path.basename(path))[0] for path in args.model}
                if instance.cell not in given:
                    raise CheckError(f"no model for {instance.cell} ({instance.name}); give it with --model")
                continue
            used.add(instance.cell)
    models = write_models(cells, used, os.path.join(os.path.dirname(os.path.abspath(args.work)), "cells"))
    longest = max(len(chain[2]) for chain in chains)
    bits = longest + args.extra_bits
    cycles = bits + longest
    generator = random.Random(args.seed)
    width = len(chains)
    if width > 1 and top.widths.get(SCAN_IN) != (width - 1, 0):
        raise CheckError(f"{SCAN_IN} of {args.top} is not declared [{width - 1}:0]")
    columns = [width - 1 - bit_index(chain[0]) for chain in chains]
    pattern = [[generator.getrandbits(1) for _ in range(bits)] + [0] * (cycles - bits) for _ in chains]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            line = ["0"] * width
            for index, column in enumerate(columns):
                line[column] = str(pattern[index][cycle])
            handle.write("".join(line) + "\n")
    bench = write_bench(top, set(args.clock), width, cycles, args.work)
    sources = [os.path.abspath(path) for path in models + args.model + args.netlist] + [os.path.abspath(bench)]
    if args.simulator == "icarus":
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources
        run = ["vvp", "-n", "scan_shift.vvp"]
    else:
        # two-state, so every flop starts at a random value instead of x
        build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", "obj", "-o", "scan_shift"] + sources
        run = ["obj/scan_shift", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    with open(os.path.join(args.work, "compile.log"), "w") as log:
        result = subprocess.run(build, cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise CheckError(f"{build[0]} failed, see {args.work}/compile.log")
    with open(os.path.join(args.work, "sim.log"), "w") as log:
        result = subprocess.run(run, cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise CheckError(f"the simulation failed, see {args.work}/sim.log")
    with open(os.path.join(args.work, "trace.txt")) as handle:
        observed = [line.strip().lower() for line in handle if line.strip()]
    if len(observed) != cycles:
        raise CheckError(f"the simulation wrote {len(observed)} of {cycles} cycles")

    failures = 0
    for index, (start, end, flops, parity) in enumerate(chains):
        wrong, emerged = compare(columns[index], len(flops), parity, pattern[index][:bits], observed)
        if wrong == 0:
            print(f"scan: {start}: {bits} bits emerged at {end} after {len(flops)} cycles, parity as traced "
                  f"({args.simulator})")
            continue
        failures += 1
        if emerged:
            print(f"scan: {start}: {wrong} of {bits} bits wrong; the pattern emerges after {emerged[0]} cycles with "
                  f"{'odd' if emerged[1] else 'even'} inversions, traced {len(flops)} and {'odd' if parity else 'even'}")
        else:
            print(f"scan: {start}: {wrong} of {bits} bits wrong, and the pattern emerges at no delay")

    total = sum(len(chain[2]) for chain in chains)
    figure = f"chains={len(chains) - failures}/{len(chains)},flops={total}"
    verdict = "FAIL" if failures else "PASS"
    print(f"CHECK scan {args.level} {figure} all_chains {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    level = next((sys.argv[i + 1] for i, item in enumerate(sys.argv[:-1]) if item == "--level"), "unknown")
    try:
        sys.exit(main())
    except (CheckError, netlist.ParseError, OSError) as error:
        print(f"scan: {error}")
        print(f"CHECK scan {level} error all_chains FAIL")
        sys.exit(1)
