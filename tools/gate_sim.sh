#!/usr/bin/env bash
# Four-state simulation hook for netlists with the kit's cell models: FILE_LIST TOP SEED [PLUSARGS...],
# THREADS from the environment. Specify blocks are off, so cells switch in zero time.
set -euo pipefail
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads "${THREADS:-4}" -nospecify "$@"
