// Firmware load port

module crew_load_port (
  input  logic        clk,
  input  logic        rst_n,

  // Port, valid registered in the wake block
  input  logic        load_request,
  input  logic        ld_dmem,
  input  logic [8:0]  ld_addr,
  input  logic [63:0] ld_data,
  output logic        ld_ack,
  output logic        ld_err,

  // Core state
  input  logic        halted,
  input  logic        init_done,

  // Memory writes
  output logic        imem_write,
  output logic        dmem_write,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WRITE,
    LOAD_ACKED,
    LOAD_SETTLE
  } load_state_e;

  load_state_e state;
  logic        target_dmem;
  logic        accept;

  // Register the request fields
  always_ff @(posedge clk) begin
    target_dmem <= ld_dmem;
    write_address <= ld_addr;
    write_data <= ld_data;
  end

  // Write one word per request
  // The request is taken one cycle after it is seen, so that the fields are
  // registered even when the request has just opened the root clock gate.
  assign accept = halted & init_done;
  assign imem_write = (state == LOAD_WRITE) & accept & !target_dmem;
  assign dmem_write = (state == LOAD_WRITE) & accept & target_dmem;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOAD_IDLE;
    end else begin
      case (state)
        LOAD_IDLE: begin
          if (load_request) begin
            state <= LOAD_WRITE;
          end
        end
        LOAD_WRITE: begin
          state <= LOAD_ACKED;
        end

        // Ignore the request for two cycles after the write
        // ld_valid may stay high in the cycle that shows ld_ack, and its
        // register shows that cycle one cycle later. A request seen after
        // that is a new one, whether or not ld_valid fell in between.
        LOAD_ACKED: begin
          state <= LOAD_SETTLE;
        end
        default: begin
          state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // Answer each write, even on the edge that a core reset takes
  // These flops have no reset, so that the uncore learns of a word written
  // on that edge. The answer falls on the next edge, with the state cleared.
  always_ff @(posedge clk) begin
    ld_ack <= (state == LOAD_WRITE);
    if (state == LOAD_WRITE) begin
      ld_err <= !accept;
    end
  end

endmodule
