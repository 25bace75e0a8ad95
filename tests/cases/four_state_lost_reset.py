"""Writes a copy of a gate netlist in which the register behind one output has lost its reset.

usage: four_state_lost_reset.py NETLIST.v CELLS.v OUTPUT_PORT COPY.v

The register's D input is taken from its own output through an added inverter, so the register
holds whatever it powered up with, which a four-state simulation shows as X.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))
import chains  # noqa: E402
import netlist  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    source, cells, port, target = sys.argv[1:]
    try:
        modules = netlist.read([source])
    except netlist.NetlistError as error:
        sys.exit(f"four_state_lost_reset: {error}")
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        sys.exit(f"four_state_lost_reset: {len(roots)} top modules in {source}")
    module = modules[roots[0]]
    level = chains.Level(module, modules, netlist.port_directions([cells]))

    # the register behind the port, through buffers and inverters
    net = module.bits(port)[-1]
    flop = None
    for _ in range(64):
        driver = level.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = driver[1]
        if FLOP.match(instance.cell):
            flop = instance
            break
        if not (chains.BUFFER.match(instance.cell) or chains.INVERTER.match(instance.cell)):
            break
        net = level.connection(instance, "A")
    if flop is None:
        sys.exit(f"four_state_lost_reset: no register found behind {port}")
    output = level.connection(flop, "QN")
    flavour = re.search(r"_ASAP7_75t_\w+$", flop.cell).group()

    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(%s\s+%s\s*\()(.*?)(\)\s*;)" % (re.escape(flop.cell), re.escape(escaped(flop.name)).replace("\\ ", r"\s")),
                         re.DOTALL)
    match = pattern.search(text)
    if not match:
        sys.exit(f"four_state_lost_reset: instance {flop.name} not found in the text")
    pins, count = re.subn(r"\.D\(\s*.*?\s*\)(\s*[,)]|\s*$)", r".D(lost_reset_hold)\1", match.group(2), count=1, flags=re.DOTALL)
    if count != 1:
        sys.exit(f"four_state_lost_reset: {flop.name} has no D connection")
    text = text[:match.start(2)] + pins + text[match.end(2):]

    header = text.index(";", text.index(f"module {module.name}")) + 1
    text = text[:header] + "\n  wire lost_reset_hold;" + text[header:]
    end = text.index("endmodule", header)
    added = (f"  INVx1{flavour} lost_reset_inverter (\n"
             f"    .A({escaped(output)}),\n"
             f"    .Y(lost_reset_hold)\n"
             f"  );\n")
    text = text[:end] + added + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"four_state_lost_reset: {flop.name} ({flop.cell}) behind {port} holds its own value")


if __name__ == "__main__":
    main()
