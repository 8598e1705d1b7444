`timescale 1ns/1ps

// Four-state reset bench for both levels: a lone tile and the array start from unknown state, are
// held in reset and released, and every control output must be 0 or 1 from the first cycle after
// the release.
module pe_reset_x_tb;
  localparam real CORE_PERIOD = 1.17647;
  localparam real FAB_PERIOD = 2.0;
  localparam int RESET_CYCLES = 10;         // of the slower clock, at least 4 at power-up
  localparam int CHECK_CYCLES = 300;        // of core_clk after the release

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  // TILE
  logic tile_rst_n = 1'b1;
  wire tile_rst_n_out;
  wire [1:0] n_in_credit, e_in_credit, s_in_credit, w_in_credit;
  wire [1:0] n_out_valid, e_out_valid, s_out_valid, w_out_valid;
  wire tile_cfg_out_valid;
  wire tile_sts_out_valid;

  pe_tile tile (
    .core_clk(core_clk),
    .rst_n(tile_rst_n),
    .rst_n_out(tile_rst_n_out),
    .n_in_data(32'd0),
    .n_in_tag(16'd0),
    .n_in_valid(2'd0),
    .n_in_credit(n_in_credit),
    .n_out_data(),
    .n_out_tag(),
    .n_out_valid(n_out_valid),
    .n_out_credit(2'd0),
    .e_in_data(32'd0),
    .e_in_tag(16'd0),
    .e_in_valid(2'd0),
    .e_in_credit(e_in_credit),
    .e_out_data(),
    .e_out_tag(),
    .e_out_valid(e_out_valid),
    .e_out_credit(2'd0),
    .s_in_data(32'd0),
    .s_in_tag(16'd0),
    .s_in_valid(2'd0),
    .s_in_credit(s_in_credit),
    .s_out_data(),
    .s_out_tag(),
    .s_out_valid(s_out_valid),
    .s_out_credit(2'd0),
    .w_in_data(32'd0),
    .w_in_tag(16'd0),
    .w_in_valid(2'd0),
    .w_in_credit(w_in_credit),
    .w_out_data(),
    .w_out_tag(),
    .w_out_valid(w_out_valid),
    .w_out_credit(2'd0),
    .cfg_in_valid(1'b0),
    .cfg_in_data(32'd0),
    .cfg_out_valid(tile_cfg_out_valid),
    .cfg_out_data(),
    .sts_in_valid(1'b0),
    .sts_in_data(8'd0),
    .sts_out_valid(tile_sts_out_valid),
    .sts_out_data(),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // ARRAY
  // The resets start high, so that driving them low gives the synchronisers a falling edge.
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [7:0] gb_in_credit;
  wire [7:0] gb_out_valid;

  pe_array array (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(),
    .irq(irq),
    .gb_in_data(128'd0),
    .gb_in_tag(64'd0),
    .gb_in_valid(8'd0),
    .gb_in_credit(gb_in_credit),
    .gb_out_data(),
    .gb_out_tag(),
    .gb_out_valid(gb_out_valid),
    .gb_out_credit(8'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'd0),
    .scan_out()
  );

  // CONTROL OUTPUTS
  logic [18:0] tile_control;
  logic [18:0] array_control;
  assign tile_control = {tile_rst_n_out, n_in_credit, e_in_credit, s_in_credit, w_in_credit,
                         n_out_valid, e_out_valid, s_out_valid, w_out_valid, tile_cfg_out_valid,
                         tile_sts_out_valid};
  assign array_control = {ahb_hreadyout, ahb_hresp, irq, gb_in_credit, gb_out_valid};

  int tile_samples;
  int tile_unknown;
  int array_samples;
  int array_unknown;
  bit tile_checking;
  bit array_checking;

  // Outputs are sampled while their clock is low, so registered values have settled.
  always @(negedge core_clk) begin
    if (tile_checking) begin
      tile_samples++;
      if ($isunknown(tile_control)) begin
        if (tile_unknown == 0) $display("%t: tile control outputs %b", $realtime, tile_control);
        tile_unknown++;
      end
    end
    if (array_checking) begin
      array_samples++;
      if ($isunknown(array_control)) begin
        if (array_unknown == 0) $display("%t: array control outputs %b", $realtime, array_control);
        array_unknown++;
      end
    end
  end

  always @(negedge fab_clk) begin
    if (array_checking) begin
      array_samples++;
      if ($isunknown(array_control)) begin
        if (array_unknown == 0) $display("%t: array control outputs %b", $realtime, array_control);
        array_unknown++;
      end
    end
  end

  // RESET SEQUENCE
  // The tile's reset is synchronous: it is released just after a rising edge, and the check starts
  // in that cycle, which holds the state of the last edge in reset. The array's resets are
  // asynchronous and are released away from both clocks' edges; its check starts at the release.
  initial begin
    #0.1;
    tile_rst_n = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #0.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    array_checking = 1'b1;
    @(posedge core_clk);
    #0.05;
    tile_rst_n = 1'b1;
    tile_checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #0.1;

    $display("tile: %0d samples of %0d control outputs, %0d unknown", tile_samples, $bits(tile_control),
             tile_unknown);
    $display("array: %0d samples of %0d control outputs, %0d unknown", array_samples, $bits(array_control),
             array_unknown);
    if (tile_samples < CHECK_CYCLES || array_samples < CHECK_CYCLES || tile_unknown != 0 || array_unknown != 0) begin
      $display("RESET X FAIL: unknown in %0d of %0d tile and %0d of %0d array samples", tile_unknown, tile_samples,
               array_unknown, array_samples);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET X PASS: tile %0d and array %0d samples of %0d control outputs each from the first cycle after reset, none unknown",
               tile_samples, array_samples, $bits(tile_control));
    end
    $finish;
  end
endmodule
