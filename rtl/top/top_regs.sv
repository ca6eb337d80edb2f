// AHB-Lite slave and the register file. The hclk side keeps only the bus protocol and
// one toggle handshake towards clk_half, where every register and both memory windows
// live, so a read returns the value in use. The bus waits with hreadyout low until the
// clk_half side has made its one access for the transfer. Both ends of the handshake
// are cleared while either reset is active.
module top_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_smp_hclk_n,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn_half_n,

  output logic        start_request,
  output logic        stop_request,
  output logic        snap_release,
  output logic        auto_restart,
  output logic        track_enable,
  output logic [4:0]  half_m1,
  output logic [1:0]  window_m2,
  output logic [4:0]  symbols_m1,
  output logic [2:0]  search_shift,
  output logic [61:0] code,
  output logic [7:0]  threshold1,
  output logic [7:0]  threshold2,
  output logic [3:0]  loss_count,
  output logic [7:0]  gain_p,
  output logic [7:0]  gain_i,
  output logic [19:0] loss_level,
  output logic [7:0]  align,
  output logic [7:0]  err_clear,
  output logic        irq,

  input  logic [2:0]  state,
  input  logic        search_launch,
  input  logic        result_valid,
  input  logic        result_detected,
  input  logic        snapshot_held,
  input  logic [7:0]  ebuf_run,
  input  logic [7:0]  ebuf_error,
  input  logic        event_done,
  input  logic        event_detect,
  input  logic        event_lost,
  input  logic        event_snap_skipped,
  input  logic        event_snap_ready,
  input  logic [31:0] noise,
  input  logic [9:0]  peak_index,
  input  logic [4:0]  peak_phase,
  input  logic [4:0]  peak_offset,
  input  logic [18:0] peak_energy,
  input  logic [18:0] peak_left,
  input  logic [18:0] peak_right,
  input  logic [9:0]  track_index,
  input  logic [2:0]  track_shift,
  input  logic [4:0]  track_phase,
  input  logic [4:0]  track_offset,
  input  logic [15:0] loop_position,
  input  logic [15:0] loop_frequency,
  input  logic [31:0] time_count,
  input  logic [16:0] search_cycles,
  input  logic [15:0] readout_cycles,

  input  logic        profile_busy,
  output logic        profile_read,
  output logic [4:0]  profile_phase,
  output logic [4:0]  profile_offset,
  input  logic        profile_data_valid,
  input  logic [31:0] profile_data,
  input  logic        snapshot_busy,
  output logic        snapshot_read,
  output logic [5:0]  snapshot_tap,
  output logic [2:0]  snapshot_lane,
  input  logic        snapshot_data_valid,
  input  logic [31:0] snapshot_data
);

  // TIME is sampled at the edge that loads the search command into the sequencer, in
  // the odd cycle before it. The lanes get the command one clk_half cycle later and
  // start the grid in the odd cycle after that, four clk_smp cycles on.
  localparam logic [31:0] T0_OFFSET = 32'd4;

  localparam logic [31:0] ID_VALUE = 32'h5441_4351;

  // register words
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CTRL = 5'd1;
  localparam logic [4:0] WORD_CONFIG = 5'd2;
  localparam logic [4:0] WORD_CODE0 = 5'd3;
  localparam logic [4:0] WORD_CODE1 = 5'd4;
  localparam logic [4:0] WORD_THRESH = 5'd5;
  localparam logic [4:0] WORD_LOOP = 5'd6;
  localparam logic [4:0] WORD_LOSS_LEVEL = 5'd7;
  localparam logic [4:0] WORD_ALIGN = 5'd8;
  localparam logic [4:0] WORD_STATUS = 5'd9;
  localparam logic [4:0] WORD_IRQ_STATUS = 5'd10;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'd11;
  localparam logic [4:0] WORD_EBUF_ERROR = 5'd12;
  localparam logic [4:0] WORD_NOISE = 5'd13;
  localparam logic [4:0] WORD_PEAK = 5'd14;
  localparam logic [4:0] WORD_PEAK_ENERGY = 5'd15;
  localparam logic [4:0] WORD_PEAK_LEFT = 5'd16;
  localparam logic [4:0] WORD_PEAK_RIGHT = 5'd17;
  localparam logic [4:0] WORD_SEARCH_T0 = 5'd18;
  localparam logic [4:0] WORD_TRACK = 5'd19;
  localparam logic [4:0] WORD_TIME = 5'd20;
  localparam logic [4:0] WORD_LOOP_STATE = 5'd21;
  localparam logic [4:0] WORD_SEARCH_CYCLES = 5'd22;
  localparam logic [4:0] WORD_READOUT_CYCLES = 5'd23;

  // bus side
  typedef enum logic [1:0] {
    BUS_READY,
    BUS_ISSUE,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  bus_state;
  logic        smp_release;
  logic        smp_in_reset;
  logic        bus_clear;
  logic        req_toggle;
  logic [10:0] req_address;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        ack_seen;
  logic [31:0] resp_data;
  logic        resp_error;

  // The sample reset is released here one hclk edge after its synchronizer, so that a
  // stale acknowledge from before the reset has left the synchronizer by then.
  always_ff @(posedge hclk) begin
    smp_release <= rst_smp_hclk_n;
  end

  assign smp_in_reset = !rst_smp_hclk_n || !smp_release;
  assign bus_clear = !hresetn || smp_in_reset;

  acq_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // The address phase is registered before it is decoded, so that no logic of the slave
  // depends on the bus inputs alone. Verilator left such logic unevaluated in the netlist
  // that Yosys reads, and refused reads ended with OKAY. A refused transfer therefore
  // waits one cycle before its ERROR response.
  logic        transfer;
  logic [1:0]  req_offset;
  logic [2:0]  req_size;
  logic        bad_format;
  logic        in_registers;
  logic [8:0]  register_word;
  logic        register_mapped;
  logic        register_writable;
  logic        refused;

  assign transfer = hready && hsel && htrans[1];

  // request decode on the bus side
  assign bad_format = (req_size != 3'b010) || (req_offset != 2'b00);
  assign in_registers = (req_address[10:9] == 2'b11);
  assign register_word = req_address[8:0];
  assign register_mapped = (register_word <= 9'd23);
  assign register_writable = register_mapped
                          && (register_word[4:0] inside {WORD_CTRL, WORD_CONFIG, WORD_CODE0, WORD_CODE1,
                                                         WORD_THRESH, WORD_LOOP, WORD_LOSS_LEVEL, WORD_ALIGN,
                                                         WORD_IRQ_STATUS, WORD_IRQ_ENABLE, WORD_EBUF_ERROR});

  assign refused = bad_format
                || (in_registers && !register_mapped)
                || (req_write && !(in_registers && register_writable));

  // protocol
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state <= BUS_READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (bus_state)
        BUS_READY: begin
          hresp <= 1'b0;
          if (transfer && smp_in_reset) begin
            bus_state <= BUS_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer) begin
            bus_state <= BUS_ISSUE;
            hreadyout <= 1'b0;
          end
        end
        BUS_ISSUE: begin
          if (smp_in_reset || refused) begin
            bus_state <= BUS_ERROR;
            hresp <= 1'b1;
          end else begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (smp_in_reset || (ack_seen == req_toggle && resp_error)) begin
            bus_state <= BUS_ERROR;
            hresp <= 1'b1;
          end else if (ack_seen == req_toggle) begin
            bus_state <= BUS_READY;
            hreadyout <= 1'b1;
            hrdata <= resp_data;
          end
        end
        default: begin
          bus_state <= BUS_READY;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // request towards clk_half
  always_ff @(posedge hclk) begin
    if (bus_state == BUS_READY && transfer) begin
      req_address <= haddr[12:2];
      req_offset <= haddr[1:0];
      req_size <= hsize;
      req_write <= hwrite;
    end
    if (bus_state == BUS_ISSUE) begin
      req_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (bus_clear) begin
      req_toggle <= 1'b0;
    end else if (bus_state == BUS_ISSUE && !refused) begin
      req_toggle <= ~req_toggle;
    end
  end

  // clk_half side
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_PROFILE,
    ACCESS_SNAPSHOT
  } access_state_t;

  access_state_t access;
  logic          req_seen;
  logic          half_release;
  logic          half_clear;
  logic          pending;

  acq_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_seen)
  );

  // released one clk_half edge after both resets, for the same reason as on the bus side
  always_ff @(posedge clk) begin
    half_release <= rst_n && hresetn_half_n;
  end

  assign half_clear = !rst_n || !hresetn_half_n || !half_release;
  assign pending = (req_seen != ack_toggle);

  // request decode
  logic       request_registers;
  logic       request_profile;
  logic [4:0] request_word;
  logic [4:0] request_phase;
  logic [4:0] request_offset;
  logic       profile_empty;
  logic       idle_only;
  logic       register_access;
  logic       register_write;
  logic       write_refused;

  assign request_registers = (req_address[10:9] == 2'b11);
  assign request_profile = !req_address[10];
  assign request_word = req_address[4:0];
  assign request_phase = req_address[9:5];
  assign request_offset = req_address[4:0];
  assign profile_empty = (request_phase == 5'd31) || (request_offset > half_m1);
  assign idle_only = (request_word == WORD_CONFIG)
                  || (request_word == WORD_CODE0)
                  || (request_word == WORD_CODE1)
                  || (request_word == WORD_ALIGN);
  assign register_access = (access == ACCESS_IDLE) && pending && !half_clear && request_registers;
  assign write_refused = idle_only && (state != 3'd0);
  assign register_write = register_access && req_write && !write_refused;

  logic ack_flip;

  always_comb begin
    ack_flip = 1'b0;
    case (access)
      ACCESS_IDLE: begin
        ack_flip = pending && (request_registers || (request_profile && profile_empty));
      end
      ACCESS_PROFILE: begin
        ack_flip = profile_data_valid;
      end
      default: begin
        ack_flip = snapshot_data_valid;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (half_clear) begin
      access <= ACCESS_IDLE;
      ack_toggle <= 1'b0;
      profile_read <= 1'b0;
      snapshot_read <= 1'b0;
    end else begin
      profile_read <= 1'b0;
      snapshot_read <= 1'b0;
      if (ack_flip) begin
        ack_toggle <= ~ack_toggle;
      end
      case (access)
        ACCESS_IDLE: begin
          if (pending && request_profile && !profile_empty && !profile_busy) begin
            access <= ACCESS_PROFILE;
            profile_read <= 1'b1;
          end else if (pending && !request_profile && !request_registers && !snapshot_busy) begin
            access <= ACCESS_SNAPSHOT;
            snapshot_read <= 1'b1;
          end
        end
        ACCESS_PROFILE: begin
          if (profile_data_valid) begin
            access <= ACCESS_IDLE;
          end
        end
        default: begin
          if (snapshot_data_valid) begin
            access <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access == ACCESS_IDLE && pending) begin
      profile_phase <= request_phase;
      profile_offset <= request_offset;
      snapshot_tap <= req_address[8:3];
      snapshot_lane <= req_address[2:0];
    end
  end

  // settings
  logic [4:0]  half_m1_field;
  logic [31:0] code0;
  logic [29:0] code1;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_events;
  logic [7:0]  ebuf_sticky;
  logic [7:0]  ebuf_error_last;
  logic [7:0]  ebuf_rise;
  logic        detected;
  logic [31:0] time_sample;
  logic [31:0] search_t0;

  assign half_m1 = (half_m1_field == 5'd0) ? 5'd1 : half_m1_field;
  assign code = {code1, code0};
  assign ebuf_rise = ebuf_error & ~ebuf_error_last;
  assign irq_events = {event_snap_ready, event_snap_skipped, |ebuf_rise, event_lost, event_detect, event_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      stop_request <= 1'b0;
      snap_release <= 1'b0;
      auto_restart <= 1'b0;
      track_enable <= 1'b0;
      half_m1_field <= 5'h1F;
      window_m2 <= 2'd2;
      symbols_m1 <= 5'd7;
      search_shift <= 3'd4;
      code0 <= '0;
      code1 <= '0;
      threshold1 <= 8'h30;
      threshold2 <= 8'h80;
      loss_count <= 4'd4;
      gain_p <= 8'h40;
      gain_i <= 8'h04;
      loss_level <= '0;
      align <= '0;
      irq_enable <= '0;
      err_clear <= '0;
    end else begin
      start_request <= 1'b0;
      stop_request <= 1'b0;
      snap_release <= 1'b0;
      err_clear <= '0;
      if (register_write) begin
        case (request_word)
          WORD_CTRL: begin
            start_request <= req_wdata[0];
            stop_request <= req_wdata[1];
            snap_release <= req_wdata[2];
            auto_restart <= req_wdata[8];
            track_enable <= req_wdata[9];
          end
          WORD_CONFIG: begin
            half_m1_field <= req_wdata[4:0];
            window_m2 <= req_wdata[9:8];
            symbols_m1 <= req_wdata[20:16];
            search_shift <= req_wdata[26:24];
          end
          WORD_CODE0: begin
            code0 <= req_wdata;
          end
          WORD_CODE1: begin
            code1 <= req_wdata[29:0];
          end
          WORD_THRESH: begin
            threshold1 <= req_wdata[7:0];
            threshold2 <= req_wdata[15:8];
            loss_count <= req_wdata[19:16];
          end
          WORD_LOOP: begin
            gain_p <= req_wdata[7:0];
            gain_i <= req_wdata[15:8];
          end
          WORD_LOSS_LEVEL: begin
            loss_level <= req_wdata[19:0];
          end
          WORD_ALIGN: begin
            align <= req_wdata[7:0];
          end
          WORD_IRQ_ENABLE: begin
            irq_enable <= req_wdata[5:0];
          end
          WORD_EBUF_ERROR: begin
            err_clear <= req_wdata[7:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // sticky bits: a new event in the cycle of a clearing write wins
  logic [5:0] irq_clear;
  logic [7:0] ebuf_clear;

  assign irq_clear = (register_write && request_word == WORD_IRQ_STATUS) ? req_wdata[5:0] : 6'd0;
  assign ebuf_clear = (register_write && request_word == WORD_EBUF_ERROR) ? req_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      ebuf_sticky <= '0;
      ebuf_error_last <= '0;
      irq <= 1'b0;
      detected <= 1'b0;
      time_sample <= '0;
      search_t0 <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      ebuf_sticky <= (ebuf_sticky & ~ebuf_clear) | ebuf_rise;
      ebuf_error_last <= ebuf_error;
      irq <= |(irq_status & irq_enable);
      if (register_write && request_word == WORD_CTRL && req_wdata[0] && !req_wdata[1]) begin
        detected <= 1'b0;
      end else if (result_valid && result_detected) begin
        detected <= 1'b1;
      end
      time_sample <= time_count;
      if (search_launch) begin
        search_t0 <= time_sample + T0_OFFSET;
      end
    end
  end

  // read data
  logic [31:0] register_value;

  always_comb begin
    case (request_word)
      WORD_ID: register_value = ID_VALUE;
      WORD_CTRL: register_value = {22'b0, track_enable, auto_restart, 8'b0};
      WORD_CONFIG: register_value = {5'b0, search_shift, 3'b0, symbols_m1, 6'b0, window_m2, 3'b0, half_m1_field};
      WORD_CODE0: register_value = code0;
      WORD_CODE1: register_value = {2'b0, code1};
      WORD_THRESH: register_value = {12'b0, loss_count, threshold2, threshold1};
      WORD_LOOP: register_value = {16'b0, gain_i, gain_p};
      WORD_LOSS_LEVEL: register_value = {12'b0, loss_level};
      WORD_ALIGN: register_value = {24'b0, align};
      WORD_STATUS: register_value = {16'b0, ebuf_run, 2'b0, snapshot_held, detected, 1'b0, state};
      WORD_IRQ_STATUS: register_value = {26'b0, irq_status};
      WORD_IRQ_ENABLE: register_value = {26'b0, irq_enable};
      WORD_EBUF_ERROR: register_value = {24'b0, ebuf_sticky};
      WORD_NOISE: register_value = noise;
      WORD_PEAK: register_value = {3'b0, peak_offset, 3'b0, peak_phase, 6'b0, peak_index};
      WORD_PEAK_ENERGY: register_value = {13'b0, peak_energy};
      WORD_PEAK_LEFT: register_value = {13'b0, peak_left};
      WORD_PEAK_RIGHT: register_value = {13'b0, peak_right};
      WORD_SEARCH_T0: register_value = search_t0;
      WORD_TRACK: register_value = {3'b0, track_offset, 3'b0, track_phase, 1'b0, track_shift, 2'b0, track_index};
      WORD_TIME: register_value = time_sample;
      WORD_LOOP_STATE: register_value = {loop_frequency, loop_position};
      WORD_SEARCH_CYCLES: register_value = {15'b0, search_cycles};
      WORD_READOUT_CYCLES: register_value = {16'b0, readout_cycles};
      default: register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_data <= '0;
      resp_error <= 1'b0;
    end else if (register_access) begin
      resp_data <= req_write ? 32'd0 : register_value;
      resp_error <= req_write && write_refused;
    end else if (access == ACCESS_IDLE && pending && !half_clear && request_profile && profile_empty) begin
      resp_data <= '0;
      resp_error <= 1'b0;
    end else if (access == ACCESS_PROFILE && profile_data_valid) begin
      resp_data <= profile_data;
      resp_error <= 1'b0;
    end else if (access == ACCESS_SNAPSHOT && snapshot_data_valid) begin
      resp_data <= snapshot_data;
      resp_error <= 1'b0;
    end
  end

  // one clk_half access per transfer: the acknowledge flips only for a pending request,
  // and nothing is pending right after it
  ack_on_request: assert property (
    @(posedge clk) disable iff (half_clear)
    ack_flip |-> pending
  );

  ack_ends_request: assert property (
    @(posedge clk) disable iff (half_clear)
    ack_flip |=> !pending
  );

  request_once: assert property (
    @(posedge hclk) disable iff (bus_clear)
    (req_toggle != $past(req_toggle)) |-> ($past(bus_state) == BUS_ISSUE)
  );

endmodule
