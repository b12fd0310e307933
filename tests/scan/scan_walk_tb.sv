// Walking-one shift through every scan chain of the netlist
`timescale 1ns / 1ps

module scan_walk_tb;
  localparam int CHAINS = 12;
  localparam int FLUSH_EXTRA = 16;
  localparam int WINDOW_EXTRA = 64;

  logic clk_core = 1'b0;
  logic clk_sc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sc_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic dp_power_en;
  logic dp_power_good = 1'b0;
  // The bench pulls the pin low over part of each chain's walk and of the capture check below
  logic rail_drop = 1'b0;
  wire dp_power_good_pin = dp_power_good & ~rail_drop;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic m_axis_tready = 1'b1;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;

  frc dut (
    .clk_core(clk_core),
    .clk_sc(clk_sc),
    .rst_core_n(rst_core_n),
    .rst_sc_n(rst_sc_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dp_power_en(dp_power_en),
    .dp_power_good(dp_power_good_pin),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser)
  );

  // Every scan flop's output, by instance name
  `include "scan_flops.svh"

  // Shift clocks, both at 40 ns
  always #20 clk_core = ~clk_core;
  always #20 clk_sc = ~clk_sc;

  // Rail model
  // The load switch closes 200 ns after dp_power_en rises and opens at once when it falls.
  always begin
    wait (dp_power_en === 1'b1);
    #200;
    dp_power_good = dp_power_en;
    wait (dp_power_en !== 1'b1);
    dp_power_good = 1'b0;
  end

  // Netlist flops by name
  int index_of [string];
  string flop_name [FLOPS];

  task automatic read_flops(input string path);
    int file;
    int index;
    int count;
    string name;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s", index, name) != 2 || index != count || index >= FLOPS) begin
        $fatal(1, "flop list out of order at line %0d", count + 1);
      end
      flop_name[index] = name;
      index_of[name] = index;
      count++;
    end
    $fclose(file);
    if (count != FLOPS) begin
      $fatal(1, "flop list has %0d names for %0d flops", count, FLOPS);
    end
  endtask

  // Chain order from the stitch's written order file
  int length [CHAINS];
  int max_length;
  int order [int];
  int chain_of [FLOPS];
  int position_of [FLOPS];
  int file_misses = 0;

  // Flop index of each chain position, keyed by chain and position
  function automatic int order_key(input int chain, input int position);
    return chain * 65536 + position;
  endfunction

  task automatic read_chains(input string path);
    int file;
    int chain;
    int position;
    string name;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    foreach (length[k])
      length[k] = 0;
    foreach (chain_of[k])
      chain_of[k] = -1;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %s", chain, position, name) != 3) begin
        $fatal(1, "chain file line not read: %s", line);
      end
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $fatal(1, "chain file out of order at chain %0d position %0d", chain, position);
      end
      length[chain]++;
      if (!index_of.exists(name)) begin
        if (file_misses < 5)
          $display("FAIL chain %0d position %0d: %s is no scan flop of the netlist", chain, position, name);
        file_misses++;
        order[order_key(chain, position)] = -1;
      end else begin
        if (chain_of[index_of[name]] >= 0) begin
          if (file_misses < 5)
            $display("FAIL chain %0d position %0d: %s is already at chain %0d position %0d", chain, position, name,
                     chain_of[index_of[name]], position_of[index_of[name]]);
          file_misses++;
        end
        chain_of[index_of[name]] = chain;
        position_of[index_of[name]] = position;
        order[order_key(chain, position)] = index_of[name];
      end
    end
    $fclose(file);
    foreach (chain_of[k]) begin
      if (chain_of[k] < 0) begin
        if (file_misses < 5)
          $display("FAIL %s is on no chain of the order file", flop_name[k]);
        file_misses++;
      end
    end
    max_length = 0;
    foreach (length[k])
      if (length[k] > max_length)
        max_length = length[k];
  endtask

  // Where a one was found instead
  function automatic string found_ones();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int index = 0; index < FLOPS && shown < 3; index++) begin
      if (flop_state[index] !== 1'b0) begin
        text = {text, $sformatf(" %s (chain %0d position %0d)", flop_name[index], chain_of[index],
                                position_of[index])};
        shown++;
      end
    end
    return shown == 0 ? " none" : text;
  endfunction

  // Shift edge count and checks
  // scan_in changes and scan_out is strobed at the falling edge, half a period from either rising edge.
  int edges = 0;
  int power_misses = 0;
  int walking = -1;
  int inject_edge;
  int arrivals [CHAINS];
  int arrival_edge [CHAINS];
  int strays [CHAINS];
  int order_misses [CHAINS];
  int order_checks [CHAINS];
  int left_ones = 0;
  int shift_cycles = 0;
  int dropped_arrivals = 0;
  int capture_cycles = 0;
  int capture_misses = 0;

  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    @(posedge clk_core);
    edges++;
    @(negedge clk_core);
    shift_cycles++;
    if (dp_power_en !== 1'b1) begin
      if (power_misses < 5)
        $display("dp_power_en is %b at shift edge %0d", dp_power_en, edges);
      power_misses++;
    end
    for (int output_index = 0; output_index < CHAINS; output_index++) begin
      if (scan_out[output_index] !== 1'b0) begin
        if (walking == output_index && arrivals[walking] == 0) begin
          arrivals[walking]++;
          arrival_edge[walking] = edges - inject_edge + 1;
          if (rail_drop)
            dropped_arrivals++;
        end else begin
          int blamed;
          blamed = walking >= 0 ? walking : output_index;
          if (strays[blamed] < 5)
            $display("chain %0d: scan_out[%0d] is %b at shift edge %0d", blamed, output_index,
                     scan_out[output_index], edges);
          strays[blamed]++;
        end
      end
    end

    // The one must stand in the order file's register of this shift, and nowhere else
    if (walking >= 0) begin
      int step;
      int expected;
      step = edges - inject_edge + 1;
      if (step <= length[walking]) begin
        expected = order[order_key(walking, step - 1)];
        order_checks[walking]++;
        if (expected < 0 || flop_state[expected] !== 1'b1 || $countones(flop_state) != 1) begin
          if (order_misses[walking] < 5)
            $display("chain %0d shift %0d: one expected in %s (position %0d), found in%s", walking, step,
                     expected < 0 ? "?" : flop_name[expected], step - 1, found_ones());
          order_misses[walking]++;
        end
      end else if (flop_state != '0) begin
        if (order_misses[walking] < 5)
          $display("chain %0d shift %0d: one left past the chain's end in%s", walking, step, found_ones());
        order_misses[walking]++;
      end
    end else if (flop_state != '0) begin
      if (left_ones < 5)
        $display("drain shift edge %0d: one left in%s", edges, found_ones());
      left_ones++;
    end
  endtask

  initial begin
    string flop_file;
    string chain_file;
    int passed;
    int failed;
    logic rail_up;
    if (!$value$plusargs("flops=%s", flop_file))
      $fatal(1, "no +flops=FILE given");
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE given");
    read_flops(flop_file);
    read_chains(chain_file);
    foreach (length[k]) begin
      arrivals[k] = 0;
      arrival_edge[k] = 0;
      strays[k] = 0;
      order_misses[k] = 0;
      order_checks[k] = 0;
    end

    // Tester waits for the rail
    // If it never comes, shift goes on anyway, so that every chain is still reported.
    for (int cycle = 0; dp_power_good !== 1'b1 && cycle < 100; cycle++)
      @(negedge clk_core);
    rail_up = dp_power_good === 1'b1;
    if (!rail_up)
      $display("FAIL dp_power_good still low after 100 cycles, dp_power_en is %b", dp_power_en);
    @(negedge clk_core);

    // Flush zeros through every chain
    // The flops start from random values, so scan_out is only judged from here on.
    repeat (max_length + FLUSH_EXTRA) begin
      scan_in = '0;
      @(posedge clk_core);
      edges++;
      @(negedge clk_core);
      shift_cycles++;
      if (dp_power_en !== 1'b1)
        power_misses++;
    end
    if (flop_state != '0) begin
      $display("flush: one left in%s", found_ones());
      left_ones++;
    end

    // Walking one, one chain at a time, every scan output watched
    // dp_power_good is low from the middle of each chain's walk to the end of its window, across the one's
    // arrival at scan_out: in shift, test_mode holds the clamps open, so the pin must not reach a scan output.
    for (int chain = 0; chain < CHAINS; chain++) begin
      walking = chain;
      inject_edge = edges + 1;
      shift(CHAINS'(1) << chain);
      for (int step = 2; step <= length[chain] + WINDOW_EXTRA - 1; step++) begin
        rail_drop = step > length[chain] / 2;
        shift('0);
      end
      rail_drop = 1'b0;
    end

    // Drain, so that a one left behind in any chain shows
    walking = -1;
    repeat (max_length + WINDOW_EXTRA)
      shift('0);

    // Scan outputs with scan_en low: each reads 0 whatever the registers hold and whatever dp_power_good
    // does, which the layout flow's false path from dp_power_good to the scan outputs rests on. Every
    // register is shifted to 1 first, so that an output that followed its chain's last register would show.
    repeat (max_length) begin
      scan_in = '1;
      @(posedge clk_core);
      @(negedge clk_core);
    end
    scan_en = 1'b0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      rail_drop = cycle[1];
      scan_in = cycle[0] ? {CHAINS{1'b1}} : '0;
      #1;
      capture_cycles++;
      if (scan_out !== '0) begin
        if (capture_misses < 5)
          $display("scan_en low, dp_power_good %b: scan_out is %b", dp_power_good_pin, scan_out);
        capture_misses++;
      end
      @(posedge clk_core);
      @(negedge clk_core);
    end
    rail_drop = 1'b0;
    scan_en = 1'b1;

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrivals[chain] == 1 && arrival_edge[chain] == length[chain] && strays[chain] == 0
          && order_misses[chain] == 0 && order_checks[chain] == length[chain]) begin
        $display("PASS chain %2d  length %5d  one seen once after %5d shift edges, in order in all %0d registers",
                 chain, length[chain], arrival_edge[chain], order_checks[chain]);
        passed++;
      end else begin
        $display("FAIL chain %2d  length %5d  one first seen after %5d shift edges (0 is never), %0d other ones, %0d of %0d registers out of order",
                 chain, length[chain], arrival_edge[chain], strays[chain], order_misses[chain], order_checks[chain]);
        failed++;
      end
    end
    if (file_misses == 0 && left_ones == 0)
      $display("PASS order file names all %0d scan flops once, none kept a one after the flush or its walk", FLOPS);
    else
      $display("FAIL %0d order file misses, %0d cycles with a one left over", file_misses, left_ones);
    if (dropped_arrivals == CHAINS)
      $display("PASS all %0d arrivals seen with dp_power_good low", CHAINS);
    else
      $display("FAIL %0d of %0d arrivals seen with dp_power_good low", dropped_arrivals, CHAINS);
    if (capture_misses == 0)
      $display("PASS every scan output at 0 in all %0d cycles with scan_en low, dp_power_good toggled", capture_cycles);
    else
      $display("FAIL a scan output not 0 in %0d of %0d cycles with scan_en low", capture_misses, capture_cycles);
    if (power_misses == 0)
      $display("PASS dp_power_en at 1 in all %0d shift cycles", shift_cycles);
    else
      $display("FAIL dp_power_en low in %0d of %0d shift cycles", power_misses, shift_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || power_misses != 0 || !rail_up || file_misses != 0 || left_ones != 0
        || dropped_arrivals != CHAINS || capture_misses != 0)
      $fatal(1, "scan walk failed");
    $finish;
  end
endmodule
