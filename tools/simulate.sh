#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate.sh : one testbench run in Poppy
# ----------------------------------------------------------------------------

# usage: tools/simulate.sh SOURCES.f TOP [PLUSARGS...]
set -u
sources=$1
top=$2
shift 2
exec poppy sim -f "$sources" --top "$top" --timescale 1ns/1ps --threads 1 "$@"
