#!/bin/sh
# Unit bench of mpa_top with behavioural partitions (tests/unit/mpa_part_standin.sv),
# for 8 and 6 partitions.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top

for partitions in 8 6; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module top_tb -GP=$partitions -Mdir "$build/obj_$partitions" \
        "$root/tests/unit/top_tb.sv" \
        "$root/tests/unit/mpa_part_standin.sv" \
        "$root"/rtl/top/*.v \
        "$root"/rtl/common/*.v \
        "$root"/rtl/models/*.v \
        "$root/tb/models/ICGx1_ASAP7_75t_L.v" > "$build/build_$partitions.log"
    "$build/obj_$partitions/Vtop_tb" | tee "$build/run_$partitions.log"
    grep -q '^PASS' "$build/run_$partitions.log"
done
