// Revision comparison bench

module frames_compare_tb;

  // Clocks
  localparam realtime CLK_HALF = 6.25;
  localparam realtime REG_CLK_HALF = 20.0;
  localparam realtime SAMPLE_LEAD = 0.001;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam longint CLK_PERIOD_PS = 12500;
  localparam longint CLK_FIRST_RISE_PS = 6250;
  localparam longint REG_CLK_PERIOD_PS = 40000;

  // Limits
  localparam int MISMATCH_LIMIT = 10;
  localparam int ACK_LIMIT = 400;
  localparam int CLEARING_LIMIT = 600;
  localparam int POLL_LIMIT = 2000;
  localparam realtime WATCHDOG_NS = 4_000_000.0;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_REGION = 16'h000C;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h0010;
  localparam logic [15:0] ADDRESS_EXCESS = 16'h0014;
  localparam logic [15:0] ADDRESS_FRAMES = 16'h0018;

  // Reset kinds
  localparam int RESET_NONE = 0;
  localparam int RESET_CORE_LONG = 1;
  localparam int RESET_CORE_SHORT = 2;
  localparam int RESET_REGISTER_LONG = 3;
  localparam int RESET_REGISTER_SHORT = 4;
  localparam int RESET_BOTH = 5;

  // Stimulus
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic tag_valid;
  logic [47:0] tag_data;
  logic rdo_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [7:0] scan_in;

  // Outputs of both revisions
  wire reference_tag_ready;
  wire reference_rdo_valid;
  wire [31:0] reference_rdo_data;
  wire reference_rdo_last;
  wire reference_reg_ack;
  wire [31:0] reference_reg_rdata;
  wire [7:0] reference_scan_out;
  wire revised_tag_ready;
  wire revised_rdo_valid;
  wire [31:0] revised_rdo_data;
  wire revised_rdo_last;
  wire revised_reg_ack;
  wire [31:0] revised_reg_rdata;
  wire [7:0] revised_scan_out;

  cma reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .tag_valid (tag_valid),
    .tag_ready (reference_tag_ready),
    .tag_data  (tag_data),
    .rdo_valid (reference_rdo_valid),
    .rdo_ready (rdo_ready),
    .rdo_data  (reference_rdo_data),
    .rdo_last  (reference_rdo_last),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reference_reg_ack),
    .reg_rdata (reference_reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (reference_scan_out)
  );

  cma_revised revised (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .tag_valid (tag_valid),
    .tag_ready (revised_tag_ready),
    .tag_data  (tag_data),
    .rdo_valid (revised_rdo_valid),
    .rdo_ready (rdo_ready),
    .rdo_data  (revised_rdo_data),
    .rdo_last  (revised_rdo_last),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (revised_reg_ack),
    .reg_rdata (revised_reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (revised_scan_out)
  );

  // Run state
  int unsigned seed;
  bit setup_done;
  bit compare_id;
  realtime reg_clk_phase;
  logic [63:0] tag_random;
  logic [63:0] sink_random;
  logic [63:0] master_random;
  logic [63:0] reset_random;

  int core_epoch;
  int register_epoch;
  int sampled_core_epoch;
  bit clearing_over;
  int cycles_since_release;

  int mismatches;
  logic [63:0] reported[string];
  bit timed_out;
  longint compared_edges;
  longint words_compared;
  longint words_unchecked;
  int readouts_completed;
  int reads_compared;
  int reads_masked;
  int accesses;
  int accesses_cut;
  int writes_done;
  int core_resets;
  int register_resets;
  longint beats_sent;
  longint hits_sent;
  longint markers_sent;
  int double_marker_beats;
  int double_hit_beats;
  int excess_reads;
  int excess_nonzero;
  int lane1_markers;
  int empty_frames;
  int excess_frames;

  // Masking of reg_rdata
  // reg_rdata keeps the data of the last read until the next one is taken,
  // and it has no reset, so the mask follows the read whose data it holds.
  bit rdata_unknown;
  logic [31:0] last_revised_rdata;
  bit read_pending;
  bit pending_masked;

  // rdo_data has no reset either and is compared once a word has been offered
  bit rdo_data_known;

  // Traffic plan
  bit traffic_on;
  int busy_percent;
  int ready_mode;
  int plan_row0;
  int plan_col0;
  int plan_window;
  int plan_spread;
  int plan_pool_percent;
  int pool_size;
  int pool_row[32];
  int pool_col[32];
  logic [23:0] lanes[$];

  // Reset agent
  realtime core_low_since;
  realtime register_low_since;
  bit reset_armed;
  int reset_kind;
  realtime reset_delay;

  // Draw from an xorshift stream
  function automatic logic [31:0] draw(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    logic [31:0] value;
    value = draw(state);
    return int'(value % 32'(limit));
  endfunction

  // Seed one stream from the run's seed
  function automatic logic [63:0] stream_seed(input int unsigned run_seed, input int stream);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * (64'(run_seed) * 8 + 64'(stream) + 1);
    return value ^ 64'hD1B5_4A32_D192_ED03;
  endfunction

  // Leave out reads of ID and FRAMES
  function automatic logic masked_address(input logic [15:0] address);
    return (address[15:2] == 14'd0 && !compare_id) || address[15:2] == 14'd6;
  endfunction

  // Compare only with both resets high and the clearing over
  function automatic bit comparing();
    return rst_n && reg_rst_n && clearing_over && sampled_core_epoch == core_epoch;
  endfunction

  // Report the end of the run
  task automatic finish_run();
    bit passed;
    $display("%t summary: %0d edges compared, %0d readouts completed", $realtime, compared_edges,
             readouts_completed);
    $display("%t summary: %0d readout words compared, %0d taken while not comparing", $realtime,
             words_compared, words_unchecked);
    $display("%t summary: %0d register reads compared, %0d masked, %0d accesses, %0d writes, %0d cut by reg_rst_n",
             $realtime, reads_compared, reads_masked, accesses, writes_done, accesses_cut);
    $display("%t summary: %0d beats, %0d hits, %0d markers, %0d markers in lane 1", $realtime, beats_sent,
             hits_sent, markers_sent, lane1_markers);
    $display("%t summary: %0d beats with two hits, %0d with two markers", $realtime, double_hit_beats,
             double_marker_beats);
    $display("%t summary: %0d EXCESS reads, %0d of them not zero", $realtime, excess_reads, excess_nonzero);
    $display("%t summary: %0d empty and %0d overfull frames queued, %0d rst_n and %0d reg_rst_n assertions",
             $realtime, empty_frames, excess_frames, core_resets, register_resets);
    $display("%t summary: %0d mismatches", $realtime, mismatches);
    passed = mismatches == 0 && !timed_out && words_compared > 0 && reads_compared > 0 && readouts_completed > 0;
    if (!passed && mismatches == 0 && !timed_out)
      $display("%t error: too little was compared for a verdict", $realtime);
    $display("%s", passed ? "PASS" : "FAIL");
    $finish;
  endtask

  // Compare one output
  // A difference that holds over several edges is counted and printed once.
  task automatic check(input string name, input logic [31:0] expected, input logic [31:0] observed,
                       input string clock_edge);
    if (expected === observed) begin
      if (reported.exists(name))
        reported.delete(name);
      return;
    end
    if (reported.exists(name) && reported[name] === {expected, observed})
      return;
    reported[name] = {expected, observed};
    mismatches++;
    $display("%t MISMATCH %s before %s: reference %h, revised %h", $realtime, name, clock_edge,
             expected, observed);
    if (mismatches >= MISMATCH_LIMIT) begin
      $display("%t stopping after %0d mismatches", $realtime, mismatches);
      finish_run();
    end
  endtask

  // Compare every output just ahead of a clock edge
  task automatic compare_outputs(input string clock_edge);
    bit masked;
    if (!comparing()) begin
      reported.delete();
      return;
    end
    compared_edges++;
    check("tag_ready", 32'(reference_tag_ready), 32'(revised_tag_ready), clock_edge);
    check("rdo_valid", 32'(reference_rdo_valid), 32'(revised_rdo_valid), clock_edge);
    check("rdo_last", 32'(reference_rdo_last), 32'(revised_rdo_last), clock_edge);
    check("reg_ack", 32'(reference_reg_ack), 32'(revised_reg_ack), clock_edge);
    if (reference_rdo_valid)
      rdo_data_known = 1'b1;
    if (rdo_data_known)
      check("rdo_data", reference_rdo_data, revised_rdo_data, clock_edge);
    masked = rdata_unknown || (read_pending && pending_masked);
    if (!masked)
      check("reg_rdata", reference_reg_rdata, revised_reg_rdata, clock_edge);
  endtask

  // Track the clearing after rst_n
  task automatic track_clearing();
    if (sampled_core_epoch != core_epoch || !rst_n) begin
      clearing_over = 1'b0;
      cycles_since_release = 0;
      if (rst_n)
        sampled_core_epoch = core_epoch;
      return;
    end
    if (clearing_over)
      return;
    cycles_since_release++;
    if (reference_tag_ready || revised_tag_ready || cycles_since_release > CLEARING_LIMIT) begin
      clearing_over = 1'b1;
      $display("%t clearing over, tag_ready rose %0d clk cycles after the first edge with rst_n high",
               $realtime, cycles_since_release - 1);
    end
  endtask

  // Generate clk
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF - SAMPLE_LEAD);
      if (!clk)
        track_clearing();
      compare_outputs(clk ? "clk fall" : "clk rise");
      #(SAMPLE_LEAD);
      clk = !clk;
    end
  end

  // Generate reg_clk at its own phase
  initial begin
    reg_clk = 1'b0;
    wait (setup_done);
    #(reg_clk_phase);
    forever begin
      #(REG_CLK_HALF - SAMPLE_LEAD);
      compare_outputs(reg_clk ? "reg_clk fall" : "reg_clk rise");
      #(SAMPLE_LEAD);
      reg_clk = !reg_clk;
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("%t error: watchdog expired", $realtime);
    timed_out = 1'b1;
    finish_run();
  end

  // Find a moment away from every clock edge and drive point
  function automatic bit quiet_phase(input longint now, input longint first_rise, input longint period);
    longint phase;
    if (now < first_rise)
      return 1'b1;
    phase = (now - first_rise) % period;
    if (phase <= 1300 || phase >= period - 300)
      return 1'b0;
    return phase < period / 2 - 300 || phase > period / 2 + 300;
  endfunction

  task automatic wait_quiet();
    longint now;
    longint reg_first_rise;
    reg_first_rise = longint'(reg_clk_phase * 1000.0) + 20000;
    forever begin
      now = longint'($realtime * 1000.0 + 0.5);
      if (quiet_phase(now, CLK_FIRST_RISE_PS, CLK_PERIOD_PS) &&
          quiet_phase(now, reg_first_rise, REG_CLK_PERIOD_PS))
        break;
      #0.25;
    end
  endtask

  // Assert and release the resets
  task automatic assert_core();
    wait_quiet();
    rst_n = 1'b0;
    core_low_since = $realtime;
    core_epoch++;
    core_resets++;
    $display("%t reset: rst_n asserted", $realtime);
  endtask

  task automatic release_core();
    wait_quiet();
    rst_n = 1'b1;
    $display("%t reset: rst_n released after %0.3f ns", $realtime, $realtime - core_low_since);
  endtask

  // The master must hold reg_req low while reg_rst_n is low, so both change together
  task automatic assert_register();
    wait_quiet();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    register_low_since = $realtime;
    register_epoch++;
    register_resets++;
    $display("%t reset: reg_rst_n asserted", $realtime);
  endtask

  task automatic release_register();
    wait_quiet();
    reg_rst_n = 1'b1;
    $display("%t reset: reg_rst_n released after %0.3f ns", $realtime, $realtime - register_low_since);
  endtask

  task automatic apply_reset(input int kind);
    realtime length;
    case (kind)
      RESET_CORE_LONG: begin
        assert_core();
        #(CLK_HALF * 2 * (3 + below(reset_random, 40)));
        release_core();
      end
      RESET_CORE_SHORT: begin
        assert_core();
        length = 0.5 + 0.25 * below(reset_random, 44);
        #(length);
        release_core();
      end
      RESET_REGISTER_LONG: begin
        assert_register();
        #(REG_CLK_HALF * 2 * (2 + below(reset_random, 8)));
        release_register();
      end
      RESET_REGISTER_SHORT: begin
        assert_register();
        length = 0.5 + 0.25 * below(reset_random, 120);
        #(length);
        release_register();
      end
      RESET_BOTH: begin
        wait_quiet();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        core_low_since = $realtime;
        register_low_since = $realtime;
        core_epoch++;
        register_epoch++;
        core_resets++;
        register_resets++;
        $display("%t reset: rst_n and reg_rst_n asserted together", $realtime);
        #(REG_CLK_HALF * 2 * (2 + below(reset_random, 6)));
        if (below(reset_random, 2) == 0) begin
          release_core();
          #(CLK_HALF * 2 * below(reset_random, 20));
          release_register();
        end else begin
          release_register();
          #(CLK_HALF * 2 * below(reset_random, 20));
          release_core();
        end
      end
      default: ;
    endcase
  endtask

  // Run resets armed by the main sequence
  initial begin
    wait (setup_done);
    forever begin
      wait (reset_armed);
      #(reset_delay);
      apply_reset(reset_kind);
      reset_armed = 1'b0;
    end
  end

  // Hand a reset to the agent
  task automatic arm_reset(input int kind, input realtime delay);
    if (kind == RESET_NONE || reset_armed)
      return;
    reset_kind = kind;
    reset_delay = delay;
    reset_armed = 1'b1;
  endtask

  // Build the lanes of one frame
  function automatic logic [23:0] hit_lane(input int row, input int col, input int time_value);
    return {2'b10, 6'(row), 6'(col), 10'(time_value)};
  endfunction

  task automatic add_frame();
    int count;
    int pick;
    int base;
    int row;
    int col;
    int side;
    int slot;
    logic [31:0] filler;

    // Choose the frame size
    pick = below(tag_random, 100);
    if (pick < 8)
      count = 0;
    else if (pick < 68)
      count = 4 + below(tag_random, 13);
    else if (pick < 90)
      count = 17 + below(tag_random, 8);
    else
      count = 25 + below(tag_random, 8);
    if (count == 0)
      empty_frames++;
    if (count > 24)
      excess_frames++;
    base = below(tag_random, 1024 - plan_spread);

    for (int i = 0; i < count; i++) begin
      if (below(tag_random, 100) < 5) begin
        filler = draw(tag_random);
        lanes.push_back({2'b00, filler[21:0]});
      end

      // Choose a pixel from the pool, the region or outside it
      pick = below(tag_random, 100);
      if (pick < plan_pool_percent) begin
        slot = below(tag_random, pool_size);
        row = plan_row0 + pool_row[slot];
        col = plan_col0 + pool_col[slot];
      end else if (pick < 92) begin
        row = plan_row0 + below(tag_random, 8);
        col = plan_col0 + below(tag_random, 16);
      end else begin
        side = below(tag_random, 5);
        row = plan_row0 + below(tag_random, 8);
        col = plan_col0 + below(tag_random, 16);
        case (side)
          0: row = plan_row0 - 1;
          1: row = plan_row0 + 8;
          2: col = plan_col0 - 1;
          3: col = plan_col0 + 16;
          default: begin
            row = below(tag_random, 64);
            col = below(tag_random, 64);
          end
        endcase
        if (row < 0 || row > 63)
          row = below(tag_random, 64);
        if (col < 0 || col > 63)
          col = below(tag_random, 64);
      end
      lanes.push_back(hit_lane(row, col, base + below(tag_random, plan_spread + 1)));
    end

    // End the frame, with the hit bit of the marker set at random
    filler = draw(tag_random);
    lanes.push_back({filler[23], 1'b1, filler[21:0]});
  endtask

  // Drive the tag link and scan_in
  initial begin
    bit ready_seen;
    int epoch_seen;
    logic [23:0] lane0;
    logic [23:0] lane1;
    logic [47:0] filler;
    tag_valid = 1'b0;
    tag_data = '0;
    scan_in = '0;
    ready_seen = 1'b0;
    epoch_seen = 0;
    wait (setup_done);
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);

      // Count a beat taken at this edge
      if (tag_valid && ready_seen && epoch_seen == core_epoch) begin
        beats_sent++;
        for (int lane = 0; lane < 2; lane++) begin
          if (tag_data[lane * 24 + 22]) begin
            markers_sent++;
            if (lane == 1)
              lane1_markers++;
          end else if (tag_data[lane * 24 + 23]) begin
            hits_sent++;
          end
        end
        if (tag_data[22] && tag_data[46])
          double_marker_beats++;
        if (tag_data[23:22] == 2'b10 && tag_data[47:46] == 2'b10)
          double_hit_beats++;
        tag_valid = 1'b0;
      end
      ready_seen = reference_tag_ready;
      epoch_seen = core_epoch;

      // Offer the next beat or idle
      if (!tag_valid) begin
        if (traffic_on && lanes.size() < 2)
          add_frame();
        if (lanes.size() > 0 && below(tag_random, 100) < busy_percent) begin
          lane0 = lanes.pop_front();
          lane1 = lanes.size() > 0 ? lanes.pop_front() : 24'h000000;
          tag_data = {lane1, lane0};
          tag_valid = 1'b1;
        end else begin
          filler = {draw(tag_random), draw(tag_random)};
          tag_data = filler[47:0];
        end
      end
      filler[31:0] = draw(tag_random);
      scan_in = filler[7:0];
    end
  end

  // Take readout words with rdo_ready toggling
  initial begin
    bit valid_seen;
    bit last_seen;
    int epoch_seen;
    int stall;
    int words_this_readout;
    rdo_ready = 1'b0;
    valid_seen = 1'b0;
    last_seen = 1'b0;
    epoch_seen = 0;
    stall = 0;
    words_this_readout = 0;
    wait (setup_done);
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);

      // Count a word taken at this edge
      if (rdo_ready && valid_seen && epoch_seen == core_epoch) begin
        words_this_readout++;
        if (comparing())
          words_compared++;
        else
          words_unchecked++;
        if (last_seen) begin
          readouts_completed++;
          $display("%t readout %0d completed, %0d words", $realtime, readouts_completed, words_this_readout);
          words_this_readout = 0;
        end
      end
      if (epoch_seen != core_epoch)
        words_this_readout = 0;
      valid_seen = reference_rdo_valid;
      last_seen = reference_rdo_last;
      epoch_seen = core_epoch;

      // Choose rdo_ready by the current mode
      case (ready_mode)
        0: rdo_ready = 1'b1;
        1: rdo_ready = below(sink_random, 2) == 0;
        2: rdo_ready = below(sink_random, 10) != 0;
        default: begin
          if (stall > 0) begin
            stall--;
            rdo_ready = 1'b0;
          end else if (below(sink_random, 200) == 0) begin
            stall = 20 + below(sink_random, 200);
            rdo_ready = 1'b0;
          end else begin
            rdo_ready = 1'b1;
          end
        end
      endcase
    end
  end

  // Carry out one four-phase access
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit acknowledged);
    int epoch;
    int waited;
    logic [31:0] filler;
    value = '0;
    acknowledged = 1'b0;

    // Raise the request in a reg_clk cycle after reg_rst_n is high
    do
      @(posedge reg_clk);
    while (!reg_rst_n);
    #(DRIVE_DELAY);
    if (!reg_rst_n)
      return;
    epoch = register_epoch;
    accesses++;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (!write) begin
      read_pending = 1'b1;
      pending_masked = masked_address(address);
    end

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      if (epoch != register_epoch)
        break;
      if (reference_reg_ack)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        $display("%t error: no reg_ack within %0d reg_clk cycles for address %h", $realtime, ACK_LIMIT, address);
        timed_out = 1'b1;
        finish_run();
      end
    end

    // A cut read may still have loaded reg_rdata
    if (epoch != register_epoch) begin
      accesses_cut++;
      if (!write) begin
        rdata_unknown = rdata_unknown || pending_masked;
        read_pending = 1'b0;
      end
      return;
    end

    // Take the data and drop the request
    acknowledged = 1'b1;
    if (write) begin
      writes_done++;
    end else begin
      value = reference_reg_rdata;
      last_revised_rdata = revised_reg_rdata;
      if (pending_masked)
        reads_masked++;
      else if (comparing())
        reads_compared++;
      rdata_unknown = pending_masked;
      read_pending = 1'b0;
    end
    reg_req = 1'b0;
    filler = draw(master_random);
    reg_we = filler[0];
    reg_addr = filler[31:16];
    reg_wdata = draw(master_random);

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      if (epoch != register_epoch || !reference_reg_ack)
        break;
      waited++;
      if (waited > ACK_LIMIT) begin
        $display("%t error: reg_ack stuck high for address %h", $realtime, address);
        timed_out = 1'b1;
        finish_run();
      end
    end
  endtask

  // Read and write with one retry after a cut
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit acknowledged;
    register_access(1'b1, address, data, value, acknowledged);
    if (!acknowledged)
      register_access(1'b1, address, data, value, acknowledged);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit acknowledged;
    register_access(1'b0, address, '0, value, acknowledged);
    if (!acknowledged)
      register_access(1'b0, address, '0, value, acknowledged);
  endtask

  // Wait for the clearing after rst_n
  task automatic wait_for_clearing();
    int waited;
    waited = 0;
    while (!clearing_over) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * CLEARING_LIMIT) begin
        $display("%t error: the clearing after rst_n did not end", $realtime);
        timed_out = 1'b1;
        finish_run();
      end
    end
  endtask

  // Choose region, window and pixel pool of a round
  task automatic plan_round(input int round);
    plan_row0 = below(master_random, 57);
    plan_col0 = below(master_random, 49);
    case (below(master_random, 4))
      0: plan_window = 1023;
      1: plan_window = below(master_random, 8);
      default: plan_window = 8 + below(master_random, 160);
    endcase
    plan_spread = plan_window >= 511 ? 1023 : 2 * plan_window + 1 + below(master_random, 40);
    if (plan_spread > 1023)
      plan_spread = 1023;
    pool_size = 4 + below(master_random, 28);
    for (int i = 0; i < pool_size; i++) begin
      pool_row[i] = below(master_random, 8);
      pool_col[i] = below(master_random, 16);
    end
    plan_pool_percent = 40 + below(master_random, 50);
    busy_percent = 60 + below(master_random, 41);
    $display("%t round %0d: REGION row %0d col %0d, WINDOW %0d, time spread %0d, pool of %0d pixels",
             $realtime, round, plan_row0, plan_col0, plan_window, plan_spread, pool_size);
  endtask

  // Write REGION and WINDOW in either order and read them back
  task automatic write_plan();
    logic [31:0] value;
    if (below(master_random, 2) == 0) begin
      write_register(ADDRESS_REGION, 32'((plan_row0 << 8) | plan_col0));
      write_register(ADDRESS_WINDOW, 32'(plan_window));
    end else begin
      write_register(ADDRESS_WINDOW, 32'(plan_window));
      write_register(ADDRESS_REGION, 32'((plan_row0 << 8) | plan_col0));
    end
    read_register(ADDRESS_REGION, value);
    read_register(ADDRESS_WINDOW, value);
  endtask

  // Pick an address of the map or outside it
  function automatic logic [15:0] random_address();
    logic [31:0] value;
    int pick;
    value = draw(master_random);
    pick = below(master_random, 100);
    if (pick < 75)
      return {11'd0, 3'(below(master_random, 7)), 2'b00} | 16'(value[1:0] & {2{value[2]}});
    if (pick < 90)
      return 16'h001C + 16'(4 * below(master_random, 9)) + 16'(value[1:0]);
    return value[31:16];
  endfunction

  // Read EXCESS and count the drops seen
  task automatic read_excess();
    logic [31:0] value;
    read_register(ADDRESS_EXCESS, value);
    excess_reads++;
    if (value != 0)
      excess_nonzero++;
  endtask

  // Make one random access during traffic
  task automatic random_access();
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] address;
    int pick;
    data = draw(master_random);
    pick = below(master_random, 100);
    if (pick < 25) begin
      read_register(ADDRESS_STATUS, value);
    end else if (pick < 40) begin
      read_excess();
    end else if (pick < 44) begin
      write_register(ADDRESS_EXCESS, data);
    end else if (pick < 50) begin
      read_register(ADDRESS_FRAMES, value);
    end else if (pick < 52) begin
      write_register(ADDRESS_FRAMES, data);
    end else if (pick < 58) begin
      plan_row0 = below(master_random, 57);
      plan_col0 = below(master_random, 49);
      write_register(ADDRESS_REGION, data & 32'hFFFF_C0C0 | 32'((plan_row0 << 8) | plan_col0));
    end else if (pick < 61) begin
      plan_window = below(master_random, 1024);
      write_register(ADDRESS_WINDOW, data & 32'hFFFF_FC00 | 32'(plan_window));
    end else if (pick < 64) begin
      write_register(ADDRESS_CTRL, data & 32'hFFFF_FFFC);
    end else begin
      address = random_address();
      if (address[15:2] == 14'd1 || address[15:2] == 14'd3 || address[15:2] == 14'd4 ||
          address[15:2] == 14'd5 || address[15:2] == 14'd6 || below(master_random, 2) == 0)
        read_register(address, value);
      else
        write_register(address, data);
    end
  endtask

  // Run accesses while the tag link is busy
  task automatic traffic_accesses(input int count);
    int config_epoch;
    config_epoch = core_epoch;
    for (int i = 0; i < count; i++) begin
      if (config_epoch != core_epoch) begin
        config_epoch = core_epoch;
        write_plan();
      end
      random_access();
      repeat (below(master_random, 3)) @(posedge reg_clk);
    end
  endtask

  // Poll STATUS until a condition holds
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] expected, input int epoch,
                             output bit reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      if (epoch != core_epoch)
        return;
      read_register(ADDRESS_STATUS, status);
      if ((status & mask) == expected) begin
        reached = 1'b1;
        return;
      end
    end
    if (epoch == core_epoch) begin
      $display("%t error: STATUS never matched %h under mask %h", $realtime, expected, mask);
      timed_out = 1'b1;
      finish_run();
    end
  endtask

  // Favour a ready sink, which keeps readouts short
  function automatic int pick_ready_mode();
    int pick;
    pick = below(sink_random, 10);
    if (pick < 4)
      return 0;
    if (pick < 7)
      return 2;
    if (pick < 9)
      return 1;
    return 3;
  endfunction

  // Take a readout of held frames with the host sequence
  task automatic held_readout(input int reset_during);
    logic [31:0] frames;
    logic [31:0] revised_frames;
    bit reached;
    int epoch;
    epoch = core_epoch;
    ready_mode = pick_ready_mode();
    $display("%t readout: HOLD set, rdo_ready mode %0d", $realtime, ready_mode);
    write_register(ADDRESS_CTRL, 32'h0000_0001);

    // Send an empty frame when no traffic brings a marker
    if (!traffic_on)
      lanes.push_back(24'h400000);
    poll_status(32'h0000_0006, 32'h0000_0006, epoch, reached);
    if (!reached) begin
      $display("%t readout: abandoned, rst_n while waiting for HELD", $realtime);
      return;
    end
    write_register(ADDRESS_CTRL, 32'h0000_0003);
    arm_reset(reset_during, 1000.0 + 10.0 * below(reset_random, 4000));
    poll_status(32'h0000_0001, 32'h0000_0000, epoch, reached);
    if (!reached)
      $display("%t readout: cut by rst_n", $realtime);
    read_register(ADDRESS_FRAMES, frames);
    revised_frames = last_revised_rdata;
    write_register(ADDRESS_FRAMES, 32'(draw(master_random)));
    write_register(ADDRESS_CTRL, 32'h0000_0000);
    $display("%t readout: HOLD cleared, FRAMES reads %0d in the revised netlist and %0d in the reference",
             $realtime, revised_frames, frames);
  endtask

  // Start a readout while the tag link runs
  task automatic traffic_readout();
    logic [31:0] status;
    int epoch;
    epoch = core_epoch;
    ready_mode = pick_ready_mode();
    $display("%t readout: START during traffic, rdo_ready mode %0d", $realtime, ready_mode);
    write_register(ADDRESS_CTRL, 32'h0000_0002);
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      if (epoch != core_epoch)
        return;
      random_access();
      read_register(ADDRESS_STATUS, status);
      if (!status[0])
        return;
    end
    $display("%t error: STATUS.BUSY never fell during traffic", $realtime);
    timed_out = 1'b1;
    finish_run();
  endtask

  // Read and write every address of the map and some outside it
  task automatic register_map_pass();
    logic [15:0] addresses[$];
    logic [31:0] value;
    logic [31:0] data;
    addresses = '{16'h0000, 16'h0003, 16'h0004, 16'h0006, 16'h0008, 16'h000B, 16'h000C, 16'h0010,
                  16'h0011, 16'h0014, 16'h0017, 16'h0018, 16'h001A, 16'h001C, 16'h0020, 16'h0024,
                  16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0058,
                  16'h0100, 16'h0404, 16'h1008, 16'h4018, 16'h8000, 16'hC00C, 16'hFFFC, 16'hFFFF};
    addresses.push_back(16'(draw(master_random)));
    foreach (addresses[i])
      read_register(addresses[i], value);

    // Write random data, without START or HOLD in CTRL
    foreach (addresses[i]) begin
      data = draw(master_random);
      if (addresses[i][15:2] == 14'd1)
        data = data & 32'hFFFF_FFFC;
      write_register(addresses[i], data);
      read_register(addresses[i], value);
    end
    $display("%t register map: %0d addresses read, written and read back", $realtime, addresses.size());
  endtask

  // Run the sequence
  initial begin
    int rounds;
    int readout_reset_round;
    int kinds[5];
    int swap;
    int other;
    logic [31:0] value;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    compare_id = $test$plusargs("compare_id");
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 5;
    tag_random = stream_seed(seed, 0);
    sink_random = stream_seed(seed, 1);
    master_random = stream_seed(seed, 2);
    reset_random = stream_seed(seed, 3);

    // Place reg_clk at least 0.2 ns from every clk edge
    reg_clk_phase = 1.25 * below(reset_random, 32) + 0.2 + 0.001 * below(reset_random, 850);
    $display("%t seed %d, %0d rounds, reg_clk phase %0.3f ns, ID reads %s", $realtime, seed, rounds,
             reg_clk_phase, compare_id ? "compared" : "masked");

    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rdata_unknown = 1'b1;
    read_pending = 1'b0;
    rdo_data_known = 1'b0;
    traffic_on = 1'b0;
    busy_percent = 80;
    ready_mode = 1;
    plan_spread = 1023;
    pool_size = 1;
    pool_row[0] = 0;
    pool_col[0] = 0;
    setup_done = 1'b1;

    // Reset both sides at the start
    #2.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_low_since = $realtime;
    register_low_since = $realtime;
    core_epoch++;
    register_epoch++;
    $display("%t reset: rst_n and reg_rst_n asserted at the start", $realtime);
    #(REG_CLK_HALF * 2 * 6);
    if (below(reset_random, 2) == 0) begin
      release_register();
      #(CLK_HALF * 2 * 3);
      release_core();
    end else begin
      release_core();
      #(CLK_HALF * 2 * 3);
      release_register();
    end
    read_register(ADDRESS_STATUS, value);
    wait_for_clearing();
    read_register(ADDRESS_ID, value);
    $display("%t ID of the reference reads %h", $realtime, value);
    register_map_pass();

    // Place one reset of each kind in a round of its own
    kinds = '{RESET_CORE_LONG, RESET_CORE_SHORT, RESET_REGISTER_LONG, RESET_REGISTER_SHORT, RESET_BOTH};
    for (int i = 4; i > 0; i--) begin
      other = below(reset_random, i + 1);
      swap = kinds[i];
      kinds[i] = kinds[other];
      kinds[other] = swap;
    end

    // Hold and read out in every other round, and once during traffic
    readout_reset_round = 2 * below(reset_random, 3);
    for (int round = 0; round < rounds; round++) begin
      int kind;
      bit held;
      bit during_readout;
      plan_round(round);
      write_plan();
      traffic_on = 1'b1;
      kind = RESET_NONE;
      if (round < 5)
        kind = kinds[round];
      held = round % 2 == 0;
      during_readout = round == readout_reset_round;
      if (!during_readout)
        arm_reset(kind, 500.0 + 10.0 * below(reset_random, 1500));
      traffic_accesses(30 + below(master_random, 30));
      if (round == 1)
        traffic_readout();
      traffic_accesses(10);
      if (held)
        held_readout(during_readout ? kind : RESET_NONE);
      read_excess();
      $display("%t round %0d done: %0d accesses, %0d readouts, %0d words compared, %0d mismatches",
               $realtime, round, accesses, readouts_completed, words_compared, mismatches);
    end

    // Drain the link and take a last held readout
    wait (!reset_armed);
    traffic_on = 1'b0;
    while (lanes.size() > 0)
      @(posedge clk);
    ready_mode = 0;
    held_readout(RESET_NONE);
    register_map_pass();
    finish_run();
  end

endmodule


// Sequential cells
// The kit's flop and clock-gate models update through blocking primitive
// tables. The simulator can apply such an update before a register on a gated
// clock or an SRAM model samples at the same edge, which then takes the next
// value. These models update with nonblocking assignments instead. They take
// the place of the kit's because this file comes first on the command line and
// the simulator keeps the first definition of a module.

module sky130_fd_sc_hd__sdfxtp_1 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfxtp_2 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfxtp_4 (output reg Q, input CLK, input D, input SCD, input SCE);
  always @(posedge CLK) Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfrtp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfrtp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfrtp_4 (output reg Q, input CLK, input D, input SCD, input SCE, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfstp_1 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
endmodule

module sky130_fd_sc_hd__sdfstp_2 (output reg Q, input CLK, input D, input SCD, input SCE, input SET_B);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= SCE ? SCD : D;
endmodule

// Latch the enable while CLK is low
module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
