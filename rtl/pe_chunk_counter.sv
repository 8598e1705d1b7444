// Word counter that is reported in chunks of at most 63 words.
module pe_chunk_counter #(
  parameter int ADD_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [ADD_BITS-1:0] add,
  input  logic                take,       // the chunk below leaves this cycle, never twice in a row
  input  logic                flush,      // send a partial chunk without waiting for quiet cycles
  output logic                ready,
  output logic                empty,
  output logic [5:0]          chunk
);

  // The count is held as full chunks plus a remainder below 63, so no carry runs through
  // the whole count and a full chunk is seen without a wide comparison. A full chunk leaves
  // the count one cycle after its take, to keep take out of the chunk adder. The count is
  // stale for that cycle only, when no take can follow.
  logic [9:0] full_q;
  logic       take_full_q;
  logic [5:0] part_q;
  logic [3:0] quiet_q;
  logic [6:0] part_sum;
  logic       wrap;
  logic       has_full;
  logic       take_full;
  logic       take_part;

  assign part_sum = 7'(part_q) + 7'(add);
  assign wrap = (part_sum >= 7'd63);
  assign has_full = (full_q != 10'd0);
  assign take_full = take && has_full;
  assign take_part = take && !has_full;

  // A partial chunk goes out only after 15 cycles without a new word, or at once on flush,
  // and always in a cycle without one, so a partial take never meets a wrap.
  assign ready = has_full || ((part_q != 6'd0) && ((&quiet_q) || flush) && (add == '0));
  assign empty = !has_full && !take_full_q && (part_q == 6'd0);
  assign chunk = has_full ? 6'd63 : part_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 10'd0;
      take_full_q <= 1'b0;
      part_q <= 6'd0;
      quiet_q <= 4'd0;
    end else begin
      full_q <= full_q + 10'(wrap) - 10'(take_full_q);
      take_full_q <= take_full;
      if (take_part) begin
        part_q <= 6'd0;
      end else if (wrap) begin
        part_q <= 6'(part_sum - 7'd63);
      end else begin
        part_q <= part_sum[5:0];
      end
      if (add != '0) begin
        quiet_q <= 4'd0;
      end else if (!(&quiet_q)) begin
        quiet_q <= quiet_q + 4'd1;
      end
    end
  end

endmodule
