`timescale 1ns/1ps

module pe_array_tb;
  import pe_model_pkg::*;

  // SIZES
  localparam int ENGINES = 48;
  localparam int COLUMNS = 4;
  localparam int CHANNELS = 8;
  localparam int STORE_ENTRIES = 16;          // operand-store depth of this build
  localparam int GB_CREDITS = 7;              // gb_out buffer of the GB model, the most it may grant
  localparam int ARRAY_CREDITS = 7;           // credits an array input grants, data and acknowledgement buffers together
  localparam realtime WATCHDOG_NS = 60_000.0;

  // Loop bounds are variables so that Verilator keeps these loops rolled. Unrolled, with
  // the checker inlined into every copy, the bench took over ten minutes to build.
  int engine_count = ENGINES;
  int channel_count = CHANNELS;
  int group_count = 256;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  // Both resets start high so that bench_reset gives the synchronisers a falling edge at time 0.
  // Without it their asynchronous clear never acts and the tiles see an undefined reset.
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  realtime core_period_ns = 1.17647;
  realtime fab_period_ns = 2.0;
  realtime fab_phase_ns = -1.0;               // when set, the next fab_clk rise comes this long after a core_clk rise
  realtime fab_rise_at = 0.0;                 // time of the last fab_clk rise
  event    fab_aligned;

  // AHB-LITE
  logic        ahb_hsel;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  // GB CHANNELS
  logic [127:0] gb_in_data = '0;
  logic [63:0]  gb_in_tag = '0;
  logic [7:0]   gb_in_valid = '0;
  logic [7:0]   gb_in_credit;
  logic [127:0] gb_out_data;
  logic [63:0]  gb_out_tag;
  logic [7:0]   gb_out_valid;
  logic [7:0]   gb_out_credit = '0;

  // SCAN
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  pe_array dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .gb_in_data    (gb_in_data),
    .gb_in_tag     (gb_in_tag),
    .gb_in_valid   (gb_in_valid),
    .gb_in_credit  (gb_in_credit),
    .gb_out_data   (gb_out_data),
    .gb_out_tag    (gb_out_tag),
    .gb_out_valid  (gb_out_valid),
    .gb_out_credit (gb_out_credit),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The signoff run appends +period_ns for core_clk. fab_clk keeps its 2 ns and an
  // offset, so the two clocks never share an edge.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // A phase request stretches one low phase of fab_clk until the next core_clk rise plus the
  // phase, so that the reset trials start from the same pair of edges every time.
  initial begin
    #0.37;
    forever begin
      #(fab_period_ns / 2.0);
      if (!fab_clk && fab_phase_ns >= 0.0) begin
        @(posedge core_clk);
        #(fab_phase_ns);
        fab_phase_ns = -1.0;
        fab_rise_at = $realtime;
        fab_clk = 1'b1;
        -> fab_aligned;
      end else begin
        if (!fab_clk) fab_rise_at = $realtime;
        fab_clk = ~fab_clk;
      end
    end
  end

  // RESULT REPORTING
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $error("%s", message);
    if (error_count >= 20) $finish;
  endfunction

  task automatic finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired in %s", test_name));
    finish_bench();
  end

  // DATA GENERATOR
  // A private xorshift keeps the data the same in every simulator, whatever seeds $urandom.
  logic [31:0] data_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 17;
    data_state ^= data_state << 5;
    return data_state;
  endfunction

  function automatic logic [15:0] random16();
    logic [31:0] value;
    value = random32();
    return value[23:8];
  endfunction

  // A BF16 value of either sign with its exponent within 2^-8 to 2^7. Random bit patterns are
  // mostly far out of range, and their products only give infinities, NaNs and zeros.
  function automatic logic [15:0] random_bf16();
    logic [15:0] value;
    value = random16();
    return {value[15], 8'(119 + int'(value[11:8])), value[6:0]};
  endfunction

  `include "pe_array_tb_geometry.svh"
  `include "pe_array_tb_gb.svh"
  `include "pe_array_tb_ahb.svh"
  `include "pe_array_tb_config.svh"
  `include "pe_array_tb_cases.svh"
  `include "pe_array_tb_flow.svh"
  `include "pe_array_tb_streams.svh"
  `include "pe_array_tb_resets.svh"

  // TEST SELECTION
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) data_state = data_state ^ (32'(seed) * 32'h9E37_79B9);
    results.clear();
    case (test_name)
      "workload": run_workload();
      "channels": run_channels();
      "withhold": run_withhold();
      "fab_reset": run_fab_reset();
      "core_reset": run_core_reset();
      "modes": run_modes();
      "programs": run_programs();
      "turns": run_turns();
      "streams": begin
        bench_reset();
        run_idle_engine();
        run_ack_lane(1'b1);
        run_one_tree();
      end
      "idle_engine": begin
        bench_reset();
        run_idle_engine();
      end
      "ack_lane": begin
        bench_reset();
        run_ack_lane(1'b0);
      end
      "one_tree": begin
        bench_reset();
        run_one_tree();
      end
      "reset_repeat": run_reset_repeat();
      "reset_order": run_reset_order();
      "reset_edges": run_reset_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
