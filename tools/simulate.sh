#!/usr/bin/env bash
# ============================================================================
# simulate.sh
# Four-state bench run with the simulator
# ============================================================================
# simulate.sh [--gates] TOP FILE_LIST [INCLUDE_DIR...]
set -euo pipefail

options=()
if [[ $1 == --gates ]]; then
  options+=(-nospecify)
  shift
fi
top=$1
list=$2
shift 2
for dir in "$@"; do
  options+=(-I "$dir")
done

exec poppy sim -f "$list" --top "$top" --threads "${THREADS:-4}" "${options[@]}"
