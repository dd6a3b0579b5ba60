#!/bin/bash
# ============================================================================
# stage_repeat.sh    One flow stage rerun under environments of several sizes
# ============================================================================

# scripts/stage_repeat.sh RESULTS STAGE WORK CORES, from the top of a
# checkout. RESULTS holds the stage's inputs from an earlier run (such as
# 3_3_place_gp.odb for 3_4_place_resized). WORK is emptied.
#
# A Tcl sort of database handles follows their addresses, and those move
# with the size of the environment, so a stage that depends on such an
# order changes its result when an unrelated variable changes. The stage
# runs once per size in STAGE_PADDING (bytes of one extra variable), and
# its database must come out the same every time. A pass covers only the
# sizes tried.

set -uo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 RESULTS STAGE WORK CORES" >&2
  exit 2
fi

results=$(realpath -e "$1") || { echo "FAIL  no results folder $1"; exit 1; }
stage=$2
work=$(realpath -m "$3")
cores=$4
padding=${STAGE_PADDING:-0 16 48}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
config=$PWD/flow/config.mk

if [ ! -f "$config" ]; then
  echo "FAIL  $config is missing, so this is not the top of a checkout"
  exit 1
fi
if ! [[ $stage =~ ^([0-9])_([0-9])_[a-z_]+$ ]]; then
  echo "FAIL  $stage is not a numbered step such as 3_4_place_resized"
  exit 1
fi
major=${BASH_REMATCH[1]}
minor=${BASH_REMATCH[2]}

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Results of earlier steps are linked, never copied over. Anything that the
# stage writes is left out, so it cannot write through a link.
earlier() {
  local name=$1
  [[ $name =~ ^([0-9])_([0-9])_ ]] && {
    (( BASH_REMATCH[1] < major || (BASH_REMATCH[1] == major && BASH_REMATCH[2] < minor) ))
    return
  }
  [[ $name =~ ^([0-9])_ ]] && { (( BASH_REMATCH[1] < major )); return; }
  [[ $name == clock_period.txt || $name == mem.json ]]
}

inputs=()
for path in "$results"/*; do
  name=$(basename "$path")
  if earlier "$name"; then
    inputs+=("$name")
  fi
done
if [ ${#inputs[@]} -eq 0 ]; then
  echo "FAIL  $results holds no results of a step before $stage"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
first=""
for size in $padding; do
  run=$work/pad_$size
  run_results=$run/flow/results/ihp-sg13g2/dabchick_enc/base
  rm -rf "$run"
  mkdir -p "$run_results"
  for name in "${inputs[@]}"; do
    ln -s "$results/$name" "$run_results/$name"
  done

  STAGE_REPEAT_PAD=$(head -c "$size" /dev/zero | tr '\0' x) \
    make --no-print-directory --file="$flow_home/Makefile" \
      DESIGN_CONFIG="$config" WORK_HOME="$run/flow" FLOW_VARIANT=base \
      NUM_CORES="$cores" "do-$stage" > "$run/stage.log" 2>&1
  code=$?
  if [ $code -ne 0 ] || [ ! -s "$run_results/$stage.odb" ]; then
    echo "FAIL  padding $size: $stage stopped with code $code, see $run/stage.log"
    status=1
    continue
  fi

  sum=$(sha1sum < "$run_results/$stage.odb" | cut -c1-20)
  echo "      padding $size: $stage.odb $sum"
  if [ -z "$first" ]; then
    first=$sum
  elif [ "$sum" != "$first" ]; then
    echo "FAIL  padding $size: $stage.odb differs from the first run ($first)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "STAGE REPEAT PASS $stage: the same database at paddings $padding"
else
  echo "STAGE REPEAT FAIL $stage"
fi
exit $status
