// Reset synchroniser that catches a reset pulse of any length and releases it on a clk edge.
module pe_reset_sync #(
  parameter bit SCAN_BYPASS  = 1'b1,
  parameter bit ASYNC_ASSERT = 1'b0     // output falls with the pin, for gates that reset nothing
) (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_n;

  // Three stages, so that a gate opens at the same edge as the synchronous reset is released
  if (ASYNC_ASSERT) begin : gen_gate

    logic [2:0] stage_q;

    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        stage_q <= '0;
      end else begin
        stage_q <= {stage_q[1:0], 1'b1};
      end
    end

    assign synced_n = stage_q[2];

  end else begin : gen_sync

    logic       catch_q;
    logic [1:0] stage_q;

    // CATCH
    // Only this flop sees the pin. It holds a pulse that falls between two edges until the stages
    // behind it have sampled it, so the reset reaches the logic at an edge, whatever its length.
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        catch_q <= 1'b0;
      end else begin
        catch_q <= 1'b1;
      end
    end

    // SYNCHRONISER
    // Both edges of catch_q can be sampled while it moves, on assertion and on release alike.
    always_ff @(posedge clk) begin
      stage_q <= {stage_q[0], catch_q};
    end

    assign synced_n = stage_q[1];

  end

  // Scan shifts must not see a reset generated from the shifted state, so a pin held high in scan
  // mode releases the reset. With the pin low the last stage, a scan flop, sets it in capture. The
  // bypass ORs in arst_n gated by scan_mode rather than muxing it: synthesis may build a mux with
  // its consensus term (arst_n & stage_q), which keeps arst_n live at the loads while scan_mode is
  // held low. A synchroniser that only gates data is built without the bypass.
  if (SCAN_BYPASS) begin : gen_bypass
    (* keep *) logic bypass_rst_n;

    assign bypass_rst_n = scan_mode & arst_n;
    assign rst_n        = synced_n | bypass_rst_n;
  end else begin : gen_direct
    assign rst_n = synced_n;
  end

endmodule
