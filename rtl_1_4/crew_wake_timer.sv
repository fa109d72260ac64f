// Wake timer and its crossing to the core clock

module crew_wake_timer (
  input  logic        wake_clk,
  input  logic        wake_rst_n,
  input  logic        time_rst_n,
  input  logic        core_clk,
  input  logic        test_mode,
  output logic [31:0] time_count,
  output logic        time_valid
);

  logic [31:0] count;
  logic        tick_level;
  logic        tick_seen;
  logic        tick;
  logic        capture;
  logic        capture_clk;

  // Count wake_clk ticks
  always_ff @(posedge wake_clk or negedge wake_rst_n) begin
    if (!wake_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

  // Bring bit 0 and the wake reset over to core_clk
  crew_sync u_tick_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (count[0]),
    .q    (tick_level)
  );

  crew_sync u_running_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (time_rst_n),
    .q    (time_valid)
  );

  // Take the whole count once bit 0 has changed. The count is then stable
  // for a full wake_clk period. These registers follow the wake reset
  // rather than the core reset, so TIME stays valid through a core reset.
  assign tick = tick_level ^ tick_seen;
  assign capture = tick || !time_valid;

  always_ff @(posedge core_clk) begin
    tick_seen <= tick_level;
  end

  crew_clk_gate u_capture_gate (
    .clk      (core_clk),
    .enable   (capture),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!time_valid) begin
      time_count <= '0;
    end else if (tick) begin
      time_count <= count;
    end
  end

endmodule
