#!/usr/bin/env bash
set -euo pipefail

# opt_mem reports a memory whose every write port is gone as const-x lanes and
# removes it, so every read of it returns 0 in the netlist. No memory of the
# lane is meant to be unwritten, so such a line means synthesis lost live logic.
status=0
for log in "$@"; do
  lost=$(grep -o '[^ ]*: removing const-x lane' "$log" | sed 's/: removing const-x lane$//' | sort -u || true)
  [ -f "$log" ] || { echo "$log: no synthesis log" >&2; status=1; continue; }
  if [ -n "$lost" ]; then
    echo "$log: memories removed as never written:" >&2
    echo "$lost" | sed 's/^/  /' >&2
    status=1
  fi
done
exit $status
