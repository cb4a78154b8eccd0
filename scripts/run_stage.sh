#!/bin/sh
name=$1
log_dir=$2
shift 2
mkdir -p "$log_dir"
start=$(date +%s)
"$@" > "$log_dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$log_dir/$name.seconds"
if [ $status -ne 0 ]; then
  tail -n 40 "$log_dir/$name.log"
  echo "$name failed after $seconds s, log in $log_dir/$name.log"
  exit $status
fi
echo "$name done in $seconds s"
