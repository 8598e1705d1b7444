// Head of one column's configuration chain: chain reset, coordinate words, then host words.
module pe_chain_head #(
  parameter int COLUMN = 0,
  parameter int ROWS   = 4,
  parameter int DEPTH  = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,               // register file write, taken only against a credit
  input  logic [31:0] push_data,
  output logic        credit,             // one pulse for every word that leaves the FIFO

  output logic        chain_rst_n,
  output logic        cfg_valid,
  output logic [31:0] cfg_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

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

  // PUSH REGISTER
  // The register file sits at the west end of the strip. Its write is registered here, under the
  // column, and reaches the FIFO a cycle later. This stage never waits, because the register file
  // pushes only against a credit.
  logic        push_q;
  logic [31:0] push_data_q;
  logic        push_clk;

  pe_clock_gate u_push_gate (
    .clk     (clk),
    .en      (push),
    .scan_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_data_q <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  // COLUMN FIFO
  logic [31:0]           entry [DEPTH];
  logic [DEPTH-1:0]      entry_clk;
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  pop;

  assign pop = !coord_phase && count_q != '0;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    pe_clock_gate u_gate (
      .clk     (clk),
      .en      (push_q && write_index_q == INDEX_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data_q;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
      credit        <= 1'b0;
    end else begin
      if (push_q) begin
        write_index_q <= write_index_q == INDEX_BITS'(DEPTH - 1) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q == INDEX_BITS'(DEPTH - 1) ? '0 : read_index_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push_q) - COUNT_BITS'(pop);
      credit  <= pop;
    end
  end

  // CHAIN OUTPUT
  logic [31:0] read_word;
  logic        output_clk;

  always_comb begin
    read_word = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index_q == INDEX_BITS'(i)) begin
        read_word = entry[i];
      end
    end
  end

  pe_clock_gate u_output_gate (
    .clk     (clk),
    .en      (coord_phase || pop),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cfg_data <= coord_phase ? coord_word : read_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= coord_phase || pop;
    end
  end

  // CHECKS
  a_fifo_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                 push_q |-> count_q != COUNT_BITS'(DEPTH) || pop);

endmodule
