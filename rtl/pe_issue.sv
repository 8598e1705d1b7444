// Issue stage that steps a CAL instruction through its repeats into the FU.
module pe_issue #(
  parameter int OPERAND_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  member_index,
  input  logic        cal_valid,
  input  logic [31:0] cal_instr,
  input  logic [1:0]  cal_node,
  output logic        cal_ready,
  output logic [3:0]  node_busy,
  input  logic        stream_valid,
  output logic        stream_pop,
  output logic [4:0]  read_a_addr,
  output logic [4:0]  read_b_addr,
  output logic        b_from_stream,
  input  logic        fu_ready,
  input  logic        fu_hold,          // FU stopped for a routed result at W
  output logic        issue_valid,
  output logic [3:0]  issue_op,
  output logic        issue_drain,
  output logic        issue_route,
  output logic [7:0]  issue_dst,
  output logic [1:0]  issue_node
);

  // CURRENT INSTRUCTION
  logic       current_valid_q;
  logic [3:0] op_q;
  logic       alu_q;                    // ops 1 to 6
  logic       mac_q;                    // ops 7 and 8
  logic       inc_q;
  logic       stream_q;
  logic       keep_q;
  logic       route_q;
  logic [4:0] count_q;                  // repeats left after this one
  logic [4:0] a_q;
  logic [4:0] b_q;
  logic [7:0] dst_q;
  logic [1:0] node_q;

  // HELD INSTRUCTION
  logic        held_valid_q;
  logic [31:0] held_instr_q;
  logic [1:0]  held_node_q;

  logic        last;
  logic        drain;
  logic        fire;
  logic        step;
  logic        current_free;
  logic        take;
  logic [31:0] next_instr;
  logic [1:0]  next_node;
  logic [3:0]  next_op;
  logic [7:0]  offset_tag;
  logic [15:0] unused_data;

  function automatic logic [4:0] wrap_address(input logic [4:0] address);
    return 5'(int'(address) % OPERAND_DEPTH);
  endfunction

  function automatic logic [4:0] step_address(input logic [4:0] address);
    return (address == 5'(OPERAND_DEPTH - 1)) ? 5'd0 : address + 5'd1;
  endfunction

  // ISSUE CONDITION
  // NOP cycles stop with the FU too, or a hold inside a NOP would eat the
  // spacing that a program keeps between a W-stage write and its reader.
  assign last = (count_q == 5'd0);
  assign drain = mac_q && last && !keep_q;
  assign fire = current_valid_q && (alu_q || mac_q) && (!stream_q || stream_valid) && fu_ready && !fu_hold;
  assign step = fire || (current_valid_q && !alu_q && !mac_q && !fu_hold);
  assign current_free = !current_valid_q || (step && last);

  // The held slot decouples cal_ready from the stall terms, so the
  // scheduler sees a register output in its one-cycle loop.
  assign cal_ready = !held_valid_q;
  assign take = cal_valid && !held_valid_q;

  // NEXT INSTRUCTION
  assign next_instr = held_valid_q ? held_instr_q : cal_instr;
  assign next_node = held_valid_q ? held_node_q : cal_node;
  assign next_op = next_instr[31:28];

  pe_member_offset u_offset (
    .member_index (member_index),
    .tag_in       (next_instr[7:0]),
    .data_in      (16'd0),
    .tag_out      (offset_tag),
    .data_out     (unused_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else begin
      if (current_free) begin
        current_valid_q <= held_valid_q || take;
        held_valid_q <= 1'b0;
      end else if (take) begin
        held_valid_q <= 1'b1;
      end
    end
  end

  // LOAD AND STEP
  always_ff @(posedge clk) begin
    if (current_free && (held_valid_q || take)) begin
      op_q <= next_op;
      alu_q <= (next_op >= 4'd1) && (next_op <= 4'd6);
      mac_q <= (next_op == 4'd7) || (next_op == 4'd8);
      count_q <= next_instr[26:22];
      inc_q <= next_instr[21];
      a_q <= wrap_address(next_instr[20:16]);
      stream_q <= next_instr[15];
      keep_q <= next_instr[14];
      b_q <= wrap_address(next_instr[13:9]);
      route_q <= next_instr[8];
      dst_q <= next_instr[8] ? offset_tag : {3'd0, wrap_address(next_instr[4:0])};
      node_q <= next_node;
    end else if (step) begin
      count_q <= count_q - 5'd1;
      if (fire && inc_q) begin
        a_q <= step_address(a_q);
        b_q <= step_address(b_q);
        if (alu_q && !route_q) begin
          dst_q[4:0] <= step_address(dst_q[4:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !current_free) begin
      held_instr_q <= cal_instr;
      held_node_q <= cal_node;
    end
  end

  // OUTPUTS
  assign stream_pop = fire && stream_q;
  assign read_a_addr = a_q;
  assign read_b_addr = b_q;
  assign b_from_stream = stream_q;
  assign issue_valid = fire;
  assign issue_op = op_q;
  assign issue_drain = drain;
  assign issue_route = route_q;
  assign issue_dst = dst_q;
  assign issue_node = node_q;

  always_comb begin
    node_busy = '0;
    if (current_valid_q) begin
      node_busy[node_q] = 1'b1;
    end
    if (held_valid_q) begin
      node_busy[held_node_q] = 1'b1;
    end
  end

endmodule
