#!/bin/sh
# Run one check with its log kept. It passes on exit 0 with its own PASS line
# and no FAIL line. With --expect FILE it is run on a faulty case and passes
# only when the check fails and prints every pattern of FILE (extended regular
# expressions, one a line).
expect=
if [ "$1" = --expect ]; then
  expect=$2
  shift 2
fi
log=$1
name=$2
shift 2
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
grep -v '^Warning' "$log"

if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && grep -q '^PASS ' "$log" && ! grep -q '^FAIL ' "$log"; then
    exit 0
  fi
  grep -q '^FAIL ' "$log" || echo "FAIL $name: the check ended without a verdict (exit $status), see $log"
  exit 1
fi

missing=0
while IFS= read -r pattern; do
  [ -n "$pattern" ] || continue
  grep -Eq -- "$pattern" "$log" || { echo "missing: $pattern"; missing=1; }
done < "$expect"
if [ $status -ne 0 ] && [ $missing -eq 0 ]; then
  echo "PASS $name: the check fails on the faulty case, as it must"
  exit 0
fi
echo "FAIL $name: the check did not fail as expected (exit $status), see $log"
exit 1
