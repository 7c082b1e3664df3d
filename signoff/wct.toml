include = "signoff/wct.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/wct/1_synth.v"
odb = "build/wct/6_final.odb"
gds = "build/wct/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
