// Readout of the accumulator memory and single tap reads.
// A stream word takes one clk_half cycle with two read slots, the even and the
// odd clk_smp cycle, and its command is made in the odd cycle before. A pair
// word is one macro word read in the odd slot. A phase 30 word reads the last
// macro in both slots, and a tap is read in the even slot. Each read carries a
// tag through the read stage, the macro select and the magnitude stage, and
// the stream register is loaded at the end of every odd cycle.
module lane_stream
  import acq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          odd_cycle,
  input  logic                          start_readout,
  input  logic                          start_any,
  input  logic                          tap_strobe,
  input  logic [4:0]                    tap_phase,
  input  logic [4:0]                    tap_offset,
  input  logic [4:0]                    half_m1,
  input  logic                          searching,

  // Reads, formation stage
  output logic [LANE_MACROS-1:0]        read_enable,
  output logic [LANE_ADDR_BITS-1:0]     read_address,
  input  logic [LANE_MACROS-1:0][63:0]  read_data,

  output logic [95:0]                   str_data,
  output logic                          str_valid
);

  localparam int MACRO_BITS = $clog2(LANE_MACROS);
  localparam int GROUP_BITS = $clog2(LANE_GROUPS);
  localparam logic [MACRO_BITS-1:0] LAST_MACRO = MACRO_BITS'(LANE_MACROS - 1);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(LANE_GROUPS - 1);

  typedef struct packed {
    logic [MACRO_BITS-1:0] macro;
    logic                  upper;
    logic                  zero;
    logic                  word;
    logic                  pair;
    logic                  readout;
    logic                  first;
    logic                  last;
  } read_tag_t;

  typedef struct packed {
    logic                      enable;
    logic [LANE_ADDR_BITS-1:0] address;
    read_tag_t                 tag;
  } read_slot_t;

  // Readout sequence: phase pairs by offset, then phase 30 two offsets a word
  logic       readout_active;
  logic [3:0] pair_index;
  logic [5:0] offset;
  logic       readout_word;
  logic       tap_word;
  logic [3:0] pair_now;
  logic [5:0] offset_now;
  logic       pair_word;
  logic       pair_last_offset;
  logic       second_missing;
  logic       readout_last;

  assign readout_word = start_readout | (readout_active & odd_cycle & !start_any);
  assign tap_word = tap_strobe & !readout_active & !start_readout;
  assign pair_now = start_readout ? 4'd0 : pair_index;
  assign offset_now = start_readout ? 6'd0 : offset;
  assign pair_word = pair_now != 4'd15;
  assign pair_last_offset = offset_now[4:0] == half_m1;
  // A phase 30 word's second offset is missing when S/2 is odd
  assign second_missing = offset_now + 6'd1 > {1'b0, half_m1};
  assign readout_last = !pair_word & (offset_now + 6'd2 > {1'b0, half_m1});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      pair_index <= '0;
      offset <= '0;
    end else if (readout_word) begin
      readout_active <= !readout_last;
      if (pair_word && pair_last_offset) begin
        pair_index <= pair_now + 4'd1;
        offset <= '0;
      end else begin
        pair_index <= pair_now;
        offset <= offset_now + (pair_word ? 6'd1 : 6'd2);
      end
    end else if (start_any) begin
      readout_active <= 1'b0;
    end
  end

  // Word commands
  logic [MACRO_BITS-1:0] pair_macro;
  logic [GROUP_BITS-1:0] pair_group;
  logic [MACRO_BITS-1:0] tap_macro;
  logic [GROUP_BITS-1:0] tap_group;
  logic                  tap_zero;
  read_slot_t            even_slot;
  read_slot_t            odd_slot;
  read_slot_t            odd_slot_q;

  assign pair_macro = pair_now[MACRO_BITS-1:0];
  assign pair_group = GROUP_BITS'(pair_now >> MACRO_BITS);
  assign tap_macro = tap_phase[MACRO_BITS:1];
  assign tap_group = GROUP_BITS'(tap_phase >> (MACRO_BITS + 1));
  assign tap_zero = (tap_phase == 5'd31) | (tap_offset > half_m1) | searching;

  always_comb begin
    even_slot = '0;
    odd_slot = '0;
    if (readout_word) begin
      odd_slot.tag.word = 1'b1;
      odd_slot.tag.readout = 1'b1;
      odd_slot.tag.first = start_readout;
      odd_slot.tag.last = readout_last;
      if (pair_word) begin
        odd_slot.enable = 1'b1;
        odd_slot.address = {offset_now[4:0], pair_group};
        odd_slot.tag.macro = pair_macro;
        odd_slot.tag.pair = 1'b1;
      end else begin
        even_slot.enable = 1'b1;
        even_slot.address = {offset_now[4:0], LAST_GROUP};
        even_slot.tag.macro = LAST_MACRO;
        odd_slot.enable = !second_missing;
        odd_slot.address = {5'(offset_now + 6'd1), LAST_GROUP};
        odd_slot.tag.macro = LAST_MACRO;
        odd_slot.tag.zero = second_missing;
      end
    end else if (tap_word) begin
      even_slot.enable = !tap_zero;
      even_slot.address = {tap_offset, tap_group};
      even_slot.tag.macro = tap_macro;
      even_slot.tag.upper = tap_phase[0];
      even_slot.tag.zero = tap_zero;
      odd_slot.tag.word = 1'b1;
      odd_slot.tag.zero = 1'b1;
    end
  end

  // The even slot's read is requested in the odd cycle and the odd slot's one
  // cycle later
  read_slot_t request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_slot_q <= '0;
    end else if (odd_cycle) begin
      odd_slot_q <= odd_slot;
    end
  end

  assign request = odd_cycle ? even_slot : odd_slot_q;

  always_comb begin
    read_enable = '0;
    read_enable[request.tag.macro] = request.enable;
  end

  assign read_address = request.enable ? request.address : '0;

  // Tags through the read stage and the read data cycle
  read_tag_t read_tag;
  read_tag_t data_tag;
  read_tag_t select_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag <= '0;
      data_tag <= '0;
      select_tag <= '0;
    end else begin
      read_tag <= request.tag;
      data_tag <= read_tag;
      select_tag <= data_tag;
    end
  end

  // Macro select, and |Q| of both hypotheses. The first hypothesis is the
  // lower half-word, or the upper one for a tap of an odd phase, and the second
  // is the upper half-word.
  logic [63:0] selected;
  logic [31:0] first_select;
  logic [31:0] first_value;
  logic [31:0] second_value;
  logic [15:0] first_absolute_q;
  logic [15:0] second_absolute_q;

  assign selected = read_data[data_tag.macro];
  assign first_select = data_tag.upper ? selected[63:32] : selected[31:0];

  always_ff @(posedge clk) begin
    first_value <= first_select;
    second_value <= selected[63:32];
    first_absolute_q <= (first_select[31:16] ^ {16{first_select[31]}}) + {15'd0, first_select[31]};
    second_absolute_q <= (selected[63:48] ^ {16{selected[63]}}) + {15'd0, selected[63]};
  end

  // Magnitudes
  logic [15:0] first_magnitude;
  logic [15:0] second_magnitude;
  logic [47:0] first_hypothesis;
  logic [47:0] second_hypothesis;

  lane_magnitude u_magnitude_first (
    .value_i    (first_value[15:0]),
    .absolute_q (first_absolute_q),
    .magnitude  (first_magnitude)
  );

  lane_magnitude u_magnitude_second (
    .value_i    (second_value[15:0]),
    .absolute_q (second_absolute_q),
    .magnitude  (second_magnitude)
  );

  assign first_hypothesis = {first_magnitude, first_value};
  assign second_hypothesis = {second_magnitude, second_value};

  // Word assembly. The even slot's hypothesis waits one cycle for the odd one.
  logic [47:0] held;
  logic [47:0] hypothesis_a;
  logic [47:0] hypothesis_b;

  always_ff @(posedge clk) begin
    if (!odd_cycle) begin
      held <= select_tag.zero ? 48'd0 : first_hypothesis;
    end
  end

  assign hypothesis_a = select_tag.pair ? first_hypothesis : held;
  assign hypothesis_b = select_tag.pair ? second_hypothesis : (select_tag.zero ? 48'd0 : first_hypothesis);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      str_valid <= 1'b0;
      str_data <= '0;
    end else if (odd_cycle) begin
      str_valid <= select_tag.word;
      str_data <= select_tag.word ? {hypothesis_b, hypothesis_a} : 96'd0;
    end
  end

  // Readout length and content at S = 64
  logic [9:0] readout_words;
  logic [9:0] readout_count;

  assign readout_count = select_tag.first ? 10'd1 : readout_words + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_words <= '0;
    end else if (odd_cycle && select_tag.word && select_tag.readout) begin
      readout_words <= readout_count;
    end
  end

  readout_length: assert property (
    @(posedge clk) disable iff (!rst_n)
    odd_cycle && select_tag.word && select_tag.readout && select_tag.last && half_m1 == 5'd31
        |-> readout_count == 10'd496
  );

  readout_two_hypotheses: assert property (
    @(posedge clk) disable iff (!rst_n)
    odd_cycle && select_tag.word && select_tag.readout && half_m1 == 5'd31 |-> !select_tag.zero
  );

endmodule
