// Runs of the testbench

// Registers answer after power-up
task automatic test_smoke();
  logic [31:0] data;
  power_up(8);
  wait_init(2000);
  u_axi.read_ok(REG_ID, data);
  check(data == ID_VALUE, $sformatf("ID reads 0x%08h", data));
endtask

// Select the run from +test=NAME
initial begin
  string test;
  $timeformat(-9, 3, " ns", 14);
  scoreboard = new();
  if (!$value$plusargs("test=%s", test)) begin
    test = "workload";
  end
  note({"run ", test});
  case (test)
    "smoke": test_smoke();
    default: fail({"no run named ", test});
  endcase
  finish_run();
end
