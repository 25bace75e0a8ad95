"""Simulation models of the ASAP7 standard cells, made from the kit's Liberty at run time.

usage: cell_models.py OUTPUT.v
"""

import os
import re
import subprocess
import sys
import tempfile

FLAVOURS = ("RVT", "LVT", "SLVT")
LAYOUT_VIEWS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
LIBRARIES = (
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
)

# Yosys reads no statetable, so the clock gates are modelled here: a latch open while CLK is low
# holds ENA | SE, and GCLK is CLK and the latch.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    output = sys.argv[1]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell_models: FLOW_HOME is not set")
    library_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(library_dir, name.format(vt=vt)) for vt in FLAVOURS for name in LIBRARIES]
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing:
        sys.exit(f"cell_models: missing Liberty {missing[0]}")

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(output))) as scratch:
        script = os.path.join(scratch, "models.ys")
        models = os.path.join(scratch, "cells.v")
        with open(script, "w") as handle:
            for path in libraries:
                handle.write(f"read_liberty -ignore_miss_func {path}\n")
            handle.write(f"write_verilog -noattr {models}\n")
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            sys.exit(f"cell_models: yosys failed\n{result.stderr[-2000:]}")
        with open(models) as handle:
            text = handle.read()

    # every cell of the libraries must have a model, the clock gates from the template
    cells = set()
    gates = set()
    for path in libraries:
        opener = ["gzip", "-dc", path] if path.endswith(".gz") else ["cat", path]
        listing = subprocess.run(opener, capture_output=True, text=True, check=True).stdout
        for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", listing, re.MULTILINE):
            cells.add(name)
            if name.startswith("ICG"):
                gates.add(name)
    modelled = set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
    if not gates:
        sys.exit("cell_models: no ICG cell found in the Liberty")
    if gates & modelled:
        sys.exit(f"cell_models: Yosys now models {sorted(gates & modelled)[0]}; drop the template")
    unmodelled = sorted(cells - modelled - gates)

    # taps, fillers and decaps of a placed netlist have supply pins only, and no Liberty view
    physical = set()
    for name in LAYOUT_VIEWS:
        path = os.path.join(flow_home, "platforms", "asap7", "lef", name)
        if not os.path.exists(path):
            sys.exit(f"cell_models: missing LEF {path}")
        with open(path) as handle:
            for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", handle.read(), re.MULTILINE | re.DOTALL):
                pins = set(re.findall(r"^\s*PIN\s+(\S+)", body, re.MULTILINE))
                if pins <= {"VDD", "VSS"} and macro not in modelled:
                    physical.add(macro)
    if not physical:
        sys.exit("cell_models: no tap or filler cell found in the LEF")

    with open(output + ".tmp", "w") as handle:
        handle.write(text)
        for name in sorted(gates):
            handle.write(CLOCK_GATE.format(name=name))
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n")
    os.replace(output + ".tmp", output)
    print(f"cell_models: {len(modelled) + len(gates)} cells in {output}, {len(gates)} clock gates from the template, "
          f"{len(physical)} empty tap, filler and decap cells")
    if unmodelled:
        print(f"cell_models: no model for {len(unmodelled)} cells: {' '.join(unmodelled)}")


if __name__ == "__main__":
    main()
