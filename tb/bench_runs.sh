#!/usr/bin/env bash
# usage: tb/bench_runs.sh verilator|event|epochs|xcheck|test_mode FOLDER SOURCE...
# BENCH_RUNS holds the runs as words such as test=random,seed=2 (make reads them from tests/cases/bench_runs.txt)
set -uo pipefail

mode=$1
out=$2
shift 2
sources=("$@")
top=elbaite_rbs_tb
period=+period_ns=0.833
mkdir -p "$out"
rm -f "$out/failed"

verdict() {
  local log=$1 name=$2 status=$3 seconds=$4
  if [ "$status" -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && grep "^BENCH " "$log" | tail -1 | grep -q "^BENCH PASS$"; then
    printf "%-22s pass %6.1f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf "%-22s FAIL %6.1f s  %s\n" "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log")"
    echo "$name" >> "$out/failed"
  fi
}

plusargs() {
  echo "+${1//,/ +} $period"
}

one() {
  local name=$1 log=$2 status=0 start
  shift 2
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1 || status=$?
  verdict "$log" "$name" "$status" "$(echo "$(date +%s.%N) - $start" | bc)"
}

case $mode in
  verilator | event)
    if [ -z "${BENCH_RUNS// /}" ]; then
      echo "no bench runs given"
      exit 1
    fi
    ;;
esac

case $mode in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
      --x-initial unique --x-assign unique -j 4 --top-module $top -Mdir "$out/obj" "${sources[@]}" \
      > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
    for run in $BENCH_RUNS; do
      # shellcheck disable=SC2046
      one "$run" "$out/run.$run.log" "$out/obj/V$top" +verilator+seed+1 $(plusargs "$run")
    done
    ;;
  event)
    printf "%s\n" "${sources[@]}" > "$out/files.f"
    for run in $BENCH_RUNS; do
      # shellcheck disable=SC2046
      one "$run" "$out/run.$run.log" tools/simulate.sh $top "$out/files.f" 1 $(plusargs "$run")
    done
    ;;
  epochs)
    # the simulator's parameter option reaches only the top, so a configuration sets dut's parameter
    for entries in $BENCH_EPOCH_ENTRIES; do
      printf "config epochs_%s;\n  design %s;\n  instance %s.dut use #(.EPOCH_ENTRIES(%s));\nendconfig\n" \
        "$entries" $top $top "$entries" > "$out/epochs_$entries.sv"
      printf "%s\n" "${sources[@]}" "$out/epochs_$entries.sv" > "$out/epochs_$entries.f"
      # shellcheck disable=SC2046
      one "EPOCH_ENTRIES=$entries" "$out/run.$entries.log" tools/simulate.sh "epochs_$entries" "$out/epochs_$entries.f" 1 \
        $(plusargs test=workload)
    done
    ;;
  xcheck)
    printf "%s\n" "${sources[@]}" > "$out/files.f"
    # shellcheck disable=SC2046
    one test=xcheck "$out/run.log" tools/simulate.sh $top "$out/files.f" 1 $(plusargs test=xcheck)
    ;;
  test_mode)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
      --x-initial unique --x-assign unique -j 4 --top-module tb_test_mode -Mdir "$out/obj" "${sources[@]}" \
      > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
    one seed=1 "$out/run.log" "$out/obj/Vtb_test_mode" +verilator+seed+1 +seed=1 $period
    ;;
  *)
    echo "usage: $0 verilator|event|epochs|xcheck|test_mode FOLDER SOURCE..."
    exit 2
    ;;
esac

if [ -f "$out/failed" ]; then
  echo "failed: $(tr '\n' ' ' < "$out/failed")"
  exit 1
fi
