# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# port budgets beyond the specification's functional ones
[[timing.port]]
name = ["rst_fabric_n"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["adc_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["out_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["h*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_sample_n", "test_mode", "scan_en"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# saturation flag cleared by a reset or a stop in the cycle of a saturating output
[[extra_bench]]
top = "dcr_status_tb"
files = ["tests/dcr_status_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sample_reset", "+test=restart"]

# macros
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["reset_sync.first_stage_reg"]
modes = ["func"]
reason = "the sample reset is asserted asynchronously at its pin and passes a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_sample_n"]
to = ["request_channel.sample_reset_sync.first_stage_reg"]
modes = ["func"]
reason = "the fabric side learns of a sample reset from the pin, so a stopped sample clock still ends a waiting request"

[[crossing]]
scheme = "other"
from = ["rst_sample_n"]
modes = ["shift", "capture"]
reason = "under test the reset is driven in step with clk_sample, and test_mode takes it past the synchronizer to every sample flop"

[[crossing]]
scheme = "synchroniser"
from = ["request_channel.request_reg"]
reason = "the four-phase request is held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["request_channel.acknowledge_reg"]
reason = "the four-phase acknowledge is held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["request_channel.request_addr*", "request_channel.request_write*", "request_channel.request_wdata*"]
gated_by = ["request_channel.request_sync_stage.q_reg"]
reason = "address, direction and write data load only while the handshake is idle and are read only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["request_channel.response_rdata*", "request_channel.response_error*"]
gated_by = ["request_channel.acknowledge_sync_stage.q_reg"]
reason = "read data and error flag load with the acknowledge and are read only after the synchronized acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["registers.run_reg", "registers.sat_reg"]
reason = "STATUS.RUNNING and STATUS.SAT are level signals, each read on its own"


# netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY transfers get the same zero-wait OKAY, so only htrans[1] is read"

# registers that synthesis replaced
[[retimed]]
registers = ["table_access.coef_keep*"]
reason = "every load of coef_keep gives lanes 0 and 1 a one, so synthesis ties those bits high; the register has no reset and is loaded on every coefficient access before the merge reads it"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and functional operation holds both test controls low"

# outline
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.5
max = 1.7
