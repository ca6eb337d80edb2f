// Detection after a readout, and the result ports. The noise is the profile's sum over
// M = 31*S/2 from a one-bit-a-cycle divider, and both thresholds are products of the
// noise with T1 and T2 by shift and add. Meanwhile the peak's two neighbours, modulo M,
// are read back from the profile. The toa_* ports carry either a detection or a tracking
// update from the loop.
module top_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [31:0] energy_sum,
  input  logic [18:0] peak_energy,
  input  logic [9:0]  peak_index,
  input  logic [4:0]  peak_phase,
  input  logic [4:0]  peak_offset,
  input  logic [4:0]  half_m1,
  input  logic [7:0]  threshold1,
  input  logic [7:0]  threshold2,
  input  logic [2:0]  search_shift,

  output logic        fetch_valid,
  output logic [4:0]  fetch_phase,
  output logic [4:0]  fetch_offset,
  input  logic        fetch_data_valid,
  input  logic [31:0] fetch_data,

  output logic        result_valid,
  output logic        result_detected,
  output logic [31:0] noise,
  output logic [9:0]  result_index,
  output logic [4:0]  result_phase,
  output logic [4:0]  result_offset,
  output logic [18:0] result_energy,
  output logic [18:0] result_left,
  output logic [18:0] result_right,

  input  logic        track_update,
  input  logic [9:0]  track_index,
  input  logic [2:0]  track_shift,
  input  logic [19:0] track_energy,
  input  logic [18:0] track_early,
  input  logic [18:0] track_late,

  output logic        toa_valid,
  output logic [9:0]  toa_index,
  output logic [31:0] toa_energy,
  output logic [31:0] toa_early,
  output logic [31:0] toa_late,
  output logic [2:0]  toa_shift,
  output logic        toa_phase
);

  typedef enum logic [1:0] {
    DETECT_IDLE,
    DETECT_DIVIDE,
    DETECT_MULTIPLY,
    DETECT_DECIDE
  } detect_state_t;

  detect_state_t state;
  logic [4:0]    count;
  logic [9:0]    modulus;
  logic [5:0]    half;

  assign half = {1'b0, half_m1} + 6'd1;

  // candidate taken at the start
  logic [18:0] candidate_energy;
  logic [9:0]  candidate_index;
  logic [4:0]  candidate_phase;
  logic [4:0]  candidate_offset;

  always_ff @(posedge clk) begin
    if (start) begin
      candidate_energy <= peak_energy;
      candidate_index <= peak_index;
      candidate_phase <= peak_phase;
      candidate_offset <= peak_offset;
      modulus <= 10'({half, 5'b0} - {5'b0, half});
    end
  end

  // divider: quotient shifts in from the right, dividend bits leave on the left
  logic [31:0] quotient;
  logic [9:0]  remainder;
  logic [10:0] partial;
  logic        subtract;

  assign partial = {remainder, quotient[31]};
  assign subtract = (partial >= {1'b0, modulus});

  // thresholds, most significant bit of T first; each partial product is registered
  // a cycle ahead of its add
  logic [27:0] product1;
  logic [27:0] product2;
  logic [19:0] addend1;
  logic [19:0] addend2;
  logic [2:0]  bit_select;

  assign bit_select = 3'd7 - count[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= DETECT_IDLE;
      count <= '0;
    end else begin
      case (state)
        DETECT_IDLE: begin
          if (start) begin
            state <= DETECT_DIVIDE;
            count <= 5'd31;
          end
        end
        DETECT_DIVIDE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= DETECT_MULTIPLY;
            count <= '0;
          end
        end
        DETECT_MULTIPLY: begin
          count <= count + 5'd1;
          if (count == 5'd8) begin
            state <= DETECT_DECIDE;
          end
        end
        default: begin
          state <= DETECT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DETECT_IDLE && start) begin
      quotient <= energy_sum;
      remainder <= '0;
    end else if (state == DETECT_DIVIDE) begin
      if (subtract) begin
        remainder <= 10'(partial - {1'b0, modulus});
      end else begin
        remainder <= partial[9:0];
      end
      quotient <= {quotient[30:0], subtract};
    end
  end

  always_ff @(posedge clk) begin
    addend1 <= (threshold1[bit_select] && count < 5'd8) ? quotient[19:0] : 20'd0;
    addend2 <= (threshold2[bit_select] && count < 5'd8) ? quotient[19:0] : 20'd0;
    if (state == DETECT_DIVIDE) begin
      product1 <= '0;
      product2 <= '0;
    end else if (state == DETECT_MULTIPLY && count != 5'd0) begin
      product1 <= {product1[26:0], 1'b0} + {8'b0, addend1};
      product2 <= {product2[26:0], 1'b0} + {8'b0, addend2};
    end
  end

  // neighbours h-1 and h+1, fetched one after the other
  logic [4:0]  left_phase;
  logic [4:0]  left_offset;
  logic [4:0]  right_phase;
  logic [4:0]  right_offset;
  logic [1:0]  fetch_step;
  logic        left_seen;
  logic [18:0] left_energy;
  logic [18:0] right_energy;

  always_comb begin
    if (candidate_offset == 5'd0) begin
      left_offset = half_m1;
      left_phase = (candidate_phase == 5'd0) ? 5'd30 : candidate_phase - 5'd1;
    end else begin
      left_offset = candidate_offset - 5'd1;
      left_phase = candidate_phase;
    end
    if (candidate_offset == half_m1) begin
      right_offset = 5'd0;
      right_phase = (candidate_phase == 5'd30) ? 5'd0 : candidate_phase + 5'd1;
    end else begin
      right_offset = candidate_offset + 5'd1;
      right_phase = candidate_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fetch_step <= '0;
      fetch_valid <= 1'b0;
      left_seen <= 1'b0;
    end else begin
      if (state == DETECT_IDLE && start) begin
        fetch_step <= 2'd1;
        left_seen <= 1'b0;
      end else if (fetch_step != 2'd0) begin
        fetch_step <= fetch_step + 2'd1;
      end
      fetch_valid <= (fetch_step == 2'd1) || (fetch_step == 2'd2);
      if (fetch_data_valid) begin
        left_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_step == 2'd1) begin
      fetch_phase <= left_phase;
      fetch_offset <= left_offset;
    end else begin
      fetch_phase <= right_phase;
      fetch_offset <= right_offset;
    end
    if (fetch_data_valid && !left_seen) begin
      left_energy <= fetch_data[18:0];
    end
    if (fetch_data_valid && left_seen) begin
      right_energy <= fetch_data[18:0];
    end
  end

  // decision
  logic [20:0] triple;
  logic        candidate;
  logic        detected;

  assign triple = {2'b0, left_energy} + {2'b0, candidate_energy} + {2'b0, right_energy};
  assign candidate = ({5'b0, candidate_energy} > product1[27:4]);
  assign detected = candidate && ({3'b0, triple} > product2[27:4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_detected <= 1'b0;
      noise <= '0;
      result_index <= '0;
      result_phase <= '0;
      result_offset <= '0;
      result_energy <= '0;
      result_left <= '0;
      result_right <= '0;
    end else begin
      result_valid <= (state == DETECT_DECIDE) && !abort;
      if (state == DETECT_DECIDE && !abort) begin
        result_detected <= detected;
        noise <= quotient;
        if (detected) begin
          result_index <= candidate_index;
          result_phase <= candidate_phase;
          result_offset <= candidate_offset;
          result_energy <= candidate_energy;
          result_left <= left_energy;
          result_right <= right_energy;
        end
      end
    end
  end

  // result ports
  logic        detect_update;
  logic [19:0] energy_out;
  logic [18:0] early_out;
  logic [18:0] late_out;

  assign detect_update = (state == DETECT_DECIDE) && !abort && detected;
  assign toa_energy = {12'b0, energy_out};
  assign toa_early = {13'b0, early_out};
  assign toa_late = {13'b0, late_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toa_valid <= 1'b0;
      toa_index <= '0;
      energy_out <= '0;
      early_out <= '0;
      late_out <= '0;
      toa_shift <= '0;
      toa_phase <= 1'b0;
    end else begin
      toa_phase <= ~toa_phase;
      toa_valid <= detect_update || track_update;
      if (detect_update) begin
        toa_index <= candidate_index;
        energy_out <= {1'b0, candidate_energy};
        early_out <= left_energy;
        late_out <= right_energy;
        toa_shift <= search_shift;
      end else if (track_update) begin
        toa_index <= track_index;
        energy_out <= track_energy;
        early_out <= track_early;
        late_out <= track_late;
        toa_shift <= track_shift;
      end
    end
  end

endmodule
