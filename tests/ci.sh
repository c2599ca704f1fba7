#!/usr/bin/env bash
# The project's test command (make test). Each step is a check: it passes or
# fails on its own, and the run ends with one summary line. A step that cannot
# run fails. The function checks and the flow run side by side, four threads
# each.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rm -rf build/ci
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        printf '%-26s pass  %4d s\n' "$name" $((SECONDS - start)) > "build/ci/$name.result"
    else
        printf '%-26s FAIL  %4d s  (%s)\n' "$name" $((SECONDS - start)) "$log" > "build/ci/$name.result"
    fi
    cat "build/ci/$name.result"
}

# Tools the steps need
for tool in signoff verilator yosys openroad python3; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set"; echo "0 passed, 1 failed"; exit 1; }

part_results=build/mpa_part/results/asap7/mpa_part/base
top_results=build/mpa_top/results/asap7/mpa_top/base
order=(part_function top_function coverage mutants
       part_synth part_floorplan part_place part_floorplan_rules part_floorplan_rules_bad
       part_scan_en part_scan_en_bad eco_count_rewired part_early
       part_views top_synth top_early top_floorplan_rules_bad)

# Function: specification checks and the bench at both levels, then coverage
# and the mutation check, both of which take the partition's RTL too
function_chain() {
    step part_function signoff run signoff/mpa_part.toml -j 4 --only lock,design,bench --out build/signoff/ci_part_function
    step top_function signoff run signoff/mpa_top.toml -j 4 --only lock,design,bench --out build/signoff/ci_top_function
    step coverage signoff run signoff/mpa_top.toml -j 4 --only coverage --out build/signoff/ci_coverage
    step mutants signoff run signoff/mpa_top.toml -j 4 --only mutants --out build/signoff/ci_mutants
}

# The partition's flow through placement with its floorplan rules, the
# scan_en and ECO count checks on the placed partition, and its early checks;
# then the partition's views, the top's synthesis and its early checks
flow_chain() {
    step part_synth make part-synth
    step part_floorplan make part-floorplan
    step part_place make part-place
    step part_floorplan_rules make part-check
    step part_floorplan_rules_bad make part-check-cases
    step part_scan_en make check-scan-en SCAN_EN_DB=$part_results/3_place.odb SCAN_EN_SPEF= \
        SCAN_EN_OUT=build/ci/scan_en_part.txt
    step part_scan_en_bad make check-scan-en-bad SCAN_EN_DB=$part_results/3_place.odb SCAN_EN_SPEF=
    step eco_count_rewired make eco-part-count-rewired ECO_REWIRE_FROM=$part_results/3_place.odb \
        ECO_REWIRE_OUT=build/ci/eco_rewired
    step part_early signoff run signoff/mpa_part.toml -j 4 --early $part_results/3_place.odb --out build/signoff/ci_part_early
    step part_views make part-abstract PART_VIEW_DB=3_place.odb PART_VIEW_MODES=both
    step top_synth make top-synth
    step top_early signoff run signoff/mpa_top.toml -j 4 --early $top_results/1_2_yosys.v --out build/signoff/ci_top_early
    step top_floorplan_rules_bad make top-check-cases
}

function_chain &
flow_chain &
wait

passed=0
failed=0
echo
for name in "${order[@]}"; do
    result=build/ci/$name.result
    if [ -f "$result" ] && grep -q ' pass ' "$result"; then
        passed=$((passed + 1))
        cat "$result"
    else
        failed=$((failed + 1))
        if [ -f "$result" ]; then
            cat "$result"
        else
            printf '%-26s FAIL  (did not run)\n' "$name"
        fi
        [ -f "build/ci/$name.log" ] && tail -n 25 "build/ci/$name.log"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
