#!/bin/sh
# Trunk repair rounds
# Usage: trunk_rounds.sh BUILD OPENROAD-COMMAND...
set -e
build=$1
shift
round=2
last=$build/trunks_1.odb
test -f "$last" || { echo "trunk rounds: no $last"; exit 1; }
# Run each round in a session of its own until one says it is done, then
# take the last database written
while :; do
  log=$build/trunks_$round.log
  TRUNK_ROUND=$round sh flow/lib/run.sh "trunk routing, round $round" "$log" "$@" flow/lib/drt_trunks_round.tcl
  grep "^drt_trunks:" "$log"
  if grep -q '^drt_trunks: done' "$log"; then
    break
  fi
  last=$build/trunks_$round.odb
  test -f "$last" || { echo "trunk rounds: round $round wrote no $last"; exit 1; }
  round=$((round + 1))
done
cp "$last" "$build/trunks.odb.tmp"
mv "$build/trunks.odb.tmp" "$build/trunks.odb"
