#!/bin/sh
log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  echo "$(basename "$log" .log): $(( $(date +%s) - start )) s"
else
  tail -n 30 "$log"
  echo "$(basename "$log" .log): FAILED after $(( $(date +%s) - start )) s, see $log"
  exit 1
fi
