// Four-engine processing-element tile with its mode engine and chain node.
module pe_tile #(
  parameter int OPERAND_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        rst_n_out,

  // MESH
  input  logic [31:0] n_in_data,
  input  logic [15:0] n_in_tag,
  input  logic [1:0]  n_in_valid,
  output logic [1:0]  n_in_credit,
  output logic [31:0] n_out_data,
  output logic [15:0] n_out_tag,
  output logic [1:0]  n_out_valid,
  input  logic [1:0]  n_out_credit,
  input  logic [31:0] e_in_data,
  input  logic [15:0] e_in_tag,
  input  logic [1:0]  e_in_valid,
  output logic [1:0]  e_in_credit,
  output logic [31:0] e_out_data,
  output logic [15:0] e_out_tag,
  output logic [1:0]  e_out_valid,
  input  logic [1:0]  e_out_credit,
  input  logic [31:0] s_in_data,
  input  logic [15:0] s_in_tag,
  input  logic [1:0]  s_in_valid,
  output logic [1:0]  s_in_credit,
  output logic [31:0] s_out_data,
  output logic [15:0] s_out_tag,
  output logic [1:0]  s_out_valid,
  input  logic [1:0]  s_out_credit,
  input  logic [31:0] w_in_data,
  input  logic [15:0] w_in_tag,
  input  logic [1:0]  w_in_valid,
  output logic [1:0]  w_in_credit,
  output logic [31:0] w_out_data,
  output logic [15:0] w_out_tag,
  output logic [1:0]  w_out_valid,
  input  logic [1:0]  w_out_credit,

  // CONFIGURATION CHAIN
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,

  // STATUS PATH
  input  logic        sts_in_valid,
  input  logic [7:0]  sts_in_data,
  output logic        sts_out_valid,
  output logic [7:0]  sts_out_data,

  // SCAN
  input  logic        scan_en,
  input  logic [3:0]  scan_in,          // chains are stitched after placement
  output logic [3:0]  scan_out
);

  localparam int NORTH = 0;
  localparam int EAST  = 1;
  localparam int SOUTH = 2;
  localparam int WEST  = 3;

  // Lane 0 of each edge is its west or south engine.
  function automatic int lane_engine(input int side, input int lane);
    case (side)
      NORTH: return 2 + lane;
      EAST: return 1 + 2 * lane;
      SOUTH: return lane;
      default: return 2 * lane;
    endcase
  endfunction

  logic tile_rst_n;

  // EDGE PORTS
  logic [3:0][1:0]  edge_in_valid;
  logic [3:0][31:0] edge_in_data;
  logic [3:0][15:0] edge_in_tag;
  logic [3:0][1:0]  edge_out_credit;
  logic [3:0][1:0]  edge_in_credit;
  logic [3:0][1:0]  edge_out_valid;
  logic [3:0][31:0] edge_out_data;
  logic [3:0][15:0] edge_out_tag;

  assign edge_in_valid[NORTH] = n_in_valid;
  assign edge_in_valid[EAST] = e_in_valid;
  assign edge_in_valid[SOUTH] = s_in_valid;
  assign edge_in_valid[WEST] = w_in_valid;
  assign edge_in_data[NORTH] = n_in_data;
  assign edge_in_data[EAST] = e_in_data;
  assign edge_in_data[SOUTH] = s_in_data;
  assign edge_in_data[WEST] = w_in_data;
  assign edge_in_tag[NORTH] = n_in_tag;
  assign edge_in_tag[EAST] = e_in_tag;
  assign edge_in_tag[SOUTH] = s_in_tag;
  assign edge_in_tag[WEST] = w_in_tag;
  assign edge_out_credit[NORTH] = n_out_credit;
  assign edge_out_credit[EAST] = e_out_credit;
  assign edge_out_credit[SOUTH] = s_out_credit;
  assign edge_out_credit[WEST] = w_out_credit;

  assign n_in_credit = edge_in_credit[NORTH];
  assign e_in_credit = edge_in_credit[EAST];
  assign s_in_credit = edge_in_credit[SOUTH];
  assign w_in_credit = edge_in_credit[WEST];
  assign n_out_valid = edge_out_valid[NORTH];
  assign e_out_valid = edge_out_valid[EAST];
  assign s_out_valid = edge_out_valid[SOUTH];
  assign w_out_valid = edge_out_valid[WEST];
  assign n_out_data = edge_out_data[NORTH];
  assign e_out_data = edge_out_data[EAST];
  assign s_out_data = edge_out_data[SOUTH];
  assign w_out_data = edge_out_data[WEST];
  assign n_out_tag = edge_out_tag[NORTH];
  assign e_out_tag = edge_out_tag[EAST];
  assign s_out_tag = edge_out_tag[SOUTH];
  assign w_out_tag = edge_out_tag[WEST];

  // PORT REGISTERS
  logic [3:0][1:0]  port_valid_q;
  logic [3:0][31:0] port_data_q;
  logic [3:0][15:0] port_tag_q;
  logic [3:0][1:0]  port_credit_q;

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      port_valid_q <= '0;
      port_credit_q <= '0;
    end else begin
      port_valid_q <= edge_in_valid;
      port_credit_q <= edge_out_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    port_data_q <= edge_in_data;
    port_tag_q <= edge_in_tag;
  end

  // ENGINE MESH PORTS
  logic [3:0][3:0]       mesh_in_valid;
  logic [3:0][3:0][15:0] mesh_in_data;
  logic [3:0][3:0][7:0]  mesh_in_tag;
  logic [3:0][3:0]       mesh_in_credit;
  logic [3:0][3:0]       mesh_out_valid;
  logic [3:0][3:0][15:0] mesh_out_data;
  logic [3:0][3:0][7:0]  mesh_out_tag;
  logic [3:0][3:0]       mesh_out_credit;

  for (genvar side = 0; side < 4; side++) begin : g_edge
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      localparam int ENGINE = lane_engine(side, lane);

      assign mesh_in_valid[ENGINE][side] = port_valid_q[side][lane];
      assign mesh_in_data[ENGINE][side] = port_data_q[side][16*lane +: 16];
      assign mesh_in_tag[ENGINE][side] = port_tag_q[side][8*lane +: 8];
      assign mesh_out_credit[ENGINE][side] = port_credit_q[side][lane];
      assign edge_in_credit[side][lane] = mesh_in_credit[ENGINE][side];
      assign edge_out_valid[side][lane] = mesh_out_valid[ENGINE][side];
      assign edge_out_data[side][16*lane +: 16] = mesh_out_data[ENGINE][side];
      assign edge_out_tag[side][8*lane +: 8] = mesh_out_tag[ENGINE][side];
    end
  end

  // INTERNAL LINKS
  // EE0 and EE1, and EE2 and EE3, are joined east to west. EE0 and EE2, and EE1 and EE3,
  // are joined north to south.
  for (genvar engine = 0; engine < 4; engine++) begin : g_link
    for (genvar side = 0; side < 4; side++) begin : g_side
      localparam bit HORIZONTAL = (side == EAST) || (side == WEST);
      localparam bit INNER = HORIZONTAL ? ((side == EAST) == ((engine & 1) == 0))
                                        : ((side == NORTH) == ((engine & 2) == 0));
      if (INNER) begin : g_inner
        localparam int PEER = HORIZONTAL ? (engine ^ 1) : (engine ^ 2);
        localparam int PEER_SIDE = side ^ 2;

        assign mesh_in_valid[engine][side] = mesh_out_valid[PEER][PEER_SIDE];
        assign mesh_in_data[engine][side] = mesh_out_data[PEER][PEER_SIDE];
        assign mesh_in_tag[engine][side] = mesh_out_tag[PEER][PEER_SIDE];
        assign mesh_out_credit[engine][side] = mesh_in_credit[PEER][PEER_SIDE];
      end
    end
  end

  // CHAIN NODE
  logic        coord_valid;
  logic [1:0]  tile_x;
  logic [1:0]  tile_y;
  logic [31:0] write_data;
  logic [4:0]  write_index;
  logic [3:0]  istore_we;
  logic [3:0]  ctx_we;
  logic [3:0]  opstore_we;
  logic [3:0]  setting_we;
  logic [5:0]  setting_data;
  logic        kernel_we;
  logic [1:0]  kernel_slot;
  logic        mode_we;
  logic [1:0]  mode_data;
  logic        start;
  logic        busy;
  logic [15:0] node_done;
  logic [3:0]  stored_valid;

  pe_chain_node u_chain_node (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .tile_rst_n      (tile_rst_n),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data),
    .sts_in_valid    (sts_in_valid),
    .sts_in_data     (sts_in_data),
    .sts_out_valid   (sts_out_valid),
    .sts_out_data    (sts_out_data),
    .coord_valid     (coord_valid),
    .tile_x          (tile_x),
    .tile_y          (tile_y),
    .write_data      (write_data),
    .write_index     (write_index),
    .istore_we       (istore_we),
    .ctx_we          (ctx_we),
    .opstore_we      (opstore_we),
    .setting_we      (setting_we),
    .setting_data    (setting_data),
    .kernel_we       (kernel_we),
    .kernel_slot     (kernel_slot),
    .mode_we         (mode_we),
    .mode_data       (mode_data),
    .start           (start),
    .busy            (busy),
    .node_done       (node_done),
    .stored_valid    (stored_valid),
    .east_out_valid  (e_out_valid),
    .north_out_valid (n_out_valid)
  );

  assign rst_n_out = tile_rst_n;

  // MODE ENGINE
  logic [8:5]       fanin_select;
  logic [3:0][1:0]  member_index;
  logic [3:0]       fanout_enable;
  logic [3:0][2:0]  istore_cal_addr;
  logic [3:0][31:0] istore_cal_data;
  logic [3:0][2:0]  istore_send_addr;
  logic [3:0][31:0] istore_send_data;
  logic [3:0]       cal_valid;
  logic [3:0][31:0] cal_instr;
  logic [3:0][1:0]  cal_node;
  logic [3:0]       cal_ready;
  logic [3:0]       send_valid;
  logic [3:0][31:0] send_instr;
  logic [3:0][1:0]  send_node;
  logic [3:0]       send_ready;
  logic [3:0][3:0]  node_busy;
  logic [3:0]       ctx_free_valid;
  logic [3:0][3:0]  ctx_free_mask;
  logic [3:0]       arrival_valid;
  logic [3:0][1:0]  arrival_ctx;
  logic [3:0]       ack_valid;
  logic [3:0][1:0]  ack_node;

  pe_mode_engine u_mode_engine (
    .clk              (core_clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .mode_we          (mode_we),
    .mode_data        (mode_data),
    .start            (start),
    .kernel_we        (kernel_we),
    .kernel_slot      (kernel_slot),
    .kernel_node      (write_index[1:0]),
    .kernel_data      (write_data),
    .istore_we        (istore_we),
    .istore_addr      (write_index[2:0]),
    .istore_last      (write_data[27]),
    .busy             (busy),
    .node_done        (node_done),
    .fanin_select     (fanin_select),
    .member_index     (member_index),
    .fanout_enable    (fanout_enable),
    .istore_cal_addr  (istore_cal_addr),
    .istore_cal_data  (istore_cal_data),
    .istore_send_addr (istore_send_addr),
    .istore_send_data (istore_send_data),
    .cal_valid        (cal_valid),
    .cal_instr        (cal_instr),
    .cal_node         (cal_node),
    .cal_ready        (cal_ready),
    .send_valid       (send_valid),
    .send_instr       (send_instr),
    .send_node        (send_node),
    .send_ready       (send_ready),
    .node_busy        (node_busy),
    .ctx_free_valid   (ctx_free_valid),
    .ctx_free_mask    (ctx_free_mask),
    .arrival_valid    (arrival_valid),
    .arrival_ctx      (arrival_ctx),
    .ack_valid        (ack_valid),
    .ack_node         (ack_node)
  );

  // FAN-IN MUXES
  logic [3:0]        fanout_valid;
  logic [3:0][1:0]   fanout_ctx;
  logic [3:0][15:0]  fanout_data;
  logic [3:0]        fanin_valid;
  logic [3:0][1:0]   fanin_ctx;
  logic [3:0][15:0]  fanin_data;

  assign fanin_valid[0] = 1'b0;
  assign fanin_ctx[0] = 2'd0;
  assign fanin_data[0] = 16'd0;

  assign fanin_valid[1] = fanin_select[5] && fanout_valid[0];
  assign fanin_ctx[1] = fanout_ctx[0];
  assign fanin_data[1] = fanout_data[0];

  assign fanin_valid[2] = fanin_select[6] && fanout_valid[0];
  assign fanin_ctx[2] = fanout_ctx[0];
  assign fanin_data[2] = fanout_data[0];

  assign fanin_valid[3] = (fanin_select[7] && fanout_valid[2]) || (fanin_select[8] && fanout_valid[0]);
  assign fanin_ctx[3] = fanin_select[8] ? fanout_ctx[0] : fanout_ctx[2];
  assign fanin_data[3] = fanin_select[8] ? fanout_data[0] : fanout_data[2];

  // ENGINES
  // EE0 south-west, EE1 south-east, EE2 north-west, EE3 north-east.
  pe_engine #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_engine0 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .coord_x          ({tile_x, 1'b0}),
    .coord_y          ({tile_y, 1'b0}),
    .coord_valid      (coord_valid),
    .mesh_in_valid    (mesh_in_valid[0]),
    .mesh_in_data     (mesh_in_data[0]),
    .mesh_in_tag      (mesh_in_tag[0]),
    .mesh_in_credit   (mesh_in_credit[0]),
    .mesh_out_valid   (mesh_out_valid[0]),
    .mesh_out_data    (mesh_out_data[0]),
    .mesh_out_tag     (mesh_out_tag[0]),
    .mesh_out_credit  (mesh_out_credit[0]),
    .cfg_istore_we    (istore_we[0]),
    .cfg_istore_addr  (write_index[2:0]),
    .cfg_istore_data  (write_data),
    .cfg_ctx_we       (ctx_we[0]),
    .cfg_ctx_index    (write_index[1:0]),
    .cfg_ctx_data     (write_data),
    .cfg_opstore_we   (opstore_we[0]),
    .cfg_opstore_addr (write_index),
    .cfg_opstore_data (write_data[15:0]),
    .cfg_setting_we   (setting_we[0]),
    .cfg_setting_data (setting_data),
    .istore_cal_addr  (istore_cal_addr[0]),
    .istore_cal_data  (istore_cal_data[0]),
    .istore_send_addr (istore_send_addr[0]),
    .istore_send_data (istore_send_data[0]),
    .member_index     (member_index[0]),
    .fanout_enable    (fanout_enable[0]),
    .cal_valid        (cal_valid[0]),
    .cal_instr        (cal_instr[0]),
    .cal_node         (cal_node[0]),
    .cal_ready        (cal_ready[0]),
    .node_busy        (node_busy[0]),
    .send_valid       (send_valid[0]),
    .send_instr       (send_instr[0]),
    .send_node        (send_node[0]),
    .send_ready       (send_ready[0]),
    .ctx_free_valid   (ctx_free_valid[0]),
    .ctx_free_mask    (ctx_free_mask[0]),
    .arrival_valid    (arrival_valid[0]),
    .arrival_ctx      (arrival_ctx[0]),
    .ack_valid        (ack_valid[0]),
    .ack_node         (ack_node[0]),
    .stored_valid     (stored_valid[0]),
    .fanout_valid     (fanout_valid[0]),
    .fanout_ctx       (fanout_ctx[0]),
    .fanout_data      (fanout_data[0]),
    .fanin_valid      (fanin_valid[0]),
    .fanin_ctx        (fanin_ctx[0]),
    .fanin_data       (fanin_data[0])
  );

  pe_engine #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_engine1 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .coord_x          ({tile_x, 1'b1}),
    .coord_y          ({tile_y, 1'b0}),
    .coord_valid      (coord_valid),
    .mesh_in_valid    (mesh_in_valid[1]),
    .mesh_in_data     (mesh_in_data[1]),
    .mesh_in_tag      (mesh_in_tag[1]),
    .mesh_in_credit   (mesh_in_credit[1]),
    .mesh_out_valid   (mesh_out_valid[1]),
    .mesh_out_data    (mesh_out_data[1]),
    .mesh_out_tag     (mesh_out_tag[1]),
    .mesh_out_credit  (mesh_out_credit[1]),
    .cfg_istore_we    (istore_we[1]),
    .cfg_istore_addr  (write_index[2:0]),
    .cfg_istore_data  (write_data),
    .cfg_ctx_we       (ctx_we[1]),
    .cfg_ctx_index    (write_index[1:0]),
    .cfg_ctx_data     (write_data),
    .cfg_opstore_we   (opstore_we[1]),
    .cfg_opstore_addr (write_index),
    .cfg_opstore_data (write_data[15:0]),
    .cfg_setting_we   (setting_we[1]),
    .cfg_setting_data (setting_data),
    .istore_cal_addr  (istore_cal_addr[1]),
    .istore_cal_data  (istore_cal_data[1]),
    .istore_send_addr (istore_send_addr[1]),
    .istore_send_data (istore_send_data[1]),
    .member_index     (member_index[1]),
    .fanout_enable    (fanout_enable[1]),
    .cal_valid        (cal_valid[1]),
    .cal_instr        (cal_instr[1]),
    .cal_node         (cal_node[1]),
    .cal_ready        (cal_ready[1]),
    .node_busy        (node_busy[1]),
    .send_valid       (send_valid[1]),
    .send_instr       (send_instr[1]),
    .send_node        (send_node[1]),
    .send_ready       (send_ready[1]),
    .ctx_free_valid   (ctx_free_valid[1]),
    .ctx_free_mask    (ctx_free_mask[1]),
    .arrival_valid    (arrival_valid[1]),
    .arrival_ctx      (arrival_ctx[1]),
    .ack_valid        (ack_valid[1]),
    .ack_node         (ack_node[1]),
    .stored_valid     (stored_valid[1]),
    .fanout_valid     (fanout_valid[1]),
    .fanout_ctx       (fanout_ctx[1]),
    .fanout_data      (fanout_data[1]),
    .fanin_valid      (fanin_valid[1]),
    .fanin_ctx        (fanin_ctx[1]),
    .fanin_data       (fanin_data[1])
  );

  pe_engine #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_engine2 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .coord_x          ({tile_x, 1'b0}),
    .coord_y          ({tile_y, 1'b1}),
    .coord_valid      (coord_valid),
    .mesh_in_valid    (mesh_in_valid[2]),
    .mesh_in_data     (mesh_in_data[2]),
    .mesh_in_tag      (mesh_in_tag[2]),
    .mesh_in_credit   (mesh_in_credit[2]),
    .mesh_out_valid   (mesh_out_valid[2]),
    .mesh_out_data    (mesh_out_data[2]),
    .mesh_out_tag     (mesh_out_tag[2]),
    .mesh_out_credit  (mesh_out_credit[2]),
    .cfg_istore_we    (istore_we[2]),
    .cfg_istore_addr  (write_index[2:0]),
    .cfg_istore_data  (write_data),
    .cfg_ctx_we       (ctx_we[2]),
    .cfg_ctx_index    (write_index[1:0]),
    .cfg_ctx_data     (write_data),
    .cfg_opstore_we   (opstore_we[2]),
    .cfg_opstore_addr (write_index),
    .cfg_opstore_data (write_data[15:0]),
    .cfg_setting_we   (setting_we[2]),
    .cfg_setting_data (setting_data),
    .istore_cal_addr  (istore_cal_addr[2]),
    .istore_cal_data  (istore_cal_data[2]),
    .istore_send_addr (istore_send_addr[2]),
    .istore_send_data (istore_send_data[2]),
    .member_index     (member_index[2]),
    .fanout_enable    (fanout_enable[2]),
    .cal_valid        (cal_valid[2]),
    .cal_instr        (cal_instr[2]),
    .cal_node         (cal_node[2]),
    .cal_ready        (cal_ready[2]),
    .node_busy        (node_busy[2]),
    .send_valid       (send_valid[2]),
    .send_instr       (send_instr[2]),
    .send_node        (send_node[2]),
    .send_ready       (send_ready[2]),
    .ctx_free_valid   (ctx_free_valid[2]),
    .ctx_free_mask    (ctx_free_mask[2]),
    .arrival_valid    (arrival_valid[2]),
    .arrival_ctx      (arrival_ctx[2]),
    .ack_valid        (ack_valid[2]),
    .ack_node         (ack_node[2]),
    .stored_valid     (stored_valid[2]),
    .fanout_valid     (fanout_valid[2]),
    .fanout_ctx       (fanout_ctx[2]),
    .fanout_data      (fanout_data[2]),
    .fanin_valid      (fanin_valid[2]),
    .fanin_ctx        (fanin_ctx[2]),
    .fanin_data       (fanin_data[2])
  );

  pe_engine #(
    .OPERAND_DEPTH (OPERAND_DEPTH)
  ) u_engine3 (
    .clk              (core_clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .coord_x          ({tile_x, 1'b1}),
    .coord_y          ({tile_y, 1'b1}),
    .coord_valid      (coord_valid),
    .mesh_in_valid    (mesh_in_valid[3]),
    .mesh_in_data     (mesh_in_data[3]),
    .mesh_in_tag      (mesh_in_tag[3]),
    .mesh_in_credit   (mesh_in_credit[3]),
    .mesh_out_valid   (mesh_out_valid[3]),
    .mesh_out_data    (mesh_out_data[3]),
    .mesh_out_tag     (mesh_out_tag[3]),
    .mesh_out_credit  (mesh_out_credit[3]),
    .cfg_istore_we    (istore_we[3]),
    .cfg_istore_addr  (write_index[2:0]),
    .cfg_istore_data  (write_data),
    .cfg_ctx_we       (ctx_we[3]),
    .cfg_ctx_index    (write_index[1:0]),
    .cfg_ctx_data     (write_data),
    .cfg_opstore_we   (opstore_we[3]),
    .cfg_opstore_addr (write_index),
    .cfg_opstore_data (write_data[15:0]),
    .cfg_setting_we   (setting_we[3]),
    .cfg_setting_data (setting_data),
    .istore_cal_addr  (istore_cal_addr[3]),
    .istore_cal_data  (istore_cal_data[3]),
    .istore_send_addr (istore_send_addr[3]),
    .istore_send_data (istore_send_data[3]),
    .member_index     (member_index[3]),
    .fanout_enable    (fanout_enable[3]),
    .cal_valid        (cal_valid[3]),
    .cal_instr        (cal_instr[3]),
    .cal_node         (cal_node[3]),
    .cal_ready        (cal_ready[3]),
    .node_busy        (node_busy[3]),
    .send_valid       (send_valid[3]),
    .send_instr       (send_instr[3]),
    .send_node        (send_node[3]),
    .send_ready       (send_ready[3]),
    .ctx_free_valid   (ctx_free_valid[3]),
    .ctx_free_mask    (ctx_free_mask[3]),
    .arrival_valid    (arrival_valid[3]),
    .arrival_ctx      (arrival_ctx[3]),
    .ack_valid        (ack_valid[3]),
    .ack_node         (ack_node[3]),
    .stored_valid     (stored_valid[3]),
    .fanout_valid     (fanout_valid[3]),
    .fanout_ctx       (fanout_ctx[3]),
    .fanout_data      (fanout_data[3]),
    .fanin_valid      (fanin_valid[3]),
    .fanin_ctx        (fanin_ctx[3]),
    .fanin_data       (fanin_data[3])
  );

  // SCAN
  assign scan_out = 4'd0;

endmodule
