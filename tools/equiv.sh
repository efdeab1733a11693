#!/usr/bin/env bash
# Netlist equivalence with eqcheck

set -euo pipefail

usage() {
    echo "usage: tools/equiv.sh [--bad] NETLIST WORK_DIR" >&2
    echo "  --bad  change one AND or NAND gate on a counter data bit to OR or NOR, and pass only if eqcheck finds the difference" >&2
    exit 2
}

bad=0
if [[ ${1:-} == --bad ]]; then
    bad=1
    shift
fi
[[ $# -eq 2 ]] || usage

# Resolve every path, because eqcheck refuses a path through a symbolic link
root=$(realpath "$(dirname "$0")/..")
netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
inputs=$work/inputs
if [[ ! -f $netlist ]]; then
    echo "== equivalence: no netlist at $1" >&2
    exit 1
fi
threads=${THREADS:-2}
wall_budget=${EQUIV_WALL_S:-3600}
export TMPDIR=/tmp

cd "$root"
rm -rf "$inputs"
mkdir -p "$inputs"

# Read the kit views and the scan ports from the flow settings
mapfile -t libraries < <(tclsh <<'EOF'
source flow/settings.tcl
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
    puts [file normalize $lib]
}
EOF
)
scan_out=$(echo 'source flow/settings.tcl; puts $scan_out_port' | tclsh)
mapfile -t test_controls < <(echo 'source flow/settings.tcl; puts [join $test_control_ports \n]' | tclsh)

# Read the top, the clocks and the RTL files from the design description
# DESIGN_JSON names another revision's description, whose file paths count from the project root too.
design_json=${DESIGN_JSON:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
mapfile -t clocks < <(python3 -c 'import json, sys; print("\n".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design_json")
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")

# Write the reference
echo "== equivalence: writing the reference from ${#rtl_files[@]} RTL files"
lib_options=()
for lib in "${libraries[@]}"; do
    lib_options+=(--lib "$lib")
done
parameters=()
if [[ -n ${NUM_GATES:-} ]]; then
    parameters+=(-G "NUM_GATES=$NUM_GATES")
fi
gatesyn ref --top "$top" "${parameters[@]}" "${lib_options[@]}" --remove-port "$scan_out" --threads "$threads" \
    --findings "$inputs/${top}_ref.findings" -o "$inputs/${top}_ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 || {
    cat "$work/ref.log"
    echo "== equivalence: the reference could not be written" >&2
    exit 1
}
x_count=$(grep -cE '^(x|undriven|full_case|parallel_case) ' "$inputs/${top}_ref.findings" || true)
echo "== equivalence: the reference has $x_count findings of x or undriven values, which the netlist must match at any value"

# Copy the netlist without the scan outputs
# The RTL ties the scan outputs low and the stitched chains drive them, so they are taken off both designs. The
# netlist keeps them as internal wires.
echo "== equivalence: copying $netlist without $scan_out"
SCAN_OUT=$scan_out perl -0777 -pe '
    my $port = $ENV{SCAN_OUT};
    s{^(module\s+\w+\s*\()(.*?)(\);)}{
        my ($head, $ports, $tail) = ($1, $2, $3);
        $ports =~ s/,\s*\Q$port\E\b// or $ports =~ s/\b\Q$port\E\s*,\s*//;
        "$head$ports$tail"
    }sme;
    s{^(\s*)output(\s*\[\d+:\d+\]\s*\Q$port\E\s*;)}{${1}wire$2}m;
' "$netlist" > "$inputs/$top.v"
if grep -qE "^\s*output\s*(\[[0-9]+:[0-9]+\])?\s*$scan_out\s*;" "$inputs/$top.v" \
    || ! grep -qE "^\s*wire\s*\[[0-9]+:[0-9]+\]\s*$scan_out\s*;" "$inputs/$top.v"; then
    echo "== equivalence: could not take $scan_out off the netlist" >&2
    exit 1
fi

# Break one gate for the negative test
# The first AND, or failing that NAND, gate that reads a counter data bit becomes an OR or NOR, whose pins are alike.
if (( bad )); then
    before=$(md5sum < "$inputs/$top.v")
    for swap in "sg13g2_and2_1 sg13g2_or2_1" "sg13g2_and2_2 sg13g2_or2_2" "sg13g2_nand2_1 sg13g2_nor2_1"; do
        read -r from to <<< "$swap"
        FROM=$from TO=$to perl -0777 -i -pe '
            s{\b$ENV{FROM}(\s+(\S+)\s*\((?:(?!\);).)*?u_counters\.hold_wdata\[)}{$ENV{TO}$1}s
                and print STDERR "== equivalence: $2 changed from $ENV{FROM} to $ENV{TO}\n";
        ' "$inputs/$top.v"
        [[ $(md5sum < "$inputs/$top.v") != "$before" ]] && break
    done
    if [[ $(md5sum < "$inputs/$top.v") == "$before" ]]; then
        echo "== equivalence: found no AND or NAND gate on a counter data bit to change" >&2
        exit 1
    fi
fi

# Write the job
# Test controls are held low, as in mission mode.
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
quoted_clocks=$(printf "'%s', " "${clocks[@]}")
held_controls=$(printf "%s: 0, " "${test_controls[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/${top}_ref.v', 'inputs/${top}_ref.v.boxes']
  - ['inputs/$top.v', 'inputs/${top}_ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: off
constants: {${held_controls%, }}
threads: $threads
budget_wall_s: $wall_budget
report_json: report.json
log_file: eqcheck.log
EOF

# Run the check
# Exit 0 is the only pass. A real difference can also end as 2, no answer within the budget.
echo "== equivalence: eqcheck on $threads threads, budget $wall_budget s, in $work"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E 'Verdict|difference' run.log | tail -n 5 || true
echo "== equivalence: eqcheck exited $status after $elapsed s"

if (( bad )); then
    if (( status == 1 )); then
        echo "== equivalence: the changed netlist was found different, as it must be"
        exit 0
    fi
    echo "== equivalence: the changed netlist was not found different" >&2
    exit 1
fi
if (( status != 0 )); then
    echo "== equivalence: FAILED, see $work/run.log and $work/report.json" >&2
    exit 1
fi
echo "== equivalence: passed"
