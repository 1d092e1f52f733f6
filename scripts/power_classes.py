#!/usr/bin/env python3
"""Power of one sign-off run by class of instance, and of each macro.

usage: power_classes.py SIGNOFF_OUT [ACTIVITY_TCL]

Reads SIGNOFF_OUT/report.json and SIGNOFF_OUT/power/instances.tsv, which the
power check writes, and prints internal plus switching power by class, the
leakage of the cells, and each macro's figure from its Liberty. With the activity file of
the same run, the share of time that each macro port's enable is high is
printed as well.
"""
import csv
import json
import re
import sys
from collections import defaultdict

MACRO_ROLES = [
    (r"g_queue\[\d+\]\.u_queue", "command queue"),
    (r"u_staging\.g_lane", "staging lane"),
    (r"u_queue_state", "queue state"),
    (r"u_descriptor_cache", "descriptor bank"),
    (r"u_orderer\.g_bank", "record bank"),
]


def role_of(name):
    for pattern, role in MACRO_ROLES:
        if re.search(pattern, name):
            return role
    return None


def class_of(name, cell):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if cell.startswith("TIE"):
        return "tie cells"
    if re.match(r"hold\d+$", name):
        return "hold delay cells"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|clock_)", name) or re.search(r"u_\w+_clock\.", name):
        return "clock network"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "logic"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    with open(f"{folder}/report.json") as handle:
        figures = json.load(handle)["figures"]
    dynamic = defaultdict(float)
    leakage = 0.0
    macros = defaultdict(list)
    rows = 0
    with open(f"{folder}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            internal = float(row["internal_w"]) * 1e3
            switching = float(row["switching_w"]) * 1e3
            kind = class_of(row["instance"], row["cell"])
            if kind == "macros":
                macros[role_of(row["instance"])].append(float(row["total_w"]) * 1e3)
                continue
            leakage += float(row["leakage_w"]) * 1e3
            dynamic[kind] += internal + switching
    if not rows or None in macros:
        print("power_classes: FAIL, no instances or a macro of no known role")
        return 1

    total = figures["power_mw"]
    fixed = figures["macro_power_mw"] - sum(sum(values) for values in macros.values())
    print(f"power_mw {total:.1f} (sign-off's figure)")
    print(f"  macros, fixed figure of the limits   {fixed:7.1f} mW")
    modelled = sum(sum(values) for values in macros.values())
    print(f"  {'macros, their Liberty':<36} {modelled:7.1f} mW")
    for kind in ("registers", "clock network", "logic", "hold delay cells", "tie cells"):
        print(f"  {kind:<36} {dynamic[kind]:7.1f} mW")
    print(f"  {'leakage of the cells':<36} {leakage:7.1f} mW")
    rest = total - fixed - modelled - sum(dynamic.values()) - leakage
    print(f"  {'not accounted for':<36} {rest:7.1f} mW")
    print("macro power of the Liberty, each")
    for role, values in sorted(macros.items()):
        print(f"  {role:<16} {len(values):2d} x {sum(values) / len(values):5.2f} mW = {sum(values):6.1f} mW")

    if len(sys.argv) > 2:
        print("enable high, share of the workload")
        pattern = re.compile(r'^set "::so::activity\((.*u_macro)\.(ce_in|wen_in|ren_in)\)" \{(\S+) (\S+)\}')
        shares = defaultdict(list)
        with open(sys.argv[2]) as handle:
            for line in handle:
                found = pattern.match(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    shares[(role_of(name), found.group(2))].append(float(found.group(4)))
        if not shares:
            print("power_classes: FAIL, no macro enable in the activity file")
            return 1
        for (role, pin), values in sorted(shares.items()):
            print(f"  {role:<16} {pin:<7} {min(values):.3f} to {max(values):.3f} over {len(values)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
