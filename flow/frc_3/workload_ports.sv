// Ports of the design over the workload's first 2,048 core cycles, for the layout's power test
module frc_workload_ports;
  initial begin
    $dumpfile("workload_ports.vcd");
    $dumpvars(1, frc_tb.dut);
    #16384;
    $dumpoff;
  end
endmodule
