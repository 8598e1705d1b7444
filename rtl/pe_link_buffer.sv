// Circular input buffer of one router port, with a clock gate on every entry.
module pe_link_buffer #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 31
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // DEPTH up to 15
  localparam int COUNT = (DEPTH > 7) ? 4 : (DEPTH > 3) ? 3 : 2;

  // Pointers are one-hot, so the head is an AND-OR of the entries and each clock gate
  // enable is one AND.
  logic [DEPTH-1:0]             write_ptr_q;
  logic [DEPTH-1:0]             read_ptr_q;
  logic [COUNT-1:0]             count_q;
  logic [DEPTH-1:0][WIDTH-1:0]  entry_value;

  assign head_valid = (count_q != '0);
  assign full = (count_q == COUNT'(DEPTH));

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= DEPTH'(1);
      read_ptr_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= {write_ptr_q[DEPTH-2:0], write_ptr_q[DEPTH-1]};
      end
      if (pop) begin
        read_ptr_q <= {read_ptr_q[DEPTH-2:0], read_ptr_q[DEPTH-1]};
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    pe_clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_ptr_q[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry_value[entry] = entry_q;
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (read_ptr_q[entry] ? entry_value[entry] : '0);
    end
  end

endmodule
