#!/usr/bin/env bash
# ============================================================================
# expect_fail.sh    Run an own check on a bad input; pass only if it fails
# ============================================================================
#
# expect_fail.sh NAME LINE LOG -- COMMAND...
#
# Runs COMMAND with its output in LOG. Exits 0 when COMMAND failed and LOG
# holds LINE (a fixed string), and 1 when COMMAND passed or failed without
# that line. An empty LINE, which any log holds, is refused (exit 2).

set -u
if [ $# -lt 5 ] || [ "$4" != "--" ]; then
  echo "usage: expect_fail.sh NAME LINE LOG -- COMMAND..." >&2
  exit 2
fi
name=$1 line=$2 log=$3
if [ -z "$line" ]; then
  echo "MISS  $name has no expected line" >&2
  exit 2
fi
shift 4
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  echo "MISS  $name passed on its bad input (log $log)"
  exit 1
fi
if ! grep -q -F -- "$line" "$log"; then
  echo "MISS  $name failed without '$line' (log $log):"
  tail -n 5 "$log"
  exit 1
fi
echo "ok    $name failed on its bad input: $(grep -m 1 -F -- "$line" "$log")"
