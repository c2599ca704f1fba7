#!/usr/bin/env bash
# Flat timing across both levels, every mode and corner, with a summary, then
# the worst boundary paths against the top timed on the partition's views.
# Exit status: 0 every slack met and every view agreed, 1 a slack missed or
# a view disagreed, 2 the run could not be made.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

part_netlist=${FLAT_PART_NETLIST:-build/mpa_part/results/asap7/mpa_part/base/6_final.v}
top_netlist=${FLAT_TOP_NETLIST:-build/mpa_top/results/asap7/mpa_top/base/6_final.v}
part_parasitics=${FLAT_PART_PARASITICS:-build/signoff/mpa_part/parasitics}
top_parasitics=${FLAT_TOP_PARASITICS:-build/signoff/mpa_top/parasitics}
out=${FLAT_OUT:-build/checks_sta}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
threads=${FLAT_THREADS:-4}
jobs=${FLAT_JOBS:-1}
unannotated_max=${FLAT_UNANNOTATED_MAX:-10}
views=${FLAT_VIEWS:-build/mpa_part/views}
views_max=${FLAT_VIEWS_MAX_PS:-10}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

cannot() {
    echo "FLAT ERROR: $*" >&2
    exit 2
}

# Inputs
for file in "$part_netlist" "$top_netlist"; do
    [ -s "$file" ] || cannot "missing netlist $file"
done
for corner in $corners; do
    for file in "$part_parasitics/$corner.spef" "$top_parasitics/$corner.spef"; do
        [ -s "$file" ] || cannot "missing SPEF $file"
    done
done
for mode in $modes; do
    [ -f "constraints/mpa_flat_$mode.sdc" ] || cannot "no constraints/mpa_flat_$mode.sdc for mode $mode"
done
command -v sta > /dev/null || cannot "sta is not installed"
mkdir -p "$out/liberty"

# Threshold voltages in the netlists: L is LVT, SL SLVT, R RVT
flavours=$(grep -h -o -E '_ASAP7_75t_(SL|L|R)\b' "$part_netlist" "$top_netlist" | sort -u | sed 's/.*_//')
[ -n "$flavours" ] || cannot "no ASAP7 standard cells in the netlists"

# The kit's clock gates carry a condition on their falling CLK to GCLK arc
# that disables the arc wherever the gate is held open (SE at 1), which
# would stop the clock at that gate. The condition is dropped in a copy of
# the SEQ files, as sign-off and the partition views read them.
libs_for() {
    local corner=$1 flavour vt file
    for flavour in $flavours; do
        case $flavour in L) vt=LVT ;; SL) vt=SLVT ;; R) vt=RVT ;; esac
        for group in AO INVBUF OA SEQ SIMPLE; do
            file=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2[0-9]*.lib* 2> /dev/null | sort | head -n 1)
            [ -n "$file" ] || cannot "no $group $vt Liberty for $corner in $lib_dir"
            if [ "$group" = SEQ ]; then
                local mended=$out/liberty/$(basename "$file")
                if [ ! -s "$mended" ] || [ "$file" -nt "$mended" ]; then
                    awk '/timing_type : combinational_fall;/ { fall = NR }
                         NR == fall + 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { next }
                         { print }' "$file" > "$mended" || cannot "could not mend $file"
                fi
                file=$mended
            fi
            echo "$file"
        done
    done
    for macro in fakeregfile_64x64 fakeregfile_128x64; do
        [ -f "$lib_dir/$macro.lib" ] || cannot "missing Liberty $lib_dir/$macro.lib"
        echo "$lib_dir/$macro.lib"
    done
}

# Sessions
declare -A libs
for corner in $corners; do
    libs[$corner]=$(libs_for "$corner") || exit 2
done

