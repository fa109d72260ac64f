// Crewkerne two-core processor complex

module crewkerne_2c (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,
  input  logic        wake_clk,
  input  logic        wake_rst_n,

  // AXI4-Lite slave
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        ctl_phase,

  // AHB-Lite master
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hready,
  input  logic        ahb_hresp,

  // Stimulation command stream
  output logic [31:0] stim_data,
  output logic        stim_valid,
  input  logic        stim_ready,

  // Interrupts
  input  logic [7:0]  irq_src,

  // Safety monitor
  output logic [1:0]  mon_fatal,
  output logic [1:0]  mon_halted,
  output logic [1:0]  mon_sleep,
  output logic [1:0]  mon_rollback,
  output logic [1:0]  mon_replay,
  output logic [1:0]  mon_corrected,
  output logic        mon_bus_error,

  // Scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int NUM_CORES = 2;

  // Clocks and resets
  logic                            ctl_clk;
  logic                            wake_timer_clk;
  logic                            ctl_edge;
  // The core reset also gates the host's answers and the wake reset is
  // synchronised into the core domain, so both are read as data too
  /* verilator lint_off SYNCASYNCNET */
  logic                            core_domain_rst_n;
  logic                            ctl_domain_rst_n;
  logic                            wake_domain_rst_n;
  logic                            time_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                            divider_rst_n;

  // Host register requests
  logic                            request;
  logic                            request_write;
  logic [13:0]                     request_word;
  logic [31:0]                     request_data;
  logic                            core_ready;
  logic                            reply;
  logic                            reply_error;
  logic [31:0]                     reply_data;

  // Core control and status
  logic [NUM_CORES-1:0]            run_req;
  logic [15:0]                     ckpt_interval;
  logic [NUM_CORES-1:0]            ld_valid;
  logic                            ld_dmem;
  logic [8:0]                      ld_addr;
  logic [63:0]                     ld_data;
  logic [NUM_CORES-1:0]            ld_ack;
  logic [NUM_CORES-1:0]            ld_err;
  logic [NUM_CORES-1:0]            inj_exec_en;
  logic [4:0]                      inj_exec_bit;
  logic [NUM_CORES-1:0]            inj_ecc_arm;
  logic [1:0]                      inj_ecc_target;
  logic [7:0]                      inj_ecc_mask;
  logic [NUM_CORES-1:0]            inj_ecc_done;
  logic [NUM_CORES-1:0]            halted;
  logic [NUM_CORES-1:0]            sleeping;
  logic [NUM_CORES-1:0]            fatal;
  logic [NUM_CORES-1:0]            init_done;
  logic [NUM_CORES-1:0]            ev_replay;
  logic [NUM_CORES-1:0]            ev_corrected;
  logic [NUM_CORES-1:0]            ev_rollback;
  logic [NUM_CORES-1:0]            ev_checkpoint;
  logic [NUM_CORES-1:0][3:0]       event_pulse;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_CORES:0][7:0]         scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core bus ports
  logic [NUM_CORES-1:0]            bus_req;
  logic [NUM_CORES-1:0]            bus_write;
  logic [NUM_CORES-1:0][31:0]      bus_addr;
  logic [NUM_CORES-1:0][1:0]       bus_size;
  logic [NUM_CORES-1:0][31:0]      bus_wdata;
  logic [NUM_CORES-1:0]            bus_ack;
  logic [NUM_CORES-1:0][31:0]      bus_rdata;
  logic [NUM_CORES-1:0]            bus_err;
  logic [NUM_CORES-1:0]            irq_ext;
  logic [NUM_CORES-1:0]            irq_timer;

  // Shared units
  logic [NUM_CORES-1:0]            ahb_request;
  logic [NUM_CORES-1:0]            ahb_grant;
  logic [NUM_CORES-1:0]            ahb_done;
  logic [31:0]                     ahb_read_data;
  logic                            ahb_read_error;
  logic [NUM_CORES-1:0]            stim_push;
  logic [NUM_CORES-1:0]            stim_grant;
  logic [3:0]                      stim_free;
  logic [31:0]                     time_count;
  logic                            time_valid;
  logic [7:0]                      irq_pending;
  logic [NUM_CORES-1:0][7:0]       irq_clear;
  logic [7:0]                      irq_clear_any;
  logic [NUM_CORES:0]              bus_error_clear;
  logic                            ahb_write_failure;
  logic [1:0]                      ahb_failure_core;
  logic [31:0]                     ahb_failure_address;
  logic [NUM_CORES-1:0]            local_write_failure;
  logic                            bus_error_valid;
  logic [1:0]                      bus_error_core;
  logic [31:0]                     bus_error_address;

  // Safety monitor registers, three-wide in the shared unit
  logic [2:0]                      monitor_fatal;
  logic [2:0]                      monitor_halted;
  logic [2:0]                      monitor_sleep;
  logic [2:0]                      monitor_rollback;
  logic [2:0]                      monitor_replay;
  logic [2:0]                      monitor_corrected;

  // Clocks
  crew_clocks u_clocks (
    .core_clk     (core_clk),
    .wake_clk_pin (wake_clk),
    .divider_rst_n(divider_rst_n),
    .test_mode    (test_mode),
    .ctl_clk      (ctl_clk),
    .wake_clk     (wake_timer_clk),
    .ctl_phase    (ctl_phase),
    .ctl_edge     (ctl_edge)
  );

  // Resets
  crew_resets u_resets (
    .core_clk         (core_clk),
    .ctl_clk          (ctl_clk),
    .wake_clk         (wake_timer_clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .wake_rst_n       (wake_rst_n),
    .core_domain_rst_n(core_domain_rst_n),
    .ctl_domain_rst_n (ctl_domain_rst_n),
    .wake_domain_rst_n(wake_domain_rst_n),
    .time_rst_n       (time_rst_n),
    .divider_rst_n    (divider_rst_n)
  );

  // Host interface
  crew_axi_slave u_axi (
    .ctl_clk      (ctl_clk),
    .ctl_rst_n    (ctl_domain_rst_n),
    .test_mode    (test_mode),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .core_ready   (core_ready),
    .request      (request),
    .request_write(request_write),
    .request_word (request_word),
    .request_data (request_data),
    .reply        (reply),
    .reply_error  (reply_error),
    .reply_data   (reply_data)
  );

  for (genvar core = 0; core < NUM_CORES; core++) begin : g_events
    assign event_pulse[core] = {ev_checkpoint[core], ev_rollback[core], ev_corrected[core], ev_replay[core]};
  end

  crew_regs #(
    .NUM_CORES(NUM_CORES)
  ) u_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_domain_rst_n),
    .phase_rst_n      (divider_rst_n),
    .test_mode        (test_mode),
    .ctl_edge         (ctl_edge),
    .request          (request),
    .request_write    (request_write),
    .request_word     (request_word),
    .request_data     (request_data),
    .core_ready       (core_ready),
    .reply            (reply),
    .reply_error      (reply_error),
    .reply_data       (reply_data),
    .run_req          (run_req),
    .ckpt_interval    (ckpt_interval),
    .ld_valid         (ld_valid),
    .ld_dmem          (ld_dmem),
    .ld_addr          (ld_addr),
    .ld_data          (ld_data),
    .ld_ack           (ld_ack),
    .ld_err           (ld_err),
    .inj_exec_en      (inj_exec_en),
    .inj_exec_bit     (inj_exec_bit),
    .inj_ecc_arm      (inj_ecc_arm),
    .inj_ecc_target   (inj_ecc_target),
    .inj_ecc_mask     (inj_ecc_mask),
    .inj_ecc_done     (inj_ecc_done),
    .init_done        (init_done),
    .halted           (halted),
    .sleeping         (sleeping),
    .fatal            (fatal),
    .event_pulse      (event_pulse),
    .irq_pending      (irq_pending),
    .time_count       (time_count),
    .bus_error_valid  (bus_error_valid),
    .bus_error_core   (bus_error_core),
    .bus_error_address(bus_error_address),
    .bus_error_clear  (bus_error_clear[NUM_CORES])
  );

  // Bus port and local registers of each core
  for (genvar core = 0; core < NUM_CORES; core++) begin : g_port
    crew_local_regs #(
      .HART(2'(core))
    ) u_local (
      .core_clk         (core_clk),
      .core_rst_n       (core_domain_rst_n),
      .test_mode        (test_mode),
      .bus_req          (bus_req[core]),
      .bus_write        (bus_write[core]),
      .bus_addr         (bus_addr[core]),
      .bus_size         (bus_size[core]),
      .bus_wdata        (bus_wdata[core]),
      .bus_ack          (bus_ack[core]),
      .bus_rdata        (bus_rdata[core]),
      .bus_err          (bus_err[core]),
      .ahb_request      (ahb_request[core]),
      .ahb_grant        (ahb_grant[core]),
      .ahb_done         (ahb_done[core]),
      .ahb_read_data    (ahb_read_data),
      .ahb_read_error   (ahb_read_error),
      .stim_push        (stim_push[core]),
      .stim_grant       (stim_grant[core]),
      .stim_free        (stim_free),
      .time_count       (time_count),
      .time_valid       (time_valid),
      .irq_pending      (irq_pending),
      .irq_clear        (irq_clear[core]),
      .bus_error_valid  (bus_error_valid),
      .bus_error_core   (bus_error_core),
      .bus_error_address(bus_error_address),
      .bus_error_clear  (bus_error_clear[core]),
      .write_failure    (local_write_failure[core]),
      .irq_ext          (irq_ext[core]),
      .irq_timer        (irq_timer[core])
    );
  end

  // Peripheral bus
  crew_ahb_master #(
    .NUM_CORES(NUM_CORES)
  ) u_ahb (
    .core_clk         (core_clk),
    .core_rst_n       (core_domain_rst_n),
    .test_mode        (test_mode),
    .request          (ahb_request),
    .request_write    (bus_write),
    .request_address  (bus_addr),
    .request_size     (bus_size),
    .request_data     (bus_wdata),
    .grant            (ahb_grant),
    .done             (ahb_done),
    .read_data        (ahb_read_data),
    .read_error       (ahb_read_error),
    .write_failure    (ahb_write_failure),
    .failure_core     (ahb_failure_core),
    .failure_address  (ahb_failure_address),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hready       (ahb_hready),
    .ahb_hresp        (ahb_hresp)
  );

  // Failed bus writes
  crew_bus_error #(
    .NUM_CORES(NUM_CORES)
  ) u_bus_error (
    .core_clk     (core_clk),
    .core_rst_n   (core_domain_rst_n),
    .test_mode    (test_mode),
    .ahb_failure  (ahb_write_failure),
    .ahb_core     (ahb_failure_core),
    .ahb_address  (ahb_failure_address),
    .local_failure(local_write_failure),
    .local_address(bus_addr),
    .clear        (|bus_error_clear),
    .valid        (bus_error_valid),
    .core         (bus_error_core),
    .address      (bus_error_address)
  );

  // Stimulation stream
  crew_stim #(
    .NUM_CORES(NUM_CORES)
  ) u_stim (
    .core_clk  (core_clk),
    .core_rst_n(core_domain_rst_n),
    .test_mode (test_mode),
    .push      (stim_push),
    .push_data (bus_wdata),
    .grant     (stim_grant),
    .free      (stim_free),
    .stim_data (stim_data),
    .stim_valid(stim_valid),
    .stim_ready(stim_ready)
  );

  // Interrupt sources
  always_comb begin
    logic [7:0] clear;
    clear = '0;
    for (int core = 0; core < NUM_CORES; core++) begin
      clear = clear | irq_clear[core];
    end
    irq_clear_any = clear;
  end

  crew_irq u_irq (
    .core_clk  (core_clk),
    .core_rst_n(core_domain_rst_n),
    .irq_src   (irq_src),
    .clear     (irq_clear_any),
    .pending   (irq_pending)
  );

  // Wake timer
  crew_wake_timer u_wake (
    .wake_clk  (wake_timer_clk),
    .wake_rst_n(wake_domain_rst_n),
    .time_rst_n(time_rst_n),
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .time_count(time_count),
    .time_valid(time_valid)
  );

  // Safety monitor outputs
  crew_monitor #(
    .NUM_CORES(NUM_CORES)
  ) u_monitor (
    .core_clk     (core_clk),
    .core_rst_n   (core_domain_rst_n),
    .fatal        (fatal),
    .halted       (halted),
    .sleeping     (sleeping),
    .rollback     (ev_rollback),
    .replay       (ev_replay),
    .corrected    (ev_corrected),
    .bus_error    (bus_error_valid),
    .mon_fatal    (monitor_fatal),
    .mon_halted   (monitor_halted),
    .mon_sleep    (monitor_sleep),
    .mon_rollback (monitor_rollback),
    .mon_replay   (monitor_replay),
    .mon_corrected(monitor_corrected),
    .mon_bus_error(mon_bus_error)
  );

  // Bit 2 of each monitor register belongs to the absent third core and
  // reads 0, so it drives no port and synthesis removes it
  assign mon_fatal = monitor_fatal[1:0];
  assign mon_halted = monitor_halted[1:0];
  assign mon_sleep = monitor_sleep[1:0];
  assign mon_rollback = monitor_rollback[1:0];
  assign mon_replay = monitor_replay[1:0];
  assign mon_corrected = monitor_corrected[1:0];

  // Chain the scan ports through the cores; scan insertion drives scan_out
  assign scan_chain[0] = scan_in;
  assign scan_out = '0;

  // Cores, each with fixed instance name
