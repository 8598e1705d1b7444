// Asynchronous FIFO with Gray-coded pointers and handshake-controlled pointer clear.
module pe_cdc_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 2
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_link_up,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_link_up,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam logic [ADDR_BITS:0] FULL_MASK = (ADDR_BITS + 1)'(3 << (ADDR_BITS - 1));

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0]   entry_enable;

  logic               do_push;
  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] write_gray_next;
  logic [ADDR_BITS:0] read_gray_in_write;
  logic               full_q;

  logic               do_pop;
  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_bin_next;
  logic [ADDR_BITS:0] read_gray_next;
  logic [ADDR_BITS:0] write_gray_in_read;
  logic               empty_q;

  // POINTER SYNCHRONISERS
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : gen_pointer_sync
    pe_sync u_read_to_write (
      .clk   (write_clk),
      .rst_n (write_link_up),
      .d     (read_gray[i]),
      .q     (read_gray_in_write[i])
    );
    pe_sync u_write_to_read (
      .clk   (read_clk),
      .rst_n (read_link_up),
      .d     (write_gray[i]),
      .q     (write_gray_in_read[i])
    );
  end

  // WRITE SIDE
  assign full            = full_q | !write_link_up;
  assign do_push         = push & !full;
  assign write_bin_next  = write_bin + {{ADDR_BITS{1'b0}}, do_push};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
      full_q     <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
      full_q     <= write_gray_next == (read_gray_in_write ^ FULL_MASK);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign entry_enable[i] = do_push && write_bin[ADDR_BITS-1:0] == i;

    pe_clock_gate u_gate (
      .clk     (write_clk),
      .en      (entry_enable[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // READ SIDE
  assign empty          = empty_q | !read_link_up;
  assign do_pop         = pop & !empty;
  assign read_bin_next  = read_bin + {{ADDR_BITS{1'b0}}, do_pop};
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);
  assign pop_data       = entry[read_bin[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
      empty_q   <= 1'b1;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_gray_next;
      empty_q   <= read_gray_next == write_gray_in_read;
    end
  end

endmodule
