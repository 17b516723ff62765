#!/usr/bin/env bash
# cma equivalence check

set -euo pipefail

# With REFERENCE_NETLIST set, the netlist is compared with that netlist (the ECO against the frozen
# layout's) in every mode, scan included; otherwise with the RTL in functional mode.
if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST RUN_DIR LOG" >&2
    exit 1
fi
reference_netlist=${REFERENCE_NETLIST:+$(realpath "$REFERENCE_NETLIST")}
tools_dir=$(dirname "$(realpath "$0")")
netlist=$(realpath "$1")
run_dir=$2
log=$(realpath -m "$3")
for variable in SLOW_LIB MACRO_LIBS RTL_LIST THREADS; do
    if [ -z "${!variable:-}" ]; then
        echo "equivalence: $variable is not set" >&2
        exit 1
    fi
done
for tool in gatesyn eqcheck python3; do
    command -v $tool > /dev/null || { echo "equivalence: $tool not found" >&2; exit 1; }
done
[ -f "$netlist" ] || { echo "equivalence: no netlist $1" >&2; exit 1; }

budget=900
start=$(date +%s)

# Work in the real folder, since eqcheck refuses a path through a symbolic link
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")
rm -rf "$run_dir/in" "$run_dir/result.txt" "$run_dir/report.json" "$run_dir/eqcheck.log" "$run_dir/run.log"
mkdir -p "$run_dir/in" "$(dirname "$log")"
sources=$(grep -v '^\s*\(#\|$\)' "$RTL_LIST" | while read -r file; do realpath "$file"; done)
libraries=$(realpath "$SLOW_LIB" $MACRO_LIBS)
macros=$(sed -n 's/^ *cell *( *"\?\([A-Za-z0-9_]*\)"\? *).*/\1/p' $MACRO_LIBS)
cd "$run_dir"

quote_list() { printf "'%s', " "$@" | sed 's/, $//'; }
if [ -n "$reference_netlist" ]; then
    [ -f "$reference_netlist" ] || { echo "equivalence: no reference netlist $REFERENCE_NETLIST" >&2; exit 1; }
    echo "equivalence: reference netlist $REFERENCE_NETLIST, netlist $1, scan included"
    cp "$reference_netlist" in/ref.v
    cp "$netlist" in/net.v
    cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: 'cma'
verilog_design2_top: 'cma'
liberty_files: [$(quote_list $libraries)]
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $THREADS
EOF
else
# Write the reference from the RTL, with the SRAMs as boxes and without the scan outputs
echo "equivalence: reference from $(echo "$sources" | wc -l) RTL files"
gatesyn ref --top cma $(printf -- '--lib %s ' $libraries) $(printf -- '--blackbox %s ' $macros) \
    --remove-port scan_out --findings in/ref.findings --threads "$THREADS" -o in/ref.v $sources \
    > in/ref.log 2>&1 || { tail -20 in/ref.log; echo "equivalence: the reference failed"; exit 1; }
if grep -q '^stop' in/ref.findings; then
    grep '^stop' in/ref.findings
    echo "equivalence: the reference was not written"
    exit 1
fi

# Take the scan outputs off a copy of the netlist
# The chains exist only in the layout, so the reference has no source for scan_out.
echo "equivalence: netlist $1 without scan_out"
python3 "$tools_dir/remove_ports.py" "$netlist" in/net.v scan_out

# Write the job
# Registers are paired one to one, since synthesis keeps each under its name, so no reset is needed.
# control_rule is off because the two clocks cross in the register block and the scan chains add
# readers to synchronizer first stages, which scan_en at 0 blocks. test_mode at 0 selects the reset
# synchronizers over their scan bypass.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cma'
verilog_design2_top: 'cma'
liberty_files: [$(quote_list $libraries)]
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget
threads: $THREADS
EOF
fi

# Run the check, with a guard in case the budget is not kept
echo "equivalence: eqcheck on $THREADS threads, budget $budget s, folder $run_dir"
status=0
timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# Keep an excerpt of the log and the counts of the report
python3 - "$status" "$seconds" "$netlist" $libraries > "$log" <<'EOF' || true
import json, re, sys
from collections import Counter

status, seconds, netlist, libraries = int(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4:]
print(f"exit {status}, {seconds} s, netlist {netlist}")
for line in open("run.log", errors="replace"):
    if re.search(r"Verdict|difference|diagnosis|NOT VERIFIED|error", line, re.I):
        print(line.rstrip())
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print("no report")
    sys.exit()
print("claim:", report.get("claim", ""))
counted = report.get("counted", {})
print("counted:", json.dumps(counted))
for design in report.get("designs", []):
    print(f"{design['role']} compare points:", json.dumps(design.get("compare_points", {})))
for difference in report.get("comparison", {}).get("differences", []):
    print("difference:", json.dumps(difference))
print("resources:", json.dumps(report.get("resources", {})))

# Count the instances of cells that no library describes, which the check may drop
cells = set()
for library in libraries:
    cells.update(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', open(library).read(), re.M))
masters = Counter(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open("in/net.v").read(), re.M))
physical = sum(count for master, count in masters.items() if master not in cells and master != "module")
stores = counted.get("stores", [0, 0])
dropped = counted.get("instances_dropped", [0, 0])
print(f"cells without a library view: {physical}")
print(f"dropped: {dropped[1]}")
if status == 0:
    print(f"summary: {stores[1]} registers paired, {counted.get('outputs_compared', 0)} outputs and "
          f"{counted.get('box_pins_compared', 0)} SRAM pins compared, {dropped[1]} physical cells dropped")
EOF

# Judge by the exit code, and check that only cells without a library view were dropped
verdict=$(sed -n 's/.*Verdict: //p' run.log | tail -1)
if [ $status -ne 0 ]; then
    sed -n 's/.*\] \(diagnosis: \)/equivalence: /p' run.log | head -6
    echo "equivalence: FAIL, exit $status in $seconds s: ${verdict:-no verdict}"
    exit 1
fi
dropped=$(sed -n 's/^dropped: //p' "$log")
physical=$(sed -n 's/^cells without a library view: //p' "$log")
if [ -z "$dropped" ] || [ "$dropped" != "$physical" ]; then
    echo "equivalence: FAIL, the check dropped ${dropped:-an unknown number of} instances, and $physical have no library view"
    exit 1
fi
echo "equivalence: pass in $seconds s, $(sed -n 's/^summary: //p' "$log")" | tee result.txt