`define CREW_CORE(index)                  \
  crew_core u_core``index (               \
    .clk           (core_clk),            \
    .rst_n         (core_domain_rst_n),   \
    .hart_id       (2'(index)),          \
    .run_req       (run_req[index]),      \
    .ckpt_interval (ckpt_interval),       \
    .ld_valid      (ld_valid[index]),     \
    .ld_dmem       (ld_dmem),             \
    .ld_addr       (ld_addr),             \
    .ld_data       (ld_data),             \
    .ld_ack        (ld_ack[index]),       \
    .ld_err        (ld_err[index]),       \
    .bus_req       (bus_req[index]),      \
    .bus_write     (bus_write[index]),    \
    .bus_addr      (bus_addr[index]),     \
    .bus_size      (bus_size[index]),     \
    .bus_wdata     (bus_wdata[index]),    \
    .bus_ack       (bus_ack[index]),      \
    .bus_rdata     (bus_rdata[index]),    \
    .bus_err       (bus_err[index]),      \
    .irq_ext       (irq_ext[index]),      \
    .irq_timer     (irq_timer[index]),    \
    .inj_exec_en   (inj_exec_en[index]),  \
    .inj_exec_bit  (inj_exec_bit),        \
    .inj_ecc_arm   (inj_ecc_arm[index]),  \
    .inj_ecc_target(inj_ecc_target),      \
    .inj_ecc_mask  (inj_ecc_mask),        \
    .inj_ecc_done  (inj_ecc_done[index]), \
    .halted        (halted[index]),       \
    .sleeping      (sleeping[index]),     \
    .fatal         (fatal[index]),        \
    .init_done     (init_done[index]),    \
    .ev_replay     (ev_replay[index]),    \
    .ev_corrected  (ev_corrected[index]), \
    .ev_rollback   (ev_rollback[index]),  \
    .ev_checkpoint (ev_checkpoint[index]),\
    .test_mode     (test_mode),           \
    .scan_en       (scan_en),             \
    .scan_in       (scan_chain[index]),   \
    .scan_out      (scan_chain[index + 1])\
  );

  `CREW_CORE(0)
  `CREW_CORE(1)

`undef CREW_CORE

endmodule
