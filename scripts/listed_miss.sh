#!/usr/bin/env bash
# Run a check, and let it fail only where tb/pending lists it
key="$1"
shift
if "$@"; then
  exit 0
fi
if [ -f tb/pending ] && grep -q "^${key}[[:space:]]" tb/pending; then
  echo "ci: $key failed and is a listed miss: $(grep "^${key}[[:space:]]" tb/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"
  exit 0
fi
echo "ci: $key failed and tb/pending does not list it"
exit 1
