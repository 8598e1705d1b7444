// Send unit that reads SEND words from the operand store for injection.
module pe_send_unit #(
  parameter int OPERAND_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  member_index,
  input  logic        send_valid,
  input  logic [31:0] send_instr,
  output logic        send_ready,
  output logic [4:0]  read_addr,
  input  logic [15:0] read_data,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic [7:0]  word_tag,
  input  logic        word_grant
);

  logic        active_q;
  logic        send_q;                  // SEND, other ops only wait
  logic [4:0]  count_q;
  logic [4:0]  addr_q;
  logic [7:0]  tag_q;
  logic        word_valid_q;
  logic [15:0] word_data_q;
  logic [7:0]  word_tag_q;
  logic        start;
  logic        word_free;
  logic        read;
  logic        wait_step;
  logic [7:0]  offset_tag;
  logic [15:0] unused_data;
  logic [7:0]  unused_tag;
  logic [15:0] offset_data;

  function automatic logic [4:0] wrap_address(input logic [4:0] address);
    return 5'(int'(address) % OPERAND_DEPTH);
  endfunction

  function automatic logic [4:0] step_address(input logic [4:0] address);
    return (address == 5'(OPERAND_DEPTH - 1)) ? 5'd0 : address + 5'd1;
  endfunction

  // HANDSHAKE
  assign send_ready = !active_q && !word_valid_q;
  assign start = send_valid && send_ready;
  assign word_free = !word_valid_q || word_grant;
  assign read = active_q && send_q && word_free;
  assign wait_step = active_q && !send_q;

  // MEMBER OFFSET
  pe_member_offset u_tag_offset (
    .member_index (member_index),
    .tag_in       (send_instr[7:0]),
    .data_in      (16'd0),
    .tag_out      (offset_tag),
    .data_out     (unused_data)
  );

  pe_member_offset u_data_offset (
    .member_index (member_index),
    .tag_in       (tag_q),
    .data_in      (read_data),
    .tag_out      (unused_tag),
    .data_out     (offset_data)
  );

  // INSTRUCTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if ((read || wait_step) && (count_q == 5'd0)) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      send_q <= (send_instr[31:28] == 4'd9);
      count_q <= send_instr[26:22];
      addr_q <= wrap_address(send_instr[20:16]);
      tag_q <= offset_tag;
    end else if (read || wait_step) begin
      count_q <= count_q - 5'd1;
      addr_q <= step_address(addr_q);
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else if (word_free) begin
      word_valid_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      word_data_q <= offset_data;
      word_tag_q <= tag_q;
    end
  end

  assign read_addr = addr_q;
  assign word_valid = word_valid_q;
  assign word_data = word_data_q;
  assign word_tag = word_tag_q;

endmodule
