# Partition sign-off: the locked limits plus the budgets derived from the top
include = "signoff/mpa_part.limits.toml"
design = "designs/mpa_part.json"

[files]
synth = "build/mpa_part/results/asap7/mpa_part/base/1_2_yosys.v"
odb = "build/mpa_part/results/asap7/mpa_part/base/6_final.odb"
gds = "build/mpa_part/results/asap7/mpa_part/base/6_final.gds"

# Scan flops replace every flop after the floorplan and are stitched after
# global placement (flow/scripts/scan_swap.tcl, scan_stitch.tcl); the RTL
# declares the scan ports and leaves the outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted after synthesis; six chains from scan_in[k] to scan_out[k]"

[[mode]]
name = "func"
sdc = ["constraints/mpa_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_part_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Mesh-shader link: the top's 355 ps plus its port buffer and wire
[[timing.port]]
name = "ms_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Pair bus: the partition keeps 20% of the period after its slot registers
[[timing.port]]
name = "pair_valid"
modes = ["func"]
output_ns = [0.0, 0.711]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pair_data"
modes = ["func"]
output_ns = [0.0, 0.711]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Head report and turn control, registered at both ends of the spine
[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Distributed core reset
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Ring, node to node through the top, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
