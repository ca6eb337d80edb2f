// Four-entry elastic buffer from the ADC clock to clk_smp.
// The write side stores a sample at every ADC edge and sends its Gray pointer
// through two synchronizers, one on each clk_smp edge. The read side starts in
// the cycle after the rising-edge copy shows the first entry and then reads one
// entry a cycle. Each entry keeps the lap bit of its write, and each pointer
// copy's distance to the read pointer is recorded at the start. A wrong lap bit,
// or both copies off their recorded distances in one cycle (a missing or extra
// ADC edge), sets the sticky error and restarts the read side.
module lane_ebuf (
  input  logic       clk_adc,
  input  logic       rst_adc_n,
  input  logic [7:0] adc_data,
  input  logic       clk_smp,
  input  logic       rst_n,
  input  logic       error_clear,
  output logic [7:0] read_sample,
  output logic       status_run,
  output logic       status_error
);

  // Write side
  logic [2:0] write_pointer;
  logic [2:0] write_next;
  logic [2:0] write_gray;
  logic [7:0] entry_data [4];
  logic [3:0] entry_lap;

  assign write_next = write_pointer + 3'd1;

  // The lap bits start at 1, so that an entry not yet written in lap 0 reads
  // as an underrun.
  always_ff @(posedge clk_adc) begin
    if (!rst_adc_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      entry_lap <= '1;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      entry_lap[write_pointer[1:0]] <= write_pointer[2];
    end
  end

  always_ff @(posedge clk_adc) begin
    if (rst_adc_n) begin
      entry_data[write_pointer[1:0]] <= adc_data;
    end
  end

  // Pointer synchronizers
  function automatic logic [2:0] gray_count(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [2:0] rise_gray;
  logic [2:0] fall_gray;
  logic [2:0] fall_gray_retimed;
  logic [2:0] rise_count;
  logic [2:0] fall_count;

  acq_sync #(
    .WIDTH (3)
  ) u_pointer_sync (
    .clk (clk_smp),
    .d   (write_gray),
    .q   (rise_gray)
  );

  acq_sync_fall #(
    .WIDTH (3)
  ) u_pointer_sync_fall (
    .clk (clk_smp),
    .d   (write_gray),
    .q   (fall_gray)
  );

  // The falling-edge copy goes straight into a rising-edge register, a
  // half-cycle path with no logic, so that the distance check below has a
  // whole cycle.
  always_ff @(posedge clk_smp) begin
    fall_gray_retimed <= fall_gray;
  end

  assign rise_count = gray_count(rise_gray);
  assign fall_count = gray_count(fall_gray_retimed);

  // Read side
  logic       running;
  logic [2:0] read_pointer;
  logic       lap_match;
  logic       read_good;
  logic       read_error;

  // Distance check
  logic       distance_known;
  logic [2:0] rise_distance;
  logic [2:0] fall_distance;
  logic [2:0] rise_recorded;
  logic [2:0] fall_recorded;
  logic       rise_moved;
  logic       fall_moved;
  logic       slip;

  assign rise_distance = rise_count - read_pointer;
  assign fall_distance = fall_count - read_pointer;
  assign rise_moved = rise_distance != rise_recorded;
  assign fall_moved = fall_distance != fall_recorded;

  assign lap_match = entry_lap[read_pointer[1:0]] == read_pointer[2];
  assign read_good = running & lap_match & !slip;
  assign read_error = (running & !lap_match) | slip;
  assign read_sample = entry_data[read_pointer[1:0]] & {8{read_good}};

  // An ADC edge can be near one sampling edge only, so at most one copy
  // resolves at random in a cycle, and only a real slip moves both. The check
  // is registered to keep the synchronizer outputs off the read pointer's
  // path, so a slip acts one cycle after the copies moved.
  always_ff @(posedge clk_smp) begin
    if (!rst_n || read_error) begin
      slip <= 1'b0;
    end else begin
      slip <= distance_known & rise_moved & fall_moved;
    end
  end

  // Stopped, the read pointer waits on the rising-edge count, and the read
  // side starts once the count moves past it.
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_pointer <= '0;
      distance_known <= 1'b0;
    end else if (read_error) begin
      running <= 1'b0;
      read_pointer <= rise_count;
      distance_known <= 1'b0;
    end else if (running) begin
      read_pointer <= read_pointer + 3'd1;
      distance_known <= 1'b1;
    end else if (rise_count != read_pointer) begin
      running <= 1'b1;
    end
  end

  // The distances are recorded in the first running cycle. The rising-edge
  // copy then holds a count sampled one cycle after the one that started the
  // read side, and the falling-edge copy one sampled half a cycle after it, so
  // both already count the first write.
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      rise_recorded <= '0;
      fall_recorded <= '0;
    end else if (running && !distance_known) begin
      rise_recorded <= rise_distance;
      fall_recorded <= fall_distance;
    end
  end

  // Status
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      status_run <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_run <= running;
      if (read_error) begin
        status_error <= 1'b1;
      end else if (error_clear) begin
        status_error <= 1'b0;
      end
    end
  end

  // An error needs a wrong lap bit or both copies off their distances
  no_false_error: assert property (
    @(posedge clk_smp) disable iff (!rst_n)
    !status_error && (!running || lap_match) && !$past(distance_known && rise_moved && fall_moved)
    |=> !status_error
  );

endmodule
