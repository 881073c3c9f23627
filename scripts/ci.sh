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


# Steps that run in the background and are tallied at the end
declare -A background
start() {
    local name=$1
    shift
    echo "---- $name (background)"
    ( "$@" > build/ci/$name.log 2>&1; echo $? > build/ci/$name.rc ) &
    background[$name]=$!
}

collect() {
    local name
    for name in "${!background[@]}"; do
        wait "${background[$name]}"
        if [ "$(cat build/ci/$name.rc 2>/dev/null)" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS $name"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name"
            tail -30 build/ci/$name.log
        fi
    done
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants at both levels
# ----------------------------------------------------------------------------
step lock signoff lock
start bench_bulwark_fe signoff run signoff/bulwark_fe.toml --only lock,design,bench,coverage,mutants --out build/ci/so_bench_bulwark_fe
start bench_port_group signoff run signoff/port_group.toml --only lock,design,bench,mutants --out build/ci/so_bench_port_group

# ----------------------------------------------------------------------------
# Partition through global placement, equivalence of its placed netlist
# ----------------------------------------------------------------------------
step synth_port_group  make synth-port_group
step place_port_group  make place-port_group
step equivalence_port_group make equivalence-port_group NETLIST=build/port_group/3_place.v

# ----------------------------------------------------------------------------
# Constraints before routing at both levels
# ----------------------------------------------------------------------------
step synth_bulwark_fe  make synth-bulwark_fe PORT_GROUP_LIB=
step early_port_group  signoff run signoff/port_group.toml --early build/port_group/3_place.def --out build/ci/so_early_port_group
step early_bulwark_fe  signoff run signoff/bulwark_fe.toml --early build/bulwark_fe/synth/synth.v --out build/ci/so_early_bulwark_fe

# ----------------------------------------------------------------------------
# Floorplan and scan targets, and the check's own bad inputs
# ----------------------------------------------------------------------------
step floorplan_port_group make check-floorplan-port_group
step floorplan_bulwark_fe make check-floorplan-bulwark_fe
step floorplan_bad_inputs make check-floorplan-cases

# ----------------------------------------------------------------------------
# Own checks of targets that the sign-off command does not measure
# ----------------------------------------------------------------------------
step four_state        make check-four-state
step latency           make check-latency
step slvt_share        make check-slvt
step gated_share       make check-gating
step scan_port_group   make check-scan-port_group
step checks_bad_inputs make check-bad-inputs

collect

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
