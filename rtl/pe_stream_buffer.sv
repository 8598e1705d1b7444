// Four-word FIFO that holds broadcast words for the B operand.
module pe_stream_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [15:0] push_data,
  output logic        push_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_data
);

  logic [15:0] entry_data [4];
  logic [3:0]  entry_clk;
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic        push;

  assign push_ready = (count_q != 3'd4);
  assign head_valid = (count_q != 3'd0);
  assign push = push_valid && push_ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    pe_clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_ptr_q == 2'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk[entry])
    );

    logic [15:0] data_q;

    always_ff @(posedge entry_clk[entry]) begin
      data_q <= push_data;
    end

    assign entry_data[entry] = data_q;
  end

  assign head_data = entry_data[read_ptr_q];

endmodule
