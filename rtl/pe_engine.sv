// Execution engine with its router, FU, stores, issue stage and send unit.
module pe_engine #(
  parameter int OPERAND_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        coord_x,
  input  logic [2:0]        coord_y,
  input  logic              coord_valid,
  input  logic [3:0]        mesh_in_valid,
  input  logic [3:0][15:0]  mesh_in_data,
  input  logic [3:0][7:0]   mesh_in_tag,
  output logic [3:0]        mesh_in_credit,
  output logic [3:0]        mesh_out_valid,
  output logic [3:0][15:0]  mesh_out_data,
  output logic [3:0][7:0]   mesh_out_tag,
  input  logic [3:0]        mesh_out_credit,
  input  logic              cfg_istore_we,
  input  logic [2:0]        cfg_istore_addr,
  input  logic [31:0]       cfg_istore_data,
  input  logic              cfg_ctx_we,
  input  logic [1:0]        cfg_ctx_index,
  input  logic [31:0]       cfg_ctx_data,
  input  logic              cfg_opstore_we,
  input  logic [4:0]        cfg_opstore_addr,
  input  logic [15:0]       cfg_opstore_data,
  input  logic              cfg_setting_we,
  input  logic [5:0]        cfg_setting_data,  // stream enable, OUT_SHIFT
  input  logic [2:0]        istore_cal_addr,
  output logic [31:0]       istore_cal_data,
  input  logic [2:0]        istore_send_addr,
  output logic [31:0]       istore_send_data,
  input  logic [1:0]        member_index,
  input  logic              fanout_enable,
  input  logic              cal_valid,
  input  logic [31:0]       cal_instr,
  input  logic [1:0]        cal_node,
  output logic              cal_ready,
  output logic [3:0]        node_busy,
  input  logic              send_valid,
  input  logic [31:0]       send_instr,
  input  logic [1:0]        send_node,
  output logic              send_ready,
  input  logic              ctx_free_valid,
  input  logic [3:0]        ctx_free_mask,
  output logic              arrival_valid,
  output logic [1:0]        arrival_ctx,
  output logic              ack_valid,
  output logic [1:0]        ack_node,
  output logic              stored_valid,
  output logic              fanout_valid,
  output logic [1:0]        fanout_ctx,
  output logic [15:0]       fanout_data,
  input  logic              fanin_valid,
  input  logic [1:0]        fanin_ctx,
  input  logic [15:0]       fanin_data
);

  // ROUTER LOCAL PORT
  logic        inj_valid;
  logic [15:0] inj_data;
  logic [7:0]  inj_tag;
  logic        inj_ready;
  logic        ej_valid;
  logic [15:0] ej_data;
  logic [1:0]  ej_ctx;
  logic        ej_ready;
  logic        router_ack_valid;
  logic [1:0]  router_ack_node;
  logic        bc_valid;
  logic [15:0] bc_data;
  logic        bc_ready;

  // EJECT AND LOAD
  logic        eject_valid_q;
  logic [1:0]  eject_ctx_q;
  logic [15:0] eject_data_q;
  logic        fanout_q;
  logic        eject_shared;
  logic        load_valid;
  logic [1:0]  load_ctx;
  logic [15:0] load_data;
  logic [4:0]  load_addr;
  logic [4:0]  held_addr;
  logic [4:0]  fanin_addr;

  // ISSUE AND FU
  logic [3:0]  issue_busy;
  logic        stream_valid;
  logic [15:0] stream_data;
  logic        stream_pop;
  logic [4:0]  read_a_addr;
  logic [4:0]  read_b_addr;
  logic [15:0] read_a_data;
  logic [15:0] read_b_data;
  logic        b_from_stream;
  logic        fu_ready;
  logic        fu_hold;
  logic        issue_valid;
  logic [3:0]  issue_op;
  logic        issue_drain;
  logic        issue_route;
  logic [7:0]  issue_dst;
  logic [1:0]  issue_node;
  logic [4:0]  out_shift_q;
  logic        stream_enable_q;
  logic        wb_valid;
  logic [15:0] wb_data;
  logic        wb_route;
  logic [7:0]  wb_dst;
  logic [1:0]  wb_node;
  logic [3:0]  fu_busy;
  logic [3:0]  result_busy;
  logic        fu_we;
  logic [4:0]  fu_addr;
  logic [15:0] fu_data;

  // SEND AND INJECT
  logic [4:0]  send_addr;
  logic [15:0] send_read_data;
  logic        send_word_valid;
  logic [15:0] send_word_data;
  logic [7:0]  send_word_tag;
  logic        send_word_grant;
  logic        ctx_ack_valid;
  logic [15:0] ctx_ack_data;
  logic [7:0]  ctx_ack_tag;
  logic        ctx_ack_grant;

  pe_router u_router (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .coord_x       (coord_x),
    .coord_y       (coord_y),
    .coord_valid   (coord_valid),
    .stream_enable (stream_enable_q),
    .in_valid      (mesh_in_valid),
    .in_data       (mesh_in_data),
    .in_tag        (mesh_in_tag),
    .in_credit     (mesh_in_credit),
    .out_valid     (mesh_out_valid),
    .out_data      (mesh_out_data),
    .out_tag       (mesh_out_tag),
    .out_credit    (mesh_out_credit),
    .inj_valid     (inj_valid),
    .inj_data      (inj_data),
    .inj_tag       (inj_tag),
    .inj_ready     (inj_ready),
    .ej_valid      (ej_valid),
    .ej_data       (ej_data),
    .ej_ctx        (ej_ctx),
    .ej_ready      (ej_ready),
    .ack_valid     (router_ack_valid),
    .ack_node      (router_ack_node),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_ready      (bc_ready)
  );

  // EJECT STAGE
  // A fan-in from the leader takes the load port, so a private word already
  // registered here waits and the router holds the next one.
  assign ej_ready = !fanin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eject_valid_q <= 1'b0;
      fanout_q <= 1'b0;
    end else if (!fanin_valid) begin
      eject_valid_q <= ej_valid;
      fanout_q <= ej_valid && fanout_enable && eject_shared;
    end
  end

  always_ff @(posedge clk) begin
    if (ej_valid && ej_ready) begin
      eject_ctx_q <= ej_ctx;
      eject_data_q <= ej_data;
    end
  end

  // LOAD STAGE
  assign load_valid = fanin_valid || eject_valid_q;
  assign load_ctx = fanin_valid ? fanin_ctx : eject_ctx_q;
  assign load_data = fanin_valid ? fanin_data : eject_data_q;
  assign load_addr = fanin_valid ? fanin_addr : held_addr;

  assign arrival_valid = load_valid;
  assign arrival_ctx = load_ctx;
  assign fanout_valid = fanout_q;
  assign fanout_ctx = eject_ctx_q;
  assign fanout_data = eject_data_q;

  pe_context_table #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_contexts (
    .clk          (clk),
    .rst_n        (rst_n),
    .member_index (member_index),
    .cfg_we       (cfg_ctx_we),
    .cfg_index    (cfg_ctx_index),
    .cfg_data     (cfg_ctx_data),
    .eject_ctx    (ej_ctx),
    .eject_shared (eject_shared),
    .load_valid   (load_valid),
    .load_ctx     (load_ctx),
    .held_ctx     (eject_ctx_q),
    .held_addr    (held_addr),
    .fanin_ctx    (fanin_ctx),
    .fanin_addr   (fanin_addr),
    .free_valid   (ctx_free_valid),
    .free_mask    (ctx_free_mask),
    .ack_valid    (ctx_ack_valid),
    .ack_data     (ctx_ack_data),
    .ack_tag      (ctx_ack_tag),
    .ack_grant    (ctx_ack_grant)
  );

  // BROADCAST INTO STREAM BUFFER
  pe_stream_buffer u_stream (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (bc_valid),
    .push_data  (bc_data),
    .push_ready (bc_ready),
    .pop        (stream_pop),
    .head_valid (stream_valid),
    .head_data  (stream_data)
  );

  // ACKNOWLEDGEMENTS FROM THE ROUTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= router_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (router_ack_valid) begin
      ack_node <= router_ack_node;
    end
  end

  // INSTRUCTION STORE
  pe_istore u_istore (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (cfg_istore_we),
    .write_addr   (cfg_istore_addr),
    .write_data   (cfg_istore_data),
    .cal_addr     (istore_cal_addr),
    .cal_data     (istore_cal_data),
    .send_addr    (istore_send_addr),
    .send_data    (istore_send_data)
  );

  // ISSUE STAGE
  pe_issue #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .member_index   (member_index),
    .cal_valid      (cal_valid),
    .cal_instr      (cal_instr),
    .cal_node       (cal_node),
    .cal_ready      (cal_ready),
    .node_busy      (issue_busy),
    .stream_valid   (stream_valid),
    .stream_pop     (stream_pop),
    .read_a_addr    (read_a_addr),
    .read_b_addr    (read_b_addr),
    .b_from_stream  (b_from_stream),
    .fu_ready       (fu_ready),
    .fu_hold        (fu_hold),
    .issue_valid    (issue_valid),
    .issue_op       (issue_op),
    .issue_drain    (issue_drain),
    .issue_route    (issue_route),
    .issue_dst      (issue_dst),
    .issue_node     (issue_node)
  );

  // ENGINE SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_shift_q <= '0;
      stream_enable_q <= 1'b0;
    end else if (cfg_setting_we) begin
      out_shift_q <= cfg_setting_data[4:0];
      stream_enable_q <= cfg_setting_data[5];
    end
  end

  // FUNCTION UNIT
  pe_fu u_fu (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_op    (issue_op),
    .issue_a     (read_a_data),
    .issue_b     (b_from_stream ? stream_data : read_b_data),
    .issue_drain (issue_drain),
    .issue_route (issue_route),
    .issue_dst   (issue_dst),
    .issue_node  (issue_node),
    .out_shift   (out_shift_q),
    .hold        (fu_hold),
    .issue_ready (fu_ready),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .wb_route    (wb_route),
    .wb_dst      (wb_dst),
    .wb_node     (wb_node),
    .node_busy   (fu_busy)
  );

  // OPERAND STORE
  // Configuration preload shares the W-stage port and only runs while the
  // schedulers are idle.
  assign fu_we = cfg_opstore_we || (wb_valid && !wb_route);
  assign fu_addr = cfg_opstore_we ? 5'(int'(cfg_opstore_addr) % OPERAND_DEPTH) : wb_dst[4:0];
  assign fu_data = cfg_opstore_we ? cfg_opstore_data : wb_data;

  pe_opstore #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_opstore (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_a_addr (read_a_addr),
    .read_a_data (read_a_data),
    .read_b_addr (read_b_addr),
    .read_b_data (read_b_data),
    .send_addr   (send_addr),
    .send_data   (send_read_data),
    .fu_we       (fu_we),
    .fu_addr     (fu_addr),
    .fu_data     (fu_data),
    .load_we     (load_valid),
    .load_addr   (load_addr),
    .load_data   (load_data)
  );

  // SEND UNIT
  pe_send_unit #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_send (
    .clk          (clk),
    .rst_n        (rst_n),
    .member_index (member_index),
    .send_valid   (send_valid),
    .send_instr   (send_instr),
    .send_ready   (send_ready),
    .read_addr    (send_addr),
    .read_data    (send_read_data),
    .word_valid   (send_word_valid),
    .word_data    (send_word_data),
    .word_tag     (send_word_tag),
    .word_grant   (send_word_grant)
  );

  // INJECT
  pe_inject u_inject (
    .clk            (clk),
    .rst_n          (rst_n),
    .member_index   (member_index),
    .result_valid   (wb_valid && wb_route),
    .result_data    (wb_data),
    .result_tag     (wb_dst),
    .result_node    (wb_node),
    .result_hold    (fu_hold),
    .node_busy      (result_busy),
    .ack_valid      (ctx_ack_valid),
    .ack_data       (ctx_ack_data),
    .ack_tag        (ctx_ack_tag),
    .ack_grant      (ctx_ack_grant),
    .send_valid     (send_word_valid),
    .send_data      (send_word_data),
    .send_tag       (send_word_tag),
    .send_grant     (send_word_grant),
    .inj_valid      (inj_valid),
    .inj_data       (inj_data),
    .inj_tag        (inj_tag),
    .inj_ready      (inj_ready),
    .stored_valid   (stored_valid)
  );

  assign node_busy = issue_busy | fu_busy | result_busy;

endmodule
