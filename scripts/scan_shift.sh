#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--fault] [NETLIST]
# --fault cuts the link into the last flop of chain 7 in a copy of the
# netlist, and the run exits 1 only if chain 7 is among those that miss
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/elbaite_rbs
mode=normal
if [ "${1:-}" = "--fault" ]; then
  mode=fault
  shift
fi
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$build/6_final.v
  [ -f "$netlist" ] || netlist=$build/5_place.v
fi
chains=$build/reports/chains.txt
out=$root/build/checks/scan_shift/$mode
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$chains" ] || fail "no chain report at $chains"
rm -rf "$out"
mkdir -p "$out"
echo "scan_shift: $netlist"

# chain lengths from the stitch report
lengths=()
while read -r word index root_cell flops rest; do
  [ "$word" = "chain" ] || continue
  lengths[index]=$flops
done < "$chains"
[ ${#lengths[@]} -eq 20 ] || fail "the stitch report lists ${#lengths[@]} chains, the testbench drives 20"
grep -q "output \[19:0\] scan_out;" "$netlist" || fail "the netlist has no 20-bit scan_out"

# The kit has behavioural models for RVT alone. The LVT and SLVT cells have
# the same logic, so a copy of the netlist names their RVT twins.
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$out/netlist.v"

if [ $mode = fault ]; then
  last=$(awk '$1 == "chain" && $2 == 7 { print $NF }' "$chains" | sed 's/\\//g')
  python3 - "$out/netlist.v" "$last" <<'CUT'
import re, sys
path, name = sys.argv[1:]
text = open(path).read()
start = text.find("\\" + name + " ")
if start < 0:
    sys.exit("no instance " + name)
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit("no SI pin on " + name)
open(path, "w").write(text[:start] + cell + text[end:])
CUT
  echo "scan_shift: fault planted, chain 7 cut ahead of $last"
fi

{
  echo "$out/netlist.v"
  ls "$root"/tb/macros/*.sv
  ls "$cells"/asap7sc7p5t_*_RVT_*.v
  echo "$cells/empty.v"
  echo "$root/tests/scan/tb_scan_shift.sv"
} > "$out/files.f"

plusargs=()
for index in "${!lengths[@]}"; do
  plusargs+=("+length$index=${lengths[index]}")
done

status=0
"$root/tools/simulate_gates.sh" tb_scan_shift "$out/files.f" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(ERROR|PASS|FAIL)" "$out/sim.log" | head -25 || true

flops=$(IFS=+; echo $((${lengths[*]})))
longest=$(printf "%s\n" "${lengths[@]}" | sort -n | tail -1)
if ! grep -qE "^(PASS|FAIL)" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  fail "the simulation did not finish, see $out/sim.log"
fi
if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/sim.log"; then
  if [ $mode = fault ] && ! grep -qE "^FAIL.*chains( [0-9]+)* 7( |$)" "$out/sim.log"; then
    echo "scan_shift: FAIL, but the cut in chain 7 was not seen"
    exit 2
  fi
  fail "$(grep -m1 '^FAIL' "$out/sim.log" | cut -c6-), see $out/sim.log"
fi
echo "scan_shift: PASS, 20 chains, $flops flops, longest $longest, every scan_out carried its pattern"
