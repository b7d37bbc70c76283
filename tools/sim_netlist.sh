#!/usr/bin/env bash
set -euo pipefail
list=$1
top=$2
shift 2
exec poppy sim --threads "${THREADS:-4}" --seed "${SEED:-1}" -nospecify -f "$list" --top "$top" "$@"
