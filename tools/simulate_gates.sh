#!/usr/bin/env bash
# usage: tools/simulate_gates.sh TOP FILE_LIST [PLUSARGS...]
# zero-delay four-state simulation of a netlist with the kit's cell models
set -euo pipefail

top=$1
file_list=$2

exec poppy sim --timescale 1ns/1ps -nospecify --threads 4 -f "$file_list" --top "$top" "${@:3}"
