include = "signoff/lpm_pipe.limits.toml"
design = "designs/lpm_pipe.json"

[files]
synth = "build/lpm_pipe/1_synth.v"
odb = "build/lpm_pipe/6_final.odb"
gds = "build/lpm_pipe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_pipe_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lpm_pipe_bist.sdc"]

# Port budgets, as derived in the flow's constraints. The SDC gives the pipe_ inputs an
# earliest arrival of -40 ps, which is stricter than the entry's 0.
[[timing.port]]
name = "pipe_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "core_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.483]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "upd_valid"
modes = ["func", "bist"]
input_ns = [0.0, 0.483]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.633]
output_ns = [0.0, 0.633]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The power copy of the Liberty has its power zeroed, because the limits add the
# specification's own figure for each macro.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { typical = "build/kit/fakeram_256x64_nopower.lib" }

# The bucket banks stand only in the top's RTL, which the testbench needs.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[power]
workload = "test=virus"
# The window covers the steady virus traffic, after the tables are loaded.
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low"
