#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
flow_dir=build/$variant
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

# Sign-off verdicts count only as PARTIAL or better.
signoff_step() {
    local out=$1
    shift
    signoff run signoff/witten_rpa.toml -D variant="$variant" "$@" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\)' "$out.log"
}

storage_signoff_step() {
    local out=$1
    shift
    signoff run signoff/witten_rpa_storage.toml "$@" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\)' "$out.log"
}

mkdir -p build/ci

# Function
step "sign-off lock, design, bench, coverage, mutants" \
    signoff_step build/ci/function --only lock,design,bench,coverage,mutants
step "unknown control outputs after reset (RTL)" \
    python3 scripts/xprop_check.py --out build/ci/xprop

# Storage placement beside the base
# The revision is placed from the base's floorplan, so it starts once that exists and runs beside
# the base's checks, with the threads that the base's placement leaves.
storage_threads=${STORAGE_THREADS:-6}
step "floorplan" make floorplan VARIANT="$variant" THREADS="$threads"
(make storage-place STORAGE_THREADS="$storage_threads" > build/ci/storage_place.log 2>&1
 echo $? > build/ci/storage_place.status) &
storage_place=$!

# Flow through placement
step "placement" make place VARIANT="$variant" THREADS="$threads"
step "unknown control outputs after reset (synthesized netlist)" \
    python3 scripts/xprop_check.py --netlist "$flow_dir/1_synth.v" --out build/ci/xprop_netlist
step "constraints match the netlist" make check-sdc VARIANT="$variant" THREADS="$threads"
step "floorplan and scan targets" make ci-flow VARIANT="$variant" THREADS="$threads"
step "early sign-off on the placed database" \
    signoff_step build/ci/early --early "$flow_dir/3_place.odb"
step "scan shift through every chain" python3 scripts/scan_shift.py "$flow_dir/3_place.odb"
step "SLVT share" openroad -no_init -python -exit scripts/slvt_share.py "$flow_dir/3_place.odb"
step "LEF check fails on each bad case" make check-lef-cases VARIANT="$variant"
step "model check refuses a timing model without a reset arc" \
    bash -c 'if tclsh scripts/check_model_arcs.tcl tests/cases/model_reset_arc_missing.lib \
                 > build/ci/model_arcs_bad.log 2>&1; then
                 exit 1
             fi
             grep "^FAIL  no arc from core_rst_n to hw_valid" build/ci/model_arcs_bad.log'
step "stream refuses a master that no LEF names" \
    bash -c 'if PLATFORM_DIR="$FLOW_HOME/platforms/asap7" python3 flow/stream.py \
                 tests/cases/stream_unknown_master.def build/ci/stream_bad.gds > build/ci/stream_bad.log 2>&1; then
                 exit 1
             fi
             grep "masters without LEF: INVx1_ASAP7_75t_XX" build/ci/stream_bad.log'

# Storage revision
step "storage sign-off lock, design, bench, coverage, mutants" \
    storage_signoff_step build/ci/storage_function --only lock,design,bench,coverage,mutants
wait "$storage_place"
cat build/ci/storage_place.log
step "storage placement" test "$(cat build/ci/storage_place.status)" = 0
step "storage placed database against the base" make storage-ci-flow
step "storage early sign-off on its placed database" \
    storage_signoff_step build/ci/storage_early --early build/storage/3_place.odb

# Summary
for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
