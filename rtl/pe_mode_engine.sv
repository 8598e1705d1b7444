// Mode word, mode-set selects and the four cluster schedulers of a tile.
module pe_mode_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CONFIGURATION
  input  logic             mode_we,
  input  logic [1:0]       mode_data,
  input  logic             start,
  input  logic             kernel_we,
  input  logic [1:0]       kernel_slot,
  input  logic [1:0]       kernel_node,
  input  logic [31:0]      kernel_data,
  input  logic [3:0]       istore_we,
  input  logic [2:0]       istore_addr,
  input  logic             istore_last,
  output logic             busy,
  output logic [15:0]      node_done,       // slot * 4 + node

  // MODE-SET SELECTS
  output logic [8:5]       fanin_select,
  output logic [3:0][1:0]  member_index,
  output logic [3:0]       fanout_enable,

  // ENGINES
  output logic [3:0][2:0]  istore_cal_addr,
  input  logic [3:0][31:0] istore_cal_data,
  output logic [3:0][2:0]  istore_send_addr,
  input  logic [3:0][31:0] istore_send_data,
  output logic [3:0]       cal_valid,
  output logic [3:0][31:0] cal_instr,
  output logic [3:0][1:0]  cal_node,
  input  logic [3:0]       cal_ready,
  output logic [3:0]       send_valid,
  output logic [3:0][31:0] send_instr,
  output logic [3:0][1:0]  send_node,
  input  logic [3:0]       send_ready,
  input  logic [3:0][3:0]  node_busy,
  output logic [3:0]       ctx_free_valid,
  output logic [3:0][3:0]  ctx_free_mask,
  input  logic [3:0]       arrival_valid,
  input  logic [3:0][1:0]  arrival_ctx,
  input  logic [3:0]       ack_valid,
  input  logic [3:0][1:0]  ack_node
);

  // MODE WORD
  logic [1:0]       mode_q;
  logic             pair_mode;
  logic             quad_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 2'd0;
    end else if (mode_we) begin
      mode_q <= mode_data;
    end
  end

  assign pair_mode = (mode_q == 2'd1);
  assign quad_mode = (mode_q == 2'd2);

  // MODE-SET SELECTS
  // S1 to S4 pick instruction sources, S5 to S8 the load-port fan-in sources.
  logic [8:1] select;

  assign select[1] = pair_mode || quad_mode;    // EE1 issues from slot 0
  assign select[2] = quad_mode;                 // EE2 issues from slot 0
  assign select[3] = pair_mode;                 // EE3 issues from slot 2
  assign select[4] = quad_mode;                 // EE3 issues from slot 0
  assign select[5] = pair_mode || quad_mode;    // EE1 fan-in from EE0
  assign select[6] = quad_mode;                 // EE2 fan-in from EE0
  assign select[7] = pair_mode;                 // EE3 fan-in from EE2
  assign select[8] = quad_mode;                 // EE3 fan-in from EE0

  assign fanin_select = select[8:5];

  assign member_index[0] = 2'd0;
  assign member_index[1] = {1'b0, select[1]};
  assign member_index[2] = {select[2], 1'b0};
  assign member_index[3] = {select[4], select[3] || select[4]};

  assign fanout_enable[0] = pair_mode || quad_mode;
  assign fanout_enable[1] = 1'b0;
  assign fanout_enable[2] = pair_mode;
  assign fanout_enable[3] = 1'b0;

  // ENGINE BUSY
  // Registered to keep the engines' pipeline decode off the drain-to-free path.
  logic [3:0][3:0] node_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_busy_q <= '0;
    end else begin
      node_busy_q <= node_busy;
    end
  end

  // SCHEDULERS
  logic [3:0]        slot_lead;
  logic [3:0]        slot_kernel_we;
  logic [3:0]        slot_cal_valid;
  logic [31:0]       slot_cal_instr [4];
  logic [1:0]        slot_cal_node [4];
  logic [3:0]        slot_send_valid;
  logic [31:0]       slot_send_instr [4];
  logic [1:0]        slot_send_node [4];
  logic [3:0]        slot_free_valid;
  logic [3:0]        slot_free_mask [4];
  logic [3:0]        slot_busy;

  assign slot_lead[0] = 1'b1;
  assign slot_lead[1] = !select[1];
  assign slot_lead[2] = !select[2];
  assign slot_lead[3] = !(select[3] || select[4]);

  for (genvar slot = 0; slot < 4; slot++) begin : g_kernel_we
    assign slot_kernel_we[slot] = kernel_we && (kernel_slot == 2'(slot));
  end

  pe_sched #(
    .MEMBERS (4)
  ) u_sched0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .kernel_we        (slot_kernel_we[0]),
    .kernel_node      (kernel_node),
    .kernel_data      (kernel_data),
    .last_we          (istore_we[0]),
    .last_addr        (istore_addr),
    .last_data        (istore_last),
    .start            (start),
    .lead             (slot_lead[0]),
    .member_active    ({select[4], select[2], select[1], 1'b1}),
    .arrival_valid    (arrival_valid),
    .arrival_ctx      (arrival_ctx),
    .ack_valid        (ack_valid),
    .ack_node         (ack_node),
    .member_busy      (node_busy_q),
    .cal_ready        (cal_ready),
    .send_ready       (send_ready),
    .istore_cal_addr  (istore_cal_addr[0]),
    .istore_cal_data  (istore_cal_data[0]),
    .istore_send_addr (istore_send_addr[0]),
    .istore_send_data (istore_send_data[0]),
    .cal_valid        (slot_cal_valid[0]),
    .cal_instr        (slot_cal_instr[0]),
    .cal_node         (slot_cal_node[0]),
    .send_valid       (slot_send_valid[0]),
    .send_instr       (slot_send_instr[0]),
    .send_node        (slot_send_node[0]),
    .ctx_free_valid   (slot_free_valid[0]),
    .ctx_free_mask    (slot_free_mask[0]),
    .busy             (slot_busy[0]),
    .node_done        (node_done[3:0])
  );

  pe_sched #(
    .MEMBERS (1)
  ) u_sched1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .kernel_we        (slot_kernel_we[1]),
    .kernel_node      (kernel_node),
    .kernel_data      (kernel_data),
    .last_we          (istore_we[1]),
    .last_addr        (istore_addr),
    .last_data        (istore_last),
    .start            (start),
    .lead             (slot_lead[1]),
    .member_active    (1'b1),
    .arrival_valid    (arrival_valid[1]),
    .arrival_ctx      (arrival_ctx[1]),
    .ack_valid        (ack_valid[1]),
    .ack_node         (ack_node[1]),
    .member_busy      (node_busy_q[1]),
    .cal_ready        (cal_ready[1]),
    .send_ready       (send_ready[1]),
    .istore_cal_addr  (istore_cal_addr[1]),
    .istore_cal_data  (istore_cal_data[1]),
    .istore_send_addr (istore_send_addr[1]),
    .istore_send_data (istore_send_data[1]),
    .cal_valid        (slot_cal_valid[1]),
    .cal_instr        (slot_cal_instr[1]),
    .cal_node         (slot_cal_node[1]),
    .send_valid       (slot_send_valid[1]),
    .send_instr       (slot_send_instr[1]),
    .send_node        (slot_send_node[1]),
    .ctx_free_valid   (slot_free_valid[1]),
    .ctx_free_mask    (slot_free_mask[1]),
    .busy             (slot_busy[1]),
    .node_done        (node_done[7:4])
  );

  pe_sched #(
    .MEMBERS (2)
  ) u_sched2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .kernel_we        (slot_kernel_we[2]),
    .kernel_node      (kernel_node),
    .kernel_data      (kernel_data),
    .last_we          (istore_we[2]),
    .last_addr        (istore_addr),
    .last_data        (istore_last),
    .start            (start),
    .lead             (slot_lead[2]),
    .member_active    ({select[3], 1'b1}),
    .arrival_valid    (arrival_valid[3:2]),
    .arrival_ctx      (arrival_ctx[3:2]),
    .ack_valid        (ack_valid[3:2]),
    .ack_node         (ack_node[3:2]),
    .member_busy      (node_busy_q[3:2]),
    .cal_ready        (cal_ready[3:2]),
    .send_ready       (send_ready[3:2]),
    .istore_cal_addr  (istore_cal_addr[2]),
    .istore_cal_data  (istore_cal_data[2]),
    .istore_send_addr (istore_send_addr[2]),
    .istore_send_data (istore_send_data[2]),
    .cal_valid        (slot_cal_valid[2]),
    .cal_instr        (slot_cal_instr[2]),
    .cal_node         (slot_cal_node[2]),
    .send_valid       (slot_send_valid[2]),
    .send_instr       (slot_send_instr[2]),
    .send_node        (slot_send_node[2]),
    .ctx_free_valid   (slot_free_valid[2]),
    .ctx_free_mask    (slot_free_mask[2]),
    .busy             (slot_busy[2]),
    .node_done        (node_done[11:8])
  );

  pe_sched #(
    .MEMBERS (1)
  ) u_sched3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .kernel_we        (slot_kernel_we[3]),
    .kernel_node      (kernel_node),
    .kernel_data      (kernel_data),
    .last_we          (istore_we[3]),
    .last_addr        (istore_addr),
    .last_data        (istore_last),
    .start            (start),
    .lead             (slot_lead[3]),
    .member_active    (1'b1),
    .arrival_valid    (arrival_valid[3]),
    .arrival_ctx      (arrival_ctx[3]),
    .ack_valid        (ack_valid[3]),
    .ack_node         (ack_node[3]),
    .member_busy      (node_busy_q[3]),
    .cal_ready        (cal_ready[3]),
    .send_ready       (send_ready[3]),
    .istore_cal_addr  (istore_cal_addr[3]),
    .istore_cal_data  (istore_cal_data[3]),
    .istore_send_addr (istore_send_addr[3]),
    .istore_send_data (istore_send_data[3]),
    .cal_valid        (slot_cal_valid[3]),
    .cal_instr        (slot_cal_instr[3]),
    .cal_node         (slot_cal_node[3]),
    .send_valid       (slot_send_valid[3]),
    .send_instr       (slot_send_instr[3]),
    .send_node        (slot_send_node[3]),
    .ctx_free_valid   (slot_free_valid[3]),
    .ctx_free_mask    (slot_free_mask[3]),
    .busy             (slot_busy[3]),
    .node_done        (node_done[15:12])
  );

  assign busy = |slot_busy;

  // CLUSTER BROADCAST
  // Each engine takes the issue, send and free streams of its leader's slot.
  logic [1:0] leader [4];

  assign leader[0] = 2'd0;
  assign leader[1] = select[1] ? 2'd0 : 2'd1;
  assign leader[2] = select[2] ? 2'd0 : 2'd2;
  assign leader[3] = select[4] ? 2'd0 : (select[3] ? 2'd2 : 2'd3);

  for (genvar engine = 0; engine < 4; engine++) begin : g_broadcast
    assign cal_valid[engine] = slot_cal_valid[leader[engine]];
    assign cal_instr[engine] = slot_cal_instr[leader[engine]];
    assign cal_node[engine] = slot_cal_node[leader[engine]];
    assign send_valid[engine] = slot_send_valid[leader[engine]];
    assign send_instr[engine] = slot_send_instr[leader[engine]];
    assign send_node[engine] = slot_send_node[leader[engine]];
    assign ctx_free_valid[engine] = slot_free_valid[leader[engine]];
    assign ctx_free_mask[engine] = slot_free_mask[leader[engine]];
  end

endmodule
