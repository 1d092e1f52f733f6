#!/usr/bin/env python3
"""Writes design_fast.json, the design description of the fast grade, from
design.json: the same sources, bench and flow, with clk_rx at 0.769 ns and
clk_cfg at 1.538 ns as period and target (the specification, section Speed
grades). With --check it compares the committed file instead and fails on
any difference, so that the two descriptions never part."""
import json
import sys

FAST = {"clk_rx": 0.769, "clk_cfg": 1.538}


def fast_description():
    with open("design.json") as f:
        design = json.load(f)
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in FAST:
            clock["period_ns"] = clock["target_ns"] = FAST[clock["port"]]
            seen.add(clock["port"])
    if seen != set(FAST):
        sys.exit(f"design_fast: design.json has no clock {sorted(set(FAST) - seen)}")
    return json.dumps(design, indent=1) + "\n"


text = fast_description()
if sys.argv[1:] == ["--check"]:
    try:
        committed = open("design_fast.json").read()
    except OSError as error:
        sys.exit(f"design_fast: FAIL, {error}")
    if committed != text:
        sys.exit("design_fast: FAIL, design_fast.json differs from design.json with the fast clocks (run scripts/design_fast.py)")
    print("design_fast: PASS, design_fast.json is design.json with the fast grade's clocks")
elif sys.argv[1:]:
    sys.exit("usage: scripts/design_fast.py [--check]")
else:
    with open("design_fast.json", "w") as f:
        f.write(text)
