// Energy profile of a readout. Each stream word carries hypotheses A and B, and their
// energies are the sums of the eight lanes' magnitudes, added in pairs of lanes, then
// quads, then all eight, one level a cycle. Every energy is written into profile bank
// 2*p[0] + o[0] at word 16*(p >> 1) + (o >> 1), so A and B always go to different banks.
// We also keep the 32-bit sum and the peak, and serve single reads of the profile for
// detection and for the bus, with the readout's writes first.
module top_energy (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             readout_start,
  input  logic             readout_active,
  input  logic [4:0]       half_m1,
  input  logic             word_valid,
  input  logic [7:0][95:0] word_data,

  output logic             profile_done,
  output logic [31:0]      energy_sum,
  output logic [18:0]      peak_energy,
  output logic [9:0]       peak_index,
  output logic [4:0]       peak_phase,
  output logic [4:0]       peak_offset,

  input  logic             fetch_valid,
  input  logic [4:0]       fetch_phase,
  input  logic [4:0]       fetch_offset,
  output logic             fetch_data_valid,
  input  logic             bus_read,
  input  logic [4:0]       bus_phase,
  input  logic [4:0]       bus_offset,
  output logic             bus_data_valid,
  output logic [31:0]      read_data
);

  // hypotheses of the next stream word
  logic [3:0] pair;
  logic [4:0] offset;
  logic [9:0] pair_base;
  logic [5:0] half;
  logic       in_phase30;
  logic       word_last;
  logic       word_take;

  assign half = {1'b0, half_m1} + 6'd1;
  assign in_phase30 = (pair == 4'd15);
  assign word_last = in_phase30 && ({1'b0, offset} + 6'd1 >= {1'b0, half_m1});
  assign word_take = word_valid && readout_active;

  always_ff @(posedge clk) begin
    if (!rst_n || readout_start) begin
      pair <= '0;
      offset <= '0;
      pair_base <= '0;
    end else if (word_take) begin
      if (in_phase30) begin
        offset <= offset + 5'd2;
      end else if (offset == half_m1) begin
        offset <= '0;
        pair <= pair + 4'd1;
        pair_base <= pair_base + {3'b0, half, 1'b0};
      end else begin
        offset <= offset + 5'd1;
      end
    end
  end

  // level 1: pairs of lanes
  logic [3:0][16:0] pair_a;
  logic [3:0][16:0] pair_b;
  logic             valid1;
  logic             last1;
  logic             b_valid1;
  logic [4:0]       phase_a1;
  logic [4:0]       phase_b1;
  logic [4:0]       offset_a1;
  logic [4:0]       offset_b1;
  logic [9:0]       index_a1;
  logic [9:0]       index_b1;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      pair_a[group] <= {1'b0, word_data[2*group][47:32]} + {1'b0, word_data[2*group+1][47:32]};
      pair_b[group] <= {1'b0, word_data[2*group][95:80]} + {1'b0, word_data[2*group+1][95:80]};
    end
    last1 <= word_last;
    if (in_phase30) begin
      phase_a1 <= 5'd30;
      phase_b1 <= 5'd30;
      offset_a1 <= offset;
      offset_b1 <= offset + 5'd1;
      index_a1 <= pair_base + {5'b0, offset};
      index_b1 <= pair_base + {5'b0, offset} + 10'd1;
      b_valid1 <= (offset < half_m1);
    end else begin
      phase_a1 <= {pair, 1'b0};
      phase_b1 <= {pair, 1'b1};
      offset_a1 <= offset;
      offset_b1 <= offset;
      index_a1 <= pair_base + {5'b0, offset};
      index_b1 <= pair_base + {4'b0, half} + {5'b0, offset};
      b_valid1 <= 1'b1;
    end
  end

  // level 2: quads
  logic [1:0][17:0] quad_a;
  logic [1:0][17:0] quad_b;
  logic             valid2;
  logic             last2;
  logic             b_valid2;
  logic [4:0]       phase_a2;
  logic [4:0]       phase_b2;
  logic [4:0]       offset_a2;
  logic [4:0]       offset_b2;
  logic [9:0]       index_a2;
  logic [9:0]       index_b2;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 2; group++) begin
      quad_a[group] <= {1'b0, pair_a[2*group]} + {1'b0, pair_a[2*group+1]};
      quad_b[group] <= {1'b0, pair_b[2*group]} + {1'b0, pair_b[2*group+1]};
    end
    last2 <= last1;
    b_valid2 <= b_valid1;
    phase_a2 <= phase_a1;
    phase_b2 <= phase_b1;
    offset_a2 <= offset_a1;
    offset_b2 <= offset_b1;
    index_a2 <= index_a1;
    index_b2 <= index_b1;
  end

  // level 3: all eight lanes
  logic [18:0] energy_a;
  logic [18:0] energy_b;
  logic        valid3;
  logic        last3;
  logic        b_valid3;
  logic [4:0]  phase_a3;
  logic [4:0]  phase_b3;
  logic [4:0]  offset_a3;
  logic [4:0]  offset_b3;
  logic [9:0]  index_a3;
  logic [9:0]  index_b3;

  always_ff @(posedge clk) begin
    energy_a <= {1'b0, quad_a[0]} + {1'b0, quad_a[1]};
    energy_b <= {1'b0, quad_b[0]} + {1'b0, quad_b[1]};
    last3 <= last2;
    b_valid3 <= b_valid2;
    phase_a3 <= phase_a2;
    phase_b3 <= phase_b2;
    offset_a3 <= offset_a2;
    offset_b3 <= offset_b2;
    index_a3 <= index_a2;
    index_b3 <= index_b2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || readout_start) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= word_take;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // sum and the better of A and B (A has the lower index)
  logic        valid4;
  logic        last4;
  logic [18:0] best_energy;
  logic [9:0]  best_index;
  logic [4:0]  best_phase;
  logic [4:0]  best_offset;
  logic        b_wins;

  assign b_wins = b_valid3 && (energy_b > energy_a);

  always_ff @(posedge clk) begin
    if (!rst_n || readout_start) begin
      valid4 <= 1'b0;
      last4 <= 1'b0;
      energy_sum <= '0;
    end else begin
      valid4 <= valid3;
      last4 <= valid3 && last3;
      if (valid3) begin
        energy_sum <= energy_sum + {13'b0, energy_a} + (b_valid3 ? {13'b0, energy_b} : 32'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_wins) begin
      best_energy <= energy_b;
      best_index <= index_b3;
      best_phase <= phase_b3;
      best_offset <= offset_b3;
    end else begin
      best_energy <= energy_a;
      best_index <= index_a3;
      best_phase <= phase_a3;
      best_offset <= offset_a3;
    end
  end

  // running peak, lowest index on a tie
  logic better;

  assign better = (best_energy > peak_energy) || ((best_energy == peak_energy) && (best_index < peak_index));

  always_ff @(posedge clk) begin
    if (!rst_n || readout_start) begin
      peak_energy <= '0;
      peak_index <= '1;
      peak_phase <= '0;
      peak_offset <= '0;
      profile_done <= 1'b0;
    end else begin
      profile_done <= last4;
      if (valid4 && better) begin
        peak_energy <= best_energy;
        peak_index <= best_index;
        peak_phase <= best_phase;
        peak_offset <= best_offset;
      end
    end
  end

  // profile port: writes, then neighbour fetches, then bus reads
  logic       bus_pending;
  logic [4:0] bus_phase_q;
  logic [4:0] bus_offset_q;
  logic       read_go;
  logic       read_for_bus;
  logic [4:0] read_phase;
  logic [4:0] read_offset;
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [1:0] read_bank;

  assign read_go = !valid3 && (fetch_valid || bus_pending);
  assign read_for_bus = !fetch_valid;
  assign read_phase = fetch_valid ? fetch_phase : bus_phase_q;
  assign read_offset = fetch_valid ? fetch_offset : bus_offset_q;
  assign bank_a = {phase_a3[0], offset_a3[0]};
  assign bank_b = {phase_b3[0], offset_b3[0]};
  assign read_bank = {read_phase[0], read_offset[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
    end else if (bus_read) begin
      bus_pending <= 1'b1;
    end else if (read_go && read_for_bus) begin
      bus_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_read) begin
      bus_phase_q <= bus_phase;
      bus_offset_q <= bus_offset;
    end
  end

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (valid3 && bank_a == 2'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end else if (valid3 && b_valid3 && bank_b == 2'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end else if (read_go && read_bank == 2'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b0;
        end else begin
          bank_enable[bank] <= 1'b0;
          bank_write[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (valid3 && bank_a == 2'(bank)) begin
        bank_address[bank] <= {phase_a3[4:1], offset_a3[4:1]};
        bank_write_data[bank] <= {13'b0, energy_a};
      end else if (valid3 && b_valid3 && bank_b == 2'(bank)) begin
        bank_address[bank] <= {phase_b3[4:1], offset_b3[4:1]};
        bank_write_data[bank] <= {13'b0, energy_b};
      end else begin
        bank_address[bank] <= {read_phase[4:1], read_offset[4:1]};
        bank_write_data[bank] <= '0;
      end
    end
  end

  acq_sram_sp #(.WORDS(256), .BITS(32)) u_profile0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  acq_sram_sp #(.WORDS(256), .BITS(32)) u_profile1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  acq_sram_sp #(.WORDS(256), .BITS(32)) u_profile2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  acq_sram_sp #(.WORDS(256), .BITS(32)) u_profile3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // read data two cycles after the request
  logic       read_valid1;
  logic       read_valid2;
  logic       read_bus1;
  logic       read_bus2;
  logic [1:0] read_bank1;
  logic [1:0] read_bank2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      fetch_data_valid <= 1'b0;
      bus_data_valid <= 1'b0;
    end else begin
      read_valid1 <= read_go;
      read_valid2 <= read_valid1;
      fetch_data_valid <= read_valid2 && !read_bus2;
      bus_data_valid <= read_valid2 && read_bus2;
    end
  end

  always_ff @(posedge clk) begin
    read_bus1 <= read_for_bus;
    read_bus2 <= read_bus1;
    read_bank1 <= read_bank;
    read_bank2 <= read_bank1;
    if (read_valid2) begin
      read_data <= bank_read_data[read_bank2];
    end
  end

endmodule
