`timescale 1ns/1ps

module ebc_tb;

  localparam int LANES = 8;
  localparam int CHAINS = 2 * LANES + 3;
  localparam int HEADER_BYTES = 8 + 3 * LANES;
  localparam int BLOCK_BEATS = 256;
  localparam int MAX_STREAM = 1 << 16;
  localparam int MAX_BUDGETS = 1 << 12;
  localparam int MAX_PACKET_BEATS = 1 << 17;
  localparam int MAX_ERRORS = 20;
  localparam int BLOCK_CYCLE_LIMIT = 11500;
  localparam int MAX_BLOCKS = MAX_STREAM / BLOCK_BEATS;
  localparam int MAX_LANE_BLOCKS = 16;

  // clocks and resets
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  real core_period = 1.25;
  real link_period = 2.0;
  real link_offset = 0.37;

  // ports
  logic [63:0] coef_tdata = '0;
  logic coef_tvalid = 1'b0;
  logic coef_tlast = 1'b0;
  logic coef_tuser = 1'b0;
  wire coef_tready;
  logic [15:0] budget_bytes = '0;
  logic budget_valid = 1'b0;
  wire budget_ready;
  wire [63:0] pkt_tdata;
  wire [7:0] pkt_tkeep;
  wire pkt_tlast;
  wire pkt_tuser;
  wire pkt_tvalid;
  logic pkt_tready = 1'b0;
  wire [CHAINS-1:0] scan_out;
  wire [2:0] status_error;
  wire [LANES-1:0] status_busy;
  wire status_idle;

  ebc_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .coef_tdata   (coef_tdata),
    .coef_tvalid  (coef_tvalid),
    .coef_tready  (coef_tready),
    .coef_tlast   (coef_tlast),
    .coef_tuser   (coef_tuser),
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .budget_bytes (budget_bytes),
    .budget_valid (budget_valid),
    .budget_ready (budget_ready),
    .pkt_tdata    (pkt_tdata),
    .pkt_tkeep    (pkt_tkeep),
    .pkt_tlast    (pkt_tlast),
    .pkt_tuser    (pkt_tuser),
    .pkt_tvalid   (pkt_tvalid),
    .pkt_tready   (pkt_tready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (scan_out),
    .status_error (status_error),
    .status_busy  (status_busy),
    .status_idle  (status_idle)
  );

  // case data
  logic [67:0] stream_mem [0:MAX_STREAM-1];
  logic [15:0] budget_mem [0:MAX_BUDGETS-1];
  logic [75:0] packet_mem [0:MAX_PACKET_BEATS-1];
  logic [31:0] count_mem [0:2];
  logic [7:0] status_mem [0:LANES+2];
  int stream_count = 0;
  int budget_count = 0;
  int packet_beat_count = 0;
  int packet_count = 0;
  int round_packet_count = 0;
  int block_count = 0;
  int block_first [0:MAX_BLOCKS-1];
  int packet_start [0:MAX_BUDGETS-1];
  int packet_budget [0:MAX_BUDGETS-1];
  int packets_before_budget [0:MAX_BUDGETS];
  bit status_known = 1'b0;
  logic [2:0] final_error = '0;
  logic [2:0] allowed_error = '0;
  bit final_idle = 1'b0;

  // run settings
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  int error_count = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;

  // random numbers of the bench, one generator a domain
  int unsigned random_core = 32'h1234_5678;
  int unsigned random_link = 32'h9abc_def1;
  int unsigned random_control = 32'h2468_ace1;

  function automatic int unsigned step_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(inout int unsigned state, input int unsigned low, input int unsigned high);
    return low + (step_random(state) % (high - low + 1));
  endfunction

  // failure reports
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("status_error %b status_idle %b at the end", status_error, status_idle);

      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in run %s", error_count, test_name);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  bit settings_ready = 1'b0;

  initial begin
    wait (settings_ready);
    #(link_offset);
    forever begin
      link_clk = ~link_clk;
      #(link_period / 2.0);
    end
  end

  // stimulus controls, set by the test sequence
  bit stream_on = 1'b0;
  bit stream_garbage = 1'b0;
  int coef_gap_percent = 0;
  bit tile_stalls = 1'b0;
  bit budget_on = 1'b0;
  bit budget_garbage = 1'b0;
  bit budget_one_at_a_time = 1'b0;
  int budget_gap_percent = 0;
  bit ready_random = 1'b0;
  bit ready_force_low = 1'b0;
  bit compare_on = 1'b0;
  bit measure_on = 1'b0;
  bit errors_judged = 1'b1;
  logic [2:0] errors_reported = '0;

  // reset edge counters
  bit core_reset_seen = 1'b0;
  bit link_reset_seen = 1'b0;
  int core_fall_edges = 0;
  int core_rise_edges = 1000;
  int link_fall_edges = 0;
  int link_rise_edges = 1000;
  bit link_released = 1'b0;
  int link_core_fall_edges = 0;
  int link_both_edges = 1000;
  bit core_released = 1'b0;
  int ready_rise_edges = 4;
  bit budget_ready_seen = 1'b0;

  // an edge at the instant of a reset pin change is not counted, because the change misses that edge's setup window
  real core_change_time = 0.0;
  real link_change_time = 0.0;

  // coefficient side state
  int stream_index = 0;
  int stall_left = 0;
  int stall_index = -1;
  int paced_index = -1;
  int coef_transfers = 0;
  real last_progress = 0.0;

  // link side state
  int budget_index = 0;
  int budget_handshakes = 0;
  real last_budget_time = 0.0;
  int expected_packet = 0;
  int expected_beat = 0;
  bit packet_seen = 1'b0;
  bit old_stream_open = 1'b0;
  int old_stream_edges = 0;
  bit cut_pending = 1'b0;
  bit need_budget = 1'b0;
  int packet_starts = 0;
  real last_packet_start = 0.0;
  int packets_ended = 0;
  int ready_left = 0;
  bit ready_state = 1'b1;
  int closing_beats = 0;
  int link_cuts = 0;

  // figures
  int busy_run [0:LANES-1];
  int busy_starts [0:LANES-1];
  int busy_max = 0;
  int busy_blocks = 0;
  int busy_length [0:LANES-1][0:MAX_LANE_BLOCKS-1];
  real first_packet_end = 0.0;
  real last_packet_end = 0.0;
  int round_packets_ended = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      busy_run[lane] = 0;
      busy_starts[lane] = 0;
    end
  end

  // case loading
  task automatic load_case(input string name);
    string path;
    int level;
    bit in_config;
    bit block_open;

    path = {"tests/cases/", name, "/counts.hex"};
    $readmemh(path, count_mem);
    stream_count = count_mem[0];
    budget_count = count_mem[1];
    packet_beat_count = count_mem[2];
    if (stream_count > MAX_STREAM || budget_count > MAX_BUDGETS || packet_beat_count > MAX_PACKET_BEATS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
    end
    path = {"tests/cases/", name, "/stream.hex"};
    $readmemh(path, stream_mem, 0, stream_count - 1);
    if (budget_count > 0) begin
      path = {"tests/cases/", name, "/budgets.hex"};
      $readmemh(path, budget_mem, 0, budget_count - 1);
    end
    if (packet_beat_count > 0) begin
      path = {"tests/cases/", name, "/packets.hex"};
      $readmemh(path, packet_mem, 0, packet_beat_count - 1);
    end
    path = {"tests/cases/", name, "/status.hex"};
    $readmemh(path, status_mem);
    load_bounds(name);
    final_error = status_mem[0][2:0];
    allowed_error = status_mem[1][2:0];
    final_idle = status_mem[2][0];
    status_known = 1'b1;

    // packets in the order of their budgets
    packet_count = 0;
    round_packet_count = 0;
    for (int beat = 0; beat < packet_beat_count; beat++) begin
      if (beat == 0 || packet_mem[beat - 1][64]) begin
        packet_start[packet_count] = beat;
        packet_count++;
      end
    end
    level = 0;
    for (int index = 0; index < budget_count; index++) begin
      packets_before_budget[index] = level;
      if (budget_mem[index] != 16'd0) begin
        if (level < packet_count) begin
          packet_budget[level] = index;
          if (budget_mem[index] >= HEADER_BYTES) begin
            round_packet_count++;
          end
        end
        level++;
      end
    end
    packets_before_budget[budget_count] = level;
    if (packet_count > level) begin
      fail($sformatf("case %s has %0d packets but %0d nonzero budgets", name, packet_count, level));
    end
    if (packet_count > 0 && !packet_mem[packet_beat_count - 1][64]) begin
      fail($sformatf("case %s ends inside a packet", name));
    end

    // blocks in the stream
    block_count = 0;
    in_config = 1'b0;
    block_open = 1'b0;
    for (int beat = 0; beat < stream_count; beat++) begin
      if (!in_config && !block_open && stream_mem[beat][65]) begin
        in_config = 1'b1;
      end
      if (!in_config && !block_open) begin
        if (block_count < MAX_BLOCKS) begin
          block_first[block_count] = beat;
        end
        block_open = 1'b1;
      end
      if (stream_mem[beat][64]) begin
        if (!in_config) begin
          block_count++;
        end
        in_config = 1'b0;
        block_open = 1'b0;
      end
    end
    $display("case %s: %0d beats, %0d blocks, %0d budgets, %0d packets (%0d of rounds), %0d packet beats",
             name, stream_count, block_count, budget_count, packet_count, round_packet_count, packet_beat_count);
  endtask

  function automatic int budget_for_packet(input int packet);
    if (packet < packet_count) begin
      return packet_budget[packet];
    end
    return budget_count;
  endfunction

  // core domain: coefficient stream, reset rules, busy time
  always @(posedge core_clk) begin
    bit hold;
    bit valid;

    if (core_reset_seen && !finished) begin
      if (!core_rst_n && core_fall_edges >= 2 && coef_tready !== 1'b0) begin
        fail("coef_tready is not 0 from the second core_clk edge of a core reset");
      end
      if (core_rst_n && core_rise_edges <= 1 && coef_tready !== 1'b0) begin
        fail("coef_tready is not 0 in the first cycle after a core reset");
      end
      if (core_rst_n && core_rise_edges > 2) begin
        if ($isunknown({coef_tready, status_error, status_busy, status_idle})) begin
          fail("unknown value on a core_clk output");
        end
        if (status_known && errors_judged && (status_error & ~allowed_error & ~errors_reported) != 3'b000) begin
          fail($sformatf("status_error %b, but the case can only set %b", status_error, allowed_error));
          errors_reported = errors_reported | status_error;
        end
      end
    end

    // busy time of each lane
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_rst_n) begin
        busy_run[lane] = 0;
        busy_starts[lane] = 0;
      end else if (status_busy[lane] === 1'b1) begin
        if (busy_run[lane] == 0) begin
          busy_starts[lane]++;
        end
        busy_run[lane]++;
      end else if (busy_run[lane] > 0) begin
        if (busy_starts[lane] <= MAX_LANE_BLOCKS) begin
          busy_length[lane][busy_starts[lane] - 1] = busy_run[lane];
        end
        if (busy_run[lane] > BLOCK_CYCLE_LIMIT) begin
          fail($sformatf("lane %0d was busy for %0d cycles, over the bound of %0d", lane, busy_run[lane],
                         BLOCK_CYCLE_LIMIT));
        end
        if (measure_on) begin
          if (trace) begin
            $display("%0.3f ns lane %0d busy for %0d cycles", $realtime, lane, busy_run[lane]);
          end
          busy_blocks++;
          if (busy_run[lane] > busy_max) begin
            busy_max = busy_run[lane];
          end
        end
        busy_run[lane] = 0;
      end
    end

    // transfer, or restart from the first beat once the reset has reached the ingress
    if (!core_rst_n) begin
      if (core_fall_edges >= 1) begin
        stream_index = 0;
        paced_index = -1;
        stall_index = -1;
        stall_left = 0;
      end
    end else if (coef_tvalid && coef_tready) begin
      stream_index++;
      coef_transfers++;
      last_progress = $realtime;
    end

    // next beat
    hold = coef_tvalid && !coef_tready && core_rst_n;
    if (!hold) begin
      if (stall_left > 0) begin
        stall_left--;
      end else if (tile_stalls && stall_index != stream_index && stream_on) begin
        stall_index = stream_index;
        stall_left = stall_length(stream_index);
      end
      valid = stream_on && stream_index < stream_count && stall_left == 0;
      valid = paced(valid, coef_gap_percent > 0 && pick(random_core, 0, 99) < coef_gap_percent);
      if (stream_garbage) begin
        coef_tvalid <= pick(random_core, 0, 3) != 0;
        coef_tdata <= {step_random(random_core), step_random(random_core)};
        coef_tlast <= pick(random_core, 0, 200) == 0;
        coef_tuser <= pick(random_core, 0, 300) == 0;
      end else begin
        coef_tvalid <= valid;
        coef_tdata <= stream_mem[stream_index % MAX_STREAM][63:0];
        coef_tlast <= stream_mem[stream_index % MAX_STREAM][64];
        coef_tuser <= stream_mem[stream_index % MAX_STREAM][65];
      end
    end

    // reset edge counts; releases count from the second edge, where the synchronizers let go
    if ($realtime > core_change_time) begin
      core_released = core_rst_n && core_rise_edges >= 1;
      if (!core_rst_n) begin
        core_fall_edges++;
        core_rise_edges = 0;
      end else begin
        core_fall_edges = 0;
        if (core_rise_edges < 1000) begin
          core_rise_edges++;
        end
      end
    end
  end

  // beats paced by the case: flag 4 of a stream.hex line holds the beat back for exactly one cycle, and flag 8 lets
  // no random gap come before it
  function automatic bit paced(input bit valid, input bit gap);
    logic [3:0] flags;
    if (!valid) begin
      return 1'b0;
    end
    flags = stream_mem[stream_index % MAX_STREAM][67:64];
    if (flags[2] && paced_index != stream_index) begin
      paced_index = stream_index;
      return 1'b0;
    end
    return flags[2] || flags[3] || !gap;
  endfunction

  // busy time of chosen blocks against a bound from the modeler's cycles: one line of busy.hex a block, as lane,
  // busy interval of that lane counted from the core reset, and cycles; the list ends at the first zero line
  logic [31:0] bound_mem [0:LANES*MAX_LANE_BLOCKS-1];
  int bound_count = 0;

  task automatic load_bounds(input string name);
    string path;
    int handle;
    path = {"tests/cases/", name, "/busy.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return;
    end
    $fclose(handle);
    foreach (bound_mem[index]) begin
      bound_mem[index] = '0;
    end
    $readmemh(path, bound_mem);
    while (bound_count < LANES * MAX_LANE_BLOCKS && bound_mem[bound_count] != '0) begin
      bound_count++;
    end
  endtask

  task automatic check_bounds();
    for (int index = 0; index < bound_count; index++) begin
      int lane;
      int interval;
      int bound;
      lane = bound_mem[index][31:28];
      interval = bound_mem[index][27:20];
      bound = bound_mem[index][19:0];
      if (busy_starts[lane] <= interval) begin
        fail($sformatf("lane %0d has no busy interval %0d to hold to its bound", lane, interval));
      end else if (busy_length[lane][interval] > bound) begin
        fail($sformatf("lane %0d was busy for %0d cycles in interval %0d, over its bound of %0d", lane,
                       busy_length[lane][interval], interval, bound));
      end else begin
        $display("lane %0d busy for %0d cycles in interval %0d, bound %0d", lane, busy_length[lane][interval],
                 interval, bound);
      end
    end
  endtask

  // stalls at chosen points of a tile load
  function automatic int stall_length(input int index);
    int block;
    int position;
    int positions [0:6];
    int lengths [0:4];
    positions = '{0, 1, 5, 128, 200, 254, 255};
    lengths = '{1, 2, 7, 40, 300};
    block = index / BLOCK_BEATS;
    position = index % BLOCK_BEATS;
    if (position == positions[block % 7]) begin
      return lengths[block % 5];
    end
    return 0;
  endfunction

  // link domain: budgets, packet checks, pkt_tready
  always @(posedge link_clk) begin
    bit handshake;
    bit counted;
    bit valid;
    bit hold;
    int length;

    // reset rules on the link side
    if (link_reset_seen && core_reset_seen && !finished) begin
      if (!link_rst_n && link_fall_edges >= 2) begin
        if (pkt_tvalid !== 1'b0) begin
          fail("pkt_tvalid is not 0 from the second link_clk edge of a link reset");
        end
        if (budget_ready !== 1'b0) begin
          fail("budget_ready is not 0 from the second link_clk edge of a link reset");
        end
      end
      if (!core_rst_n && link_core_fall_edges >= 3 && budget_ready !== 1'b0) begin
        fail("budget_ready is not 0 from the third link_clk edge of a core reset");
      end
      if (budget_ready === 1'b1) begin
        budget_ready_seen = 1'b1;
      end

      // the link registers run from the fourth edge after the pin rises, so budget_ready is seen at the fifth
      if (link_rst_n && link_rise_edges <= 3 && budget_ready === 1'b1) begin
        fail($sformatf("budget_ready is 1 at link_clk edge %0d after a link reset", link_rise_edges + 1));
      end
      if (link_both_edges == ready_rise_edges && !budget_ready_seen) begin
        fail($sformatf("budget_ready did not rise within %0d link_clk edges of both resets being released",
                       ready_rise_edges));
      end
      if (link_both_edges > 2 && $isunknown({budget_ready, pkt_tvalid})) begin
        fail("unknown value on budget_ready or pkt_tvalid");
      end
      if (link_both_edges > 2 && pkt_tvalid === 1'b1 && $isunknown({pkt_tlast, pkt_tuser, pkt_tkeep})) begin
        fail("unknown value on pkt_tlast, pkt_tuser or pkt_tkeep while pkt_tvalid is 1");
      end
    end

    // the link side takes the core reset at its third edge: a beat waiting there is still taken, then
    // the old stream ends unless a packet must be closed
    if (!core_rst_n && link_core_fall_edges == 0) begin
      need_budget = 1'b1;
      old_stream_open = 1'b1;
      old_stream_edges = 0;
      cut_pending = 1'b0;
      budget_index = 0;
    end
    if (old_stream_open && old_stream_edges == 2) begin
      cut_pending = pkt_tvalid === 1'b1 && !pkt_tready;
    end
    if (old_stream_open && old_stream_edges >= 3 && expected_beat == 0 && !cut_pending) begin
      start_new_stream();
    end

    // a link reset drops the packet on pkt_* and every held budget
    if (!link_rst_n && link_fall_edges == 2) begin
      if (old_stream_open || !core_rst_n) begin
        start_new_stream();
      end else if (expected_beat > 0 || packet_seen) begin
        // the core counts that round as sent
        if (expected_packet < packet_count) begin
          expected_packet++;
        end
        link_cuts++;
      end
      expected_beat = 0;
      packet_seen = 1'b0;
      need_budget = 1'b1;
      budget_index = core_rst_n ? budget_for_packet(expected_packet) : 0;
    end

    // packet beats
    if (pkt_tvalid === 1'b1 && !budget_garbage) begin
      packet_seen = 1'b1;
    end
    if (pkt_tvalid === 1'b1 && pkt_tready && link_rst_n) begin
      take_beat();
    end

    // budgets
    handshake = budget_valid && budget_ready === 1'b1;
    counted = handshake && core_rst_n && link_rst_n;
    if (counted) begin
      budget_handshakes++;
      last_budget_time = $realtime;
      last_progress = $realtime;
      need_budget = 1'b0;
      if (!budget_garbage) begin
        budget_index++;
      end
    end
    hold = budget_valid && budget_ready !== 1'b1 && core_rst_n && link_rst_n;
    if (!hold) begin
      valid = budget_on && budget_index < budget_count;
      if (budget_one_at_a_time && budget_index < budget_count) begin
        if (expected_packet < packets_before_budget[budget_index]) begin
          valid = 1'b0;
        end
      end
      if (budget_gap_percent > 0 && pick(random_link, 0, 99) < budget_gap_percent) begin
        valid = 1'b0;
      end
      if (budget_garbage) begin
        budget_valid <= pick(random_link, 0, 7) == 0;
        budget_bytes <= pick(random_link, 0, 400);
      end else begin
        budget_valid <= valid;
        budget_bytes <= budget_mem[budget_index % MAX_BUDGETS];
      end
    end

    // pkt_tready
    if (ready_random) begin
      if (ready_left == 0) begin
        ready_state = !ready_state;
        if (ready_state) begin
          ready_left = pick(random_link, 1, 64);
        end else begin
          length = pick(random_link, 0, 9);
          if (length < 5) begin
            ready_left = pick(random_link, 1, 8);
          end else if (length < 8) begin
            ready_left = pick(random_link, 9, 120);
          end else begin
            ready_left = pick(random_link, 200, 2000);
          end
        end
      end else begin
        ready_left--;
      end
      pkt_tready <= ready_state && !ready_force_low;
    end else begin
      pkt_tready <= !ready_force_low;
    end

    // reset edge counts; releases count from the second edge, where the synchronizers let go
    if ($realtime > link_change_time) begin
      link_released = link_rst_n && link_rise_edges >= 1;
      if (!link_rst_n) begin
        link_fall_edges++;
        link_rise_edges = 0;
      end else begin
        link_fall_edges = 0;
        if (link_rise_edges < 1000) begin
          link_rise_edges++;
        end
      end
    end
    if (old_stream_open) begin
      old_stream_edges++;
    end
    if ($realtime > core_change_time) begin
      if (!core_rst_n) begin
        link_core_fall_edges++;
      end else begin
        link_core_fall_edges = 0;
      end
    end
    if ($realtime > core_change_time && $realtime > link_change_time) begin
      if (!core_released || !core_rst_n || !link_released || !link_rst_n) begin
        link_both_edges = 0;
        budget_ready_seen = 1'b0;
      end else if (link_both_edges < 1000) begin
        link_both_edges++;
      end
    end
  end

  task automatic start_new_stream();
    old_stream_open = 1'b0;
    cut_pending = 1'b0;
    expected_packet = 0;
    expected_beat = 0;
    packet_seen = 1'b0;
  endtask

  // one accepted beat on pkt_*
  task automatic take_beat();
    logic [75:0] expected;
    logic [63:0] mask;
    bit closing;
    int beat;

    last_progress = $realtime;
    if (trace) begin
      $display("%0.3f ns beat keep %h last %b user %b data %h, expected packet %0d beat %0d, old %b edges %0d",
               $realtime, pkt_tkeep, pkt_tlast, pkt_tuser, pkt_tdata, expected_packet, expected_beat,
               old_stream_open, old_stream_edges);
    end
    if (budget_garbage) begin
      return;
    end
    closing = pkt_tuser === 1'b1;
    if (closing) begin
      closing_beats++;
      if (!old_stream_open || expected_beat == 0) begin
        fail($sformatf("closing beat (pkt_tuser) outside a packet cut by a core reset: packet %0d beat %0d",
                       expected_packet, expected_beat));
      end else if (pkt_tkeep !== 8'h01 || pkt_tlast !== 1'b1 || pkt_tdata[7:0] !== 8'h00) begin
        fail($sformatf("closing beat of packet %0d: expected keep 01 last 1 data 00, got keep %h last %b data %h",
                       expected_packet, pkt_tkeep, pkt_tlast, pkt_tdata));
      end
      start_new_stream();
      return;
    end
    if (old_stream_open && old_stream_edges >= 3) begin
      if (cut_pending) begin
        cut_pending = 1'b0;
      end else begin
        fail($sformatf({"packet %0d beat %0d after the core reset reached the link side: expected a closing beat, ",
                        "got keep %h last %b user %b data %h"},
                       expected_packet, expected_beat, pkt_tkeep, pkt_tlast, pkt_tuser, pkt_tdata));
        start_new_stream();
        return;
      end
    end
    if (need_budget && !old_stream_open) begin
      fail("packet beat after a reset before any budget was given");
      return;
    end
    if (!compare_on) begin
      return;
    end
    if (expected_packet >= packet_count) begin
      fail($sformatf("beat beyond the %0d expected packets: keep %h last %b data %h",
                     packet_count, pkt_tkeep, pkt_tlast, pkt_tdata));
      return;
    end

    beat = packet_start[expected_packet] + expected_beat;
    expected = packet_mem[beat];
    mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (expected[68 + lane]) begin
        mask[8 * lane +: 8] = 8'hff;
      end
    end
    if (pkt_tkeep !== expected[75:68] || pkt_tlast !== expected[64] || (pkt_tdata & mask) !== (expected[63:0] & mask)) begin
      fail($sformatf("packet %0d (budget %0d) beat %0d: expected keep %h last %b data %h, got keep %h last %b data %h",
                     expected_packet, packet_budget[expected_packet], expected_beat,
                     expected[75:68], expected[64], expected[63:0] & mask,
                     pkt_tkeep, pkt_tlast, pkt_tdata & mask));
    end
    if (expected_beat == 0) begin
      packet_starts++;
      last_packet_start = $realtime;
    end
    expected_beat++;
    if (pkt_tlast === 1'b1 || expected[64]) begin
      if (measure_on && budget_mem[packet_budget[expected_packet]] >= HEADER_BYTES) begin
        if (round_packets_ended == 0) begin
          first_packet_end = $realtime;
        end
        last_packet_end = $realtime;
        round_packets_ended++;
      end
      packets_ended++;
      expected_packet++;
      expected_beat = 0;
      packet_seen = 1'b0;
    end
  endtask

  // protocol rules
  property pkt_held;
    @(posedge link_clk) disable iff (!link_rst_n || !link_reset_seen)
      pkt_tvalid && !pkt_tready |=> pkt_tvalid && $stable(pkt_tdata) && $stable(pkt_tkeep) && $stable(pkt_tlast)
                                    && $stable(pkt_tuser);
  endproperty

  property coef_held;
    @(posedge core_clk) disable iff (!core_rst_n || stream_garbage)
      coef_tvalid && !coef_tready |=> coef_tvalid && $stable(coef_tdata) && $stable(coef_tlast) && $stable(coef_tuser);
  endproperty

  property budget_held;
    @(posedge link_clk) disable iff (!link_rst_n || !core_rst_n || budget_garbage)
      budget_valid && !budget_ready |=> budget_valid && $stable(budget_bytes);
  endproperty

  property no_packet_without_budget;
    @(posedge link_clk) disable iff (!link_rst_n || budget_garbage || !link_reset_seen)
      need_budget && !old_stream_open |-> !pkt_tvalid;
  endproperty

  assert property (pkt_held) else $error("pkt_* changed while pkt_tvalid was 1 and pkt_tready 0");
  assert property (coef_held) else $error("coef_* changed while coef_tvalid was 1 and coef_tready 0");
  assert property (budget_held) else $error("budget_* changed while budget_valid was 1 and budget_ready 0");
  assert property (no_packet_without_budget) else $error("pkt_tvalid rose after a reset before any budget");

  // reset values of the registered outputs, from the second edge of their own reset
  int core_low_edges = 0;
  int link_low_edges = 0;

  always @(posedge core_clk) begin
    if (core_reset_seen && !finished && !core_rst_n && core_low_edges >= 2 &&
        {status_error, status_busy, status_idle} !== '0) begin
      fail($sformatf("status_error %b status_busy %b status_idle %b in a core reset", status_error, status_busy,
                     status_idle));
    end
    if ($realtime > core_change_time) begin
      core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    end
  end

  always @(posedge link_clk) begin
    if (link_reset_seen && core_reset_seen && !finished && !link_rst_n && link_low_edges >= 2 &&
        {pkt_tdata, pkt_tkeep, pkt_tlast, pkt_tuser} !== '0) begin
      fail($sformatf("pkt_tkeep %h pkt_tlast %b pkt_tuser %b pkt_tdata %h in a link reset", pkt_tkeep, pkt_tlast,
                     pkt_tuser, pkt_tdata));
    end
    if ($realtime > link_change_time) begin
      link_low_edges = link_rst_n ? 0 : link_low_edges + 1;
    end
  end

  // reset pulses
  function automatic real minimum_reset();
    real core_length;
    real link_length;
    core_length = 16.0 * core_period;
    link_length = 8.0 * link_period;
    return (core_length > link_length) ? core_length : link_length;
  endfunction

  task automatic pulse_reset(input bit core, input bit link, input real length);
    if (trace) begin
      $display("%0.3f ns reset core %b link %b for %0.3f ns", $realtime, core, link, length);
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_change_time = $realtime;
      core_reset_seen = 1'b1;
    end
    if (link) begin
      link_rst_n = 1'b0;
      link_change_time = $realtime;
      link_reset_seen = 1'b1;
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_change_time = $realtime;
    end
    if (link) begin
      link_rst_n = 1'b1;
      link_change_time = $realtime;
    end
  endtask

  // first reset from power-up, as a falling edge before the first clock edge; outputs are not judged
  // before it has acted
  task automatic power_up();
    #(0.2);
    core_rst_n = 1'b0;
    core_change_time = $realtime;
    link_rst_n = 1'b0;
    link_change_time = $realtime;
    #(link_offset + 1.3);
    core_reset_seen = 1'b1;
    link_reset_seen = 1'b1;
    #(2.0 * minimum_reset());
    core_rst_n = 1'b1;
    core_change_time = $realtime;
    #(1.7);
    link_rst_n = 1'b1;
    link_change_time = $realtime;
    wait_core(8);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  // an offset within a clock cycle that rarely repeats
  function automatic real phase_offset();
    return 0.05 + 0.001 * pick(random_control, 0, 1150);
  endfunction

  task automatic wait_done(input real settle);
    wait ((expected_packet >= packet_count && expected_beat == 0 && stream_index >= stream_count && !old_stream_open)
          || finished);
    #(settle);
  endtask

  // flags, idle and one busy interval for every block, once the case has run out
  task automatic check_end();
    wait_core(64);
    if (status_error !== final_error) begin
      fail($sformatf("status_error %b at the end, expected %b", status_error, final_error));
    end
    if (status_idle !== final_idle) begin
      fail($sformatf("status_idle %b at the end, expected %b", status_idle, final_idle));
    end
    if (status_busy !== '0) begin
      fail($sformatf("status_busy %b at the end", status_busy));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (busy_starts[lane] != int'(status_mem[3 + lane])) begin
        fail($sformatf("lane %0d was busy %0d times, for %0d blocks", lane, busy_starts[lane], status_mem[3 + lane]));
      end
    end
    check_bounds();
  endtask

  task automatic start_traffic();
    compare_on = 1'b1;
    stream_on = 1'b1;
    budget_on = 1'b1;
  endtask

  // watchdogs
  real time_limit = 400000.0;
  real progress_limit = 60000.0;
  bit progress_exempt = 1'b0;

  initial begin
    #1;
    forever begin
      #(1000.0);
      if ($realtime > time_limit) begin
        fail($sformatf("watchdog: run %s over %0.0f ns", test_name, time_limit));
        finish_run();
      end
      if (!progress_exempt && stream_on && $realtime - last_progress > progress_limit) begin
        fail($sformatf("watchdog: no transfer for %0.0f ns (packet %0d beat %0d, stream beat %0d of %0d)",
                       progress_limit, expected_packet, expected_beat, stream_index, stream_count));
        finish_run();
      end
    end
  end

  // runs
  task automatic run_workload();
    load_case(case_name == "" ? "workload" : case_name);
    measure_on = 1'b1;
    start_traffic();
    wait_done(200.0);
    $display("FIGURE block_cycles %0d", busy_max);
    if (round_packets_ended > 1 && last_packet_end > first_packet_end) begin
      $display("FIGURE mcoeff_per_s %0d",
               int'((round_packets_ended - 1) * LANES * 1024 * 1000.0 / (last_packet_end - first_packet_end)));
    end else begin
      fail("too few packets to measure throughput");
    end
    $display("busy intervals measured %0d", busy_blocks);
  endtask

  task automatic run_idle();
    int cycles;
    cycles = 0;
    wait_core(64);
    repeat (2000) begin
      @(posedge core_clk);
      if (status_idle !== 1'b1) begin
        fail("status_idle is not 1 with no tile held");
      end
      if (status_busy !== '0 || status_error !== 3'b000) begin
        fail($sformatf("status_busy %b status_error %b with no tile", status_busy, status_error));
      end
      if (coef_tready !== 1'b1) begin
        cycles++;
      end
    end
    if (cycles > 0) begin
      fail($sformatf("coef_tready was not 1 in %0d idle cycles", cycles));
    end
    if (budget_ready !== 1'b1) begin
      fail("budget_ready is not 1 with nothing held");
    end
    if (packets_ended != 0 || packet_seen) begin
      fail("a packet appeared with no tiles and no budgets");
    end

    // budgets with no block: 0 gives nothing, 13 a fill packet, and four of rounds are then held
    budget_mem[0] = 16'd0;
    budget_mem[1] = 16'd13;
    for (int index = 2; index < 7; index++) begin
      budget_mem[index] = 16'd100 * index[15:0];
    end
    budget_count = 7;
    packet_mem[0] = {8'hff, 4'h0, 64'd0};
    packet_mem[1] = {8'h1f, 4'h1, 64'd0};
    packet_beat_count = 2;
    packet_count = 1;
    packet_start[0] = 0;
    packet_budget[0] = 1;
    compare_on = 1'b1;
    budget_on = 1'b1;
    fork
      wait (budget_index >= 6 && expected_packet >= 1);
      #(2000.0);
    join_any
    disable fork;
    if (budget_index != 6 || expected_packet != 1) begin
      fail($sformatf("%0d budgets taken and %0d fill packets with no block, expected 6 and 1",
                     budget_index, expected_packet));
    end

    // a fifth held budget must wait
    #(1000.0);
    if (budget_index != 6 || budget_ready !== 1'b0) begin
      fail($sformatf("budget_ready %b with four budgets held (%0d taken)", budget_ready, budget_index));
    end
    if (status_idle !== 1'b0) begin
      fail("status_idle is 1 with four budgets held");
    end

    // a link reset drops them
    #(phase_offset());
    pulse_reset(1'b0, 1'b1, minimum_reset());
    wait_core(64);
    if (status_idle !== 1'b1 || budget_ready !== 1'b1) begin
      fail($sformatf("status_idle %b budget_ready %b after a link reset dropped the held budgets",
                     status_idle, budget_ready));
    end
    idle_open_round();
  endtask

  // two all-zero blocks leave their round open: not idle until a FLUSH and a budget send its packet
  task automatic check_not_idle(input string held);
    wait_core(16);
    repeat (64) begin
      @(posedge core_clk);
      if (status_idle !== 1'b0) begin
        fail($sformatf("status_idle %b with %s", status_idle, held));
        break;
      end
    end
  endtask

  task automatic idle_open_round();
    for (int beat = 0; beat < 2 * BLOCK_BEATS; beat++) begin
      stream_mem[beat] = {3'b000, beat % BLOCK_BEATS == BLOCK_BEATS - 1, 64'd0};
    end
    stream_mem[2 * BLOCK_BEATS] = {4'b0011, 64'h0000_0003_0000_0000};
    stream_count = 2 * BLOCK_BEATS;
    stream_on = 1'b1;
    fork
      wait (stream_index >= stream_count && busy_starts[1] >= 1 && status_busy == '0);
      #(4000.0);
    join_any
    disable fork;
    if (busy_starts[0] != 1 || busy_starts[1] != 1 || status_busy !== '0) begin
      fail($sformatf("lanes 0 and 1 busy %0d and %0d times for one all-zero block each, status_busy %b",
                     busy_starts[0], busy_starts[1], status_busy));
    end
    check_not_idle("an open round of two blocks");

    // FLUSH closes it, and the round waits for its budget
    stream_count = 2 * BLOCK_BEATS + 1;
    wait (stream_index >= stream_count);
    check_not_idle("a flushed round waiting for its budget");

    // header only: round 0, flushed, all fields zero
    budget_mem[7] = 16'd32;
    packet_mem[2] = {8'hff, 4'h0, 64'h0001_0008_0020_0000};
    packet_mem[3] = {8'hff, 4'h0, 64'd0};
    packet_mem[4] = {8'hff, 4'h0, 64'd0};
    packet_mem[5] = {8'hff, 4'h1, 64'd0};
    packet_beat_count = 6;
    packet_start[1] = 2;
    packet_budget[1] = 7;
    packet_count = 2;
    budget_count = 8;
    fork
      wait (expected_packet >= 2);
      #(2000.0);
    join_any
    disable fork;
    wait_core(64);
    if (expected_packet != 2 || status_idle !== 1'b1 || status_busy !== '0 || status_error !== 3'b000) begin
      fail($sformatf("%0d packets, status_idle %b status_busy %b status_error %b after the flushed round was sent",
                     expected_packet, status_idle, status_busy, status_error));
    end
  endtask

  task automatic run_outage();
    load_case(case_name == "" ? "zeros" : case_name);
    ready_force_low = 1'b1;
    compare_on = 1'b1;
    stream_on = 1'b1;
    progress_exempt = 1'b1;

    // rounds coded with no budget: no packet, then the lanes stall
    while (!(stream_index >= stream_count || ($realtime - last_progress > 4000.0 && status_busy == '0))) begin
      #(100.0);
    end
    #(8000.0);
    if (packet_seen) begin
      fail("pkt_tvalid rose before any budget was given");
    end

    // budgets given while the link still refuses every beat
    budget_on = 1'b1;
    #(8000.0);
    ready_force_low = 1'b0;
    progress_exempt = 1'b0;
    last_progress = $realtime;
    wait_done(400.0);
  endtask

  task automatic run_plain(input string default_case);
    load_case(case_name == "" ? default_case : case_name);
    coef_gap_percent = 5;
    budget_gap_percent = 10;
    start_traffic();
    wait_done(400.0);
  endtask

  task automatic run_backpressure();
    load_case(case_name == "" ? "sparse" : case_name);
    ready_random = 1'b1;
    coef_gap_percent = 20;
    budget_gap_percent = 30;
    start_traffic();
    wait_done(400.0);
  endtask

  task automatic run_unequal();
    load_case(case_name == "" ? "unequal" : case_name);
    tile_stalls = 1'b1;
    compare_on = 1'b1;
    stream_on = 1'b1;
    progress_exempt = 1'b1;

    // budgets withheld until the stream stalls on full lanes
    while (!(stream_index >= stream_count || $realtime - last_progress > 3000.0)) begin
      #(100.0);
    end
    #(2000.0);
    budget_on = 1'b1;
    progress_exempt = 1'b0;
    last_progress = $realtime;
    wait_done(400.0);
  endtask

  // status_error[2] rises with the closing record of lane 0's first block, which the 2,048-byte rule ends
  int core_cycle = 0;
  int overflow_seen_cycle = -1;
  int lane0_end_cycle = -1;
  bit lane0_started = 1'b0;

  // judged only once a core reset has acted: from a random power-up state the outputs may show anything before it
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_reset_seen && core_rst_n && core_rise_edges > 2) begin
      if (overflow_seen_cycle < 0 && status_error[2] === 1'b1) begin
        overflow_seen_cycle = core_cycle;
      end
      if (status_busy[0] === 1'b1) begin
        lane0_started = 1'b1;
      end else if (lane0_started && lane0_end_cycle < 0) begin
        lane0_end_cycle = core_cycle;
      end
    end
  end

  task automatic run_overflow();
    load_case(case_name == "" ? "overflow" : case_name);
    start_traffic();
    wait_done(400.0);
    if (lane0_end_cycle < 0 || overflow_seen_cycle < 0) begin
      fail($sformatf("lane 0 ended its first block in core cycle %0d and status_error[2] rose in %0d",
                     lane0_end_cycle, overflow_seen_cycle));
    end else if (overflow_seen_cycle < lane0_end_cycle || overflow_seen_cycle > lane0_end_cycle + 2) begin
      fail($sformatf("status_error[2] rose %0d core cycles after lane 0's first busy interval ended, not 0 to 2",
                     overflow_seen_cycle - lane0_end_cycle));
    end else begin
      $display("status_error[2] rose %0d core cycles after lane 0's first busy interval ended",
               overflow_seen_cycle - lane0_end_cycle);
    end
    compare_twins();
  endtask

  // the same block coded in two lanes of one round must keep both busy for the same number of cycles, since the
  // start rule leaves nothing else in a lane's coding time. Only for cases without configuration packets, where
  // block n goes to lane n % LANES
  task automatic compare_twins();
    int pairs;
    pairs = 0;
    wait_core(64);
    for (int first = 0; first < block_count && first < MAX_BLOCKS; first++) begin
      for (int second = first + 1; second < block_count && second / LANES == first / LANES; second++) begin
        bit same;
        int round;
        int cycles [0:1];
        same = 1'b1;
        for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
          if (stream_mem[block_first[first] + beat] !== stream_mem[block_first[second] + beat]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          round = first / LANES;
          if (round >= MAX_LANE_BLOCKS || busy_starts[first % LANES] <= round ||
              busy_starts[second % LANES] <= round) begin
            fail($sformatf("no busy time of lanes %0d and %0d in round %0d", first % LANES, second % LANES,
                           round + 1));
          end else begin
            cycles[0] = busy_length[first % LANES][round];
            cycles[1] = busy_length[second % LANES][round];
            pairs++;
            if (cycles[0] != cycles[1]) begin
              fail($sformatf("the same block kept lane %0d busy for %0d cycles and lane %0d for %0d in round %0d",
                             first % LANES, cycles[0], second % LANES, cycles[1], round + 1));
            end else begin
              $display("round %0d: lanes %0d and %0d busy for %0d cycles with the same block",
                       round + 1, first % LANES, second % LANES, cycles[0]);
            end
          end
        end
      end
    end
    if (pairs == 0) begin
      fail("no two lanes code the same block in one round");
    end
  endtask

  int closing_before = 0;

  task automatic run_core_reset();
    load_case(case_name == "" ? "sparse" : case_name);
    start_traffic();

    // while lane 3 loads its first tile, lanes above it still gated
    wait (stream_index >= 3 * BLOCK_BEATS + 100);
    #(phase_offset());
    pulse_reset(1'b1, 1'b0, minimum_reset());

    // in the middle of the first packet
    wait (expected_beat >= 2 || finished);
    #(phase_offset());
    pulse_reset(1'b1, 1'b0, minimum_reset() + 11.3);

    // with the link stalled and packets held
    wait (expected_beat >= 1 || finished);
    ready_force_low = 1'b1;
    #(300.0 + phase_offset());
    closing_before = closing_beats;
    pulse_reset(1'b1, 1'b0, minimum_reset());
    #(100.0);
    ready_force_low = 1'b0;

    // a link reset just after that closing beat, long before the next packet
    fork
      wait (closing_beats > closing_before || finished);
      #(1000.0);
    join_any
    disable fork;
    if (closing_beats == closing_before) begin
      fail("no closing beat after the core reset with the link stalled");
    end
    #(phase_offset());
    pulse_reset(1'b0, 1'b1, minimum_reset());

    wait_done(400.0);
    $display("closing beats seen %0d", closing_beats);
  endtask

  // a round of all-zero blocks in the testbench's own stream, and the packets expected of it
  task automatic add_zero_round(input int round);
    for (int beat = round * LANES * BLOCK_BEATS; beat < (round + 1) * LANES * BLOCK_BEATS; beat++) begin
      stream_mem[beat] = {3'b000, beat % BLOCK_BEATS == BLOCK_BEATS - 1, 64'd0};
    end
  endtask

  task automatic expect_packet(input int budget, input int round);
    int bytes;
    bytes = budget_mem[budget];
    packet_start[packet_count] = packet_beat_count;
    packet_budget[packet_count] = budget;
    packet_count++;
    for (int first = 0; first < bytes; first += 8) begin
      logic [63:0] data;
      logic [7:0] keep;
      data = '0;
      if (first == 0 && round >= 0) begin
        data = {16'd0, round[7:0], LANES[7:0], bytes[15:0], 16'd0};
      end
      keep = (bytes - first >= 8) ? 8'hff : 8'hff >> (8 - (bytes - first));
      packet_mem[packet_beat_count] = {keep, 3'b000, first + 8 >= bytes, data};
      packet_beat_count++;
    end
  endtask

  // link reset alone, falling lead ns ahead of a link_clk edge with no core_clk edge between the fall and that edge
  task automatic link_reset_before_edge(input real lead);
    real link_edge;
    real core_edge;
    real fall;
    real first_link;
    real first_core;

    forever begin
      @(posedge link_clk);
      link_edge = $realtime + link_period;
      fall = link_edge - lead;
      core_edge = core_period / 2.0 + $floor((link_edge - core_period / 2.0) / core_period) * core_period;
      if (core_edge < fall - 0.01 && core_edge + core_period > link_edge + 0.01) begin
        break;
      end
    end
    #(fall - $realtime);
    $display("link reset at %0.3f ns, %0.3f ns before a link_clk edge and %0.3f ns after a core_clk edge",
             $realtime, lead, $realtime - core_edge);
    fork
      pulse_reset(1'b0, 1'b1, minimum_reset());
      begin
        @(posedge link_clk);
        first_link = $realtime;
      end
      begin
        @(posedge core_clk);
        first_core = $realtime;
      end
    join
    if (first_link - fall < lead - 0.002 || first_link - fall > lead + 0.002 || first_core <= first_link) begin
      fail($sformatf("link reset fell at %0.3f ns, %0.3f ns before a link_clk edge, with a core_clk edge at %0.3f ns",
                     fall, first_link - fall, first_core));
    end
  endtask

  function automatic int fewest_blocks();
    int fewest;
    fewest = busy_starts[0];
    foreach (busy_starts[lane]) begin
      if (busy_starts[lane] < fewest) begin
        fewest = busy_starts[lane];
      end
    end
    return fewest;
  endfunction

  // a round complete and waiting for its budget when the link reset comes
  task automatic waiting_round_reset(input real lead);
    int lead_ps;

    lead_ps = int'(lead * 1000.0);
    for (int round = 0; round < 3; round++) begin
      add_zero_round(round);
    end
    budget_mem[0] = 16'd8;
    budget_mem[1] = 16'd175;
    budget_mem[2] = 16'd8;
    budget_mem[3] = 16'd8;
    budget_mem[4] = 16'd8;
    budget_mem[5] = 16'd200;
    budget_mem[6] = 16'd40;
    packet_count = 0;
    packet_beat_count = 0;
    expect_packet(0, -1);
    expect_packet(1, 0);
    for (int budget = 2; budget < 5; budget++) begin
      expect_packet(budget, -1);
    end
    expect_packet(5, 1);
    expect_packet(6, 2);

    // round 0 and four fill packets, so the budget FIFO's pointers stand at 5
    stream_count = LANES * BLOCK_BEATS;
    budget_count = 5;
    compare_on = 1'b1;
    stream_on = 1'b1;
    budget_on = 1'b1;
    fork
      wait (expected_packet >= 5 && expected_beat == 0);
      #(6000.0);
    join_any
    disable fork;
    if (expected_packet != 5) begin
      fail($sformatf("%0d of the first 5 packets before the link reset %0d ps ahead of a link_clk edge",
                     expected_packet, lead_ps));
      return;
    end

    // round 1 coded, every block-end record in, no budget
    stream_count = 2 * LANES * BLOCK_BEATS;
    fork
      wait (stream_index >= stream_count && fewest_blocks() >= 2 && status_busy == '0);
      #(6000.0);
    join_any
    disable fork;
    wait_core(200);
    if (fewest_blocks() < 2 || status_busy !== '0) begin
      fail($sformatf("round 1 not coded before the link reset %0d ps ahead of a link_clk edge", lead_ps));
    end
    if (expected_packet != 5 || packet_seen) begin
      fail($sformatf("round 1 left before its budget (packet %0d beat %0d)", expected_packet, expected_beat));
    end

    link_reset_before_edge(lead);
    wait_link(16);
    if (expected_packet != 5 || packet_seen) begin
      fail($sformatf("a packet left after the link reset %0d ps ahead of a link_clk edge, before any new budget",
                     lead_ps));
    end

    // round 1 leaves with the new budget and its own number
    budget_count = 6;
    fork
      wait (expected_packet >= 6 && expected_beat == 0);
      #(1000.0);
    join_any
    disable fork;
    if (expected_packet != 6) begin
      fail($sformatf({"round 1, waiting for its budget at the link reset %0d ps ahead of a link_clk edge, did not ",
                      "leave within 1000 ns of the 200-byte budget given after the release"}, lead_ps));
    end

    // round 2 follows
    stream_count = 3 * LANES * BLOCK_BEATS;
    budget_count = 7;
    fork
      wait (expected_packet >= 7 && expected_beat == 0);
      #(6000.0);
    join_any
    disable fork;
    if (expected_packet != 7) begin
      fail($sformatf("round 2 did not leave after the link reset %0d ps ahead of a link_clk edge (%0d packets)",
                     lead_ps, expected_packet));
    end
    if (status_error !== 3'b000) begin
      fail($sformatf("status_error %b after the link reset %0d ps ahead of a link_clk edge", status_error, lead_ps));
    end
  endtask

  task automatic waiting_round_resets();
    real leads [0:3];

    leads = '{0.02, 0.1, 0.25, 0.4};
    foreach (leads[index]) begin
      waiting_round_reset(leads[index]);
      stream_on = 1'b0;
      budget_on = 1'b0;
      #(0.25);
      pulse_reset(1'b1, 1'b1, minimum_reset());
      wait (!old_stream_open);
      wait_core(64);
    end
  endtask

  task automatic run_link_reset();
    waiting_round_resets();

    load_case(case_name == "" ? "sparse" : case_name);
    budget_one_at_a_time = 1'b1;
    ready_random = 1'b1;
    start_traffic();

    // in the middle of each packet but the last
    for (int packet = 0; packet + 1 < packet_count; packet += 2) begin
      wait ((expected_packet == packet && expected_beat >= 2) || expected_packet > packet || finished);
      if (expected_packet == packet) begin
        #(phase_offset());
        pulse_reset(1'b0, 1'b1, minimum_reset() + 2.0 * packet);
      end
    end
    wait_done(400.0);
    $display("packets cut by a link reset %0d", link_cuts);

    // a fresh stream after both resets
    pulse_reset(1'b1, 1'b1, minimum_reset());
    wait_done(400.0);
  endtask

  task automatic run_resets();
    real delay;

    load_case(case_name == "" ? "sparse" : case_name);
    budget_one_at_a_time = 1'b1;

    // random start state: garbage on every input
    errors_judged = 1'b0;
    stream_garbage = 1'b1;
    budget_garbage = 1'b1;
    ready_random = 1'b1;
    stream_on = 1'b1;
    #(1000.0 + pick(random_control, 0, 3000) + phase_offset());
    core_rst_n = 1'b0;
    core_change_time = $realtime;
    link_rst_n = 1'b0;
    link_change_time = $realtime;
    #(minimum_reset());
    errors_judged = 1'b1;
    stream_garbage = 1'b0;
    budget_garbage = 1'b0;
    ready_random = 1'b0;
    compare_on = 1'b1;
    budget_on = 1'b1;
    core_rst_n = 1'b1;
    core_change_time = $realtime;
    link_rst_n = 1'b1;
    link_change_time = $realtime;

    // each reset swept across a budget crossing
    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
      for (int phase = 0; phase < 10; phase++) begin
        int handshakes;
        handshakes = budget_handshakes;
        wait (budget_handshakes != handshakes || finished);
        delay = 0.07 + 0.53 * phase;
        #(delay);
        pulse_reset(reset_kind == 0, reset_kind == 1, minimum_reset());
      end
    end

    // each reset swept across the start of a packet
    for (int reset_kind = 0; reset_kind < 2; reset_kind++) begin
      for (int phase = 0; phase < 8; phase++) begin
        int starts;
        starts = packet_starts;
        if (reset_kind == 1 && expected_packet >= packet_count) begin
          pulse_reset(1'b1, 1'b1, minimum_reset());
        end
        wait (packet_starts != starts || finished);
        delay = 0.11 + 0.61 * phase;
        #(delay);
        pulse_reset(reset_kind == 0, reset_kind == 1, minimum_reset());
      end
    end

    // finally the whole case
    pulse_reset(1'b1, 1'b1, minimum_reset());
    wait_done(400.0);
    $display("closing beats %0d, packets cut by a link reset %0d", closing_beats, link_cuts);
  endtask

  // run selection
  initial begin
    int test_number;
    int offset_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("ready_rise_edges=%d", ready_rise_edges));
    test_number = test_name.len();
    for (int index = 0; index < test_name.len(); index++) begin
      test_number = test_number * 31 + test_name[index];
    end
    random_core = random_core ^ (seed * 32'h9e37_79b9) ^ test_number;
    random_link = random_link ^ (seed * 32'h85eb_ca6b) ^ test_number;
    random_control = random_control ^ (seed * 32'hc2b2_ae35) ^ test_number;
    if (random_core == 0) random_core = 1;
    if (random_link == 0) random_link = 1;
    if (random_control == 0) random_control = 1;

    // link clock phase moves from run to run
    offset_ps = 30 + ((test_number & 32'h7fff_ffff) + 37 * seed) % 1900;
    if (offset_ps % 125 == 0) begin
      offset_ps += 7;
    end
    link_offset = 0.001 * offset_ps;
    settings_ready = 1'b1;
    $display("run %s seed %0d core period %0.3f ns link period %0.3f ns link offset %0.3f ns",
             test_name, seed, core_period, link_period, link_offset);

    power_up();
    last_progress = $realtime;
    case (test_name)
      "workload": begin
        time_limit = 300000.0;
        run_workload();
      end
      "idle": run_idle();
      "outage": run_outage();
      "zeros": run_plain("zeros");
      "config": run_plain("config");
      "budgets": run_plain("budgets");
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "link_reset": run_link_reset();
      "resets": run_resets();
      "unequal": run_unequal();
      "overflow": run_overflow();
      default: fail({"unknown run ", test_name});
    endcase
    if (status_known && !finished) begin
      check_end();
    end
    finish_run();
  end

endmodule
