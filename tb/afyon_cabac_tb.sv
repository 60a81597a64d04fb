// Afyon-CABAC top-level testbench
`timescale 1ns/1ps

module afyon_cabac_tb;

  localparam int THREADS = 18;
  localparam int CONTROL = 16;
  localparam int REGPORT = 17;
  localparam int MAX_OPS = 16384;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_COMMITS = 2048;
  localparam int MAX_TEXT = 8192;
  localparam int MAX_BARRIERS = 256;
  localparam int QUEUE = 64;
  localparam int NO_BEAT = -1;
  localparam int NEVER = 32'h7FFFFFFF;
  localparam real CLK_REG_HALF_NS = 2.5;
  localparam real CLK_REG_PHASE_NS = 1.313;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DELAY = 8'h01;
  localparam logic [7:0] OP_BARRIER = 8'h02;
  localparam logic [7:0] OP_PRINT = 8'h03;
  localparam logic [7:0] OP_SEND = 8'h10;
  localparam logic [7:0] OP_SEND_TRY = 8'h11;
  localparam logic [7:0] OP_EXPECT_BLOCKED = 8'h12;
  localparam logic [7:0] OP_WAIT_CMT = 8'h13;
  localparam logic [7:0] OP_WAIT_RES = 8'h14;
  localparam logic [7:0] OP_WAIT_INFLIGHT = 8'h15;
  localparam logic [7:0] OP_CHECK_NORES = 8'h16;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h17;
  localparam logic [7:0] OP_WAIT_TAKEN = 8'h18;
  localparam logic [7:0] OP_WAIT_PENDING = 8'h19;
  localparam logic [7:0] OP_WAIT_TURN = 8'h1A;
  localparam logic [7:0] OP_COMMIT = 8'h20;
  localparam logic [7:0] OP_RES_MODE = 8'h30;
  localparam logic [7:0] OP_RESET_CORE = 8'h31;
  localparam logic [7:0] OP_FULL_RATE = 8'h32;
  localparam logic [7:0] OP_MEASURE = 8'h33;
  localparam logic [7:0] OP_LATENCY_FIGURE = 8'h34;
  localparam logic [7:0] OP_BATCH_FIGURE = 8'h35;
  localparam logic [7:0] OP_TIME_FIGURE = 8'h36;
  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ = 8'h41;
  localparam logic [7:0] OP_READ_COUNTER = 8'h42;
  localparam logic [7:0] OP_RESET_REG = 8'h43;
  localparam logic [7:0] OP_XFER_REG_RESET = 8'h44;
  localparam logic [7:0] OP_READ_EITHER = 8'h45;
  localparam logic [7:0] OP_XFER_CORE_RESET = 8'h46;
  localparam logic [7:0] OP_READ_OUTCOME = 8'h47;
  localparam logic [7:0] OP_READ_STATUS = 8'h48;
  localparam logic [7:0] OP_READ_TALLY = 8'h49;
  localparam logic [7:0] OP_TALLY_START = 8'h4A;
  localparam logic [7:0] OP_TALLY_CHECK = 8'h4B;

  localparam int RES_ON = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_TOGGLE = 2;
  localparam int RES_OFF = 3;

  localparam int FLAG_ALT = 1;
  localparam int FLAG_LATENCY_LIMIT = 2;
  localparam int FLAG_MASKED = 4;
  localparam int FLAG_LATENCY_FIGURE = 8;

  localparam int COMMIT_DROP = 1;
  localparam int COMMIT_IN_RESET = 4;

  localparam int UNSENT = 0;
  localparam int TAKEN = 1;
  localparam int ANSWERED = 2;
  localparam int FINISHED = 3;
  localparam int LOST = 4;

  localparam int OUTCOME_BEFORE = 0;
  localparam int OUTCOME_AFTER = 1;
  localparam int OUTCOME_EITHER = 2;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] LANE_MASK = 12'h004;
  localparam logic [11:0] RELEASE = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] BEATS = 12'h010;
  localparam logic [11:0] RESULTS = 12'h014;
  localparam logic [11:0] COMMITS = 12'h018;
  localparam logic [11:0] DROPPED = 12'h01C;
  localparam logic [11:0] MASKED = 12'h020;
  localparam int COUNTERS = 5;

  localparam int LATENCY_LIMIT = 21;

  // Design ports
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;
  logic cand_valid = 1'b0;
  logic [383:0] cand_data = 384'h0;
  wire cand_ready;
  wire res_valid;
  wire [95:0] res_data;
  logic res_ready = 1'b0;
  logic cmt_valid = 1'b0;
  logic [23:0] cmt_data = 24'h0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  afyon_cabac dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .cmt_valid(cmt_valid),
    .cmt_data(cmt_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Generate the clocks
  real period_ns = 0.952;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start clk_reg off the core clock's grid, so the two clocks' edges drift against each other
  initial begin
    #(CLK_REG_PHASE_NS);
    forever begin
      clk_reg = ~clk_reg;
      #(CLK_REG_HALF_NS);
    end
  end

  // Vectors of the run
  logic [95:0] program_memory [0:MAX_OPS-1];
  logic [639:0] beat_table [0:MAX_BEATS-1];
  logic [7:0] text_memory [0:MAX_TEXT-1];
  string test_name = "";
  string cases = "tests/cases/";
  string stem = "";
  int copies = 4;
  int max_errors = 1;
  bit trace = 1'b0;
  int max_cycles = 0;
  int stall_limit = 0;
  int init_core = 8;
  int init_reg = 4;
  bit loaded = 1'b0;

  // Thread state
  int pc [THREADS];
  int timer [THREADS];
  bit busy [THREADS];
  bit finished [THREADS];
  int stall [THREADS];
  int last_pc [THREADS];
  int barrier_count [MAX_BARRIERS];

  // Beat and commit state
  int beat_state [MAX_BEATS];
  int beat_accept [MAX_BEATS];
  int beat_first [MAX_BEATS];
  int beat_taken [MAX_BEATS];
  int beat_epoch [MAX_BEATS];
  int beat_late [MAX_BEATS];
  int beat_before [MAX_BEATS];
  int beat_overtaken [MAX_BEATS];
  bit commit_done [MAX_COMMITS];
  int lane_queue [8][QUEUE];
  int queue_head [8];
  int queue_tail [8];
  int inflight [8];

  // Bench side of the ports
  int commit_first_due = NEVER;
  int cand_claim = NO_BEAT;
  bit cmt_claimed = 1'b0;
  int res_mode = RES_ON;
  int res_percent = 50;
  bit res_toggle = 1'b0;
  bit res_shown = 1'b0;
  int res_shown_cycle = 0;
  logic [95:0] res_shown_data = 96'h0;
  bit res_was_valid = 1'b0;
  int full_rate_left = 0;

  // Expected counters
  int count_beats = 0;
  int count_results = 0;
  int count_commits = 0;
  int count_dropped = 0;
  int count_masked = 0;
  logic [7:0] drop_bits = 8'h0;
  int epoch = 0;
  int total_beats = 0;
  int total_results = 0;
  int total_commits = 0;
  int latency_worst = 0;
  int window_old = 0;
  int window_new = 0;
  int batch_worst = 0;
  int commit_late_worst = 0;
  int late_commits = 0;
  int error_count = 0;

  // Counter reads against events sent, indexed from BEATS
  int events_sent [COUNTERS];
  longint reads_sum [COUNTERS];
  int reads_made [COUNTERS];

  // Core domain and its reset
  int cycle = 0;
  bit clk_last = 1'b0;
  bit clk_started = 1'b0;
  bit core_pulse_active = 1'b0;
  int core_pulse_left = 0;
  int core_pulse_request = 0;
  bit core_pulse_both = 1'b0;
  int core_act = 3;
  int core_end = NEVER;
  realtime core_fall_time = 0.0;
  realtime core_end_time = 0.0;
  bit core_judged = 1'b0;

  // Register domain and its reset
  int reg_cycle = 0;
  bit clk_reg_last = 1'b0;
  bit reg_started = 1'b0;
  bit reg_pulse_active = 1'b0;
  int reg_pulse_left = 0;
  int reg_pulse_request = 0;
  int reg_act = 3;
  int reg_end = NEVER;
  bit reg_judged = 1'b0;
  bit reg_ack_last = 1'b0;

  // Register access in progress
  int access_state = 0;
  bit access_we = 1'b0;
  logic [11:0] access_addr = 12'h0;
  logic [31:0] access_wdata = 32'h0;
  logic [31:0] access_rdata = 32'h0;
  int access_cycles = 0;
  bit access_abandoned = 1'b0;
  realtime access_ack_time = 0.0;
  realtime access_done_time = 0.0;
  int transfer_step = 0;
  bit transfer_reset_sent = 1'b0;
  int transfer_outcome = OUTCOME_EITHER;
  bit abandoned_flag = 1'b0;
  bit rdata_held = 1'b0;

  // Report a failure
  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    error_count++;
    if (error_count >= max_errors) begin
      $error("bench stopped after %0d failures", error_count);
      $finish;
    end
  endfunction

  function automatic logic [7:0] op_code(input int t);
    return program_memory[pc[t]][95:88];
  endfunction

  function automatic int op_a(input int t);
    return int'(program_memory[pc[t]][87:64]);
  endfunction

  function automatic logic [31:0] op_b(input int t);
    return program_memory[pc[t]][63:32];
  endfunction

  function automatic logic [31:0] op_c(input int t);
    return program_memory[pc[t]][31:0];
  endfunction

  function automatic void advance(input int t);
    if (trace) begin
      $display("trace: cycle %0d reg cycle %0d thread %0d op %0d code %h done", cycle, reg_cycle, t,
               pc[t], op_code(t));
    end
    pc[t]++;
    busy[t] = 1'b0;
    timer[t] = 0;
  endfunction

  function automatic string text_at(input int offset, input int length);
    string message;
    message = "";
    for (int k = 0; k < length; k++) begin
      message = $sformatf("%s%c", message, text_memory[offset + k]);
    end
    return message;
  endfunction

  function automatic int now(input int t);
    return (t == REGPORT) ? reg_cycle : cycle;
  endfunction

  function automatic int beat_flags(input int j);
    return int'(beat_table[j][551:544]);
  endfunction

  function automatic int beat_lane(input int j);
    return int'(beat_table[j][2:0]);
  endfunction

  function automatic int batches_per_beat();
    return (copies == 2 || copies == 3) ? 2 : 1;
  endfunction

  // Load the run's vectors
  initial begin
    int fd;
    string variant;
    for (int t = 0; t < THREADS; t++) begin
      pc[t] = 0;
      timer[t] = 0;
      busy[t] = 1'b0;
      finished[t] = 1'b0;
      stall[t] = 0;
      last_pc[t] = -1;
    end
    for (int k = 0; k < MAX_BARRIERS; k++) begin
      barrier_count[k] = 0;
    end
    for (int j = 0; j < MAX_BEATS; j++) begin
      beat_state[j] = UNSENT;
      beat_accept[j] = 0;
      beat_first[j] = 0;
      beat_taken[j] = 0;
      beat_epoch[j] = 0;
      beat_late[j] = 0;
      beat_before[j] = 0;
      beat_overtaken[j] = 0;
    end
    for (int c = 0; c < MAX_COMMITS; c++) begin
      commit_done[c] = 1'b0;
    end
    for (int n = 0; n < 8; n++) begin
      queue_head[n] = 0;
      queue_tail[n] = 0;
      inflight[n] = 0;
    end
    tally_start();

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    if (!$value$plusargs("copies=%d", copies)) begin
      copies = 4;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    // Take the vectors from +cases=DIR when it is given
    if ($value$plusargs("cases=%s", cases) && cases.len() > 0 && cases[cases.len() - 1] != "/") begin
      cases = {cases, "/"};
    end
    stem = {cases, test_name};
    if (copies != 4) begin
      variant = $sformatf("%s.c%0d", stem, copies);
      fd = $fopen({variant, ".prog.hex"}, "r");
      if (fd != 0) begin
        $fclose(fd);
        stem = variant;
      end
    end
    fd = $fopen({stem, ".prog.hex"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s.prog.hex", stem);
      $fatal(1, "no vectors");
    end
    $fclose(fd);
    $readmemh({stem, ".prog.hex"}, program_memory);
    $readmemh({stem, ".beats.hex"}, beat_table);
    $readmemh({stem, ".text.hex"}, text_memory);
    if (program_memory[0][95:88] != 8'hA5 || int'(program_memory[0][87:64]) != THREADS) begin
      $display("BENCH FAIL %s.prog.hex has no valid header", stem);
      $fatal(1, "bad vectors");
    end
    max_cycles = int'(program_memory[0][63:32]);
    stall_limit = int'(program_memory[0][31:0]);
    init_core = int'(program_memory[1][87:64]);
    init_reg = int'(program_memory[1][63:32]);
    for (int t = 0; t < THREADS; t++) begin
      pc[t] = int'(program_memory[2 + t][87:64]);
    end

    // Hold both resets from time zero for the run's lengths
    core_pulse_active = 1'b1;
    core_pulse_left = init_core;
    core_act = 3;
    reg_pulse_active = 1'b1;
    reg_pulse_left = init_reg;
    reg_act = 3;
    $display("bench: run %s from %s, COPIES %0d, resets %0d clk and %0d clk_reg cycles",
             test_name, stem, copies, init_core, init_reg);
    loaded = 1'b1;
  end

  // Serve both clock domains in one process, so every bench variable has one driver
  always @(clk or clk_reg) begin
    if (loaded) begin
      if (clk_last && !clk) begin
        core_step();
      end
      if (clk_reg_last && !clk_reg) begin
        register_step();
      end
    end
    clk_last = clk;
    clk_reg_last = clk_reg;
  end

  // Step the core domain at each falling edge of clk
  function automatic void core_step();
    bit progress;
    int first;
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      $finish;
    end

    core_reset_pulser();
    if (cycle == core_act) begin
      core_reset_acts();
    end
    if (cycle == core_end) begin
      core_end_time = $realtime;
    end
    if (cycle >= core_act) begin
      core_judged = 1'b1;
    end

    core_monitor();

    cand_claim = NO_BEAT;
    cmt_claimed = 1'b0;
    result_port();

    if (!clk_started && cycle >= core_end - 1) begin
      clk_started = 1'b1;
    end
    if (clk_started) begin
      first = cycle % 8;
      for (int pass = 0; pass < 6; pass++) begin
        progress = 1'b0;
        commit_first_due = earliest_commit_due();
        for (int k = 0; k <= CONTROL; k++) begin
          int t;
          if (k < 8) begin
            t = (first + k) % 8;
          end else if (k < CONTROL) begin
            t = 8 + (first + k) % 8;
          end else begin
            t = CONTROL;
          end
          if (run_thread(t)) begin
            progress = 1'b1;
          end
        end
        if (!progress) begin
          break;
        end
      end
      watch_threads(0, CONTROL);
    end

    drive_ports();
    check_done();
  endfunction

  // Step the register domain at each falling edge of clk_reg
  function automatic void register_step();
    reg_cycle++;
    reg_reset_pulser();
    if (reg_cycle == reg_act) begin
      reg_judged = 1'b1;
    end
    register_monitor();
    access_step();
    if (!reg_started && reg_cycle >= reg_end - 1) begin
      reg_started = 1'b1;
    end
    if (reg_started) begin
      for (int n = 0; n < 16; n++) begin
        if (!run_register_thread()) begin
          break;
        end
      end
      watch_threads(REGPORT, REGPORT);
    end
    reg_ack_last = reg_ack;
  endfunction

  // Drive the reset pulses
  function automatic void core_reset_pulser();
    if (core_pulse_active) begin
      core_pulse_left--;
      if (core_pulse_left <= 0) begin
        rst_n = 1'b1;
        core_pulse_active = 1'b0;
        core_end = cycle + 3;
      end
    end else if (core_pulse_request > 0) begin
      rst_n = 1'b0;
      core_pulse_active = 1'b1;
      core_pulse_left = core_pulse_request;
      core_pulse_request = 0;
      core_act = cycle + 3;
      core_end = NEVER;
      core_fall_time = $realtime;
      if (core_pulse_both) begin
        reg_pulse_request = 4;
        core_pulse_both = 1'b0;
      end
    end
  endfunction

  function automatic void reg_reset_pulser();
    if (reg_pulse_active) begin
      reg_pulse_left--;
      if (reg_pulse_left <= 0) begin
        rst_reg_n = 1'b1;
        reg_pulse_active = 1'b0;
        reg_end = reg_cycle + 3;
      end
    end else if (reg_pulse_request > 0) begin
      rst_reg_n = 1'b0;
      reg_pulse_active = 1'b1;
      reg_pulse_left = reg_pulse_request;
      reg_pulse_request = 0;
      reg_act = reg_cycle + 3;
      reg_end = NEVER;
      rdata_held = 1'b0;
      if (access_state != 0) begin
        access_abandoned = 1'b1;
        access_state = 0;
        reg_req = 1'b0;
      end
    end
  endfunction

  function automatic bit core_in_reset(input int edge_number);
    return edge_number >= core_act && edge_number < core_end;
  endfunction

  function automatic bit core_reset_near();
    return !rst_n || core_pulse_active || core_pulse_request > 0 || core_in_reset(cycle + 1);
  endfunction

  function automatic bit reg_in_reset(input int edge_number);
    return edge_number >= reg_act && edge_number < reg_end;
  endfunction

  // Drop every beat, result and held state when the core reset acts
  function automatic void core_reset_acts();
    int lost;
    lost = 0;
    for (int j = 0; j < MAX_BEATS; j++) begin
      if (beat_state[j] == TAKEN || beat_state[j] == ANSWERED) begin
        beat_state[j] = LOST;
        lost++;
      end
    end
    for (int n = 0; n < 8; n++) begin
      queue_head[n] = 0;
      queue_tail[n] = 0;
      inflight[n] = 0;
    end
    count_beats = 0;
    count_results = 0;
    count_commits = 0;
    count_dropped = 0;
    count_masked = 0;
    drop_bits = 8'h0;
    res_shown = 1'b0;
    full_rate_left = 0;
    epoch++;
    if (cycle > 3) begin
      $display("bench: cycle %0d core reset acts, %0d beats lost", cycle, lost);
    end
  endfunction

  // Check the core outputs during the core reset
  function automatic void core_monitor();
    if (core_judged && core_in_reset(cycle)) begin
      if (cand_ready !== 1'b0) begin
        fail("cand_ready is not 0 during the core reset");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid is not 0 during the core reset");
      end
    end
  endfunction

  // Check, take and time every result
  function automatic void result_port();
    bit ready;
    case (res_mode)
      RES_ON: ready = 1'b1;
      RES_RANDOM: ready = ($urandom % 100) < res_percent;
      RES_TOGGLE: begin
        res_toggle = !res_toggle;
        ready = res_toggle;
      end
      default: ready = 1'b0;
    endcase
    if (full_rate_left > 0) begin
      ready = 1'b1;
    end

    if (core_judged && !core_in_reset(cycle)) begin
      if (res_valid === 1'b1) begin
        if (!res_shown) begin
          res_shown = 1'b1;
          res_shown_cycle = cycle;
          res_shown_data = res_data;
        end else if (res_data !== res_shown_data) begin
          fail($sformatf("res_data changed from %h to %h before it was taken",
                         res_shown_data, res_data));
        end
        if (full_rate_left > 0) begin
          full_rate_left--;
        end
        if (ready) begin
          take_result(res_data, res_shown_cycle);
          res_shown = 1'b0;
        end
      end else begin
        if (res_valid !== 1'b0) begin
          fail("res_valid is unknown");
        end
        if (res_shown) begin
          fail("res_valid dropped before the result was taken");
          res_shown = 1'b0;
        end
        if (full_rate_left > 0) begin
          fail($sformatf("gap in the result stream with %0d results still due", full_rate_left));
          full_rate_left = 0;
        end
      end
    end
    res_ready = ready;
  endfunction

  function automatic void take_result(input logic [95:0] data, input int first_cycle);
    int lane;
    int j;
    int flags;
    int latency;
    logic [95:0] expected;
    logic [63:0] alternative;
    bit matched;
    lane = int'(data[87:85]);
    if (queue_head[lane] == queue_tail[lane]) begin
      fail($sformatf("result %h for lane %0d, which has no beat waiting", data, lane));
      return;
    end
    j = lane_queue[lane][queue_head[lane] % QUEUE];
    queue_head[lane]++;
    flags = beat_flags(j);
    expected = beat_table[j][479:384];
    alternative = beat_table[j][543:480];
    matched = (data === expected);
    if ((flags & FLAG_ALT) != 0) begin
      if (matched) begin
        window_old++;
      end else begin
        matched = (data[63:0] === alternative) && (data[95:64] === expected[95:64]);
        window_new += matched;
      end
    end
    if (!matched) begin
      report_mismatch(j, data, expected, alternative, (flags & FLAG_ALT) != 0);
    end
    if (trace) begin
      $display("trace: result of beat %0d lane %0d accepted %0d res_valid %0d", j, lane,
               beat_accept[j], first_cycle);
    end
    beat_state[j] = ANSWERED;
    beat_first[j] = first_cycle;
    beat_taken[j] = cycle + 1;
    beat_overtaken[j] = total_results - beat_before[j];
    count_results++;
    total_results++;
    events_sent[1]++;
    latency = first_cycle - beat_accept[j];
    if ((flags & FLAG_LATENCY_LIMIT) != 0 && copies == 4 && latency > LATENCY_LIMIT) begin
      fail($sformatf("beat %0d on lane %0d took %0d cycles from accept to res_valid, limit %0d",
                     j, lane, latency, LATENCY_LIMIT));
    end
    if ((flags & FLAG_LATENCY_FIGURE) != 0) begin
      $display("bench: lane %0d idle latency %0d cycles", lane, latency);
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
    end
  endfunction

  function automatic void report_mismatch(input int j, input logic [95:0] data, input logic [95:0] expected,
                                 input logic [63:0] alternative, input bit has_alternative);
    $display("bench: beat %0d lane %0d tag %h: result differs from the model", j,
             beat_lane(j), expected[79:64]);
    for (int k = 0; k < 4; k++) begin
      if (has_alternative) begin
        $display("bench:   count %0d got %0d, model %0d or %0d", k, data[16*k +: 16],
                 expected[16*k +: 16], alternative[16*k +: 16]);
      end else begin
        $display("bench:   count %0d got %0d, model %0d", k, data[16*k +: 16],
                 expected[16*k +: 16]);
      end
    end
    $display("bench:   tag %h/%h bins %0d/%0d lane %0d/%0d fresh %0d/%0d reserved %h",
             data[79:64], expected[79:64], data[84:80], expected[84:80], data[87:85],
             expected[87:85], data[88], expected[88], data[95:89]);
    fail($sformatf("beat %0d result %h, model %h", j, data, expected));
  endfunction

  // Record a beat taken at the next edge
  function automatic void take_beat(input int j);
    int lane;
    lane = beat_lane(j);
    beat_state[j] = TAKEN;
    beat_accept[j] = cycle + 1;
    beat_epoch[j] = epoch;
    beat_before[j] = total_results;
    count_beats++;
    total_beats++;
    events_sent[0]++;
    if ((beat_flags(j) & FLAG_MASKED) != 0) begin
      beat_state[j] = FINISHED;
      beat_first[j] = cycle + 1;
      beat_taken[j] = cycle + 1;
      count_masked++;
      events_sent[4]++;
    end else begin
      if (queue_tail[lane] - queue_head[lane] >= QUEUE) begin
        fail($sformatf("bench queue of lane %0d overflows", lane));
      end
      lane_queue[lane][queue_tail[lane] % QUEUE] = j;
      queue_tail[lane]++;
      inflight[lane]++;
    end
  endfunction

  // Offer a beat for the next edge; return 1 when it will be taken there
  function automatic bit offer_beat(input int j);
    if (cand_claim != NO_BEAT) begin
      return 1'b0;
    end
    cand_claim = j;
    if (cand_ready === 1'b1 && core_judged) begin
      take_beat(j);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Present a commit for the next edge
  function automatic void present_commit(input int identifier, input int flags, input logic [23:0] data,
                                input int j);
    int edge_number;
    int lane;
    edge_number = cycle + 1;
    lane = int'(data[2:0]);
    cmt_claimed = 1'b1;
    cmt_valid = 1'b1;
    cmt_data = data;
    commit_done[identifier] = 1'b1;
    if (!core_in_reset(edge_number)) begin
      count_commits++;
      total_commits++;
      events_sent[2]++;
      if ((flags & COMMIT_DROP) != 0) begin
        count_dropped++;
        events_sent[3]++;
        drop_bits[lane] = 1'b1;
      end
    end
    if (j != NO_BEAT && beat_state[j] == ANSWERED) begin
      beat_state[j] = FINISHED;
      inflight[beat_lane(j)]--;
    end
  endfunction

  function automatic void drive_ports();
    if (cand_claim != NO_BEAT) begin
      cand_valid = 1'b1;
      cand_data = beat_table[cand_claim][383:0];
    end else begin
      cand_valid = 1'b0;
      cand_data = {12{$urandom}};
    end
    if (!cmt_claimed) begin
      cmt_valid = 1'b0;
      cmt_data = 24'($urandom);
    end
  endfunction

  // Run one op of a thread; return 1 when it finished
  function automatic bit run_thread(input int t);
    logic [7:0] code;
    int a;
    logic [31:0] b;
    logic [31:0] c;
    if (finished[t]) begin
      return 1'b0;
    end
    code = op_code(t);
    a = op_a(t);
    b = op_b(t);
    c = op_c(t);
    case (code)
      OP_END: begin
        finished[t] = 1'b1;
        return 1'b1;
      end
      OP_DELAY: begin
        if (!busy[t]) begin
          busy[t] = 1'b1;
          timer[t] = now(t) + a;
          return 1'b0;
        end
        if (now(t) >= timer[t]) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_BARRIER: begin
        if (!busy[t]) begin
          busy[t] = 1'b1;
          barrier_count[a]++;
        end
        if (barrier_count[a] >= THREADS) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_PRINT: begin
        $display("bench: cycle %0d %s", cycle, text_at(a, int'(b)));
        advance(t);
        return 1'b1;
      end
      OP_TIME_FIGURE: begin
        $display("FIGURE %s %0.1f", text_at(a, int'(b)), $realtime);
        advance(t);
        return 1'b1;
      end
      OP_SEND: begin
        if (beat_state[a] != UNSENT) begin
          advance(t);
          return 1'b1;
        end
        if (offer_beat(a)) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_SEND_TRY: begin
        if (!busy[t]) begin
          busy[t] = 1'b1;
          timer[t] = cycle + int'(b);
        end
        if (beat_state[a] != UNSENT || offer_beat(a) || cycle >= timer[t]) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_EXPECT_BLOCKED: begin
        if (!busy[t]) begin
          busy[t] = 1'b1;
          timer[t] = cycle + int'(b);
        end
        if (cand_claim == NO_BEAT) begin
          cand_claim = a;
        end
        if (cand_ready !== 1'b0) begin
          fail($sformatf("cand_ready is 1 with %0d cycles of the hold still to go (beat %0d offered)",
                         timer[t] - cycle, a));
          if (cand_claim == a) begin
            take_beat(a);
          end
          advance(t);
          return 1'b1;
        end
        if (cycle >= timer[t]) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_WAIT_CMT: begin
        if (commit_done[a]) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_WAIT_RES: begin
        if (beat_state[a] >= ANSWERED) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_WAIT_TAKEN: begin
        if (beat_state[a] != UNSENT) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_WAIT_INFLIGHT: begin
        if (inflight[t % 8] <= a) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_WAIT_PENDING: begin
        if (queue_tail[t % 8] - queue_head[t % 8] <= a) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_WAIT_TURN: begin
        if (beat_state[a] < ANSWERED) begin
          return 1'b0;
        end
        $display("bench: cycle %0d result of beat %0d on lane %0d left after %0d other results",
                 cycle, a, beat_lane(a), beat_overtaken[a]);
        if (beat_overtaken[a] > int'(b)) begin
          fail($sformatf("result of beat %0d on lane %0d left after %0d other results, limit %0d",
                         a, beat_lane(a), beat_overtaken[a], b));
        end
        advance(t);
        return 1'b1;
      end
      OP_WAIT_IDLE: begin
        if (queue_head[t % 8] == queue_tail[t % 8]) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_CHECK_NORES: begin
        if (beat_state[a] == ANSWERED || beat_state[a] == FINISHED) begin
          fail($sformatf("result of beat %0d left before its states could be held", a));
        end
        advance(t);
        return 1'b1;
      end
      OP_COMMIT: begin
        return run_commit(t, a, b, c);
      end
      OP_RES_MODE: begin
        res_mode = a;
        res_percent = int'(b);
        advance(t);
        return 1'b1;
      end
      OP_RESET_CORE: begin
        if (!busy[t]) begin
          busy[t] = 1'b1;
          core_pulse_request = a;
          core_pulse_both = b[0];
          return 1'b0;
        end
        if (!core_pulse_active && core_pulse_request == 0 && cycle >= core_end - 1) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_FULL_RATE: begin
        if (!busy[t]) begin
          busy[t] = 1'b1;
          full_rate_left = a;
          res_mode = RES_ON;
          $display("bench: cycle %0d expecting %0d results in consecutive cycles", cycle, a);
          return 1'b0;
        end
        if (full_rate_left == 0) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_MEASURE: begin
        measure_rate(a, int'(b), int'(c[7:0]), c[8], int'(c[19:16]) - 1);
        advance(t);
        return 1'b1;
      end
      OP_BATCH_FIGURE: begin
        $display("FIGURE batch_cycles %0d", batch_worst);
        advance(t);
        return 1'b1;
      end
      OP_LATENCY_FIGURE: begin
        $display("FIGURE latency_cycles %0d", latency_worst);
        advance(t);
        return 1'b1;
      end
      default: begin
        fail($sformatf("thread %0d: unknown op %h at %0d", t, code, pc[t]));
        finished[t] = 1'b1;
        return 1'b0;
      end
    endcase
  endfunction

  // Due cycle of a commit op that waits on a beat, or NEVER while it cannot go
  function automatic int commit_due(input int t);
    int j;
    int due;
    if (finished[t] || op_code(t) != OP_COMMIT || op_c(t) == 32'hFFFFFFFF) begin
      return NEVER;
    end
    j = int'(op_c(t));
    if (beat_state[j] != ANSWERED || beat_epoch[j] != epoch) begin
      return NEVER;
    end
    due = beat_first[j] + int'(op_b(t)[31:24]);
    if (due < beat_taken[j] + 1) begin
      due = beat_taken[j] + 1;
    end
    return due;
  endfunction

  // The commit port goes to the commit that was due first
  function automatic int earliest_commit_due();
    int best;
    best = NEVER;
    for (int t = 8; t < CONTROL; t++) begin
      int due;
      due = commit_due(t);
      if (due <= cycle + 1 && due < best) begin
        best = due;
      end
    end
    return best;
  endfunction

  function automatic bit run_commit(input int t, input int a, input logic [31:0] b,
                                    input logic [31:0] c);
    int identifier;
    int flags;
    int delay;
    int j;
    int due;
    identifier = a & 16'hFFFF;
    flags = (a >> 16) & 8'hFF;
    delay = int'(b[31:24]);
    j = (c == 32'hFFFFFFFF) ? NO_BEAT : int'(c);
    if (j != NO_BEAT) begin
      if (beat_state[j] < ANSWERED) begin
        return 1'b0;
      end
      // A reset has already dropped the beat's held state, so its commit is not sent.
      if (beat_state[j] == LOST || beat_epoch[j] != epoch) begin
        commit_done[identifier] = 1'b1;
        advance(t);
        return 1'b1;
      end
      due = beat_first[j] + delay;
      if (due < beat_taken[j] + 1) begin
        due = beat_taken[j] + 1;
      end
      if (cycle + 1 < due) begin
        return 1'b0;
      end
    end
    if ((flags & COMMIT_IN_RESET) == 0 && core_reset_near()) begin
      commit_done[identifier] = 1'b1;
      advance(t);
      return 1'b1;
    end
    if (cmt_claimed) begin
      return 1'b0;
    end
    if (j != NO_BEAT && commit_first_due != NEVER && due > commit_first_due) begin
      return 1'b0;
    end
    if (j != NO_BEAT && cycle + 1 > due) begin
      late_commits++;
      beat_late[j] = cycle + 1 - due;
      if (trace) begin
        $display("trace: commit %0d of beat %0d is %0d cycles late", identifier, j, beat_late[j]);
      end
      if (beat_late[j] > commit_late_worst) begin
        commit_late_worst = beat_late[j];
      end
    end
    present_commit(identifier, flags, b[23:0], j);
    advance(t);
    return 1'b1;
  endfunction

  // Measure the batch rate of each lane over one measurement's beats
  function automatic void measure_rate(input int identifier, input int limit, input int percent,
                              input bit figure, input int only_lane);
    int first [8];
    int last [8];
    int results [8];
    int late [8];
    int worst;
    for (int n = 0; n < 8; n++) begin
      first[n] = NEVER;
      last[n] = 0;
      results[n] = 0;
      late[n] = 0;
    end
    for (int j = 0; j < MAX_BEATS; j++) begin
      if (int'(beat_table[j][559:552]) == identifier && beat_state[j] >= ANSWERED &&
          beat_state[j] != LOST) begin
        int n;
        n = beat_lane(j);
        results[n]++;
        if (beat_late[j] > 0) begin
          late[n]++;
        end
        if (beat_first[j] < first[n]) begin
          first[n] = beat_first[j];
        end
        if (beat_first[j] > last[n]) begin
          last[n] = beat_first[j];
        end
      end
    end
    worst = 0;
    for (int n = 0; n < 8; n++) begin
      int interval;
      if (only_lane >= 0 && n != only_lane) begin
        continue;
      end
      if (results[n] < 2) begin
        fail($sformatf("rate %0d: lane %0d has %0d results to measure", identifier, n, results[n]));
        continue;
      end
      interval = (last[n] - first[n] + results[n] - 2) / (results[n] - 1);
      $display("bench: commit delay %0d%% of the deadline, lane %0d: %0d results, %0d cycles a batch, %0d commits late",
               percent, n, results[n], interval, late[n]);
      if (interval > worst) begin
        worst = interval;
      end
      if (copies == 4 && interval > limit) begin
        fail($sformatf("lane %0d codes a batch every %0d cycles at %0d%% of the commit deadline, limit %0d",
                       n, interval, percent, limit));
      end
    end
    if (figure && worst > batch_worst) begin
      batch_worst = worst;
    end
  endfunction

  function automatic void watch_threads(input int from, input int to);
    for (int t = from; t <= to; t++) begin
      if (finished[t]) begin
        continue;
      end
      if (pc[t] != last_pc[t]) begin
        last_pc[t] = pc[t];
        stall[t] = 0;
      end else if (op_code(t) != OP_DELAY && op_code(t) != OP_BARRIER) begin
        stall[t]++;
        if (stall[t] > ((t == REGPORT) ? stall_limit / 4 : stall_limit)) begin
          fail($sformatf("thread %0d stuck at op %0d (code %h, a %0d)", t, pc[t], op_code(t), op_a(t)));
          stall[t] = 0;
        end
      end
    end
  endfunction

  function automatic void check_done();
    for (int t = 0; t < THREADS; t++) begin
      if (!finished[t]) begin
        return;
      end
    end
    for (int j = 0; j < MAX_BEATS; j++) begin
      if (beat_state[j] == TAKEN) begin
        fail($sformatf("beat %0d on lane %0d never got its result", j, beat_lane(j)));
      end
    end
    $display("bench: %0d beats, %0d results, %0d commits (%0d later than asked, at most by %0d) in %0d cycles",
             total_beats, total_results, total_commits, late_commits, commit_late_worst, cycle);
    if (window_old + window_new > 0) begin
      $display("bench: %0d beats with a commit in their window saw the old set, %0d the new one",
               window_old, window_new);
    end
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, error_count);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Check the register port outputs
  function automatic void register_monitor();
    if (!reg_judged) begin
      return;
    end
    if (reg_in_reset(reg_cycle)) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is not 0 during the register port reset");
      end
      return;
    end
    if (!rst_reg_n || reg_pulse_active || reg_cycle < reg_end) begin
      return;
    end
    if (rdata_held && reg_rdata !== access_rdata) begin
      fail($sformatf("reg_rdata changed from %h to %h between accesses", access_rdata, reg_rdata));
      rdata_held = 1'b0;
    end
    if (reg_ack === 1'b1 && !reg_ack_last && access_state != 1) begin
      fail($sformatf("reg_ack rose with no request waiting (access state %0d)", access_state));
    end
    if (reg_ack === 1'b1 && !reg_ack_last && !rst_n && $realtime - core_fall_time > 3 * 2 * CLK_REG_HALF_NS) begin
      fail("reg_ack rose while the core was held in reset");
    end
  endfunction

  // Raise a request; access_step runs the handshake
  function automatic void start_access(input bit we, input logic [11:0] address, input logic [31:0] data);
    access_state = 1;
    access_we = we;
    access_addr = address;
    access_wdata = data;
    access_cycles = 0;
    access_abandoned = 1'b0;
    rdata_held = 1'b0;
    access_ack_time = 0.0;
    access_done_time = 0.0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
  endfunction

  function automatic void access_step();
    if (access_state == 0) begin
      return;
    end
    access_cycles++;
    if (access_cycles > 2000) begin
      fail($sformatf("register access to %h got no reg_ack", access_addr));
      access_state = 0;
      reg_req = 1'b0;
      return;
    end
    if (access_state == 1 && reg_ack === 1'b1) begin
      // Time the acknowledge by the rising edge that raised it
      access_rdata = reg_rdata;
      access_ack_time = $realtime - CLK_REG_HALF_NS;
      if (access_we && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is %h during a write, not 0", reg_rdata));
      end
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
      access_state = 2;
    end else if (access_state == 2 && reg_ack === 1'b0) begin
      access_state = 3;
      rdata_held = 1'b1;
      access_done_time = $realtime - CLK_REG_HALF_NS;
    end
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address & 12'hFFC)
      CTRL: return 32'h1;
      LANE_MASK: return 32'hFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] counter_value(input logic [11:0] address);
    case (address & 12'hFFC)
      BEATS: return count_beats;
      RESULTS: return count_results;
      COMMITS: return count_commits;
      DROPPED: return count_dropped;
      MASKED: return count_masked;
      default: return 32'h0;
    endcase
  endfunction

  // Apply a completed write to the expected counters
  function automatic void written(input logic [11:0] address, input logic [31:0] data);
    case (address & 12'hFFC)
      STATUS: drop_bits = drop_bits & ~data[31:24];
      BEATS: count_beats = 0;
      RESULTS: count_results = 0;
      COMMITS: count_commits = 0;
      DROPPED: count_dropped = 0;
      MASKED: count_masked = 0;
      default: ;
    endcase
  endfunction

  function automatic int counter_index(input logic [11:0] address);
    case (address & 12'hFFC)
      BEATS: return 0;
      RESULTS: return 1;
      COMMITS: return 2;
      DROPPED: return 3;
      MASKED: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      0: return "BEATS";
      1: return "RESULTS";
      2: return "COMMITS";
      3: return "DROPPED";
      default: return "MASKED";
    endcase
  endfunction

  // Apply a completed read to the expected counters
  // A read restarts its counter at the events of its own clk cycle, so the value
  // read is taken off the expected count and later events stay in it.
  function automatic void read_done(input logic [11:0] address, input logic [31:0] data);
    int index;
    index = counter_index(address);
    if (index < 0) begin
      return;
    end
    reads_sum[index] += longint'(data);
    reads_made[index]++;
    case (index)
      0: count_beats -= int'(data);
      1: count_results -= int'(data);
      2: count_commits -= int'(data);
      3: count_dropped -= int'(data);
      default: count_masked -= int'(data);
    endcase
  endfunction

  // Start the tally with every counter at 0
  function automatic void tally_start();
    for (int k = 0; k < COUNTERS; k++) begin
      events_sent[k] = 0;
      reads_sum[k] = 0;
      reads_made[k] = 0;
    end
  endfunction

  // Compare the sum of each counter's reads with the events sent
  // Every line is printed before the first failure stops the run.
  function automatic void tally_check();
    longint difference;
    for (int k = 0; k < COUNTERS; k++) begin
      $display("bench: %-7s %0d reads add up to %0d, %0d events sent", counter_name(k), reads_made[k],
               reads_sum[k], events_sent[k]);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      difference = reads_sum[k] - longint'(events_sent[k]);
      if (difference > 0) begin
        fail($sformatf("%s reads add up to %0d, %0d more than the %0d events sent", counter_name(k),
                       reads_sum[k], difference, events_sent[k]));
      end else if (difference < 0) begin
        fail($sformatf("%s reads add up to %0d, %0d fewer than the %0d events sent", counter_name(k),
                       reads_sum[k], -difference, events_sent[k]));
      end
    end
  endfunction

  function automatic logic [31:0] status_value(input int held_beats);
    logic [31:0] value;
    value = 32'h0;
    for (int n = 0; n < 8; n++) begin
      value[3*n +: 3] = 3'(((held_beats >> (3 * n)) & 7) * batches_per_beat());
    end
    value[31:24] = drop_bits;
    return value;
  endfunction

  // Run one access op; return 1 when it finished
  function automatic bit access_op(input bit we, input logic [11:0] address,
                                   input logic [31:0] data);
    if (!busy[REGPORT]) begin
      if (!rst_reg_n || reg_in_reset(reg_cycle + 1)) begin
        return 1'b0;
      end
      busy[REGPORT] = 1'b1;
      start_access(we, address, data);
      return 1'b0;
    end
    if (access_abandoned) begin
      $display("bench: reg cycle %0d access to %h abandoned by the register port reset",
               reg_cycle, address);
      access_abandoned = 1'b0;
      abandoned_flag = 1'b1;
      return 1'b1;
    end
    if (access_state == 3) begin
      access_state = 0;
      if (we) begin
        written(address, data);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_read(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    if ((access_rdata & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h (mask %h) %s", address, access_rdata,
                     expected, mask, what));
    end
  endfunction

  // Run one register op in the clk_reg domain
  function automatic bit run_register_op(input int t, input logic [7:0] code, input int a,
                                         input logic [31:0] b, input logic [31:0] c);
    logic [11:0] address;
    address = 12'(a);
    case (code)
      OP_WRITE: begin
        if (access_op(1'b1, address, b)) begin
          void'(access_abandoned_last());
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_READ: begin
        if (access_op(1'b0, address, 32'h0)) begin
          if (!access_abandoned_last()) begin
            check_read(address, b, c, "");
            read_done(address, access_rdata);
          end
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_READ_COUNTER: begin
        if (access_op(1'b0, address, 32'h0)) begin
          if (!access_abandoned_last()) begin
            check_read(address, counter_value(address), 32'hFFFFFFFF, "(counter)");
            read_done(address, access_rdata);
          end
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_READ_TALLY: begin
        if (access_op(1'b0, address, 32'h0)) begin
          if (!access_abandoned_last()) begin
            if (trace) begin
              $display("trace: reg cycle %0d %s read %0d", reg_cycle, counter_name(counter_index(address)),
                       access_rdata);
            end
            read_done(address, access_rdata);
          end
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_TALLY_START: begin
        $display("bench: reg cycle %0d counter tally starts", reg_cycle);
        tally_start();
        advance(t);
        return 1'b1;
      end
      OP_TALLY_CHECK: begin
        tally_check();
        advance(t);
        return 1'b1;
      end
      OP_READ_STATUS: begin
        if (access_op(1'b0, STATUS, 32'h0)) begin
          if (!access_abandoned_last()) begin
            check_read(STATUS, status_value(a), 32'hFFFFFFFF, "(STATUS)");
          end
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_READ_EITHER: begin
        if (access_op(1'b0, address, 32'h0)) begin
          if (!access_abandoned_last() && access_rdata !== b && access_rdata !== c) begin
            fail($sformatf("read of %h gave %h, expected %h or %h", address, access_rdata, b, c));
          end
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_READ_OUTCOME: begin
        if (access_op(1'b0, address, 32'h0)) begin
          if (!access_abandoned_last()) begin
            check_outcome(address, b, c);
          end
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_RESET_REG: begin
        if (!busy[t]) begin
          busy[t] = 1'b1;
          reg_pulse_request = a;
          return 1'b0;
        end
        if (!reg_pulse_active && reg_pulse_request == 0 && reg_cycle >= reg_end - 1) begin
          advance(t);
          return 1'b1;
        end
        return 1'b0;
      end
      OP_XFER_REG_RESET: begin
        return transfer_with_reset(t, 1'b0, address, b, c);
      end
      OP_XFER_CORE_RESET: begin
        return transfer_with_reset(t, 1'b1, address, b, c);
      end
      default: begin
        fail($sformatf("register thread: unknown op %h at %0d", code, pc[t]));
        finished[t] = 1'b1;
        return 1'b0;
      end
    endcase
  endfunction

  function automatic bit access_abandoned_last();
    bit value;
    value = abandoned_flag;
    abandoned_flag = 1'b0;
    return value;
  endfunction

  function automatic void check_outcome(input logic [11:0] address, input logic [31:0] value_before,
                               input logic [31:0] value_after);
    case (transfer_outcome)
      OUTCOME_BEFORE: check_read(address, value_before, 32'hFFFFFFFF, "(access finished before rst_n fell)");
      OUTCOME_AFTER: check_read(address, value_after, 32'hFFFFFFFF, "(access in progress when rst_n fell)");
      default: begin
        if (access_rdata !== value_before && access_rdata !== value_after) begin
          fail($sformatf("read of %h gave %h, expected %h or %h", address, access_rdata, value_before,
                         value_after));
        end
      end
    endcase
  endfunction

  // Run an access with a reset asserted in its step-th clk_reg cycle
  function automatic bit transfer_with_reset(input int t, input bit core, input logic [11:0] address,
                                             input logic [31:0] data, input logic [31:0] c);
    int step;
    bit we;
    int length;
    step = int'(c[7:0]);
    we = c[8];
    length = int'(c[31:16]);
    if (!busy[t]) begin
      if (!rst_reg_n || reg_in_reset(reg_cycle + 1)) begin
        return 1'b0;
      end
      busy[t] = 1'b1;
      start_access(we, address, data);
      transfer_step = 0;
      transfer_reset_sent = 1'b0;
    end else begin
      transfer_step++;
    end
    if (!transfer_reset_sent && transfer_step >= step) begin
      transfer_reset_sent = 1'b1;
      if (core) begin
        core_pulse_request = length;
      end else begin
        reg_pulse_request = 4;
      end
    end
    if (!transfer_reset_sent) begin
      if (access_state == 3) begin
        access_state = 0;
      end
      return 1'b0;
    end
    if (core) begin
      if (access_state == 3 || access_state == 0) begin
        if (core_pulse_active || core_pulse_request > 0 || core_end == NEVER ||
            $realtime < core_end_time || core_end_time < core_fall_time) begin
          return 1'b0;
        end
        access_state = 0;
        // A write whose handshake was still open when rst_n fell may be repeated
        // after the reset. A read acknowledged after the fall may carry the value
        // from before the reset or from after it.
        if (access_ack_time > core_fall_time) begin
          transfer_outcome = we ? OUTCOME_AFTER : OUTCOME_EITHER;
        end else if (we && access_done_time > core_fall_time) begin
          transfer_outcome = OUTCOME_EITHER;
        end else begin
          transfer_outcome = OUTCOME_BEFORE;
        end
        if (!we) begin
          check_outcome(address, data, reset_value(address));
        end
        $display("bench: reg cycle %0d core reset at transfer step %0d, outcome %0d", reg_cycle,
                 step, transfer_outcome);
        advance(t);
        return 1'b1;
      end
      return 1'b0;
    end
    if (reg_pulse_active || reg_pulse_request > 0 || reg_cycle < reg_end - 1) begin
      return 1'b0;
    end
    access_state = 0;
    access_abandoned = 1'b0;
    advance(t);
    return 1'b1;
  endfunction

  // Dispatch the register thread's ops, sharing the common ones with run_thread
  function automatic bit run_register_thread();
    logic [7:0] code;
    code = op_code(REGPORT);
    if (code >= 8'h40) begin
      return run_register_op(REGPORT, code, op_a(REGPORT), op_b(REGPORT), op_c(REGPORT));
    end
    return run_thread(REGPORT);
  endfunction

endmodule
