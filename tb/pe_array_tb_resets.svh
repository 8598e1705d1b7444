  // RESET TRIALS
  // A trial drops one reset pin and, after a gap, the same or the other pin, starting from a
  // fab_clk rise placed a set phase after a core_clk rise. Its latency counts fab_clk rises
  // from the later release to the edge that ends the first OKAY answer to a read of ID.
  // The specification's bound: OKAY within 40 fab_clk and 30 core_clk cycles of the later release
  function automatic int okay_bound();
    return 40 + int'($ceil(30.0 * core_period_ns / fab_period_ns));
  endfunction

  localparam realtime TRIAL_LEAD_NS = 0.3;    // aligned fab_clk rise to the first fall

  int    sweep_density = 1;                   // +density=N gives N times the trials at 1/N of the step
  int    okay_worst = 0;
  string okay_worst_where = "";
  int    trials_run = 0;

  initial void'($value$plusargs("density=%d", sweep_density));

  task automatic set_clocks(realtime core_ns, realtime fab_ns);
    core_period_ns = core_ns;
    fab_period_ns = fab_ns;
    repeat (2) @(posedge fab_clk);
  endtask

  function automatic string clocks_name();
    return $sformatf("core %0.0f MHz, fab %0.0f MHz", 1000.0 / core_period_ns, 1000.0 / fab_period_ns);
  endfunction

  task automatic align_clocks(realtime phase_ns);
    fab_phase_ns = phase_ns;
    @(fab_aligned);
  endtask

  function automatic void drive_reset(bit fab, logic level);
    if (fab) fab_rst_n = level;
    else core_rst_n = level;
  endfunction

  function automatic realtime pin_period(bit fab);
    return fab ? fab_period_ns : core_period_ns;
  endfunction

  function automatic string pin_name(bit fab);
    return fab ? "fab reset" : "core reset";
  endfunction

  // Reads ID back to back until the first OKAY answer and returns its latency, or -1 if none
  // came within okay_bound(). A late answer is still looked for up to twice the bound, so that
  // the verdict tells a slow port from a stuck one.
  task automatic await_okay(realtime released_at, output int latency, output string verdict);
    int ids [$];
    int id;
    int errors;
    logic [31:0] value;
    latency = -1;
    errors = 0;
    value = ID_VALUE;
    while (latency < 0 && $realtime < released_at + 2 * okay_bound() * fab_period_ns) begin
      while (ids.size() < 2) begin
        host.issue(1'b0, REG_ID, 32'd0, id);
        ids.push_back(id);
      end
      // The master has taken the answers of this edge a tenth of a nanosecond later
      @(posedge fab_clk);
      #0.1;
      while (ids.size() > 0 && ahb_resp[ids[0]] != RESP_PENDING) begin
        id = ids.pop_front();
        if (ahb_resp[id] == RESP_ERROR) errors++;
        if (ahb_resp[id] == RESP_OKAY && latency < 0) begin
          latency = int'($floor((fab_rise_at - released_at) / fab_period_ns)) + 1;
          value = ahb_rdata[id];
        end
      end
    end
    if (value !== ID_VALUE) verdict = $sformatf("ID answered OKAY with %h", value);
    else if (latency > okay_bound()) verdict = $sformatf("first OKAY only after %0d fab_clk cycles", latency);
    else if (latency < 0 && ahb_data_busy && !ahb_hreadyout)
      verdict = $sformatf("no OKAY in %0d fab_clk cycles, a read waits with ahb_hreadyout low", 2 * okay_bound());
    else if (latency < 0) verdict = $sformatf("no OKAY in %0d fab_clk cycles, %0d ERROR answers", 2 * okay_bound(), errors);
    else verdict = "";
    if (verdict != "") latency = -1;
  endtask

  // Both pins held as at power-up, to go on after a trial that left the port stuck
  task automatic restart_port(string where);
    int latency;
    string verdict;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (5) @(posedge fab_clk);
    repeat (5) @(posedge core_clk);
    #(fab_period_ns / 4.0) fab_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period_ns / 4.0) core_rst_n = 1'b1;
    await_okay($realtime, latency, verdict);
    if (latency < 0) begin
      fail($sformatf("%s: the port did not recover from a reset of both pins (%s)", where, verdict));
      finish_bench();
    end
  endtask

  task automatic reset_trial(bit first_fab, realtime first_ns, realtime gap_ns, bit second_fab, realtime second_ns,
                             realtime phase_ns, output int latency, output string verdict);
    int id;
    int polls [$];
    bit pulsing;
    realtime released_at;

    align_clocks(phase_ns);
    trials_run++;
    pulsing = 1'b1;
    fork
      begin
        #(TRIAL_LEAD_NS);
        drive_reset(first_fab, 1'b0);
        #(first_ns);
        drive_reset(first_fab, 1'b1);
        #(gap_ns);
        drive_reset(second_fab, 1'b0);
        #(second_ns);
        drive_reset(second_fab, 1'b1);
        released_at = $realtime;
        pulsing = 1'b0;
      end
      while (pulsing) begin
        if (fab_rst_n && ahb_queue.size() == 0 && !ahb_address_busy) begin
          host.issue(1'b0, REG_ID, 32'd0, id);
          polls.push_back(id);
        end
        @(posedge fab_clk);
      end
    join
    await_okay(released_at, latency, verdict);
    foreach (polls[k])
      if (ahb_resp[polls[k]] == RESP_OKAY && ahb_rdata[polls[k]] !== ID_VALUE) begin
        latency = -1;
        verdict = $sformatf("ID answered OKAY with %h while the pins moved", ahb_rdata[polls[k]]);
      end
  endtask

  // Trial k has the gap gap_from + k * gap_step and the phase (0.1 + k / 3) of a core_clk
  // cycle, so a sweep is three interleaved sweeps at three phases. The second pulse's length
  // alternates between the two given, in cycles of that pin's clock.
  task automatic reset_sweep(bit first_fab, real first_cycles, bit second_fab, real short_cycles, real long_cycles,
                             realtime gap_from, realtime gap_step, int count);
    int latency;
    int best;
    int worst;
    int failures;
    real phase;
    real second_cycles;
    realtime gap;
    longint start_cycle;
    string where;
    string verdict;
    string failed;

    start_cycle = core_cycle;
    where = $sformatf("%s of %0.1f cycles, then %s of %0.1f", pin_name(first_fab), first_cycles, pin_name(second_fab),
                      short_cycles);
    if (long_cycles != short_cycles) where = {where, $sformatf(" or %0.1f", long_cycles)};
    where = {where, $sformatf(" cycles, %s", clocks_name())};
    gap_step = gap_step / sweep_density;
    count = count * sweep_density;
    best = okay_bound();
    worst = 0;
    failures = 0;
    failed = "";

    for (int k = 0; k < count; k++) begin
      gap = gap_from + k * gap_step;
      phase = 0.1 + (k % 3) / 3.0;
      second_cycles = (k % 2 == 0) ? short_cycles : long_cycles;
      reset_trial(first_fab, first_cycles * pin_period(first_fab), gap, second_fab,
                  second_cycles * pin_period(second_fab), phase * core_period_ns, latency, verdict);
      if (latency < 0) begin
        failures++;
        failed = {failed, $sformatf(" %0.2f", gap)};
        $display("%s: gap %0.2f ns, phase %0.2f, second pulse %0.1f cycles: %s", where, gap, phase, second_cycles,
                 verdict);
        restart_port(where);
      end else begin
        if (latency < best) best = latency;
        if (latency > worst) worst = latency;
        if (latency > okay_worst) begin
          okay_worst = latency;
          okay_worst_where = $sformatf("%s, gap %0.2f ns", where, gap);
        end
      end
    end

    $display("%s: %0d trials, gaps %0.2f to %0.2f ns, OKAY after %0d to %0d fab_clk cycles, %0d core_clk cycles", where,
             count, gap_from, gap_from + (count - 1) * gap_step, best, worst, core_cycle - start_cycle);
    if (failures > 0) fail($sformatf("%s: %0d of %0d trials failed, gaps in ns:%s", where, failures, count, failed));
  endtask

  // The port still takes a write and reads it back, and reads ID
  task automatic check_port(string where);
    logic [31:0] value;
    value = random32();
    host.write(REG_EXPECTED_NODES, value);
    host.expect_value(REG_EXPECTED_NODES, value, {"EXPECTED_NODES, ", where});
    host.expect_value(REG_ID, ID_VALUE, {"ID, ", where});
  endtask

  // Back at the nominal clocks, every credit is home after all the core resets
  task automatic finish_trials(string name, realtime core_ns);
    set_clocks(core_ns, 2.0);
    check_port(name);
    check_quiet(name);
    $display("%s: %0d trials, worst OKAY latency %0d fab_clk cycles (%s)", name, trials_run, okay_worst,
             okay_worst_where);
  endtask

  // REPEATED CORE RESET
  // A core reset of 5.5 cycles, then a one-cycle core reset while the first one's handshake
  // still runs. The gaps reach past the end of a lone core reset's handshake.
  task automatic run_reset_repeat();
    realtime core_ns;
    bench_reset();
    core_ns = core_period_ns;

    set_clocks(core_ns, 2.0);
    reset_sweep(1'b0, 5.5, 1'b0, 1.0, 1.0, 0.3, 1.1, 18);
    check_port(clocks_name());

    set_clocks(5.0, 2.0);
    reset_sweep(1'b0, 5.5, 1'b0, 1.0, 1.0, 0.3, 4.5, 10);
    check_port(clocks_name());

    set_clocks(5.0, 20.0);
    reset_sweep(1'b0, 5.5, 1'b0, 1.0, 1.0, 0.3, 24.3, 4);
    check_port(clocks_name());

    finish_trials("reset_repeat", core_ns);
  endtask

  // RESETS OF BOTH DOMAINS
  // A fab reset of 3.5 cycles, then a core reset of one cycle or of several, and the mirror
  // case, a core reset, then a fab reset of one cycle or of several.
  task automatic run_reset_order();
    realtime core_ns;
    bench_reset();
    core_ns = core_period_ns;

    set_clocks(core_ns, 2.0);
    reset_sweep(1'b1, 3.5, 1'b0, 1.0, 3.5, 0.3, 0.55, 36);
    reset_sweep(1'b0, 5.5, 1'b1, 1.0, 3.5, 0.3, 1.1, 14);
    check_port(clocks_name());

    set_clocks(5.0, 2.0);
    reset_sweep(1'b1, 3.5, 1'b0, 1.0, 3.5, 0.3, 4.5, 10);
    reset_sweep(1'b0, 5.5, 1'b1, 1.0, 3.5, 0.3, 4.5, 10);
    check_port(clocks_name());

    set_clocks(5.0, 20.0);
    reset_sweep(1'b1, 3.5, 1'b0, 1.0, 3.5, 0.3, 33.0, 3);
    reset_sweep(1'b0, 5.5, 1'b1, 1.0, 3.5, 0.3, 33.0, 3);
    check_port(clocks_name());

    finish_trials("reset_order", core_ns);
  endtask

  // RESET EDGES
  // Zero-delay RTL changes an output through a clock edge in that edge's time step, so an
  // AHB-Lite output that moves at any other time was reached by a reset pin without passing
  // a synchroniser. The request FIFO's push is watched as well in a build with
  // +define+PE_ARRAY_TB_PROBES, which the sign-off bench does not set because it looks
  // inside the design.
  bit    edge_watch = 1'b0;
  int    edge_faults = 0;
  string edge_first = "";

  function automatic void edge_moved(string signal);
    if (edge_watch && $realtime != fab_rise_at) begin
      if (edge_faults == 0)
        edge_first = $sformatf("%s moved %0.3f ns after a fab_clk rise", signal, $realtime - fab_rise_at);
      edge_faults++;
    end
  endfunction

  always @(ahb_hreadyout) edge_moved("ahb_hreadyout");
  always @(ahb_hresp) edge_moved("ahb_hresp");
  always @(ahb_hrdata) edge_moved("ahb_hrdata");
`ifdef PE_ARRAY_TB_PROBES
  always @(dut.u_ahb_slave.request_push) edge_moved("request_push");
  always @(dut.u_request_fifo.do_push) edge_moved("the request FIFO's do_push");
`endif

  // Trial k drops its pin (k + 0.5) / count of a fab_clk cycle after a rise, on even trials
  // inside a stream of posted writes and on odd ones while a read waits for its data.
  task automatic edge_sweep(bit fab, int count);
    int id;
    int latency;
    int failures;
    bit reads;
    realtime offset;
    realtime released_at;
    longint start_cycle;
    string verdict;
    string failed;
    string where;

    start_cycle = core_cycle;
    where = $sformatf("%s at offsets within a fab_clk cycle, %s", pin_name(fab), clocks_name());
    count = count * sweep_density;
    failures = 0;
    failed = "";
    for (int k = 0; k < count; k++) begin
      reads = k % 2 == 1;
      offset = (k + 0.5) * fab_period_ns / count;
      edge_faults = 0;
      trials_run++;
      if (reads) begin
        host.issue(1'b0, REG_ID, 32'd0, id);
        host.issue(1'b0, REG_STATUS, 32'd0, id);
        while (!(ahb_data_busy && !ahb_hreadyout)) @(posedge fab_clk);
      end else begin
        for (int j = 0; j < 12; j++) host.issue(1'b1, REG_EXPECTED_NODES, random32(), id);
        repeat (4) @(posedge fab_clk);
      end
      #(offset) drive_reset(fab, 1'b0);
      repeat (3) @(posedge fab_clk);
      #(offset) drive_reset(fab, 1'b1);
      released_at = $realtime;
      await_okay(released_at, latency, verdict);
      if (edge_faults > 0 || latency < 0) begin
        failures++;
        failed = {failed, $sformatf(" %0.2f", offset)};
        $display("%s: offset %0.2f ns during %s: %s", where, offset, reads ? string'("a read") : "writes",
                 (edge_faults > 0) ? $sformatf("%0d changes off the edges, first %s", edge_faults, edge_first) : verdict);
        if (latency < 0) restart_port(where);
      end else if (latency > okay_worst) begin
        okay_worst = latency;
        okay_worst_where = $sformatf("%s, offset %0.2f ns", where, offset);
      end
      while (ahb_queue.size() > 0 || ahb_address_busy || ahb_data_busy) @(posedge fab_clk);
    end
    $display("%s: %0d trials, %0d core_clk cycles", where, count, core_cycle - start_cycle);
    if (failures > 0) fail($sformatf("%s: %0d of %0d trials failed, offsets in ns:%s", where, failures, count, failed));
  endtask

  // SHORT FAB RESETS DURING A READ
  // Trial k drops fab_rst_n at a random point of a fab_clk cycle, while a read of ID waits for
  // its data, for a random length of one to two cycles. The master and the multiplexor leave
  // reset with the pin, and the master's first transfer, a read of ID, is sampled at the edge
  // after the first edge at which the pin is high, while the slave's synchronised reset still
  // lasts, so it must be answered ERROR. In about half the trials the pin is high again at the
  // second edge after its fall. The protocol monitor judges every ERROR that the master sees;
  // a trial fails on a miss there, on any other answer to the first read, or on no OKAY within
  // the bound.
  task automatic short_reset_sweep(int count);
    int id;
    int first_id;
    int latency;
    int failures;
    int faults;
    int early_release;
    realtime offset;
    realtime length;
    realtime released_at;
    ahb_resp_t resp;
    logic [31:0] rdata;
    longint start_cycle;
    string verdict;
    string failed;
    string where;

    start_cycle = core_cycle;
    where = $sformatf("fab reset of 1 to 2 cycles during a read, %s", clocks_name());
    count = count * sweep_density;
    failures = 0;
    early_release = 0;
    failed = "";
    for (int k = 0; k < count; k++) begin
      offset = 0.02 + (random32() % 1000) / 1000.0 * (fab_period_ns - 0.04);
      length = (1.0 + (random32() % 1001) / 1000.0) * fab_period_ns;
      if (offset + length < 2.0 * fab_period_ns) early_release++;
      faults = ahb_error_faults;
      latency = 0;
      trials_run++;
      host.issue(1'b0, REG_ID, 32'd0, id);
      do begin
        @(posedge fab_clk);
        #0.01;
      end while (!(ahb_data_busy && ahb_data_op.id == 16'(id) && !ahb_hreadyout));
      #(offset - 0.01) drive_reset(1'b1, 1'b0);
      #(length) drive_reset(1'b1, 1'b1);
      released_at = $realtime;
      host.issue(1'b0, REG_ID, 32'd0, first_id);
      host.wait_for(first_id, resp, rdata);
      if (resp != RESP_ERROR) verdict = $sformatf("the first read after the reset answered %s", resp.name());
      else verdict = "";
      if (verdict == "") await_okay(released_at, latency, verdict);
      if (ahb_error_faults != faults && verdict == "") verdict = "an ERROR response broke the protocol";
      if (verdict != "") begin
        failures++;
        failed = {failed, $sformatf(" %0.3f/%0.3f", offset, length)};
        $display("%s: fall %0.3f ns after a rise, %0.3f ns long: %s", where, offset, length, verdict);
        if (resp != RESP_ERROR || latency < 0) restart_port(where);
      end else if (latency > okay_worst) begin
        okay_worst = latency;
        okay_worst_where = $sformatf("%s, fall at %0.3f ns, %0.3f ns long", where, offset, length);
      end
      while (ahb_queue.size() > 0 || ahb_address_busy || ahb_data_busy) @(posedge fab_clk);
    end
    $display("%s: %0d trials, %0d with the pin high at the second edge after the fall, %0d core_clk cycles", where,
             count, early_release, core_cycle - start_cycle);
    if (failures > 0) fail($sformatf("%s: %0d of %0d trials failed, fall offset/length in ns:%s", where, failures, count,
                                     failed));
  endtask

  // The bus changes only at fab_clk edges here, so that every move off an edge is the design's
  task automatic run_reset_edges();
    realtime core_ns;
    bench_reset();
    core_ns = core_period_ns;
    master_idle_at_once = 1'b0;
    edge_watch = 1'b1;

    edge_sweep(1'b0, 6);
    edge_sweep(1'b1, 6);
    short_reset_sweep(16);

    set_clocks(5.0, 2.0);
    edge_sweep(1'b0, 4);
    edge_sweep(1'b1, 4);
    short_reset_sweep(8);

    finish_trials("reset_edges", core_ns);
    edge_watch = 1'b0;
  endtask
