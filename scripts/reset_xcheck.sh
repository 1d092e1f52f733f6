#!/usr/bin/env bash
# usage: scripts/reset_xcheck.sh NETLIST [--fault]
# exits 0 on a pass, 1 when a control output is unknown after reset (with
# --fault, only when pw_valid is among them) and 2 when the run gives no verdict
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=normal
netlist=
for word in "$@"; do
  case $word in
    --fault) mode=fault ;;
    *) netlist=$word ;;
  esac
done

verdict() {
  echo "reset_xcheck: $2"
  exit "$1"
}

[ -n "$netlist" ] || verdict 2 "FAIL, no netlist given"
[ -f "$netlist" ] || verdict 2 "FAIL, no netlist at $netlist"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || verdict 2 "FAIL, no cell models in $cells"
out=${RESET_XCHECK_DIR:-$root/build/checks/reset_xcheck}/$mode
rm -rf "$out"
mkdir -p "$out" || verdict 2 "FAIL, cannot write $out"

# The kit has behavioural models for RVT alone. The LVT and SLVT cells have
# the same logic, so a copy of the netlist names their RVT twins.
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$out/netlist.v" \
  || verdict 2 "FAIL, cannot copy $netlist"

# The reset is synchronous, so it reaches out_count as a pin of the gates in
# front of the flop's D. Those pins are tied to their inactive value, which
# leaves the count, and pw_valid with it, unknown from power-up on.
if [ $mode = fault ]; then
  register=u_pcie_path.u_issuer.out_count
  planted=$(python3 - "$out/netlist.v" "$register[" u_pcie_reset.u_select 2> "$out/fault.log" <<'TIE'
import re
import sys

path, register, select = sys.argv[1:]
text = open(path).read()
outputs = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
inactive_output = {"AND": 1, "OR": 0, "NAND": 0, "NOR": 1}

# instances and the driver of each net
instances = {}
driver = {}
for match in re.finditer(r"^ +(\w+) +(\\\S+|\w+) +\((.*?)\);", text, re.S | re.M):
    cell, name, connections = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name

def kind(name):
    return re.match(r"[A-Z]+", instances[name][0]).group(0)

def is_register(name):
    return "DFF" in instances[name][0] or "SDF" in instances[name][0]

# back through buffers and inverters
def trace(net):
    inversions = 0
    while net in driver and kind(driver[net]) in ("BUF", "HB", "INV"):
        cell, pins = instances[driver[net]]
        inversions += kind(driver[net]) == "INV"
        net = pins["A"]
    return net, inversions

select_net = instances["\\" + select][1]["Y"]

# inactive value of a net of the domain's reset, alone or joined with a clear
def inactive(net):
    source, inversions = trace(net)
    if source == select_net:
        return 1 ^ (inversions & 1)
    gate = driver.get(source)
    if gate is None or kind(gate) not in inactive_output:
        return None
    cell, pins = instances[gate]
    if not any(trace(pins[pin])[0] == select_net for pin in pins if pin not in outputs):
        return None
    return inactive_output[kind(gate)] ^ (inversions & 1)

flops = [name for name in instances if name.startswith("\\" + register)]
if not flops:
    sys.exit("no register " + register)
# nearest gates in front of each flop that take the reset
ties = {}
for flop in flops:
    frontier = [instances[flop][1]["D"]]
    seen = set()
    found = False
    for _ in range(4):
        following = []
        for net in frontier:
            gate = driver.get(net)
            if gate is None or gate in seen or is_register(gate):
                continue
            seen.add(gate)
            cell, pins = instances[gate]
            inputs = [pin for pin in pins if pin not in outputs]
            here = {pin: inactive(pins[pin]) for pin in inputs}
            here = {pin: value for pin, value in here.items() if value is not None}
            if here:
                ties.setdefault(gate, {}).update(here)
                found = True
            else:
                following += [pins[pin] for pin in inputs]
        frontier = following
    if not found:
        sys.exit("no reset pin in front of " + flop)

for gate, pins in ties.items():
    start = text.index(" " + gate + " ")
    end = text.index(";", start)
    cell = text[start:end]
    for pin, value in pins.items():
        cell = re.sub(r"\." + pin + r"\([^)]*\)", "." + pin + "(1'b" + str(value) + ")", cell)
    text = text[:start] + cell + text[end:]
open(path, "w").write(text)
print(len(flops), sum(len(pins) for pins in ties.values()))
TIE
  ) || verdict 2 "FAIL, the fault could not be planted: $(tail -1 "$out/fault.log")"
  read -r flops pins <<< "$planted"
  echo "reset_xcheck: fault planted, the reset of $register ($flops flops) tied inactive at $pins pins"
fi

{
  echo "$out/netlist.v"
  ls "$root"/tb/macros/*.sv
  ls "$cells"/asap7sc7p5t_*_RVT_*.v
  echo "$cells/empty.v"
  echo "$root/model/rbs_model_pkg.sv"
  echo "$root/tb/rbs_bench_pkg.sv"
  echo "$root/tb/exception_checks.sv"
  echo "$root/tb/elbaite_rbs_tb.sv"
  echo "$root/tests/xcheck/tb_reset_xcheck.sv"
} > "$out/files.f"

time_limit=900
status=0
timeout $time_limit "$root/tools/simulate_gates.sh" tb_reset_xcheck "$out/files.f" +test=xcheck +period_ns=0.833 \
  > "$out/sim.log" 2>&1 || status=$?
log=$out/sim.log
result=$(grep -E "^XCHECK (PASS|FAIL|ERROR)" "$log" | tail -1)

if [ $status -eq 124 ]; then
  verdict 2 "FAIL, the simulation ran past $time_limit s, see $log"
fi
if [ -z "$result" ]; then
  tail -5 "$log"
  verdict 2 "FAIL, the simulation gave no verdict (exit $status), see $log"
fi
case $result in
  "XCHECK ERROR"*)
    verdict 2 "FAIL, ${result#XCHECK ERROR }, see $log"
    ;;
  "XCHECK FAIL"*)
    names=${result#XCHECK FAIL unknown after reset: }
    if [ $mode = fault ] && ! [[ " $names " == *" pw_valid "* ]]; then
      verdict 2 "FAIL, unknown after reset: ${names// /, }, but not the planted pw_valid, see $log"
    fi
    verdict 1 "FAIL, unknown after reset: ${names// /, }, see $log"
    ;;
esac

if [ $mode = fault ]; then
  verdict 2 "FAIL, the planted fault on pw_valid was not seen, see $log"
fi
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$log"; then
  verdict 2 "FAIL, no control output unknown, but the testbench failed: $(grep -m1 '^BENCH FAIL' "$log"), see $log"
fi
summary=$(grep -oE "[0-9]+ packets, [0-9]+ writes checked" "$log" | tail -1)
verdict 0 "PASS, ${result#XCHECK PASS }, $summary"
