#!/usr/bin/env bash
# four-state run; a gate netlist runs on the kit's cell models with their specify blocks off
set -euo pipefail
filelist=$1
top=$2
shift 2
threads=${SIM_THREADS:-4}
exec poppy sim -f "$filelist" --top "$top" -nospecify --seed 1 --threads "$threads" --build-threads "$threads" "$@"
