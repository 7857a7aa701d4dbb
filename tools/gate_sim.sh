#!/bin/bash
# Gate-level simulation
set -euo pipefail

# Run a file list from an unknown start in four states, with the cells' timing off
file_list=$1
top=$2
shift 2
exec poppy sim -nospecify --threads 1 -f "$file_list" --top "$top" "$@"
