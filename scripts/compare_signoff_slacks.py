#!/usr/bin/env python3
"""Hold slacks of the flow against sign-off's, endpoint by endpoint.

usage: compare_signoff_slacks.py ROUTER_SLACKS SIGNOFF_OUT

ROUTER_SLACKS comes from scripts/compare_extraction.tcl (lines of scene,
check, endpoint, startpoint and slack in ps). SIGNOFF_OUT is the folder of a
sign-off run that timed the same layout; its timing/MODE/CORNER/sta.tsv files
list each endpoint's slack in ns. Prints the router's hold slack less
sign-off's for the endpoints that sign-off puts under 30 and under 15 ps.
"""
import os
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def read_router(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"compare_signoff_slacks: FAIL, unparsed line in {path}: {line.strip()}")
            scene, check, endpoint, _, slack = fields
            if check == "min":
                slacks[(scene, endpoint.replace("\\", ""))] = float(slack)
    return slacks


def read_signoff(folder, scenes):
    slacks = {}
    for scene in sorted(scenes):
        mode, corner = scene.rsplit("_", 1)
        path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"compare_signoff_slacks: FAIL, no {path}")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) != 7:
                    sys.exit(f"compare_signoff_slacks: FAIL, unparsed line in {path}: {line.strip()}")
                key = (scene, fields[5])
                slack = float(fields[4]) * 1000.0
                slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


def quantile(values, fraction):
    return values[int(round(fraction * (len(values) - 1)))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    router = read_router(sys.argv[1])
    signoff = read_signoff(sys.argv[2], {scene for scene, _ in router})
    both = [(router[key], signoff[key]) for key in router if key in signoff]
    if not both:
        sys.exit("compare_signoff_slacks: FAIL, no endpoint in both lists")
    print(f"endpoints in both lists: {len(both)}; worst hold at sign-off {min(s for _, s in both):.2f} ps")
    for bound in (30.0, 15.0):
        differences = sorted(r - s for r, s in both if s < bound)
        if not differences:
            continue
        print(f"sign-off hold under {bound:.0f} ps: {len(differences)} endpoints, router less sign-off: "
              f"median {quantile(differences, 0.5):+.2f}, 99th percentile {quantile(differences, 0.99):+.2f}, "
              f"range {differences[0]:+.2f} to {differences[-1]:+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
