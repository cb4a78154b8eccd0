#!/bin/bash
# runs a tool on a flow script for the speed grade in GRADE, reading the
# script, its last argument, through flow/grade.tcl
set -e
if [ -z "$GRADE" ]; then
  echo "grade_run: GRADE is not set" >&2
  exit 2
fi
script=${!#}
set -- "${@:1:$#-1}"
if [ ! -f "$script" ]; then
  echo "grade_run: no script $script" >&2
  exit 2
fi
dir=$(cd "$(dirname "$0")/.." && pwd)
GRADE_SCRIPT=$script exec "$@" "$dir/flow/grade.tcl"
