#!/usr/bin/env bash
# The coupling bound of the nets over the tiles: no path through a tile pin may
# fail in a crosstalk session, and a session line that can't be read fails.
set -euo pipefail
log=$1
line=$(grep -a '^crosstalk' "$log" || true)
if [ -z "$line" ]; then
  echo "FAIL  coupling bound: no session line in $log"
  exit 1
fi
if ! [[ $line =~ through\ tile\ pins\ worst\ (-?[0-9.]+|inf)\ ps,\ ([0-9]+)\ of\ ([0-9]+)\ failing ]]; then
  echo "FAIL  coupling bound: unread line in $log: $line"
  exit 1
fi
if [ "${BASH_REMATCH[2]}" -ne 0 ]; then
  echo "FAIL  coupling bound: ${BASH_REMATCH[2]} paths through the tile pins fail ($log)"
  exit 1
fi
echo "pass  coupling bound: no path through the tile pins fails, worst ${BASH_REMATCH[1]} ps ($log)"
