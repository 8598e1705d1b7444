// Operand store of one engine, flip-flops gated by groups of four entries.
module pe_opstore #(
  parameter int OPERAND_DEPTH = 16
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  read_a_addr,     // every address below OPERAND_DEPTH
  output logic [15:0] read_a_data,
  input  logic [4:0]  read_b_addr,
  output logic [15:0] read_b_data,
  input  logic [4:0]  send_addr,
  output logic [15:0] send_data,
  input  logic        fu_we,
  input  logic [4:0]  fu_addr,
  input  logic [15:0] fu_data,
  input  logic        load_we,
  input  logic [4:0]  load_addr,
  input  logic [15:0] load_data
);

  localparam int INDEX_BITS = (OPERAND_DEPTH > 16) ? 5 : (OPERAND_DEPTH > 8) ? 4 : 3;
  localparam int GROUPS = (OPERAND_DEPTH + 3) / 4;

  logic [15:0]              entry_data [OPERAND_DEPTH];
  logic [OPERAND_DEPTH-1:0] load_hit;
  logic [OPERAND_DEPTH-1:0] fu_hit;
  logic [GROUPS-1:0]        group_enable;
  logic [GROUPS-1:0]        group_clk;

  // WRITE DECODE
  always_comb begin
    for (int entry = 0; entry < OPERAND_DEPTH; entry++) begin
      load_hit[entry] = load_we && (load_addr[INDEX_BITS-1:0] == INDEX_BITS'(entry));
      fu_hit[entry] = fu_we && (fu_addr[INDEX_BITS-1:0] == INDEX_BITS'(entry));
    end
  end

  always_comb begin
    group_enable = '0;
    for (int entry = 0; entry < OPERAND_DEPTH; entry++) begin
      group_enable[entry / 4] = group_enable[entry / 4] | load_hit[entry] | fu_hit[entry];
    end
  end

  // ENTRIES
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    pe_clock_gate u_gate (
      .clk     (clk),
      .en      (group_enable[group]),
      .scan_en (scan_en),
      .gclk    (group_clk[group])
    );
  end

  // A load word wins over an FU result on the same entry.
  for (genvar entry = 0; entry < OPERAND_DEPTH; entry++) begin : g_entry
    logic [15:0] data_q;

    always_ff @(posedge group_clk[entry / 4]) begin
      if (load_hit[entry]) begin
        data_q <= load_data;
      end else if (fu_hit[entry]) begin
        data_q <= fu_data;
      end
    end

    assign entry_data[entry] = data_q;
  end

  // READ PORTS
  assign read_a_data = entry_data[read_a_addr[INDEX_BITS-1:0]];
  assign read_b_data = entry_data[read_b_addr[INDEX_BITS-1:0]];
  assign send_data = entry_data[send_addr[INDEX_BITS-1:0]];

endmodule
