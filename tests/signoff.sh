#!/usr/bin/env bash
# make signoff: both levels to GDS, the sign-off command on each, the
# project's own scripts, then the late ECO, the top signed off again with it
# and the hand-off views.
#
# The partition runs alone first. Then two branches run side by side, since
# neither reads the other's results: the top (the partition's views, then
# the top to GDS) and the partition's sign-off with the ECO build. Both end
# before the top's two sign-off runs and the checks that read both levels.
# A flow step that fails stops its branch; the checks after it all run, and
# the summary fails if any step failed or did not run. Thread counts are the
# ones that the run records were made with: 8 for each flow, 4 for the ECO.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/signoff_summary
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

record() {
    local name=$1 word=$2 seconds=$3 note=${4:-}
    printf '%-24s %s  %5d s  %s %s\n' "$name" "$word" "$seconds" "$(date -u +%H:%M:%S)" "$note" | tee -a "$summary"
}

flow() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        record "$name" FAIL $((SECONDS - start))
        echo "flow step $name failed ($out/$name.log)"
        exit 1
    fi
    record "$name" pass $((SECONDS - start))
}

check() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    if [ $? -eq 0 ]; then
        record "$name" pass $((SECONDS - start))
    else
        record "$name" FAIL $((SECONDS - start))
    fi
}

# A step that could not run because its branch stopped
not_run() {
    local name
    for name in "$@"; do
        grep -q "^$name " "$summary" || record "$name" FAIL 0 "(not run: its branch stopped)"
    done
}

# A sign-off run's extraction, which the views, the ECO and flat timing
# read, appears minutes into the run: wait for it to be written whole, while
# the run (process $2) goes on.
wait_parasitics() {
    local dir=$1 pid=$2 files sizes last=""
    files="$dir/parasitics/SS.spef $dir/parasitics/TT.spef $dir/parasitics/FF.spef $dir/layout/final.odb"
    for _ in $(seq 1 120); do
        if ls $files > /dev/null 2>&1; then
            sizes=$(stat -c %s $files | tr '\n' ' ')
            [ "$sizes" = "$last" ] && return 0
            last=$sizes
        fi
        if ! kill -0 "$pid" 2> /dev/null; then
            ls $files > /dev/null 2>&1
            return
        fi
        sleep 30
    done
    return 1
}

# A process of the main shell, waited for in a branch
wait_for() {
    while kill -0 "$1" 2> /dev/null; do
        sleep 20
    done
}

# SIGNOFF_RELEASE=1 (the release run): every sign-off run writes its figures
# to runs/signoff.csv (--record), and then the ECO partition and the top with
# it are judged again with the release bars (--release, each in a folder of
# its own). The command refuses --release with --record, since a release
# compares its figures with the record: so the record is written first.
record_flag=${SIGNOFF_RELEASE:+--record}
release() {
    [ -n "${SIGNOFF_RELEASE:-}" ] || return 0
    check "release_$1" signoff run "signoff/mpa_${1}.toml" -j 6 --release --out "build/signoff/mpa_${1}_release"
}

eco_part_v=build/mpa_part_eco/results/asap7/mpa_part/base/6_final.v
eco_part_odb=build/mpa_part_eco/results/asap7/mpa_part/base/6_final.odb

# SIGNOFF_FROM=STAGE resumes a run that stopped in the partition's flow at
# STAGE (one of the stages below, e.g. eco-round5), or in the top's flow at
# top-STAGE (e.g. top-eco-round3): the flow stages before it are not run
# again, their databases in build/ are used as they are, and the summary
# lists them as kept. A top stage keeps every stage of the partition's
# flow. Every sign-off run, check and later stage runs as in a whole run.
part_from=${SIGNOFF_FROM:-}
top_from=""
case "$part_from" in
    top-*) top_from=$part_from; part_from=all ;;
esac
# 1. The partition to GDS with its five ECO rounds
(
    from=$part_from
    for stage in synth floorplan place cts grt route final eco-parasitics eco eco-round2 eco-round3 eco-round4 eco-round5; do
        if [ -n "$from" ] && [ "$stage" != "$from" ]; then
            record part_$stage kept 0 "(run before the resume at ${SIGNOFF_FROM})"
            continue
        fi
        from=""
        flow part_$stage make part-$stage
    done
    if [ -n "$from" ] && [ "$from" != all ]; then
        echo "SIGNOFF_FROM=$from is no stage of the partition's flow"
        exit 1
    fi
)
if [ $? -ne 0 ]; then
    echo "make signoff: the partition flow stopped (build/signoff_summary)"
    exit 1
fi

# 2. The partition's sign-off run, with the top's branch and the ECO's
check signoff_part signoff run signoff/mpa_part.toml -j 6 $record_flag &
signoff_part_pid=$!
if ! wait_parasitics build/signoff/mpa_part "$signoff_part_pid"; then
    wait "$signoff_part_pid"
    record part_parasitics FAIL 0 "(the partition's sign-off run wrote no parasitics)"
    echo "make signoff: no sign-off parasitics of the partition"
    exit 1
fi

