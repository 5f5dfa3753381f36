include = "signoff/celaeno_lpm.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/celaeno_lpm/1_synth.v"
odb = "build/celaeno_lpm/6_final.odb"
gds = "build/celaeno_lpm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/celaeno_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celaeno_lpm_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/celaeno_lpm_bist.sdc"]

# Ports that the specification gives no budget
# The scan data ports keep the pipe ports' budget, driver and load in func and bist, where
# their setup is excepted and only hold is timed. The clocks, resets and scan_en have the
# same driver. In shift, every port has the tester's 4000 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Macros
# The power copies of the fakeram Liberty have their power zeroed, because the limits add
# the specification's own figure for each macro.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]
lib = { typical = "build/kit/fakeram7_256x256_nopower.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { typical = "build/kit/fakeram_256x64_nopower.lib" }

[[macro]]
name = "lpm_pipe"
lef = "build/celaeno_lpm/abstract/lpm_pipe.lef"
gds = "build/lpm_pipe/6_final.gds"
lib = { slow = "build/celaeno_lpm/abstract/lpm_pipe_slow.lib", typical = "build/celaeno_lpm/abstract/lpm_pipe_typical.lib", fast = "build/celaeno_lpm/abstract/lpm_pipe_fast.lib" }

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_command_fifo.u_write_pointer_sync.d[*]_reg", "u_ring.u_command_fifo.read_gray_q*",
        "u_ring.u_response_fifo.u_write_pointer_sync.d[*]_reg", "u_ring.u_response_fifo.read_gray_q*"]
reason = "Gray pointers of the ring FIFOs, each into a two-flop synchronizer; synthesis names the write pointers' Gray registers after the synchronizer's input"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_fifo_reset.ring_hold_q*", "u_ring.u_fifo_reset.ring_request_q*", "u_ring.u_fifo_reset.ring_ack_q*",
        "u_ring.u_fifo_reset.core_hold_q*", "u_ring.u_fifo_reset.core_request_q*", "u_ring.u_fifo_reset.core_ack_q*"]
reason = "four-phase reset handshake between the two sides of the ring FIFOs, with each side's hold bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_command_fifo.g_row*", "u_ring.u_response_fifo.g_row*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each into its own two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after global placement, and the RTL ties their outputs low"

# Coverage
[[coverage.exclude]]
module = "ctl_sequencer"
text = ["default: state_q <= IDLE;"]
reason = "state_t has twelve codes and every transition names one of them, so no input leads to the other four"

