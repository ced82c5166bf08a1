#!/bin/bash
# Cases of the equivalence gate: bash tests/cases/equiv_gate_cases.sh WORK
set -u
work=$1
gate="$(dirname "$0")/../../checks/equiv_gate.sh"
mkdir -p "$work"
printf 'equiv_top  undecided at its budget\n' > "$work/pending"

failed=0
# verdict, row, expected exit
while read -r verdict row expected; do
    if [ "$verdict" = none ]; then
        rm -f "$work/verdict"
    else
        echo "$verdict" > "$work/verdict"
    fi
    got=0
    bash "$gate" "$work/verdict" "$row" "$work/pending" > "$work/out" 2>&1 || got=$?
    [ "$got" -ne 0 ] && got=1
    if [ "$got" = "$expected" ]; then
        echo "PASS: $verdict for $row exits $got: $(cat "$work/out")"
    else
        echo "FAIL: $verdict for $row exits $got, expected $expected: $(cat "$work/out")"
        failed=1
    fi
done <<'CASES'
equivalent equiv_top 0
undecided equiv_top 0
undecided equiv_channel 1
different equiv_top 1
refused equiv_top 1
failed equiv_top 1
none equiv_top 1
CASES
exit $failed
