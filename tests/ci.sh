#!/usr/bin/env bash
# The project's test command (make test). Each step is a check: it passes or
# fails on its own, and the run ends with one summary line. A step that cannot
# run fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf '%-22s pass  %4d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-22s FAIL  %4d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -n 25 "$log"
    fi
}

# Tools the steps need
for tool in signoff verilator yosys openroad python3; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set"; echo "0 passed, 1 failed"; exit 1; }

part_results=build/mpa_part/results/asap7/mpa_part/base
top_results=build/mpa_top/results/asap7/mpa_top/base

# Function: specification checks and the bench at both levels, then mutants
step part_function signoff run signoff/mpa_part.toml --only lock,design,bench --out build/signoff/ci_part_function
step top_function signoff run signoff/mpa_top.toml --only lock,design,bench --out build/signoff/ci_top_function
step top_mutants signoff run signoff/mpa_top.toml --only mutants --out build/signoff/ci_top_mutants

# Partition flow through placement, and its floorplan rules
step part_synth make part-synth
step part_floorplan make part-floorplan
step part_place make part-place
step part_floorplan_rules make part-check
step part_floorplan_rules_bad make part-check-cases
step part_early signoff run signoff/mpa_part.toml --early $part_results/3_place.odb --out build/signoff/ci_part_early

# Top: the partition's views from its placed database, the top's synthesis,
# and the early checks on the synthesized netlist
step part_views make part-abstract
step top_synth make top-synth
step top_early signoff run signoff/mpa_top.toml --early $top_results/1_2_yosys.v --out build/signoff/ci_top_early
step top_floorplan_rules_bad make top-check-cases

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
