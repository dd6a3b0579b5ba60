#!/usr/bin/env bash
# ============================================================================
# eco_splice_bad.sh    The ECO's DEF splice on good and bad inputs
# ============================================================================
#
# flow/eco_splice.py takes the nets that the scratch routing session routed
# into the patched DEF. On the small DEFs of tests/cases it must splice the
# good pair (one new net and one released net routed, one diode added, the
# held net's patch read), and fail on three bad inputs: a cell that moved,
# a net left without wires, and a held net routed without being released.
set -u
out=${1:?folder}
mkdir -p "$out"
S=flow/eco_splice.py
C=tests/cases
fail() { echo "ECO SPLICE FAIL: $1"; exit 1; }

python3 $S splice --def $C/eco_splice_patched.def --routed $C/eco_splice_routed.def \
  --released $C/eco_splice_released.txt --out "$out/good.def" > "$out/good.log" 2>&1 \
  || fail "the good pair was refused ($out/good.log)"
grep -q "2 nets routed, 1 of them released, 1 diodes added" "$out/good.log" \
  || fail "the good pair gave $(cat "$out/good.log")"
grep -q "ANTENNA_1 A ) + USE SIGNAL" "$out/good.def" || fail "the diode's net was not taken"
python3 $S rects --def $C/eco_splice_patched.def --out "$out/rects.tsv" > /dev/null 2>&1 \
  || fail "patches not read"
[ "$(cat "$out/rects.tsv")" = "$(printf 'kept\tMetal2\t1100\t3430\t1300\t4000')" ] \
  || fail "patch read as $(cat "$out/rects.tsv")"

for bad in moved open; do
  if python3 $S splice --def $C/eco_splice_patched.def --routed $C/eco_splice_routed_$bad.def \
       --released $C/eco_splice_released.txt --out "$out/$bad.def" > "$out/$bad.log" 2>&1; then
    fail "the bad input with a $bad net or cell was spliced"
  fi
done
if python3 $S splice --def $C/eco_splice_patched.def --routed $C/eco_splice_routed.def \
     --out "$out/unreleased.def" > "$out/unreleased.log" 2>&1; then
  fail "a held net routed without release was spliced"
fi
echo "ECO SPLICE PASS: the good pair spliced; a moved cell, an unrouted net and an unreleased net refused"
