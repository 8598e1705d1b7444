// Node scheduler of one cluster leader slot, with its kernel table and both issue paths.
module pe_sched #(
  parameter int MEMBERS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CONFIGURATION
  input  logic                    kernel_we,
  input  logic [1:0]              kernel_node,
  input  logic [31:0]             kernel_data,
  input  logic                    last_we,          // instruction store write of the slot's engine
  input  logic [2:0]              last_addr,
  input  logic                    last_data,
  input  logic                    start,
  input  logic                    lead,             // slot leads a cluster in the current mode
  input  logic [MEMBERS-1:0]      member_active,

  // MEMBER EVENTS
  input  logic [MEMBERS-1:0]      arrival_valid,
  input  logic [MEMBERS-1:0][1:0] arrival_ctx,
  input  logic [MEMBERS-1:0]      ack_valid,
  input  logic [MEMBERS-1:0][1:0] ack_node,
  input  logic [MEMBERS-1:0][3:0] member_busy,      // node_busy, one cycle late
  input  logic [MEMBERS-1:0]      cal_ready,
  input  logic [MEMBERS-1:0]      send_ready,

  // LEADER INSTRUCTION STORE
  output logic [2:0]              istore_cal_addr,
  input  logic [31:0]             istore_cal_data,
  output logic [2:0]              istore_send_addr,
  input  logic [31:0]             istore_send_data,

  // CLUSTER ISSUE
  output logic                    cal_valid,
  output logic [31:0]             cal_instr,
  output logic [1:0]              cal_node,
  output logic                    send_valid,
  output logic [31:0]             send_instr,
  output logic [1:0]              send_node,
  output logic                    ctx_free_valid,
  output logic [3:0]              ctx_free_mask,

  // STATUS
  output logic                    busy,
  output logic [3:0]              node_done         // registered, one cycle after the node ends
);

  localparam int NODES = 4;
  localparam int LAST_BIT = 27;

  typedef enum logic [2:0] {
    STAGE_IDLE  = 3'd0,
    STAGE_WAIT  = 3'd1,
    STAGE_CAL   = 3'd2,
    STAGE_DRAIN = 3'd3,
    STAGE_FLOW  = 3'd4,
    STAGE_STORE = 3'd5,
    STAGE_DONE  = 3'd6
  } stage_t;

  // KERNEL TABLE
  logic [7:0]       instances [NODES];
  logic [2:0]       cal_addr [NODES];
  logic [2:0]       flow_addr [NODES];
  logic [NODES-1:0] flow_enable;
  logic [2:0]       store_addr [NODES];
  logic [NODES-1:0] store_enable;
  logic [5:0]       operands [NODES];
  logic [3:0]       context_mask [NODES];
  logic [2:0]       ack_count [NODES];
  logic [7:0]       last_q;                 // last bits of the leader's instruction store

  // NODE STATE
  stage_t           stage_q [NODES];
  logic [2:0]       pc_q [NODES];
  logic [NODES-1:0] pc_last_q;              // instruction at pc_q ends the CAL block
  logic [7:0]       left_q [NODES];
  logic [NODES-1:0] own_q;

  // NODE EVENTS
  logic [NODES-1:0] cal_stage;
  logic [NODES-1:0] grant;
  logic [NODES-1:0] own_now;
  logic [NODES-1:0] node_active;
  logic [NODES-1:0] free_now;
  logic [NODES-1:0] flow_request;
  logic [NODES-1:0] store_request;
  logic [NODES-1:0] finish;
  logic [NODES-1:0] start_nodes;

  // CAL PATH
  logic             grant_open;
  logic             grant_any;
  logic [1:0]       grant_node;
  logic [2:0]       grant_pc;
  logic [1:0]       occupancy_q;
  logic [1:0]       queue_valid_q;
  logic [1:0]       queue_node_q [2];
  logic [2:0]       queue_pc_q [2];
  logic [1:0]       queue_valid_d;
  logic [1:0]       queue_node_d [2];
  logic [2:0]       queue_pc_d [2];
  logic             fetch_valid_q;
  logic [31:0]      fetch_instr_q;
  logic [1:0]       fetch_node_q;
  logic             fetch_clk;
  logic             fetch_load;
  logic             fetch_take;
  logic             cal_members_ready;

  // FLOW AND ST PATH
  logic             block_active_q;
  logic             block_fetch_q;
  logic [1:0]       block_node_q;
  logic [2:0]       block_pc_q;
  logic             staged_valid_q;
  logic [31:0]      staged_instr_q;
  logic             staged_clk;
  logic             staged_load;
  logic             staged_take;
  logic             block_done;
  logic             block_pick;
  logic [1:0]       block_pick_node;
  logic [2:0]       block_pick_addr;
  logic             send_members_ready;

  assign cal_members_ready = &(cal_ready | ~member_active);
  assign send_members_ready = &(send_ready | ~member_active);

  // KERNEL ENTRIES
  // Entries are written only while the tile is idle, so each one sits behind its own clock gate
  // instead of a load mux. The gate also opens in reset to clear the instance count.
  for (genvar n = 0; n < NODES; n++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  instances_q;
    logic [23:0] entry_q;

    pe_clock_gate u_gate (
      .clk     (clk),
      .en      ((kernel_we && (kernel_node == 2'(n))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        instances_q <= '0;
      end else begin
        instances_q <= kernel_data[31:24];
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_q <= kernel_data[23:0];
    end

    assign instances[n] = instances_q;

    assign cal_addr[n] = entry_q[23:21];
    assign flow_addr[n] = entry_q[20:18];
    assign flow_enable[n] = entry_q[17];
    assign store_addr[n] = entry_q[16:14];
    assign store_enable[n] = entry_q[13];
    assign operands[n] = entry_q[12:7];
    assign context_mask[n] = entry_q[6:3];
    assign ack_count[n] = entry_q[2:0];
  end

  always_ff @(posedge clk) begin
    if (last_we) begin
      last_q[last_addr] <= last_data;
    end
  end

  // WAKEUP AND SELECT
  // The pick sees only registers: node stages and the fetch queue occupancy. A granted node's
  // next stage and pc were prepared for both outcomes, so the grant is the last select.
  assign grant_open = (occupancy_q != 2'd3);

  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      cal_stage[n] = (stage_q[n] == STAGE_CAL);
    end
  end

  assign grant[0] = grant_open && cal_stage[0];
  assign grant[1] = grant_open && cal_stage[1] && !cal_stage[0];
  assign grant[2] = grant_open && cal_stage[2] && !(|cal_stage[1:0]);
  assign grant[3] = grant_open && cal_stage[3] && !(|cal_stage[2:0]);
  assign grant_any = grant_open && (|cal_stage);

  always_comb begin
    grant_node = 2'd0;
    grant_pc = 3'd0;
    for (int n = 0; n < NODES; n++) begin
      grant_node = grant_node | ({2{grant[n]}} & 2'(n));
      grant_pc = grant_pc | ({3{grant[n]}} & pc_q[n]);
    end
  end

  // NODE STAGES
  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic                   start_node;
    logic                   finish_node;
    logic                   last_instance;
    logic                   operands_ready;
    logic                   block_end;
    logic                   flow_start;
    logic                   busy_seen;
    logic                   restart;
    logic [2:0]             pc_next;
    logic [2:0]             pc_hold;
    logic                   pc_last_hold;
    logic [MEMBERS-1:0]     member_arrived;
    logic [MEMBERS-1:0]     member_acked;
    logic [MEMBERS-1:0]     member_node_busy;
    stage_t                 stage_hold;

    assign start_node = start && lead && (instances[n] != 8'd0);
    assign start_nodes[n] = start_node;
    assign last_instance = (left_q[n] == 8'd1);
    assign block_end = block_done && (block_node_q == 2'(n));
    assign flow_start = block_pick && (block_pick_node == 2'(n)) && (stage_q[n] == STAGE_FLOW);

    // Registered engine busy lags by one cycle, so the cluster's own queue and
    // fetch register count for the cycle they are seen and the one after.
    for (genvar m = 0; m < MEMBERS; m++) begin : g_busy
      assign member_node_busy[m] = member_busy[m][n] && member_active[m];
    end

    assign own_now[n] = (queue_valid_q[0] && (queue_node_q[0] == 2'(n)))
                     || (queue_valid_q[1] && (queue_node_q[1] == 2'(n)))
                     || (fetch_valid_q && (fetch_node_q == 2'(n)));
    assign busy_seen = own_now[n] || own_q[n] || (|member_node_busy);
    assign free_now[n] = (stage_q[n] == STAGE_DRAIN) && !busy_seen;

    // An instance that ends in its free cycle sees the counts as they are reloaded.
    assign operands_ready = free_now[n] ? (operands[n] == 6'd0) : (&member_arrived);
    assign flow_request[n] = (stage_q[n] == STAGE_FLOW) && (&member_acked);
    assign store_request[n] = (stage_q[n] == STAGE_STORE);
    assign node_active[n] = (stage_q[n] != STAGE_IDLE) && (stage_q[n] != STAGE_DONE);

    always_comb begin
      stage_hold = stage_q[n];
      finish_node = 1'b0;
      case (stage_q[n])
        STAGE_WAIT: begin
          if (&member_arrived) begin
            stage_hold = STAGE_CAL;
          end
        end
        STAGE_DRAIN: begin
          if (free_now[n]) begin
            if (flow_enable[n]) begin
              stage_hold = STAGE_FLOW;
            end else if (store_enable[n]) begin
              stage_hold = STAGE_STORE;
            end else begin
              finish_node = 1'b1;
            end
          end
        end
        STAGE_FLOW: begin
          if (block_end) begin
            if (store_enable[n]) begin
              stage_hold = STAGE_STORE;
            end else begin
              finish_node = 1'b1;
            end
          end
        end
        STAGE_STORE: begin
          if (block_end) begin
            finish_node = 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (finish_node) begin
        if (last_instance) begin
          stage_hold = STAGE_DONE;
        end else if (operands_ready) begin
          stage_hold = STAGE_CAL;
        end else begin
          stage_hold = STAGE_WAIT;
        end
      end
      if (start) begin
        stage_hold = start_node ? STAGE_WAIT : STAGE_IDLE;
      end
    end

    assign finish[n] = finish_node;
    assign restart = start_node || finish_node;
    assign pc_next = pc_q[n] + 3'd1;
    assign pc_hold = restart ? cal_addr[n] : pc_q[n];
    assign pc_last_hold = restart ? last_q[cal_addr[n]] : pc_last_q[n];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_q[n] <= STAGE_IDLE;
      end else if (grant[n] && pc_last_q[n]) begin
        stage_q[n] <= STAGE_DRAIN;
      end else begin
        stage_q[n] <= stage_hold;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[n]) begin
        pc_q[n] <= pc_next;
        pc_last_q[n] <= last_q[pc_next];
      end else begin
        pc_q[n] <= pc_hold;
        pc_last_q[n] <= pc_last_hold;
      end
    end

    always_ff @(posedge clk) begin
      if (start_node) begin
        left_q[n] <= instances[n];
      end else if (finish_node) begin
        left_q[n] <= left_q[n] - 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        own_q[n] <= 1'b0;
      end else begin
        own_q[n] <= own_now[n];
      end
    end

    // PER-MEMBER COUNTS
    // The reload at the context free ignores an arrival in that cycle, because the engine
    // writes that word at the old fill pointer and it belongs to the instance just finished.
    // The ack count is loaded when the FLOW block starts, so an ack that overtakes the end of
    // the block still counts. Counts of a member outside the cluster run freely and are
    // masked where they are tested.
    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      logic [5:0] arrivals_q;
      logic [2:0] acks_q;
      logic       arrival_hit;
      logic       ack_hit;
      logic       arrivals_zero;
      logic       acks_zero;

      assign arrival_hit = arrival_valid[m] && context_mask[n][arrival_ctx[m]];
      assign ack_hit = ack_valid[m] && (ack_node[m] == 2'(n));
      assign arrivals_zero = (arrivals_q == 6'd0);
      assign acks_zero = (acks_q == 3'd0);
      assign member_arrived[m] = arrivals_zero || !member_active[m];
      assign member_acked[m] = acks_zero || !member_active[m];

      always_ff @(posedge clk) begin
        if (start_node || free_now[n]) begin
          arrivals_q <= operands[n];
        end else if (arrival_hit && !arrivals_zero) begin
          arrivals_q <= arrivals_q - 6'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (start_node) begin
          acks_q <= 3'd0;
        end else if (flow_start) begin
          acks_q <= ack_count[n];
        end else if (ack_hit && !acks_zero) begin
          acks_q <= acks_q - 3'd1;
        end
      end
    end
  end

  // CAL FETCH QUEUE
  // Grants wait in a two-entry queue ahead of the fetch register. The pick counts free
  // places from registered occupancy, and three places cover the round trip at one grant
  // a cycle while cal_ready stays out of the loop.
  assign fetch_take = fetch_valid_q && cal_members_ready;
  assign fetch_load = queue_valid_q[0] && (!fetch_valid_q || fetch_take);

  always_comb begin
    queue_valid_d = queue_valid_q;
    queue_node_d = queue_node_q;
    queue_pc_d = queue_pc_q;
    if (fetch_load) begin
      queue_valid_d[0] = queue_valid_q[1];
      queue_node_d[0] = queue_node_q[1];
      queue_pc_d[0] = queue_pc_q[1];
      queue_valid_d[1] = 1'b0;
    end
    if (grant_any) begin
      if (!queue_valid_d[0]) begin
        queue_valid_d[0] = 1'b1;
        queue_node_d[0] = grant_node;
        queue_pc_d[0] = grant_pc;
      end else begin
        queue_valid_d[1] = 1'b1;
        queue_node_d[1] = grant_node;
        queue_pc_d[1] = grant_pc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= 2'd0;
      queue_valid_q <= 2'd0;
      fetch_valid_q <= 1'b0;
    end else begin
      occupancy_q <= occupancy_q + 2'(grant_any) - 2'(fetch_take);
      queue_valid_q <= queue_valid_d;
      fetch_valid_q <= queue_valid_q[0] || (fetch_valid_q && !fetch_take);
    end
  end

  always_ff @(posedge clk) begin
    queue_node_q <= queue_node_d;
    queue_pc_q <= queue_pc_d;
  end

  // CAL FETCH REGISTER
  pe_clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (fetch_load),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_instr_q <= istore_cal_data;
    fetch_node_q <= queue_node_q[0];
  end

  assign istore_cal_addr = queue_pc_q[0];
  assign cal_valid = fetch_take;
  assign cal_instr = fetch_instr_q;
  assign cal_node = fetch_node_q;

  // FLOW AND ST BLOCKS
  // One block at a time, lowest node first. A block ends when its last instruction has been
  // handed over and every member's send unit is idle again.
  always_comb begin
    block_pick_node = 2'd0;
    block_pick_addr = 3'd0;
    for (int n = NODES - 1; n >= 0; n--) begin
      if (flow_request[n] || store_request[n]) begin
        block_pick_node = 2'(n);
        block_pick_addr = flow_request[n] ? flow_addr[n] : store_addr[n];
      end
    end
  end

  assign block_pick = !block_active_q && (|(flow_request | store_request));
  assign staged_take = staged_valid_q && send_members_ready;
  assign staged_load = block_active_q && block_fetch_q && (!staged_valid_q || staged_take);
  assign block_done = block_active_q && !block_fetch_q && !staged_valid_q && send_members_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active_q <= 1'b0;
      block_fetch_q <= 1'b0;
      staged_valid_q <= 1'b0;
    end else begin
      if (block_pick) begin
        block_active_q <= 1'b1;
        block_fetch_q <= 1'b1;
      end else if (block_done) begin
        block_active_q <= 1'b0;
      end else if (staged_load && istore_send_data[LAST_BIT]) begin
        block_fetch_q <= 1'b0;
      end
      staged_valid_q <= staged_load || (staged_valid_q && !staged_take);
    end
  end

  always_ff @(posedge clk) begin
    if (block_pick) begin
      block_node_q <= block_pick_node;
      block_pc_q <= block_pick_addr;
    end else if (staged_load) begin
      block_pc_q <= block_pc_q + 3'd1;
    end
  end

  pe_clock_gate u_staged_gate (
    .clk     (clk),
    .en      (staged_load),
    .scan_en (scan_en),
    .gclk    (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_instr_q <= istore_send_data;
  end

  assign istore_send_addr = block_pc_q;
  assign send_valid = staged_take;
  assign send_instr = staged_instr_q;
  assign send_node = block_node_q;

  // CONTEXT FREE AND STATUS
  always_comb begin
    ctx_free_mask = 4'd0;
    for (int n = 0; n < NODES; n++) begin
      ctx_free_mask = ctx_free_mask | ({4{free_now[n]}} & context_mask[n]);
    end
  end

  assign ctx_free_valid = |free_now;
  assign busy = (|node_active) || (|start_nodes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_done <= 4'd0;
    end else begin
      for (int n = 0; n < NODES; n++) begin
        node_done[n] <= finish[n] && (left_q[n] == 8'd1);
      end
    end
  end

endmodule
