// Reset synchroniser with asynchronous assertion and synchronous release.
module pe_reset_sync #(
  parameter int STAGES      = 2,
  parameter bit SCAN_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // Scan shifts must not see a reset generated from the shifted state. A synchroniser that only
  // gates data is built without the bypass, which leaves no timed path from arst_n to its loads.
  // The bypass ORs in arst_n gated by scan_mode rather than muxing it. Synthesis may build a mux
  // with its consensus term (arst_n & stage_q), which keeps arst_n live at the loads while scan_mode
  // is held low. The two agree in scan mode, because arst_n low clears the stages at once.
  if (SCAN_BYPASS) begin : gen_bypass
    (* keep *) logic bypass_rst_n;

    assign bypass_rst_n = scan_mode & arst_n;
    assign rst_n        = stage_q[STAGES-1] | bypass_rst_n;
  end else begin : gen_direct
    assign rst_n = stage_q[STAGES-1];
  end

endmodule
