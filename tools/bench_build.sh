#!/bin/bash
# usage: tools/bench_build.sh OBJ_DIR TOP_MODULE [options and files]
set -eu
obj=$1
top=$2
shift 2

# Poppy's Verilator-compatible front end, with the options that the sign-off bench build uses
exec poppy verilate --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-ASSIGNIN \
  --top-module "$top" -Mdir "$obj" "$@"
