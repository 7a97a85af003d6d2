// Scoring tile testbench

module rce_tile_tb;

  localparam int B = rce_pkg::BAND_WIDTH;
  localparam int MAX_LEN = 108;
  localparam int WIDTH = MAX_LEN + B - 1;
  localparam int MAX_JOBS = 128;
  localparam int LANES = 4;
  localparam int RESET_CYCLES = 6;
  localparam int QUIET_CYCLES = 300;
  localparam int DRAIN_CYCLES = 400;
  localparam int NEVER = 32'h7fffffff;
  localparam int WATCHDOG_NS = 2_000_000;

  // window shapes of a lane
  localparam int SHAPE_RANDOM = 0;
  localparam int SHAPE_MATCH = 1;
  localparam int SHAPE_INVALID = 2;
  localparam int SHAPE_EDGE_LOW = 3;
  localparam int SHAPE_EDGE_HIGH = 4;
  localparam int SHAPE_SCATTER = 5;

  logic                core_clk;
  logic                rst_n;
  logic                scan_en;
  logic [11:0]         scan_in;
  logic [11:0]         scan_out;
  logic                disp_qvalid;
  logic                disp_start;
  logic                disp_last;
  logic                disp_chain;
  logic [1:0]          disp_qbase;
  logic [3:0]          disp_lane_en;
  logic [7:0]          disp_rbase;
  logic [3:0]          disp_rvalid;
  logic [3:0]          res_valid;
  logic [31:0]         res_score;
  logic [23:0]         res_end;

  rce_tile dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .disp_qvalid  (disp_qvalid),
    .disp_start   (disp_start),
    .disp_last    (disp_last),
    .disp_chain   (disp_chain),
    .disp_qbase   (disp_qbase),
    .disp_lane_en (disp_lane_en),
    .disp_rbase   (disp_rbase),
    .disp_rvalid  (disp_rvalid),
    .res_valid    (res_valid),
    .res_score    (res_score),
    .res_end      (res_end)
  );

  // schedule of candidates
  int          job_count;
  int          job_start [MAX_JOBS];
  int          job_len [MAX_JOBS];
  int          job_cut [MAX_JOBS];
  logic        job_chain [MAX_JOBS];
  logic [3:0]  job_lanes [MAX_JOBS];
  logic [1:0]  job_query [MAX_JOBS][MAX_LEN];
  logic [1:0]  job_ref [MAX_JOBS][LANES][WIDTH];
  logic        job_valid [MAX_JOBS][LANES][WIDTH];
  int          job_score [MAX_JOBS][LANES];
  int          job_end [MAX_JOBS][LANES];

  int          reset_at [2];
  int          next_free;
  logic        next_chain;
  int          end_cycle;

  // expected results, one ring per lane
  int          expect_job [LANES][MAX_JOBS];
  int          expect_head [LANES];
  int          expect_tail [LANES];

  int unsigned random_state;
  string       test_name;
  int          seed;
  bit          quiet_idle;
  int          live;
  int          checked;
  int          misses;
  int          stimulus_faults;
  int          latency;
  int          low_scores;
  int          high_scores;

  // clock at +period_ns, 1.1 GHz unless given
  real         period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog expired at %0t", $time);
    $fatal(1, "watchdog");
  end

  // xorshift generator, so that every simulator sees the same stimulus
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic int saturate(input int value);
    return (value > 255) ? 255 : value;
  endfunction

  // expected score and end diagonal by the banded recursion
  function automatic void score_lane(input int job, input int lane);
    int previous [B];
    int current [B];
    int n;
    int mismatch;
    int diagonal;
    int up;
    int left;
    int value;
    int best;
    int best_d;
    for (int d = 0; d < B; d++) begin
      previous[d] = 0;
    end
    for (int i = 1; i <= job_len[job]; i++) begin
      left = 255;
      for (int d = 0; d < B; d++) begin
        n = i + d - 1;
        mismatch = (job_valid[job][lane][n] && job_ref[job][lane][n] == job_query[job][i-1]) ? 0 : 1;
        diagonal = saturate(previous[d] + mismatch);
        up = (d + 1 < B) ? saturate(previous[d+1] + 1) : 255;
        value = diagonal;
        if (up < value) begin
          value = up;
        end
        if (left < value) begin
          value = left;
        end
        current[d] = value;
        left = saturate(value + 1);
      end
      previous = current;
    end
    best = 256;
    best_d = 0;
    for (int d = 0; d < B; d++) begin
      if (previous[d] < best) begin
        best = previous[d];
        best_d = d;
      end
    end
    job_score[job][lane] = best;
    job_end[job][lane] = best_d;
  endfunction

  // fill one lane's window in the given shape
  function automatic void fill_window(input int job, input int lane, input int shape);
    int width;
    int position;
    int low;
    int high;
    width = job_len[job] + B - 1;
    for (int n = 0; n < WIDTH; n++) begin
      job_ref[job][lane][n] = 2'(next_random());
      job_valid[job][lane][n] = 1'b0;
    end
    low = 0;
    high = width;
    case (shape)
      SHAPE_RANDOM: begin
        case (pick(0, 3))
          0: low = pick(1, 40);
          1: high = pick(width - 40, width - 1);
          2: begin
            low = pick(0, 30);
            high = pick(low + 1, width);
          end
          default: low = 0;
        endcase
      end
      SHAPE_MATCH: begin
        position = pick(0, B - 1);
        if (pick(0, 3) == 0) begin
          low = pick(0, 20);
        end
        for (int i = 0; i < job_len[job] && position < width; i++) begin
          case (pick(0, 39))
            0: begin
              job_ref[job][lane][position] = job_query[job][i] ^ 2'(pick(1, 3));
              position++;
            end
            1: begin
            end
            2: begin
              position++;
              if (position < width) begin
                job_ref[job][lane][position] = job_query[job][i];
              end
              position++;
            end
            default: begin
              job_ref[job][lane][position] = job_query[job][i];
              position++;
            end
          endcase
        end
      end
      SHAPE_EDGE_LOW, SHAPE_EDGE_HIGH: begin
        position = (shape == SHAPE_EDGE_LOW) ? 0 : B - 1;
        for (int i = 0; i < job_len[job]; i++) begin
          job_ref[job][lane][position + i] = job_query[job][i];
        end
      end
      SHAPE_INVALID: begin
        high = 0;
      end
      default: begin
      end
    endcase
    for (int n = 0; n < width; n++) begin
      job_valid[job][lane][n] = (n >= low && n < high);
      if (shape == SHAPE_SCATTER) begin
        job_valid[job][lane][n] = (pick(0, 3) != 0);
      end
    end
    score_lane(job, lane);
  endfunction

  // append a candidate to the schedule
  function automatic void add_job(input int gap, input int len, input logic [3:0] lanes, input int shapes [LANES]);
    int job;
    if (job_count >= MAX_JOBS) begin
      $fatal(1, "schedule too long");
    end
    job = job_count;
    job_count++;
    // Make a short gap even, because an odd one puts both chains' bases on the same cycles.
    if (gap % 2 == 1 && gap < B) begin
      gap++;
    end
    job_start[job] = next_free + gap;
    job_len[job] = len;
    job_cut[job] = NEVER;
    job_chain[job] = next_chain;
    job_lanes[job] = lanes;
    next_chain = ~next_chain;
    for (int i = 0; i < MAX_LEN; i++) begin
      job_query[job][i] = 2'(next_random());
    end
    for (int lane = 0; lane < LANES; lane++) begin
      fill_window(job, lane, shapes[lane]);
      if (lanes[lane] && job_score[job][lane] <= 10) begin
        low_scores++;
      end
      if (lanes[lane] && job_score[job][lane] > 30) begin
        high_scores++;
      end
    end
    next_free = job_start[job] + 2 * len + B;
    end_cycle = next_free + DRAIN_CYCLES;
  endfunction

  // candidate with random shapes drawn from a mix
  function automatic void add_random_job(input int gap, input int len, input logic [3:0] lanes, input int mix);
    int shapes [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      case (mix)
        0: shapes[lane] = (pick(0, 1) == 0) ? SHAPE_RANDOM : SHAPE_MATCH;
        1: shapes[lane] = SHAPE_INVALID;
        2: shapes[lane] = pick(0, 5);
        default: shapes[lane] = (pick(0, 1) == 0) ? SHAPE_EDGE_LOW : SHAPE_EDGE_HIGH;
      endcase
    end
    add_job(gap, len, lanes, shapes);
  endfunction

  // core reset some cycles after the start of the last candidate
  function automatic void add_reset(input int index, input int offset);
    reset_at[index] = job_start[job_count - 1] + offset;
    for (int job = 0; job < job_count; job++) begin
      if (job_start[job] + 2 * job_len[job] + B > reset_at[index]) begin
        job_cut[job] = reset_at[index];
      end
    end
    next_free = reset_at[index] + RESET_CYCLES + QUIET_CYCLES;
    next_chain = 1'b0;
    end_cycle = next_free + DRAIN_CYCLES;
  endfunction

  // schedule requests, applied in one place so that the simulator builds the
  // job generator once
  localparam int MAX_REQUESTS = MAX_JOBS + 2;
  int          request_count;
  int          request_reset [MAX_REQUESTS];
  int          request_gap [MAX_REQUESTS];
  int          request_len [MAX_REQUESTS];
  int          request_lanes [MAX_REQUESTS];
  int          request_mix [MAX_REQUESTS];

  function automatic void request_job(input int gap, input int len, input int lanes, input int mix);
    request_reset[request_count] = -1;
    request_gap[request_count] = gap;
    request_len[request_count] = len;
    request_lanes[request_count] = lanes;
    request_mix[request_count] = mix;
    request_count++;
  endfunction

  // a reset request: offset counts from the start of the job before, in units of its length
  function automatic void request_reset_after(input int index, input int length_factor, input int extra);
    request_reset[request_count] = index;
    request_gap[request_count] = extra;
    request_len[request_count] = length_factor;
    request_count++;
  endfunction

  // schedules of the runs; each random draw is its own statement, so that the order is fixed
  function automatic bit build_schedule(input string name);
    int gap;
    int len;
    int lanes;
    int mix;
    job_count = 0;
    request_count = 0;
    next_free = 40;
    next_chain = 1'b0;
    reset_at[0] = NEVER;
    reset_at[1] = NEVER;
    case (name)
      "workload": begin
        for (int k = 0; k < 48; k++) begin
          len = pick(15, MAX_LEN);
          request_job(0, len, 15, 0);
        end
      end
      "gaps": begin
        for (int k = 0; k < 44; k++) begin
          mix = 0;
          case (pick(0, 7))
            0: gap = 1;
            1: gap = pick(2, 5);
            2: gap = pick(25, 40);
            3: begin
              gap = pick(200, 400);
              mix = 2;
            end
            default: gap = 0;
          endcase
          len = pick(15, MAX_LEN);
          request_job(gap, len, 15, mix);
        end
      end
      "lanes": begin
        request_job(0, 50, 0, 0);
        for (int k = 0; k < 44; k++) begin
          gap = 0;
          if (pick(0, 3) == 0) begin
            gap = pick(1, 60);
          end
          len = pick(15, MAX_LEN);
          lanes = pick(0, 15);
          request_job(gap, len, lanes, 0);
        end
        request_job(0, 20, 0, 0);
        request_job(0, 20, 8, 0);
      end
      "reset": begin
        for (int k = 0; k < 14; k++) begin
          len = pick(15, MAX_LEN);
          request_job(0, len, 15, 0);
        end
        request_reset_after(0, 1, 1);
        for (int k = 0; k < 10; k++) begin
          len = pick(15, MAX_LEN);
          lanes = pick(1, 15);
          request_job(0, len, lanes, 0);
        end
        request_reset_after(1, 2, 2);
        for (int k = 0; k < 14; k++) begin
          len = pick(15, MAX_LEN);
          request_job(0, len, 15, 0);
        end
      end
      "allinf": begin
        for (int k = 0; k < 40; k++) begin
          gap = 0;
          if (k % 5 == 4) begin
            gap = pick(1, 40);
          end
          len = pick(15, MAX_LEN);
          request_job(gap, len, 15, (k % 2 == 0) ? 1 : 2);
        end
      end
      "extremes": begin
        for (int k = 0; k < 48; k++) begin
          request_job(0, (k % 2 == 0) ? 15 : MAX_LEN, 15, (k % 3 == 2) ? 0 : 3);
        end
      end
      "mixed": begin
        for (int k = 0; k < 64; k++) begin
          gap = 0;
          if (pick(0, 4) == 0) begin
            gap = pick(0, 80);
          end
          len = pick(15, MAX_LEN);
          lanes = pick(0, 15);
          mix = pick(0, 3);
          request_job(gap, len, lanes, mix);
        end
      end
      default: begin
        return 1'b0;
      end
    endcase

    // Build the jobs in request order
    for (int r = 0; r < request_count; r++) begin
      if (request_reset[r] >= 0) begin
        add_reset(request_reset[r], request_len[r] * job_len[job_count - 1] + request_gap[r]);
      end else begin
        add_random_job(request_gap[r], request_len[r], 4'(request_lanes[r]), request_mix[r]);
      end
    end
    return 1'b1;
  endfunction

  // print one candidate of one lane
  function automatic void show_case(input int job, input int lane);
    string letters;
    letters = "ACGT";
    $display("  candidate %0d: L=%0d chain=%0d lane_en=%b cycle 0 at %0d, lane %0d", job, job_len[job],
             job_chain[job], job_lanes[job], job_start[job], lane);
    $write("  query  ");
    for (int i = 0; i < job_len[job]; i++) begin
      $write("%c", letters[int'(job_query[job][i])]);
    end
    $write("\n  window ");
    for (int n = 0; n < job_len[job] + B - 1; n++) begin
      if (job_valid[job][lane][n]) begin
        $write("%c", letters[int'(job_ref[job][lane][n])]);
      end
      else begin
        $write("-");
      end
    end
    $write("\n");
  endfunction

  // compare the outputs seen in cycle t
  function automatic void check_outputs(input int t);
    int job;
    int score;
    int end_diagonal;
    if ($isunknown(res_valid)) begin
      misses++;
      $display("MISS cycle %0d: res_valid is unknown (%b)", t, res_valid);
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!res_valid[lane]) begin
        continue;
      end
      score = int'(res_score[8*lane +: 8]);
      end_diagonal = int'(res_end[6*lane +: 6]);
      if (expect_head[lane] == expect_tail[lane]) begin
        misses++;
        $display("MISS cycle %0d lane %0d: result with no candidate pending (score %0d end %0d)", t, lane, score,
                 end_diagonal);
        continue;
      end
      job = expect_job[lane][expect_head[lane] % MAX_JOBS];
      expect_head[lane]++;
      checked++;
      if (latency < 0) begin
        latency = t - (job_start[job] + 2 * job_len[job]);
        $display("  first result: latency %0d cycles after the last element", latency);
      end
      if (t - (job_start[job] + 2 * job_len[job]) != latency) begin
        misses++;
        $display("MISS cycle %0d lane %0d: latency %0d, earlier results had %0d", t, lane,
                 t - (job_start[job] + 2 * job_len[job]), latency);
      end
      if ($isunknown(res_score[8*lane +: 8]) || $isunknown(res_end[6*lane +: 6]) ||
          score != job_score[job][lane] || end_diagonal != job_end[job][lane]) begin
        misses++;
        $display("MISS cycle %0d lane %0d: expected score %0d end %0d, got score %0d end %0d", t, lane,
                 job_score[job][lane], job_end[job][lane], score, end_diagonal);
        if (misses <= 4) begin
          show_case(job, lane);
        end
      end
    end
  endfunction

  // drive the tile port for cycle t
  function automatic void drive(input int t);
    int offset;
    int n;
    int reference_owner;
    bit in_reset;
    in_reset = (t >= reset_at[0] && t < reset_at[0] + RESET_CYCLES) ||
               (t >= reset_at[1] && t < reset_at[1] + RESET_CYCLES);
    if (t == reset_at[0] || t == reset_at[1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        expect_head[lane] = expect_tail[lane];
      end
    end
    rst_n = !in_reset;
    scan_en = 1'b0;
    scan_in = quiet_idle ? '0 : 12'(next_random());
    disp_qvalid = 1'b0;
    disp_start = 1'b0;
    disp_last = 1'b0;
    disp_qbase = quiet_idle ? '0 : 2'(next_random());
    disp_lane_en = quiet_idle ? '0 : 4'(next_random());
    disp_rbase = quiet_idle ? '0 : 8'(next_random());
    disp_rvalid = quiet_idle ? '0 : 4'(next_random());
    reference_owner = -1;
    while (live < job_count && t > job_start[live] + 2 * job_len[live] + B - 1) begin
      live++;
    end
    for (int job = live; job < live + 3 && job < job_count; job++) begin
      if (t >= job_cut[job] || t < job_start[job] - B) begin
        continue;
      end
      // query elements and the chain over the candidate's slot
      if (t >= job_start[job] && t <= job_start[job] + 2 * job_len[job] + B - 1) begin
        disp_chain = job_chain[job];
      end
      if (t >= job_start[job] && t <= job_start[job] + 2 * job_len[job] && (t - job_start[job]) % 2 == 0) begin
        n = (t - job_start[job]) / 2;
        disp_qvalid = 1'b1;
        disp_start = (n == 0);
        disp_last = (n == job_len[job]);
        if (n == 0) begin
          disp_lane_en = job_lanes[job];
        end
        else begin
          disp_qbase = job_query[job][n-1];
        end
        if (n == job_len[job]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (job_lanes[job][lane]) begin
              expect_job[lane][expect_tail[lane] % MAX_JOBS] = job;
              expect_tail[lane]++;
            end
          end
        end
      end
      // reference bases of the candidate's chain
      offset = job_chain[job] ? 2 - B : 3 - B;
      if (t - job_start[job] - offset >= 0 && (t - job_start[job] - offset) % 2 == 0) begin
        n = (t - job_start[job] - offset) / 2;
        if (n <= job_len[job] + B - 2) begin
          if (reference_owner >= 0) begin
            stimulus_faults++;
            $display("STIMULUS cycle %0d: candidates %0d and %0d both present a reference base", t, reference_owner, job);
          end
          reference_owner = job;
          for (int lane = 0; lane < LANES; lane++) begin
            disp_rbase[2*lane +: 2] = job_ref[job][lane][n];
            disp_rvalid[lane] = job_valid[job][lane][n];
          end
        end
      end
    end
  endfunction

  // run
  initial begin
    int pending;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    quiet_idle = $test$plusargs("quiet_idle");
    random_state = 32'h9E3779B9 ^ unsigned'(seed);
    for (int k = 0; k < test_name.len(); k++) begin
      random_state = (random_state ^ int'(test_name[k])) * 32'd16777619;
    end
    low_scores = 0;
    high_scores = 0;
    if (!build_schedule(test_name)) begin
      $display("BENCH FAIL unknown test '%s' (workload gaps lanes reset allinf extremes mixed)", test_name);
      $fatal(1, "unknown test");
    end
    $display("test %s seed %0d: %0d candidates over %0d cycles, %0d lane results of score <= 10, %0d over 30",
             test_name, seed, job_count, end_cycle, low_scores, high_scores);
    if (reset_at[0] != NEVER) begin
      $display("  core reset at cycles %0d and %0d for %0d cycles each", reset_at[0], reset_at[1], RESET_CYCLES);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      expect_head[lane] = 0;
      expect_tail[lane] = 0;
    end
    live = 0;
    checked = 0;
    misses = 0;
    stimulus_faults = 0;
    latency = -1;
    disp_chain = 1'b0;

    // hold reset for a few cycles
    drive(-100);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);

    for (int t = 0; t < end_cycle; t++) begin
      @(negedge core_clk);
      check_outputs(t);
      drive(t);
      if (t > 0 && t % 2000 == 0) begin
        $display("  cycle %0d: %0d results checked, %0d misses", t, checked, misses);
      end
    end

    pending = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending += expect_tail[lane] - expect_head[lane];
    end
    if (pending != 0) begin
      misses++;
      $display("MISS %0d results never arrived", pending);
    end
    $display("%0d results checked, %0d misses, latency %0d cycles", checked, misses, latency);
    if (misses == 0 && stimulus_faults == 0 && checked > 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d misses, %0d stimulus faults", misses, stimulus_faults);
    end
  end

endmodule
