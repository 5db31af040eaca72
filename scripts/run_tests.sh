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

# Both kits side by side, four threads each. The ASAP7 1.4 GHz grade copies
# the ASAP7 floorplan, so it starts once that is placed.
kit_steps() {
    local kit=$1
    local grade=""
    step "flow_$kit" make -f mk/flow.mk KIT="$kit" THREADS=4 detail_place
    local compact=""
    if [ "$kit" = asap7 ]; then
        grade_steps &
        grade=$!
        compact_steps &
        compact=$!
    else
        ihp_spares_steps &
        grade=$!
    fi
    step "layout_check_$kit" make -f mk/flow.mk KIT="$kit" THREADS=4 check
    step "layout_check_bad_$kit" make -f mk/flow.mk KIT="$kit" THREADS=4 layout-check-bad
    step "equivalence_$kit" make -f mk/checks.mk KIT="$kit" placed-equivalence
    step "x_check_$kit" make -f mk/checks.mk KIT="$kit" x-check
    step "early_$kit" signoff run "signoff/dec_$kit.toml" --early "build/$kit/detail_place.def" --out "build/tests/early_$kit"
    step "function_$kit" signoff run "signoff/dec_$kit.toml" --only lock,design,bench,mutants,coverage --out "build/tests/function_$kit"
    if [ -n "$grade" ]; then
        wait "$grade"
    fi
    if [ -n "$compact" ]; then
        wait "$compact"
    fi
}

# The ASAP7 1.4 GHz grade through placement, with its spare cells. Its
# function is ECO 1's, whose checks run on dec_asap7_eco1.
grade_steps() {
    local level=asap7_1400mhz
    local settings="KIT=asap7 GRADE=1400mhz THREADS=4"
    step "flow_$level" make -f mk/flow.mk $settings detail_place
    step "layout_check_$level" make -f mk/flow.mk $settings check
    step "layout_check_bad_$level" make -f mk/flow.mk $settings layout-check-bad-reference
    step "equivalence_$level" make -f mk/checks.mk $settings BUILD="build/$level" CHECKS="build/checks/$level" \
        placed-equivalence
    step "early_$level" signoff run "signoff/dec_$level.toml" --early "build/$level/detail_place.def" \
        --out "build/tests/early_$level"
}

# The compact derivative through placement, with its spare cells and
# release 1.3's pin order, and the function checks of its copy
compact_steps() {
    local level=asap7_compact
    local settings="KIT=asap7 GRADE=compact THREADS=4"
    step "flow_$level" make -f mk/flow.mk $settings detail_place
    step "layout_check_$level" make -f mk/flow.mk $settings check
    step "layout_check_bad_$level" make -f mk/flow.mk $settings layout-check-bad-order
    step "equivalence_$level" make -f mk/checks.mk $settings BUILD="build/$level" CHECKS="build/checks/$level" \
        placed-equivalence
    step "early_$level" signoff run "signoff/dec_$level.toml" --early "build/$level/detail_place.def" \
        --out "build/tests/early_$level"
    step compact_model make -f mk/compact.mk model-test
    step "function_$level" signoff run "signoff/dec_$level.toml" --only lock,design,bench \
        --out "build/tests/function_$level"
}

# The second IHP base through placement, with its spare cells and release
# 1.2's floorplan, and the function checks of both of its levels
ihp_spares_steps() {
    local level=ihp_spares
    local settings="KIT=ihp GRADE=spares THREADS=4"
    step "flow_$level" make -f mk/flow.mk $settings detail_place
    step "layout_check_$level" make -f mk/flow.mk $settings check
    step "layout_check_bad_$level" make -f mk/flow.mk $settings layout-check-bad-reference
    step "equivalence_$level" make -f mk/checks.mk $settings BUILD="build/$level" CHECKS="build/checks/$level" \
        placed-equivalence
    step "early_$level" signoff run "signoff/dec_$level.toml" --early "build/$level/detail_place.def" \
        --out "build/tests/early_$level"
    step "function_$level" signoff run "signoff/dec_$level.toml" --only lock,design,bench \
        --out "build/tests/function_$level"
    step ihp_eco2_model make -f mk/ihp_spares.mk model-test
    step ihp_eco2_synth make -f mk/ihp_eco2.mk THREADS=4 synth
    step "function_${level}_eco2" signoff run "signoff/dec_${level}_eco2.toml" --only lock,design,bench \
        --out "build/tests/function_${level}_eco2"
}

