"""Four-state simulation of a level's gate netlist through reset, with no control output left unknown.

usage: four_state.py --netlist LEVEL.v [--partition-netlist PARTITION.v] --cells CELLS.v --out DIR
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))
import netlist  # noqa: E402

MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46")

# Outputs that a neighbour acts on with no valid to qualify them, from the port tables of the
# interface document. Data buses and the beat marks (host_rsp_local, host_rsp_drop, dev_req_drop)
# are read only with their channel's valid, and scan_out only in shift.
CHANNEL_CONTROLS = ("host_req_ready", "host_rsp_valid", "host_bisnp_valid", "host_birsp_ready",
                    "dev_req_valid", "dev_rsp_ready", "dev_bisnp_ready", "dev_birsp_valid", "dev_flush_req")
CONTROL_OUTPUTS = {
    "rbe_port": CHANNEL_CONTROLS + ("coord_ack", "coord_drained", "coord_flushed", "coord_old_clear",
                                    "coord_open", "ring_out_valid"),
    "rbe_top": CHANNEL_CONTROLS + ("ring_out_valid",),
}

# an idle sink is ready; every other input is low
READY_INPUTS = ("host_rsp_ready", "host_bisnp_ready", "dev_req_ready", "dev_birsp_ready")
CORE_RESETS = ("core_rst_n", "ring_rst_core_n")
RING_RESETS = ("ring_rst_n", "core_rst_ring_n")
CORE_LOW_PS = 455
CORE_HIGH_PS = 454
RING_HALF_PERIOD_PS = 5000
RING_PHASE_PS = 1234
RESET_RING_CYCLES = 8
RUN_CORE_CYCLES = 400


def parse_arguments():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a gate netlist")
    parser.add_argument("--netlist", required=True, help="gate netlist of the level")
    parser.add_argument("--partition-netlist", action="append", default=[],
                        help="gate netlist of a partition the level instantiates")
    parser.add_argument("--cells", required=True, help="cell models made by cell_models.py")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for the run")
    return parser.parse_args()


def fail(top, message):
    print(f"FAIL {message}")
    print(f"four_state {top}: FAIL")
    sys.exit(1)


def macro_models(out):
    """Copies of the SRAM models without the activity counts, whose package variables Icarus cannot assign."""
    paths = []
    for name in MACROS:
        with open(os.path.join(ROOT, "rtl", "macros", f"{name}.sv")) as handle:
            text = handle.read()
        text = re.sub(r"rbe_macro_activity::(\w+)\s*=\s*rbe_macro_activity::\1\s*\+\s*1\s*;", ";", text)
        if "rbe_macro_activity" in text:
            raise ValueError(f"{name}: the activity counts are no longer in the expected form")
        path = os.path.join(out, f"{name}.sv")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def width_of(module, port):
    return len(module.bits(port))


def write_bench(path, module, controls):
    ports = module.ports
    inputs = [port for port in ports if module.direction.get(port) == "input"]
    lines = ["`timescale 1ps/1ps", "", "module four_state_tb;", ""]
    for port in ports:
        width = width_of(module, port)
        lines.append(f"  logic [{width - 1}:0] {port};")
    lines.append("  integer cycle;")
    lines.append("  logic checking;")
    for name in controls:
        width = width_of(module, name)
        lines.append(f"  integer first_{name} [0:{width - 1}];")
        lines.append(f"  integer count_{name} [0:{width - 1}];")
        lines.append(f"  logic [{width - 1}:0] reset_unknown_{name};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in ports))
    lines.append("  );")
    lines.append("")

    # clocks
    lines.append("  initial begin")
    lines.append("    core_clk = 1'b0;")
    lines.append(f"    forever begin #{CORE_LOW_PS} core_clk = 1'b1; #{CORE_HIGH_PS} core_clk = 1'b0; end")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append("    ring_clk = 1'b0;")
    lines.append(f"    #{RING_PHASE_PS};")
    lines.append(f"    forever #{RING_HALF_PERIOD_PS} ring_clk = ~ring_clk;")
    lines.append("  end")
    lines.append("")

    # idle inputs and reset
    lines.append("  initial begin")
    lines.append("    checking = 1'b0;")
    lines.append("    cycle = 0;")
    for name in controls:
        width = width_of(module, name)
        lines.append(f"    for (int bit_index = 0; bit_index < {width}; bit_index++) begin")
        lines.append(f"      first_{name}[bit_index] = -1;")
        lines.append(f"      count_{name}[bit_index] = 0;")
        lines.append(f"      reset_unknown_{name}[bit_index] = 1'b0;")
        lines.append("    end")
    for port in inputs:
        if port in ("core_clk", "ring_clk"):
            continue
        value = "'1" if port in READY_INPUTS else "'0"
        lines.append(f"    {port} = {value};")
    lines.append(f"    repeat ({RESET_RING_CYCLES}) @(posedge ring_clk);")
    ring_resets = [port for port in RING_RESETS if port in inputs]
    core_resets = [port for port in CORE_RESETS if port in inputs]
    lines.append("    @(negedge ring_clk);")
    for port in ring_resets:
        lines.append(f"    {port} = 1'b1;")
    lines.append("    @(negedge core_clk);")
    for port in core_resets:
        lines.append(f"    {port} = 1'b1;")
    lines.append("    #1 checking = 1'b1;")
    lines.append(f"    wait (cycle == {RUN_CORE_CYCLES});")
    lines.append("    checking = 1'b0;")
    for name in controls:
        width = width_of(module, name)
        lines.append(f"    for (int bit_index = 0; bit_index < {width}; bit_index++)")
        lines.append(f'      $display("RESULT {name} %0d %0d %0d %b %b", bit_index, first_{name}[bit_index], '
                     f"count_{name}[bit_index], {name}[bit_index], reset_unknown_{name}[bit_index]);")
    lines.append('    $display("CYCLES %0d", cycle);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # sampled mid-cycle, on the falling edge of core_clk
    lines.append("  always @(negedge core_clk) begin")
    lines.append("    if (checking) cycle = cycle + 1;")
    for name in controls:
        width = width_of(module, name)
        lines.append(f"    for (int bit_index = 0; bit_index < {width}; bit_index++)")
        lines.append(f"      if ({name}[bit_index] !== 1'b0 && {name}[bit_index] !== 1'b1) begin")
        lines.append(f"        if (!checking) reset_unknown_{name}[bit_index] = 1'b1;")
        lines.append(f"        else if (first_{name}[bit_index] < 0) first_{name}[bit_index] = cycle;")
        lines.append(f"        if (checking) count_{name}[bit_index] = count_{name}[bit_index] + 1;")
        lines.append("      end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(label, command, log, timeout):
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


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    name = os.path.basename(arguments.netlist)

    for path in [arguments.netlist, arguments.cells] + arguments.partition_netlist:
        if not os.path.isfile(path):
            fail(name, f"{path} does not exist")
    try:
        modules = netlist.read([arguments.netlist])
    except (netlist.NetlistError, OSError) as error:
        fail(name, f"parse: {error}")
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    roots = [module for module in modules if module not in used]
    if len(roots) != 1 or roots[0] not in CONTROL_OUTPUTS:
        fail(name, f"the netlist's top module is {' '.join(roots) or 'missing'}, not one of {' '.join(CONTROL_OUTPUTS)}")
    top = roots[0]
    module = modules[top]

    controls = CONTROL_OUTPUTS[top]
    missing = [port for port in controls if module.direction.get(port) != "output"]
    if missing:
        fail(top, f"{top} has no output {' '.join(missing)}")
    for port in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "test_mode", "scan_en"):
        if module.direction.get(port) != "input":
            fail(top, f"{top} has no input {port}")

    try:
        sources = [os.path.abspath(arguments.cells)] + macro_models(arguments.out)
    except (OSError, ValueError) as error:
        fail(top, f"SRAM models: {error}")
    sources += [os.path.abspath(path) for path in arguments.partition_netlist]
    sources.append(os.path.abspath(arguments.netlist))
    bench = os.path.join(arguments.out, "four_state_tb.sv")
    write_bench(bench, module, controls)
    sources.append(bench)

    program = os.path.join(arguments.out, "four_state.vvp")
    failure = run("iverilog", ["iverilog", "-g2012", "-s", "four_state_tb", "-o", program] + sources,
                  os.path.join(arguments.out, "iverilog.log"), arguments.timeout)
    if failure:
        fail(top, failure)
    log = os.path.join(arguments.out, "vvp.log")
    failure = run("vvp", ["vvp", "-n", program], log, arguments.timeout)
    if failure:
        fail(top, failure)

    # one line per control output
    results = {}
    cycles = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["RESULT"] and len(fields) == 7:
                results.setdefault(fields[1], []).append(
                    (int(fields[2]), int(fields[3]), int(fields[4]), fields[5], fields[6] == "1"))
            elif fields[:1] == ["CYCLES"] and len(fields) == 2:
                cycles = int(fields[1])
    if cycles != RUN_CORE_CYCLES:
        fail(top, f"the simulation ended after {cycles} of {RUN_CORE_CYCLES} checked cycles (log {log})")
    failures = 0
    print(f"{'output':<18} {'bits':>4}  {'x early':>8}  {'end':>8}  result")
    for port in controls:
        bits = results.get(port, [])
        if len(bits) != width_of(module, port):
            print(f"{port:<18} {width_of(module, port):>4}  FAIL {len(bits)} bits reported")
            failures += 1
            continue
        unknown = [bit for bit in bits if bit[2] > 0]
        values = "".join(bit[3] for bit in reversed(bits))
        in_reset = sum(bit[4] for bit in bits)
        if not unknown:
            print(f"{port:<18} {len(bits):>4}  {in_reset:>8}  {values:>8}  PASS")
            continue
        failures += 1
        described = ", ".join(
            f"bit {index} from cycle {first} in {count} cycles" for index, first, count, _, _ in unknown[:4])
        print(f"{port:<18} {len(bits):>4}  {in_reset:>8}  {values:>8}  FAIL unknown after release: {described}")
    summary = f"{len(controls)} control outputs, {cycles} cycles after release, {time.time() - start:.0f} s"
    if failures:
        print(f"four_state {top}: FAIL, {failures} outputs unknown, {summary}")
        sys.exit(1)
    print(f"four_state {top}: PASS, {summary}")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("four_state: FAIL, the script stopped on an error")
        sys.exit(1)
