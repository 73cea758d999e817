#!/bin/sh
# Expected failure

# Run a command that must fail and print the given words
words=$1
shift
echo "expect failure: $*"
output=$("$@" 2>&1)
status=$?
echo "$output" | grep -i "fail\|error\|looser" | head -5
if [ $status -eq 0 ]; then
  echo "expect failure: FAILED, the command passed"
  exit 1
fi
if ! echo "$output" | grep -q -- "$words"; then
  echo "expect failure: FAILED, the command failed without '$words'"
  exit 1
fi
echo "expect failure: failed as expected on '$words'"
