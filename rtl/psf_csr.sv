// ----------------------------------------------------------------------------
// psf_csr.sv  Control and status registers, run counters
// ----------------------------------------------------------------------------

module psf_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [5:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic        run_active,
  input  logic        stall,
  input  logic        hold,
  input  logic [1:0]  lane_taken,
  output logic        start,
  output logic        clear_counts,
  output logic        import_ready,
  output logic [5:0]  region,
  output logic [4:0]  home_first,
  output logic [4:0]  home_last,
  output logic [32:0] cutoff
);

  localparam logic [5:0] ADDR_CONTROL      = 6'h00;
  localparam logic [5:0] ADDR_STATUS       = 6'h01;
  localparam logic [5:0] ADDR_REGION       = 6'h02;
  localparam logic [5:0] ADDR_HOME_RANGE   = 6'h03;
  localparam logic [5:0] ADDR_CUTOFF_LO    = 6'h04;
  localparam logic [5:0] ADDR_CUTOFF_HI    = 6'h05;
  localparam logic [5:0] ADDR_STALL_CYCLES = 6'h08;
  localparam logic [5:0] ADDR_HOLD_CYCLES  = 6'h09;
  localparam logic [5:0] ADDR_PAIR_COUNT   = 6'h0A;

  // Add 0, 1 or 2 and stop at all ones. Bit 0 takes the step's low bit and
  // bits 31:1 add one carry. The carry masks are a prefix AND tree of five
  // levels, written out so that synthesis does not build a ripple chain.
  function automatic logic [31:0] saturated(input logic [31:0] count, input logic [1:0] step);
    logic        carry;
    logic [31:0] ones;
    carry = step[1] || (step[0] && count[0]);
    ones  = {count[31:1], 1'b1};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        ones[i] = ones[i] && ones[i-span];
      end
    end
    saturated[0] = count[0] ^ step[0];
    for (int i = 1; i < 32; i++) begin
      saturated[i] = count[i] ^ (carry && ones[i-1]);
    end
    saturated = saturated | {32{carry && ones[31]}};
  endfunction

  logic        busy;
  logic        done;
  logic        write_error;
  logic        import_open;
  logic        region_written;
  logic [31:0] cutoff_staged;
  logic [31:0] stall_cycles;
  logic [31:0] hold_cycles;
  logic [31:0] pair_count;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic       write;
  logic       config_write;
  logic [3:0] region_sum;
  logic       region_legal;
  logic       cutoff_legal;
  logic       rejected;
  logic       perform;
  logic       do_start;
  logic       do_clear;
  logic       do_region;

  assign write        = access_valid && access_we;
  assign config_write = write && (access_addr == ADDR_CONTROL
                               || access_addr == ADDR_REGION
                               || access_addr == ADDR_HOME_RANGE
                               || access_addr == ADDR_CUTOFF_LO
                               || access_addr == ADDR_CUTOFF_HI);

  assign region_sum   = {2'b0, access_wdata[1:0]} + {2'b0, access_wdata[3:2]} + {2'b0, access_wdata[5:4]};
  assign region_legal = access_wdata[1:0] != 2'd0
                     && access_wdata[3:2] != 2'd0
                     && access_wdata[5:4] != 2'd0
                     && region_sum == 4'd5;

  // The staged word and the written word together may not exceed 2**32.
  assign cutoff_legal = access_wdata[31:1] == 31'd0 && !(access_wdata[0] && cutoff_staged != 32'd0);

  assign rejected = config_write && (busy
                                  || (access_addr == ADDR_CONTROL && access_wdata[0] && access_wdata[1])
                                  || (access_addr == ADDR_REGION && !region_legal)
                                  || (access_addr == ADDR_CUTOFF_HI && !cutoff_legal));
  assign perform  = write && !rejected;

  assign do_start     = perform && access_addr == ADDR_CONTROL && access_wdata[0];
  assign do_clear     = perform && access_addr == ADDR_CONTROL && access_wdata[1];
  assign do_region    = perform && access_addr == ADDR_REGION;
  assign clear_counts = do_clear || do_region;

  // ==========================================================================
  // Run state
  // ==========================================================================

  // BUSY ignores run_active in the cycle after START, because the sequencer
  // only leaves idle on the start pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      start          <= 1'b0;
      busy           <= 1'b0;
      done           <= 1'b0;
      write_error    <= 1'b0;
      import_open    <= 1'b0;
      region_written <= 1'b0;
    end else begin
      start <= do_start;

      if (do_start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (busy && !start && !run_active) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      if (rejected) begin
        write_error <= 1'b1;
      end else if (write && access_addr == ADDR_STATUS && access_wdata[2]) begin
        write_error <= 1'b0;
      end

      if (do_start) begin
        import_open <= 1'b0;
      end else if (do_region || (do_clear && region_written)) begin
        import_open <= 1'b1;
      end

      if (do_region) begin
        region_written <= 1'b1;
      end
    end
  end

  assign import_ready = import_open;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic config_clk;

  psf_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (rst || perform),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      region        <= 6'h1A;
      home_first    <= 5'd0;
      home_last     <= 5'd31;
      cutoff        <= 33'h1_0000_0000;
      cutoff_staged <= 32'd0;
    end else if (perform) begin
      if (access_addr == ADDR_REGION) begin
        region <= access_wdata[5:0];
      end

      if (access_addr == ADDR_HOME_RANGE) begin
        home_first <= access_wdata[4:0];
        home_last  <= access_wdata[12:8];
      end

      if (access_addr == ADDR_CUTOFF_LO) begin
        cutoff_staged <= access_wdata;
      end

      if (access_addr == ADDR_CUTOFF_HI) begin
        cutoff <= {access_wdata[0], cutoff_staged};
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The events are registered before they are counted, because stall comes
  // late out of the issue logic, hold from the merge and the lane takes
  // straight from the lane ready inputs.
  logic       stall_event;
  logic       hold_event;
  logic [1:0] taken_event;
  logic       counter_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_event <= 1'b0;
      hold_event  <= 1'b0;
      taken_event <= 2'd0;
    end else begin
      stall_event <= stall;
      hold_event  <= hold && busy;
      taken_event <= {1'b0, lane_taken[0]} + {1'b0, lane_taken[1]};
    end
  end

  psf_clock_gate u_counter_gate (
    .clk     (clk),
    .enable  (rst || do_start || stall_event || hold_event || taken_event != 2'd0),
    .scan_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst || do_start) begin
      stall_cycles <= '0;
      hold_cycles  <= '0;
      pair_count   <= '0;
    end else begin
      stall_cycles <= saturated(stall_cycles, {1'b0, stall_event});
      hold_cycles  <= saturated(hold_cycles, {1'b0, hold_event});
      pair_count   <= saturated(pair_count, taken_event);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_addr)
      ADDR_STATUS:       access_rdata = {28'd0, import_open, write_error, done, busy};
      ADDR_REGION:       access_rdata = {26'd0, region};
      ADDR_HOME_RANGE:   access_rdata = {19'd0, home_last, 3'd0, home_first};
      ADDR_CUTOFF_LO:    access_rdata = cutoff[31:0];
      ADDR_CUTOFF_HI:    access_rdata = {31'd0, cutoff[32]};
      ADDR_STALL_CYCLES: access_rdata = stall_cycles;
      ADDR_HOLD_CYCLES:  access_rdata = hold_cycles;
      ADDR_PAIR_COUNT:   access_rdata = pair_count;
      default:           access_rdata = 32'd0;
    endcase
  end

endmodule
