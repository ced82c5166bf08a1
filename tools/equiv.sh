#!/bin/bash
# Equivalence of a level's last netlist with its RTL
# equiv.sh WORK TOP NETLIST STAGES "BLACKBOXES" "LIBERTY" RTL...
set -euo pipefail

work=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
blackboxes=$5
liberty=$6
shift 6

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Scan chains
# With scan_en held low the chains differ from the RTL only at scan_out,
# which the RTL ties low, and at the partitions' scan_in pins, which the
# top's RTL ties low. The reference loses scan_out, and the netlist's copy
# makes it a wire and ties those pins low again.
remove_ports=()
if grep -q "output.* scan_out;" "$netlist"; then
    remove_ports=(--remove-port scan_out)
fi
python3 "$(dirname "$0")/equiv_scan.py" "$netlist" "$work/in/net.v" $blackboxes
cd "$work"

# Reference
lib_options=()
for lib in $liberty; do
    lib_options+=(--lib "$lib")
done
box_options=()
for box in $blackboxes; do
    box_options+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" "${remove_ports[@]}" -o in/ref.v --findings in/findings.txt "$@" \
    > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# The synthesis stages guide the search only where they define every module,
# so the black boxes' ports are added to each stage. Hints are never taken
# as proof, so this cannot hide a difference.
if [ -n "$blackboxes" ]; then
    for stage in in/stages/*.v; do
        cat in/ref.v.boxes >> "$stage"
    done
fi

# Job
# Both clocks are listed, which needs control_rule off, so glitches and
# crossings are left to sign-off. The test controls are held at their
# functional values.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in $liberty; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: ${EQUIV_THREADS:-8}"
    echo "budget_wall_s: 1800"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > job.yaml

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equivalence: $top: exit $status (2 is no answer within the budget), wall and threads:"
    grep -o '"resources":{[^}]*}' report.json || echo "equivalence: no report written"
fi

# The verdict in the project's words, for the pending gate
case "$status" in
    0) verdict=equivalent ;;
    1) verdict=different ;;
    2) verdict=undecided ;;
    3|4) verdict=refused ;;
    *) verdict=failed ;;
esac
echo "$verdict" > verdict
exit $status
