#!/usr/bin/env bash
# Usage: scripts/run_tests.sh   (the test command named in the README)
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/tests
rm -rf "$results"
mkdir -p "$results"
passed=0
failed=0

# Each step logs to build/tests/NAME.log and leaves NAME.status
step() {
    local name=$1
    shift
    if "$@" > "$results/$name.log" 2>&1; then
        echo pass > "$results/$name.status"
    else
        echo fail > "$results/$name.status"
    fi
}

# Both kits side by side, four threads each
kit_steps() {
    local kit=$1
    step "flow_$kit" make -f mk/flow.mk KIT="$kit" THREADS=4 detail_place
    step "layout_check_$kit" make -f mk/flow.mk KIT="$kit" THREADS=4 check
    step "layout_check_bad_$kit" make -f mk/flow.mk KIT="$kit" THREADS=4 layout-check-bad
    step "equivalence_$kit" make -f mk/checks.mk KIT="$kit" placed-equivalence
    step "x_check_$kit" make -f mk/checks.mk KIT="$kit" x-check
    step "early_$kit" signoff run "signoff/dec_$kit.toml" --early "build/$kit/detail_place.def" --out "build/tests/early_$kit"
    step "function_$kit" signoff run "signoff/dec_$kit.toml" --only lock,design,bench,mutants,coverage --out "build/tests/function_$kit"
}

# ECO 1: the patched copy, its model and the function checks on it
eco_steps() {
    step eco_source make -f mk/eco.mk src
    step eco_model make -f mk/eco.mk model-test
    step function_asap7_eco1 signoff run signoff/dec_asap7_eco1.toml --only lock,design,bench,mutants,coverage \
        --out build/tests/function_asap7_eco1
}

step model make -f mk/model.mk model-test
kit_steps asap7 &
kit_steps ihp &
eco_steps &
step formal make -f mk/formal.mk mutant-proof
step formal_bad make -f mk/formal.mk mutant-proof-bad
step antenna_bad make -f mk/drc.mk antenna-strict-bad
wait

for status in "$results"/*.status; do
    name=$(basename "$status" .status)
    verdict=$(cat "$status")
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "---- $name (last lines of build/tests/$name.log)"
        tail -n 25 "$results/$name.log"
    fi
    echo "$verdict $name"
done
grep -h -E '^(PASS|FAIL|SIGNOFF|figures:)' "$results"/*.log | sort | uniq -c | sed 's/^/  /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
