# Sign-off of the top level, with the lanes as hardened blocks
include = "signoff/acq_top.limits.toml"
design = "designs/acq_top.json"

[vars]
build = "build/acq_top"
lane = "build/acq_lane"

[files]
synth = "$build/synth/acq_top.v"
def = "$build/final/acq_top.def"
gds = "$build/final/acq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top_shift.sdc"]

# hresetn is released synchronously to hclk, like the other AHB-Lite inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.25]

# scan ports in functional mode: the top's repeaters across the row take about 190 ps of
# the lanes' budget (450 ps since run r07), and the top's chains end in a lockup latch that
# opens at the falling edge
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.060]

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
load_ff = 10.0

[[macro]]
name = "acq_lane"
lef = "$lane/abstract/acq_lane.lef"
gds = "$lane/final/acq_lane.gds"
lib = { slow = "$lane/abstract/acq_lane_SS.lib", typical = "$lane/abstract/acq_lane_TT.lib", fast = "$lane/abstract/acq_lane_FF.lib" }
model = ["rtl/acq_pkg.sv", "rtl/lib/acq_clock_mux.sv", "rtl/lib/acq_reset_sync.sv", "rtl/lib/acq_sync.sv",
         "rtl/lib/acq_sync_fall.sv", "rtl/lib/acq_rf_1r1w.sv", "rtl/lane/lane_ebuf.sv", "rtl/lane/lane_shift.sv", "rtl/lane/lane_window.sv", "rtl/lane/lane_window_add.sv",
         "rtl/lane/lane_code.sv", "rtl/lane/lane_prefix_add.sv", "rtl/lane/lane_accum.sv", "rtl/lane/lane_magnitude.sv",
         "rtl/lane/lane_track.sv", "rtl/lane/lane_stream.sv", "rtl/lane/lane_ctrl.sv", "rtl/lane/acq_lane.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, DHLx1) that scan puts where a chain changes clock root"

# Sums over eight lanes stay below 2^19 (2^20 for the prompt magnitudes in tracking), so the
# upper bits of the 32-bit result ports are always 0.
[[allow]]
what = "constant_output"
names = ["toa_energy[20]", "toa_energy[21]", "toa_energy[22]", "toa_energy[23]", "toa_energy[24]",
         "toa_energy[25]", "toa_energy[26]", "toa_energy[27]", "toa_energy[28]", "toa_energy[29]",
         "toa_energy[30]", "toa_energy[31]", "toa_early[19]", "toa_early[20]", "toa_early[21]",
         "toa_early[22]", "toa_early[23]", "toa_early[24]", "toa_early[25]", "toa_early[26]",
         "toa_early[27]", "toa_early[28]", "toa_early[29]", "toa_early[30]", "toa_early[31]",
         "toa_late[19]", "toa_late[20]", "toa_late[21]", "toa_late[22]", "toa_late[23]", "toa_late[24]",
         "toa_late[25]", "toa_late[26]", "toa_late[27]", "toa_late[28]", "toa_late[29]", "toa_late[30]",
         "toa_late[31]"]
reason = "upper bits of the 32-bit energy results, which sums over eight lanes never reach"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY transfers get the same response, so only htrans[1] is decoded"

# Bumps on the M9 straps: each rail about every 100 um, the two rails about 50 um apart,
# in two rows across the 447 x 218 um die. They stand in for the chip's bump pattern.
[power.sources]
VDD = [["M9", 36.08, 55.0], ["M9", 122.48, 55.0], ["M9", 230.48, 55.0], ["M9", 316.88, 55.0], ["M9", 424.88, 55.0],
       ["M9", 36.08, 165.0], ["M9", 122.48, 165.0], ["M9", 230.48, 165.0], ["M9", 316.88, 165.0], ["M9", 424.88, 165.0]]
VSS = [["M9", 76.68, 55.0], ["M9", 184.68, 55.0], ["M9", 271.08, 55.0], ["M9", 357.48, 55.0],
       ["M9", 76.68, 165.0], ["M9", 184.68, 165.0], ["M9", 271.08, 165.0], ["M9", 357.48, 165.0]]

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "the sample reset, released through a synchronizer in clk_smp, clk_half and hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the handshake between hclk and clk_half"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_write", "u_regs.req_wdata", "u_regs.resp_data", "u_regs.resp_error"]
reason = "request and response words, held from one toggle of the handshake to the next"

# The profile and snapshot read address registers copy the address in every clk_half cycle
# and are used only once the synchronized request is pending, so no enable qualifies them.
[[crossing]]
scheme = "other"
from = ["u_regs.req_address"]
reason = "request address, held from one toggle of the handshake to the next and used only while the request is pending"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clocks.u_half_bus_reset.stage1", "u_clocks.u_half_bus_reset.stage2"]
modes = ["func"]
reason = "the bus reset, taken into clk_half for the handshake alone"

# Chain ends. In functional use they follow the last flop of their chain, but they are only
# read with scan_en at 1, when scan_clk clocks both ends.
[[crossing]]
scheme = "other"
from = ["scan_in", "u_lane*.scan_out"]
to = ["u_lane*.scan_in"]
reason = "scan chain hops into a lane's ADC side, read only while shifting"

# Coverage

[[coverage.exclude]]
module = "lane_magnitude"
text = ["total[16] ? 16'hFFFF"]
reason = "an accumulator word reaches at most 31 chips x 32 symbols x 32 = 31,744 in I and in Q, so |I| + |Q| stays below 65,536 and the saturation never acts"

[[coverage.exclude]]
module = "top_loop"
text = ["(loss_run == 4'd15) ? loss_run"]
reason = "the fifteenth loss in a row meets every LOSS_COUNT and ends tracking, so no loss is ever counted on top of 15"
