#!/bin/bash
# Gate of a level's equivalence proof: equiv_gate.sh VERDICT_FILE ROW PENDING_FILE
# Only an undecided proof may stand as pending, and only where the level's
# row lists it. A difference, a refused input, a run that could not finish
# or a missing verdict fails.
set -u
verdict_file=$1
row=$2
pending=$3

verdict=$(cat "$verdict_file" 2>/dev/null || true)
case "$verdict" in
    equivalent)
        echo "PASS $row: equivalent"
        exit 0
        ;;
    undecided)
        if grep -q "^$row " "$pending"; then
            echo "PENDING $row: undecided within the budget (pending: $(grep "^$row " "$pending" | cut -d' ' -f2- | sed 's/^ *//'))"
            exit 0
        fi
        echo "FAIL $row: undecided within the budget, and not listed as pending"
        ;;
    different|refused|failed)
        echo "FAIL $row: the proof ended $verdict"
        ;;
    *)
        echo "FAIL $row: no verdict of the proof"
        ;;
esac
exit 1
