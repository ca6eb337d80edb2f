# Sign-off of G13 release 1.3, G13 lane partition (1.3 GHz speed grade)
include = "signoff/acq_lane_g13.limits.toml"
design = "designs/acq_lane_g13_r13.json"

[vars]
build = "build/g13r13/acq_lane_g13"

[files]
synth = "$build/synth/acq_lane_g13.v"
def = "$build/final/acq_lane_g13.def"
gds = "$build/final/acq_lane_g13.gds"

[[mode]]
name = "func"
sdc = ["constraints/mend/g13/acq_lane_g13_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mend/g13/acq_lane_g13_shift.sdc"]

# Port budgets, from the split of each cycle between the lane and the top

# ADC data against clk_adc at the pin: the top's window of 40 to 375 ps, widened by the
# 15 ps that its matched data and clock buffers may differ
[[timing.port]]
name = "adc_data"
modes = ["func"]
input_ns = [0.025, 0.390]
against = "pin"

# control from the top's clk_half and clk_smp registers: the top takes 500 ps, and its
# clocks lead the lane's by up to 60 ps less 37 ps of clock-to-output at FF
[[timing.port]]
name = ["ctl_*", "half_phase", "rst_smp_n"]
modes = ["func"]
input_ns = [-0.025, 0.500]

# stream, tracking and status, captured by the top's clk_half registers
[[timing.port]]
name = ["str_*", "trk_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# scan ports in functional mode: only rising-edge flops are on the chains, so scan_en and
# scan_in may arrive late in the cycle, and scan_out comes from a lockup latch that opens
# at the falling edge
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.250]

# shift: every port takes 3 ns of the 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.sv"]

# the top's memories, for the top's bench that tests the lane in place
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, DHLx1) that scan puts at the lane's scan outputs and where a chain changes clock root"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.write_gray"]
to = ["u_ebuf.u_pointer_sync.stage1", "u_ebuf.u_pointer_sync_fall.stage1"]
reason = "Gray-coded write pointer of the elastic buffer, into clk_smp on its rising and on its falling edge"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf.entry_data", "u_ebuf.entry_lap"]
reason = "buffer entries and their lap bits, taken into the read register two clk_smp edges after the rising-edge synchronizer takes their write pointer, which the lane's constraints bound so that the read lies two periods after the write and most of a period before the rewrite"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_reset.stage2"]
to = ["u_ebuf.ready_stage1"]
gated_by = ["rst_n"]
reason = "release of the write side's reset, into clk_smp, so that the read side starts only on a write side that has left its own reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the registered sample reset, taken again into the ADC clock"

# Coverage

[[coverage.exclude]]
module = "lane_magnitude"
text = ["total[16] ? 16'hFFFF"]
reason = "an accumulator word reaches at most 31 chips x 32 symbols x 32 = 31,744 in I and in Q, so |I| + |Q| stays below 65,536 and the saturation never acts"
