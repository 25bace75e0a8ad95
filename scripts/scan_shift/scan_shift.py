"""Scan shift simulation of a gate netlist through every chain.

usage: scan_shift.py --netlist LEVEL.v [--partition-netlist PARTITION.v] --cells CELLS.v --out DIR
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46")
CLOCKS = ("core_clk", "ring_clk")
HELD_HIGH = ("scan_en", "test_mode")
RANDOM_CYCLES = 512
SEED = 20251


def parse_arguments():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True, help="gate netlist of the level")
    parser.add_argument("--partition-netlist", action="append", default=[],
                        help="gate netlist of a partition the level instantiates")
    parser.add_argument("--cells", required=True, help="cell models made by cell_models.py")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--top", help="top module, when the level netlist holds more than one")
    parser.add_argument("--max-flops", type=int, default=800, help="longest chain allowed")
    parser.add_argument("--jobs", type=int, default=4, help="C++ compile jobs")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for the build and for the run")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}", flush=True)

    def stop(self, name):
        print(f"scan_shift {name}: FAIL, {len(self.failures)} failures")
        sys.exit(1)


def step(label, command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        return f"{label} could not start: {error.strerror}"
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        # the compilers run in the tool's own process group, which goes with it
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return f"{label} timed out after {timeout} s (log {log})"
    if status != 0:
        with open(log) as handle:
            tail = handle.read()[-1500:]
        return f"{label} exited with {status} (log {log})\n{tail}"
    print(f"{label}: {time.time() - start:.0f} s", flush=True)
    return None


# structure

def structure(arguments, report):
    paths = [arguments.netlist] + arguments.partition_netlist
    for path in paths:
        if not os.path.isfile(path):
            report.fail(f"netlist {path} does not exist")
    if not os.path.isfile(arguments.cells):
        report.fail(f"cell models {arguments.cells} do not exist")
    if report.failures:
        report.stop(os.path.basename(arguments.netlist))
    try:
        level_modules = netlist.read([arguments.netlist])
        modules = dict(level_modules)
        for path in arguments.partition_netlist:
            for name, module in netlist.read([path]).items():
                if name in modules:
                    raise netlist.NetlistError(f"module {name} is defined twice ({path})")
                modules[name] = module
        macro_paths = [os.path.join(ROOT, "rtl", "macros", f"{name}.sv") for name in MACROS]
        directions = netlist.port_directions([arguments.cells] + macro_paths)
    except (netlist.NetlistError, OSError) as error:
        report.fail(f"parse: {error}")
        report.stop(os.path.basename(arguments.netlist))

    if arguments.top:
        top = arguments.top
    else:
        used = {instance.cell for module in modules.values() for instance in module.instances.values()}
        roots = [name for name in level_modules if name not in used]
        if len(roots) != 1:
            report.fail(f"the level netlist has {len(roots)} top modules ({' '.join(roots)}); name one with --top")
            report.stop(os.path.basename(arguments.netlist))
        top = roots[0]
    if top not in modules:
        report.fail(f"module {top} is not in {arguments.netlist}")
        report.stop(top)

    unknown = set()
    for module in modules.values():
        for instance in module.instances.values():
            if instance.cell not in modules and instance.cell not in directions:
                unknown.add(instance.cell)
    if unknown:
        report.fail(f"no model for {len(unknown)} cells: {' '.join(sorted(unknown)[:10])}")
        report.stop(top)
    return modules, directions, top


def trace_level(name, modules, directions, report, cache):
    """Chains of one module, with their coverage checked. Each module is traced once."""
    if name in cache:
        return cache[name]
    module = modules[name]
    try:
        level = chains.Level(module, modules, directions)
    except ValueError as error:
        report.fail(f"{name}: {error}")
        cache[name] = None
        return None
    for error in level.errors[:10]:
        report.fail(f"{name}: {error}")
    if "scan_out" not in module.ranges and "scan_out" not in module.direction:
        report.fail(f"{name} has no scan_out port")
        cache[name] = None
        return None
    partitions = {cell for cell in modules if cell != name}

    def chain_of(cell, pin_bit):
        inner = trace_level(cell, modules, directions, report, cache)
        return inner["by_output"].get(pin_bit) if inner else None

    outputs = module.bits("scan_out")
    traced = [chains.trace(level, output, partitions, chain_of) for output in outputs]
    result = {"level": level, "chains": traced, "by_output": dict(zip(outputs, traced))}

    # every scan flop of the module on exactly one chain, every partition chain used once
    on_chain = {}
    for chain in traced:
        for flop in chain.flops:
            on_chain[flop] = on_chain.get(flop, 0) + 1
        for instance, pin, _ in chain.parts:
            on_chain[(instance, pin)] = on_chain.get((instance, pin), 0) + 1
    scan_flops = [instance.name for instance in module.instances.values() if chains.is_scan_flop(instance.cell)]
    off_chain = [flop for flop in scan_flops if flop not in on_chain]
    twice = [str(key) for key, count in on_chain.items() if count > 1]
    unused = []
    for instance in module.instances.values():
        if instance.cell in modules and instance.cell != name:
            for output in modules[instance.cell].bits("scan_out"):
                if (instance.name, output) not in on_chain:
                    unused.append(f"{instance.name}/{output}")
    result["scan_flops"] = len(scan_flops)
    result["coverage"] = []
    if off_chain:
        result["coverage"].append(f"{name}: {len(off_chain)} of {len(scan_flops)} scan flops are on no chain "
                                  f"({' '.join(off_chain[:5])})")
    if twice:
        result["coverage"].append(f"{name}: {len(twice)} scan flops are on more than one chain ({' '.join(twice[:5])})")
    if unused:
        result["coverage"].append(f"{name}: {len(unused)} partition chains are on no chain ({' '.join(unused[:5])})")
    cache[name] = result
    return result


def expected_routes(module, modules, width):
    """The partition instance and chain that each scan_out bit of the level passes through, if any."""
    routes = {}
    partitions = sorted(
        (int(re.search(r"(\d+)$", instance.name).group(1)), instance)
        for instance in module.instances.values()
        if instance.cell in modules and instance.cell != module.name and re.search(r"(\d+)$", instance.name))
    if not partitions:
        return routes
    inner_width = len(modules[partitions[0][1].cell].bits("scan_out"))
    own = width - len(partitions) * inner_width
    for number, instance in partitions:
        for bit in range(inner_width):
            routes[f"scan_out[{own + number * inner_width + bit}]"] = (instance.name, f"scan_out[{bit}]")
    return routes


# simulation

def write_harness(path, module, width):
    inputs = module.port_bits("input")
    lines = ["module scan_harness ("]
    ports = [f"  input  logic {name}" for name in CLOCKS + HELD_HIGH]
    ports += [f"  input  logic si_{bit}" for bit in range(width)]
    ports += [f"  output logic so_{bit}" for bit in range(width)]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port == "scan_in":
            bits = ", ".join(f"si_{bit}" for bit in range(width - 1, -1, -1))
            connections.append(f"    .scan_in({{{bits}}})")
        elif port == "scan_out":
            bits = ", ".join(f"so_{bit}" for bit in range(width - 1, -1, -1))
            connections.append(f"    .scan_out({{{bits}}})")
        elif port in CLOCKS or port in HELD_HIGH:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    missing = [name for name in CLOCKS + HELD_HIGH if name not in inputs]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return missing


def write_bench(path, width):
    inputs = ", ".join(f"&top->si_{bit}" for bit in range(width))
    outputs = ", ".join(f"&top->so_{bit}" for bit in range(width))
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_tb.cpp")) as handle:
        text = handle.read()
    text = text.replace("@WIDTH@", str(width)).replace("@INPUTS@", inputs).replace("@OUTPUTS@", outputs)
    with open(path, "w") as handle:
        handle.write(text)


def build_and_run(arguments, module_name, width, cycles, report):
    out = os.path.abspath(arguments.out)
    harness = os.path.join(out, "scan_harness.sv")
    bench = os.path.join(out, "scan_tb.cpp")
    model_dir = os.path.join(out, "obj_dir")
    macros = [os.path.join(ROOT, "rtl", "macros", "rbe_macro_activity.sv")]
    macros += [os.path.join(ROOT, "rtl", "macros", f"{name}.sv") for name in MACROS]
    sources = [os.path.abspath(arguments.cells)] + macros + [os.path.abspath(path) for path in arguments.partition_netlist]
    sources += [os.path.abspath(arguments.netlist), harness]

    # one model thread and a fixed seed, so that runs repeat
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(arguments.jobs), "--threads", "1",
               "--top-module", "scan_harness", "--Mdir", model_dir, "-o", "scan_sim",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", "--output-split", "20000", "--output-split-cfuncs", "2000"]
    command += sources + [bench]
    failure = step("verilator build", command, os.path.join(out, "verilator.log"), arguments.timeout)
    if failure:
        report.fail(failure)
        report.stop(module_name)
    trace = os.path.join(out, "shift.txt")
    failure = step("shift simulation", [os.path.join(model_dir, "scan_sim"), str(cycles), trace,
                                        f"+verilator+seed+{SEED}", "+verilator+rand+reset+2"],
                   os.path.join(out, "shift.log"), arguments.timeout)
    if failure:
        report.fail(failure)
        report.stop(module_name)
    return trace


def read_trace(path, width, cycles):
    sent = [0] * width
    seen = [0] * width
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != width or len(fields[1]) != width:
                raise ValueError(f"{path}: cannot read line {count + 1}")
            for bit in range(width):
                if fields[0][bit] == "1":
                    sent[bit] |= 1 << count
                if fields[1][bit] == "1":
                    seen[bit] |= 1 << count
            count += 1
    if count != cycles:
        raise ValueError(f"{path}: {count} cycles recorded, {cycles} run")
    return sent, seen


def follow(sent, seen, window_start, cycles):
    """Every (delay, inverted) at which scan_out repeats scan_in over the window."""
    mask = ((1 << cycles) - 1) ^ ((1 << window_start) - 1)
    found = []
    for delay in range(window_start + 1):
        shifted = (sent << delay) & mask
        observed = seen & mask
        if shifted == observed:
            found.append((delay, False))
        elif shifted ^ mask == observed:
            found.append((delay, True))
    return found


def bit_number(chain):
    match = re.search(r"\[(\d+)\]$", chain.output)
    return int(match.group(1)) if match else 0


def main():
    arguments = parse_arguments()
    report = Report()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()

    modules, directions, top = structure(arguments, report)
    cache = {}
    result = trace_level(top, modules, directions, report, cache)
    if result is None:
        report.stop(top)
    module = modules[top]
    width = len(module.bits("scan_out"))
    if len(module.bits("scan_in")) != width:
        report.fail(f"{top}: scan_in has {len(module.bits('scan_in'))} bits, scan_out {width}")
    routes = expected_routes(module, modules, width)
    for name, inner in cache.items():
        if inner is None:
            report.fail(f"{name}: chains could not be traced")
            continue
        for message in inner["coverage"]:
            report.fail(message)
        if name != top:
            for chain in inner["chains"]:
                if chain.error:
                    report.fail(f"{name} {chain.output}: {chain.error}")

    longest = max([chain.length for chain in result["chains"]] + [arguments.max_flops])
    window_start = 2 * longest + 16
    cycles = window_start + RANDOM_CYCLES

    # simulation
    missing = write_harness(os.path.join(arguments.out, "scan_harness.sv"), module, width)
    if missing:
        report.fail(f"{top} has no port {' '.join(missing)}")
        report.stop(top)
    write_bench(os.path.join(arguments.out, "scan_tb.cpp"), width)
    trace = build_and_run(arguments, top, width, cycles, report)
    try:
        sent, seen = read_trace(trace, width, cycles)
    except (OSError, ValueError) as error:
        report.fail(f"trace: {error}")
        report.stop(top)

    # one line per chain
    print(f"{'chain':<14} {'input':<13} {'clock':<9} {'traced':>6} {'inverted':>8} {'delay':>6} {'inverted':>8}  result")
    for chain in sorted(result["chains"], key=bit_number):
        index = bit_number(chain)
        faults = []
        expected_input = chain.output.replace("scan_out", "scan_in")
        if chain.error:
            faults.append(chain.error)
        elif chain.input != expected_input:
            faults.append(f"starts at {chain.input}")
        if len(chain.domains) != 1 or any(domain.lstrip("~") not in CLOCKS for domain in chain.domains):
            faults.append(f"clocks {chain.describe_domain()}")
        if chain.length > arguments.max_flops:
            faults.append(f"{chain.length} flops, over {arguments.max_flops}")
        route = routes.get(chain.output)
        through = [(instance, pin) for instance, pin, _ in chain.parts]
        if route and through != [route]:
            faults.append(f"passes through {through or 'no partition'}, expected {route[0]}/{route[1]}")
        if not route and through and routes:
            faults.append(f"passes through {through}, expected the level's own flops only")
        found = follow(sent[index], seen[index], window_start, cycles)
        if len(found) == 1:
            delay, inverted = found[0]
            simulated = (str(delay), "yes" if inverted else "no")
            if chain.error is None and delay != chain.length:
                faults.append(f"delay {delay}, {chain.length} flops traced")
            if chain.error is None and inverted != chain.inverted:
                faults.append("polarity differs from the traced inversions")
        else:
            simulated = ("none" if not found else "many", "-")
            faults.append("scan_out does not follow scan_in" if not found else "scan_out follows scan_in at several delays")
        traced = (str(chain.length), "yes" if chain.inverted else "no") if not chain.error else ("-", "-")
        verdict = "PASS" if not faults else "FAIL " + "; ".join(faults)
        print(f"{chain.output:<14} {chain.input or '-':<13} {chain.describe_domain():<9} {traced[0]:>6} {traced[1]:>8} "
              f"{simulated[0]:>6} {simulated[1]:>8}  {verdict}")
        if faults:
            report.failures.append(chain.output)

    flops = sum(inner["scan_flops"] for inner in cache.values() if inner)
    summary = f"{len(result['chains'])} chains, {result['scan_flops']} scan flops of {top}"
    if len(cache) > 1:
        summary += f", {flops - result['scan_flops']} in each partition"
    summary += f", {cycles} shift cycles, {time.time() - start:.0f} s"
    if report.failures:
        print(f"scan_shift {top}: FAIL, {len(report.failures)} failures, {summary}")
        sys.exit(1)
    print(f"scan_shift {top}: PASS, {summary}")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("scan_shift: FAIL, the script stopped on an error")
        sys.exit(1)
