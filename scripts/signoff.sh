#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off command and the project's own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
flow_dir=${FLOW_DIR:-build/$variant}
database=$flow_dir/6_final.odb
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

# RECORD=1 renews runs/signoff.csv from this run's figures.
record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi

signoff_full() {
    signoff run signoff/witten_rpa.toml -D variant="$variant" --out build/signoff/"$variant" "${record[@]}" \
        | tee build/signoff/"$variant".log
    [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q '^SIGNOFF PASS' build/signoff/"$variant".log
}

mkdir -p build/signoff build/checks

part=${PART:-all}

if [ "$part" != storage ]; then

# Sign-off command
step "sign-off, every check" signoff_full

# Own checks on the final layout
step "unknown control outputs after reset (netlist)" \
    python3 scripts/xprop_check.py --netlist "$database" --out build/checks/xprop_final
step "SLVT share" openroad -no_init -python -exit scripts/slvt_share.py "$database"
step "port-register skew and insertion delay" \
    env SKEW_DATABASE="$database" SKEW_SPEF="$flow_dir/6_final.spef" openroad -no_init -exit scripts/port_skew.tcl
step "scan shift through every chain" python3 scripts/scan_shift.py "$database"
step "floorplan, pins, M7 groups and scan chains" \
    openroad -no_init -python -exit scripts/check_floorplan.py "$database" --placed "$flow_dir/3_place.odb"
step "hand-off LEF against the plan" python3 scripts/check_lef.py "$flow_dir/views/witten_rpa.lef"

fi

# Storage revision
storage_dir=build/storage

signoff_storage() {
    signoff run signoff/witten_rpa_storage.toml --out build/signoff/storage "${record[@]}" \
        | tee build/signoff/storage.log
    [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q '^SIGNOFF PASS' build/signoff/storage.log
}

if [ "$part" != base ]; then

step "storage sign-off, every check" signoff_storage
step "storage floorplan, pins, M7 groups and scan chains as placed" \
    openroad -no_init -python -exit scripts/check_floorplan.py "$storage_dir/3_place.odb" --revision storage
step "storage outline, pins and macros as placed in the base" \
    python3 scripts/compare_placed.py "$flow_dir/3_place.odb" "$storage_dir/3_place.odb"
step "storage outline, pins and macros as in the final base" \
    python3 scripts/compare_placed.py "$database" "$storage_dir/6_final.odb"

fi

# Summary
for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
