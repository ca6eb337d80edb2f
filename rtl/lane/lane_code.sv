// Code chips for the accumulator and the tracking correlators.
// For the search a ring holds code[(c - i) mod 31] at place i for the slot c of
// the command in the read stage, and turns by one place at every slot start. The
// chips of the address's group are registered for the sum stage. The tracking
// chips are picked from the code directly, because the three correlators may be
// in different slots.
module lane_code
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic [61:0]                        code,

  // Search, formation stage
  input  logic                               load,
  input  logic                               rotate,
  input  logic [$clog2(LANE_GROUPS)-1:0]     group,

  // Search, sum stage
  output logic [HYP_PER_CYCLE-1:0]           chip_negative,
  output logic [HYP_PER_CYCLE-1:0]           chip_nonzero,

  // Tracking, early, prompt and late
  input  logic [4:0]                         track_phase,
  input  logic [2:0][4:0]                    track_slot,
  output logic [2:0]                         track_negative,
  output logic [2:0]                         track_nonzero
);

  // Ring. The load puts in the slot before slot 0, because the first
  // position of a search turns it once.
  logic [1:0] ring [PHASES];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int place = 0; place < PHASES; place++) begin
        ring[place] <= code[2*(PHASES-1-place) +: 2];
      end
    end else if (rotate) begin
      for (int place = 0; place < PHASES; place++) begin
        ring[place] <= ring[(place + PHASES - 1) % PHASES];
      end
    end
  end

  // Chips of the read stage's group
  logic [$clog2(LANE_GROUPS)-1:0] group_read;
  logic [1:0]                     chip [HYP_PER_CYCLE];

  always_ff @(posedge clk) begin
    group_read <= group;
  end

  always_comb begin
    for (int hypothesis = 0; hypothesis < HYP_PER_CYCLE; hypothesis++) begin
      chip[hypothesis] = 2'b00;
      for (int place = 0; place < PHASES; place++) begin
        if (place == HYP_PER_CYCLE * int'(group_read) + hypothesis) begin
          chip[hypothesis] = ring[place];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int hypothesis = 0; hypothesis < HYP_PER_CYCLE; hypothesis++) begin
      chip_negative[hypothesis] <= chip[hypothesis][1] & chip[hypothesis][0];
      chip_nonzero[hypothesis] <= chip[hypothesis][0];
    end
  end

  // Tracking chips, code[(slot - phase) mod 31]. The index stays below 31, and
  // the zero pair above the code only keeps the five-bit select in range.
  logic [63:0] code_padded;
  logic [5:0]  difference [3];
  logic [4:0]  index [3];
  logic [1:0]  track_chip [3];

  assign code_padded = {2'b00, code};

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      difference[kind] = {1'b0, track_slot[kind]} - {1'b0, track_phase};
      index[kind] = difference[kind][5] ? 5'(difference[kind] + 6'd31) : difference[kind][4:0];
      track_chip[kind] = code_padded[2*index[kind] +: 2];
      track_negative[kind] = track_chip[kind][1] & track_chip[kind][0];
      track_nonzero[kind] = track_chip[kind][0];
    end
  end

endmodule
