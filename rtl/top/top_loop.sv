// Tracking loop: early-late discriminator over the eight lanes and a second-order loop
// filter, once per symbol. Stage 1 takes each lane's late-early difference and prompt
// magnitude, stage 2 sums over the lanes, stage 3 runs the filter and decides the step,
// and stage 4 moves the shift, with carries into the offset and the phase. The new
// position then goes to the lanes through the control stage, one cycle later.
module top_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             search_begin,
  input  logic             track_begin,
  input  logic             track_active,
  input  logic [4:0]       start_phase,
  input  logic [4:0]       start_offset,
  input  logic [9:0]       start_index,
  input  logic [2:0]       search_shift,
  input  logic [4:0]       half_m1,
  input  logic [7:0]       gain_p,
  input  logic [7:0]       gain_i,
  input  logic [19:0]      loss_level,
  input  logic [3:0]       loss_count,

  input  logic             symbol_valid,
  input  logic [7:0][15:0] early,
  input  logic [7:0][15:0] late,
  input  logic [7:0][15:0] prompt_i,
  input  logic [7:0][15:0] prompt_q,

  output logic [2:0]       lane_shift,
  output logic [4:0]       track_phase,
  output logic [4:0]       track_offset,
  output logic [9:0]       track_index,
  output logic [2:0]       track_shift,
  output logic             update,
  output logic [19:0]      update_energy,
  output logic [18:0]      update_early,
  output logic [18:0]      update_late,
  output logic             lost,
  output logic [15:0]      position,
  output logic [15:0]      frequency
);

  // stage 1: per lane
  logic             valid1;
  logic [7:0][16:0] difference;
  logic [7:0][16:0] prompt_magnitude;
  logic [3:0][16:0] early_pairs;
  logic [3:0][16:0] late_pairs;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? 16'(-value) : value;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      difference[lane] <= {1'b0, late[lane]} - {1'b0, early[lane]};
      prompt_magnitude[lane] <= {1'b0, magnitude(prompt_i[lane])} + {1'b0, magnitude(prompt_q[lane])};
    end
    for (int group = 0; group < 4; group++) begin
      early_pairs[group] <= {1'b0, early[2*group]} + {1'b0, early[2*group+1]};
      late_pairs[group] <= {1'b0, late[2*group]} + {1'b0, late[2*group+1]};
    end
  end

  // stage 2: over the lanes
  logic        valid2;
  logic [19:0] discriminator;
  logic [19:0] prompt_sum;
  logic [18:0] early_sum;
  logic [18:0] late_sum;

  always_ff @(posedge clk) begin
    discriminator <= 20'($signed(difference[0])) + 20'($signed(difference[1]))
                   + 20'($signed(difference[2])) + 20'($signed(difference[3]))
                   + 20'($signed(difference[4])) + 20'($signed(difference[5]))
                   + 20'($signed(difference[6])) + 20'($signed(difference[7]));
    prompt_sum <= {3'b0, prompt_magnitude[0]} + {3'b0, prompt_magnitude[1]}
                + {3'b0, prompt_magnitude[2]} + {3'b0, prompt_magnitude[3]}
                + {3'b0, prompt_magnitude[4]} + {3'b0, prompt_magnitude[5]}
                + {3'b0, prompt_magnitude[6]} + {3'b0, prompt_magnitude[7]};
    early_sum <= {2'b0, early_pairs[0]} + {2'b0, early_pairs[1]} + {2'b0, early_pairs[2]} + {2'b0, early_pairs[3]};
    late_sum <= {2'b0, late_pairs[0]} + {2'b0, late_pairs[1]} + {2'b0, late_pairs[2]} + {2'b0, late_pairs[3]};
  end

  // Filter outcomes for a sign of +1, 0 and -1, from the filter state alone. The state
  // changes once a symbol, so these two stages have settled long before the next
  // discriminator arrives, and stage 3 only picks one by the sign.
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [15:0] frequency_choice [3];
  logic signed [17:0] position_partial [3];
  logic signed [15:0] position_choice [3];
  logic               up_choice [3];
  logic               down_choice [3];
  logic signed [15:0] frequency_ready [3];
  logic signed [17:0] gain_i_wide;
  logic signed [17:0] gain_p_wide;

  assign gain_i_wide = $signed({10'b0, gain_i});
  assign gain_p_wide = $signed({10'b0, gain_p});

  always_ff @(posedge clk) begin
    frequency_choice[0] <= saturate(18'($signed(frequency)) + gain_i_wide);
    frequency_choice[1] <= $signed(frequency);
    frequency_choice[2] <= saturate(18'($signed(frequency)) - gain_i_wide);
    position_partial[0] <= 18'($signed(position)) + gain_p_wide;
    position_partial[1] <= 18'($signed(position));
    position_partial[2] <= 18'($signed(position)) - gain_p_wide;
  end

  logic signed [15:0] position_saturated [3];

  always_comb begin
    for (int choice = 0; choice < 3; choice++) begin
      position_saturated[choice] = saturate(position_partial[choice] + 18'($signed(frequency_choice[choice])));
    end
  end

  always_ff @(posedge clk) begin
    for (int choice = 0; choice < 3; choice++) begin
      frequency_ready[choice] <= frequency_choice[choice];
      up_choice[choice] <= (position_saturated[choice] >= 16'sd2048);
      down_choice[choice] <= (position_saturated[choice] < -16'sd2048);
      if (position_saturated[choice] >= 16'sd2048) begin
        position_choice[choice] <= position_saturated[choice] - 16'sd4096;
      end else if (position_saturated[choice] < -16'sd2048) begin
        position_choice[choice] <= position_saturated[choice] + 16'sd4096;
      end else begin
        position_choice[choice] <= position_saturated[choice];
      end
    end
  end

  // stage 3: pick by the sign of the discriminator
  logic        valid3;
  logic [1:0]  choice;
  logic        step_up;
  logic        step_down;
  logic        loss3;
  logic [19:0] prompt_sum3;
  logic [18:0] early_sum3;
  logic [18:0] late_sum3;

  always_comb begin
    if (discriminator == 20'd0) begin
      choice = 2'd1;
    end else if (discriminator[19]) begin
      choice = 2'd2;
    end else begin
      choice = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || track_begin) begin
      frequency <= '0;
      position <= '0;
      step_up <= 1'b0;
      step_down <= 1'b0;
    end else if (valid2) begin
      frequency <= frequency_ready[choice];
      position <= position_choice[choice];
      step_up <= up_choice[choice];
      step_down <= down_choice[choice];
    end
  end

  always_ff @(posedge clk) begin
    loss3 <= (prompt_sum < loss_level);
    prompt_sum3 <= prompt_sum;
    early_sum3 <= early_sum;
    late_sum3 <= late_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !track_active) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= symbol_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // stage 4: new position; a step of +1 lowers the shift
  logic [2:0] shift_next;
  logic [4:0] offset_next;
  logic [4:0] phase_next;
  logic [9:0] index_next;
  logic       offset_up;
  logic       offset_down;
  logic [9:0] modulus_m1;

  assign offset_up = step_up && (track_shift == 3'd0);
  assign offset_down = step_down && (track_shift == 3'd7);
  assign modulus_m1 = 10'({1'b0, half_m1, 5'b0} - {5'b0, half_m1} + 11'd30);

  always_comb begin
    shift_next = track_shift;
    offset_next = track_offset;
    phase_next = track_phase;
    index_next = track_index;
    if (step_up) begin
      shift_next = (track_shift == 3'd0) ? 3'd1 : track_shift - 3'd1;
    end else if (step_down) begin
      shift_next = (track_shift == 3'd7) ? 3'd6 : track_shift + 3'd1;
    end
    if (offset_up) begin
      index_next = (track_index == modulus_m1) ? 10'd0 : track_index + 10'd1;
      if (track_offset == half_m1) begin
        offset_next = 5'd0;
        phase_next = (track_phase == 5'd30) ? 5'd0 : track_phase + 5'd1;
      end else begin
        offset_next = track_offset + 5'd1;
      end
    end else if (offset_down) begin
      index_next = (track_index == 10'd0) ? modulus_m1 : track_index - 10'd1;
      if (track_offset == 5'd0) begin
        offset_next = half_m1;
        phase_next = (track_phase == 5'd0) ? 5'd30 : track_phase - 5'd1;
      end else begin
        offset_next = track_offset - 5'd1;
      end
    end
  end

  logic [3:0] loss_run;
  logic [4:0] loss_run_next;

  assign loss_run_next = {1'b0, loss_run} + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_shift <= '0;
      track_offset <= '0;
      track_phase <= '0;
      track_index <= '0;
      update <= 1'b0;
      lost <= 1'b0;
      loss_run <= '0;
    end else if (track_begin) begin
      track_shift <= search_shift;
      track_offset <= start_offset;
      track_phase <= start_phase;
      track_index <= start_index;
      update <= 1'b0;
      lost <= 1'b0;
      loss_run <= '0;
    end else begin
      update <= valid3 && track_active;
      lost <= 1'b0;
      if (valid3 && track_active) begin
        track_shift <= shift_next;
        track_offset <= offset_next;
        track_phase <= phase_next;
        track_index <= index_next;
        if (loss3) begin
          loss_run <= (loss_run == 4'd15) ? loss_run : loss_run + 4'd1;
          lost <= (loss_run_next >= {1'b0, loss_count});
        end else begin
          loss_run <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      update_energy <= prompt_sum3;
      update_early <= early_sum3;
      update_late <= late_sum3;
    end
  end

  // The lanes keep the tracked shift until the next search starts, so that it does not
  // change under a lane that is still tracking when the sequencer leaves tracking.
  logic shift_tracked;

  always_ff @(posedge clk) begin
    if (!rst_n || search_begin) begin
      shift_tracked <= 1'b0;
    end else if (track_begin) begin
      shift_tracked <= 1'b1;
    end
  end

  assign lane_shift = shift_tracked ? track_shift : search_shift;

endmodule