# Power
# Each bump is fed at four points along each of the two M9 straps under its 16 um pad.
# flow/celaeno_lpm/bumps.tcl writes this list to build/celaeno_lpm/bump_sources.toml.
[power]
workload = "test=virus"
# The window covers the steady virus traffic, after the tables are loaded.
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
sources.VDD = [
  ["M9", 30.803, 18.015],
  ["M9", 30.803, 22.015],
  ["M9", 30.803, 26.015],
  ["M9", 30.803, 30.015],
  ["M9", 22.470, 18.015],
  ["M9", 22.470, 22.015],
  ["M9", 22.470, 26.015],
  ["M9", 22.470, 30.015],
  ["M9", 30.803, 118.015],
  ["M9", 30.803, 122.015],
  ["M9", 30.803, 126.015],
  ["M9", 30.803, 130.015],
  ["M9", 22.470, 118.015],
  ["M9", 22.470, 122.015],
  ["M9", 22.470, 126.015],
  ["M9", 22.470, 130.015],
  ["M9", 30.803, 218.015],
  ["M9", 30.803, 222.015],
  ["M9", 30.803, 226.015],
  ["M9", 30.803, 230.015],
  ["M9", 22.470, 218.015],
  ["M9", 22.470, 222.015],
  ["M9", 22.470, 226.015],
  ["M9", 22.470, 230.015],
  ["M9", 30.803, 318.015],
  ["M9", 30.803, 322.015],
  ["M9", 30.803, 326.015],
  ["M9", 30.803, 330.015],
  ["M9", 22.470, 318.015],
  ["M9", 22.470, 322.015],
  ["M9", 22.470, 326.015],
  ["M9", 22.470, 330.015],
  ["M9", 80.801, 68.015],
  ["M9", 80.801, 72.015],
  ["M9", 80.801, 76.015],
  ["M9", 80.801, 80.015],
  ["M9", 72.468, 68.015],
  ["M9", 72.468, 72.015],
  ["M9", 72.468, 76.015],
  ["M9", 72.468, 80.015],
  ["M9", 80.801, 168.015],
  ["M9", 80.801, 172.015],
  ["M9", 80.801, 176.015],
  ["M9", 80.801, 180.015],
  ["M9", 72.468, 168.015],
  ["M9", 72.468, 172.015],
  ["M9", 72.468, 176.015],
  ["M9", 72.468, 180.015],
  ["M9", 80.801, 268.015],
  ["M9", 80.801, 272.015],
  ["M9", 80.801, 276.015],
  ["M9", 80.801, 280.015],
  ["M9", 72.468, 268.015],
  ["M9", 72.468, 272.015],
  ["M9", 72.468, 276.015],
  ["M9", 72.468, 280.015],
  ["M9", 130.799, 18.015],
  ["M9", 130.799, 22.015],
  ["M9", 130.799, 26.015],
  ["M9", 130.799, 30.015],
  ["M9", 122.466, 18.015],
  ["M9", 122.466, 22.015],
  ["M9", 122.466, 26.015],
  ["M9", 122.466, 30.015],
  ["M9", 130.799, 118.015],
  ["M9", 130.799, 122.015],
  ["M9", 130.799, 126.015],
  ["M9", 130.799, 130.015],
  ["M9", 122.466, 118.015],
  ["M9", 122.466, 122.015],
  ["M9", 122.466, 126.015],
  ["M9", 122.466, 130.015],
  ["M9", 130.799, 218.015],
  ["M9", 130.799, 222.015],
  ["M9", 130.799, 226.015],
  ["M9", 130.799, 230.015],
  ["M9", 122.466, 218.015],
  ["M9", 122.466, 222.015],
  ["M9", 122.466, 226.015],
  ["M9", 122.466, 230.015],
  ["M9", 130.799, 318.015],
  ["M9", 130.799, 322.015],
  ["M9", 130.799, 326.015],
  ["M9", 130.799, 330.015],
  ["M9", 122.466, 318.015],
  ["M9", 122.466, 322.015],
  ["M9", 122.466, 326.015],
  ["M9", 122.466, 330.015],
  ["M9", 180.797, 68.015],
  ["M9", 180.797, 72.015],
  ["M9", 180.797, 76.015],
  ["M9", 180.797, 80.015],
  ["M9", 172.464, 68.015],
  ["M9", 172.464, 72.015],
  ["M9", 172.464, 76.015],
  ["M9", 172.464, 80.015],
  ["M9", 180.797, 168.015],
  ["M9", 180.797, 172.015],
  ["M9", 180.797, 176.015],
  ["M9", 180.797, 180.015],
  ["M9", 172.464, 168.015],
  ["M9", 172.464, 172.015],
  ["M9", 172.464, 176.015],
  ["M9", 172.464, 180.015],
  ["M9", 180.797, 268.015],
  ["M9", 180.797, 272.015],
  ["M9", 180.797, 276.015],
  ["M9", 180.797, 280.015],
  ["M9", 172.464, 268.015],
  ["M9", 172.464, 272.015],
  ["M9", 172.464, 276.015],
  ["M9", 172.464, 280.015],
  ["M9", 230.795, 18.015],
  ["M9", 230.795, 22.015],
  ["M9", 230.795, 26.015],
  ["M9", 230.795, 30.015],
  ["M9", 222.462, 18.015],
  ["M9", 222.462, 22.015],
  ["M9", 222.462, 26.015],
  ["M9", 222.462, 30.015],
  ["M9", 230.795, 118.015],
  ["M9", 230.795, 122.015],
  ["M9", 230.795, 126.015],
  ["M9", 230.795, 130.015],
  ["M9", 222.462, 118.015],
  ["M9", 222.462, 122.015],
  ["M9", 222.462, 126.015],
  ["M9", 222.462, 130.015],
  ["M9", 230.795, 218.015],
  ["M9", 230.795, 222.015],
  ["M9", 230.795, 226.015],
  ["M9", 230.795, 230.015],
  ["M9", 222.462, 218.015],
  ["M9", 222.462, 222.015],
  ["M9", 222.462, 226.015],
  ["M9", 222.462, 230.015],
  ["M9", 230.795, 318.015],
  ["M9", 230.795, 322.015],
  ["M9", 230.795, 326.015],
  ["M9", 230.795, 330.015],
  ["M9", 222.462, 318.015],
  ["M9", 222.462, 322.015],
  ["M9", 222.462, 326.015],
  ["M9", 222.462, 330.015],
  ["M9", 280.793, 68.015],
  ["M9", 280.793, 72.015],
  ["M9", 280.793, 76.015],
  ["M9", 280.793, 80.015],
  ["M9", 272.460, 68.015],
  ["M9", 272.460, 72.015],
  ["M9", 272.460, 76.015],
  ["M9", 272.460, 80.015],
  ["M9", 280.793, 168.015],
  ["M9", 280.793, 172.015],
  ["M9", 280.793, 176.015],
  ["M9", 280.793, 180.015],
  ["M9", 272.460, 168.015],
  ["M9", 272.460, 172.015],
  ["M9", 272.460, 176.015],
  ["M9", 272.460, 180.015],
  ["M9", 280.793, 268.015],
  ["M9", 280.793, 272.015],
  ["M9", 280.793, 276.015],
  ["M9", 280.793, 280.015],
  ["M9", 272.460, 268.015],
  ["M9", 272.460, 272.015],
  ["M9", 272.460, 276.015],
  ["M9", 272.460, 280.015],
  ["M9", 330.791, 18.015],
  ["M9", 330.791, 22.015],
  ["M9", 330.791, 26.015],
  ["M9", 330.791, 30.015],
  ["M9", 322.458, 18.015],
  ["M9", 322.458, 22.015],
  ["M9", 322.458, 26.015],
  ["M9", 322.458, 30.015],
  ["M9", 330.791, 118.015],
  ["M9", 330.791, 122.015],
  ["M9", 330.791, 126.015],
  ["M9", 330.791, 130.015],
  ["M9", 322.458, 118.015],
  ["M9", 322.458, 122.015],
  ["M9", 322.458, 126.015],
  ["M9", 322.458, 130.015],
  ["M9", 330.791, 218.015],
  ["M9", 330.791, 222.015],
  ["M9", 330.791, 226.015],
  ["M9", 330.791, 230.015],
  ["M9", 322.458, 218.015],
  ["M9", 322.458, 222.015],
  ["M9", 322.458, 226.015],
  ["M9", 322.458, 230.015],
  ["M9", 330.791, 318.015],
  ["M9", 330.791, 322.015],
  ["M9", 330.791, 326.015],
  ["M9", 330.791, 330.015],
  ["M9", 322.458, 318.015],
  ["M9", 322.458, 322.015],
  ["M9", 322.458, 326.015],
  ["M9", 322.458, 330.015],
]
sources.VSS = [
  ["M9", 26.637, 68.015],
  ["M9", 26.637, 72.015],
  ["M9", 26.637, 76.015],
  ["M9", 26.637, 80.015],
  ["M9", 18.304, 68.015],
  ["M9", 18.304, 72.015],
  ["M9", 18.304, 76.015],
  ["M9", 18.304, 80.015],
  ["M9", 26.637, 168.015],
  ["M9", 26.637, 172.015],
  ["M9", 26.637, 176.015],
  ["M9", 26.637, 180.015],
  ["M9", 18.304, 168.015],
  ["M9", 18.304, 172.015],
  ["M9", 18.304, 176.015],
  ["M9", 18.304, 180.015],
  ["M9", 26.637, 268.015],
  ["M9", 26.637, 272.015],
  ["M9", 26.637, 276.015],
  ["M9", 26.637, 280.015],
  ["M9", 18.304, 268.015],
  ["M9", 18.304, 272.015],
  ["M9", 18.304, 276.015],
  ["M9", 18.304, 280.015],
  ["M9", 76.635, 18.015],
  ["M9", 76.635, 22.015],
  ["M9", 76.635, 26.015],
  ["M9", 76.635, 30.015],
  ["M9", 68.302, 18.015],
  ["M9", 68.302, 22.015],
  ["M9", 68.302, 26.015],
  ["M9", 68.302, 30.015],
  ["M9", 76.635, 118.015],
  ["M9", 76.635, 122.015],
  ["M9", 76.635, 126.015],
  ["M9", 76.635, 130.015],
  ["M9", 68.302, 118.015],
  ["M9", 68.302, 122.015],
  ["M9", 68.302, 126.015],
  ["M9", 68.302, 130.015],
  ["M9", 76.635, 218.015],
  ["M9", 76.635, 222.015],
  ["M9", 76.635, 226.015],
  ["M9", 76.635, 230.015],
  ["M9", 68.302, 218.015],
  ["M9", 68.302, 222.015],
  ["M9", 68.302, 226.015],
  ["M9", 68.302, 230.015],
  ["M9", 76.635, 318.015],
  ["M9", 76.635, 322.015],
  ["M9", 76.635, 326.015],
  ["M9", 76.635, 330.015],
  ["M9", 68.302, 318.015],
  ["M9", 68.302, 322.015],
  ["M9", 68.302, 326.015],
  ["M9", 68.302, 330.015],
  ["M9", 126.633, 68.015],
  ["M9", 126.633, 72.015],
  ["M9", 126.633, 76.015],
  ["M9", 126.633, 80.015],
  ["M9", 118.300, 68.015],
  ["M9", 118.300, 72.015],
  ["M9", 118.300, 76.015],
  ["M9", 118.300, 80.015],
  ["M9", 126.633, 168.015],
  ["M9", 126.633, 172.015],
  ["M9", 126.633, 176.015],
  ["M9", 126.633, 180.015],
  ["M9", 118.300, 168.015],
  ["M9", 118.300, 172.015],
  ["M9", 118.300, 176.015],
  ["M9", 118.300, 180.015],
  ["M9", 126.633, 268.015],
  ["M9", 126.633, 272.015],
  ["M9", 126.633, 276.015],
  ["M9", 126.633, 280.015],
  ["M9", 118.300, 268.015],
  ["M9", 118.300, 272.015],
  ["M9", 118.300, 276.015],
  ["M9", 118.300, 280.015],
  ["M9", 176.631, 18.015],
  ["M9", 176.631, 22.015],
  ["M9", 176.631, 26.015],
  ["M9", 176.631, 30.015],
  ["M9", 168.298, 18.015],
  ["M9", 168.298, 22.015],
  ["M9", 168.298, 26.015],
  ["M9", 168.298, 30.015],
  ["M9", 176.631, 118.015],
  ["M9", 176.631, 122.015],
  ["M9", 176.631, 126.015],
  ["M9", 176.631, 130.015],
  ["M9", 168.298, 118.015],
  ["M9", 168.298, 122.015],
  ["M9", 168.298, 126.015],
  ["M9", 168.298, 130.015],
  ["M9", 176.631, 218.015],
  ["M9", 176.631, 222.015],
  ["M9", 176.631, 226.015],
  ["M9", 176.631, 230.015],
  ["M9", 168.298, 218.015],
  ["M9", 168.298, 222.015],
  ["M9", 168.298, 226.015],
  ["M9", 168.298, 230.015],
  ["M9", 176.631, 318.015],
  ["M9", 176.631, 322.015],
  ["M9", 176.631, 326.015],
  ["M9", 176.631, 330.015],
  ["M9", 168.298, 318.015],
  ["M9", 168.298, 322.015],
  ["M9", 168.298, 326.015],
  ["M9", 168.298, 330.015],
  ["M9", 226.629, 68.015],
  ["M9", 226.629, 72.015],
  ["M9", 226.629, 76.015],
  ["M9", 226.629, 80.015],
  ["M9", 218.296, 68.015],
  ["M9", 218.296, 72.015],
  ["M9", 218.296, 76.015],
  ["M9", 218.296, 80.015],
  ["M9", 226.629, 168.015],
  ["M9", 226.629, 172.015],
  ["M9", 226.629, 176.015],
  ["M9", 226.629, 180.015],
  ["M9", 218.296, 168.015],
  ["M9", 218.296, 172.015],
  ["M9", 218.296, 176.015],
  ["M9", 218.296, 180.015],
  ["M9", 226.629, 268.015],
  ["M9", 226.629, 272.015],
  ["M9", 226.629, 276.015],
  ["M9", 226.629, 280.015],
  ["M9", 218.296, 268.015],
  ["M9", 218.296, 272.015],
  ["M9", 218.296, 276.015],
  ["M9", 218.296, 280.015],
  ["M9", 276.627, 18.015],
  ["M9", 276.627, 22.015],
  ["M9", 276.627, 26.015],
  ["M9", 276.627, 30.015],
  ["M9", 268.294, 18.015],
  ["M9", 268.294, 22.015],
  ["M9", 268.294, 26.015],
  ["M9", 268.294, 30.015],
  ["M9", 276.627, 118.015],
  ["M9", 276.627, 122.015],
  ["M9", 276.627, 126.015],
  ["M9", 276.627, 130.015],
  ["M9", 268.294, 118.015],
  ["M9", 268.294, 122.015],
  ["M9", 268.294, 126.015],
  ["M9", 268.294, 130.015],
  ["M9", 276.627, 218.015],
  ["M9", 276.627, 222.015],
  ["M9", 276.627, 226.015],
  ["M9", 276.627, 230.015],
  ["M9", 268.294, 218.015],
  ["M9", 268.294, 222.015],
  ["M9", 268.294, 226.015],
  ["M9", 268.294, 230.015],
  ["M9", 276.627, 318.015],
  ["M9", 276.627, 322.015],
  ["M9", 276.627, 326.015],
  ["M9", 276.627, 330.015],
  ["M9", 268.294, 318.015],
  ["M9", 268.294, 322.015],
  ["M9", 268.294, 326.015],
  ["M9", 268.294, 330.015],
  ["M9", 326.625, 68.015],
  ["M9", 326.625, 72.015],
  ["M9", 326.625, 76.015],
  ["M9", 326.625, 80.015],
  ["M9", 318.292, 68.015],
  ["M9", 318.292, 72.015],
  ["M9", 318.292, 76.015],
  ["M9", 318.292, 80.015],
  ["M9", 326.625, 168.015],
  ["M9", 326.625, 172.015],
  ["M9", 326.625, 176.015],
  ["M9", 326.625, 180.015],
  ["M9", 318.292, 168.015],
  ["M9", 318.292, 172.015],
  ["M9", 318.292, 176.015],
  ["M9", 318.292, 180.015],
  ["M9", 326.625, 268.015],
  ["M9", 326.625, 272.015],
  ["M9", 326.625, 276.015],
  ["M9", 326.625, 280.015],
  ["M9", 318.292, 268.015],
  ["M9", 318.292, 272.015],
  ["M9", 318.292, 276.015],
  ["M9", 318.292, 280.015],
]
