// Bus master and ADC drivers of the top-level bench
package acq_driver_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  import acq_model_pkg::*;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  class ahb_xfer;
    logic [12:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          done;
    bit          aborted;
    bit          bad_response;
    bit          error_first;
    bit          timed_out;
    longint      accepted_at;
    longint      done_at;

    function new(logic [12:0] addr, bit write = 0, logic [31:0] wdata = '0,
                 logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ, bit sel = 1);
      this.addr = addr;
      this.write = write;
      this.wdata = wdata;
      this.size = size;
      this.trans = trans;
      this.sel = sel;
    endfunction

    function string describe();
      return $sformatf("%s 0x%04h%s", write ? "write" : "read", addr,
                       write ? $sformatf(" data 0x%08h", wdata) : "");
    endfunction
  endclass

  // Pipelined AHB-Lite master. Inputs change 500 ps after the rising edge of
  // hclk and the slave's outputs are sampled at the falling edge, so there is
  // no race with the slave's own registers.
  class ahb_master;
    virtual acq_ahb_if bus;
    longint drive_delay = 500;
    int wait_limit = 400;

    function new(virtual acq_ahb_if bus);
      this.bus = bus;
    endfunction

    function void drive_idle();
      bus.hsel = 0;
      bus.htrans = HTRANS_IDLE;
      bus.haddr = '0;
      bus.hwrite = 0;
      bus.hsize = HSIZE_WORD;
    endfunction

    function void drive_address(ahb_xfer xfer);
      if (xfer == null) begin
        drive_idle();
        return;
      end
      bus.hsel = xfer.sel;
      bus.htrans = xfer.trans;
      bus.haddr = xfer.addr;
      bus.hwrite = xfer.write;
      bus.hsize = xfer.size;
    endfunction

    // Runs the transfers back to back. With first_now set the first address
    // phase is driven at once instead of after the next rising edge.
    task run(ahb_xfer xfers[$], bit first_now = 0);
      ahb_xfer address_phase;
      ahb_xfer data_phase;
      int next = 0;
      bit ready;
      bit response;
      logic [31:0] read_data;
      if (!first_now) begin
        @(posedge bus.hclk);
        #(drive_delay);
      end
      address_phase = xfers[0];
      next = 1;
      drive_address(address_phase);
      while (address_phase != null || data_phase != null) begin
        @(negedge bus.hclk);
        if (!bus.hresetn) begin
          foreach (xfers[index]) if (!xfers[index].done) xfers[index].aborted = 1;
          drive_idle();
          return;
        end
        ready = bus.hreadyout;
        response = bus.hresp;
        read_data = bus.hrdata;
        if (data_phase != null && !ready) begin
          data_phase.waits++;
          if (data_phase.waits > wait_limit) begin
            data_phase.timed_out = 1;
            foreach (xfers[index]) if (!xfers[index].done) xfers[index].aborted = 1;
            return;
          end
          if (data_phase.error_first && !response) data_phase.bad_response = 1;
          if (response) begin
            if (data_phase.error_first) data_phase.bad_response = 1;
            data_phase.error_first = 1;
          end
        end
        @(posedge bus.hclk);
        if (ready) begin
          if (data_phase != null) begin
            data_phase.error = response;
            data_phase.rdata = read_data;
            data_phase.done = 1;
            data_phase.done_at = $time;
            if (response && !data_phase.error_first) data_phase.bad_response = 1;
            if (!response && data_phase.error_first) data_phase.bad_response = 1;
          end
          data_phase = address_phase;
          if (data_phase != null) data_phase.accepted_at = $time;
          address_phase = null;
          if (next < xfers.size()) begin
            address_phase = xfers[next];
            next++;
          end
          #(drive_delay);
          drive_address(address_phase);
          if (data_phase != null && data_phase.write) bus.hwdata = data_phase.wdata;
        end
      end
    endtask
  endclass

  // One ADC: a free-running forwarded clock. Sample g is the value that
  // reaches the shifter in the bench's clk_smp cycle g, so an edge strictly
  // inside cycle c carries sample c + 4. The clock falls, and the next word is
  // set, at the next falling edge of clk_smp: the simulator evaluates then
  // anyway, and each lane adds a single time step per cycle.
  //
  // A phase change normally re-times the stream to the new edges. A nudge
  // instead keeps the sample sequence going, as a few picoseconds of phase
  // wander would: an edge moved across a clk_smp edge still carries the next
  // sample, so renumber counts the cycles that the edges have moved by.
  class adc_driver;
    virtual acq_adc_if port;
    acq_signal signal;
    int lane;
    longint period;
    longint first_smp_edge;
    longint phase;
    longint next_edge;
    bit skip_pending;
    bit extra_pending;
    bit phase_pending;
    bit phase_nudge;
    longint new_phase;
    longint renumber = 0;

    function new(virtual acq_adc_if port, acq_signal signal, int lane, longint period,
                 longint first_smp_edge, longint phase);
      this.port = port;
      this.signal = signal;
      this.lane = lane;
      this.period = period;
      this.first_smp_edge = first_smp_edge;
      this.phase = phase;
    endfunction

    function longint smp_edges_before(longint t);
      if (t <= first_smp_edge) return 0;
      return (t - first_smp_edge - 1) / period + 1;
    endfunction

    function longint smp_fall_after(longint t);
      longint first_fall = first_smp_edge + period / 2;
      if (t < first_fall) return first_fall;
      return first_fall + ((t - first_fall) / period + 1) * period;
    endfunction

    function logic [7:0] word_for(longint edge_time);
      return signal.adc_word(lane, smp_edges_before(edge_time) + 4 - renumber);
    endfunction

    function void set_phase(longint phase);
      new_phase = phase;
      phase_nudge = 0;
      phase_pending = 1;
    endfunction

    function void nudge_phase(longint phase);
      new_phase = phase;
      phase_nudge = 1;
      phase_pending = 1;
    endfunction

    // clock low and the word of the edge at `following` set, before it
    task fall_before(longint following);
      longint fall = smp_fall_after($time);
      if (fall >= following - 20) fall = ($time + following) / 2;
      #(fall - $time);
      port.clk = 0;
      port.data = word_for(following);
    endtask

    task run();
      longint following;
      next_edge = first_smp_edge + phase;
      port.clk = 0;
      port.data = word_for(next_edge);
      forever begin
        #(next_edge - $time);
        if (skip_pending) begin
          skip_pending = 0;
        end else begin
          port.clk = 1;
        end
        if (extra_pending) begin
          extra_pending = 0;
          fall_before(next_edge + period / 2);
          #(next_edge + period / 2 - $time);
          port.clk = 1;
        end
        if (phase_pending) begin
          phase_pending = 0;
          phase = new_phase;
          following = first_smp_edge + phase
                      + ((next_edge + period / 2 - first_smp_edge - phase) / period + 1) * period;
          if (phase_nudge) renumber += smp_edges_before(following) - smp_edges_before(next_edge + period);
          else renumber = 0;
        end else begin
          following = next_edge + period;
        end
        fall_before(following);
        next_edge = following;
      end
    endtask
  endclass

endpackage
