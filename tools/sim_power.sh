#!/usr/bin/env bash
# Runs the power simulation bench in Poppy, four-state, without specify delays
# Usage: tools/sim_power.sh WORK FILE_LIST TOP [PLUSARGS...], with CELL_MODELS=DIR for other flop and gate models
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
files=$2
top=$3
shift 3

poppy sim --top "$top" --threads 2 --build-threads 2 --cache "$work/cache" \
  -DFUNCTIONAL --timescale 1ns/1ps -nospecify \
  -y "${CELL_MODELS:-tests/scan/cells}" -y "$work/cells" +libext+.v +incdir+"$work/gen" \
  -f "$files" "$@"
