#!/usr/bin/env bash
# usage: ci_step.sh KEY COMMAND...
# runs one CI step, logs it under $BUILD/ci, and judges it against the own keys of signoff/pending
set -uo pipefail
key="$1"
shift
build="${BUILD:-build}"
mkdir -p "$build/ci"
log="$build/ci/$key.log"

listed=0
if [ -f signoff/pending ] && grep -Eq "^$key[[:space:]]" signoff/pending; then
  listed=1
fi

start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ] && [ $listed -eq 0 ]; then
  echo "PASS $key (${seconds} s)"
  echo "pass $key" >>"$build/ci/results"
elif [ $status -ne 0 ] && [ $listed -eq 1 ]; then
  echo "MISS $key (listed in signoff/pending, ${seconds} s)"
  tail -n 5 "$log" | sed 's/^/    /'
  echo "miss $key" >>"$build/ci/results"
elif [ $status -eq 0 ]; then
  echo "FAIL $key passes but is still listed in signoff/pending"
  echo "fail $key" >>"$build/ci/results"
else
  echo "FAIL $key (exit $status, ${seconds} s)"
  tail -n 20 "$log" | sed 's/^/    /'
  echo "fail $key" >>"$build/ci/results"
fi
exit 0
