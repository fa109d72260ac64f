// Four-state reset check

`timescale 1ns / 1ps

// The top module and its core count are the three-core top's unless the
// make rule names another design.
`ifndef CHECK_TOP
`define CHECK_TOP crewkerne
`endif
`ifndef CHECK_CORES
`define CHECK_CORES 3
`endif

module reset_x_tb;

  localparam int CORES = `CHECK_CORES;

  localparam real CORE_PERIOD = 7.843;
  localparam real WAKE_PERIOD = 30517.578;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int WAKE_RESET_PERIODS = 2;
  localparam int INIT_CYCLES = 600;
  localparam int WATCH_CYCLES = 2000;

  logic        core_clk = 1'b0;
  logic        wake_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        wake_rst_n = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        ctl_phase;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hresp = 1'b0;
  logic [31:0] stim_data;
  logic        stim_valid;
  logic        stim_ready = 1'b0;
  logic [7:0]  irq_src = '0;
  logic [CORES-1:0] mon_fatal;
  logic [CORES-1:0] mon_halted;
  logic [CORES-1:0] mon_sleep;
  logic [CORES-1:0] mon_rollback;
  logic [CORES-1:0] mon_replay;
  logic [CORES-1:0] mon_corrected;
  logic        mon_bus_error;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  `CHECK_TOP dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(WAKE_PERIOD / 2) wake_clk = !wake_clk;

  // control outputs
  // The handshakes, the clock phase and every monitor output must be known
  // in every cycle once the resets have been held for their minimum length.
  localparam int CONTROL_BITS = 10 + 6 * CORES;
  logic [CONTROL_BITS-1:0] control;
  assign control = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, ctl_phase,
                    ahb_htrans, stim_valid, mon_fatal, mon_halted, mon_sleep, mon_rollback,
                    mon_replay, mon_corrected, mon_bus_error};
  string control_names [CONTROL_BITS];

  // Name the control bits from the most significant down, each monitor
  // output from its highest core.
  initial begin
    static string monitors [6] = '{"mon_fatal", "mon_halted", "mon_sleep", "mon_rollback", "mon_replay",
                                   "mon_corrected"};
    int bit_index;
    control_names[0:8] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
                           "ctl_phase", "ahb_htrans[1]", "ahb_htrans[0]", "stim_valid"};
    bit_index = 9;
    foreach (monitors[monitor]) begin
      for (int core = CORES - 1; core >= 0; core--) begin
        control_names[bit_index] = $sformatf("%s[%0d]", monitors[monitor], core);
        bit_index++;
      end
    end
    control_names[bit_index] = "mon_bus_error";
  end

  bit watching = 1'b0;
  int unsigned cycles_watched = 0;
  int unsigned unknown_samples = 0;
  int unsigned first_unknown [CONTROL_BITS];

  // Sample halfway through each cycle, clear of the edge.
  always @(negedge core_clk) begin
    if (watching) begin
      cycles_watched++;
      for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
        if ($isunknown(control[CONTROL_BITS - 1 - bit_index])) begin
          unknown_samples++;
          if (first_unknown[bit_index] == 0) begin
            first_unknown[bit_index] = cycles_watched;
            $display("reset_x: %s unknown in cycle %0d after the core and control resets",
                     control_names[bit_index], cycles_watched);
          end
        end
      end
    end
  end

  // Wait, from a falling edge of core_clk, for the cycle before a rising edge
  // of ctl_clk, which ctl_phase announces.
  task automatic before_control_edge();
    while (ctl_phase !== 1'b1) begin
      @(negedge core_clk);
    end
  endtask

  // Read one register over AXI4-Lite, handing over on control edges only.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit accepted;
    @(negedge core_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      before_control_edge();
      accepted = axi_arready === 1'b1;
      @(negedge core_clk);
    end while (!accepted);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      before_control_edge();
      accepted = axi_rvalid === 1'b1;
      data = axi_rdata;
      response = axi_rresp;
      @(negedge core_clk);
    end while (!accepted);
    axi_rready = 1'b0;
  endtask

  // ID and STATUS
  logic [15:0] registers [2] = '{16'h0000, 16'h0008};
  int errors = 0;
  logic [31:0] data;
  logic [1:0] response;

  initial begin
    // Stop on a design whose monitor outputs are not one bit per core.
    if ($bits(dut.mon_sleep) != CORES) begin
      $display("reset_x: dut has %0d bits of mon_sleep, not one for each of the %0d cores given",
               $bits(dut.mon_sleep), CORES);
      $display("RESET X FAIL");
      $fatal(1, "reset_x: the core count does not match the design");
    end
    $display("reset_x: resets low, every register and memory unknown");

    // core and control resets together, at their minimum length
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    watching = 1'b1;
    $display("reset_x: core and control resets released after %0d core_clk periods",
             CORE_RESET_CYCLES);

    // wake reset
    fork
      begin
        repeat (WAKE_RESET_PERIODS) @(posedge wake_clk);
        @(negedge wake_clk);
        wake_rst_n = 1'b1;
        $display("reset_x: wake reset released after %0d wake_clk periods", WAKE_RESET_PERIODS);
      end
    join_none

    // memory initialisation
    repeat (INIT_CYCLES) @(posedge core_clk);
    wait (wake_rst_n === 1'b1);

    // registers after reset
    foreach (registers[index]) begin
      axi_read(registers[index], data, response);
      $display("reset_x: register %h reads %h, response %b", registers[index], data, response);
      if ($isunknown({data, response})) begin
        $error("reset_x: the read of register %h returned unknown bits", registers[index]);
        errors++;
      end
    end

    repeat (WATCH_CYCLES) @(posedge core_clk);
    watching = 1'b0;
    $display("reset_x: %0d control outputs watched for %0d core_clk cycles, %0d unknown samples",
             CONTROL_BITS, cycles_watched, unknown_samples);
    if (unknown_samples != 0) begin
      $error("reset_x: control outputs were unknown after reset");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #((WAKE_RESET_PERIODS + 4) * WAKE_PERIOD + (INIT_CYCLES + WATCH_CYCLES + 2000) * CORE_PERIOD);
    $error("reset_x: watchdog expired");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