(
    flow part_views make part-abstract
    from=$top_from
    for stage in synth floorplan bumps place cts grt route final eco-parasitics eco eco-round2 eco-round3; do
        if [ -n "$from" ] && [ "top-$stage" != "$from" ]; then
            record top_$stage kept 0 "(run before the resume at $top_from)"
            continue
        fi
        from=""
        flow top_$stage make top-$stage
    done
    if [ -n "$from" ]; then
        echo "SIGNOFF_FROM=$from is no stage of the top's flow"
        exit 1
    fi
) &
top_pid=$!

(
    wait_for "$signoff_part_pid"
    check scan_en_part make check-scan-en SCAN_EN_NAME=mpa_part
    check scan_en_part_bad make check-scan-en-bad SCAN_EN_NAME=mpa_part
    check scan_shift_part make check-scan-part
    check reset_part make check-reset-part
    flow eco_rtl make eco-rtl
    check eco_bench make eco-bench
    check eco_bench_frozen make eco-bench-frozen
    flow eco_part make eco-part
    check eco_part_count make eco-part-count
    check eco_part_count_rewired make eco-part-count-rewired
    # The views read the sign-off run's extraction, written minutes into
    # the run, and the top's ECO sign-off waits for them.
    check signoff_part_eco signoff run signoff/mpa_part_eco.toml -j 6 $record_flag &
    signoff_part_eco_pid=$!
    if ! wait_parasitics build/signoff/mpa_part_eco "$signoff_part_eco_pid"; then
        wait "$signoff_part_eco_pid"
        record part_eco_parasitics FAIL 0 "(the ECO partition's sign-off run wrote no parasitics)"
        exit 1
    fi
    flow eco_part_views make eco-part-views
    check scan_shift_part_eco make check-scan-part CHECK_WORK=build/checks_eco CHECK_PART_NETLIST=$eco_part_v
    check reset_part_eco make check-reset-part CHECK_WORK=build/checks_eco CHECK_PART_NETLIST=$eco_part_v
    wait "$signoff_part_eco_pid"
    check scan_en_part_eco make check-scan-en SCAN_EN_NAME=mpa_part_eco
    release part_eco &
    wait
) &
eco_pid=$!

wait "$top_pid"
top_status=$?
wait "$eco_pid"
eco_status=$?
wait "$signoff_part_pid" 2> /dev/null

# 3. Both levels: the top's sign-off runs and the checks across them
if [ $top_status -eq 0 ]; then
    check signoff_top signoff run signoff/mpa_top.toml -j 6 $record_flag &
    signoff_top_pid=$!
    if [ $eco_status -eq 0 ]; then
        (
            flow eco_top_gds make eco-top-gds
            check signoff_top_eco signoff run signoff/mpa_top_eco.toml -j 6 $record_flag
            check scan_en_top_eco make check-scan-en SCAN_EN_NAME=mpa_top_eco SCAN_EN_VIEWS=build/mpa_part_eco/views
        ) &
        eco_top_pid=$!
    fi
    check scan_shift_top make check-scan-top
    check reset_top make check-reset-top
    wait_parasitics build/signoff/mpa_top "$signoff_top_pid" || record top_parasitics FAIL 0 "(the top's sign-off run wrote no parasitics)"
    check scan_en_top make check-scan-en SCAN_EN_NAME=mpa_top
    check flat_timing make flat-timing
    check targets make targets
    if [ $eco_status -eq 0 ]; then
        check scan_shift_top_eco make check-scan-top CHECK_WORK=build/checks_eco CHECK_PART_NETLIST=$eco_part_v
        check reset_top_eco make check-reset-top CHECK_WORK=build/checks_eco CHECK_PART_NETLIST=$eco_part_v
        check flat_timing_eco make flat-timing CHECKS_OUT=build/checks_sta_eco FLAT_PART_NETLIST=$eco_part_v \
            FLAT_PART_PARASITICS=build/signoff/mpa_part_eco/parasitics FLAT_VIEWS=build/mpa_part_eco/views
        check targets_eco make targets CHECKS_OUT=build/checks_sta_eco TARGETS_PART_DB=$eco_part_odb
        wait "$eco_top_pid"
        release top_eco &
        release_top_pid=$!
        check handoff make handoff HANDOFF_ECO=1
        wait "$release_top_pid"
    fi
    wait "$signoff_top_pid"
fi

# Every step of the run, so that one that did not run counts as failed
not_run part_views top_synth top_floorplan top_bumps top_place top_cts top_grt top_route top_final \
    top_eco-parasitics top_eco top_eco-round2 top_eco-round3 \
    signoff_part scan_en_part scan_en_part_bad scan_shift_part reset_part eco_rtl eco_bench eco_bench_frozen \
    eco_part eco_part_count eco_part_count_rewired signoff_part_eco scan_en_part_eco eco_part_views \
    scan_shift_part_eco reset_part_eco signoff_top eco_top_gds signoff_top_eco scan_en_top_eco scan_en_top \
    scan_shift_top reset_top flat_timing targets scan_shift_top_eco reset_top_eco flat_timing_eco targets_eco handoff
[ -z "${SIGNOFF_RELEASE:-}" ] || not_run release_part_eco release_top_eco

failed=$(grep -c ' FAIL ' "$summary")
echo "make signoff: $failed steps failed or did not run (build/signoff_summary)"
[ "$failed" -eq 0 ]
