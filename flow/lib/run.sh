#!/bin/sh
# Stage runner

# Run one stage into its log, and show the log's end if it fails
stage=$1
log=$2
shift 2
echo "$stage: started, log in $log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  echo "$stage: done in $(( $(date +%s) - start )) s"
else
  tail -30 "$log"
  echo "$stage: FAILED, see $log"
  exit 1
fi
