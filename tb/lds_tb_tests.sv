  // ==========================================================================
  // TEST HELPERS
  // ==========================================================================

  // Returns a quarter cycle after the edge that starts the given cycle, so that a pop
  // or request set here is driven in exactly that cycle.
  task automatic to_cycle(input int target);
    while (cycle < target) begin
      @(posedge core_clk);
      #(core_period / 4.0);
    end
  endtask

  task automatic wait_count(input int queue, input int target, input int limit);
    int waited;
    waited = 0;
    while ((queue ? int'(opb_count) : int'(opa_count)) != target && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("queue %s count %0d, expected %0d within %0d cycles", queue ? "B" : "A",
                     queue ? opb_count : opa_count, target, limit));
    end
  endtask

  // Stops pops, sends more return loads than the watermark allows and checks that the
  // queue stops exactly at the clamped watermark, then drains it.
  task automatic check_watermark(input int queue, input int watermark, input int extra);
    int level;
    level = tools::clamp_wm(watermark);
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    wm_check = 1'b1;
    for (int i = 0; i < level + extra; i++) begin
      send(tools::conflict_free(queue, 1'b1, 2, LOAD));
    end
    wait_count(queue, level, 200 + 2 * level);
    wait_cycles(40);
    if ((queue ? int'(opb_count) : int'(opa_count)) != level) begin
      fail($sformatf("queue %s holds %0d with watermark %0d", queue ? "B" : "A",
                     queue ? opb_count : opa_count, watermark));
    end
    if (extra > 3 && req_ready !== 1'b0) begin
      fail("req_ready high with the scheduler held at the watermark and the buffer full");
    end
    pop_policy[queue] = 1;
    quiesce();
  endtask

  bit background;

  // Keeps a few requests on the link while background is set.
  task automatic background_traffic(input bit order_matters);
    while (background) begin
      if (req_fifo.size() < 3) random_traffic(2, order_matters);
      @(negedge core_clk);
    end
  endtask

  task automatic random_traffic(input int count, input bit order_matters);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 3))
        0: send(tools::conflict_free($urandom_range(0, 1), $urandom_range(0, 3) != 0, 2, NOP));
        1: send(order_matters ? tools::colliding($urandom_range(0, 1), 1'b1, 4, 2, 1'b0)
                              : tools::order_free($urandom_range(0, 1), 1'b1));
        2: send(order_matters ? tools::colliding($urandom_range(0, 1), $urandom_range(0, 1), 8, 4, 1'b1)
                              : tools::order_free($urandom_range(0, 1), $urandom_range(0, 1)));
        default: send(tools::order_free($urandom_range(0, 1), 1'b1));
      endcase
    end
  endtask

  // ==========================================================================
  // BASIC
  // ==========================================================================

  task automatic test_basic();
    instr_t      ins;
    instr_t      prime;
    instr_t      check;
    logic [31:0] old_value [LANES];
    logic [31:0] operand [LANES];
    int          queue;
    int          row;

    pop_policy[0] = 1;
    pop_policy[1] = 1;

    // Stores and loads
    fill_words(0, 8);
    load_words(0, 8, 0);
    load_words(0, 8, 1);
    quiesce();

    // Every atomic opcode with carries across bit 15 and both compare outcomes
    old_value[0] = 32'h0000_FFFF;  operand[0] = 32'h0000_0001;
    old_value[1] = 32'hFFFF_0000;  operand[1] = 32'h0001_0000;
    old_value[2] = 32'h7FFF_7FFF;  operand[2] = 32'h0001_0001;
    old_value[3] = 32'h8000_0000;  operand[3] = 32'h7FFF_FFFF;
    old_value[4] = 32'hFFFF_FFFF;  operand[4] = 32'h0000_0001;
    old_value[5] = 32'h0000_8000;  operand[5] = 32'h0000_7FFF;
    old_value[6] = 32'h8000_FFFF;  operand[6] = 32'h7FFF_0001;
    old_value[7] = 32'h1234_5678;  operand[7] = 32'h1234_5678;
    for (int lane = 8; lane < LANES; lane++) begin
      old_value[lane] = $urandom;
      operand[lane] = (lane < 12) ? old_value[lane] : $urandom;
    end
    for (int op = int'(ADD); op <= int'(CMPSWAP); op++) begin
      queue = op % 2;
      row = 16 + op;
      prime = tools::blank(0, 1'b0);
      ins = tools::blank(queue, 1'b1);
      check = tools::blank(1 - queue, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        prime = tools::set_lane(prime, lane, STORE, tools::addr_of(lane + 16 * queue, row), old_value[lane], 32'd0);
        ins = tools::set_lane(ins, lane, 4'(op), tools::addr_of(lane + 16 * queue, row), operand[lane], $urandom);
        check = tools::set_lane(check, lane, LOAD, tools::addr_of(lane + 16 * queue, row), 32'd0, 32'd0);
      end
      send(prime);
      send(ins);
      send(check);
    end
    quiesce();

    // Store of zero over all ones
    ins = tools::blank(0, 1'b0);
    check = tools::blank(0, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      ins = tools::set_lane(ins, lane, STORE, tools::addr_of(2 * lane, 40), 32'hFFFF_FFFF, 32'd0);
      check = tools::set_lane(check, lane, LOAD, tools::addr_of(2 * lane, 40), 32'd0, 32'd0);
    end
    send(ins);
    send(check);
    ins = tools::blank(0, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      ins = tools::set_lane(ins, lane, STORE, tools::addr_of(2 * lane, 40), 32'd0, 32'd0);
    end
    send(ins);
    send(check);
    quiesce();

    // All-ones entries through every queue slot, then lanes that must return zero
    fill_words(41, 2);
    for (int i = 0; i < 2 * DEPTH; i++) begin
      ins = tools::blank(i % 2, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        ins = tools::set_lane(ins, lane, STORE, tools::addr_of(lane + 16 * (i % 2), 44), 32'hFFFF_FFFF, 32'd0);
      end
      send(ins);
      ins = tools::blank(i % 2, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        ins = tools::set_lane(ins, lane, LOAD, tools::addr_of(lane + 16 * (i % 2), 44), 32'd0, 32'd0);
      end
      send(ins);
    end
    for (int i = 0; i < 2 * DEPTH; i++) begin
      ins = tools::blank(i % 2, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        case ((lane + i) % 4)
          0: ins = tools::set_lane(ins, lane, NOP, tools::addr_of(lane, 44), 32'hFFFF_FFFF, 32'd0);
          1: ins = tools::set_lane(ins, lane, STORE, tools::addr_of(lane + 16, 45), $urandom, 32'd0);
          2: ins = tools::set_lane(ins, lane, LOAD, tools::addr_of(lane, 44) | 16'(($urandom_range(1, 7)) << 13),
                            32'd0, 32'd0);
          default: ins = tools::set_lane(ins, lane, (i % 3 == 0) ? NOP : LOAD, tools::addr_of(lane, 44), 32'd0, 32'd0);
        endcase
      end
      send(ins);
    end
    quiesce();

    // Every lane out of range, then ordinary traffic behind it
    for (int queue_index = 0; queue_index < 2; queue_index++) begin
      ins = tools::blank(queue_index, 1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        ins = tools::set_lane(ins, lane, (lane % 2) ? LOAD : ADD, 16'h2000 * 16'($urandom_range(1, 7)) | 16'(lane),
                       $urandom, $urandom);
      end
      send(ins);
      send(tools::blank(queue_index, 1'b1));
      load_words(0, 2, queue_index);
    end
    quiesce();

    // Mixed traffic with gaps and random pops
    req_gap_pct = 30;
    pop_policy[0] = 2;
    pop_policy[1] = 2;
    pop_pct = 60;
    for (int i = 0; i < 240; i++) begin
      send(tools::conflict_free($urandom_range(0, 1), $urandom_range(0, 3) != 0, 2, NOP));
    end
    quiesce();
    req_gap_pct = 0;
    load_words(0, 8, 0);
    quiesce();
  endtask

  // ==========================================================================
  // CONFLICT
  // ==========================================================================

  task automatic test_conflict();
    instr_t      ins;
    instr_t      other;
    logic [15:0] addr;

    fill_words(0, 4);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    quiesce();

    for (int mode = 0; mode < 4; mode++) begin
      ring_write(mode, 64, 64, 1'b0, 1'b0, 1'b0);
      settle();
      probe_mode(mode == 3 ? 0 : mode);
      pop_policy[0] = 2;
      pop_policy[1] = 2;
      pop_pct = 70;
      req_gap_pct = 20;

      // Conflict-free and conflicting mixes
      for (int i = 0; i < 50; i++) begin
        send(tools::conflict_free($urandom_range(0, 1), $urandom_range(0, 3) != 0, 2, NOP));
        send(tools::colliding($urandom_range(0, 1), $urandom_range(0, 3) != 0, 1 + $urandom_range(0, 5),
                       1 + $urandom_range(0, 3), 1'b0));
      end
      quiesce();

      // Same-address stores within and across instructions
      addr = tools::addr_of($urandom_range(0, 31), 2);
      colliding_stores(addr, 32'h5000_0000 + 32'(mode) * 32'h100, 0);
      colliding_stores(addr, 32'h6000_0000 + 32'(mode) * 32'h100, 1);

      // Same-address atomics within and across instructions
      for (int i = 0; i < 4; i++) begin
        ins = tools::blank(i % 2, 1'b1);
        for (int lane = 0; lane < LANES; lane++) begin
          ins = tools::set_lane(ins, lane, (i == 3) ? CMPSWAP : tools::rand_atomic(), addr, tools::rand32(), tools::rand32());
        end
        send(ins);
      end
      quiesce();

      // Back-to-back atomic instructions on the same banks with different operands
      req_gap_pct = 0;
      for (int i = 0; i < 8; i++) begin
        ins = tools::blank(0, 1'b1);
        other = tools::blank(1, 1'b1);
        for (int lane = 0; lane < LANES; lane++) begin
          ins = tools::set_lane(ins, lane, tools::rand_atomic(), tools::addr_of(lane + 16 * (i % 2), i % 3), tools::rand32(), tools::rand32());
          other = tools::set_lane(other, lane, tools::rand_atomic(), tools::addr_of(lane + 16 * (i % 2), (i + 1) % 3),
                           tools::rand32(), tools::rand32());
        end
        send(ins);
        send(other);
        send(tools::conflict_free(0, 1'b1, i % 2, tools::rand_atomic()));
        send(tools::colliding(1, 1'b1, 2, 2, 1'b1));
      end
      quiesce();
      load_words(0, 4, mode % 2);
      quiesce();
    end
    req_gap_pct = 0;
  endtask

  // ==========================================================================
  // ATOMICS
  // ==========================================================================

  task automatic test_atomics();
    instr_t      ins;
    logic [15:0] pool [8];
    int          pick;

    // Two rows on each bank of pairs (4, 5) and (8, 9)
    for (int i = 0; i < 8; i++) begin
      pool[i] = tools::addr_of(((i % 4) < 2 ? 4 : 8) + i % 2, 100 + i / 4);
    end
    ins = tools::blank(0, 1'b0);
    for (int i = 0; i < 8; i++) begin
      ins = tools::set_lane(ins, i, STORE, pool[i], tools::rand32(), 32'd0);
    end
    send(ins);
    pop_policy[0] = 2;
    pop_policy[1] = 2;
    pop_pct = 90;
    quiesce();

    for (int mode = 0; mode < 3; mode++) begin
      ring_write(mode, 64, 64, 1'b0, 1'b0, 1'b0);
      settle();
      pop_policy[0] = 2;
      pop_policy[1] = 2;
      req_gap_pct = 10;
      for (int i = 0; i < 120; i++) begin
        ins = tools::blank($urandom_range(0, 1), $urandom_range(0, 4) != 0);
        for (int lane = 0; lane < LANES; lane++) begin
          pick = $urandom_range(0, 7);
          ins = tools::set_lane(ins, lane, ($urandom_range(0, 7) == 0) ? LOAD : tools::rand_atomic(), pool[pick],
                         tools::rand32(), ($urandom_range(0, 1) == 0) ? tools::rand32() : 32'($urandom_range(0, 3)));
          // Compare values that often hit
          if (ins.op[4*lane +: 4] == CMPSWAP && mem_known[int'(pool[pick][12:0])] && $urandom_range(0, 1)) begin
            ins.d0[32*lane +: 32] = mem[int'(pool[pick][12:0])];
          end
        end
        send(ins);
      end
      quiesce();
    end

    ins = tools::blank(1, 1'b1);
    for (int i = 0; i < 8; i++) begin
      ins = tools::set_lane(ins, i, LOAD, pool[i], 32'd0, 32'd0);
    end
    send(ins);
    quiesce();
    req_gap_pct = 0;

    atomic_then_load();
    atomic_write_operands();
  endtask

  // ==========================================================================
  // QUEUES
  // ==========================================================================

  task automatic test_queues();
    int edge_commit;

    // Both queues popped every cycle
    fill_words(0, 4);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    for (int i = 0; i < 100; i++) begin
      send(tools::conflict_free(i % 2, 1'b1, 2, LOAD));
    end
    quiesce();

    // Pop of an empty queue
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    clear_underflow();
    ring_read();
    to_cycle(cycle + 2);
    pop_once[0] = 1'b1;
    wait_cycles(20);
    ring_read();
    to_cycle(cycle + 2);
    pop_once[1] = 1'b1;
    wait_cycles(20);
    ring_read();
    clear_underflow();
    ring_read();

    // Pops around the commit edge of a single entry
    for (int offset = -2; offset <= 1; offset++) begin
      quiesce();
      send(tools::conflict_free(offset & 1, 1'b1, 2, LOAD));
      while (pending[offset & 1].size() == 0) @(negedge core_clk);
      edge_commit = pending[offset & 1][0].commit_edge;
      to_cycle(edge_commit + offset);
      pop_once[offset & 1] = 1'b1;
      wait_cycles(4);
      to_cycle(cycle + 1);
      pop_once[offset & 1] = 1'b1;
      wait_cycles(10);
      ring_read();
      clear_underflow();
    end
    quiesce();

    // Paired-pop consumer with the sequencer rule, watermarks 1 and 2
    for (int watermark = 1; watermark <= 2; watermark++) begin
      ring_write(ring_mode, watermark, watermark, 1'b0, 1'b0, 1'b0);
      settle();
      wm_check = 1'b1;
      pop_policy[0] = 3;
      pop_policy[1] = 3;
      req_gap_pct = 20;
      for (int pair = 0; pair < 40; pair += watermark) begin
        for (int i = 0; i < watermark; i++) send(tools::conflict_free(0, 1'b1, 2, LOAD));
        for (int i = 0; i < watermark; i++) send(tools::conflict_free(1, 1'b1, 2, LOAD));
      end
      drain(1500);
      req_gap_pct = 0;
    end
    ring_write(ring_mode, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();
    ring_read();

    paired_pop_deadlock();
  endtask

  // ==========================================================================
  // WATERMARK
  // ==========================================================================

  task automatic test_watermark();
    int marks [5] = '{0, 1, 64, 65, 127};
    fill_words(0, 2);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    quiesce();
    watermark_zero();
    foreach (marks[i]) begin
      ring_write(ring_mode, marks[i], marks[4 - i], 1'b0, 1'b0, 1'b0);
      settle();
      check_watermark(0, marks[i], 5);
      check_watermark(1, marks[4 - i], 2);
      ring_read();
    end
  endtask

  // ==========================================================================
  // RESETS
  // ==========================================================================

  task automatic traffic_then(input int delay);
    pop_policy[0] = 2;
    pop_policy[1] = 2;
    pop_pct = 70;
    random_traffic(60, 1'b1);
    wait_cycles(delay);
  endtask

  // Ring reset with requests flowing throughout. The priority mode changes at an
  // unknown instruction, so no two lanes share a word meanwhile.
  task automatic ring_reset_in_traffic(input int hold);
    pop_policy[0] = 2;
    pop_policy[1] = 2;
    pop_pct = 70;
    background = 1'b1;
    fork
      background_traffic(1'b0);
      begin
        wait_cycles(25);
        ring_reset(hold);
        wait_cycles(20);
        background = 1'b0;
      end
    join
  endtask

  task automatic test_resets();
    instr_t ins;

    fill_words(0, 4);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    quiesce();

    // Core reset after one update: the configuration survives
    ring_write(1, 20, 30, 1'b0, 1'b0, 1'b0);
    settle();
    traffic_then(37);
    after_reset.push_back(tools::conflict_free(0, 1'b1, 2, LOAD));
    core_reset(10);
    quiesce();
    probe_mode(1);
    check_watermark(0, 20, 4);
    fill_words(0, 4);
    quiesce();

    // Core reset after two updates
    ring_write(2, 5, 3, 1'b0, 1'b0, 1'b0);
    settle();
    traffic_then(24);
    after_reset.push_back(tools::conflict_free(1, 1'b1, 2, STORE));
    core_reset(9);
    quiesce();
    probe_mode(2);
    check_watermark(1, 3, 2);
    fill_words(0, 4);
    quiesce();

    // Ring reset after two updates, in mid-traffic
    ring_reset_in_traffic(8);
    ring_read();
    settle();
    probe_mode(0);
    check_watermark(0, 64, 2);
    fill_words(0, 4);
    quiesce();

    // Ring reset after one update, in mid-traffic
    ring_write(1, 3, 3, 1'b0, 1'b0, 1'b0);
    settle();
    ring_reset_in_traffic(9);
    ring_read();
    settle();
    probe_mode(0);
    check_watermark(1, 64, 2);
    quiesce();

    // Priority mode 1 retained: sixteen stores to word 0 as the first access
    ring_write(1, 1, 1, 1'b0, 1'b0, 1'b0);
    settle();
    ins = tools::blank(0, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      ins = tools::set_lane(ins, lane, STORE, 16'd0, 32'(lane), 32'd0);
    end
    after_reset.push_back(ins);
    ins = tools::blank(0, 1'b1);
    ins = tools::set_lane(ins, 0, LOAD, 16'd0, 32'd0, 32'd0);
    after_reset.push_back(ins);
    after_reset.push_back(ins);
    core_reset(12);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    quiesce();
    if (!mem_known[0] || mem[0] != 32'd0) fail("model lost word 0 after the mode 1 stores");
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();

    // Watermark of 1 and of 0 kept through a core reset in traffic
    reload_after_reset();

    // Core reset with BIST running: no restart until bist_run is cleared and set
    bist_enter();
    wait_cycles(300);
    after_reset.push_back(tools::conflict_free(0, 1'b1, 2, STORE));
    core_reset(10);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    fill_words(0, 4);
    load_words(0, 4, 0);
    repeat (200) begin
      @(negedge core_clk);
      if (req_ready !== 1'b1 && req_fifo.size() == 0) begin
        fail("req_ready low after core reset with bist_run held");
        break;
      end
    end
    quiesce();
    bist_leave();
    bist_enter();
    bist_wait('0, 20);
    bist_leave();
    fill_words(0, 4);
    load_words(0, 4, 1);
    quiesce();

    // Ring reset with BIST running: the core returns to traffic
    bist_enter();
    wait_cycles(200);
    ring_reset(8);
    repeat (400) begin
      if (req_ready === 1'b1) break;
      @(negedge core_clk);
    end
    if (req_ready !== 1'b1) fail("req_ready not back after ring reset during BIST");
    wait_cycles(2);
    if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("queue not empty after ring reset during BIST");
    in_bist = 1'b0;
    model_flush(1'b1);
    @(posedge core_clk);
    checking = 1'b1;
    req_hold = 1'b0;
    ring_read();
    settle();
    fill_words(0, 4);
    load_words(0, 4, 0);
    quiesce();

    // Held ring words changing at the end of a core reset
    reset_reload();
  endtask

  // ==========================================================================
  // RING
  // ==========================================================================

  task automatic test_ring();
    fill_words(0, 4);
    pop_policy[0] = 2;
    pop_policy[1] = 2;
    pop_pct = 80;
    quiesce();

    // Updates in mid-traffic
    for (int i = 0; i < 4; i++) begin
      background = 1'b1;
      fork
        background_traffic(1'b0);
        begin
          ring_write((i + 1) % 4, 16 + 9 * i, 60 - 7 * i, 1'b0, 1'b0, 1'b0);
          background = 1'b0;
        end
      join
      settle();
      ring_read();
      probe_mode((i + 1) % 4 == 3 ? 0 : (i + 1) % 4);
      random_traffic(40, 1'b1);
      quiesce();
    end
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    settle();

    // An update clears an underflow flag only where its chain bit is 1
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    clear_underflow();
    to_cycle(cycle + 2);
    pop_once[0] = 1'b1;
    wait_cycles(20);
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b0);
    ring_read();
    fork
      ring_write(0, 64, 64, 1'b0, 1'b1, 1'b0);
      begin
        // Underflow B after the capture and before the update
        wait_ring(20);
        to_cycle(cycle + 1);
        pop_once[1] = 1'b1;
      end
    join
    ring_read();
    ring_write(0, 64, 64, 1'b0, 1'b0, 1'b1);
    ring_read();

    // A new underflow during the clear is kept
    pop_policy[0] = 1;
    ring_write(0, 64, 64, 1'b0, 1'b1, 1'b0);
    wait_cycles(10);
    ring_read();
    pop_policy[0] = 0;
    wait_cycles(10);
    clear_underflow();
    ring_read();
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    load_words(0, 4, 0);
    quiesce();
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  task automatic test_bist();
    // Entry with queue A full, the scheduler held and requests waiting
    fill_words(0, 2);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    quiesce();
    clear_underflow();
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    for (int i = 0; i <= DEPTH; i++) begin
      send(tools::conflict_free(0, 1'b1, 2, LOAD));
    end
    send(tools::conflict_free(1, 1'b1, 2, LOAD));
    wait_count(0, DEPTH, 400);
    wait_cycles(20);
    if (req_ready !== 1'b0) fail("req_ready high with queue A full and requests waiting");
    bist_enter();

    // Pops are ignored while the engines run
    pop_policy[0] = 2;
    pop_policy[1] = 2;
    pop_pct = 30;
    bist_wait('0, 20);
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    ring_read();
    bist_leave();
    ring_read();

    // A store and a load through queue B after the run
    send(one_lane(0, 1'b0, 0, STORE, 16'h0123, 32'h5A5A_0123));
    send(one_lane(1, 1'b1, 0, LOAD, 16'h0123, 32'd0));
    drain(100);
    expect_head(1, 512'h5A5A_0123, "load after BIST");

    // Entry with a return instruction held at watermark 0
    bist_entry_held();

    // Every word and every queue entry after the run
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    fill_words(0, 256);
    load_words(0, 128, 0);
    load_words(128, 128, 1);
    quiesce();
  endtask

  // Expects exactly the fail bit of the macro that the fault plusargs select. A
  // coupling fault from word 1 to word 0 (+coupling_bit) shows only in the
  // descending read-0, write-1 element of March C-, so its fail bit also shows
  // that this element runs all the way down to word 0.
  task automatic test_bist_fault();
    string            scope;
    string            ram;
    int               number;
    int               position;
    logic [CHAIN-1:0] expected;

    position = -1;
    if ($value$plusargs("stuck_scope=%s", scope) && $value$plusargs("stuck_ram=%s", ram)) begin
      if (scope.len() == 12 && scope.substr(0, 10) == "u_partition" && ram.len() == 7 &&
          ram.substr(0, 5) == "u_bank") begin
        number = ram.getc(6) - "0";
        position = POS_PART + 9 * (scope.getc(11) - "0") + 1 + number;
      end else if (scope.len() == 9 && scope.substr(0, 7) == "u_queue_" && ram.len() == 6 &&
                   ram.substr(0, 4) == "u_ram") begin
        number = ram.getc(5) - "0";
        position = ((scope.getc(8) == "b") ? POS_FAIL_B : POS_FAIL_A) + number;
      end
    end
    if (position < 0) begin
      fail("bist_fault needs +stuck_scope and +stuck_ram naming one bank or queue macro");
      return;
    end
    expected = '0;
    expected[position] = 1'b1;
    $display("fault in %s.%s, expecting ring position %0d", scope, ram, position);

    pop_policy[0] = 1;
    pop_policy[1] = 1;
    bist_enter();
    bist_wait(expected, 20);
    bist_leave();
    ring_read();
  endtask

  // ==========================================================================
  // WORKLOAD
  // ==========================================================================

  task automatic test_workload();
    real  window_start;
    real  window_end;
    int   stream_first;
    int   stream_accepted;
    int   low_count;
    int   first_accept;
    int   stream_cycles;
    int   loads;

    fill_words(0, 16);
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    quiesce();
    clear_underflow();

    // Prefill both queues to 64
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    for (int i = 0; i < 2 * DEPTH; i++) begin
      send(tools::conflict_free(i % 2, 1'b1, 2, LOAD));
    end
    wait_count(0, DEPTH, 400);
    wait_count(1, DEPTH, 400);
    drain(100);

    // Atomics on alternate halves to A and B in turn, both queues popped every cycle.
    // With four atomic units the halves are the even and the odd banks, because two
    // atomics on one bank pair in one pass would conflict.
    for (int i = 0; i < 140; i++) begin
      send(tools::conflict_free(i % 2, 1'b1, (UNITS == 4) ? 3 + i % 2 : i % 2, tools::rand_atomic()));
    end
    to_cycle(cycle + 1);
    stream_first = accept_index;
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    window_start = $realtime;
    low_count = DEPTH;
    repeat (108) begin
      @(negedge core_clk);
      if (int'(opa_count) < low_count) low_count = int'(opa_count);
      if (int'(opb_count) < low_count) low_count = int'(opb_count);
    end
    stream_accepted = accept_index - stream_first;
    window_end = $realtime;
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    if (low_count < 2) fail($sformatf("a queue fell to %0d entries in the window", low_count));
    $display("atomic window: %0d instructions accepted in 108 cycles, lowest count %0d",
             stream_accepted, low_count);
    drain(1000);
    ring_read();
    pop_policy[0] = 1;
    pop_policy[1] = 1;
    quiesce();

    // Sustained conflict-free loads to one queue, popped whenever it holds an entry
    pop_policy[0] = 4;
    pop_policy[1] = 4;
    loads = 100;
    first_accept = accept_edges.size();
    for (int i = 0; i < loads; i++) begin
      send(tools::conflict_free(0, 1'b1, 2, LOAD));
    end
    quiesce();
    if (accept_edges.size() - first_accept != loads) fail("load stream lost requests");
    stream_cycles = accept_edges[accept_edges.size() - 1] - accept_edges[first_accept] + 1;

    $display("FIGURE read_dwords_per_cycle %0.2f", 16.0 * loads / stream_cycles);
    $display("FIGURE atomics_per_cycle %0.2f", 16.0 * stream_accepted / 108.0);
    $display("FIGURE request_latency_cycles %0d", max_latency);
    $display("FIGURE pop_latency_cycles %0d", max_pop_latency);
    $display("FIGURE power_window_start_ns %0.1f", window_start);
    $display("FIGURE power_window_end_ns %0.1f", window_end);
  endtask
