// Snapshot of the 64 taps around a detected peak, for angle-of-arrival firmware.
// We step back 31 indices from the peak, modulo M, then ask all lanes for one tap a cycle
// while stepping forward. Each returned tap of the eight lanes is written as one 256-bit
// word, and the snapshot is then held until firmware releases it.
module top_snapshot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             abort,
  input  logic             release_hold,
  input  logic [4:0]       peak_phase,
  input  logic [4:0]       peak_offset,
  input  logic [4:0]       half_m1,
  input  logic             word_valid,
  input  logic [7:0][95:0] word_data,

  output logic             tap_valid,
  output logic [4:0]       tap_phase,
  output logic [4:0]       tap_offset,
  output logic             done,
  output logic             ready_event,
  output logic             held,
  output logic             busy,

  input  logic             bus_read,
  input  logic [5:0]       bus_tap,
  input  logic [2:0]       bus_lane,
  output logic             bus_data_valid,
  output logic [31:0]      bus_data
);

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_REWIND,
    SNAP_REQUEST,
    SNAP_DRAIN
  } snap_state_t;

  snap_state_t state;
  logic [5:0]  count;
  logic [4:0]  phase;
  logic [4:0]  offset;
  logic [4:0]  back_phase;
  logic [4:0]  back_offset;
  logic [4:0]  next_phase;
  logic [4:0]  next_offset;
  logic [6:0]  written;
  logic        take;

  assign busy = (state != SNAP_IDLE);
  assign take = word_valid && (state == SNAP_REQUEST || state == SNAP_DRAIN);

  // one index back and forward on the time axis
  always_comb begin
    if (offset == 5'd0) begin
      back_offset = half_m1;
      back_phase = (phase == 5'd0) ? 5'd30 : phase - 5'd1;
    end else begin
      back_offset = offset - 5'd1;
      back_phase = phase;
    end
    if (offset == half_m1) begin
      next_offset = 5'd0;
      next_phase = (phase == 5'd30) ? 5'd0 : phase + 5'd1;
    end else begin
      next_offset = offset + 5'd1;
      next_phase = phase;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= SNAP_IDLE;
      count <= '0;
      tap_valid <= 1'b0;
      done <= 1'b0;
      ready_event <= 1'b0;
    end else begin
      done <= 1'b0;
      ready_event <= 1'b0;
      tap_valid <= 1'b0;
      case (state)
        SNAP_IDLE: begin
          if (start) begin
            state <= SNAP_REWIND;
            count <= 6'd30;
          end
        end
        SNAP_REWIND: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= SNAP_REQUEST;
            count <= 6'd63;
          end
        end
        SNAP_REQUEST: begin
          tap_valid <= 1'b1;
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= SNAP_DRAIN;
          end
        end
        default: begin
          if (take && written == 7'd63) begin
            state <= SNAP_IDLE;
            done <= 1'b1;
            ready_event <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SNAP_IDLE && start) begin
      phase <= peak_phase;
      offset <= peak_offset;
    end else if (state == SNAP_REWIND) begin
      phase <= back_phase;
      offset <= back_offset;
    end else if (state == SNAP_REQUEST) begin
      phase <= next_phase;
      offset <= next_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_phase <= '0;
      tap_offset <= '0;
    end else if (state == SNAP_REQUEST) begin
      tap_phase <= phase;
      tap_offset <= offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (state == SNAP_DRAIN && take && written == 7'd63 && !abort) begin
      held <= 1'b1;
    end else if (release_hold) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == SNAP_IDLE && start)) begin
      written <= '0;
    end else if (take) begin
      written <= written + 7'd1;
    end
  end

  // macro port: tap writes first, bus reads when idle
  logic         bus_pending;
  logic [5:0]   bus_tap_q;
  logic         read_go;
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  assign read_go = bus_pending && !take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
    end else if (bus_read) begin
      bus_pending <= 1'b1;
    end else if (read_go) begin
      bus_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_read) begin
      bus_tap_q <= bus_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= take || read_go;
      macro_write <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      macro_address <= written[5:0];
      for (int lane = 0; lane < 8; lane++) begin
        macro_write_data[32*lane +: 32] <= word_data[lane][31:0];
      end
    end else begin
      macro_address <= bus_tap_q;
    end
  end

  acq_sram_sp #(.WORDS(64), .BITS(256)) u_taps (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // read data two cycles after the request
  logic       read_valid1;
  logic       read_valid2;
  logic [2:0] bus_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      bus_data_valid <= 1'b0;
    end else begin
      read_valid1 <= read_go;
      read_valid2 <= read_valid1;
      bus_data_valid <= read_valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_read) begin
      bus_lane_q <= bus_lane;
    end
    if (read_valid2) begin
      bus_data <= macro_read_data[32*bus_lane_q +: 32];
    end
  end

  // the macro never takes an unknown word
  snapshot_known: assert property (
    @(posedge clk) disable iff (!rst_n)
    (macro_enable && macro_write) |-> !$isunknown(macro_write_data)
  );

endmodule
