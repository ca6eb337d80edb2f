// Read, sign, add and masked write of the accumulator memory.
// A search command is read at edge 0, the sixteen signed sums are registered
// at edge 1 straight from the macros' read data, and they are written at edge
// 2, so a word can be read again at edge 4 in the shortest slot. At a word's
// first visit of a search (slot 0 of the pass's first symbol) the read data is
// ANDed with zero, so the word starts from the window. The stream's reads share
// the read stage when no search runs.
module lane_accum
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Search command, formation stage
  input  logic                                search_valid,
  input  logic [LANE_ADDR_BITS-1:0]           search_address,
  input  logic [$clog2(LANE_GROUPS)-1:0]      search_group,
  input  logic                                search_first,

  // Stream reads, formation stage
  input  logic [LANE_MACROS-1:0]              stream_enable,
  input  logic [LANE_ADDR_BITS-1:0]           stream_address,

  // Window of the formation stage, registered
  input  logic [5:0]                          window_i,
  input  logic [5:0]                          window_q,

  // Chips of the sum stage
  input  logic [HYP_PER_CYCLE-1:0]            chip_negative,
  input  logic [HYP_PER_CYCLE-1:0]            chip_nonzero,

  output logic [LANE_MACROS-1:0][63:0]        read_data
);

  // Read stage
  logic [LANE_MACROS-1:0]    read_enable;
  logic [LANE_ADDR_BITS-1:0] read_address;
  logic                      read_search;
  logic                      read_even;
  logic                      read_first;
  logic                      read_last_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_address <= '0;
      read_search <= 1'b0;
    end else begin
      read_enable <= search_valid ? '1 : stream_enable;
      read_address <= search_valid ? search_address : stream_address;
      read_search <= search_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_even <= !search_group[0];
    read_first <= search_first;
    read_last_group <= search_group == '1;
  end

  // Sum stage
  logic [5:0]                operand_i;
  logic [5:0]                operand_q;
  logic [HYP_PER_CYCLE-1:0]  clear;
  logic                      sum_valid;
  logic [LANE_ADDR_BITS-1:0] sum_address;
  logic                      sum_last_group;

  // The odd address of an offset reuses the window of the even one
  always_ff @(posedge clk) begin
    if (read_search && read_even) begin
      operand_i <= window_i;
      operand_q <= window_q;
    end
  end

  // One clear flop per hypothesis keeps the load on it small, because its AND
  // gate sits right after the read data
  always_ff @(posedge clk) begin
    clear <= {HYP_PER_CYCLE{read_first}};
    sum_last_group <= read_last_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_address <= '0;
    end else begin
      sum_valid <= read_search;
      sum_address <= read_address;
    end
  end

  // Sign and add, one adder for I and one for Q of each hypothesis
  logic [7:0][63:0]             macro_data;
  logic [LANE_MACROS-1:0][63:0] sum;

  for (genvar hypothesis = 0; hypothesis < HYP_PER_CYCLE; hypothesis++) begin : g_hypothesis
    localparam int MACRO = hypothesis / 2;
    localparam int BASE = 32 * (hypothesis % 2);

    logic [15:0] stored_i;
    logic [15:0] stored_q;
    logic [5:0]  term_i;
    logic [5:0]  term_q;
    logic        carry;

    assign stored_i = macro_data[MACRO][BASE +: 16] & {16{!clear[hypothesis]}};
    assign stored_q = macro_data[MACRO][BASE + 16 +: 16] & {16{!clear[hypothesis]}};
    assign term_i = (operand_i ^ {6{chip_negative[hypothesis]}}) & {6{chip_nonzero[hypothesis]}};
    assign term_q = (operand_q ^ {6{chip_negative[hypothesis]}}) & {6{chip_nonzero[hypothesis]}};
    assign carry = chip_negative[hypothesis] & chip_nonzero[hypothesis];

    lane_window_add u_add_i (
      .word     (stored_i),
      .term     (term_i),
      .carry_in (carry),
      .sum      (sum[MACRO][BASE +: 16])
    );

    lane_window_add u_add_q (
      .word     (stored_q),
      .term     (term_q),
      .carry_in (carry),
      .sum      (sum[MACRO][BASE + 16 +: 16])
    );
  end

  // Write stage
  logic [LANE_MACROS-1:0][63:0] write_data;
  logic [7:0][63:0]             write_mask;
  logic                      write_enable;
  logic [LANE_ADDR_BITS-1:0] write_address;
  logic [3:0]                write_keep_upper;

  // Four copies, one for eight mask pins
  always_ff @(posedge clk) begin
    write_data <= sum;
    write_keep_upper <= {4{!sum_last_group}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= sum_valid;
      write_address <= sum_address;
    end
  end

  // Phase 31 is the upper half of the last macro in the last group
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      write_mask[macro] = '1;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_mask[LANE_MACROS-1][32 + bit_index] = write_keep_upper[bit_index / 8];
    end
  end

  // Macros. A lane with four macros leaves u_mem4 to u_mem7 empty.
  localparam int UPPER_DEPTH = (LANE_MACROS == 8) ? LANE_DEPTH : 0;

  logic [7:0]       macro_read_enable;
  logic [7:0][63:0] macro_write_data;

  assign macro_read_enable = 8'(read_enable);
  assign macro_write_data = 512'(write_data);
  assign read_data = macro_data[LANE_MACROS-1:0];

  acq_rf_1r1w #(
    .DEPTH     (LANE_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem0 (
    .clk           (clk),
    .read_enable   (macro_read_enable[0]),
    .read_address  (read_address),
    .read_data     (macro_data[0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[0]),
    .write_mask    (write_mask[0])
  );

  acq_rf_1r1w #(
    .DEPTH     (LANE_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem1 (
    .clk           (clk),
    .read_enable   (macro_read_enable[1]),
    .read_address  (read_address),
    .read_data     (macro_data[1]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[1]),
    .write_mask    (write_mask[1])
  );

  acq_rf_1r1w #(
    .DEPTH     (LANE_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem2 (
    .clk           (clk),
    .read_enable   (macro_read_enable[2]),
    .read_address  (read_address),
    .read_data     (macro_data[2]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[2]),
    .write_mask    (write_mask[2])
  );

  acq_rf_1r1w #(
    .DEPTH     (LANE_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem3 (
    .clk           (clk),
    .read_enable   (macro_read_enable[3]),
    .read_address  (read_address),
    .read_data     (macro_data[3]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[3]),
    .write_mask    (write_mask[3])
  );

  acq_rf_1r1w #(
    .DEPTH     (UPPER_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem4 (
    .clk           (clk),
    .read_enable   (macro_read_enable[4]),
    .read_address  (read_address),
    .read_data     (macro_data[4]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[4]),
    .write_mask    (write_mask[4])
  );

  acq_rf_1r1w #(
    .DEPTH     (UPPER_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem5 (
    .clk           (clk),
    .read_enable   (macro_read_enable[5]),
    .read_address  (read_address),
    .read_data     (macro_data[5]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[5]),
    .write_mask    (write_mask[5])
  );

  acq_rf_1r1w #(
    .DEPTH     (UPPER_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem6 (
    .clk           (clk),
    .read_enable   (macro_read_enable[6]),
    .read_address  (read_address),
    .read_data     (macro_data[6]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[6]),
    .write_mask    (write_mask[6])
  );

  acq_rf_1r1w #(
    .DEPTH     (UPPER_DEPTH),
    .ADDR_BITS (LANE_ADDR_BITS)
  ) u_mem7 (
    .clk           (clk),
    .read_enable   (macro_read_enable[7]),
    .read_address  (read_address),
    .read_data     (macro_data[7]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_write_data[7]),
    .write_mask    (write_mask[7])
  );

  // Memory control is never unknown once reset has acted
  memory_control_known: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$isunknown({read_enable, read_address, write_enable, write_address})
  );

endmodule
