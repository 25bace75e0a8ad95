#!/usr/bin/env python3
"""Runs the top's testbench on copies of the RTL, each with one named one-line fault.

Each fault of the list names a file of rtl/, a line as it stands, the line that replaces it, the
bench run that must catch it and a text that the run's error must contain. The script first runs
each named run on the RTL as it stands, which must print BENCH PASS, then on each fault, which
must print BENCH FAIL with an ERROR line holding the fault's text. The RTL of the repository is
never written: every copy is made under the output folder.

A fault whose line is not found exactly once, a Verilator error, a crash, a time-out, a run
without a BENCH line and a fault that the run passes all fail the script, which then exits with 1.
"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]


def bench_sources():
    design = json.loads((ROOT / "designs/rbe_top.json").read_text())
    config = tomllib.loads((ROOT / "signoff/rbe_top.toml").read_text())
    models = []
    for macro in config.get("macro", []):
        for path in macro.get("model", []):
            if path.startswith("rtl/macros/") and path not in models:
                models.append(path)
    bench = design["bench"]
    return design["top"], design["files"], models, bench["files"], bench["top"], bench["timescale"]


def build(out, rtl_dir, jobs, timeout):
    top, files, models, bench_files, bench_top, timescale = bench_sources()
    pkg = [f for f in files if f.endswith("_pkg.sv")]
    rest = [f for f in files if not f.endswith("_pkg.sv")]
    bench_pkg = [f for f in bench_files if f.endswith("_pkg.sv") or f.startswith("model/")]
    bench_rest = [f for f in bench_files if f not in bench_pkg]

    def rtl(f):
        return str(rtl_dir / pathlib.Path(f).relative_to("rtl")) if f.startswith("rtl/") else str(ROOT / f)

    sources = ([rtl(f) for f in pkg] + [str(ROOT / f) for f in bench_pkg] + [rtl(f) for f in models]
               + [rtl(f) for f in rest] + [str(ROOT / f) for f in bench_rest])
    obj = out / "obj"
    command = ["verilator", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", str(obj), "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", bench_top, "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(jobs), "-I" + str(ROOT / "model"), "-I" + str(ROOT / "tb"),
               "-I" + str(rtl_dir), "-I" + str(rtl_dir / "macros")] + sources
    with open(out / "build.log", "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=timeout)
        subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1",
                        "OPT_GLOBAL=-O1", "OBJCACHE="], stdout=log, stderr=subprocess.STDOUT, check=True,
                       timeout=timeout)
    binary = obj / "bench"
    if not binary.exists():
        raise RuntimeError(f"no bench binary in {obj}")
    return binary


def run(binary, plusarg, log_path, period, timeout):
    command = [str(binary), "+verilator+seed+1", plusarg, f"+period_ns={period}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    text = pathlib.Path(log_path).read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    return result.returncode, verdicts, errors


def copy_rtl(dest):
    if dest.exists():
        shutil.rmtree(dest)
    shutil.copytree(ROOT / "rtl", dest)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--faults", required=True, help="JSON list of faults")
    parser.add_argument("--out", required=True, help="output folder, emptied first")
    parser.add_argument("--jobs", type=int, default=4, help="C++ compile jobs of each build")
    parser.add_argument("--period", default="0.909", help="core_clk period in ns, as sign-off's runs apply it")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each build and each run")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    faults = json.loads(pathlib.Path(args.faults).read_text())
    if not faults:
        print("bench_faults: FAIL, the fault list is empty")
        return 1

    failures = 0
    try:
        # the RTL as it stands must pass every named run
        base = out / "design"
        base.mkdir()
        copy_rtl(base / "rtl")
        binary = build(base, base / "rtl", args.jobs, args.timeout)
        for plusarg in sorted({f["run"] for f in faults}):
            name = plusarg.lstrip("+").replace("=", "_")
            code, verdicts, errors = run(binary, plusarg, base / f"{name}.log", args.period, args.timeout)
            ok = verdicts == ["BENCH PASS"] and code == 0
            print(f"design {plusarg}: {'PASS' if ok else 'FAIL, the RTL as it stands must pass'} "
                  f"({verdicts[-1] if verdicts else 'no BENCH line'}, exit {code})")
            failures += not ok

        for fault in faults:
            folder = out / fault["name"]
            folder.mkdir()
            copy_rtl(folder / "rtl")
            target = folder / "rtl" / pathlib.Path(fault["file"]).relative_to("rtl")
            lines = target.read_text().split("\n")
            hits = [i for i, line in enumerate(lines) if line.strip() == fault["old"].strip()]
            if len(hits) != 1:
                print(f"{fault['name']}: FAIL, the line is found {len(hits)} times in {fault['file']}")
                failures += 1
                continue
            indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
            lines[hits[0]] = indent + fault["new"].strip()
            target.write_text("\n".join(lines))
            binary = build(folder, folder / "rtl", args.jobs, args.timeout)
            code, verdicts, errors = run(binary, fault["run"], folder / "run.log", args.period, args.timeout)
            seen = [e for e in errors if fault["error"] in e]
            caught = bool(verdicts) and verdicts[-1].startswith("BENCH FAIL") and seen
            where = f"{fault['file']} line {hits[0] + 1}"
            if caught:
                print(f"{fault['name']} ({where}): caught by {fault['run']}: {seen[0]}")
            elif verdicts and verdicts[-1] == "BENCH PASS":
                print(f"{fault['name']} ({where}): FAIL, {fault['run']} passes the fault")
            else:
                print(f"{fault['name']} ({where}): FAIL, {fault['run']} gave "
                      f"{verdicts[-1] if verdicts else 'no BENCH line'} (exit {code}) without the error "
                      f"'{fault['error']}'; first error: {errors[0] if errors else 'none'}")
            failures += not caught
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError, RuntimeError, KeyError) as exc:
        print(f"bench_faults: FAIL, {type(exc).__name__}: {exc}")
        return 1

    print(f"bench_faults: {'PASS' if failures == 0 else 'FAIL'} ({len(faults)} faults, {failures} failures)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
