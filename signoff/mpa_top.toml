# Top sign-off: the locked limits; the partitions enter as hardened blocks
include = "signoff/mpa_top.limits.toml"
design = "designs/mpa_top.json"

[files]
synth = "build/mpa_top/results/asap7/mpa_top/base/1_2_yosys.v"
odb = "build/mpa_top/results/asap7/mpa_top/base/6_final.odb"
gds = "build/mpa_top/results/asap7/mpa_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "mpa_part"
lef = "build/mpa_part/views/mpa_part.lef"
gds = "build/mpa_part/results/asap7/mpa_part/base/6_final.gds"
lib = { slow = "build/mpa_part/views/mpa_part_ss.lib", typical = "build/mpa_part/views/mpa_part_tt.lib", fast = "build/mpa_part/views/mpa_part_ff.lib" }
