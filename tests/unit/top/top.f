rtl/lib/acq_clock_gate.sv
rtl/lib/acq_sram_sp.sv
models/fakeram7_256x32.sv
models/fakeram7_64x256.sv
rtl/top/top_clocks.sv
rtl/top/top_capture.sv
rtl/top/top_energy.sv
rtl/top/top_detect.sv
rtl/top/top_snapshot.sv
rtl/top/top_loop.sv
rtl/top/top_seq.sv
rtl/top/top_regs.sv
rtl/top/acq_top.sv
tests/unit/top/top_smoke_tb.sv
