#!/bin/sh
# Partition front-end unit testbench on Verilator. Extra arguments go to the
# simulation (for example +verilator+seed+7 +verilator+rand+reset+2).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_front
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module part_front_tb -Mdir "$build/obj" \
    "$root/tests/unit/part_front_tb.sv" \
    "$root"/rtl/part/*.v \
    "$root"/rtl/common/*.v \
    "$root"/rtl/models/*.v \
    "$root/tb/models/ICGx1_ASAP7_75t_L.v" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    exit 1
}

"$build/obj/Vpart_front_tb" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
