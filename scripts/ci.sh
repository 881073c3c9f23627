#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps and their tally
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "---- $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "$log"
    fi
}


# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants at both levels
# ----------------------------------------------------------------------------
step lock              signoff lock
step bench_bulwark_fe  signoff run signoff/bulwark_fe.toml --only lock,design,bench,mutants --out build/ci/so_bench_bulwark_fe
step bench_port_group  signoff run signoff/port_group.toml --only lock,design,bench,mutants --out build/ci/so_bench_port_group

# ----------------------------------------------------------------------------
# Partition through global placement, equivalence of its placed netlist
# ----------------------------------------------------------------------------
step synth_port_group  make synth-port_group
step place_port_group  make place-port_group
step eqcheck_port_group make eqcheck-port_group NETLIST=build/port_group/3_place.v

# ----------------------------------------------------------------------------
# Constraints before routing at both levels
# ----------------------------------------------------------------------------
step synth_bulwark_fe  make synth-bulwark_fe
step early_port_group  signoff run signoff/port_group.toml --early build/port_group/3_place.def --out build/ci/so_early_port_group
step early_bulwark_fe  signoff run signoff/bulwark_fe.toml --early build/bulwark_fe/synth/synth.v --out build/ci/so_early_bulwark_fe

# ----------------------------------------------------------------------------
# Floorplan and scan targets, and the check's own bad inputs
# ----------------------------------------------------------------------------
step floorplan_port_group make check-floorplan-port_group
step floorplan_bad_inputs make check-floorplan-cases

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
