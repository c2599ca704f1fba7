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

# Bits 143 to 131 of a link beat are reserved (Interface specification, link beat
# sideband); the partition never reads them.
[[allow]]
what = "unread_input"
names = ["ms_data[131]", "ms_data[132]", "ms_data[133]", "ms_data[134]", "ms_data[135]", "ms_data[136]", "ms_data[137]", "ms_data[138]", "ms_data[139]", "ms_data[140]", "ms_data[141]", "ms_data[142]", "ms_data[143]"]
reason = "reserved sideband bits of the link beat"

# Ring and core crossings, all inside the ring bridge (Interface specification,
# control ring). The request and acknowledge each enter a two-flop
# synchronizer; the two held values are loaded only under the synchronized
# handshake of the capturing side and stay still while it is high.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.acknowledge", "u_ring.u_bridge.request"]
reason = "four-phase handshake between clk_core and clk_ring, each signal into a two-flop mpa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.core_snapshot"]
to = ["u_ring.u_bridge.ring_copy"]
reason = "the core status snapshot holds while the acknowledge is high; ring_copy loads only when the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.ring_held"]
to = ["u_ring.u_bridge.core_held"]
reason = "the ring value holds while the request is high; core_held loads only when the synchronized request is high"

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

# Pair bus: slot register to the column register under the pin, split so
# that both sides close with the clocks balanced at the column tap
[[timing.port]]
name = "pair_valid"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pair_data"
modes = ["func"]
output_ns = [0.0, 0.450]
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

# Distributed core reset, from the top's last register beside the pin
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.200]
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
