// Instruction store of one engine with one clock gate per entry.
module pe_istore (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [2:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [2:0]  cal_addr,
  output logic [31:0] cal_data,
  input  logic [2:0]  send_addr,
  output logic [31:0] send_data
);

  logic [31:0] entry_data [8];
  logic [7:0]  entry_clk;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    pe_clock_gate u_gate (
      .clk     (clk),
      .en      (write_enable && (write_addr == 3'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk[entry])
    );

    logic [31:0] data_q;

    always_ff @(posedge entry_clk[entry]) begin
      data_q <= write_data;
    end

    assign entry_data[entry] = data_q;
  end

  assign cal_data = entry_data[cal_addr];
  assign send_data = entry_data[send_addr];

endmodule
