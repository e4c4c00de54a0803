#!/usr/bin/env bash
# run_stage.sh NAME OUTPUT INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists with the hash of the inputs and of
# STAGE_SETTINGS that it was built from.
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

hash=$( { printf '%s\n' "${STAGE_SETTINGS:-}"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$output.hash"
log_dir=$(dirname "$output")/logs
mkdir -p "$log_dir"
log=$log_dir/$name.log
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: FAILED, $output was not written"
  exit 1
fi
echo "$hash" > "$output.hash"
echo "$name: done in $(( $(date +%s) - start )) s"
