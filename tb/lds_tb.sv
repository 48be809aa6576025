`timescale 1ns/1ps
`include "lds_params.vh"

module lds_tb;

  localparam int LANES = `LDS_LANES;
  localparam int BANKS = `LDS_BANKS;
  localparam int WORDS = 8192;
  localparam int DEPTH = `LDS_QUEUE_DEPTH;
  localparam int CHAIN = 72;
  localparam int UNITS = `LDS_ATOMIC_UNITS;
  localparam int MARCH_CYCLES = 10 * 256;  // March C- on one 256-word bank, one access a cycle
  localparam int FIRST_PASS = 2;           // earliest first pass, in edges after the accepting edge

  localparam logic [3:0] NOP = `LDS_OP_NOP;
  localparam logic [3:0] LOAD = `LDS_OP_LOAD;
  localparam logic [3:0] STORE = `LDS_OP_STORE;
  localparam logic [3:0] ADD = `LDS_OP_ADD;
  localparam logic [3:0] ADD_2X16 = `LDS_OP_ADD_2X16;
  localparam logic [3:0] MIN_I32 = `LDS_OP_MIN_I32;
  localparam logic [3:0] MAX_I32 = `LDS_OP_MAX_I32;
  localparam logic [3:0] MIN_U32 = `LDS_OP_MIN_U32;
  localparam logic [3:0] MAX_U32 = `LDS_OP_MAX_U32;
  localparam logic [3:0] MIN_2X16 = `LDS_OP_MIN_2X16;
  localparam logic [3:0] MAX_2X16 = `LDS_OP_MAX_2X16;
  localparam logic [3:0] AND = `LDS_OP_AND;
  localparam logic [3:0] OR = `LDS_OP_OR;
  localparam logic [3:0] XOR = `LDS_OP_XOR;
  localparam logic [3:0] XCHG = `LDS_OP_XCHG;
  localparam logic [3:0] CMPSWAP = `LDS_OP_CMPSWAP;

  // Ring chain positions
  localparam int POS_MODE = 0;
  localparam int POS_WM_A = 2;
  localparam int POS_WM_B = 9;
  localparam int POS_BIST = 16;
  localparam int POS_UFL_A = 17;
  localparam int POS_UFL_B = 18;
  localparam int POS_DONE = 19;
  localparam int POS_FAIL_A = 20;
  localparam int POS_FAIL_B = 28;
  localparam int POS_PART = 36;

  // ==========================================================================
  // DESIGN
  // ==========================================================================

  logic                          core_clk;
  logic                          ring_clk;
  logic                          core_rst_n;
  logic                          ring_rst_n;
  logic                          req_valid;
  logic                          req_ready;
  logic                          req_queue;
  logic                          req_return;
  logic [255:0]                  req_addr;
  logic [63:0]                   req_op;
  logic [511:0]                  req_data0;
  logic [511:0]                  req_data1;
  logic                          pop_a;
  logic                          pop_b;
  logic                          opa_valid;
  logic                          opb_valid;
  logic [511:0]                  opa_data;
  logic [511:0]                  opb_data;
  logic [6:0]                    opa_count;
  logic [6:0]                    opb_count;
  logic                          ring_shift;
  logic                          ring_capture;
  logic                          ring_update;
  logic                          ring_sdi;
  logic                          ring_sdo;
  logic                          scan_en;
  logic [`LDS_SCAN_PORTS-1:0]    scan_in;
  logic [`LDS_SCAN_PORTS-1:0]    scan_out;

  lds_top dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_queue    (req_queue),
    .req_return   (req_return),
    .req_addr     (req_addr),
    .req_op       (req_op),
    .req_data0    (req_data0),
    .req_data1    (req_data1),
    .pop_a        (pop_a),
    .pop_b        (pop_b),
    .opa_valid    (opa_valid),
    .opb_valid    (opb_valid),
    .opa_data     (opa_data),
    .opb_data     (opb_data),
    .opa_count    (opa_count),
    .opb_count    (opb_count),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // CLOCKS
  // ==========================================================================

  real core_period;
  int  cycle;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock is offset so that its edges never meet the core edges.
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // ERRORS AND WATCHDOG
  // ==========================================================================

  int    errors;
  string test_name;
  bit    trace;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d [%s] %s", $realtime, cycle, test_name, text);
    if (errors == 20) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // The longest run ends near 41 us of simulated time.
  initial begin
    #60us;
    $display("ERROR watchdog expired in [%s] at cycle %0d", test_name, cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // TYPES
  // ==========================================================================

  typedef struct packed {
    logic         queue;
    logic         ret;
    logic [255:0] addr;
    logic [63:0]  op;
    logic [511:0] d0;
    logic [511:0] d1;
  } instr_t;

  typedef struct packed {
    logic [511:0] data;
    logic [15:0]  known;
    int           serial;
    int           accept_edge;
    int           commit_edge;
    logic         exact;
    logic         bounded;               // commit no earlier than predicted
    logic         free_flow;
  } entry_t;

  // ==========================================================================
  // INSTRUCTION AND RING FUNCTIONS
  // ==========================================================================

  // Kept in a class so that Verilator emits them once instead of at every call.
  class tools;

    static function automatic logic [15:0] addr_of(input int bank, input int row);
      return {3'b000, row[7:0], bank[4:0]};
    endfunction

    static function automatic instr_t blank(input int queue, input bit ret);
      instr_t ins;
      ins = '0;
      ins.queue = queue[0];
      ins.ret = ret;
      return ins;
    endfunction

    static function automatic instr_t set_lane(input instr_t ins, input int lane, input logic [3:0] op,
                                        input logic [15:0] addr, input logic [31:0] d0,
                                        input logic [31:0] d1);
      instr_t out;
      out = ins;
      out.op[4*lane +: 4] = op;
      out.addr[16*lane +: 16] = addr;
      out.d0[32*lane +: 32] = d0;
      out.d1[32*lane +: 32] = d1;
      return out;
    endfunction

    static function automatic bit lane_active(input instr_t ins, input int lane);
      return ins.op[4*lane +: 4] != NOP && ins.addr[16*lane+13 +: 3] == 3'b000;
    endfunction

    static function automatic bit is_atomic(input logic [3:0] op);
      return op >= ADD;
    endfunction

    static function automatic logic [31:0] rand32();
      case ($urandom_range(0, 7))
        0: return 32'h0000_0000;
        1: return 32'hFFFF_FFFF;
        2: return 32'h0000_FFFF;
        3: return 32'h8000_8000;
        4: return 32'h7FFF_7FFF;
        default: return $urandom;
      endcase
    endfunction

    static function automatic logic [3:0] rand_atomic();
      return 4'($urandom_range(3, 15));
    endfunction

    static function automatic logic [3:0] rand_op();
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 3) return LOAD;
      if (pick < 5) return STORE;
      if (pick < 6) return NOP;
      return tools::rand_atomic();
    endfunction

    // Lane position in the replay priority order
    static function automatic int lane_at(input int mode, input int start, input int index);
      case (mode)
        1: return LANES - 1 - index;
        2: return (start + index) % LANES;
        default: return index;
      endcase
    endfunction

    static function automatic int clamp_wm(input int value);
      if (value < 1) return 1;
      if (value > DEPTH) return DEPTH;
      return value;
    endfunction

    static function automatic logic [31:0] atomic_result(input logic [3:0] op, input logic [31:0] old,
                                                  input logic [31:0] d0, input logic [31:0] d1);
      logic [15:0] lo;
      logic [15:0] hi;
      case (op)
        ADD: return old + d0;
        ADD_2X16: begin
          lo = old[15:0] + d0[15:0];
          hi = old[31:16] + d0[31:16];
          return {hi, lo};
        end
        MIN_I32: return ($signed(old) < $signed(d0)) ? old : d0;
        MAX_I32: return ($signed(old) > $signed(d0)) ? old : d0;
        MIN_U32: return (old < d0) ? old : d0;
        MAX_U32: return (old > d0) ? old : d0;
        MIN_2X16: begin
          lo = ($signed(old[15:0]) < $signed(d0[15:0])) ? old[15:0] : d0[15:0];
          hi = ($signed(old[31:16]) < $signed(d0[31:16])) ? old[31:16] : d0[31:16];
          return {hi, lo};
        end
        MAX_2X16: begin
          lo = ($signed(old[15:0]) > $signed(d0[15:0])) ? old[15:0] : d0[15:0];
          hi = ($signed(old[31:16]) > $signed(d0[31:16])) ? old[31:16] : d0[31:16];
          return {hi, lo};
        end
        AND: return old & d0;
        OR: return old | d0;
        XOR: return old ^ d0;
        XCHG: return d0;
        CMPSWAP: return (old == d0) ? d1 : old;
        default: return old;
      endcase
    endfunction

    // Sixteen distinct banks from the given half (0 low, 1 high, 2 any, 3 even, 4 odd)
    static function automatic instr_t conflict_free(input int queue, input bit ret, input int half,
                                             input logic [3:0] fixed_op);
      instr_t     ins;
      int         banks [32];
      int         pick;
      int         swap;
      int         span;
      logic [3:0] op;
      ins = tools::blank(queue, ret);
      span = (half == 2) ? 32 : 16;
      for (int b = 0; b < span; b++) begin
        case (half)
          1: banks[b] = b + 16;
          3: banks[b] = 2 * b;
          4: banks[b] = 2 * b + 1;
          default: banks[b] = b;
        endcase
      end
      for (int b = span - 1; b > 0; b--) begin
        pick = $urandom_range(0, b);
        swap = banks[b];
        banks[b] = banks[pick];
        banks[pick] = swap;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        op = (fixed_op == NOP) ? tools::rand_op() : fixed_op;
        ins = tools::set_lane(ins, lane, op, tools::addr_of(banks[lane], $urandom_range(0, 255)), tools::rand32(), tools::rand32());
      end
      return ins;
    endfunction

    // Lanes on a few banks and rows, so that banks and addresses collide
    static function automatic instr_t colliding(input int queue, input bit ret, input int bank_count,
                                         input int row_count, input bit atomics_only);
      instr_t ins;
      int     bank_base;
      logic [3:0] op;
      ins = tools::blank(queue, ret);
      bank_base = $urandom_range(0, 31);
      for (int lane = 0; lane < LANES; lane++) begin
        op = atomics_only ? tools::rand_atomic() : tools::rand_op();
        ins = tools::set_lane(ins, lane, op, tools::addr_of((bank_base + $urandom_range(0, bank_count - 1)) % 32,
                       $urandom_range(0, row_count - 1)), tools::rand32(), tools::rand32());
        if ($urandom_range(0, 15) == 0) begin
          ins.addr[16*lane+13 +: 3] = 3'($urandom_range(1, 7));
        end
      end
      return ins;
    endfunction

    // Sixteen lanes on distinct words with no two lanes on one address, for windows in
    // which the priority mode is not known.
    static function automatic instr_t order_free(input int queue, input bit ret);
      instr_t ins;
      ins = tools::blank(queue, ret);
      for (int lane = 0; lane < LANES; lane++) begin
        ins = tools::set_lane(ins, lane, tools::rand_op(), tools::addr_of($urandom_range(0, 3), 16*lane + $urandom_range(0, 15)),
                       tools::rand32(), tools::rand32());
      end
      return ins;
    endfunction

    static function automatic logic [CHAIN-1:0] chain_word(input int mode, input int wm_a, input int wm_b,
                                                    input bit bist, input bit clear_a, input bit clear_b);
      logic [CHAIN-1:0] word;
      word = '0;
      word[POS_MODE +: 2] = mode[1:0];
      word[POS_WM_A +: 7] = wm_a[6:0];
      word[POS_WM_B +: 7] = wm_b[6:0];
      word[POS_BIST] = bist;
      word[POS_UFL_A] = clear_a;
      word[POS_UFL_B] = clear_b;
      return word;
    endfunction

    // Lists the chain positions that differ where care is set.
    static function automatic string chain_errors(input logic [CHAIN-1:0] word, input logic [CHAIN-1:0] expected,
                                           input logic [CHAIN-1:0] care);
      string text;
      text = "";
      for (int position = 0; position < CHAIN; position++) begin
        if (care[position] && word[position] !== expected[position]) begin
          text = {text, $sformatf(" %0d:%b/%b", position, word[position], expected[position])};
        end
      end
      return text;
    endfunction

  endclass

  // ==========================================================================
  // REFERENCE MODEL STATE
  // ==========================================================================

  logic [31:0] mem [WORDS];
  bit          mem_known [WORDS];

  entry_t      pending [2][$];       // accepted, not yet committed
  entry_t      committed [2][$];     // committed, not yet popped
  int          touched [$];          // words written since the last quiet point

  // Working configuration as the scheduler applies it
  int          mode_now;
  int          mode_alt;
  bit          mode_uncertain;
  int          wm_now [2];
  int          accept_index;         // instructions accepted since core reset
  int          serial_count;

  // Scheduler timing model
  int          sched_last_edge;
  int          bank_atomic_edge [BANKS];
  bit          timing_exact;

  // Ring registers and status
  logic [1:0]  ring_mode;
  logic [6:0]  ring_wm [2];
  logic        ring_bist;
  int          underflow [2];        // 0, 1, or -1 when unknown

  // Checking state
  bit          checking;
  bit          in_bist;
  int          bist_set_cycle;       // core cycle just after the update that set bist_run
  bit          wm_check;
  bit          pop_pipe1 [2];
  bit          pop_pipe2 [2];
  entry_t      pop_entry1 [2];
  entry_t      pop_entry2 [2];
  int          pop_cycle1 [2];
  int          pop_cycle2 [2];

  // Accepted instructions not yet started, for the req_ready rule
  int          held_accept [$];
  int          held_start [$];
  bit          held_exact [$];

  // Statistics
  int          accept_edges [$];
  int          commit_edges [2][$];
  int          max_latency;
  int          max_pop_latency;
  int          commits_total;
  int          lanes_checked;

  // ==========================================================================
  // STIMULUS STATE
  // ==========================================================================

  instr_t      req_fifo [$];
  bit          req_hold;             // drive nothing while set
  int          req_gap_pct;
  int          pop_policy [2];       // 0 none, 1 every cycle, 2 random, 3 paired, 4 when not empty
  int          pop_pct;
  bit          pop_once [2];

  // ==========================================================================
  // FUNCTIONAL MODEL
  // ==========================================================================

  task automatic run_lanes(input instr_t ins, input int mode, input int start,
                           output logic [511:0] data, output logic [15:0] known);
    int          lane;
    int          word;
    logic [3:0]  op;
    logic [31:0] old;
    logic [31:0] d0;
    logic [31:0] d1;
    bit          old_known;

    data = '0;
    known = '1;
    for (int index = 0; index < LANES; index++) begin
      lane = tools::lane_at(mode, start, index);
      if (tools::lane_active(ins, lane)) begin
        op = ins.op[4*lane +: 4];
        word = int'(ins.addr[16*lane +: 13]);
        d0 = ins.d0[32*lane +: 32];
        d1 = ins.d1[32*lane +: 32];
        old = mem[word];
        old_known = mem_known[word];
        if (op == LOAD) begin
          data[32*lane +: 32] = old;
          known[lane] = old_known;
        end else if (op == STORE) begin
          mem[word] = d0;
          mem_known[word] = 1'b1;
        end else begin
          data[32*lane +: 32] = old;
          known[lane] = old_known;
          mem[word] = tools::atomic_result(op, old, d0, d1);
          mem_known[word] = old_known || op == XCHG;
        end
      end
    end
  endtask

  // Where the scheduler may apply either of two priority modes, lanes and words whose
  // outcome differs between them are left unknown.
  task automatic execute(input instr_t ins, input int start,
                         output logic [511:0] data, output logic [15:0] known);
    logic [31:0]  saved [LANES];
    bit           saved_known [LANES];
    logic [31:0]  first_value [LANES];
    bit           first_known [LANES];
    logic [511:0] alt_data;
    logic [15:0]  alt_known;
    int           word;

    for (int lane = 0; lane < LANES; lane++) begin
      word = int'(ins.addr[16*lane +: 13]);
      if (tools::lane_active(ins, lane) && ins.op[4*lane +: 4] != LOAD) begin
        touched.push_back(word);
      end
    end

    if (!mode_uncertain || mode_alt == mode_now) begin
      run_lanes(ins, mode_now, start, data, known);
      return;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      word = int'(ins.addr[16*lane +: 13]);
      saved[lane] = mem[word];
      saved_known[lane] = mem_known[word];
    end
    run_lanes(ins, mode_now, start, data, known);
    for (int lane = 0; lane < LANES; lane++) begin
      word = int'(ins.addr[16*lane +: 13]);
      first_value[lane] = mem[word];
      first_known[lane] = mem_known[word];
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      word = int'(ins.addr[16*lane +: 13]);
      mem[word] = saved[lane];
      mem_known[word] = saved_known[lane];
    end
    run_lanes(ins, mode_alt, start, alt_data, alt_known);
    for (int lane = 0; lane < LANES; lane++) begin
      word = int'(ins.addr[16*lane +: 13]);
      if (mem[word] != first_value[lane] || !first_known[lane]) begin
        mem_known[word] = 1'b0;
      end
      if (alt_data[32*lane +: 32] != data[32*lane +: 32] || !alt_known[lane]) begin
        known[lane] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // TIMING MODEL
  // ==========================================================================

  // Returns the edge of the last pass. Every bank grants its first pending lane in
  // priority order unless it granted an atomic at the previous edge. With four atomic
  // units only the earlier of two atomics on one bank pair is granted.
  function automatic int schedule(input instr_t ins, input int mode, input int start,
                                  input int first_edge);
    logic [15:0] lanes_left;
    int          order [LANES];
    int          lane_bank [LANES];
    bit          lane_atomic [LANES];
    int          candidate [BANKS];
    int          rank [BANKS];
    int          edge_now;
    int          lane;
    int          bank;

    for (int i = 0; i < LANES; i++) begin
      lanes_left[i] = tools::lane_active(ins, i);
      order[i] = tools::lane_at(mode, start, i);
      lane_bank[i] = int'(ins.addr[16*i +: 5]);
      lane_atomic[i] = tools::is_atomic(ins.op[4*i +: 4]);
    end
    edge_now = first_edge - 1;
    while (edge_now < first_edge || lanes_left != '0) begin
      edge_now++;
      for (int b = 0; b < BANKS; b++) begin
        candidate[b] = -1;
        rank[b] = LANES;
      end
      for (int index = 0; index < LANES; index++) begin
        lane = order[index];
        bank = lane_bank[lane];
        if (lanes_left[lane] && candidate[bank] < 0 && bank_atomic_edge[bank] != edge_now - 1) begin
          candidate[bank] = lane;
          rank[bank] = index;
        end
      end
      if (UNITS == 4) begin
        for (int b = 0; b < BANKS; b += 2) begin
          if (candidate[b] >= 0 && candidate[b + 1] >= 0 && lane_atomic[candidate[b]] &&
              lane_atomic[candidate[b + 1]]) begin
            if (rank[b] < rank[b + 1]) candidate[b + 1] = -1;
            else candidate[b] = -1;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (candidate[b] >= 0) begin
          lanes_left[candidate[b]] = 1'b0;
          if (lane_atomic[candidate[b]]) begin
            bank_atomic_edge[b] = edge_now;
          end
        end
      end
    end
    return edge_now;
  endfunction

  // ==========================================================================
  // ACCEPT
  // ==========================================================================

  task automatic model_accept(input instr_t ins, input int accept_edge);
    entry_t entry;
    int     start;
    int     first_edge;
    int     last_edge;
    int     queue;
    int     mode_timing;

    queue = int'(ins.queue);
    start = accept_index % LANES;
    accept_index++;

    entry = '0;
    execute(ins, start, entry.data, entry.known);

    // A return instruction that might meet its watermark could stall, so nothing
    // after it is timed exactly until the next quiet point.
    if (ins.ret && committed[queue].size() + pending[queue].size() + 1 >= tools::clamp_wm(wm_now[queue])) begin
      timing_exact = 1'b0;
    end
    if (mode_uncertain) begin
      timing_exact = 1'b0;
    end

    first_edge = accept_edge + FIRST_PASS;
    if (sched_last_edge + 1 > first_edge) begin
      first_edge = sched_last_edge + 1;
    end
    mode_timing = (mode_now == 3) ? 0 : mode_now;
    last_edge = schedule(ins, mode_timing, start, first_edge);
    sched_last_edge = last_edge;
    held_accept.push_back(accept_edge);
    held_start.push_back(first_edge);
    held_exact.push_back(timing_exact);
    accept_edges.push_back(accept_edge);

    if (trace) begin
      $display("accept edge %0d k %0d mode %0d%s queue %0d return %0d first pass %0d last %0d exact %0d counts %0d %0d",
               accept_edge, accept_index - 1, mode_timing, mode_uncertain ? "?" : "", queue, ins.ret,
               first_edge, last_edge, timing_exact, opa_count, opb_count);
      for (int lane = 0; lane < LANES; lane++) begin
        $write(" %0d:%0d/%0d", lane, ins.op[4*lane +: 4], ins.addr[16*lane +: 5]);
      end
      $write("\n");
    end
    if (ins.ret) begin
      serial_count++;
      entry.serial = serial_count;
      entry.accept_edge = accept_edge;
      entry.commit_edge = last_edge + 7;
      entry.exact = timing_exact;
      entry.bounded = !mode_uncertain;
      entry.free_flow = timing_exact && first_edge == accept_edge + FIRST_PASS && last_edge == first_edge;
      pending[queue].push_back(entry);
    end
  endtask

  // ==========================================================================
  // CORE CYCLE
  // ==========================================================================

  task automatic drive_request(input instr_t ins, input bit valid);
    req_valid = valid;
    req_queue = ins.queue;
    req_return = ins.ret;
    req_addr = ins.addr;
    req_op = ins.op;
    req_data0 = ins.d0;
    req_data1 = ins.d1;
  endtask

  task automatic check_pops(input int queue, input logic valid, input logic [511:0] data);
    entry_t entry;
    if (valid !== pop_pipe2[queue]) begin
      fail($sformatf("queue %s valid %b, expected %b", queue ? "B" : "A", valid, pop_pipe2[queue]));
      return;
    end
    if (!pop_pipe2[queue]) return;
    entry = pop_entry2[queue];
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_checked += int'(entry.known[lane]);
      if (entry.known[lane] && data[32*lane +: 32] !== entry.data[32*lane +: 32]) begin
        fail($sformatf("queue %s entry %0d lane %0d: %h, expected %h", queue ? "B" : "A",
                       entry.serial, lane, data[32*lane +: 32], entry.data[32*lane +: 32]));
      end
    end
    if (cycle - pop_cycle2[queue] > max_pop_latency) begin
      max_pop_latency = cycle - pop_cycle2[queue];
    end
  endtask

  task automatic observe_count(input int queue, input int count);
    entry_t entry;
    int     new_commits;

    new_commits = count - committed[queue].size();
    if (new_commits < 0 || new_commits > 1 || (new_commits == 1 && pending[queue].size() == 0)) begin
      fail($sformatf("queue %s count %0d, expected %0d or one more (%0d uncommitted)",
                     queue ? "B" : "A", count, committed[queue].size(), pending[queue].size()));
      checking = 1'b0;
      return;
    end
    if (new_commits == 1) begin
      entry = pending[queue].pop_front();
      if (entry.bounded && entry.commit_edge > cycle) begin
        fail($sformatf("queue %s entry %0d committed at edge %0d, before edge %0d", queue ? "B" : "A",
                       entry.serial, cycle, entry.commit_edge));
      end else if (entry.exact && entry.commit_edge != cycle) begin
        fail($sformatf("queue %s entry %0d committed at edge %0d, expected %0d", queue ? "B" : "A",
                       entry.serial, cycle, entry.commit_edge));
      end
      if (entry.free_flow && cycle - entry.accept_edge > max_latency) begin
        max_latency = cycle - entry.accept_edge;
      end
      commit_edges[queue].push_back(cycle);
      if (trace) $display("commit edge %0d queue %0d entry %0d", cycle, queue, entry.serial);
      commits_total++;
      committed[queue].push_back(entry);
    end
    if (pending[queue].size() > 0 && pending[queue][0].exact && pending[queue][0].commit_edge < cycle) begin
      fail($sformatf("queue %s entry %0d not committed at edge %0d", queue ? "B" : "A",
                     pending[queue][0].serial, pending[queue][0].commit_edge));
      pending[queue][0].exact = 1'b0;
    end
    if (wm_check && count > tools::clamp_wm(wm_now[queue])) begin
      fail($sformatf("queue %s holds %0d entries over watermark %0d", queue ? "B" : "A", count,
                     wm_now[queue]));
    end
  endtask

  task automatic decide_pop(input int queue, output bit pop);
    pop = 1'b0;
    case (pop_policy[queue])
      1: pop = 1'b1;
      2: pop = $urandom_range(0, 99) < pop_pct;
      3: pop = opa_count != 0 && opb_count != 0;
      4: pop = (queue ? opb_count : opa_count) != 0;
      default: pop = 1'b0;
    endcase
    if (pop_once[queue]) begin
      pop = 1'b1;
      pop_once[queue] = 1'b0;
    end
  endtask

  // req_ready is low exactly when two instructions accepted at earlier edges wait to start.
  task automatic check_ready();
    int  held;
    bit  known;
    while (held_start.size() > 0 && held_start[0] <= cycle) begin
      void'(held_accept.pop_front());
      void'(held_start.pop_front());
      void'(held_exact.pop_front());
    end
    held = 0;
    known = 1'b1;
    foreach (held_accept[i]) begin
      if (held_accept[i] < cycle) begin
        held++;
        known &= held_exact[i];
      end
    end
    if (timing_exact && known && req_ready !== (held < 2)) begin
      fail($sformatf("req_ready %b with %0d instructions waiting to start", req_ready, held));
    end
  endtask

  task automatic core_cycle();
    int   counts [2];
    bit   pops [2];
    bit   pop_valid;

    counts[0] = int'(opa_count);
    counts[1] = int'(opb_count);

    // Outputs against the model
    if (checking) begin
      check_pops(0, opa_valid, opa_data);
      check_pops(1, opb_valid, opb_data);
      observe_count(0, counts[0]);
      observe_count(1, counts[1]);
      check_ready();
      if (checking && commit_edges[0].size() > 0 && commit_edges[1].size() > 0 &&
          commit_edges[0][$] == cycle && commit_edges[1][$] == cycle) begin
        fail("both queues committed at one edge");
      end
    end else if (in_bist) begin
      if (req_ready !== 1'b0) fail("req_ready high during BIST");
      if (opa_valid !== 1'b0 || opb_valid !== 1'b0) fail("operand valid during BIST");
      if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("queue not empty during BIST");
    end

    // Request link
    if (req_hold) begin
      drive_request('0, 1'b0);
    end else if (req_fifo.size() > 0 && $urandom_range(0, 99) >= req_gap_pct) begin
      drive_request(req_fifo[0], 1'b1);
      if (req_ready === 1'b1) begin
        if (checking) begin
          model_accept(req_fifo[0], cycle + 1);
        end
        void'(req_fifo.pop_front());
      end
    end else begin
      drive_request('0, 1'b0);
      req_addr = {8{$urandom}};
      req_op = {2{$urandom}};
    end

    // Pops
    for (int queue = 0; queue < 2; queue++) begin
      decide_pop(queue, pops[queue]);
      pop_valid = pops[queue] && counts[queue] > 0 && checking;
      if (pops[queue] && counts[queue] == 0 && checking) begin
        underflow[queue] = 1;
      end
      pop_pipe2[queue] = pop_pipe1[queue];
      pop_entry2[queue] = pop_entry1[queue];
      pop_cycle2[queue] = pop_cycle1[queue];
      pop_pipe1[queue] = pop_valid;
      pop_cycle1[queue] = cycle;
      if (pop_valid) begin
        if (committed[queue].size() == 0) begin
          fail($sformatf("queue %s popped with nothing committed", queue ? "B" : "A"));
          pop_pipe1[queue] = 1'b0;
        end else begin
          pop_entry1[queue] = committed[queue].pop_front();
        end
      end
    end
    pop_a = pops[0];
    pop_b = pops[1];
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      core_cycle();
    end
  end

  // ==========================================================================
  // MODEL CONTROL
  // ==========================================================================

  // Drops every expectation, as after a reset or a BIST entry.
  task automatic model_flush(input bit forget_all);
    pending[0].delete();
    pending[1].delete();
    committed[0].delete();
    committed[1].delete();
    for (int queue = 0; queue < 2; queue++) begin
      pop_pipe1[queue] = 1'b0;
      pop_pipe2[queue] = 1'b0;
    end
    if (forget_all) begin
      for (int word = 0; word < WORDS; word++) begin
        mem_known[word] = 1'b0;
      end
    end else begin
      foreach (touched[i]) begin
        mem_known[touched[i]] = 1'b0;
      end
    end
    touched.delete();
    held_accept.delete();
    held_start.delete();
    held_exact.delete();
    for (int b = 0; b < BANKS; b++) begin
      bank_atomic_edge[b] = -10;
    end
    sched_last_edge = 0;
    timing_exact = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit idle_now();
    return req_fifo.size() == 0 && !req_valid && pending[0].size() == 0 && pending[1].size() == 0;
  endfunction

  // Waits until every request is accepted, committed and popped as the pop policy allows.
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!(idle_now() && cycle > sched_last_edge + 12) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no drain within %0d cycles: %0d to send, %0d/%0d uncommitted", limit,
                     req_fifo.size(), pending[0].size(), pending[1].size()));
      req_fifo.delete();
    end
    @(negedge core_clk);
  endtask

  // Drains, then empties both queues with pops and restarts exact timing.
  task automatic quiesce();
    int saved [2];
    saved = pop_policy;
    drain(4000);
    pop_policy[0] = 4;
    pop_policy[1] = 4;
    wait_cycles(4);
    repeat (200) begin
      if (committed[0].size() == 0 && committed[1].size() == 0 && !pop_pipe1[0] && !pop_pipe1[1]
          && !pop_pipe2[0] && !pop_pipe2[1]) break;
      @(negedge core_clk);
    end
    pop_policy = saved;
    @(negedge core_clk);
    touched.delete();
    if (!mode_uncertain) begin
      timing_exact = 1'b1;
    end
  endtask

  task automatic send(input instr_t ins);
    req_fifo.push_back(ins);
  endtask

  // ==========================================================================
  // RING
  // ==========================================================================

  logic [CHAIN-1:0] chain_read;
  bit               status_check;    // BIST status fields are known
  int               underflow_captured [2];
  bit               capture_now;     // capture at the first ring edge, as after a reset
  logic [CHAIN-1:0] status_expected;

  function automatic logic [CHAIN-1:0] chain_keep();
    return tools::chain_word(ring_mode, ring_wm[0], ring_wm[1], ring_bist, 1'b0, 1'b0);
  endfunction

  task automatic check_chain(input logic [CHAIN-1:0] word);
    logic [CHAIN-1:0] expected;
    logic [CHAIN-1:0] care;
    string            text;
    expected = status_expected;
    care = status_check ? '1 : '0;
    expected[POS_MODE +: 2] = ring_mode;
    expected[POS_WM_A +: 7] = ring_wm[0];
    expected[POS_WM_B +: 7] = ring_wm[1];
    expected[POS_BIST] = ring_bist;
    care[POS_BIST:0] = '1;
    for (int queue = 0; queue < 2; queue++) begin
      expected[POS_UFL_A + queue] = underflow_captured[queue] > 0;
      care[POS_UFL_A + queue] = underflow_captured[queue] >= 0;
    end
    text = tools::chain_errors(word, expected, care);
    if (text != "") fail({"ring read-back differs at position:seen/expected", text});
  endtask

  // One transfer: optional capture, a full shift that reads the chain while loading the
  // new word, and an optional update. A capture waits four ring cycles first, because
  // status reaches the ring through a synchronizer.
  task automatic ring_transfer(input logic [CHAIN-1:0] word, input bit capture, input bit update,
                               input bit check);
    @(negedge ring_clk);
    if (capture) begin
      if (!capture_now) wait_ring(4);
      underflow_captured = underflow;
      ring_capture = 1'b1;
      @(negedge ring_clk);
      ring_capture = 1'b0;
    end
    for (int position = CHAIN - 1; position >= 0; position--) begin
      chain_read[position] = ring_sdo;
      ring_sdi = word[position];
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
    if (check) begin
      check_chain(chain_read);
    end
    if (update) ring_apply(word);
  endtask

  // Update at the next ring edge, called at a falling edge with word in the chain. The
  // core takes bist_run within 5 core cycles of the update edge, so checks that depend
  // on it change at that edge.
  task automatic ring_apply(input logic [CHAIN-1:0] word);
    if (word[POS_BIST] && !ring_bist) checking = 1'b0;
    if (!word[POS_BIST] && ring_bist) in_bist = 1'b0;
    ring_update = 1'b1;
    if (trace) $display("ring update at cycle %0d: %h", cycle, word[POS_BIST:0]);
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_mode = word[POS_MODE +: 2];
    ring_wm[0] = word[POS_WM_A +: 7];
    ring_wm[1] = word[POS_WM_B +: 7];
    ring_bist = word[POS_BIST];
  endtask

  task automatic ring_read();
    ring_transfer(chain_keep(), 1'b1, 1'b0, 1'b1);
  endtask

  // Writes the ring and waits until the core has taken the new configuration. Priority
  // changes are uncertain for instructions near the update, so the model allows both.
  task automatic ring_write(input int mode, input int wm_a, input int wm_b, input bit bist,
                            input bit clear_a, input bit clear_b);
    int next_mode;
    next_mode = (mode == 3) ? 0 : mode;
    if (next_mode != mode_now) begin
      mode_alt = next_mode;
      mode_uncertain = 1'b1;
      timing_exact = 1'b0;
    end
    if (wm_a < tools::clamp_wm(wm_now[0]) || wm_b < tools::clamp_wm(wm_now[1])) begin
      timing_exact = 1'b0;
      wm_check = 1'b0;
    end
    ring_transfer(tools::chain_word(mode, wm_a, wm_b, bist, clear_a, clear_b), 1'b1, 1'b1, 1'b1);
    if (clear_a) underflow[0] = 0;
    if (clear_b) underflow[1] = 0;
    wait_cycles(30);
    wm_now[0] = wm_a;
    wm_now[1] = wm_b;
    if (mode_uncertain) begin
      mode_now = next_mode;
      mode_alt = next_mode;
    end
  endtask

  // After an update the old mode may still apply to instructions that were waiting, so
  // exact outcomes return only once the pipeline has emptied.
  task automatic settle();
    quiesce();
    mode_uncertain = 1'b0;
    timing_exact = 1'b1;
  endtask

  task automatic clear_underflow();
    ring_write(ring_mode, ring_wm[0], ring_wm[1], ring_bist, 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // RESETS
  // ==========================================================================

  instr_t after_reset [$];           // requests waiting on the link as a reset ends

  // Core reset for hold cycles. R is the first edge that samples the pin low and H the
  // first that samples it high. Traffic stops at the pin, pops run while the reset
  // holds, and the requests in after_reset wait on the link from the release.
  task automatic core_reset(input int hold);
    req_hold = 1'b1;
    checking = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (trace) $display("core reset at cycle %0d", cycle);
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    wait_cycles(3);
    for (int i = 2; i < hold; i++) begin
      if (req_ready !== 1'b0) fail("req_ready high during core reset");
      if (opa_valid !== 1'b0 || opb_valid !== 1'b0) fail("operand valid during core reset");
      if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("queue not empty during core reset");
      pop_policy[0] = 2;
      pop_policy[1] = 2;
      @(negedge core_clk);
    end
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    req_fifo.delete();
    model_flush(in_bist);
    in_bist = 1'b0;
    accept_index = 0;
    underflow[0] = 0;
    underflow[1] = 0;
    status_expected = '0;
    status_check = 1'b1;
    while (after_reset.size() > 0) begin
      req_fifo.push_back(after_reset.pop_front());
    end
    core_rst_n = 1'b1;
    checking = 1'b1;
    req_hold = 1'b0;

    // req_ready rises at H+2
    for (int i = 0; i < 2; i++) begin
      @(negedge core_clk);
      if (req_ready !== 1'b0) fail($sformatf("req_ready high at H+%0d", i));
    end
    @(negedge core_clk);
    if (req_ready !== 1'b1) fail("req_ready low at H+2");
  endtask

  // Ring reset for hold ring cycles, returning in time for a capture at H+3, the first
  // ring edge after the reset. The capture reads the reset values.
  task automatic ring_reset(input int hold);
    bit saved_check;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    if (trace) $display("ring reset at cycle %0d", cycle);
    if (ring_bist) begin
      in_bist = 1'b0;
      status_expected[POS_DONE] = 1'b0;
      for (int part = 0; part < 4; part++) begin
        status_expected[POS_PART + 9*part] = 1'b0;
      end
    end
    if (mode_now != 0) begin
      mode_alt = 0;
      mode_uncertain = 1'b1;
    end
    timing_exact = 1'b0;
    wm_check = 1'b0;
    wait_ring(hold);
    ring_rst_n = 1'b1;
    ring_mode = 2'd0;
    ring_wm[0] = 7'd64;
    ring_wm[1] = 7'd64;
    ring_bist = 1'b0;
    wait_ring(2);

    // First ring access; status synchronizers restart with the ring
    capture_now = 1'b1;
    ring_transfer(chain_keep(), 1'b1, 1'b0, 1'b0);
    capture_now = 1'b0;
    underflow_captured[0] = -1;
    underflow_captured[1] = -1;
    saved_check = status_check;
    status_check = 1'b0;
    check_chain(chain_read);
    status_check = saved_check;

    wait_cycles(10);
    mode_now = 0;
    mode_alt = 0;
    wm_now[0] = 64;
    wm_now[1] = 64;
  endtask

  // ==========================================================================
  // BIST CONTROL
  // ==========================================================================

  // Sets bist_run. Within 5 core cycles of the update req_ready falls, and within 48
  // both queues are empty. A request left on the link stays there until the BIST ends.
  task automatic bist_enter();
    ring_transfer(tools::chain_word(ring_mode, ring_wm[0], ring_wm[1], 1'b1, 1'b0, 1'b0), 1'b1, 1'b1, 1'b1);
    checking = 1'b0;
    bist_set_cycle = cycle;
    for (int i = 0; i < 48; i++) begin
      if (i >= 7 && req_ready !== 1'b0) begin
        fail($sformatf("req_ready high %0d core cycles after bist_run was set", i));
        break;
      end
      @(negedge core_clk);
    end
    if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("queue not empty 48 cycles after bist_run was set");
    req_hold = 1'b1;
    model_flush(1'b1);
    status_check = 1'b0;
    in_bist = 1'b1;
  endtask

  // Polls the done bits through the ring and checks the fail bits. No bank run can
  // end before March C- has made every access, so polls captured earlier must see
  // every done bit low. The capture lags the call by at most six ring cycles.
  task automatic bist_wait(input logic [CHAIN-1:0] expected_fails, input int polls);
    bit done;
    bit early;
    done = 1'b0;
    for (int poll = 0; poll < polls && !done; poll++) begin
      wait_cycles(500);
      early = cycle + 60 < bist_set_cycle + MARCH_CYCLES - 20;
      ring_transfer(chain_keep(), 1'b1, 1'b0, 1'b0);
      done = chain_read[POS_DONE] === 1'b1;
      for (int part = 0; part < 4; part++) begin
        if (chain_read[POS_PART + 9*part] !== 1'b1) done = 1'b0;
        if (early && chain_read[POS_PART + 9*part] !== 1'b0) begin
          fail($sformatf("partition %0d BIST done %b before March C- can end", part, chain_read[POS_PART + 9*part]));
        end
      end
      if (early && chain_read[POS_DONE] !== 1'b0) fail("BIST done before March C- can end");
    end
    if (!done) begin
      fail($sformatf("BIST not done after %0d polls", polls));
      return;
    end
    status_expected = expected_fails;
    status_expected[POS_DONE] = 1'b1;
    for (int part = 0; part < 4; part++) begin
      status_expected[POS_PART + 9*part] = 1'b1;
    end
    status_check = 1'b1;
    check_chain(chain_read);
    $display("BIST done at %0.1f ns, status %h", $realtime, chain_read[CHAIN-1:POS_DONE]);
  endtask

  // Clears bist_run. req_ready rises within 8 core cycles with both queues empty, and
  // the done bits fall while the fail bits stay.
  task automatic bist_leave();
    int waited;
    ring_transfer(tools::chain_word(ring_mode, ring_wm[0], ring_wm[1], 1'b0, 1'b0, 1'b0), 1'b1, 1'b1, 1'b1);
    in_bist = 1'b0;
    waited = 0;
    while (req_ready !== 1'b1 && waited < 9) begin
      @(negedge core_clk);
      waited++;
    end
    if (req_ready !== 1'b1) fail("req_ready not back within 8 cycles of clearing bist_run");
    if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("queue not empty after BIST");
    model_flush(1'b1);
    status_expected[POS_DONE] = 1'b0;
    for (int part = 0; part < 4; part++) begin
      status_expected[POS_PART + 9*part] = 1'b0;
    end
    @(posedge core_clk);
    checking = 1'b1;
    req_hold = 1'b0;
    wait_cycles(30);
  endtask

  // ==========================================================================
  // TRAFFIC
  // ==========================================================================

  // Stores known data to a block of words through conflict-free instructions.
  task automatic fill_words(input int first_row, input int rows);
    instr_t ins;
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int half = 0; half < 2; half++) begin
        ins = tools::blank(0, 1'b0);
        for (int lane = 0; lane < LANES; lane++) begin
          ins = tools::set_lane(ins, lane, STORE, tools::addr_of(16*half + lane, row), tools::rand32(), 32'd0);
        end
        send(ins);
      end
    end
  endtask

  // Loads a block of words back through one queue.
  task automatic load_words(input int first_row, input int rows, input int queue);
    instr_t ins;
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int half = 0; half < 2; half++) begin
        ins = tools::blank(queue, 1'b1);
        for (int lane = 0; lane < LANES; lane++) begin
          ins = tools::set_lane(ins, lane, LOAD, tools::addr_of(16*half + lane, row), 32'd0, 32'd0);
        end
        send(ins);
      end
    end
  endtask

  // Sixteen stores to one word, lane i writing value base + i, then a load of it.
  task automatic colliding_stores(input logic [15:0] addr, input logic [31:0] base, input int queue);
    instr_t ins;
    ins = tools::blank(queue, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      ins = tools::set_lane(ins, lane, STORE, addr, base + lane, 32'd0);
    end
    send(ins);
    ins = tools::blank(queue, 1'b1);
    ins = tools::set_lane(ins, 0, LOAD, addr, 32'd0, 32'd0);
    send(ins);
  endtask

  // Sixteen colliding stores and a load of their word. The load, checked against the
  // model, shows which lane was served last.
  task automatic probe_mode(input int expected_mode);
    logic [31:0] base;
    if (mode_now != expected_mode || mode_uncertain) begin
      fail($sformatf("bench expected mode %0d, model holds %0d", expected_mode, mode_now));
    end
    base = 32'hC0DE_0000 + 32'($urandom_range(0, 255)) * 16;
    colliding_stores(tools::addr_of($urandom_range(0, 31), $urandom_range(0, 255)), base, $urandom_range(0, 1));
    quiesce();
  endtask

  // ==========================================================================
  // TESTS
  // ==========================================================================

  `include "lds_tb_tests.sv"
  `include "lds_tb_cases.sv"

  // ==========================================================================
  // MAIN
  // ==========================================================================

  initial begin
    errors = 0;
    test_name = "reset";
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_queue = 1'b0;
    req_return = 1'b0;
    req_addr = '0;
    req_op = '0;
    req_data0 = '0;
    req_data1 = '0;
    pop_a = 1'b0;
    pop_b = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_sdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_hold = 1'b1;
    background = 1'b0;
    capture_now = 1'b0;
    underflow_captured[0] = 0;
    underflow_captured[1] = 0;
    req_gap_pct = 0;
    pop_policy[0] = 0;
    pop_policy[1] = 0;
    pop_pct = 50;
    pop_once[0] = 1'b0;
    pop_once[1] = 1'b0;
    checking = 1'b0;
    in_bist = 1'b0;
    wm_check = 1'b1;
    status_check = 1'b1;
    status_expected = '0;
    mode_now = 0;
    mode_alt = 0;
    mode_uncertain = 1'b0;
    wm_now[0] = 64;
    wm_now[1] = 64;
    ring_mode = 2'd0;
    ring_wm[0] = 7'd64;
    ring_wm[1] = 7'd64;
    ring_bist = 1'b0;
    underflow[0] = 0;
    underflow[1] = 0;
    serial_count = 0;
    max_latency = 0;
    max_pop_latency = 0;
    commits_total = 0;
    lanes_checked = 0;
    accept_index = 0;
    for (int queue = 0; queue < 2; queue++) begin
      pop_pipe1[queue] = 1'b0;
      pop_pipe2[queue] = 1'b0;
      pop_entry1[queue] = '0;
      pop_entry2[queue] = '0;
      pop_cycle1[queue] = 0;
      pop_cycle2[queue] = 0;
    end
    for (int word = 0; word < WORDS; word++) begin
      mem[word] = '0;
      mem_known[word] = 1'b0;
    end
    model_flush(1'b1);

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end

    // Power-on reset of both domains
    wait_ring(12);
    @(negedge core_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) begin
      if (req_ready === 1'b1) break;
      @(negedge core_clk);
    end
    if (req_ready !== 1'b1) fail("req_ready not high after power-on reset");
    if (opa_count !== 7'd0 || opb_count !== 7'd0) fail("queue not empty after power-on reset");
    wait_ring(3);
    checking = 1'b1;
    req_hold = 1'b0;
    timing_exact = 1'b0;
    ring_read();
    pop_policy[0] = 4;
    pop_policy[1] = 4;
    fill_words(0, 256);
    quiesce();
    pop_policy[0] = 0;
    pop_policy[1] = 0;

    case (test_name)
      "basic": test_basic();
      "conflict": test_conflict();
      "atomics": test_atomics();
      "queues": test_queues();
      "watermark": test_watermark();
      "resets": test_resets();
      "reset_reload": reset_reload();
      "ring": test_ring();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(4000);
    wait_cycles(20);
    if (errors == 0) begin
      $display("%s: %0d entries committed, %0d lanes compared, done at %0.1f ns", test_name, commits_total,
               lanes_checked, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
