#!/usr/bin/env bash
# Run a check, and let it fail only where signoff/pending lists it
key="$1"
shift
if "$@"; then
  exit 0
fi
if [ -f signoff/pending ] && grep -q "^${key}[[:space:]]" signoff/pending; then
  echo "ci: $key failed and is a listed miss: $(grep "^${key}[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"
  exit 0
fi
echo "ci: $key failed and signoff/pending does not list it"
exit 1
