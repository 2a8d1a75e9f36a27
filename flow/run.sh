#!/bin/sh
log=$1
shift
start=$(date +%s)
if "$@" >> "$log" 2>&1; then
  echo "$(basename "$log" .log): $(( $(date +%s) - start )) s, $*" >> "${log%.log}.time"
else
  status=$?
  tail -n 40 "$log"
  echo "failed with status $status, see $log"
  exit $status
fi
