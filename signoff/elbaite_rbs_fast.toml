# The fast speed grade (the specification, section Speed grades): the one
# layout of signoff/elbaite_rbs.toml, judged with clk_rx at 769 ps and clk_cfg
# at 1,538 ps. Its design description is that of the base grade with the fast
# clocks (scripts/design_fast.py), so that sign-off's bench, workload,
# gate-level simulation, power and drop run at the fast grade too.
include = ["signoff/elbaite_rbs.limits.toml", "signoff/elbaite_rbs.constraints.toml", "signoff/elbaite_rbs.logic.toml", "signoff/elbaite_rbs.power.toml"]
name = "elbaite_rbs_fast"
design = "design_fast.json"
patience = 3

[files]
synth = "build/elbaite_rbs/synth.v"
def = "build/elbaite_rbs/6_final.def"
gds = "build/elbaite_rbs/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "fast" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[extra_bench]]
top = "tb_test_mode"
files = ["tb/exception_checks.sv", "tests/test_mode/tb_test_mode.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[rebuilt]]
committed = "views/elbaite_rbs.lef"
built = "build/elbaite_rbs/views/elbaite_rbs.lef"

[[rebuilt]]
committed = "views/elbaite_rbs_*.lib"
built = "build/elbaite_rbs/views/elbaite_rbs_*.lib"

[[rebuilt]]
committed = "views/elbaite_rbs_*.sdc"
built = "build/elbaite_rbs/views/elbaite_rbs_*.sdc"

[[goal]]
figure = "period_clk_rx_ns"
max = 0.769

[[goal]]
figure = "period_clk_cfg_ns"
max = 1.538
