// Activity dump of the workload's power windows

`timescale 1ns / 1ps

module power_dump;

  longint full_start;
  longint full_end;
  longint idle_start;
  longint idle_end;
  string file;

  // Dump the design only inside the full-load and all-WFI windows, whose
  // times come from an earlier run of the same workload, to keep the file
  // small. The dump is off between them.
  initial begin
    if (!$value$plusargs("full_load_start_ns=%d", full_start) ||
        !$value$plusargs("full_load_end_ns=%d", full_end) ||
        !$value$plusargs("idle_start_ns=%d", idle_start) ||
        !$value$plusargs("idle_end_ns=%d", idle_end) ||
        !$value$plusargs("dump=%s", file)) begin
      $fatal(1, "power_dump: give +full_load_start_ns, +full_load_end_ns, +idle_start_ns, +idle_end_ns and +dump");
    end
    if (!(full_start < full_end && full_end <= idle_start && idle_start < idle_end)) begin
      $fatal(1, "power_dump: windows out of order");
    end
    $display("power_dump: full load %0d to %0d ns, all WFI %0d to %0d ns, into %s",
             full_start, full_end, idle_start, idle_end, file);
    $dumpfile(file);
    #(full_start);
    $dumpvars(0, crewkerne_tb.dut);
    #(full_end - full_start);
    $dumpoff;
    #(idle_start - full_end);
    $dumpon;
    #(idle_end - idle_start);
    $dumpoff;
  end

endmodule
