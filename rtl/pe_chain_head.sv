// Head of one column's configuration chain: chain reset, coordinate words, then host words.
module pe_chain_head #(
  parameter int COLUMN = 0,
  parameter int ROWS   = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        push_ready,

  output logic        chain_rst_n,
  output logic        cfg_valid,
  output logic [31:0] cfg_data
);

  // CHAIN RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_rst_n <= 1'b0;
    end else begin
      chain_rst_n <= 1'b1;
    end
  end

  // COORDINATE WORDS
  // One COORD word a row, row 0 first, from the cycle after the chain reset is released.
  logic [2:0]  coord_row_q;
  logic        coord_phase;
  logic [31:0] coord_word;

  assign coord_phase = chain_rst_n && coord_row_q != 3'(ROWS);
  assign coord_word  = {4'd0, coord_row_q[1:0], 22'd0, 2'(COLUMN), coord_row_q[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_row_q <= '0;
    end else if (coord_phase) begin
      coord_row_q <= coord_row_q + 3'd1;
    end
  end

  // COLUMN FIFO
  logic [31:0] entry [2];
  logic [1:0]  entry_clk;
  logic        write_index_q;
  logic        read_index_q;
  logic [1:0]  count_q;
  logic        pop;
  logic        do_push;

  assign push_ready = count_q != 2'd2;
  assign do_push    = push && push_ready;
  assign pop        = !coord_phase && count_q != 2'd0;

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    pe_clock_gate u_gate (
      .clk     (clk),
      .en      (do_push && write_index_q == i),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= 1'b0;
      read_index_q  <= 1'b0;
      count_q       <= '0;
    end else begin
      write_index_q <= write_index_q ^ do_push;
      read_index_q  <= read_index_q ^ pop;
      count_q       <= count_q + {1'b0, do_push} - {1'b0, pop};
    end
  end

  // CHAIN OUTPUT
  logic output_clk;

  pe_clock_gate u_output_gate (
    .clk     (clk),
    .en      (coord_phase || pop),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cfg_data <= coord_phase ? coord_word : entry[read_index_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= coord_phase || pop;
    end
  end

endmodule
