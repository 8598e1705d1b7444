// Pienza-PE array: twelve tiles on an L around the GB, with the host strip along the south edge.
module pe_array (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         irq,

  input  logic [127:0] gb_in_data,
  input  logic [63:0]  gb_in_tag,
  input  logic [7:0]   gb_in_valid,
  output logic [7:0]   gb_in_credit,
  output logic [127:0] gb_out_data,
  output logic [63:0]  gb_out_tag,
  output logic [7:0]   gb_out_valid,
  input  logic [7:0]   gb_out_credit,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int NORTH = 0;
  localparam int EAST  = 1;
  localparam int SOUTH = 2;
  localparam int WEST  = 3;

  function automatic bit tile_exists(int x, int y);
    return x >= 0 && x < 4 && y >= 0 && y < 4 && (x <= 1 || y <= 1);
  endfunction

  function automatic int column_rows(int x);
    return x <= 1 ? 4 : 2;
  endfunction

  // RESETS
  logic core_reset_n;
  logic fab_reset_n;
  logic core_up_fab;                      // core reset seen on fab_clk

  pe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  pe_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .arst_n    (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fab_reset_n)
  );

  pe_reset_sync u_core_reset_fab_sync (
    .clk       (fab_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_up_fab)
  );

  // HOST CROSSING
  logic        fab_request;
  logic        fab_pointer_clear;
  logic        fab_link_up;
  logic        core_answer;
  logic        core_lost;
  logic        core_pointer_clear;
  logic        core_link_up;
  logic        core_drained;

  logic        request_push;
  logic [42:0] request_push_data;
  logic        request_full;
  logic        request_pop;
  logic [42:0] request_pop_data;
  logic        request_empty;

  logic        response_push;
  logic [31:0] response_push_data;
  logic        response_full;
  logic        response_pop;
  logic [31:0] response_pop_data;
  logic        response_empty;

  pe_cdc_handshake #(
    .REQUESTER (1'b1)
  ) u_fab_handshake (
    .clk           (fab_clk),
    .own_reset     (!fab_reset_n),
    .peer_reset    (!core_up_fab),
    .drained       (1'b1),
    .peer_line     (core_answer),
    .peer_lost     (core_lost),
    .line          (fab_request),
    .lost          (),
    .pointer_clear (fab_pointer_clear),
    .link_up       (fab_link_up)
  );

  pe_cdc_handshake #(
    .REQUESTER (1'b0)
  ) u_core_handshake (
    .clk           (core_clk),
    .own_reset     (!core_reset_n),
    .peer_reset    (1'b0),
    .drained       (core_drained),
    .peer_line     (fab_request),
    .peer_lost     (1'b0),
    .line          (core_answer),
    .lost          (core_lost),
    .pointer_clear (core_pointer_clear),
    .link_up       (core_link_up)
  );

  pe_ahb_slave u_ahb_slave (
    .clk            (fab_clk),
    .rst_n          (fab_reset_n),
    .link_up        (fab_link_up),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .request_push   (request_push),
    .request_data   (request_push_data),
    .request_full   (request_full),
    .response_empty (response_empty),
    .response_data  (response_pop_data),
    .response_pop   (response_pop)
  );

  pe_cdc_fifo #(
    .WIDTH     (43),
    .ADDR_BITS (3)
  ) u_request_fifo (
    .scan_en       (scan_en),
    .write_clk     (fab_clk),
    .write_clear   (fab_pointer_clear),
    .write_link_up (fab_link_up),
    .push          (request_push),
    .push_data     (request_push_data),
    .full          (request_full),
    .read_clk      (core_clk),
    .read_clear    (core_pointer_clear),
    .read_link_up  (core_link_up),
    .pop           (request_pop),
    .pop_data      (request_pop_data),
    .empty         (request_empty)
  );

  // One read is outstanding at most, so two entries are enough for the read data.
  pe_cdc_fifo #(
    .WIDTH     (32),
    .ADDR_BITS (1)
  ) u_response_fifo (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_clear   (core_pointer_clear),
    .write_link_up (core_link_up),
    .push          (response_push),
    .push_data     (response_push_data),
    .full          (response_full),
    .read_clk      (fab_clk),
    .read_clear    (fab_pointer_clear),
    .read_link_up  (fab_link_up),
    .pop           (response_pop),
    .pop_data      (response_pop_data),
    .empty         (response_empty)
  );

  // REGISTERS AND TASK TRACKING
  // A head credit is away for four cycles. Three entries therefore take 0.75 words a cycle into a
  // column, more than the host can write with one transfer a fab_clk cycle (0.59).
  localparam int HEAD_DEPTH = 3;

  logic [3:0]      head_push;
  logic [31:0]     head_data;
  logic [3:0]      head_credit;
  logic            task_start;
  logic            done_clear;
  logic            error_clear;
  logic [31:0]     expected_nodes;
  logic            busy;
  logic            done;
  logic            error_seen;
  logic [31:0]     nodes_done;
  logic [31:0]     stored_words;
  logic [31:0]     channel_words;
  logic [31:0]     cfg_errors;
  logic            irq_level;
  logic [3:0]      column_sts_valid;
  logic [3:0][7:0] column_sts_data;

  pe_csr #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_csr (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request_empty  (request_empty),
    .request_data   (request_pop_data),
    .request_pop    (request_pop),
    .response_full  (response_full),
    .response_push  (response_push),
    .response_data  (response_push_data),
    .drained        (core_drained),
    .head_push      (head_push),
    .head_data      (head_data),
    .head_credit    (head_credit),
    .task_start     (task_start),
    .done_clear     (done_clear),
    .error_clear    (error_clear),
    .expected_nodes (expected_nodes),
    .busy           (busy),
    .done           (done),
    .error_seen     (error_seen),
    .nodes_done     (nodes_done),
    .stored_words   (stored_words),
    .channel_words  (channel_words),
    .cfg_errors     (cfg_errors),
    .irq_level      (irq_level)
  );

  pe_task_tracker u_task_tracker (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .sts_valid      (column_sts_valid),
    .sts_data       (column_sts_data),
    .task_start     (task_start),
    .done_clear     (done_clear),
    .error_clear    (error_clear),
    .expected_nodes (expected_nodes),
    .busy           (busy),
    .done           (done),
    .error_seen     (error_seen),
    .nodes_done     (nodes_done),
    .stored_words   (stored_words),
    .channel_words  (channel_words),
    .cfg_errors     (cfg_errors)
  );

  pe_sync u_irq_sync (
    .clk   (fab_clk),
    .rst_n (fab_reset_n),
    .d     (irq_level),
    .q     (irq)
  );

  // CHAIN HEADS
  logic [3:0]  head_rst_n;
  logic [3:0]  head_valid;
  logic [31:0] head_word [4];

  for (genvar x = 0; x < 4; x++) begin : gen_head
    pe_chain_head #(
      .COLUMN (x),
      .ROWS   (column_rows(x)),
      .DEPTH  (HEAD_DEPTH)
    ) u_chain_head (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .push        (head_push[x]),
      .push_data   (head_data),
      .credit      (head_credit[x]),
      .chain_rst_n (head_rst_n[x]),
      .cfg_valid   (head_valid[x]),
      .cfg_data    (head_word[x])
    );
  end

  // TILE NETS
  logic        tile_rst_n     [4][4];
  logic        tile_rst_n_out [4][4];
  logic [3:0]  tile_scan_in   [4][4];
  logic [3:0]  tile_scan_out  [4][4];
  logic        cfg_in_valid   [4][4];
  logic [31:0] cfg_in_data    [4][4];
  logic        cfg_out_valid  [4][4];
  logic [31:0] cfg_out_data   [4][4];
  logic        sts_in_valid   [4][4];
  logic [7:0]  sts_in_data    [4][4];
  logic        sts_out_valid  [4][4];
  logic [7:0]  sts_out_data   [4][4];

  logic [31:0] mesh_in_data    [4][4][4];
  logic [15:0] mesh_in_tag     [4][4][4];
  logic [1:0]  mesh_in_valid   [4][4][4];
  logic [1:0]  mesh_in_credit  [4][4][4];
  logic [31:0] mesh_out_data   [4][4][4];
  logic [15:0] mesh_out_tag    [4][4][4];
  logic [1:0]  mesh_out_valid  [4][4][4];
  logic [1:0]  mesh_out_credit [4][4][4];

  // COLUMN CHAINS AND STATUS PATHS
  for (genvar x = 0; x < 4; x++) begin : gen_column
    for (genvar y = 0; y < column_rows(x); y++) begin : gen_row
      if (y == 0) begin : gen_bottom
        assign tile_rst_n[x][y]   = head_rst_n[x];
        assign tile_scan_in[x][y] = scan_in[4*x +: 4];
        assign cfg_in_valid[x][y] = head_valid[x];
        assign cfg_in_data[x][y]  = head_word[x];
        assign column_sts_valid[x] = sts_out_valid[x][y];
        assign column_sts_data[x]  = sts_out_data[x][y];
      end else begin : gen_upper
        assign tile_rst_n[x][y]   = tile_rst_n_out[x][y-1];
        assign tile_scan_in[x][y] = tile_scan_out[x][y-1];
        assign cfg_in_valid[x][y] = cfg_out_valid[x][y-1];
        assign cfg_in_data[x][y]  = cfg_out_data[x][y-1];
      end

      if (y == column_rows(x) - 1) begin : gen_top
        assign sts_in_valid[x][y] = 1'b0;
        assign sts_in_data[x][y]  = '0;
        assign scan_out[4*x +: 4] = tile_scan_out[x][y];
      end else begin : gen_below_top
        assign sts_in_valid[x][y] = sts_out_valid[x][y+1];
        assign sts_in_data[x][y]  = sts_out_data[x][y+1];
      end
    end
  end

  // GB CHANNEL GATES
  // A lane facing the notch is a GB channel. Its valid and credit are held low while the strip
  // is in core reset, because the tiles behind it leave and enter reset up to four cycles later.
  // A gate closes as core_rst_n falls, so that no word presented in that cycle enters, and opens
  // on a core_clk edge. Its fall can meet a tile input or the GB's credit input mid-cycle, which
  // is safe because the same core reset clears the tiles behind it and the GB's channel state a
  // few cycles later, before either is used again. Each notch edge has a synchroniser of its own
  // beside its channels. These two have no scan bypass, because the bypass gate keeps a timed
  // path from core_rst_n across the strip to the tile pins. The gate resets no register, and scan
  // needs no control of it.
  logic [1:0] channel_gate;               // west edge (channels 0 to 3), south edge (4 to 7)

  for (genvar side = 0; side < 2; side++) begin : gen_notch
    pe_reset_sync #(
      .SCAN_BYPASS  (1'b0),
      .ASYNC_ASSERT (1'b1)
    ) u_channel_reset_sync (
      .clk       (core_clk),
      .arst_n    (core_rst_n),
      .scan_mode (scan_mode),
      .rst_n     (channel_gate[side])
    );
  end

  // MESH EDGES
  for (genvar x = 0; x < 4; x++) begin : gen_mesh_x
    for (genvar y = 0; y < 4; y++) begin : gen_mesh_y
      if (tile_exists(x, y)) begin : gen_tile
        for (genvar edge_index = 0; edge_index < 4; edge_index++) begin : gen_edge
          localparam int NX = edge_index == EAST ? x + 1 : (edge_index == WEST ? x - 1 : x);
          localparam int NY = edge_index == NORTH ? y + 1 : (edge_index == SOUTH ? y - 1 : y);
          localparam int FACING = (edge_index + 2) % 4;
          localparam bit NOTCH_EAST = x == 1 && y >= 2 && edge_index == EAST;
          localparam bit NOTCH_NORTH = x >= 2 && y == 1 && edge_index == NORTH;
          localparam int CHANNEL = NOTCH_EAST ? 2 * (y - 2) : 4 + 2 * (x - 2);

          if (tile_exists(NX, NY)) begin : gen_link
            assign mesh_in_data[x][y][edge_index]    = mesh_out_data[NX][NY][FACING];
            assign mesh_in_tag[x][y][edge_index]     = mesh_out_tag[NX][NY][FACING];
            assign mesh_in_valid[x][y][edge_index]   = mesh_out_valid[NX][NY][FACING];
            assign mesh_out_credit[x][y][edge_index] = mesh_in_credit[NX][NY][FACING];
          end else if (NOTCH_EAST || NOTCH_NORTH) begin : gen_channel
            assign mesh_in_data[x][y][edge_index]    = gb_in_data[16*CHANNEL +: 32];
            assign mesh_in_tag[x][y][edge_index]     = gb_in_tag[8*CHANNEL +: 16];
            assign mesh_in_valid[x][y][edge_index]   = gb_in_valid[CHANNEL +: 2] & {2{channel_gate[CHANNEL / 4]}};
            assign gb_in_credit[CHANNEL +: 2]        = mesh_in_credit[x][y][edge_index] & {2{channel_gate[CHANNEL / 4]}};
            assign gb_out_data[16*CHANNEL +: 32]     = mesh_out_data[x][y][edge_index];
            assign gb_out_tag[8*CHANNEL +: 16]       = mesh_out_tag[x][y][edge_index];
            assign gb_out_valid[CHANNEL +: 2]        = mesh_out_valid[x][y][edge_index];
            assign mesh_out_credit[x][y][edge_index] = gb_out_credit[CHANNEL +: 2];
          end else begin : gen_outer
            assign mesh_in_data[x][y][edge_index]    = '0;
            assign mesh_in_tag[x][y][edge_index]     = '0;
            assign mesh_in_valid[x][y][edge_index]   = '0;
            assign mesh_out_credit[x][y][edge_index] = '0;
          end
        end
      end
    end
  end

  // SCAN
  // Chain k of column x runs from scan_in[4x+k] through chain k of each tile of the column, south
  // to north, to scan_out[4x+k], as the layout joins them. The strip's own chains (16 and 17) are
  // stitched after placement, so their outputs are only placeholders here.
  assign scan_out[17:16] = '0;

  // TILES
  pe_tile u_tile_x0_y0 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[0][0]),
    .rst_n_out     (tile_rst_n_out[0][0]),
    .n_in_data     (mesh_in_data[0][0][NORTH]),
    .n_in_tag      (mesh_in_tag[0][0][NORTH]),
    .n_in_valid    (mesh_in_valid[0][0][NORTH]),
    .n_in_credit   (mesh_in_credit[0][0][NORTH]),
    .n_out_data    (mesh_out_data[0][0][NORTH]),
    .n_out_tag     (mesh_out_tag[0][0][NORTH]),
    .n_out_valid   (mesh_out_valid[0][0][NORTH]),
    .n_out_credit  (mesh_out_credit[0][0][NORTH]),
    .e_in_data     (mesh_in_data[0][0][EAST]),
    .e_in_tag      (mesh_in_tag[0][0][EAST]),
    .e_in_valid    (mesh_in_valid[0][0][EAST]),
    .e_in_credit   (mesh_in_credit[0][0][EAST]),
    .e_out_data    (mesh_out_data[0][0][EAST]),
    .e_out_tag     (mesh_out_tag[0][0][EAST]),
    .e_out_valid   (mesh_out_valid[0][0][EAST]),
    .e_out_credit  (mesh_out_credit[0][0][EAST]),
    .s_in_data     (mesh_in_data[0][0][SOUTH]),
    .s_in_tag      (mesh_in_tag[0][0][SOUTH]),
    .s_in_valid    (mesh_in_valid[0][0][SOUTH]),
    .s_in_credit   (mesh_in_credit[0][0][SOUTH]),
    .s_out_data    (mesh_out_data[0][0][SOUTH]),
    .s_out_tag     (mesh_out_tag[0][0][SOUTH]),
    .s_out_valid   (mesh_out_valid[0][0][SOUTH]),
    .s_out_credit  (mesh_out_credit[0][0][SOUTH]),
    .w_in_data     (mesh_in_data[0][0][WEST]),
    .w_in_tag      (mesh_in_tag[0][0][WEST]),
    .w_in_valid    (mesh_in_valid[0][0][WEST]),
    .w_in_credit   (mesh_in_credit[0][0][WEST]),
    .w_out_data    (mesh_out_data[0][0][WEST]),
    .w_out_tag     (mesh_out_tag[0][0][WEST]),
    .w_out_valid   (mesh_out_valid[0][0][WEST]),
    .w_out_credit  (mesh_out_credit[0][0][WEST]),
    .cfg_in_valid  (cfg_in_valid[0][0]),
    .cfg_in_data   (cfg_in_data[0][0]),
    .cfg_out_valid (cfg_out_valid[0][0]),
    .cfg_out_data  (cfg_out_data[0][0]),
    .sts_in_valid  (sts_in_valid[0][0]),
    .sts_in_data   (sts_in_data[0][0]),
    .sts_out_valid (sts_out_valid[0][0]),
    .sts_out_data  (sts_out_data[0][0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0][0]),
    .scan_out      (tile_scan_out[0][0])
  );

  pe_tile u_tile_x1_y0 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[1][0]),
    .rst_n_out     (tile_rst_n_out[1][0]),
    .n_in_data     (mesh_in_data[1][0][NORTH]),
    .n_in_tag      (mesh_in_tag[1][0][NORTH]),
    .n_in_valid    (mesh_in_valid[1][0][NORTH]),
    .n_in_credit   (mesh_in_credit[1][0][NORTH]),
    .n_out_data    (mesh_out_data[1][0][NORTH]),
    .n_out_tag     (mesh_out_tag[1][0][NORTH]),
    .n_out_valid   (mesh_out_valid[1][0][NORTH]),
    .n_out_credit  (mesh_out_credit[1][0][NORTH]),
    .e_in_data     (mesh_in_data[1][0][EAST]),
    .e_in_tag      (mesh_in_tag[1][0][EAST]),
    .e_in_valid    (mesh_in_valid[1][0][EAST]),
    .e_in_credit   (mesh_in_credit[1][0][EAST]),
    .e_out_data    (mesh_out_data[1][0][EAST]),
    .e_out_tag     (mesh_out_tag[1][0][EAST]),
    .e_out_valid   (mesh_out_valid[1][0][EAST]),
    .e_out_credit  (mesh_out_credit[1][0][EAST]),
    .s_in_data     (mesh_in_data[1][0][SOUTH]),
    .s_in_tag      (mesh_in_tag[1][0][SOUTH]),
    .s_in_valid    (mesh_in_valid[1][0][SOUTH]),
    .s_in_credit   (mesh_in_credit[1][0][SOUTH]),
    .s_out_data    (mesh_out_data[1][0][SOUTH]),
    .s_out_tag     (mesh_out_tag[1][0][SOUTH]),
    .s_out_valid   (mesh_out_valid[1][0][SOUTH]),
    .s_out_credit  (mesh_out_credit[1][0][SOUTH]),
    .w_in_data     (mesh_in_data[1][0][WEST]),
    .w_in_tag      (mesh_in_tag[1][0][WEST]),
    .w_in_valid    (mesh_in_valid[1][0][WEST]),
    .w_in_credit   (mesh_in_credit[1][0][WEST]),
    .w_out_data    (mesh_out_data[1][0][WEST]),
    .w_out_tag     (mesh_out_tag[1][0][WEST]),
    .w_out_valid   (mesh_out_valid[1][0][WEST]),
    .w_out_credit  (mesh_out_credit[1][0][WEST]),
    .cfg_in_valid  (cfg_in_valid[1][0]),
    .cfg_in_data   (cfg_in_data[1][0]),
    .cfg_out_valid (cfg_out_valid[1][0]),
    .cfg_out_data  (cfg_out_data[1][0]),
    .sts_in_valid  (sts_in_valid[1][0]),
    .sts_in_data   (sts_in_data[1][0]),
    .sts_out_valid (sts_out_valid[1][0]),
    .sts_out_data  (sts_out_data[1][0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1][0]),
    .scan_out      (tile_scan_out[1][0])
  );

  pe_tile u_tile_x2_y0 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[2][0]),
    .rst_n_out     (tile_rst_n_out[2][0]),
    .n_in_data     (mesh_in_data[2][0][NORTH]),
    .n_in_tag      (mesh_in_tag[2][0][NORTH]),
    .n_in_valid    (mesh_in_valid[2][0][NORTH]),
    .n_in_credit   (mesh_in_credit[2][0][NORTH]),
    .n_out_data    (mesh_out_data[2][0][NORTH]),
    .n_out_tag     (mesh_out_tag[2][0][NORTH]),
    .n_out_valid   (mesh_out_valid[2][0][NORTH]),
    .n_out_credit  (mesh_out_credit[2][0][NORTH]),
    .e_in_data     (mesh_in_data[2][0][EAST]),
    .e_in_tag      (mesh_in_tag[2][0][EAST]),
    .e_in_valid    (mesh_in_valid[2][0][EAST]),
    .e_in_credit   (mesh_in_credit[2][0][EAST]),
    .e_out_data    (mesh_out_data[2][0][EAST]),
    .e_out_tag     (mesh_out_tag[2][0][EAST]),
    .e_out_valid   (mesh_out_valid[2][0][EAST]),
    .e_out_credit  (mesh_out_credit[2][0][EAST]),
    .s_in_data     (mesh_in_data[2][0][SOUTH]),
    .s_in_tag      (mesh_in_tag[2][0][SOUTH]),
    .s_in_valid    (mesh_in_valid[2][0][SOUTH]),
    .s_in_credit   (mesh_in_credit[2][0][SOUTH]),
    .s_out_data    (mesh_out_data[2][0][SOUTH]),
    .s_out_tag     (mesh_out_tag[2][0][SOUTH]),
    .s_out_valid   (mesh_out_valid[2][0][SOUTH]),
    .s_out_credit  (mesh_out_credit[2][0][SOUTH]),
    .w_in_data     (mesh_in_data[2][0][WEST]),
    .w_in_tag      (mesh_in_tag[2][0][WEST]),
    .w_in_valid    (mesh_in_valid[2][0][WEST]),
    .w_in_credit   (mesh_in_credit[2][0][WEST]),
    .w_out_data    (mesh_out_data[2][0][WEST]),
    .w_out_tag     (mesh_out_tag[2][0][WEST]),
    .w_out_valid   (mesh_out_valid[2][0][WEST]),
    .w_out_credit  (mesh_out_credit[2][0][WEST]),
    .cfg_in_valid  (cfg_in_valid[2][0]),
    .cfg_in_data   (cfg_in_data[2][0]),
    .cfg_out_valid (cfg_out_valid[2][0]),
    .cfg_out_data  (cfg_out_data[2][0]),
    .sts_in_valid  (sts_in_valid[2][0]),
    .sts_in_data   (sts_in_data[2][0]),
    .sts_out_valid (sts_out_valid[2][0]),
    .sts_out_data  (sts_out_data[2][0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[2][0]),
    .scan_out      (tile_scan_out[2][0])
  );

  pe_tile u_tile_x3_y0 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[3][0]),
    .rst_n_out     (tile_rst_n_out[3][0]),
    .n_in_data     (mesh_in_data[3][0][NORTH]),
    .n_in_tag      (mesh_in_tag[3][0][NORTH]),
    .n_in_valid    (mesh_in_valid[3][0][NORTH]),
    .n_in_credit   (mesh_in_credit[3][0][NORTH]),
    .n_out_data    (mesh_out_data[3][0][NORTH]),
    .n_out_tag     (mesh_out_tag[3][0][NORTH]),
    .n_out_valid   (mesh_out_valid[3][0][NORTH]),
    .n_out_credit  (mesh_out_credit[3][0][NORTH]),
    .e_in_data     (mesh_in_data[3][0][EAST]),
    .e_in_tag      (mesh_in_tag[3][0][EAST]),
    .e_in_valid    (mesh_in_valid[3][0][EAST]),
    .e_in_credit   (mesh_in_credit[3][0][EAST]),
    .e_out_data    (mesh_out_data[3][0][EAST]),
    .e_out_tag     (mesh_out_tag[3][0][EAST]),
    .e_out_valid   (mesh_out_valid[3][0][EAST]),
    .e_out_credit  (mesh_out_credit[3][0][EAST]),
    .s_in_data     (mesh_in_data[3][0][SOUTH]),
    .s_in_tag      (mesh_in_tag[3][0][SOUTH]),
    .s_in_valid    (mesh_in_valid[3][0][SOUTH]),
    .s_in_credit   (mesh_in_credit[3][0][SOUTH]),
    .s_out_data    (mesh_out_data[3][0][SOUTH]),
    .s_out_tag     (mesh_out_tag[3][0][SOUTH]),
    .s_out_valid   (mesh_out_valid[3][0][SOUTH]),
    .s_out_credit  (mesh_out_credit[3][0][SOUTH]),
    .w_in_data     (mesh_in_data[3][0][WEST]),
    .w_in_tag      (mesh_in_tag[3][0][WEST]),
    .w_in_valid    (mesh_in_valid[3][0][WEST]),
    .w_in_credit   (mesh_in_credit[3][0][WEST]),
    .w_out_data    (mesh_out_data[3][0][WEST]),
    .w_out_tag     (mesh_out_tag[3][0][WEST]),
    .w_out_valid   (mesh_out_valid[3][0][WEST]),
    .w_out_credit  (mesh_out_credit[3][0][WEST]),
    .cfg_in_valid  (cfg_in_valid[3][0]),
    .cfg_in_data   (cfg_in_data[3][0]),
    .cfg_out_valid (cfg_out_valid[3][0]),
    .cfg_out_data  (cfg_out_data[3][0]),
    .sts_in_valid  (sts_in_valid[3][0]),
    .sts_in_data   (sts_in_data[3][0]),
    .sts_out_valid (sts_out_valid[3][0]),
    .sts_out_data  (sts_out_data[3][0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3][0]),
    .scan_out      (tile_scan_out[3][0])
  );

  pe_tile u_tile_x0_y1 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[0][1]),
    .rst_n_out     (tile_rst_n_out[0][1]),
    .n_in_data     (mesh_in_data[0][1][NORTH]),
    .n_in_tag      (mesh_in_tag[0][1][NORTH]),
    .n_in_valid    (mesh_in_valid[0][1][NORTH]),
    .n_in_credit   (mesh_in_credit[0][1][NORTH]),
    .n_out_data    (mesh_out_data[0][1][NORTH]),
    .n_out_tag     (mesh_out_tag[0][1][NORTH]),
    .n_out_valid   (mesh_out_valid[0][1][NORTH]),
    .n_out_credit  (mesh_out_credit[0][1][NORTH]),
    .e_in_data     (mesh_in_data[0][1][EAST]),
    .e_in_tag      (mesh_in_tag[0][1][EAST]),
    .e_in_valid    (mesh_in_valid[0][1][EAST]),
    .e_in_credit   (mesh_in_credit[0][1][EAST]),
    .e_out_data    (mesh_out_data[0][1][EAST]),
    .e_out_tag     (mesh_out_tag[0][1][EAST]),
    .e_out_valid   (mesh_out_valid[0][1][EAST]),
    .e_out_credit  (mesh_out_credit[0][1][EAST]),
    .s_in_data     (mesh_in_data[0][1][SOUTH]),
    .s_in_tag      (mesh_in_tag[0][1][SOUTH]),
    .s_in_valid    (mesh_in_valid[0][1][SOUTH]),
    .s_in_credit   (mesh_in_credit[0][1][SOUTH]),
    .s_out_data    (mesh_out_data[0][1][SOUTH]),
    .s_out_tag     (mesh_out_tag[0][1][SOUTH]),
    .s_out_valid   (mesh_out_valid[0][1][SOUTH]),
    .s_out_credit  (mesh_out_credit[0][1][SOUTH]),
    .w_in_data     (mesh_in_data[0][1][WEST]),
    .w_in_tag      (mesh_in_tag[0][1][WEST]),
    .w_in_valid    (mesh_in_valid[0][1][WEST]),
    .w_in_credit   (mesh_in_credit[0][1][WEST]),
    .w_out_data    (mesh_out_data[0][1][WEST]),
    .w_out_tag     (mesh_out_tag[0][1][WEST]),
    .w_out_valid   (mesh_out_valid[0][1][WEST]),
    .w_out_credit  (mesh_out_credit[0][1][WEST]),
    .cfg_in_valid  (cfg_in_valid[0][1]),
    .cfg_in_data   (cfg_in_data[0][1]),
    .cfg_out_valid (cfg_out_valid[0][1]),
    .cfg_out_data  (cfg_out_data[0][1]),
    .sts_in_valid  (sts_in_valid[0][1]),
    .sts_in_data   (sts_in_data[0][1]),
    .sts_out_valid (sts_out_valid[0][1]),
    .sts_out_data  (sts_out_data[0][1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0][1]),
    .scan_out      (tile_scan_out[0][1])
  );

  pe_tile u_tile_x1_y1 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[1][1]),
    .rst_n_out     (tile_rst_n_out[1][1]),
    .n_in_data     (mesh_in_data[1][1][NORTH]),
    .n_in_tag      (mesh_in_tag[1][1][NORTH]),
    .n_in_valid    (mesh_in_valid[1][1][NORTH]),
    .n_in_credit   (mesh_in_credit[1][1][NORTH]),
    .n_out_data    (mesh_out_data[1][1][NORTH]),
    .n_out_tag     (mesh_out_tag[1][1][NORTH]),
    .n_out_valid   (mesh_out_valid[1][1][NORTH]),
    .n_out_credit  (mesh_out_credit[1][1][NORTH]),
    .e_in_data     (mesh_in_data[1][1][EAST]),
    .e_in_tag      (mesh_in_tag[1][1][EAST]),
    .e_in_valid    (mesh_in_valid[1][1][EAST]),
    .e_in_credit   (mesh_in_credit[1][1][EAST]),
    .e_out_data    (mesh_out_data[1][1][EAST]),
    .e_out_tag     (mesh_out_tag[1][1][EAST]),
    .e_out_valid   (mesh_out_valid[1][1][EAST]),
    .e_out_credit  (mesh_out_credit[1][1][EAST]),
    .s_in_data     (mesh_in_data[1][1][SOUTH]),
    .s_in_tag      (mesh_in_tag[1][1][SOUTH]),
    .s_in_valid    (mesh_in_valid[1][1][SOUTH]),
    .s_in_credit   (mesh_in_credit[1][1][SOUTH]),
    .s_out_data    (mesh_out_data[1][1][SOUTH]),
    .s_out_tag     (mesh_out_tag[1][1][SOUTH]),
    .s_out_valid   (mesh_out_valid[1][1][SOUTH]),
    .s_out_credit  (mesh_out_credit[1][1][SOUTH]),
    .w_in_data     (mesh_in_data[1][1][WEST]),
    .w_in_tag      (mesh_in_tag[1][1][WEST]),
    .w_in_valid    (mesh_in_valid[1][1][WEST]),
    .w_in_credit   (mesh_in_credit[1][1][WEST]),
    .w_out_data    (mesh_out_data[1][1][WEST]),
    .w_out_tag     (mesh_out_tag[1][1][WEST]),
    .w_out_valid   (mesh_out_valid[1][1][WEST]),
    .w_out_credit  (mesh_out_credit[1][1][WEST]),
    .cfg_in_valid  (cfg_in_valid[1][1]),
    .cfg_in_data   (cfg_in_data[1][1]),
    .cfg_out_valid (cfg_out_valid[1][1]),
    .cfg_out_data  (cfg_out_data[1][1]),
    .sts_in_valid  (sts_in_valid[1][1]),
    .sts_in_data   (sts_in_data[1][1]),
    .sts_out_valid (sts_out_valid[1][1]),
    .sts_out_data  (sts_out_data[1][1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1][1]),
    .scan_out      (tile_scan_out[1][1])
  );

  pe_tile u_tile_x2_y1 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[2][1]),
    .rst_n_out     (tile_rst_n_out[2][1]),
    .n_in_data     (mesh_in_data[2][1][NORTH]),
    .n_in_tag      (mesh_in_tag[2][1][NORTH]),
    .n_in_valid    (mesh_in_valid[2][1][NORTH]),
    .n_in_credit   (mesh_in_credit[2][1][NORTH]),
    .n_out_data    (mesh_out_data[2][1][NORTH]),
    .n_out_tag     (mesh_out_tag[2][1][NORTH]),
    .n_out_valid   (mesh_out_valid[2][1][NORTH]),
    .n_out_credit  (mesh_out_credit[2][1][NORTH]),
    .e_in_data     (mesh_in_data[2][1][EAST]),
    .e_in_tag      (mesh_in_tag[2][1][EAST]),
    .e_in_valid    (mesh_in_valid[2][1][EAST]),
    .e_in_credit   (mesh_in_credit[2][1][EAST]),
    .e_out_data    (mesh_out_data[2][1][EAST]),
    .e_out_tag     (mesh_out_tag[2][1][EAST]),
    .e_out_valid   (mesh_out_valid[2][1][EAST]),
    .e_out_credit  (mesh_out_credit[2][1][EAST]),
    .s_in_data     (mesh_in_data[2][1][SOUTH]),
    .s_in_tag      (mesh_in_tag[2][1][SOUTH]),
    .s_in_valid    (mesh_in_valid[2][1][SOUTH]),
    .s_in_credit   (mesh_in_credit[2][1][SOUTH]),
    .s_out_data    (mesh_out_data[2][1][SOUTH]),
    .s_out_tag     (mesh_out_tag[2][1][SOUTH]),
    .s_out_valid   (mesh_out_valid[2][1][SOUTH]),
    .s_out_credit  (mesh_out_credit[2][1][SOUTH]),
    .w_in_data     (mesh_in_data[2][1][WEST]),
    .w_in_tag      (mesh_in_tag[2][1][WEST]),
    .w_in_valid    (mesh_in_valid[2][1][WEST]),
    .w_in_credit   (mesh_in_credit[2][1][WEST]),
    .w_out_data    (mesh_out_data[2][1][WEST]),
    .w_out_tag     (mesh_out_tag[2][1][WEST]),
    .w_out_valid   (mesh_out_valid[2][1][WEST]),
    .w_out_credit  (mesh_out_credit[2][1][WEST]),
    .cfg_in_valid  (cfg_in_valid[2][1]),
    .cfg_in_data   (cfg_in_data[2][1]),
    .cfg_out_valid (cfg_out_valid[2][1]),
    .cfg_out_data  (cfg_out_data[2][1]),
    .sts_in_valid  (sts_in_valid[2][1]),
    .sts_in_data   (sts_in_data[2][1]),
    .sts_out_valid (sts_out_valid[2][1]),
    .sts_out_data  (sts_out_data[2][1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[2][1]),
    .scan_out      (tile_scan_out[2][1])
  );

  pe_tile u_tile_x3_y1 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[3][1]),
    .rst_n_out     (tile_rst_n_out[3][1]),
    .n_in_data     (mesh_in_data[3][1][NORTH]),
    .n_in_tag      (mesh_in_tag[3][1][NORTH]),
    .n_in_valid    (mesh_in_valid[3][1][NORTH]),
    .n_in_credit   (mesh_in_credit[3][1][NORTH]),
    .n_out_data    (mesh_out_data[3][1][NORTH]),
    .n_out_tag     (mesh_out_tag[3][1][NORTH]),
    .n_out_valid   (mesh_out_valid[3][1][NORTH]),
    .n_out_credit  (mesh_out_credit[3][1][NORTH]),
    .e_in_data     (mesh_in_data[3][1][EAST]),
    .e_in_tag      (mesh_in_tag[3][1][EAST]),
    .e_in_valid    (mesh_in_valid[3][1][EAST]),
    .e_in_credit   (mesh_in_credit[3][1][EAST]),
    .e_out_data    (mesh_out_data[3][1][EAST]),
    .e_out_tag     (mesh_out_tag[3][1][EAST]),
    .e_out_valid   (mesh_out_valid[3][1][EAST]),
    .e_out_credit  (mesh_out_credit[3][1][EAST]),
    .s_in_data     (mesh_in_data[3][1][SOUTH]),
    .s_in_tag      (mesh_in_tag[3][1][SOUTH]),
    .s_in_valid    (mesh_in_valid[3][1][SOUTH]),
    .s_in_credit   (mesh_in_credit[3][1][SOUTH]),
    .s_out_data    (mesh_out_data[3][1][SOUTH]),
    .s_out_tag     (mesh_out_tag[3][1][SOUTH]),
    .s_out_valid   (mesh_out_valid[3][1][SOUTH]),
    .s_out_credit  (mesh_out_credit[3][1][SOUTH]),
    .w_in_data     (mesh_in_data[3][1][WEST]),
    .w_in_tag      (mesh_in_tag[3][1][WEST]),
    .w_in_valid    (mesh_in_valid[3][1][WEST]),
    .w_in_credit   (mesh_in_credit[3][1][WEST]),
    .w_out_data    (mesh_out_data[3][1][WEST]),
    .w_out_tag     (mesh_out_tag[3][1][WEST]),
    .w_out_valid   (mesh_out_valid[3][1][WEST]),
    .w_out_credit  (mesh_out_credit[3][1][WEST]),
    .cfg_in_valid  (cfg_in_valid[3][1]),
    .cfg_in_data   (cfg_in_data[3][1]),
    .cfg_out_valid (cfg_out_valid[3][1]),
    .cfg_out_data  (cfg_out_data[3][1]),
    .sts_in_valid  (sts_in_valid[3][1]),
    .sts_in_data   (sts_in_data[3][1]),
    .sts_out_valid (sts_out_valid[3][1]),
    .sts_out_data  (sts_out_data[3][1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3][1]),
    .scan_out      (tile_scan_out[3][1])
  );

  pe_tile u_tile_x0_y2 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[0][2]),
    .rst_n_out     (tile_rst_n_out[0][2]),
    .n_in_data     (mesh_in_data[0][2][NORTH]),
    .n_in_tag      (mesh_in_tag[0][2][NORTH]),
    .n_in_valid    (mesh_in_valid[0][2][NORTH]),
    .n_in_credit   (mesh_in_credit[0][2][NORTH]),
    .n_out_data    (mesh_out_data[0][2][NORTH]),
    .n_out_tag     (mesh_out_tag[0][2][NORTH]),
    .n_out_valid   (mesh_out_valid[0][2][NORTH]),
    .n_out_credit  (mesh_out_credit[0][2][NORTH]),
    .e_in_data     (mesh_in_data[0][2][EAST]),
    .e_in_tag      (mesh_in_tag[0][2][EAST]),
    .e_in_valid    (mesh_in_valid[0][2][EAST]),
    .e_in_credit   (mesh_in_credit[0][2][EAST]),
    .e_out_data    (mesh_out_data[0][2][EAST]),
    .e_out_tag     (mesh_out_tag[0][2][EAST]),
    .e_out_valid   (mesh_out_valid[0][2][EAST]),
    .e_out_credit  (mesh_out_credit[0][2][EAST]),
    .s_in_data     (mesh_in_data[0][2][SOUTH]),
    .s_in_tag      (mesh_in_tag[0][2][SOUTH]),
    .s_in_valid    (mesh_in_valid[0][2][SOUTH]),
    .s_in_credit   (mesh_in_credit[0][2][SOUTH]),
    .s_out_data    (mesh_out_data[0][2][SOUTH]),
    .s_out_tag     (mesh_out_tag[0][2][SOUTH]),
    .s_out_valid   (mesh_out_valid[0][2][SOUTH]),
    .s_out_credit  (mesh_out_credit[0][2][SOUTH]),
    .w_in_data     (mesh_in_data[0][2][WEST]),
    .w_in_tag      (mesh_in_tag[0][2][WEST]),
    .w_in_valid    (mesh_in_valid[0][2][WEST]),
    .w_in_credit   (mesh_in_credit[0][2][WEST]),
    .w_out_data    (mesh_out_data[0][2][WEST]),
    .w_out_tag     (mesh_out_tag[0][2][WEST]),
    .w_out_valid   (mesh_out_valid[0][2][WEST]),
    .w_out_credit  (mesh_out_credit[0][2][WEST]),
    .cfg_in_valid  (cfg_in_valid[0][2]),
    .cfg_in_data   (cfg_in_data[0][2]),
    .cfg_out_valid (cfg_out_valid[0][2]),
    .cfg_out_data  (cfg_out_data[0][2]),
    .sts_in_valid  (sts_in_valid[0][2]),
    .sts_in_data   (sts_in_data[0][2]),
    .sts_out_valid (sts_out_valid[0][2]),
    .sts_out_data  (sts_out_data[0][2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0][2]),
    .scan_out      (tile_scan_out[0][2])
  );

  pe_tile u_tile_x1_y2 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[1][2]),
    .rst_n_out     (tile_rst_n_out[1][2]),
    .n_in_data     (mesh_in_data[1][2][NORTH]),
    .n_in_tag      (mesh_in_tag[1][2][NORTH]),
    .n_in_valid    (mesh_in_valid[1][2][NORTH]),
    .n_in_credit   (mesh_in_credit[1][2][NORTH]),
    .n_out_data    (mesh_out_data[1][2][NORTH]),
    .n_out_tag     (mesh_out_tag[1][2][NORTH]),
    .n_out_valid   (mesh_out_valid[1][2][NORTH]),
    .n_out_credit  (mesh_out_credit[1][2][NORTH]),
    .e_in_data     (mesh_in_data[1][2][EAST]),
    .e_in_tag      (mesh_in_tag[1][2][EAST]),
    .e_in_valid    (mesh_in_valid[1][2][EAST]),
    .e_in_credit   (mesh_in_credit[1][2][EAST]),
    .e_out_data    (mesh_out_data[1][2][EAST]),
    .e_out_tag     (mesh_out_tag[1][2][EAST]),
    .e_out_valid   (mesh_out_valid[1][2][EAST]),
    .e_out_credit  (mesh_out_credit[1][2][EAST]),
    .s_in_data     (mesh_in_data[1][2][SOUTH]),
    .s_in_tag      (mesh_in_tag[1][2][SOUTH]),
    .s_in_valid    (mesh_in_valid[1][2][SOUTH]),
    .s_in_credit   (mesh_in_credit[1][2][SOUTH]),
    .s_out_data    (mesh_out_data[1][2][SOUTH]),
    .s_out_tag     (mesh_out_tag[1][2][SOUTH]),
    .s_out_valid   (mesh_out_valid[1][2][SOUTH]),
    .s_out_credit  (mesh_out_credit[1][2][SOUTH]),
    .w_in_data     (mesh_in_data[1][2][WEST]),
    .w_in_tag      (mesh_in_tag[1][2][WEST]),
    .w_in_valid    (mesh_in_valid[1][2][WEST]),
    .w_in_credit   (mesh_in_credit[1][2][WEST]),
    .w_out_data    (mesh_out_data[1][2][WEST]),
    .w_out_tag     (mesh_out_tag[1][2][WEST]),
    .w_out_valid   (mesh_out_valid[1][2][WEST]),
    .w_out_credit  (mesh_out_credit[1][2][WEST]),
    .cfg_in_valid  (cfg_in_valid[1][2]),
    .cfg_in_data   (cfg_in_data[1][2]),
    .cfg_out_valid (cfg_out_valid[1][2]),
    .cfg_out_data  (cfg_out_data[1][2]),
    .sts_in_valid  (sts_in_valid[1][2]),
    .sts_in_data   (sts_in_data[1][2]),
    .sts_out_valid (sts_out_valid[1][2]),
    .sts_out_data  (sts_out_data[1][2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1][2]),
    .scan_out      (tile_scan_out[1][2])
  );

  pe_tile u_tile_x0_y3 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[0][3]),
    .rst_n_out     (tile_rst_n_out[0][3]),
    .n_in_data     (mesh_in_data[0][3][NORTH]),
    .n_in_tag      (mesh_in_tag[0][3][NORTH]),
    .n_in_valid    (mesh_in_valid[0][3][NORTH]),
    .n_in_credit   (mesh_in_credit[0][3][NORTH]),
    .n_out_data    (mesh_out_data[0][3][NORTH]),
    .n_out_tag     (mesh_out_tag[0][3][NORTH]),
    .n_out_valid   (mesh_out_valid[0][3][NORTH]),
    .n_out_credit  (mesh_out_credit[0][3][NORTH]),
    .e_in_data     (mesh_in_data[0][3][EAST]),
    .e_in_tag      (mesh_in_tag[0][3][EAST]),
    .e_in_valid    (mesh_in_valid[0][3][EAST]),
    .e_in_credit   (mesh_in_credit[0][3][EAST]),
    .e_out_data    (mesh_out_data[0][3][EAST]),
    .e_out_tag     (mesh_out_tag[0][3][EAST]),
    .e_out_valid   (mesh_out_valid[0][3][EAST]),
    .e_out_credit  (mesh_out_credit[0][3][EAST]),
    .s_in_data     (mesh_in_data[0][3][SOUTH]),
    .s_in_tag      (mesh_in_tag[0][3][SOUTH]),
    .s_in_valid    (mesh_in_valid[0][3][SOUTH]),
    .s_in_credit   (mesh_in_credit[0][3][SOUTH]),
    .s_out_data    (mesh_out_data[0][3][SOUTH]),
    .s_out_tag     (mesh_out_tag[0][3][SOUTH]),
    .s_out_valid   (mesh_out_valid[0][3][SOUTH]),
    .s_out_credit  (mesh_out_credit[0][3][SOUTH]),
    .w_in_data     (mesh_in_data[0][3][WEST]),
    .w_in_tag      (mesh_in_tag[0][3][WEST]),
    .w_in_valid    (mesh_in_valid[0][3][WEST]),
    .w_in_credit   (mesh_in_credit[0][3][WEST]),
    .w_out_data    (mesh_out_data[0][3][WEST]),
    .w_out_tag     (mesh_out_tag[0][3][WEST]),
    .w_out_valid   (mesh_out_valid[0][3][WEST]),
    .w_out_credit  (mesh_out_credit[0][3][WEST]),
    .cfg_in_valid  (cfg_in_valid[0][3]),
    .cfg_in_data   (cfg_in_data[0][3]),
    .cfg_out_valid (cfg_out_valid[0][3]),
    .cfg_out_data  (cfg_out_data[0][3]),
    .sts_in_valid  (sts_in_valid[0][3]),
    .sts_in_data   (sts_in_data[0][3]),
    .sts_out_valid (sts_out_valid[0][3]),
    .sts_out_data  (sts_out_data[0][3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0][3]),
    .scan_out      (tile_scan_out[0][3])
  );

  pe_tile u_tile_x1_y3 (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n[1][3]),
    .rst_n_out     (tile_rst_n_out[1][3]),
    .n_in_data     (mesh_in_data[1][3][NORTH]),
    .n_in_tag      (mesh_in_tag[1][3][NORTH]),
    .n_in_valid    (mesh_in_valid[1][3][NORTH]),
    .n_in_credit   (mesh_in_credit[1][3][NORTH]),
    .n_out_data    (mesh_out_data[1][3][NORTH]),
    .n_out_tag     (mesh_out_tag[1][3][NORTH]),
    .n_out_valid   (mesh_out_valid[1][3][NORTH]),
    .n_out_credit  (mesh_out_credit[1][3][NORTH]),
    .e_in_data     (mesh_in_data[1][3][EAST]),
    .e_in_tag      (mesh_in_tag[1][3][EAST]),
    .e_in_valid    (mesh_in_valid[1][3][EAST]),
    .e_in_credit   (mesh_in_credit[1][3][EAST]),
    .e_out_data    (mesh_out_data[1][3][EAST]),
    .e_out_tag     (mesh_out_tag[1][3][EAST]),
    .e_out_valid   (mesh_out_valid[1][3][EAST]),
    .e_out_credit  (mesh_out_credit[1][3][EAST]),
    .s_in_data     (mesh_in_data[1][3][SOUTH]),
    .s_in_tag      (mesh_in_tag[1][3][SOUTH]),
    .s_in_valid    (mesh_in_valid[1][3][SOUTH]),
    .s_in_credit   (mesh_in_credit[1][3][SOUTH]),
    .s_out_data    (mesh_out_data[1][3][SOUTH]),
    .s_out_tag     (mesh_out_tag[1][3][SOUTH]),
    .s_out_valid   (mesh_out_valid[1][3][SOUTH]),
    .s_out_credit  (mesh_out_credit[1][3][SOUTH]),
    .w_in_data     (mesh_in_data[1][3][WEST]),
    .w_in_tag      (mesh_in_tag[1][3][WEST]),
    .w_in_valid    (mesh_in_valid[1][3][WEST]),
    .w_in_credit   (mesh_in_credit[1][3][WEST]),
    .w_out_data    (mesh_out_data[1][3][WEST]),
    .w_out_tag     (mesh_out_tag[1][3][WEST]),
    .w_out_valid   (mesh_out_valid[1][3][WEST]),
    .w_out_credit  (mesh_out_credit[1][3][WEST]),
    .cfg_in_valid  (cfg_in_valid[1][3]),
    .cfg_in_data   (cfg_in_data[1][3]),
    .cfg_out_valid (cfg_out_valid[1][3]),
    .cfg_out_data  (cfg_out_data[1][3]),
    .sts_in_valid  (sts_in_valid[1][3]),
    .sts_in_data   (sts_in_data[1][3]),
    .sts_out_valid (sts_out_valid[1][3]),
    .sts_out_data  (sts_out_data[1][3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1][3]),
    .scan_out      (tile_scan_out[1][3])
  );

endmodule
