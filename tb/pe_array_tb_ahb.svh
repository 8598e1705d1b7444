  // REGISTER MAP
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_CTRL = 32'h004;
  localparam logic [31:0] REG_STATUS = 32'h008;
  localparam logic [31:0] REG_IRQ_EN = 32'h00C;
  localparam logic [31:0] REG_EXPECTED_NODES = 32'h010;
  localparam logic [31:0] REG_NODES_DONE = 32'h014;
  localparam logic [31:0] REG_STORED_WORDS = 32'h018;
  localparam logic [31:0] REG_CHANNEL_WORDS = 32'h01C;
  localparam logic [31:0] REG_CFG_ERRORS = 32'h020;
  localparam logic [31:0] REG_CFG_PUSH = 32'h100;
  localparam logic [31:0] ID_VALUE = 32'h5045_0100;

  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_REFUSED = 32'h4;

  // RESET HANDSHAKE MODEL
  // Both sides of the four-phase handshake, run from the reset ports and the clocks as the
  // specification gives them (Resets of one domain): each reset caught at the pin and taken two
  // edges later, released three edges after the pin, each line through two stages, and the core
  // side's answer once the request has been seen for 3 cycles. The model takes the request FIFO
  // as drained at once, so its fab side returns to RUN no later than the array's can, and an
  // OKAY to an address phase that the model places before that is an error.
  typedef enum logic [1:0] {HS_RUN, HS_REQ, HS_HELD, HS_WAIT} handshake_t;

  logic       model_core_catch = 1'b0;
  logic       model_fab_catch = 1'b0;
  logic       model_core_fab_catch = 1'b0;
  logic [1:0] model_core_stage = 2'b00;
  logic [1:0] model_fab_stage = 2'b00;
  logic [1:0] model_core_fab_stage = 2'b00;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) model_core_catch <= 1'b0;
    else model_core_catch <= 1'b1;

  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n) model_fab_catch <= 1'b0;
    else model_fab_catch <= 1'b1;

  always @(posedge fab_clk or negedge core_rst_n)
    if (!core_rst_n) model_core_fab_catch <= 1'b0;
    else model_core_fab_catch <= 1'b1;

  always @(posedge core_clk) model_core_stage <= {model_core_stage[0], model_core_catch};

  always @(posedge fab_clk) begin
    model_fab_stage <= {model_fab_stage[0], model_fab_catch};
    model_core_fab_stage <= {model_core_fab_stage[0], model_core_fab_catch};
  end

  // Fab side: requests on either reset or the core side's lost line, and waits for the answer
  // to rise and fall
  handshake_t model_fab_side = HS_REQ;
  logic [1:0] model_fab_sees = 2'b11;
  logic [1:0] model_fab_lost_sees = 2'b11;

  // Core side: answers at once while in reset, and after a reset stays lost until it has seen
  // the request for 3 cycles
  logic       model_core_answer = 1'b1;
  logic       model_core_lost = 1'b1;
  logic       model_core_reset_last = 1'b1;
  logic [3:0] model_core_sees = 4'b0000;

  function automatic bit model_fab_link_up();
    return model_fab_side == HS_RUN && model_fab_stage[1] && model_core_fab_stage[1] && !model_fab_lost_sees[1];
  endfunction

  always @(posedge fab_clk) begin
    bit own_reset;
    bit round;
    bit answer;
    own_reset = !model_fab_stage[1];
    round = !model_core_fab_stage[1] || model_fab_lost_sees[1];
    answer = model_fab_sees[1];
    model_fab_sees <= {model_fab_sees[0], model_core_answer};
    model_fab_lost_sees <= {model_fab_lost_sees[0], model_core_lost};
    if (own_reset) begin
      model_fab_side <= HS_REQ;
    end else begin
      case (model_fab_side)
        HS_RUN: if (round) model_fab_side <= HS_REQ;
        HS_REQ: if (answer) model_fab_side <= HS_HELD;
        HS_HELD: if (!round) model_fab_side <= HS_WAIT;
        default: if (!answer) model_fab_side <= round ? HS_REQ : HS_RUN;
      endcase
    end
  end

  always @(posedge core_clk) begin
    bit own_reset;
    bit seen;
    own_reset = !model_core_stage[1];
    seen = &model_core_sees[3:1];
    model_core_sees <= {model_core_sees[2:0], model_fab_side == HS_REQ || model_fab_side == HS_HELD};
    model_core_reset_last <= own_reset;
    model_core_lost <= (model_core_lost || (own_reset && !model_core_reset_last)) && !seen;
    if (own_reset) model_core_answer <= 1'b1;
    else if (!model_core_answer) model_core_answer <= seen;
    else model_core_answer <= model_core_sees[1];
  end

  // AHB MASTER
  // Transfers queue up and go out back to back, one address phase a cycle. The master is in
  // the fab_clk reset domain: fab_rst_n forces htrans to IDLE and drops whatever is in
  // flight, except a probe armed to appear in the first cycle after the reset ends.
  typedef enum logic [1:0] {RESP_PENDING, RESP_OKAY, RESP_ERROR, RESP_DROPPED} ahb_resp_t;

  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [15:0] id;
  } ahb_op_t;

  localparam int AHB_IDS = 65536;

  ahb_op_t     ahb_queue [$];
  ahb_op_t     ahb_address_op;
  ahb_op_t     ahb_data_op;
  ahb_op_t     ahb_probe_op;
  bit          ahb_address_busy = 1'b0;
  bit          ahb_data_busy = 1'b0;
  bit          ahb_probe_armed = 1'b0;
  ahb_resp_t   ahb_resp [AHB_IDS];
  logic [31:0] ahb_rdata [AHB_IDS];
  realtime     ahb_accepted_at [AHB_IDS];
  bit          ahb_link_was_up [AHB_IDS];       // the model's fab side was in RUN at the address phase
  bit          ahb_open_at_reset [AHB_IDS];     // in its data phase when fab_rst_n fell
  int          ahb_next_id = 0;
  logic        master_hsel = 1'b0;
  logic [1:0]  master_htrans = 2'b00;
  bit          master_idle_at_once = 1'b1;  // fab_rst_n forces IDLE between edges, not only at the next one

  assign ahb_hsel = (fab_rst_n || !master_idle_at_once) & master_hsel;
  assign ahb_htrans = (fab_rst_n || !master_idle_at_once) ? master_htrans : 2'b00;
  assign ahb_hsize = 3'b010;
  assign ahb_hburst = 3'b000;
  assign ahb_hprot = 4'b0011;

  // BUS MULTIPLEXOR
  // The interconnect's data-phase select, reset by fab_rst_n with the master at each edge at
  // which the pin is low. It follows this slave from an address phase that selects it, and
  // otherwise the default slave, which answers HREADY high and OKAY. After a fab reset HREADY is
  // therefore high from the first edge, whatever this slave still drives, as the specification's
  // case of a master that starts at once after the reset needs (Resets of one domain).
  logic bus_select_q = 1'b0;
  logic bus_hresp;

  always @(posedge fab_clk)
    if (!fab_rst_n) bus_select_q <= 1'b0;
    else if (ahb_hready) bus_select_q <= ahb_hsel;

  assign ahb_hready = bus_select_q ? ahb_hreadyout : 1'b1;
  assign bus_hresp = bus_select_q & ahb_hresp;

  task automatic ahb_drive(bit busy, ahb_op_t op);
    master_hsel <= busy;
    master_htrans <= busy ? 2'b10 : 2'b00;
    ahb_haddr <= op.address;
    ahb_hwrite <= busy & op.write;
  endtask

  always @(posedge fab_clk) begin
    ahb_op_t dropped;
    if (!fab_rst_n) begin
      if (ahb_data_busy) begin
        ahb_resp[ahb_data_op.id] = RESP_DROPPED;
        ahb_open_at_reset[ahb_data_op.id] = 1'b1;
      end
      if (ahb_address_busy && !(ahb_probe_armed && ahb_address_op.id == ahb_probe_op.id))
        ahb_resp[ahb_address_op.id] = RESP_DROPPED;
      while (ahb_queue.size() > 0) begin
        dropped = ahb_queue.pop_front();
        ahb_resp[dropped.id] = RESP_DROPPED;
      end
      ahb_data_busy = 1'b0;
      ahb_address_busy = ahb_probe_armed;
      ahb_address_op = ahb_probe_op;
      ahb_drive(ahb_probe_armed, ahb_probe_op);
    end else begin
      ahb_probe_armed = 1'b0;
      if (ahb_hready) begin
        if (ahb_data_busy) begin
          ahb_resp[ahb_data_op.id] = bus_hresp ? RESP_ERROR : RESP_OKAY;
          ahb_rdata[ahb_data_op.id] = ahb_hrdata;
          if (!bus_hresp && !ahb_link_was_up[ahb_data_op.id])
            fail($sformatf("transfer %0d to %h answered OKAY, its address phase came before the handshake could end",
                           ahb_data_op.id, ahb_data_op.address));
        end
        ahb_data_busy = ahb_address_busy;
        ahb_data_op = ahb_address_op;
        if (ahb_address_busy) begin
          ahb_accepted_at[ahb_address_op.id] = $realtime;
          ahb_link_was_up[ahb_address_op.id] = model_fab_link_up();
          ahb_hwdata <= ahb_address_op.wdata;
        end
        ahb_address_busy = ahb_queue.size() > 0;
        if (ahb_address_busy) ahb_address_op = ahb_queue.pop_front();
        ahb_drive(ahb_address_busy, ahb_address_op);
      end
    end
  end

  // Register access goes through a class so that Verilator compiles each task once
  // instead of inlining it at every call.
  class register_port;

    function ahb_op_t new_op(bit write, logic [31:0] address, logic [31:0] wdata);
      ahb_op_t op;
      op.write = write;
      op.address = address;
      op.wdata = wdata;
      op.id = 16'(ahb_next_id);
      ahb_resp[ahb_next_id] = RESP_PENDING;
      ahb_open_at_reset[ahb_next_id] = 1'b0;
      ahb_next_id = (ahb_next_id + 1) % AHB_IDS;
      return op;
    endfunction

    task issue(bit write, logic [31:0] address, logic [31:0] wdata, output int id);
      ahb_op_t op;
      op = new_op(write, address, wdata);
      id = int'(op.id);
      ahb_queue.push_back(op);
    endtask

    // A transfer to be sampled in the first fab_clk cycle after fab_rst_n rises
    task arm_probe(bit write, logic [31:0] address, logic [31:0] wdata, output int id);
      ahb_probe_op = new_op(write, address, wdata);
      id = int'(ahb_probe_op.id);
      ahb_probe_armed = 1'b1;
    endtask

    task wait_for(int id, output ahb_resp_t resp, output logic [31:0] rdata);
      int cycles;
      cycles = 0;
      while (ahb_resp[id] == RESP_PENDING && cycles < 2000) begin
        @(posedge fab_clk);
        cycles++;
      end
      if (ahb_resp[id] == RESP_PENDING) fail($sformatf("AHB transfer %0d never completed", id));
      resp = ahb_resp[id];
      rdata = ahb_rdata[id];
    endtask

    task write(logic [31:0] address, logic [31:0] data);
      int id;
      ahb_resp_t resp;
      logic [31:0] rdata;
      issue(1'b1, address, data, id);
      wait_for(id, resp, rdata);
      if (resp != RESP_OKAY) fail($sformatf("write of %h to %h answered %s", data, address, resp.name()));
    endtask

    task read(logic [31:0] address, output logic [31:0] data);
      int id;
      ahb_resp_t resp;
      issue(1'b0, address, 32'd0, id);
      wait_for(id, resp, data);
      if (resp != RESP_OKAY) fail($sformatf("read of %h answered %s", address, resp.name()));
    endtask

    task expect_value(logic [31:0] address, logic [31:0] expected, string name);
      logic [31:0] data;
      read(address, data);
      if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    // Registers that must all read 0, read back to back
    task expect_zeros(logic [31:0] addresses [$], string names [$], string where);
      int ids [$];
      int id;
      ahb_resp_t resp;
      logic [31:0] data;
      foreach (addresses[k]) begin
        issue(1'b0, addresses[k], 32'd0, id);
        ids.push_back(id);
      end
      foreach (ids[k]) begin
        wait_for(ids[k], resp, data);
        if (resp != RESP_OKAY) fail($sformatf("read of %s %s answered %s", names[k], where, resp.name()));
        else if (data !== 32'h0) fail($sformatf("%s %s reads %h, expected 0", names[k], where, data));
      end
    endtask

    // Reads ID until the slave answers OKAY, which it does once the reset handshake is over.
    // Two reads are kept queued so that an address phase follows every ERROR answer at once.
    // The first OKAY then comes in the first cycle that the handshake allows, and an early
    // end of the handshake meets the address-phase check in the master. The read still queued
    // at the end is left to finish behind the caller's next transfer.
    task await_handshake(string where, output int errors);
      int ids [$];
      int id;
      ahb_resp_t resp;
      logic [31:0] data;
      bit done;
      errors = 0;
      done = 1'b0;
      for (int attempt = 0; attempt < 100 && !done; attempt++) begin
        while (ids.size() < 2) begin
          issue(1'b0, REG_ID, 32'd0, id);
          ids.push_back(id);
        end
        wait_for(ids.pop_front(), resp, data);
        if (resp == RESP_OKAY) begin
          if (data !== ID_VALUE) fail($sformatf("%s: ID reads %h", where, data));
          done = 1'b1;
        end else begin
          errors++;
        end
      end
      if (!done) fail($sformatf("%s: slave still answers ERROR after 100 transfers", where));
    endtask

  endclass

  register_port host = new;

  // Drives an address phase at once, between clock edges. A data phase may still be open.
  task automatic ahb_present_now(bit write, logic [31:0] address, logic [31:0] wdata, output int id);
    ahb_op_t op;
    if (ahb_address_busy || ahb_queue.size() > 0) fail("AHB address phase busy for a probe");
    op = host.new_op(write, address, wdata);
    id = int'(op.id);
    ahb_address_op = op;
    ahb_address_busy = 1'b1;
    ahb_drive(1'b1, op);
  endtask

  // AHB PROTOCOL MONITOR
  // ERROR responses are judged as the master sees them, through the multiplexor: a cycle with
  // HREADY high and HRESP high must follow one with HREADY low and HRESP high, and that one must
  // be followed by the second. ahb_error_faults counts the misses for the reset sweeps.
  bit ahb_error_first = 1'b0;
  int ahb_wait_cycles = 0;
  int ahb_error_faults = 0;

  function automatic void ahb_error_fault(string message);
    ahb_error_faults++;
    fail(message);
  endfunction

  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) fail("AHB response or irq unknown out of reset");
      if (ahb_error_first && !(bus_hresp && ahb_hready))
        ahb_error_fault("ERROR response lasted one cycle");
      if (bus_hresp && ahb_hready && !ahb_error_first)
        ahb_error_fault("ERROR response without its first cycle");
      ahb_error_first = bus_hresp && !ahb_hready;
      ahb_wait_cycles = ahb_hreadyout ? 0 : ahb_wait_cycles + 1;
      if (ahb_wait_cycles == 500) fail("ahb_hreadyout low for 500 cycles");
    end else begin
      // An edge with the pin low resets the master and the multiplexor, which abandon the
      // transfer in flight, so no ERROR response runs on across it.
      ahb_error_first = 1'b0;
      ahb_wait_cycles = 0;
    end
  end

  // IRQ MONITOR
  // irq may rise only once every stored word has reached the GB, and only while a task
  // with the interrupt enabled is running.
  bit irq_expected = 1'b0;
  bit irq_last = 1'b0;

  always @(posedge fab_clk) begin
    if (fab_rst_n && irq && !irq_last) begin
      if (!irq_expected) fail("irq rose with no task running");
      if (outstanding != 0) begin
        results.report_missing();
        fail($sformatf("irq rose while %0d result words were still on their way to the GB", outstanding));
      end
    end
    irq_last = fab_rst_n && irq;
  end