session() {
    local mode=$1 corner=$2
    local stem=$out/flat_${mode}_$corner
    rm -f "$stem.txt" "$stem.paths.txt" "$stem.status" "$stem.time"
    local start=$SECONDS
    FLAT_THREADS=$threads FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_LIBS="${libs[$corner]}" FLAT_PART_NETLIST=$part_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_PART_SPEF=$part_parasitics/$corner.spef FLAT_TOP_SPEF=$top_parasitics/$corner.spef \
    FLAT_SDC=constraints/mpa_flat_$mode.sdc FLAT_UNANNOTATED_MAX=$unannotated_max \
    FLAT_RESULT=$stem.txt FLAT_PATHS=$stem.paths.txt \
        sta -no_init -no_splash -exit checks/flat_timing.tcl > "$stem.log" 2>&1
    echo "$?" > "$stem.status"
    printf '%-5s %-2s %4d s\n' "$mode" "$corner" $((SECONDS - start)) > "$stem.time"
}

running=0
for mode in $modes; do
    for corner in $corners; do
        session "$mode" "$corner" &
        running=$((running + 1))
        if [ "$running" -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
done
wait

# Summary
summary=$out/flat_summary.txt
errors=0
missed=0
{
    printf '%-5s %-2s %10s %12s %8s %10s %12s %8s %7s\n' mode corner setup_ps setup_tns_ps failing \
        hold_ps hold_tns_ps failing cells
    for mode in $modes; do
        for corner in $corners; do
            stem=$out/flat_${mode}_$corner
            stop=$(grep -m 1 -E '^(Error|FLAT ERROR)' "$stem.log" 2> /dev/null)
            awk -v mode="$mode" -v corner="$corner" -v logfile="$stem.log: $stop" '
                $1 == "RESULT" && NF == 3 && $3 ~ /^-?[0-9]+(\.[0-9]+)?$/ { value[$2] = $3; next }
                $1 == "PATH" && NF == 6 && $2 ~ /^(setup|hold)$/ && $4 ~ /^-?[0-9.]+$/ { paths++; next }
                $1 == "CLOCK" && (NF == 5 || NF == 6) { next }
                $1 == "WORST" && NF == 6 && $2 ~ /^(setup|hold)$/ && $4 ~ /^-?[0-9.]+$/ { next }
                $1 == "REFERENCE" && NF == 5 { next }
                $1 == "ERROR" { error = substr($0, 7); next }
                $1 == "DONE" && NF == 1 { done = 1; next }
                { unparsed = unparsed ? unparsed : $0 }
                END {
                    if (error != "") { print "ERROR " mode " " corner ": " error; exit }
                    if (unparsed != "") { print "ERROR " mode " " corner ": unparsed line: " unparsed; exit }
                    if (!done) { print "ERROR " mode " " corner ": the session stopped early (" logfile ")"; exit }
                    split("setup_slack_ps setup_tns_ps setup_failing hold_slack_ps hold_tns_ps hold_failing cells", keys)
                    for (k = 1; k <= 7; k++) if (!(keys[k] in value)) { print "ERROR " mode " " corner ": no " keys[k]; exit }
                    if (mode == "shift") {
                        split("scan_en_pins scan_en_setup_unreached scan_en_hold_unreached", scan)
                        for (k = 1; k <= 3; k++) if (!(scan[k] in value)) { print "ERROR " mode " " corner ": no " scan[k]; exit }
                    }
                    if (paths < 2) { print "ERROR " mode " " corner ": no crossing paths"; exit }
                    printf "%-5s %-6s %10s %12s %8s %10s %12s %8s %7s\n", mode, corner, value["setup_slack_ps"],
                        value["setup_tns_ps"], value["setup_failing"], value["hold_slack_ps"], value["hold_tns_ps"],
                        value["hold_failing"], value["cells"]
                }' "$stem.txt" 2> /dev/null || echo "ERROR $mode $corner: no results"
        done
    done
    for check in setup hold; do
        for mode in $modes; do
            for corner in $corners; do
                echo
                echo "$check $mode $corner, worst paths through u_part*/ pins (slack_ps startpoint endpoint)"
                awk -v check=$check '$1 == "PATH" && $2 == check { printf "  %2d %9s  %s -> %s\n", $3, $4, $5, $6 }' \
                    "$out/flat_${mode}_$corner.txt" 2> /dev/null
            done
        done
    done
    for check in setup hold; do
        for mode in $modes; do
            for corner in $corners; do
                echo
                echo "$check $mode $corner, worst endpoints of all path groups (slack_ps startpoint endpoint)"
                awk -v check=$check '$1 == "WORST" && $2 == check { printf "  %2d %9s  %s -> %s\n", $3, $4, $5, $6 }' \
                    "$out/flat_${mode}_$corner.txt" 2> /dev/null
            done
        done
    done
    echo
    for mode in $modes; do
        for corner in $corners; do
            awk -v name="$mode $corner" '$1 == "REFERENCE" { print "port budgets " name ": " $2 " from " $3 ", top mean " $4 " ps over " $5 " registers" }
                $1 == "CLOCK" && $3 == "mean" { print "clock mean " name ": " $2 " " $4 " " $5 " ps over " $6 " registers" }' \
                "$out/flat_${mode}_$corner.txt" 2> /dev/null
        done
    done
    echo
    for mode in $modes; do
        for corner in $corners; do
            lower=$(echo "$corner" | tr 'A-Z' 'a-z')
            awk -v name="flat_${mode}_$lower" '$1 == "RESULT" && $2 != "cells" { print "FIGURE " name "_" $2 " " $3 }' \
                "$out/flat_${mode}_$corner.txt" 2> /dev/null
        done
    done
    echo
    cat "$out"/flat_*.time 2> /dev/null | sed 's/^/time /'
} > "$summary"

# Sessions that did not finish, or stopped on their own check
for mode in $modes; do
    for corner in $corners; do
        stem=$out/flat_${mode}_$corner
        status=$(cat "$stem.status" 2> /dev/null || echo none)
        # A module that did not link becomes a black box; only the
        # physical cells, which have no Liberty, may.
        boxes=$(grep -o -E 'module [^ ]+ not found' "$stem.log" 2> /dev/null | awk '{print $2}' |
                grep -v -E '^(TAPCELL|FILLER|DECAP)' | sort -u | tr '\n' ' ')
        if [ -n "$boxes" ]; then
            echo "ERROR $mode $corner: modules without Liberty or netlist: $boxes" >> "$summary"
        elif [ "$status" != 0 ] && ! grep -q "^ERROR $mode $corner" "$summary"; then
            echo "ERROR $mode $corner: the session ended with status $status ($stem.log)" >> "$summary"
        fi
    done
done

cat "$summary"
errors=$(grep -c '^ERROR' "$summary")
if [ "$errors" -gt 0 ]; then
    echo "FLAT ERROR: $errors sessions could not be judged"
    exit 2
fi

# Views against flat: the top alone, each partition by its mode's Liberty
# model, on the same flat paths
for mode in $modes; do
    for corner in $corners; do
        lower=$(echo "$corner" | tr 'A-Z' 'a-z')
        [ -s "$views/mpa_part_${mode}_$lower.lib" ] || cannot "missing view $views/mpa_part_${mode}_$lower.lib"
    done
done

view_session() {
    local mode=$1 corner=$2
    local lower stem=$out/views_${mode}_$corner
    lower=$(echo "$corner" | tr 'A-Z' 'a-z')
    rm -f "$stem.txt" "$stem.paths.txt" "$stem.status"
    VIEWS_THREADS=$threads VIEWS_MODE=$mode VIEWS_CORNER=$corner \
    VIEWS_LIBS="${libs[$corner]} $views/mpa_part_${mode}_$lower.lib" VIEWS_TOP_NETLIST=$top_netlist \
    VIEWS_TOP_SPEF=$top_parasitics/$corner.spef VIEWS_SDC=constraints/mpa_top_$mode.sdc \
    VIEWS_FLAT_PATHS=$out/flat_${mode}_$corner.paths.txt VIEWS_RESULT=$stem.txt VIEWS_PATHS=$stem.paths.txt \
        sta -no_init -no_splash -exit checks/flat_views.tcl > "$stem.log" 2>&1
    echo "$?" > "$stem.status"
}

running=0
for mode in $modes; do
    for corner in $corners; do
        view_session "$mode" "$corner" &
        running=$((running + 1))
        if [ "$running" -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
done
wait

views_summary=$out/views_summary.txt
{
    echo "views from $views, apart by more than $views_max ps fails"
    printf '%-5s %-5s %-6s %9s %9s %7s  %s\n' check mode corner flat_ps view_ps diff_ps "flat start -> end"
    for mode in $modes; do
        for corner in $corners; do
            stem=$out/views_${mode}_$corner
            status=$(cat "$stem.status" 2> /dev/null || echo none)
            stop=$(grep -m 1 -E '^(Error|VIEWS ERROR)' "$stem.log" 2> /dev/null)
            awk -v mode="$mode" -v corner="$corner" -v status="$status" -v limit="$views_max" -v logfile="$stem.log: $stop" '
                $1 == "COMPARE" && NF >= 7 {
                    compared[$2]++
                    bad = ($5 > limit || $5 < -limit) ? "  FAIL" : ""
                    printf "%-5s %-5s %-6s %9s %9s %7s  %s -> %s%s\n", $2, mode, corner, $3, $4, $5, $6, $7, bad
                    next
                }
                $1 == "ERROR" { error = substr($0, 7); next }
                $1 == "DONE" && NF == 1 { done = 1; next }
                { unparsed = unparsed ? unparsed : $0 }
                END {
                    if (error != "") { print "ERROR " mode " " corner ": " error; exit }
                    if (unparsed != "") { print "ERROR " mode " " corner ": unparsed line: " unparsed; exit }
                    if (!done || status != 0) { print "ERROR " mode " " corner ": the view session stopped early (" logfile ")"; exit }
                    if (!compared["setup"] || !compared["hold"]) { print "ERROR " mode " " corner ": no setup or no hold path compared" }
                }' "$stem.txt" 2> /dev/null || echo "ERROR $mode $corner: no view results"
        done
    done
} > "$views_summary"
cat "$views_summary"
errors=$(grep -c '^ERROR' "$views_summary")
if [ "$errors" -gt 0 ]; then
    echo "VIEWS ERROR: $errors view sessions could not be judged"
    exit 2
fi

# Verdict
status=0
missed=$(awk '$1 == "FIGURE" && $2 ~ /_slack_ps$/ && $3 < 0' "$summary" | wc -l)
if [ "$missed" -gt 0 ]; then
    echo "FLAT MISS: $missed negative slacks"
    awk '$1 == "FIGURE" && $2 ~ /_slack_ps$/ && $3 < 0 { print "  " $2 " " $3 }' "$summary"
    status=1
fi
unreached=$(awk '$1 == "FIGURE" && (($2 ~ /_scan_en_(setup|hold)_unreached$/ && $3 > 0) ||
                                      ($2 ~ /_scan_en_pins$/ && $3 == 0))' "$summary" | wc -l)
if [ "$unreached" -gt 0 ]; then
    echo "FLAT MISS: scan_en does not reach every SE pin by a timed path"
    awk '$1 == "FIGURE" && $2 ~ /_scan_en_/ { print "  " $2 " " $3 }' "$summary"
    status=1
fi
apart=$(grep -c 'FAIL$' "$views_summary")
if [ "$apart" -gt 0 ]; then
    echo "VIEWS FAIL: $apart boundary paths apart from flat by more than $views_max ps"
    status=1
fi
[ "$status" -eq 0 ] && echo "FLAT PASS"
exit "$status"
