#!/usr/bin/env bash
# usage: tools/simulate.sh TOP FILE_LIST [SEED [PLUSARGS...]]
# four-state event simulation; exits non-zero on $error, $fatal or a failed assertion
set -euo pipefail

top=$1
file_list=$2
seed=${3:-1}

exec poppy sim --timescale 1ns/1ps -f "$file_list" --top "$top" --seed "$seed" "${@:4}"
