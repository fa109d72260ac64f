// Scan shift check

`timescale 1ns / 1ps

// The top module is the three-core top's unless the make rule names another.
`ifndef CHECK_TOP
`define CHECK_TOP crewkerne
`endif

module scan_shift_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 512;

  logic       clock = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Hold every reset high and every other input low, as the tester does
  // while the chains shift.
`ifdef SCAN_PARTITION
  crew_core dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .hart_id       (2'd0),
    .run_req       (1'b0),
    .ckpt_interval (16'd0),
    .ld_valid      (1'b0),
    .ld_dmem       (1'b0),
    .ld_addr       (9'd0),
    .ld_data       (64'd0),
    .ld_ack        (),
    .ld_err        (),
    .bus_req       (),
    .bus_write     (),
    .bus_addr      (),
    .bus_size      (),
    .bus_wdata     (),
    .bus_ack       (1'b0),
    .bus_rdata     (32'd0),
    .bus_err       (1'b0),
    .irq_ext       (1'b0),
    .irq_timer     (1'b0),
    .inj_exec_en   (1'b0),
    .inj_exec_bit  (5'd0),
    .inj_ecc_arm   (1'b0),
    .inj_ecc_target(2'd0),
    .inj_ecc_mask  (8'd0),
    .inj_ecc_done  (),
    .halted        (),
    .sleeping      (),
    .fatal         (),
    .init_done     (),
    .ev_replay     (),
    .ev_corrected  (),
    .ev_rollback   (),
    .ev_checkpoint (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  `CHECK_TOP dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .ctl_rst_n    (1'b1),
    .wake_clk     (1'b0),
    .wake_rst_n   (1'b1),
    .axi_awaddr   (16'd0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_araddr   (16'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .ctl_phase    (),
    .ahb_haddr    (),
    .ahb_htrans   (),
    .ahb_hwrite   (),
    .ahb_hsize    (),
    .ahb_hwdata   (),
    .ahb_hrdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hresp    (1'b0),
    .stim_data    (),
    .stim_valid   (),
    .stim_ready   (1'b0),
    .irq_src      (8'd0),
    .mon_fatal    (),
    .mon_halted   (),
    .mon_sleep    (),
    .mon_rollback (),
    .mon_replay   (),
    .mon_corrected(),
    .mon_bus_error(),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );
`endif

  always #(SCAN_PERIOD / 2) clock = !clock;

  int max_length = 8192;
  bit pattern [CHAINS][];
  logic sampled [CHAINS][];
  int length [CHAINS];
  bit inverted [CHAINS];
  int errors = 0;

  initial begin
    int total;
    logic [31:0] state [CHAINS];

    void'($value$plusargs("max_length=%d", max_length));
    total = 2 * max_length + PATTERN_BITS;
    $display("scan_shift: %0d chains, up to %0d flops each, %0d cycles at %0.1f ns",
             CHAINS, max_length, total, SCAN_PERIOD);

    // Flush with zeros for the longest chain, then shift a pseudo-random
    // stream of each chain's own. Each bit is driven on the falling edge and
    // scan_out is sampled there, clear of the shifting edge.
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[total];
      sampled[k] = new[total];
      state[k] = 32'h1 + 32'h9E37_79B9 * (k + 1);
    end
    for (int n = 0; n < total; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (n < max_length) begin
          pattern[k][n] = 1'b0;
        end else begin
          state[k] = {state[k][30:0], state[k][31] ^ state[k][21] ^ state[k][1] ^ state[k][0]};
          pattern[k][n] = state[k][0];
        end
      end
    end
    for (int n = 0; n < total; n++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        sampled[k][n] = scan_out[k];
        scan_in[k] = pattern[k][n];
      end
      if (n == max_length) begin
        $display("scan_shift: flushed after %0d cycles", n);
      end
    end

    // Find each chain's length from the first bit of the stream to arrive,
    // then compare every bit after it.
    for (int k = 0; k < CHAINS; k++) begin
      int first;
      int mismatches;
      logic rest;
      length[k] = -1;
      rest = sampled[k][max_length];
      if ($isunknown(rest)) begin
        $error("scan_shift: chain %0d still unknown after a flush of %0d cycles", k, max_length);
        errors++;
        continue;
      end
      first = max_length;
      while (first < total && pattern[k][first] == 1'b0) begin
        first++;
      end
      for (int n = first; n < total; n++) begin
        if (sampled[k][n] !== rest) begin
          length[k] = n - first;
          break;
        end
      end
      if (length[k] < 0 || first + length[k] + PATTERN_BITS / 2 > total) begin
        $error("scan_shift: chain %0d passed no stream through to scan_out[%0d]", k, k);
        errors++;
        continue;
      end
      inverted[k] = rest;
      mismatches = 0;
      for (int n = first + length[k]; n < total; n++) begin
        if (sampled[k][n] !== (pattern[k][n - length[k]] ^ inverted[k])) begin
          mismatches++;
        end
      end
      $display("scan_shift: chain %0d: %0d flops%s, %0d of %0d bits wrong", k, length[k],
               inverted[k] ? ", inverted" : "", mismatches, total - first - length[k]);
      if (mismatches != 0) begin
        $error("scan_shift: chain %0d corrupted %0d bits", k, mismatches);
        errors++;
      end
    end

`ifdef SCAN_BALANCE
    // Judge whole chains, scan_in to scan_out, within one flop of each other.
    begin
      int shortest;
      int longest;
      shortest = length[0];
      longest = length[0];
      for (int k = 1; k < CHAINS; k++) begin
        shortest = length[k] < shortest ? length[k] : shortest;
        longest = length[k] > longest ? length[k] : longest;
      end
      $display("scan_shift: chains %0d to %0d flops long, balance within one flop %s", shortest, longest,
               longest - shortest <= 1 ? "met" : "missed");
      if (longest - shortest > 1) begin
        $error("scan_shift: chains differ by %0d flops", longest - shortest);
        errors++;
      end
    end
`endif
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
