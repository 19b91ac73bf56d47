#!/usr/bin/env bash
# closing line of a CI run from the step results
set -uo pipefail
results="${BUILD:-build}/ci/results"
if [ ! -s "$results" ]; then
  echo "no CI step ran"
  exit 1
fi
passed=$(grep -c '^pass ' "$results")
missed=$(grep -c '^miss ' "$results")
failed=$(grep -c '^fail ' "$results")
echo "listed misses: $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
