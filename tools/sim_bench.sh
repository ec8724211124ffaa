#!/usr/bin/env bash
# ============================================================================
# sim_bench.sh : one testbench run in the four-state simulator
# ============================================================================
set -euo pipefail

FILES=$1
shift
exec poppy sim --timescale 1ns/1ps -f "$FILES" --top ccpe_tb "$@"
