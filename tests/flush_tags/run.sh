#!/usr/bin/env bash
# usage: tests/flush_tags/run.sh verilator|event FOLDER SOURCE...
# FLUSH_TAGS holds the runs as words such as case=cut_read (make reads them from tests/cases/flush_tags.txt)
set -uo pipefail

mode=$1
out=$2
shift 2
sources=("$@")
top=tb_flush_tags
mkdir -p "$out"

if [ -z "${FLUSH_TAGS// /}" ]; then
  echo "no flush tag runs given"
  exit 1
fi

case $mode in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
      --x-initial unique --x-assign unique -j "${FLUSH_TAGS_THREADS:-3}" --top-module $top -Mdir "$out/obj" "${sources[@]}" \
      > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; echo "flush tags: bench not built"; exit 1; }
    ;;
  event)
    printf "%s\n" "${sources[@]}" > "$out/files.f"
    ;;
  *)
    echo "usage: $0 verilator|event FOLDER SOURCE..."
    exit 2
    ;;
esac

failures=0
errors=0
total=0
for run in $FLUSH_TAGS; do
  total=$((total + 1))
  log=$out/run.$run.log
  status=0
  # shellcheck disable=SC2046
  if [ "$mode" = verilator ]; then
    "$out/obj/V$top" +verilator+seed+1 +verilator+error+limit+100 $(echo "+${run//,/ +}") > "$log" 2>&1 || status=$?
  else
    tools/simulate.sh $top "$out/files.f" 1 $(echo "+${run//,/ +}") > "$log" 2>&1 || status=$?
  fi
  if grep -q "^BENCH FAIL at .*: bench:" "$log" || ! grep -q "^BENCH \(PASS\|FAIL [0-9]\)" "$log"; then
    # the case never reached the state it was written for, so it proves nothing either way
    errors=$((errors + 1))
    echo "$run: not run as written"
    grep -m5 "BENCH FAIL\|%Error" "$log" | sed 's/^/  /'
  elif [ "$status" -eq 0 ] && grep "^BENCH " "$log" | tail -1 | grep -q "^BENCH PASS$"; then
    echo "$run: PASS"
  else
    failures=$((failures + 1))
    echo "$run: FAIL"
    grep "^BENCH FAIL at" "$log" | sed 's/^/  /'
  fi
done

echo "flush tags: $failures of $total fail, $errors not run as written"
[ $failures -eq 0 ] && [ $errors -eq 0 ]
