#!/bin/sh
# Run a check on a bad input and require it to fail

# A case that needs the check to run to its end gives --status 1, because a
# check that stops on a missing input exits 2.
expected=""
if [ "$1" = "--status" ]; then
  expected=$2
  shift 2
fi
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
echo "case $name: $*"
"$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL case $name: the check passed a bad input (log in $log)"
  exit 1
fi
if ! grep -q "^FAIL" "$log"; then
  echo "FAIL case $name: exit $status without a FAIL line (log in $log)"
  exit 1
fi
grep "^FAIL" "$log" | head -4 | sed 's/^/  /'
if [ -n "$expected" ] && [ $status -ne "$expected" ]; then
  echo "FAIL case $name: exit $status, where the check must run and miss with exit $expected"
  exit 1
fi
echo "PASS case $name: the check failed as it must, exit $status"
