// Context table with fill pointers and the acknowledgements of freed contexts.
module pe_context_table #(
  parameter int OPERAND_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  member_index,
  input  logic        cfg_we,
  input  logic [1:0]  cfg_index,
  input  logic [31:0] cfg_data,
  input  logic [1:0]  eject_ctx,
  output logic        eject_shared,
  input  logic        load_valid,
  input  logic [1:0]  load_ctx,
  input  logic [1:0]  held_ctx,
  output logic [4:0]  held_addr,
  input  logic [1:0]  fanin_ctx,
  output logic [4:0]  fanin_addr,
  input  logic        free_valid,
  input  logic [3:0]  free_mask,
  output logic        ack_valid,
  output logic [15:0] ack_data,
  output logic [7:0]  ack_tag,
  input  logic        ack_grant
);

  localparam logic [7:0] ACK_TAG = {3'd7, 3'd4, 2'd0};

  // CONFIGURATION
  logic [4:0] base_q [4];               // already taken modulo OPERAND_DEPTH
  logic [5:0] length_q [4];
  logic [3:0] shared_q;
  logic [7:0] producer_q [4];
  logic [3:0] ack_enable_q;

  // FILL STATE
  logic [5:0] fill_q [4];
  logic [4:0] addr_q [4];               // base + fill, modulo OPERAND_DEPTH
  logic [3:0] ack_pending_q;

  logic [1:0]  ack_ctx;
  logic [3:0]  ack_clear;
  logic [7:0]  unused_tag;

  function automatic logic [4:0] wrap_address(input logic [4:0] address);
    return 5'(int'(address) % OPERAND_DEPTH);
  endfunction

  function automatic logic [4:0] step_address(input logic [4:0] address);
    return (address == 5'(OPERAND_DEPTH - 1)) ? 5'd0 : address + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (cfg_we) begin
      base_q[cfg_index] <= wrap_address(cfg_data[31:27]);
      length_q[cfg_index] <= cfg_data[26:21];
      shared_q[cfg_index] <= cfg_data[20];
      producer_q[cfg_index] <= cfg_data[19:12];
      ack_enable_q[cfg_index] <= cfg_data[11];
    end
  end

  // FILL POINTERS
  // A free in the same cycle as a load into that context wins: the word is
  // written at the old pointer and the pointer restarts at the base.
  for (genvar ctx = 0; ctx < 4; ctx++) begin : g_ctx
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_q[ctx] <= '0;
        addr_q[ctx] <= '0;
      end else if (cfg_we && (cfg_index == 2'(ctx))) begin
        fill_q[ctx] <= '0;
        addr_q[ctx] <= wrap_address(cfg_data[31:27]);
      end else if (free_valid && free_mask[ctx]) begin
        fill_q[ctx] <= '0;
        addr_q[ctx] <= base_q[ctx];
      end else if (load_valid && (load_ctx == 2'(ctx))) begin
        if (fill_q[ctx] + 6'd1 >= length_q[ctx]) begin
          fill_q[ctx] <= '0;
          addr_q[ctx] <= base_q[ctx];
        end else begin
          fill_q[ctx] <= fill_q[ctx] + 6'd1;
          addr_q[ctx] <= step_address(addr_q[ctx]);
        end
      end
    end
  end

  // Both candidates of the load port are looked up apart, so the late
  // fan-in valid only selects between two addresses.
  assign held_addr = addr_q[held_ctx];
  assign fanin_addr = addr_q[fanin_ctx];
  assign eject_shared = shared_q[eject_ctx];

  // ACKNOWLEDGEMENTS
  always_comb begin
    ack_ctx = 2'd0;
    for (int ctx = 3; ctx >= 0; ctx--) begin
      if (ack_pending_q[ctx]) begin
        ack_ctx = 2'(ctx);
      end
    end
  end

  always_comb begin
    ack_clear = '0;
    ack_clear[ack_ctx] = ack_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending_q <= '0;
    end else begin
      ack_pending_q <= (ack_pending_q & ~ack_clear) | ({4{free_valid}} & free_mask & ack_enable_q);
    end
  end

  pe_member_offset u_offset (
    .member_index (member_index),
    .tag_in       (ACK_TAG),
    .data_in      ({8'd0, producer_q[ack_ctx]}),
    .tag_out      (unused_tag),
    .data_out     (ack_data)
  );

  assign ack_valid = |ack_pending_q;
  assign ack_tag = ACK_TAG;

endmodule
