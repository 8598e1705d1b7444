`timescale 1ns/1ps

// Shift bench for the stitched netlist of either level. The tile is the default; PE_ARRAY selects
// the array, whose netlist holds the tile's by instance.
module pe_scan_shift_tb;
`ifdef PE_ARRAY
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 96;              // bits checked at each scan output
  localparam int MAX_LENGTH = 1 << 16;
  localparam real HALF_PERIOD = 5.0;        // 100 MHz shift clock

  // CHAIN LIST
  // One line a chain: scan port index, flops on the chain, and 1 where the chain inverts.
  string chain_file;
  int length [CHAINS];
  bit inverts [CHAINS];
  bit listed [CHAINS];
  int longest;

  initial begin
    int channel;
    int index;
    int flops;
    int parity;
    int fields;
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "no +chains=FILE");
    channel = $fopen(chain_file, "r");
    if (channel == 0) $fatal(1, "cannot read %s", chain_file);
    longest = 0;
    while (!$feof(channel)) begin
      fields = $fscanf(channel, "%d %d %d\n", index, flops, parity);
      if (fields <= 0) break;
      if (fields != 3 || index < 0 || index >= CHAINS || flops < 1 || flops >= MAX_LENGTH)
        $fatal(1, "bad line in %s near chain %0d", chain_file, index);
      if (listed[index]) $fatal(1, "chain %0d listed twice", index);
      listed[index] = 1'b1;
      length[index] = flops;
      inverts[index] = parity[0];
      if (flops > longest) longest = flops;
    end
    $fclose(channel);
    foreach (listed[chain])
      if (!listed[chain]) $fatal(1, "chain %0d missing from %s", chain, chain_file);
  end

  // DUT
  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef PE_ARRAY
  logic fab_clk = 1'b0;

  pe_array dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .irq(),
    .gb_in_data(128'd0),
    .gb_in_tag(64'd0),
    .gb_in_valid(8'd0),
    .gb_in_credit(),
    .gb_out_data(),
    .gb_out_tag(),
    .gb_out_valid(),
    .gb_out_credit(8'd0),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) fab_clk = ~fab_clk;
`else
  pe_tile dut (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .rst_n_out(),
    .n_in_data(32'd0),
    .n_in_tag(16'd0),
    .n_in_valid(2'd0),
    .n_in_credit(),
    .n_out_data(),
    .n_out_tag(),
    .n_out_valid(),
    .n_out_credit(2'd0),
    .e_in_data(32'd0),
    .e_in_tag(16'd0),
    .e_in_valid(2'd0),
    .e_in_credit(),
    .e_out_data(),
    .e_out_tag(),
    .e_out_valid(),
    .e_out_credit(2'd0),
    .s_in_data(32'd0),
    .s_in_tag(16'd0),
    .s_in_valid(2'd0),
    .s_in_credit(),
    .s_out_data(),
    .s_out_tag(),
    .s_out_valid(),
    .s_out_credit(2'd0),
    .w_in_data(32'd0),
    .w_in_tag(16'd0),
    .w_in_valid(2'd0),
    .w_in_credit(),
    .w_out_data(),
    .w_out_tag(),
    .w_out_valid(),
    .w_out_credit(2'd0),
    .cfg_in_valid(1'b0),
    .cfg_in_data(32'd0),
    .cfg_out_valid(),
    .cfg_out_data(),
    .sts_in_valid(1'b0),
    .sts_in_data(8'd0),
    .sts_out_valid(),
    .sts_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(HALF_PERIOD) core_clk = ~core_clk;

  // SHIFT
  // Both clocks rise at 5 ns past each 10 ns step. Each scan output is sampled at 4 ns and a new
  // bit goes on each scan input at 4.5 ns. A bit put on a chain of n flops at step t is therefore
  // seen at step t + n, inverted when n is odd, because every flop passes on QN. The lockup latch
  // opens while the clock is low, so it adds no cycle.
  bit [31:0] state [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  initial begin
    int step;
    int failed;
    foreach (state[chain]) state[chain] = 32'h1234_5677 + 32'h9e37_79b9 * chain;
    #4.0;

    for (step = 0; step < longest + PATTERN; step++) begin
      foreach (scan_out[chain]) begin
        if (step >= length[chain] && step < length[chain] + PATTERN) begin
          logic expected;
          expected = sent[chain][step - length[chain]] ^ inverts[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain] == 0)
              $display("chain %0d: scan_out unknown at step %0d", chain, step);
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              $display("chain %0d: scan_out %b at step %0d, %b sent at step %0d", chain, scan_out[chain],
                       step, sent[chain][step - length[chain]], step - length[chain]);
            wrong[chain]++;
          end
        end
      end
      #0.5;
      foreach (scan_in[chain]) begin
        bit value;
        value = next_bit(chain);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #9.5;
    end

    failed = 0;
    foreach (checked[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", chain, length[chain],
               checked[chain], wrong[chain], unknown[chain]);
      if (checked[chain] != PATTERN || wrong[chain] != 0 || unknown[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, longest %0d flops", failed, CHAINS, longest);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d bits each", CHAINS, length.min()[0], longest,
               PATTERN);
    end
    $finish;
  end
endmodule
