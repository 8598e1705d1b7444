// Register block that executes host requests from the crossing on core_clk.
module pe_csr #(
  parameter int HEAD_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_empty,
  input  logic [42:0] request_data,       // {write, word address, data}
  output logic        request_pop,
  input  logic        response_full,
  output logic        response_push,
  output logic [31:0] response_data,
  output logic        drained,

  output logic [3:0]  head_push,
  output logic [31:0] head_data,
  input  logic [3:0]  head_credit,

  output logic        task_start,
  output logic        done_clear,
  output logic        error_clear,
  output logic [31:0] expected_nodes,
  input  logic        busy,
  input  logic        done,
  input  logic        error_seen,
  input  logic [31:0] nodes_done,
  input  logic [31:0] stored_words,
  input  logic [31:0] channel_words,
  input  logic [31:0] cfg_errors,
  output logic        irq_level
);

  localparam logic [31:0] ID_VALUE   = 32'h5045_0100;
  localparam logic [31:0] START_WORD = 32'h6200_0000;   // kind START, all rows

  // REQUEST REGISTER
  logic        valid_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] data_q;
  logic        request_clk;
  logic        retire;
  logic        can_retire;

  assign request_pop = !request_empty && (!valid_q || retire);
  assign drained     = request_empty && !valid_q;

  pe_clock_gate u_request_gate (
    .clk     (clk),
    .en      (request_pop),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q   <= request_data[42];
    address_q <= request_data[41:32];
    data_q    <= request_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (request_pop) begin
      valid_q <= 1'b1;
    end else if (retire) begin
      valid_q <= 1'b0;
    end
  end

  // DECODE
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_irq_en;
  logic       select_expected;
  logic       select_nodes;
  logic       select_stored;
  logic       select_channel;
  logic       select_errors;
  logic [3:0] select_push;

  assign select_id       = address_q == 10'h000;
  assign select_ctrl     = address_q == 10'h001;
  assign select_status   = address_q == 10'h002;
  assign select_irq_en   = address_q == 10'h003;
  assign select_expected = address_q == 10'h004;
  assign select_nodes    = address_q == 10'h005;
  assign select_stored   = address_q == 10'h006;
  assign select_channel  = address_q == 10'h007;
  assign select_errors   = address_q == 10'h008;

  for (genvar column = 0; column < 4; column++) begin : gen_push_select
    assign select_push[column] = address_q == 10'(64 + column);
  end

  // HEAD CREDITS
  // The free entries of each column's head FIFO are counted here, and a push is decided without a
  // round trip across the strip. A push takes a credit at once. The head returns it when the word
  // leaves its FIFO, which is four cycles later at the earliest.
  localparam int CREDIT_BITS = $clog2(HEAD_DEPTH + 1);

  logic [3:0][CREDIT_BITS-1:0] credits_q;
  logic [3:0]                  head_room;

  for (genvar column = 0; column < 4; column++) begin : gen_credit
    assign head_room[column] = credits_q[column] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[column] <= CREDIT_BITS'(HEAD_DEPTH);
      end else begin
        credits_q[column] <= credits_q[column] - CREDIT_BITS'(head_push[column])
                                               + CREDIT_BITS'(head_credit[column]);
      end
    end
  end

  // RETIRE
  // A write waits for room in the chain heads it feeds, a read for room in the read-data FIFO.
  always_comb begin
    if (!write_q) begin
      can_retire = !response_full;
    end else if (select_ctrl && data_q[0]) begin
      can_retire = &head_room;
    end else begin
      can_retire = ~|(select_push & ~head_room);
    end
  end

  assign retire = valid_q && can_retire;

  // WRITE EFFECTS
  logic write_retire;
  logic irq_en_q;
  logic expected_clk;

  assign write_retire = retire && write_q;
  assign task_start   = write_retire && select_ctrl && data_q[0];
  assign done_clear   = write_retire && select_status && data_q[1];
  assign error_clear  = write_retire && select_status && data_q[2];
  assign head_push    = task_start ? 4'b1111 : (write_retire ? select_push : 4'b0000);
  assign head_data    = select_ctrl ? START_WORD : data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_en_q <= 1'b0;
    end else if (write_retire && select_irq_en) begin
      irq_en_q <= data_q[0];
    end
  end

  pe_clock_gate u_expected_gate (
    .clk     (clk),
    .en      (!rst_n || (write_retire && select_expected)),
    .scan_en (scan_en),
    .gclk    (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    if (!rst_n) begin
      expected_nodes <= '0;
    end else begin
      expected_nodes <= data_q;
    end
  end

  // READ DATA
  // The selects are exclusive, so the read mux is a flat AND-OR.
  assign response_data = ({32{select_id}}       & ID_VALUE)
                       | ({32{select_status}}   & {29'd0, error_seen, done, busy})
                       | ({32{select_irq_en}}   & {31'd0, irq_en_q})
                       | ({32{select_expected}} & expected_nodes)
                       | ({32{select_nodes}}    & nodes_done)
                       | ({32{select_stored}}   & stored_words)
                       | ({32{select_channel}}  & channel_words)
                       | ({32{select_errors}}   & cfg_errors);

  assign response_push = retire && !write_q;

  // INTERRUPT LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= done && irq_en_q;
    end
  end

endmodule
