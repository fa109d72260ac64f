// AHB-Lite master with core 0's bus port

module crew_ahb_port_pair #(
  parameter int NUM_CORES = 2,
  // Let core 0's port see the end of every transfer, whichever core owns it
  parameter bit DONE_ANY_OWNER = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // Core 0's bus port
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [31:0] bus_addr,
  input  logic [1:0]  bus_size,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,

  // The other cores' requests to the master
  input  logic [NUM_CORES-2:0]       other_request,
  input  logic [NUM_CORES-2:0]       other_write,
  input  logic [NUM_CORES-2:0][31:0] other_address,
  input  logic [NUM_CORES-2:0][1:0]  other_size,
  input  logic [NUM_CORES-2:0][31:0] other_data,
  output logic [NUM_CORES-2:0]       other_grant,
  output logic [NUM_CORES-2:0]       other_done,

  // Shared state read by the port
  output logic        stim_push,
  input  logic        stim_grant,
  input  logic [3:0]  stim_free,
  input  logic [31:0] time_count,
  input  logic        time_valid,
  input  logic [7:0]  irq_pending,
  output logic [7:0]  irq_clear,
  input  logic        bus_error_valid,
  input  logic [1:0]  bus_error_core,
  input  logic [31:0] bus_error_address,
  output logic        bus_error_clear,
  output logic        local_write_failure,
  output logic        irq_ext,
  output logic        irq_timer,

  // Master outputs
  output logic [31:0] read_data,
  output logic        read_error,
  output logic        write_failure,
  output logic [1:0]  failure_core,
  output logic [31:0] failure_address,

  // AHB-Lite
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hready,
  input  logic        ahb_hresp
);

  logic [NUM_CORES-1:0] request;
  logic [NUM_CORES-1:0] grant;
  logic [NUM_CORES-1:0] done;
  logic                 port_request;
  logic                 port_done;

  assign request = {other_request, port_request};
  assign other_grant = grant[NUM_CORES-1:1];
  assign other_done = done[NUM_CORES-1:1];
  assign port_done = DONE_ANY_OWNER ? |done : done[0];

  crew_local_regs #(
    .HART(2'd0)
  ) u_local (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .bus_req          (bus_req),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_size         (bus_size),
    .bus_wdata        (bus_wdata),
    .bus_ack          (bus_ack),
    .bus_rdata        (bus_rdata),
    .bus_err          (bus_err),
    .ahb_request      (port_request),
    .ahb_grant        (grant[0]),
    .ahb_done         (port_done),
    .ahb_read_data    (read_data),
    .ahb_read_error   (read_error),
    .stim_push        (stim_push),
    .stim_grant       (stim_grant),
    .stim_free        (stim_free),
    .time_count       (time_count),
    .time_valid       (time_valid),
    .irq_pending      (irq_pending),
    .irq_clear        (irq_clear),
    .bus_error_valid  (bus_error_valid),
    .bus_error_core   (bus_error_core),
    .bus_error_address(bus_error_address),
    .bus_error_clear  (bus_error_clear),
    .write_failure    (local_write_failure),
    .irq_ext          (irq_ext),
    .irq_timer        (irq_timer)
  );

  crew_ahb_master #(
    .NUM_CORES(NUM_CORES)
  ) u_ahb (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .request         (request),
    .request_write   ({other_write, bus_write}),
    .request_address ({other_address, bus_addr}),
    .request_size    ({other_size, bus_size}),
    .request_data    ({other_data, bus_wdata}),
    .grant           (grant),
    .done            (done),
    .read_data       (read_data),
    .read_error      (read_error),
    .write_failure   (write_failure),
    .failure_core    (failure_core),
    .failure_address (failure_address),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hready      (ahb_hready),
    .ahb_hresp       (ahb_hresp)
  );

endmodule
