"""Lays out a copy of both levels' sign-off IR results with one damaged voltage table, for the IR
budget to catch.

usage: ir_damage.py cut|mangle|empty TOP_RESULTS PARTITION_RESULTS OUT_DIR

cut     the top's VSS table ends in the middle of its last line, as a copy stopped short leaves it
mangle  a line in the middle of the partition's VDD table holds nan for its voltage
empty   the top's VDD table has lost the node of u_port5
"""

import os
import shutil
import sys

DAMAGED = {"cut": ("top", "VSS"), "mangle": ("partition", "VDD"), "empty": ("top", "VDD")}


def damage(fault, lines):
    if fault == "cut":
        return "".join(lines)[:-5]
    if fault == "mangle":
        middle = len(lines) // 2
        fields = lines[middle].rstrip("\n").split(",")
        lines[middle] = ",".join(fields[:-1] + ["nan"]) + "\n"
        return "".join(lines)
    kept = [line for line in lines if not line.startswith("u_port5,")]
    if len(kept) == len(lines):
        sys.exit("ir_damage: the table has no node of u_port5")
    return "".join(kept)


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in DAMAGED:
        sys.exit(__doc__.strip())
    fault, top, partition, out_dir = sys.argv[1:]
    level, rail = DAMAGED[fault]

    shutil.rmtree(out_dir, ignore_errors=True)
    for name, source in (("top", top), ("partition", partition)):
        target = os.path.join(out_dir, name)
        os.makedirs(os.path.join(target, "ir"))
        for entry in ("report.json", "layout"):
            os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(target, entry))
        for table in ("VDD", "VSS"):
            source_table = os.path.abspath(os.path.join(source, "ir", f"{table}.voltage.csv"))
            target_table = os.path.join(target, "ir", f"{table}.voltage.csv")
            if not os.path.isfile(source_table):
                sys.exit(f"ir_damage: {source_table} does not exist")
            if (name, table) != (level, rail):
                os.symlink(source_table, target_table)
                continue
            with open(source_table) as handle:
                lines = handle.readlines()
            with open(target_table, "w") as handle:
                handle.write(damage(fault, lines))
    print(f"ir_damage: {fault} in the {level}'s {rail} table, {out_dir}")


if __name__ == "__main__":
    main()