# ECO 1: the patched copy's model and the function checks on it
eco_steps() {
    step eco_model make -f mk/eco.mk model-test
    step function_asap7_eco1 signoff run signoff/dec_asap7_eco1.toml --only lock,design,bench,mutants,coverage \
        --out build/tests/function_asap7_eco1
}

# The grade's copy of the model and its cases at the grade's clocks, read by
# the grade's bench
grade_function_steps() {
    step grade_model make -f mk/grade.mk model-test
    step function_asap7_1400mhz signoff run signoff/dec_asap7_1400mhz.toml --only lock,design,bench \
        --out build/tests/function_asap7_1400mhz
}

# ECO 2: its patched copy's model and the function checks on it
eco2_steps() {
    step eco2_model make -f mk/eco2.mk model-test
    step function_asap7_1400mhz_eco2 signoff run signoff/dec_asap7_1400mhz_eco2.toml \
        --only lock,design,bench,mutants,coverage --out build/tests/function_asap7_1400mhz_eco2
}

# ECO 3 on each product: its patched copy's model and the function checks
# on it, with mutants and coverage on ECO 1's function and on ECO 2's
eco3_steps() {
    local product
    for product in asap7 asap7_1400mhz asap7_compact ihp_spares; do
        step "eco3_model_$product" make -f mk/eco3.mk PRODUCT="$product" model-test
    done
    step function_asap7_eco3 signoff run signoff/dec_asap7_eco3.toml --only lock,design,bench,mutants,coverage \
        --out build/tests/function_asap7_eco3
    step function_asap7_1400mhz_eco3 signoff run signoff/dec_asap7_1400mhz_eco3.toml \
        --only lock,design,bench,mutants,coverage --out build/tests/function_asap7_1400mhz_eco3
    step function_asap7_compact_eco3 signoff run signoff/dec_asap7_compact_eco3.toml --only lock,design,bench \
        --out build/tests/function_asap7_compact_eco3
    step function_ihp_spares_eco3 signoff run signoff/dec_ihp_spares_eco3.toml --only lock,design,bench \
        --out build/tests/function_ihp_spares_eco3
}

# ECO 4 on each product: its patched copy's model and the function checks
# on it, as for ECO 3, and the late presetn test on every product's sources,
# which must also fail on ECO 3's and on a copy with the staged-bank mutant
eco4_steps() {
    local product
    for product in asap7 asap7_1400mhz asap7_compact ihp_spares; do
        step "eco4_model_$product" make -f mk/eco4.mk PRODUCT="$product" model-test
        step "eco4_late_presetn_$product" make -f mk/eco4_tests.mk PRODUCT="$product" late-presetn
        step "eco4_late_presetn_eco3_$product" make -f mk/eco4_tests.mk PRODUCT="$product" late-presetn-eco3
        step "eco4_late_presetn_mutant_$product" make -f mk/eco4_tests.mk PRODUCT="$product" late-presetn-mutant
    done
    step function_asap7_eco4 signoff run signoff/dec_asap7_eco4.toml --only lock,design,bench,mutants,coverage \
        --out build/tests/function_asap7_eco4
    step function_asap7_1400mhz_eco4 signoff run signoff/dec_asap7_1400mhz_eco4.toml \
        --only lock,design,bench,mutants,coverage --out build/tests/function_asap7_1400mhz_eco4
    step function_asap7_compact_eco4 signoff run signoff/dec_asap7_compact_eco4.toml --only lock,design,bench \
        --out build/tests/function_asap7_compact_eco4
    step function_ihp_spares_eco4 signoff run signoff/dec_ihp_spares_eco4.toml --only lock,design,bench \
        --out build/tests/function_ihp_spares_eco4
}

step model make -f mk/model.mk model-test
# The patched copy, which ECO 1's checks and the 1.4 GHz grade read
step eco_source make -f mk/eco.mk src
step grade_source make -f mk/grade.mk src
step eco2_source make -f mk/eco2.mk src
step compact_source make -f mk/compact.mk src
step ihp_spares_source make -f mk/ihp_spares.mk src
# ECO 3's copies, one a product, from the copies above
for product in asap7 asap7_1400mhz asap7_compact ihp_spares; do
    step "eco3_source_$product" make -f mk/eco3.mk PRODUCT="$product" src
done
# ECO 4's copies, from ECO 3's
for product in asap7 asap7_1400mhz asap7_compact ihp_spares; do
    step "eco4_source_$product" make -f mk/eco4.mk PRODUCT="$product" src
done
kit_steps asap7 &
kit_steps ihp &
eco_steps &
grade_function_steps &
eco2_steps &
eco3_steps &
eco4_steps &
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
