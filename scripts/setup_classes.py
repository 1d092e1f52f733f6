#!/usr/bin/env python3
"""usage: scripts/setup_classes.py [--near PS] FILE...
Groups the setup endpoints that scripts/setup_classes.tcl wrote by mode,
corner and class, and prints for each group the count of failing endpoints,
the worst slack and the total negative slack, with the count under PS (64 by
default, the difference between the grades' clk_rx periods). Classes, the
first that matches:
  port input / port output     a path from or to a port
  crossing FROM>TO             launching and capturing clocks differ
  clock gate enable            the end is a clock gate's enable
  macro read UNIT / write UNIT a path from or to a macro pin
  CLOCK UNIT                   register to register, by the capturing unit,
                               with the ingress's named registers apart
A line that does not parse stops the script."""
import collections
import re
import sys

args = sys.argv[1:]
near = 64.0
if args[:1] == ["--near"]:
    near = float(args[1])
    args = args[2:]
if not args:
    sys.exit(__doc__)

# registers of the ingress named in the plan's classes
NAMED = [
    (r"u_ingress\.entry_(fill|skip)", "queue-state read to ingress fill counts"),
    (r"u_ingress\.issue_ptr", "ingress issue pointer"),
    (r"u_ingress\.lookup_index", "ingress lookup index"),
    (r"u_offset", "offset update"),
    (r"u_descriptor_cache\.(store|slot)", "descriptor slot fill"),
]


def unit(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    parts = [p for p in parts if p.startswith(("u_", "g_"))]
    return ".".join(parts[:2]) if parts else "top"


def classify(end, start, launch, capture):
    if "/" not in start and "." not in start:
        return "port input"
    if "/" not in end and "." not in end:
        return "port output"
    if launch != capture:
        return f"crossing {launch}>{capture}"
    if re.search(r"icg/ENA$|/ENA$", end):
        return "clock gate enable"
    if "u_macro/" in start:
        for pattern, label in NAMED:
            if re.search(pattern, end):
                return f"{capture} {label} (macro read)"
        return f"macro read {unit(start)}"
    if "u_macro/" in end:
        return f"macro write {unit(end)}"
    for pattern, label in NAMED:
        if re.search(pattern, end):
            return f"{capture} {label}"
    return f"{capture} {unit(end)}"


groups = collections.defaultdict(list)
for path in args:
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            try:
                mode, corner, end, start, launch, capture, slack = fields
                slack = float(slack)
            except ValueError:
                sys.exit(f"setup_classes: FAIL, unparsed line {number} of {path}: {line.strip()}")
            groups[(mode, corner, classify(end, start, launch, capture))].append(slack)

print(f"{'mode':8} {'corner':6} {'class':58} {'fail':>5} {'worst':>8} {'TNS':>9} {'<' + str(int(near)):>6}")
for key in sorted(groups, key=lambda k: (k[0], k[1], min(groups[k]))):
    slacks = groups[key]
    failing = [s for s in slacks if s < 0]
    print(f"{key[0]:8} {key[1]:6} {key[2]:58} {len(failing):5d} {min(slacks):8.2f} {sum(failing):9.2f} "
          f"{sum(1 for s in slacks if s < near):6d}")
