#!/usr/bin/env bash
# Simulation hook for the benches in Poppy
# Called as sim_hook.sh FILE_LIST TOP BUILD_DIR PLUSARGS..., it prints the
# bench's output and exits as Poppy does (1 on $error).
set -euo pipefail

file_list=$1
top=$2
build=$3
shift 3
simulator=${SIM:-poppy}
command -v "$simulator" > /dev/null || { echo "sim_hook.sh: no $simulator" >&2; exit 1; }
mkdir -p "$build"

# Run in four states from X, with the cell models as the file list gives them
exec timeout "${TIME_LIMIT:-1800}" "$simulator" sim -f "$file_list" --top "$top" --seed "${SEED:-1}" \
  --cache "$build/poppy" "$@"
