  // ==========================================================================
  // DIRECTED HELPERS
  // ==========================================================================

  function automatic instr_t one_lane(input int queue, input bit ret, input int lane, input logic [3:0] op,
                                      input logic [15:0] addr, input logic [31:0] d0);
    return tools::set_lane(tools::blank(queue, ret), lane, op, addr, d0, 32'd0);
  endfunction

  // Pops the head entry once and compares it with a fixed expectation as well as
  // with the model, which checks the same pop in core_cycle.
  task automatic expect_head(input int queue, input logic [511:0] expected, input string label);
    logic valid;
    logic [511:0] data;
    if ((queue ? opb_count : opa_count) == 7'd0) begin
      fail($sformatf("%s: queue %s empty, nothing to pop", label, queue ? "B" : "A"));
      return;
    end
    pop_once[queue] = 1'b1;
    valid = 1'b0;
    for (int i = 0; i < 6 && valid !== 1'b1; i++) begin
      @(negedge core_clk);
      valid = queue ? opb_valid : opa_valid;
      data = queue ? opb_data : opa_data;
    end
    if (valid !== 1'b1) begin
      fail($sformatf("%s: no valid entry on queue %s after the pop", label, queue ? "B" : "A"));
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[32*lane +: 32] !== expected[32*lane +: 32]) begin
          fail($sformatf("%s: queue %s lane %0d is %h, expected %h", label, queue ? "B" : "A", lane,
                         data[32*lane +: 32], expected[32*lane +: 32]));
        end
      end
    end
  endtask

  // Cycles from the accepting edge of instruction number index (in accept_edges)
  // to the latest commit edge of its queue.
  function automatic int commit_latency(input int queue, input int index);
    if (index >= accept_edges.size() || commit_edges[queue].size() == 0) return -1;
    return commit_edges[queue][$] - accept_edges[index];
  endfunction

  task automatic expect_latency(input int queue, input int index, input int cycles, input string label);
    int seen;
    seen = commit_latency(queue, index);
    if (seen != cycles) fail($sformatf("%s: commit %0d cycles after acceptance, expected %0d", label, seen, cycles));
  endtask

  // Holds for the given cycles and checks both counts and req_ready at every cycle.
  task automatic expect_still(input int cycles, input int count_a, input int count_b, input logic ready,
                              input string label);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      if (int'(opa_count) != count_a || int'(opb_count) != count_b || req_ready !== ready) begin
        fail($sformatf("%s: counts %0d %0d and req_ready %b after %0d cycles, expected %0d %0d and %b", label,
                       opa_count, opb_count, req_ready, i, count_a, count_b, ready));
        break;
      end
      if (pop_a || pop_b || opa_valid || opb_valid) begin
        fail($sformatf("%s: pop or operand valid after %0d cycles", label, i));
        break;
      end
    end
  endtask

  // ==========================================================================
  // MODEL COUNTEREXAMPLES
  // ==========================================================================

  // Load and store right after an atomic on the same bank, in modes 0 and 1.
  // Lane 0 of mode 0 holds bank 1 busy for the load, which then takes a third edge.
  task automatic atomic_then_load();
    instr_t       ins;
    logic [511:0] expected;
    int           index;

    pop_policy[0] = 0;
    pop_policy[1] = 0;
    for (int mode = 0; mode < 2; mode++) begin
      ring_write(mode, 64, 64, 1'b0, 1'b0, 1'b0);
      settle();
      send(one_lane(0, 1'b0, 0, STORE, 16'h0021, 32'd5));
      drain(100);
      ins = one_lane(0, 1'b1, 0, ADD, 16'h0021, 32'd1);
      ins = tools::set_lane(ins, 1, LOAD, 16'h0021, 32'd0, 32'd0);
      index = accept_edges.size();
      send(ins);
      send(one_lane(1, 1'b1, 0, LOAD, 16'h0021, 32'd0));
      drain(100);
      expect_latency(0, index, (mode == 0) ? 11 : 10, $sformatf("atomic then load, mode %0d", mode));
      expected = '0;
      expected[31:0] = 32'd5;
      expected[63:32] = (mode == 0) ? 32'd6 : 32'd5;
      expect_head(0, expected, $sformatf("atomic then load, mode %0d", mode));
      expected = '0;
      expected[31:0] = 32'd6;
      expect_head(1, expected, $sformatf("word after atomic then load, mode %0d", mode));
    end

    // Store form
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
    send(one_lane(0, 1'b0, 0, STORE, 16'h0021, 32'd5));
    ins = one_lane(0, 1'b1, 0, ADD, 16'h0021, 32'd1);
    ins = tools::set_lane(ins, 1, STORE, 16'h0021, 32'd2, 32'd0);
    send(ins);
    send(one_lane(1, 1'b1, 0, LOAD, 16'h0021, 32'd0));
    drain(100);
    expected = '0;
    expected[31:0] = 32'd5;
    expect_head(0, expected, "atomic then store");
    expected = '0;
    expected[31:0] = 32'd2;
    expect_head(1, expected, "word after atomic then store");
    quiesce();
  endtask

  // A store and then an atomic of the next instruction, whose lane fields replace the
  // store's in the lane registers before the atomic writes. Then three full-width atomic
  // instructions back to back.
  task automatic atomic_write_operands();
    instr_t       ins;
    instr_t       other;
    logic [511:0] expected;
    int           index;

    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    req_gap_pct = 0;
    ins = one_lane(0, 1'b0, 0, STORE, 16'h0000, 32'd0);
    ins = tools::set_lane(ins, 1, STORE, 16'h0001, 32'd0, 32'd0);
    send(ins);
    drain(100);

    index = accept_edges.size();
    send(one_lane(0, 1'b1, 1, STORE, 16'h0000, 32'd2));
    send(one_lane(1, 1'b1, 1, ADD, 16'h0001, 32'd3));
    drain(100);
    if (accept_edges[index + 1] != accept_edges[index] + 1) fail("operand case: requests not accepted back to back");
    expect_head(0, '0, "operand case entry A0");
    expect_head(1, '0, "operand case entry B0");
    ins = one_lane(0, 1'b1, 0, LOAD, 16'h0000, 32'd0);
    ins = tools::set_lane(ins, 1, LOAD, 16'h0001, 32'd0, 32'd0);
    send(ins);
    drain(100);
    expected = '0;
    expected[31:0] = 32'd2;
    expected[63:32] = 32'd3;
    expect_head(0, expected, "operand case words 0 and 1");

    // Full-width form
    for (int half = 0; half < 2; half++) begin
      ins = tools::blank(0, 1'b0);
      for (int lane = 0; lane < LANES; lane++) begin
        ins = tools::set_lane(ins, lane, STORE, 16'(16 * half + lane), 32'd0, 32'd0);
      end
      send(ins);
    end
    drain(100);
    index = accept_edges.size();
    for (int step = 0; step < 3; step++) begin
      ins = tools::blank(step % 2, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        ins = tools::set_lane(ins, lane, ADD, 16'(lane + 16 * (step % 2)), 32'h1 << (4 * step), 32'd0);
      end
      send(ins);
    end
    drain(100);
    expect_head(0, '0, "full-width operand case entry A0");
    expect_head(1, '0, "full-width operand case entry B0");
    expect_head(0, {LANES{32'h1}}, "full-width operand case entry A1");
    for (int half = 0; half < 2; half++) begin
      ins = tools::blank(half, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        ins = tools::set_lane(ins, lane, LOAD, 16'(16 * half + lane), 32'd0, 32'd0);
      end
      send(ins);
    end
    drain(100);
    expect_head(0, {LANES{32'h101}}, "full-width operand case words 0 to 15");
    expect_head(1, {LANES{32'h10}}, "full-width operand case words 16 to 31");
    quiesce();
  endtask

  // Two return instructions to queue A against an effective watermark of 1, the
  // second held, with bist_run set as it is accepted. BIST must start anyway.
  task automatic bist_entry_held();
    ring_write(2, 0, 64, 1'b0, 1'b0, 1'b0);
    settle();
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    fork
      bist_enter();
      begin
        wait (ring_update === 1'b1);
        send(tools::blank(0, 1'b1));
        send(tools::blank(0, 1'b1));
      end
    join
    if (req_fifo.size() != 0) fail("held case: a request was not taken before BIST entry");
    bist_wait('0, 20);
    if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("held case: queue not empty with BIST done");
    bist_leave();
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
  endtask

  // Watermarks of 1 and a consumer that pops A and B together. A, A, B hangs the
  // engine, and two plain instructions behind it fill the input buffer, so the second
  // stays on the link. The state is checked for 200 cycles and a core reset ends it.
  // A, B, A, B under the usage rule then completes.
  task automatic paired_pop_deadlock();
    int commits;

    ring_write(0, 1, 1, 1'b0, 1'b0, 1'b0);
    settle();
    wm_check = 1'b1;
    pop_policy[0] = 3;
    pop_policy[1] = 3;
    req_gap_pct = 0;
    send(tools::blank(0, 1'b1));
    send(tools::blank(0, 1'b1));
    send(tools::blank(1, 1'b1));
    send(tools::blank(0, 1'b0));
    send(tools::blank(1, 1'b0));
    wait_count(0, 1, 30);
    expect_still(200, 1, 0, 1'b0, "paired-pop deadlock");
    if (req_fifo.size() != 1) fail($sformatf("paired-pop deadlock: %0d requests left on the link, expected 1",
                                             req_fifo.size()));
    core_reset(8);
    quiesce();

    pop_policy[0] = 3;
    pop_policy[1] = 3;
    commits = commits_total;
    for (int i = 0; i < 4; i++) begin
      send(tools::blank(i % 2, 1'b1));
    end
    drain(200);
    wait_cycles(6);
    if (commits_total - commits != 4) fail($sformatf("legal paired order: %0d of 4 entries committed",
                                                     commits_total - commits));
    if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("legal paired order: entries left unpopped");
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
  endtask

  // Core reset of 8 cycles in traffic with watermark A at 1 and then 0. The two
  // return instructions that follow the reset must meet the ring's watermark.
  task automatic reload_after_reset();
    int marks [2] = '{1, 0};
    foreach (marks[i]) begin
      ring_write(0, marks[i], 64, 1'b0, 1'b0, 1'b0);
      settle();
      wm_check = 1'b1;
      traffic_then(24);
      after_reset.push_back(tools::blank(0, 1'b1));
      after_reset.push_back(tools::blank(0, 1'b1));
      core_reset(8);
      wait_count(0, 1, 20);
      if (req_fifo.size() != 0) fail("reload case: requests not accepted after the reset");
      expect_still(30, 1, 0, 1'b1, $sformatf("reload case, watermark %0d", marks[i]));
      expect_head(0, '0, "reload case first entry");
      wait_count(0, 1, 20);
      expect_head(0, '0, "reload case second entry");
      quiesce();
    end
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
  endtask

  // Raw watermark 0 acts as 1. The first entry commits within 10 cycles, the second
  // waits for the pop at cycle 30.
  task automatic watermark_zero();
    int start;
    int index;

    ring_write(0, 0, 64, 1'b0, 1'b0, 1'b0);
    settle();
    wm_check = 1'b1;
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    req_gap_pct = 0;
    start = cycle;
    index = accept_edges.size();
    send(tools::blank(0, 1'b1));
    send(tools::blank(0, 1'b1));
    wait_count(0, 1, 20);
    @(negedge core_clk);
    if (commit_latency(0, index) > 10) fail($sformatf("watermark 0: first entry took %0d cycles",
                                                      commit_latency(0, index)));
    if (accept_edges.size() != index + 2 || accept_edges[index + 1] != accept_edges[index] + 1) begin
      fail("watermark 0: requests not accepted on consecutive cycles");
    end
    to_cycle(start + 29);
    if (opa_count !== 7'd1) fail($sformatf("watermark 0: count %0d at cycle 30, expected 1", opa_count));
    expect_head(0, '0, "watermark 0 first entry");
    wait_count(0, 1, 20);
    expect_head(0, '0, "watermark 0 second entry");
    quiesce();
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
  endtask

  // ==========================================================================
  // RING CHANGES AT THE END OF A CORE RESET
  // ==========================================================================

  // A core reset of 8 cycles with the held ring words changing 0.2 ns before edge
  // H+offset, through an update from mode 0 to mode 3 or through a ring reset from
  // mode 3 and watermark A of 40. Sixteen STOREs to word 0, lane i storing i, wait on
  // the link from the release, so they are accepted at H+3 and start at H+5. Old and
  // new values both serve lane 15 last, while a mix of the two modes' bits (mode 1)
  // would serve lane 0 last.
  task automatic ring_change_in_reset(input int offset, input bit by_ring_reset);
    instr_t       ins;
    logic [511:0] expected;
    real          change_time;
    real          next_edge;
    real          release_time;
    int           release_edge;
    int           index;
    string        label;

    label = $sformatf("%s before H+%0d", by_ring_reset ? "ring reset" : "update", offset);
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    if (by_ring_reset) begin
      ring_write(3, 64, 64, 1'b0, 1'b0, 1'b0);
      ring_write(3, 40, 64, 1'b0, 1'b0, 1'b0);
      settle();
      wait_ring(1);
    end else begin
      ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
      settle();
      ring_transfer(tools::chain_word(3, 64, 64, 1'b0, 1'b0, 1'b0), 1'b1, 1'b0, 1'b1);
    end

    // The held words change at the fourth rising ring edge from here, which is R+2 of
    // a ring reset set at the next falling edge, or the update edge of an update set at
    // the third.
    change_time = $realtime + 35.0;
    next_edge = ($floor(change_time / core_period - 0.5) + 1.5) * core_period;
    ins = tools::blank(0, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      ins = tools::set_lane(ins, lane, STORE, 16'd0, 32'(lane), 32'd0);
    end
    after_reset.push_back(ins);
    after_reset.push_back(one_lane(0, 1'b1, 0, LOAD, 16'd0, 32'd0));
    index = accept_edges.size();
    fork
      begin
        if (by_ring_reset) begin
          ring_reset(8);
        end else begin
          wait_ring(3);
          ring_apply(tools::chain_word(3, 64, 64, 1'b0, 1'b0, 1'b0));
        end
      end
      begin
        #(next_edge - (offset + 9.75) * core_period - $realtime);
        core_reset(8);
        release_edge = cycle - 2;
      end
      begin
        @(posedge core_rst_n);
        release_time = $realtime;
      end
    join
    if (trace) $display("%s: change at %0.1f ns, H at %0.1f ns", label, change_time, release_time + core_period / 2.0);

    // Placement and result
    if (next_edge - change_time >= core_period ||
        release_time + (offset + 0.5) * core_period - next_edge > 0.001 ||
        release_time + (offset + 0.5) * core_period - next_edge < -0.001) begin
      fail($sformatf("%s: the change at %0.1f ns missed edge H+%0d", label, change_time, offset));
    end
    drain(200);
    if (accept_edges.size() <= index || accept_edges[index] != release_edge + 3) begin
      fail($sformatf("%s: the stores were not accepted at H+3", label));
    end
    wait_count(0, 1, 40);
    expected = '0;
    expected[31:0] = 32'd15;
    expect_head(0, expected, label);
    quiesce();
  endtask

  // Both forms at edges H to H+3. The ring reset ahead of the second sweep and each
  // timed one leave the update toggle at 0, and the two updates of each step bring it
  // back, so only the late ring reset tells the core of the change.
  task automatic reset_reload();
    for (int offset = 0; offset < 4; offset++) begin
      ring_change_in_reset(offset, 1'b0);
    end
    ring_reset(8);
    settle();
    for (int offset = 0; offset < 4; offset++) begin
      ring_change_in_reset(offset, 1'b1);
    end
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
  endtask
