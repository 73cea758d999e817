#!/bin/sh
# Content stamp

# Rewrite the stamp only when the inputs' content changes, so that make reruns
# a stage on a new hash and never on a new date alone.
stamp=$1
shift
new=$stamp.new
: > "$new"
while [ $# -gt 0 ]; do
  if [ "$1" = "-s" ]; then
    echo "value $2" >> "$new"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "stamp: input $1 is missing" >&2
    rm -f "$new"
    exit 1
  fi
  sha256sum "$1" >> "$new"
  shift
done
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
