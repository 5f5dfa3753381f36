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

# Ports that the specification gives no budget: scan in every mode, and the pipe and ring
# ports in shift. They get the pipe ports' budget, driver and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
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
from = ["u_ring.u_fifo_reset.ring_request_q*", "u_ring.u_fifo_reset.ring_ack_q*",
        "u_ring.u_fifo_reset.core_request_q*", "u_ring.u_fifo_reset.core_ack_q*"]
reason = "four-phase reset handshake between the two sides of the ring FIFOs"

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

[[coverage.exclude]]
module = "lpm_bist"
text = ["if (fail_mask_next[macro]) begin"]
reason = "a March C- mismatch needs a faulty macro, and no port can make a macro fail"

# Power
# Each bump is fed at four points along each of the two M9 straps under its 16 um pad.
# flow/celaeno_lpm/bumps.tcl writes this list to build/celaeno_lpm/bump_sources.toml.
[power]
workload = "test=virus"
# The window covers the steady virus traffic, after the tables are loaded.
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
sources.VDD = [
  ["M9", 29.184, 16.395],
  ["M9", 29.184, 20.395],
  ["M9", 29.184, 24.395],
  ["M9", 29.184, 28.395],
  ["M9", 20.851, 16.395],
  ["M9", 20.851, 20.395],
  ["M9", 20.851, 24.395],
  ["M9", 20.851, 28.395],
  ["M9", 29.184, 116.395],
  ["M9", 29.184, 120.395],
  ["M9", 29.184, 124.395],
  ["M9", 29.184, 128.395],
  ["M9", 20.851, 116.395],
  ["M9", 20.851, 120.395],
  ["M9", 20.851, 124.395],
  ["M9", 20.851, 128.395],
  ["M9", 29.184, 216.395],
  ["M9", 29.184, 220.395],
  ["M9", 29.184, 224.395],
  ["M9", 29.184, 228.395],
  ["M9", 20.851, 216.395],
  ["M9", 20.851, 220.395],
  ["M9", 20.851, 224.395],
  ["M9", 20.851, 228.395],
  ["M9", 29.184, 316.395],
  ["M9", 29.184, 320.395],
  ["M9", 29.184, 324.395],
  ["M9", 29.184, 328.395],
  ["M9", 20.851, 316.395],
  ["M9", 20.851, 320.395],
  ["M9", 20.851, 324.395],
  ["M9", 20.851, 328.395],
  ["M9", 79.182, 66.395],
  ["M9", 79.182, 70.395],
  ["M9", 79.182, 74.395],
  ["M9", 79.182, 78.395],
  ["M9", 70.849, 66.395],
  ["M9", 70.849, 70.395],
  ["M9", 70.849, 74.395],
  ["M9", 70.849, 78.395],
  ["M9", 79.182, 166.395],
  ["M9", 79.182, 170.395],
  ["M9", 79.182, 174.395],
  ["M9", 79.182, 178.395],
  ["M9", 70.849, 166.395],
  ["M9", 70.849, 170.395],
  ["M9", 70.849, 174.395],
  ["M9", 70.849, 178.395],
  ["M9", 79.182, 266.395],
  ["M9", 79.182, 270.395],
  ["M9", 79.182, 274.395],
  ["M9", 79.182, 278.395],
  ["M9", 70.849, 266.395],
  ["M9", 70.849, 270.395],
  ["M9", 70.849, 274.395],
  ["M9", 70.849, 278.395],
  ["M9", 129.180, 16.395],
  ["M9", 129.180, 20.395],
  ["M9", 129.180, 24.395],
  ["M9", 129.180, 28.395],
  ["M9", 120.847, 16.395],
  ["M9", 120.847, 20.395],
  ["M9", 120.847, 24.395],
  ["M9", 120.847, 28.395],
  ["M9", 129.180, 116.395],
  ["M9", 129.180, 120.395],
  ["M9", 129.180, 124.395],
  ["M9", 129.180, 128.395],
  ["M9", 120.847, 116.395],
  ["M9", 120.847, 120.395],
  ["M9", 120.847, 124.395],
  ["M9", 120.847, 128.395],
  ["M9", 129.180, 216.395],
  ["M9", 129.180, 220.395],
  ["M9", 129.180, 224.395],
  ["M9", 129.180, 228.395],
  ["M9", 120.847, 216.395],
  ["M9", 120.847, 220.395],
  ["M9", 120.847, 224.395],
  ["M9", 120.847, 228.395],
  ["M9", 129.180, 316.395],
  ["M9", 129.180, 320.395],
  ["M9", 129.180, 324.395],
  ["M9", 129.180, 328.395],
  ["M9", 120.847, 316.395],
  ["M9", 120.847, 320.395],
  ["M9", 120.847, 324.395],
  ["M9", 120.847, 328.395],
  ["M9", 179.178, 66.395],
  ["M9", 179.178, 70.395],
  ["M9", 179.178, 74.395],
  ["M9", 179.178, 78.395],
  ["M9", 170.845, 66.395],
  ["M9", 170.845, 70.395],
  ["M9", 170.845, 74.395],
  ["M9", 170.845, 78.395],
  ["M9", 179.178, 166.395],
  ["M9", 179.178, 170.395],
  ["M9", 179.178, 174.395],
  ["M9", 179.178, 178.395],
  ["M9", 170.845, 166.395],
  ["M9", 170.845, 170.395],
  ["M9", 170.845, 174.395],
  ["M9", 170.845, 178.395],
  ["M9", 179.178, 266.395],
  ["M9", 179.178, 270.395],
  ["M9", 179.178, 274.395],
  ["M9", 179.178, 278.395],
  ["M9", 170.845, 266.395],
  ["M9", 170.845, 270.395],
  ["M9", 170.845, 274.395],
  ["M9", 170.845, 278.395],
  ["M9", 229.176, 16.395],
  ["M9", 229.176, 20.395],
  ["M9", 229.176, 24.395],
  ["M9", 229.176, 28.395],
  ["M9", 220.843, 16.395],
  ["M9", 220.843, 20.395],
  ["M9", 220.843, 24.395],
  ["M9", 220.843, 28.395],
  ["M9", 229.176, 116.395],
  ["M9", 229.176, 120.395],
  ["M9", 229.176, 124.395],
  ["M9", 229.176, 128.395],
  ["M9", 220.843, 116.395],
  ["M9", 220.843, 120.395],
  ["M9", 220.843, 124.395],
  ["M9", 220.843, 128.395],
  ["M9", 229.176, 216.395],
  ["M9", 229.176, 220.395],
  ["M9", 229.176, 224.395],
  ["M9", 229.176, 228.395],
  ["M9", 220.843, 216.395],
  ["M9", 220.843, 220.395],
  ["M9", 220.843, 224.395],
  ["M9", 220.843, 228.395],
  ["M9", 229.176, 316.395],
  ["M9", 229.176, 320.395],
  ["M9", 229.176, 324.395],
  ["M9", 229.176, 328.395],
  ["M9", 220.843, 316.395],
  ["M9", 220.843, 320.395],
  ["M9", 220.843, 324.395],
  ["M9", 220.843, 328.395],
  ["M9", 279.174, 66.395],
  ["M9", 279.174, 70.395],
  ["M9", 279.174, 74.395],
  ["M9", 279.174, 78.395],
  ["M9", 270.841, 66.395],
  ["M9", 270.841, 70.395],
  ["M9", 270.841, 74.395],
  ["M9", 270.841, 78.395],
  ["M9", 279.174, 166.395],
  ["M9", 279.174, 170.395],
  ["M9", 279.174, 174.395],
  ["M9", 279.174, 178.395],
  ["M9", 270.841, 166.395],
  ["M9", 270.841, 170.395],
  ["M9", 270.841, 174.395],
  ["M9", 270.841, 178.395],
  ["M9", 279.174, 266.395],
  ["M9", 279.174, 270.395],
  ["M9", 279.174, 274.395],
  ["M9", 279.174, 278.395],
  ["M9", 270.841, 266.395],
  ["M9", 270.841, 270.395],
  ["M9", 270.841, 274.395],
  ["M9", 270.841, 278.395],
  ["M9", 329.172, 16.395],
  ["M9", 329.172, 20.395],
  ["M9", 329.172, 24.395],
  ["M9", 329.172, 28.395],
  ["M9", 320.839, 16.395],
  ["M9", 320.839, 20.395],
  ["M9", 320.839, 24.395],
  ["M9", 320.839, 28.395],
  ["M9", 329.172, 116.395],
  ["M9", 329.172, 120.395],
  ["M9", 329.172, 124.395],
  ["M9", 329.172, 128.395],
  ["M9", 320.839, 116.395],
  ["M9", 320.839, 120.395],
  ["M9", 320.839, 124.395],
  ["M9", 320.839, 128.395],
  ["M9", 329.172, 216.395],
  ["M9", 329.172, 220.395],
  ["M9", 329.172, 224.395],
  ["M9", 329.172, 228.395],
  ["M9", 320.839, 216.395],
  ["M9", 320.839, 220.395],
  ["M9", 320.839, 224.395],
  ["M9", 320.839, 228.395],
  ["M9", 329.172, 316.395],
  ["M9", 329.172, 320.395],
  ["M9", 329.172, 324.395],
  ["M9", 329.172, 328.395],
  ["M9", 320.839, 316.395],
  ["M9", 320.839, 320.395],
  ["M9", 320.839, 324.395],
  ["M9", 320.839, 328.395],
]
sources.VSS = [
  ["M9", 25.018, 66.395],
  ["M9", 25.018, 70.395],
  ["M9", 25.018, 74.395],
  ["M9", 25.018, 78.395],
  ["M9", 16.685, 66.395],
  ["M9", 16.685, 70.395],
  ["M9", 16.685, 74.395],
  ["M9", 16.685, 78.395],
  ["M9", 25.018, 166.395],
  ["M9", 25.018, 170.395],
  ["M9", 25.018, 174.395],
  ["M9", 25.018, 178.395],
  ["M9", 16.685, 166.395],
  ["M9", 16.685, 170.395],
  ["M9", 16.685, 174.395],
  ["M9", 16.685, 178.395],
  ["M9", 25.018, 266.395],
  ["M9", 25.018, 270.395],
  ["M9", 25.018, 274.395],
  ["M9", 25.018, 278.395],
  ["M9", 16.685, 266.395],
  ["M9", 16.685, 270.395],
  ["M9", 16.685, 274.395],
  ["M9", 16.685, 278.395],
  ["M9", 75.016, 16.395],
  ["M9", 75.016, 20.395],
  ["M9", 75.016, 24.395],
  ["M9", 75.016, 28.395],
  ["M9", 66.683, 16.395],
  ["M9", 66.683, 20.395],
  ["M9", 66.683, 24.395],
  ["M9", 66.683, 28.395],
  ["M9", 75.016, 116.395],
  ["M9", 75.016, 120.395],
  ["M9", 75.016, 124.395],
  ["M9", 75.016, 128.395],
  ["M9", 66.683, 116.395],
  ["M9", 66.683, 120.395],
  ["M9", 66.683, 124.395],
  ["M9", 66.683, 128.395],
  ["M9", 75.016, 216.395],
  ["M9", 75.016, 220.395],
  ["M9", 75.016, 224.395],
  ["M9", 75.016, 228.395],
  ["M9", 66.683, 216.395],
  ["M9", 66.683, 220.395],
  ["M9", 66.683, 224.395],
  ["M9", 66.683, 228.395],
  ["M9", 75.016, 316.395],
  ["M9", 75.016, 320.395],
  ["M9", 75.016, 324.395],
  ["M9", 75.016, 328.395],
  ["M9", 66.683, 316.395],
  ["M9", 66.683, 320.395],
  ["M9", 66.683, 324.395],
  ["M9", 66.683, 328.395],
  ["M9", 125.014, 66.395],
  ["M9", 125.014, 70.395],
  ["M9", 125.014, 74.395],
  ["M9", 125.014, 78.395],
  ["M9", 116.681, 66.395],
  ["M9", 116.681, 70.395],
  ["M9", 116.681, 74.395],
  ["M9", 116.681, 78.395],
  ["M9", 125.014, 166.395],
  ["M9", 125.014, 170.395],
  ["M9", 125.014, 174.395],
  ["M9", 125.014, 178.395],
  ["M9", 116.681, 166.395],
  ["M9", 116.681, 170.395],
  ["M9", 116.681, 174.395],
  ["M9", 116.681, 178.395],
  ["M9", 125.014, 266.395],
  ["M9", 125.014, 270.395],
  ["M9", 125.014, 274.395],
  ["M9", 125.014, 278.395],
  ["M9", 116.681, 266.395],
  ["M9", 116.681, 270.395],
  ["M9", 116.681, 274.395],
  ["M9", 116.681, 278.395],
  ["M9", 175.012, 16.395],
  ["M9", 175.012, 20.395],
  ["M9", 175.012, 24.395],
  ["M9", 175.012, 28.395],
  ["M9", 166.679, 16.395],
  ["M9", 166.679, 20.395],
  ["M9", 166.679, 24.395],
  ["M9", 166.679, 28.395],
  ["M9", 175.012, 116.395],
  ["M9", 175.012, 120.395],
  ["M9", 175.012, 124.395],
  ["M9", 175.012, 128.395],
  ["M9", 166.679, 116.395],
  ["M9", 166.679, 120.395],
  ["M9", 166.679, 124.395],
  ["M9", 166.679, 128.395],
  ["M9", 175.012, 216.395],
  ["M9", 175.012, 220.395],
  ["M9", 175.012, 224.395],
  ["M9", 175.012, 228.395],
  ["M9", 166.679, 216.395],
  ["M9", 166.679, 220.395],
  ["M9", 166.679, 224.395],
  ["M9", 166.679, 228.395],
  ["M9", 175.012, 316.395],
  ["M9", 175.012, 320.395],
  ["M9", 175.012, 324.395],
  ["M9", 175.012, 328.395],
  ["M9", 166.679, 316.395],
  ["M9", 166.679, 320.395],
  ["M9", 166.679, 324.395],
  ["M9", 166.679, 328.395],
  ["M9", 225.010, 66.395],
  ["M9", 225.010, 70.395],
  ["M9", 225.010, 74.395],
  ["M9", 225.010, 78.395],
  ["M9", 216.677, 66.395],
  ["M9", 216.677, 70.395],
  ["M9", 216.677, 74.395],
  ["M9", 216.677, 78.395],
  ["M9", 225.010, 166.395],
  ["M9", 225.010, 170.395],
  ["M9", 225.010, 174.395],
  ["M9", 225.010, 178.395],
  ["M9", 216.677, 166.395],
  ["M9", 216.677, 170.395],
  ["M9", 216.677, 174.395],
  ["M9", 216.677, 178.395],
  ["M9", 225.010, 266.395],
  ["M9", 225.010, 270.395],
  ["M9", 225.010, 274.395],
  ["M9", 225.010, 278.395],
  ["M9", 216.677, 266.395],
  ["M9", 216.677, 270.395],
  ["M9", 216.677, 274.395],
  ["M9", 216.677, 278.395],
  ["M9", 275.008, 16.395],
  ["M9", 275.008, 20.395],
  ["M9", 275.008, 24.395],
  ["M9", 275.008, 28.395],
  ["M9", 266.675, 16.395],
  ["M9", 266.675, 20.395],
  ["M9", 266.675, 24.395],
  ["M9", 266.675, 28.395],
  ["M9", 275.008, 116.395],
  ["M9", 275.008, 120.395],
  ["M9", 275.008, 124.395],
  ["M9", 275.008, 128.395],
  ["M9", 266.675, 116.395],
  ["M9", 266.675, 120.395],
  ["M9", 266.675, 124.395],
  ["M9", 266.675, 128.395],
  ["M9", 275.008, 216.395],
  ["M9", 275.008, 220.395],
  ["M9", 275.008, 224.395],
  ["M9", 275.008, 228.395],
  ["M9", 266.675, 216.395],
  ["M9", 266.675, 220.395],
  ["M9", 266.675, 224.395],
  ["M9", 266.675, 228.395],
  ["M9", 275.008, 316.395],
  ["M9", 275.008, 320.395],
  ["M9", 275.008, 324.395],
  ["M9", 275.008, 328.395],
  ["M9", 266.675, 316.395],
  ["M9", 266.675, 320.395],
  ["M9", 266.675, 324.395],
  ["M9", 266.675, 328.395],
  ["M9", 325.006, 66.395],
  ["M9", 325.006, 70.395],
  ["M9", 325.006, 74.395],
  ["M9", 325.006, 78.395],
  ["M9", 316.673, 66.395],
  ["M9", 316.673, 70.395],
  ["M9", 316.673, 74.395],
  ["M9", 316.673, 78.395],
  ["M9", 325.006, 166.395],
  ["M9", 325.006, 170.395],
  ["M9", 325.006, 174.395],
  ["M9", 325.006, 178.395],
  ["M9", 316.673, 166.395],
  ["M9", 316.673, 170.395],
  ["M9", 316.673, 174.395],
  ["M9", 316.673, 178.395],
  ["M9", 325.006, 266.395],
  ["M9", 325.006, 270.395],
  ["M9", 325.006, 274.395],
  ["M9", 325.006, 278.395],
  ["M9", 316.673, 266.395],
  ["M9", 316.673, 270.395],
  ["M9", 316.673, 274.395],
  ["M9", 316.673, 278.395],
]
