`timescale 1ns/1ps

module gakyid_cmb_tb;

  // LIMITS
  localparam int MAX_WORDS = 262144;
  localparam int MAX_LINES = 4096;
  localparam int WINDOW = 200;
  localparam int DRIFT = 24;                 // index lead of one branch over the other with random gaps
  localparam int APB_TIMEOUT = 2000;         // pclk cycles
  localparam int MAX_REPORTS = 12;           // printed errors per group
  localparam int START_WRITES = 4;           // bank writes timed against each frame start
  localparam int START_SETTLE = 64;          // clk cycles for the FIFOs to drain behind held markers
  localparam realtime RESET_MIN = 80.0;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_PHASE = 3.3;
  localparam int CORE_WAIT_MAX = 12;         // pclk cycles of a core access phase
  localparam realtime SWEEP_STEP = 0.7;      // divides neither clock period
  localparam realtime EDGE_GUARD = 0.05;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_GOOD_LIMIT = 12'h00C;
  localparam logic [11:0] A_PROFILE = 12'h040;
  localparam logic [11:0] A_STATUS = 12'h100;
  localparam logic [11:0] A_SYMBOLS = 12'h104;
  localparam logic [11:0] A_FRAMES = 12'h108;
  localparam logic [11:0] A_VALID = 12'h10C;
  localparam logic [11:0] A_CONV = 12'h400;
  localparam logic [11:0] A_GOOD = 12'h800;
  localparam logic [11:0] SPARE_WORD = 12'h3FC;   // word 255, tap 15 of profile 15, used by no set

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURST = 3;
  localparam int READY_LOW = 4;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [31:0] s0_axis_tdata;
  logic        s0_axis_tuser;
  logic        s0_axis_tvalid;
  logic        s0_axis_tready;
  logic [31:0] s1_axis_tdata;
  logic        s1_axis_tuser;
  logic        s1_axis_tvalid;
  logic        s1_axis_tready;
  logic        sb_valid;
  logic [3:0]  sb_profile;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gakyid_cmb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tuser  (s0_axis_tuser),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tready (s0_axis_tready),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tuser  (s1_axis_tuser),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tready (s1_axis_tready),
    .sb_valid       (sb_valid),
    .sb_profile     (sb_profile),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       also_name;                   // test run after the first
  int unsigned seed;
  real         period_ns;
  longint      watchdog_cycles;

  // CASE DATA
  string       case_name;
  logic [35:0] branch0_mem [MAX_WORDS];
  logic [35:0] branch1_mem [MAX_WORDS];
  logic [19:0] expect_mem [MAX_WORDS];
  logic [15:0] sideband_mem [MAX_LINES];
  logic [43:0] config_mem [MAX_LINES];
  logic [43:0] banks_mem [MAX_LINES];
  logic [31:0] info_mem [8];
  int          word_count [2];
  int          expect_count;
  int          sideband_count;
  int          config_count;
  int          banks_count;
  int          case_flags;
  int          skew_clear_index;
  int          expect_frames;

  // APB SIDE MODEL
  logic [31:0] model_ctrl;
  logic [31:0] model_good_limit;
  logic [31:0] model_profile [16];
  int          apb_writes_since_reset;
  bit          apb_busy;
  realtime     apb_done_time;
  bit          apb_traffic_on;
  int          apb_access_cycles;           // pclk cycles of the last access phase, pready included
  int          ids_taps;

  // RESET HISTORY
  realtime     rst_fall_time;
  realtime     rst_rise_time;
  realtime     preset_fall_time;
  realtime     preset_rise_time;

  // STREAM ENGINE
  longint      cycle;
  bit          streams_on;
  bit          restart_request;
  bit          restart_streams_on;
  bit          case_active;
  bit          lockstep;
  int          gap_pct;
  bit          hold_markers;
  bit          pause_streams;
  int          next_index [2];
  bit          presenting [2];
  int          since_marker [2];
  int          blocked [2];                // cycles a presented word has waited
  bit          released;
  longint      last_progress;
  bit          drv_valid [2];
  logic [35:0] drv_word [2];

  // WRITE-SIDE FRAME TRACKER
  bit          open_marker [2];
  int          open_count [2];
  int          frames_written;
  int          skew_events;

  // SIDEBAND SCHEDULE
  int          sb_next;
  longint      sb_base;
  bit          sb_base_valid;
  longint      sb_last_edge;
  bit          drv_sb_valid;
  logic [3:0]  drv_sb_profile;
  int          gate_state;
  int          gate_branch;
  longint      gate_accept_edge;
  int          gate_frame;
  int          exact_leads;
  int          burst_left;                  // cycles of the sideband burst still to send
  int          burst_period;
  int          burst_hold;
  logic [3:0]  burst_profile;

  // DECISION MONITOR
  bit          monitor_on;
  int          expect_index;
  longint      delivered;
  int          tuser_delivered;
  int          mismatches;
  bit          stall_pending;
  logic [16:0] stall_word;
  longint      last_decision_cycle;
  int          ready_mode;
  int          ready_low_pct;
  int          ready_burst_max;
  int          ready_burst_left;
  bit          drv_ready;
  int          rst_rise_edges;
  bit          reset_seen;                  // the monitor judges nothing before the first reset

  // THROUGHPUT WINDOW
  int          figure_state;
  int          figure_start_index;
  int          figure_length;
  int          figure_edges;
  int          figure_count;
  bit          figure_clean;
  realtime     figure_start_ns;
  realtime     figure_end_ns;

  // UTILITIES
  class Tally;
    int    errors;
    int    checks [string];
    int    failures [string];
    string order [$];
    string case_name;
    bit    stopped;

    function void add(string group);
      if (!checks.exists(group)) begin
        checks[group] = 0;
        failures[group] = 0;
        order.push_back(group);
      end
    endfunction

    function void pass(string group);
      add(group);
      checks[group]++;
    endfunction

    function void summary();
      foreach (order[i])
        $display("CHECK %-12s %0d checks, %0d errors%s", order[i], checks[order[i]], failures[order[i]],
                 failures[order[i]] == 0 ? "" : " FAILED");
    endfunction

    // $finish lets the current time step run on, so nothing is printed after the verdict
    function void stop();
      if (!stopped) begin
        stopped = 1;
        summary();
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void error(string group, string text);
      if (stopped)
        return;
      add(group);
      checks[group]++;
      failures[group]++;
      errors++;
      if (failures[group] <= MAX_REPORTS)
        $display("ERROR %s at %0.1f ns (case %s): %s", group, $realtime, case_name, text);
      if (errors >= 200) begin
        $display("too many errors, run stopped");
        stop();
      end
    endfunction
  endclass

  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction
  endclass

  Tally  tally;
  Random rng;

  function automatic int unsigned rand32();
    return rng.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic void pass_check(string group);
    tally.pass(group);
  endfunction

  function automatic void note_error(string group, string text);
    tally.error(group, text);
  endfunction

  function automatic void report_summary();
    tally.summary();
  endfunction

  bit verbose;

  function automatic void trace(string text);
    if (verbose)
      $display("%0.1f ns: %s (decision %0d, words %0d and %0d)", $realtime, text, expect_index, next_index[0], next_index[1]);
  endfunction

  function automatic void check(bit condition, string group, string text);
    if (condition)
      pass_check(group);
    else
      note_error(group, text);
  endfunction

  function automatic logic [35:0] branch_word(int branch, int index);
    if (index < 0 || index >= MAX_WORDS)
      return '0;
    return branch == 0 ? branch0_mem[index] : branch1_mem[index];
  endfunction

  // CASE FILES
  function automatic string case_path(string name, string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit case_exists(string name);
    return file_exists(case_path(name, "info.hex"));
  endfunction

  typedef string name_list [$];

  function automatic name_list existing(name_list names);
    name_list present;
    foreach (names[i])
      if (case_exists(names[i]))
        present.push_back(names[i]);
    return present;
  endfunction

  // first listed case that exists
  function automatic string pick_case(string names [$]);
    foreach (names[i])
      if (case_exists(names[i]))
        return names[i];
    return "";
  endfunction

  // branch word index of the k-th marker of a branch, -1 if there is none
  function automatic int marker_index(int branch, int k);
    int seen = 0;
    for (int i = 0; i < word_count[branch]; i++)
      if (branch_word(branch, i)[32]) begin
        if (seen == k)
          return i;
        seen++;
      end
    return -1;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.042;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE);
        forever #(PCLK_HALF) pclk = ~pclk;
      end
    join_none
  end

  // STREAM ENGINE
  // All drives are computed from what the rising edge sampled and put on the ports at the falling edge.
  // Data buses carry noise whenever their valid is low, so nothing may take them then.
  always @(negedge clk) begin
    s0_axis_tvalid = drv_valid[0];
    s0_axis_tdata = drv_valid[0] ? drv_word[0][31:0] : $urandom;
    s0_axis_tuser = drv_valid[0] ? drv_word[0][32] : 1'($urandom);
    s1_axis_tvalid = drv_valid[1];
    s1_axis_tdata = drv_valid[1] ? drv_word[1][31:0] : $urandom;
    s1_axis_tuser = drv_valid[1] ? drv_word[1][32] : 1'($urandom);
    sb_valid = drv_sb_valid;
    sb_profile = drv_sb_valid ? drv_sb_profile : 4'($urandom);
    m_axis_tready = drv_ready;
  end

  function automatic void engine_clear();
    for (int b = 0; b < 2; b++) begin
      next_index[b] = 0;
      presenting[b] = 0;
      since_marker[b] = 0;
      blocked[b] = 0;
      open_marker[b] = 0;
      open_count[b] = 0;
      drv_valid[b] = 0;
    end
    frames_written = 0;
    skew_events = 0;
    released = 0;
    sb_next = 0;
    sb_base = 0;
    sb_base_valid = 0;
    sb_last_edge = -100;
    drv_sb_valid = 0;
    gate_state = 0;
    gate_branch = 0;
    gate_accept_edge = 0;
    gate_frame = 0;
    burst_left = 0;
    burst_period = 1;
    burst_hold = 0;
    burst_profile = '0;
  endfunction

  function automatic logic [15:0] sideband_line(int k);
    return sideband_mem[k];
  endfunction

  // drive a sideband word so that the DUT samples it at the next rising edge
  function automatic void send_sideband(logic [3:0] profile);
    trace($sformatf("sideband %0h", profile));
    drv_sb_valid = 1;
    drv_sb_profile = profile;
    sb_last_edge = cycle + 1;
  endfunction

  // Lockstep cases are bound by the model with branch 0 taking word i before branch 1 does.
  // Branch 1 waits for it only where the other order would bind frames differently.
  function automatic bit apply_word(int b, bit marker, ref bit open [2], ref int count [2], ref int frames);
    if (marker) begin
      if (open[1 - b]) begin
        open[1 - b] = 0;
      end else begin
        frames++;
        open[b] = 1;
        count[b] = 0;
      end
    end else if (open[b]) begin
      count[b]++;
      if (count[b] > WINDOW)
        open[b] = 0;
    end
    return 1;
  endfunction

  function automatic bit order_matters(int index);
    bit open_a [2];
    bit open_b [2];
    int count_a [2];
    int count_b [2];
    int frames_a;
    int frames_b;
    bit marker0 = branch_word(0, index)[32];
    bit marker1 = branch_word(1, index)[32];
    bit done;
    if (!marker0 && !marker1)
      return 0;
    for (int b = 0; b < 2; b++) begin
      open_a[b] = open_marker[b];
      open_b[b] = open_marker[b];
      count_a[b] = open_count[b];
      count_b[b] = open_count[b];
    end
    frames_a = 0;
    frames_b = 0;
    done = apply_word(0, marker0, open_a, count_a, frames_a);
    done = apply_word(1, marker1, open_a, count_a, frames_a);
    done = apply_word(1, marker1, open_b, count_b, frames_b);
    done = apply_word(0, marker0, open_b, count_b, frames_b);
    return frames_a != frames_b || open_a[0] != open_b[0] || open_a[1] != open_b[1];
  endfunction

  function automatic void try_present(int b);
    int other = 1 - b;
    logic [35:0] word;
    bit other_live;
    if (!streams_on || pause_streams || presenting[b] || next_index[b] >= word_count[b])
      return;
    other_live = next_index[other] < word_count[other];
    // A branch held on a full FIFO can be waiting for a marker of the other branch, so its
    // partner is let go after 512 cycles instead of deadlocking.
    if (blocked[other] < 512) begin
      if (lockstep && other_live && next_index[b] > next_index[other])
        return;
      if (!lockstep && other_live && next_index[b] - next_index[other] >= DRIFT)
        return;
    end else if (!released) begin
      released = 1;
      $display("note: branch %0d let go at word %0d while branch %0d waits at word %0d", b, next_index[b], other,
               next_index[other]);
    end
    word = branch_word(b, next_index[b]);
    if (lockstep && b == 1 && next_index[1] == next_index[0] && order_matters(next_index[1]))
      return;
    if (word[32]) begin
      if (hold_markers || gate_state != 0)
        return;
      if (!open_marker[other] && frames_written < sideband_count) begin
        if (sb_next == frames_written) begin
          int mode = int'(sideband_line(frames_written)[15:12]);
          if (mode == 1 || mode == 2) begin
            gate_state = 1;
            gate_branch = b;
            gate_frame = frames_written;
          end
          return;
        end
        if (sb_last_edge > cycle - 1)
          return;
      end
    end
    if (!lockstep && gap_pct > 0 && rand_range(0, 99) < gap_pct)
      return;
    presenting[b] = 1;
  endfunction

  always @(posedge clk) begin : engine
    bit accepted [2];
    logic [35:0] word;
    logic [15:0] line;
    int other;
    int mode;
    int lead;
    bit ready_seen;
    cycle++;
    drv_sb_valid = 0;
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        presenting[b] = 0;
        drv_valid[b] = 0;
      end
      gate_state = 0;
      streams_on = 0;
    end else begin
      if (restart_request) begin
        engine_clear();
        streams_on = restart_streams_on;
        restart_request = 0;
        last_progress = cycle;
      end

      // acceptance, branch 0 first
      for (int b = 0; b < 2; b++) begin
        accepted[b] = (b == 0 ? (s0_axis_tvalid && s0_axis_tready) : (s1_axis_tvalid && s1_axis_tready));
        if (accepted[b] && !presenting[b])
          note_error("axis_in", $sformatf("branch %0d accepted a word that the bench did not present", b));
        blocked[b] = (presenting[b] && !accepted[b]) ? blocked[b] + 1 : 0;
      end
      for (int b = 0; b < 2; b++) begin
        if (accepted[b] && presenting[b]) begin
          word = branch_word(b, next_index[b]);
          other = 1 - b;
          if (word[32]) begin
            if (open_marker[other]) begin
              open_marker[other] = 0;
            end else begin
              frames_written++;
              trace($sformatf("new frame %0d on branch %0d at word %0d", frames_written - 1, b, next_index[b]));
              sb_base = cycle;
              sb_base_valid = 1;
              open_marker[b] = 1;
              open_count[b] = 0;
              if (frames_written > sb_next && sb_next < sideband_count)
                note_error("sideband", $sformatf("frame %0d started before its sideband line was sent", frames_written - 1));
            end
            since_marker[b] = 0;
          end else begin
            if (open_marker[b]) begin
              open_count[b]++;
              if (open_count[b] > WINDOW) begin
                open_marker[b] = 0;
                skew_events++;
              end
            end
            since_marker[b]++;
          end
          next_index[b]++;
          presenting[b] = 0;
          last_progress = cycle;
        end
      end

      // exact-lead marker of sideband modes 1 and 2
      if (gate_state == 3) begin
        if (cycle == gate_accept_edge) begin
          if (!accepted[gate_branch])
            note_error("sideband", $sformatf("marker of frame %0d not accepted at its sideband lead (tready fell)", gate_frame));
          else if (frames_written != gate_frame + 1)
            note_error("sideband", $sformatf("marker of frame %0d did not start a frame", gate_frame));
          else
            pass_check("sideband");
          gate_state = 0;
        end
      end
      if (gate_state == 2 && cycle + 1 == gate_accept_edge) begin
        presenting[gate_branch] = 1;
        gate_state = 3;
      end
      if (gate_state == 1 && streams_on) begin
        ready_seen = (gate_branch == 0 ? s0_axis_tready : s1_axis_tready);
        if (open_marker[1 - gate_branch]) begin
          gate_state = 0;
        end else if (!presenting[gate_branch] && ready_seen && !pause_streams && !hold_markers) begin
          line = sideband_line(gate_frame);
          lead = (line[15:12] == 4'd1) ? 2 : 1;
          send_sideband(line[3:0]);
          gate_accept_edge = cycle + 1 + lead;
          sb_next = gate_frame + 1;
          exact_leads++;
          gate_state = 2;
        end
      end

      // sideband modes 0 and 3
      if (streams_on && sb_next < sideband_count && sb_next == frames_written) begin
        line = sideband_line(sb_next);
        mode = int'(line[15:12]);
        if (!sb_base_valid && sb_next == 0 && s0_axis_tready && s1_axis_tready) begin
          sb_base = cycle;
          sb_base_valid = 1;
        end
        if (sb_base_valid && (mode == 0 || mode == 3)) begin
          if (mode == 0 && cycle + 1 == sb_base + 8) begin
            send_sideband(line[3:0]);
            sb_next++;
          end
          if (mode == 3 && cycle + 1 == sb_base + 8)
            send_sideband(line[3:0] ^ 4'(rand_range(1, 15)));
          if (mode == 3 && cycle + 1 == sb_base + 12) begin
            send_sideband(line[3:0]);
            sb_next++;
          end
        end
      end

      // sideband burst, a new profile every burst_period cycles
      if (streams_on && burst_left > 0) begin
        if (burst_hold == 0) begin
          burst_profile++;
          burst_hold = burst_period;
        end
        send_sideband(burst_profile);
        burst_hold--;
        burst_left--;
      end

      // presentation
      for (int b = 0; b < 2; b++)
        try_present(b);
      for (int b = 0; b < 2; b++) begin
        drv_valid[b] = presenting[b];
        drv_word[b] = presenting[b] ? branch_word(b, next_index[b]) : {4'b0, rand32()};
      end
    end
  end

  // DECISION MONITOR AND OUTPUT READY
  always @(posedge clk) begin : monitor
    logic [16:0] word;
    word = {m_axis_tuser, m_axis_tdata};
    if (!rst_n) begin
      if ($realtime - rst_fall_time > period_ns) begin
        if (m_axis_tvalid !== 1'b0)
          note_error("reset", "m_axis_tvalid high while rst_n is low");
        if (s0_axis_tready !== 1'b0 || s1_axis_tready !== 1'b0)
          note_error("reset", "a stream tready is high while rst_n is low");
      end
      expect_index = 0;
      delivered = 0;
      tuser_delivered = 0;
      stall_pending = 0;
      rst_rise_edges = 0;
      reset_seen = 1;
    end else if (reset_seen) begin
      if (rst_rise_edges < 2) begin
        if (s0_axis_tready !== 1'b0 || s1_axis_tready !== 1'b0)
          note_error("reset", "a stream tready is high within two edges of the rst_n release");
        rst_rise_edges++;
      end
      if (rst_rise_edges >= 2 && $realtime - rst_rise_time > 4 * period_ns) begin
        if ($isunknown({s0_axis_tready, s1_axis_tready, m_axis_tvalid, scan_out}))
          note_error("xcheck", "unknown control output after reset");
        if (m_axis_tvalid === 1'b1 && $isunknown(word))
          note_error("xcheck", "unknown decision word");
      end

      // hold while stalled
      if (stall_pending) begin
        if (m_axis_tvalid !== 1'b1)
          note_error("axis_out", "m_axis_tvalid fell before the word was taken");
        else if (word !== stall_word)
          note_error("axis_out", $sformatf("decision changed while stalled: %05h to %05h", stall_word, word));
        else
          pass_check("axis_out");
      end
      stall_pending = m_axis_tvalid && !m_axis_tready;
      stall_word = word;

      // decisions
      if (m_axis_tvalid && m_axis_tready) begin
        last_decision_cycle = cycle;
        delivered++;
        tuser_delivered += int'(m_axis_tuser);
        if (monitor_on) begin
          if (expect_index >= expect_count) begin
            note_error("decisions", $sformatf("decision %0d (%05h) beyond the %0d of the case", expect_index, word, expect_count));
          end else if (word !== expect_mem[expect_index][16:0]) begin
            mismatches++;
            note_error("decisions", $sformatf("decision %0d: expected tuser %0d tdata %04h, seen tuser %0d tdata %04h",
                                              expect_index, expect_mem[expect_index][16], expect_mem[expect_index][15:0],
                                              word[16], word[15:0]));
          end else begin
            pass_check("decisions");
          end
          expect_index++;
        end
      end

      // throughput window
      if (figure_state == 1 && expect_index >= figure_start_index) begin
        figure_state = 2;
        figure_edges = 0;
        figure_count = 0;
        figure_clean = 1;
        figure_start_ns = $realtime;
      end else if (figure_state == 2) begin
        figure_edges++;
        figure_count += int'(m_axis_tvalid && m_axis_tready);
        figure_clean &= s0_axis_tvalid && s1_axis_tvalid && m_axis_tready;
        if (figure_edges == figure_length) begin
          figure_state = 3;
          figure_end_ns = $realtime;
        end
      end
    end

    // output ready pattern
    case (ready_mode)
      READY_HIGH: drv_ready = 1;
      READY_LOW: drv_ready = 0;
      READY_TOGGLE: drv_ready = !drv_ready;
      READY_RANDOM: drv_ready = rand_range(0, 99) >= ready_low_pct;
      default: begin
        if (ready_burst_left <= 0) begin
          drv_ready = !drv_ready;
          ready_burst_left = rand_range(1, ready_burst_max);
        end
        ready_burst_left--;
      end
    endcase
  end

  // APB AND RESET CHECKS
  always @(posedge pclk) begin
    if (!presetn) begin
      if (pready !== 1'b0 && $realtime - preset_fall_time > 2 * PCLK_HALF)
        note_error("reset", "pready high while presetn is low");
    end else if ($realtime - preset_rise_time > 3 * 2 * PCLK_HALF) begin
      if ($isunknown({pready, pslverr}))
        note_error("xcheck", "unknown pready or pslverr");
      if (psel && penable && pready && !pwrite && $isunknown(prdata))
        note_error("xcheck", "unknown prdata");
    end
  end

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;
  always @(posedge presetn) preset_rise_time = $realtime;

  // the APB master in reset
  always @(negedge presetn) begin
    preset_fall_time = $realtime;
    psel = 0;
    penable = 0;
  end

  // RESET CROSSING SWEEPS
  localparam int SCENARIO_CONFIG = 0;
  localparam int SCENARIO_READ = 1;
  localparam int SCENARIO_WRITE = 2;

  // The bench itself checks only the outcomes of a sweep. tb/reset_crossings_monitor.sv, which
  // scripts/reset_crossings.sh binds into this module, reads these to watch the design's inside.
  bit          sweep_on;
  bit          sweep_core;                  // rst_n swept, else presetn
  string       sweep_scenario;              // config, read or write
  string       sweep_group;                 // check group of the sweep

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      note_error("watchdog", $sformatf("run passed its limit of %0d cycles", watchdog_cycles));
      tally.stop();
    end
  end

  // REGISTER MODEL
  function automatic void model_reset();
    model_ctrl = 32'h1;
    model_good_limit = 32'h10;
    for (int p = 0; p < 16; p++)
      model_profile[p] = 32'h804;
    apb_writes_since_reset = 0;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] a = {address[11:2], 2'b00};
    if (a == A_CTRL)
      model_ctrl = data & 32'h1;
    else if (a == A_GOOD_LIMIT)
      model_good_limit = data & 32'hFFFF;
    else if (a >= A_PROFILE && a < A_PROFILE + 64)
      model_profile[(a - A_PROFILE) >> 2] = data & 32'hF07;
    apb_writes_since_reset++;
  endfunction

  // fields of a configuration register, 0 for others
  function automatic logic [31:0] field_mask(logic [11:0] address);
    logic [11:0] a = {address[11:2], 2'b00};
    if (a == A_CTRL)
      return 32'h1;
    if (a == A_GOOD_LIMIT)
      return 32'hFFFF;
    if (a >= A_PROFILE && a < A_PROFILE + 64)
      return 32'hF07;
    return 32'h0;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    logic [11:0] a = {address[11:2], 2'b00};
    if (a == A_CTRL)
      return model_ctrl;
    if (a == A_GOOD_LIMIT)
      return model_good_limit;
    if (a >= A_PROFILE && a < A_PROFILE + 64)
      return model_profile[(a - A_PROFILE) >> 2];
    return '0;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] a = {address[11:2], 2'b00};
    return a == A_ID || field_mask(a) != 0 || is_core_address(a);
  endfunction

  function automatic bit is_core_address(logic [11:0] address);
    logic [11:0] a = {address[11:2], 2'b00};
    return a >= A_STATUS && a <= A_VALID || a >= A_CONV;
  endfunction

  // the core was out of reset for the whole access
  function automatic bit core_was_up(realtime start);
    return rst_n && rst_rise_time + 4 * 2 * PCLK_HALF < start && rst_fall_time < rst_rise_time;
  endfunction

  function automatic bit streams_done();
    return next_index[0] >= word_count[0] && next_index[1] >= word_count[1];
  endfunction

  // SEQUENCES
  // The sequences sit in a class so that Verilator keeps each task as its own routine
  // instead of inlining it at every call.
  class Sequencer;

    task automatic load_case(string name);
      case_name = name;
      tally.case_name = name;
      for (int i = 0; i < MAX_LINES; i++) begin
        sideband_mem[i] = '1;
        config_mem[i] = '1;
        banks_mem[i] = '1;
      end
      for (int i = 0; i < 8; i++)
        info_mem[i] = '0;
      $readmemh(case_path(name, "info.hex"), info_mem);
      word_count[0] = int'(info_mem[0]);
      word_count[1] = int'(info_mem[1]);
      expect_count = int'(info_mem[2]);
      case_flags = int'(info_mem[3]);
      skew_clear_index = int'(info_mem[4]);
      lockstep = case_flags[0];
      mismatches = 0;
      exact_leads = 0;
      if (word_count[0] >= MAX_WORDS || word_count[1] >= MAX_WORDS || expect_count >= MAX_WORDS) begin
        note_error("case", $sformatf("case %s is larger than the bench store", name));
        word_count[0] = 0;
        word_count[1] = 0;
        expect_count = 0;
      end
      for (int i = 0; i <= word_count[0]; i++)
        branch0_mem[i] = '0;
      for (int i = 0; i <= word_count[1]; i++)
        branch1_mem[i] = '0;
      for (int i = 0; i <= expect_count; i++)
        expect_mem[i] = '0;
      if (word_count[0] > 0)
        $readmemh(case_path(name, "branch0.hex"), branch0_mem, 0, word_count[0]);
      if (word_count[1] > 0)
        $readmemh(case_path(name, "branch1.hex"), branch1_mem, 0, word_count[1]);
      if (expect_count > 0)
        $readmemh(case_path(name, "expect.hex"), expect_mem, 0, expect_count);
      if (file_exists(case_path(name, "sideband.hex")))
        $readmemh(case_path(name, "sideband.hex"), sideband_mem);
      if (file_exists(case_path(name, "config.hex")))
        $readmemh(case_path(name, "config.hex"), config_mem);
      if (file_exists(case_path(name, "banks.hex")))
        $readmemh(case_path(name, "banks.hex"), banks_mem);

      // counts and end lines
      sideband_count = 0;
      while (sideband_count < MAX_LINES && sideband_mem[sideband_count] != '1)
        sideband_count++;
      config_count = 0;
      while (config_count < MAX_LINES && config_mem[config_count] != '1)
        config_count++;
      banks_count = 0;
      while (banks_count < MAX_LINES && banks_mem[banks_count] != '1)
        banks_count++;
      check(word_count[0] == 0 || branch0_mem[word_count[0]] == '1, "case", "branch0.hex does not end where info.hex says");
      check(word_count[1] == 0 || branch1_mem[word_count[1]] == '1, "case", "branch1.hex does not end where info.hex says");
      check(expect_count == 0 || expect_mem[expect_count] == '1, "case", "expect.hex does not end where info.hex says");
      expect_frames = 0;
      for (int i = 0; i < expect_count; i++)
        expect_frames += int'(expect_mem[i][16]);
      $display("case %s: %0d and %0d words, %0d decisions, %0d frames, %0d sideband, %0d config, %0d bank lines, flags %0h",
               name, word_count[0], word_count[1], expect_count, expect_frames, sideband_count, config_count,
               banks_count, case_flags);
    endtask

    // APB MASTER
    // Ends early when presetn falls, the way a master in reset drops its transfer. It then keeps
    // paddr, pwdata and pwrite, so that nothing changes at the pins but psel and penable.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit slverr, output bit aborted,
                                input bit at_once = 0);
      int waits;
      bit done;
      rdata = '0;
      slverr = 0;
      aborted = 0;
      while (apb_busy)
        @(negedge pclk);
      apb_busy = 1;
      if (!at_once)
        @(negedge pclk);
      if (presetn) begin
        psel = 1;
        penable = 0;
        pwrite = write;
        paddr = address;
        pwdata = write ? wdata : rand32();
        @(posedge pclk);
      end
      if (!presetn)
        aborted = 1;
      if (!aborted) begin
        @(negedge pclk);
        penable = 1;
        waits = 0;
        done = 0;
        while (!done) begin
          @(posedge pclk);
          if (!presetn) begin
            aborted = 1;
            done = 1;
          end else if (pready === 1'b1) begin
            rdata = prdata;
            slverr = pslverr;
            apb_done_time = $realtime;
            apb_access_cycles = waits + 1;
            done = 1;
          end else begin
            waits++;
            if (waits > APB_TIMEOUT) begin
              note_error("apb", $sformatf("no pready within %0d pclk cycles for %s of %03h", APB_TIMEOUT,
                                          write ? "write" : "read", address));
              aborted = 1;
              done = 1;
            end
          end
        end
      end
      @(negedge pclk);
      psel = 0;
      penable = 0;
      if (!aborted)
        pwrite = 0;
      apb_busy = 0;
      if (!aborted)
        pass_check("apb");
      if (write && !aborted && !slverr)
        model_write(address, wdata);
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      realtime start = $realtime;
      apb_transfer(1, address, data, rdata, slverr, aborted);
      if (!aborted && slverr && (!is_core_address(address) || core_was_up(start)))
        note_error("apb", $sformatf("pslverr on write of %08h to %03h", data, address));
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] data);
      bit slverr;
      bit aborted;
      realtime start = $realtime;
      apb_transfer(0, address, '0, data, slverr, aborted);
      if (!aborted && slverr && (!is_core_address(address) || core_was_up(start)))
        note_error("apb", $sformatf("pslverr on read of %03h", address));
    endtask

    task automatic check_id();
      logic [31:0] data;
      apb_read(A_ID, data);
      check(data[31:4] == 28'h434D421 && data[3:0] >= 1 && data[3:0] <= 3, "registers",
            $sformatf("ID reads %08h", data));
      ids_taps = int'(data[3:0]);
    endtask

    task automatic check_config_registers(string when);
      logic [31:0] data;
      apb_read(A_CTRL, data);
      check((data & 32'h1) == model_ctrl, "registers", $sformatf("CTRL reads %08h, expected %08h %s", data, model_ctrl, when));
      apb_read(A_GOOD_LIMIT, data);
      check((data & 32'hFFFF) == model_good_limit, "registers",
            $sformatf("GOOD_LIMIT reads %08h, expected %08h %s", data, model_good_limit, when));
      for (int p = 0; p < 16; p++) begin
        apb_read(A_PROFILE + 12'(4 * p), data);
        check((data & 32'hF07) == model_profile[p], "registers",
              $sformatf("PROFILE%0d reads %08h, expected %08h %s", p, data, model_profile[p], when));
      end
    endtask

    // RESETS
    task automatic reset_both(realtime length);
      trace("both resets");
      @(negedge pclk);
      #(rand_range(1, 9) * 1.0);
      rst_n = 0;
      presetn = 0;
      model_reset();
      #(length);
      rst_n = 1;
      presetn = 1;
    endtask

    // An aligned pulse starts and ends 3 ns after a pclk rising edge, so that an access begun at the
    // next falling edge has its setup phase in the first pclk cycle after the release.
    task automatic pulse_reset(bit core, bit apb, realtime length, bit aligned);
      trace($sformatf("reset pulse rst_n %0d presetn %0d length %0.1f", core, apb, length));
      if (aligned) begin
        @(posedge pclk);
        #(3.0);
      end else begin
        @(negedge clk);
        #(rand_range(1, 3000) * 0.001 * period_ns / 2.0);
      end
      if (core)
        rst_n = 0;
      if (apb) begin
        presetn = 0;
        model_reset();
      end
      #(length);
      if (core)
        rst_n = 1;
      if (apb)
        presetn = 1;
    endtask

    task automatic wait_clk(int n);
      repeat (n) @(posedge clk);
    endtask

    // CASE PLAYING
    task automatic configure(int first, int last);
      for (int i = first; i < last && i < config_count; i++)
        apb_write(config_mem[i][43:32], config_mem[i][31:0]);
    endtask

    // core resources of the configuration, which rst_n alone clears
    task automatic configure_core();
      for (int i = 0; i < config_count; i++)
        if (is_core_address(config_mem[i][43:32]))
          apb_write(config_mem[i][43:32], config_mem[i][31:0]);
    endtask

    // the configuration transfer is about four clk and three pclk cycles
    task automatic settle_config();
      repeat (16) @(posedge pclk);
    endtask

    task automatic restart_streams(bit check_decisions = 1);
      trace("streams restart");
      @(negedge clk);
      restart_streams_on = 1;
      restart_request = 1;
      pause_streams = 0;
      hold_markers = 0;
      monitor_on = check_decisions;
      case_active = 1;
      @(posedge clk);
      @(negedge clk);
    endtask

    task automatic begin_case(realtime reset_length);
      reset_both(reset_length);
      repeat (2) @(negedge pclk);
      configure(0, config_count);
      settle_config();
      lockstep = case_flags[0];
      restart_streams();
    endtask

    // no stream word and no decision for 20000 cycles
    function automatic bit stalled(string what);
      if (cycle - last_progress > 20000 && cycle - last_decision_cycle > 20000) begin
        note_error("progress", $sformatf("no stream word or decision for 20000 cycles while waiting for %s (words %0d and %0d)",
                                         what, next_index[0], next_index[1]));
        return 1;
      end
      return 0;
    endfunction

    // waits for a decision count, or the end of the streams
    task automatic wait_decisions(int target, string what);
      while (expect_index < target && !(streams_done() && cycle - last_decision_cycle > 2000) && !stalled(what))
        @(posedge clk);
    endtask

    task automatic wait_streams_done();
      while (!streams_done() && !stalled("the end of the streams"))
        @(posedge clk);
    endtask

    // waits until branch 0 reaches a word
    task automatic wait_word(int index);
      string what = $sformatf("branch 0 word %0d", index);
      while (next_index[0] < index && !streams_done() && !stalled(what))
        @(posedge clk);
    endtask

    // stops the inputs and lets the output run dry
    task automatic quiesce();
      trace("quiesce");
      pause_streams = 1;
      ready_mode = READY_HIGH;
      wait_clk(2);
      while (cycle - last_decision_cycle < 400)
        @(posedge clk);
    endtask

    task automatic check_counters(string when);
      logic [31:0] data;
      apb_read(A_SYMBOLS, data);
      check(data == 32'(delivered), "counters", $sformatf("SYMBOLS reads %0d, %0d decisions delivered %s", data, delivered, when));
      apb_read(A_FRAMES, data);
      check(int'(data) >= tuser_delivered && int'(data) <= expect_frames, "counters",
            $sformatf("FRAMES reads %0d, %0d first decisions delivered, %0d in the case %s", data, tuser_delivered,
                      expect_frames, when));
    endtask

    task automatic check_status_end();
      logic [31:0] data;
      apb_read(A_STATUS, data);
      check(data[0] == case_flags[1], "status", $sformatf("SKEW is %0d at the end, expected %0d", data[0], case_flags[1]));
      check(data[1] == case_flags[2], "status", $sformatf("SLIP is %0d at the end, expected %0d", data[1], case_flags[2]));
      check(data[2] == 1'b1, "status", "CONFIGURED is 0 at the end");
    endtask

    task automatic check_banks();
      logic [31:0] data;
      for (int i = 0; i < banks_count; i++) begin
        apb_read(banks_mem[i][43:32], data);
        check(data == banks_mem[i][31:0], "banks", $sformatf("%03h reads %08h, expected %08h", banks_mem[i][43:32],
                                                             data, banks_mem[i][31:0]));
      end
    endtask

    // SKEW is cleared once both branches reach the index given by the case
    task automatic clear_skew_at_index();
      if (skew_clear_index > 0) begin
        while (case_active && !(next_index[0] >= skew_clear_index && next_index[1] >= skew_clear_index))
          @(posedge clk);
        if (case_active)
          apb_write(A_STATUS, 32'h1);
      end
    endtask

    // runs the rest of the case and checks its end
    task automatic finish_case();
      wait_streams_done();
      ready_mode = READY_HIGH;
      wait_decisions(expect_count - 256, "the end of the case");
      quiesce();
      check(expect_index >= expect_count - 256, "decisions",
            $sformatf("%0d of %0d decisions came out", expect_index, expect_count));
      $display("case %s: %0d of %0d decisions checked, %0d mismatches, %0d sideband words at an exact lead", case_name,
               expect_index, expect_count, mismatches, exact_leads);
      check_counters("at the end");
      check_status_end();
      check_banks();
      case_active = 0;
    endtask

    task automatic play_case();
      fork
        clear_skew_at_index();
      join_none
      finish_case();
    endtask

    // RUNS
    task automatic run_standard(string names [$], int gaps, int ready, int low_pct);
      string present [$] = existing(names);
      foreach (present[i]) begin
        load_case(present[i]);
        gap_pct = gaps;
        ready_mode = ready;
        ready_low_pct = low_pct;
        ready_burst_max = 40;
        begin_case(RESET_MIN + rand_range(0, 40));
        play_case();
      end
      check(present.size() > 0, "case", "no case directory found for this run");
    endtask

    task automatic run_workload();
      string name = pick_case('{"workload"});
      check(name != "", "case", "no workload case");
      if (name == "")
        return;
      load_case(name);
      gap_pct = 0;
      ready_mode = READY_HIGH;
      figure_length = 2000;
      figure_start_index = expect_count > 4000 ? (expect_count - figure_length) / 2 - 200 : 500;
      figure_state = 1;
      begin_case(RESET_MIN);
      play_case();
      if (figure_state == 3 && figure_clean) begin
        $display("FIGURE symbols_per_kcycle %0d", figure_count * 1000 / figure_edges);
        $display("FIGURE window_start_ns %0d", int'(figure_start_ns));
        $display("FIGURE window_end_ns %0d", int'(figure_end_ns));
        pass_check("figure");
      end else begin
        note_error("figure", $sformatf("no clean window of %0d cycles (state %0d, clean %0d)", figure_length,
                                       figure_state, figure_clean));
      end
    endtask

    task automatic run_skew();
      string present [$] = existing('{"skew_a", "skew_b", "skew_c"});
      foreach (present[i]) begin
        int mark;
        int middle;
        load_case(present[i]);
        gap_pct = 20;
        ready_mode = READY_RANDOM;
        ready_low_pct = 10;
        begin_case(RESET_MIN);
        fork
          clear_skew_at_index();
        join_none

        // 300 cycles of m_axis_tready low in the middle of the second frame
        mark = marker_index(0, 1);
        middle = mark >= 0 ? mark + 256 : word_count[0] / 2;
        wait_word(middle);
        ready_mode = READY_LOW;
        wait_clk(300);
        ready_mode = READY_RANDOM;
        finish_case();
      end
      check(present.size() > 0, "case", "no skew case found");
    endtask

    task automatic run_backpressure();
      string name = pick_case('{"backpressure", "gaps", "workload"});
      if (name == "") begin
        note_error("case", "no case for the back-pressure run");
        return;
      end
      load_case(name);
      gap_pct = 0;
      ready_mode = READY_TOGGLE;
      ready_burst_max = 40;
      begin_case(RESET_MIN);
      wait_decisions(expect_count / 3, "the toggling part");
      ready_mode = READY_BURST;
      wait_decisions(expect_count / 2, "the burst part");
      for (int i = 0; i < 3; i++) begin
        ready_mode = READY_LOW;
        wait_clk(100);
        ready_mode = READY_BURST;
        wait_clk(rand_range(200, 600));
      end
      ready_mode = READY_RANDOM;
      ready_low_pct = 50;
      finish_case();
    endtask

    task automatic run_fade();
      string present [$] = existing('{"fade"});
      foreach (present[i]) begin
        int mark;
        load_case(present[i]);
        gap_pct = 15;
        ready_mode = READY_RANDOM;
        ready_low_pct = 15;
        begin_case(RESET_MIN);

        // idle pause in the middle of a frame, then one before a frame start
        mark = marker_index(0, 1);
        wait_word(mark >= 0 ? mark + 200 : word_count[0] / 3);
        pause_streams = 1;
        wait_clk(1500);
        pause_streams = 0;
        mark = marker_index(0, 3);
        if (mark >= 0) begin
          wait_word(mark - 20);
          hold_markers = 1;
          wait_clk(2000);
          hold_markers = 0;
        end
        finish_case();
      end
      check(present.size() > 0, "case", "no fade case found");
    endtask

    task automatic run_idle();
      string name = pick_case('{"idle", "workload"});
      logic [31:0] data;
      realtime idle_start;
      if (name == "") begin
        note_error("case", "no case for the idle run");
        return;
      end
      load_case(name);
      gap_pct = 0;
      ready_mode = READY_HIGH;
      reset_both(RESET_MIN);
      repeat (2) @(negedge pclk);
      configure(0, config_count);
      settle_config();
      wait_clk(20);
      idle_start = $realtime;
      wait_clk(3000);
      $display("FIGURE idle_start_ns %0d", int'(idle_start));
      $display("FIGURE idle_end_ns %0d", int'($realtime));
      check(s0_axis_tready && s1_axis_tready, "idle", "stream tready low after configuration");
      check(delivered == 0, "idle", "decisions came out of an idle block");
      apb_read(A_STATUS, data);
      check(data == 32'h4, "idle", $sformatf("STATUS reads %08h after configuration", data));
      lockstep = case_flags[0];
      restart_streams();
      play_case();
    endtask

    // CORE ACCESSES UNDER SIDEBAND BURSTS
    // One long frame of profile 1 runs while the pending profile changes every period cycles, so that
    // the prefetch starts again and again. Its decisions are not checked against the model.
    task automatic run_starvation();
      logic [31:0] conv [256];
      logic [31:0] good [256];
      logic [31:0] data;
      string what;
      int word;
      int longest = 0;
      int frame_words;
      reset_both(RESET_MIN);
      repeat (2) @(negedge pclk);
      check_id();
      settle_config();

      // both banks and every valid bit
      for (int w = 0; w < 256; w++) begin
        conv[w] = rand32();
        good[w] = rand32();
        apb_write(A_CONV + 12'(4 * w), conv[w]);
        apb_write(A_GOOD + 12'(4 * w), good[w]);
      end
      apb_write(A_VALID, 32'hFFFF_FFFF);

      // a sideband word of profile 1, then one frame that outlasts every burst
      case_name = "starvation";
      tally.case_name = case_name;
      frame_words = 3500 * (2 * ids_taps + 1) + 1000;
      word_count[0] = frame_words;
      word_count[1] = frame_words;
      for (int i = 0; i < frame_words; i++) begin
        branch0_mem[i] = {4'b0, rand32()};
        branch1_mem[i] = {4'b0, rand32()};
      end
      branch0_mem[0][32] = 1;
      branch1_mem[0][32] = 1;
      sideband_mem[0] = 16'h0001;
      sideband_count = 1;
      expect_count = 0;
      expect_frames = 0;
      gap_pct = 0;
      ready_mode = READY_HIGH;
      lockstep = 0;
      restart_streams(0);
      while (case_active && (next_index[0] == 0 || next_index[1] == 0) && !stalled("the first markers"))
        @(posedge clk);
      wait_clk(300);

      for (int period = 1; period <= 2 * ids_taps + 1; period++) begin
        int accesses = 0;
        int period_longest = 0;
        @(negedge clk);
        burst_period = period;
        burst_hold = 0;
        burst_profile = 4'd1;
        burst_left = 3000;
        wait_clk(20);

        // CONV read, GOOD read, VALID rewrite and bank write, started while the burst runs
        while (burst_left > 200) begin
          word = rand_range(0, 255);
          case (accesses % 4)
            0: begin
              what = $sformatf("read of CONV word %0d", word);
              apb_read(A_CONV + 12'(4 * word), data);
              check(data == conv[word], "starvation", $sformatf("CONV word %0d reads %08h, expected %08h", word, data,
                                                                 conv[word]));
            end
            1: begin
              what = $sformatf("read of GOOD word %0d", word);
              apb_read(A_GOOD + 12'(4 * word), data);
              check(data == good[word], "starvation", $sformatf("GOOD word %0d reads %08h, expected %08h", word, data,
                                                                 good[word]));
            end
            2: begin
              what = "write of VALID";
              apb_write(A_VALID, 32'hFFFF_FFFF);
            end
            default: begin
              data = rand32();
              if (rand_range(0, 1) == 0) begin
                what = $sformatf("write of CONV word %0d", word);
                apb_write(A_CONV + 12'(4 * word), data);
                conv[word] = data;
              end else begin
                what = $sformatf("write of GOOD word %0d", word);
                apb_write(A_GOOD + 12'(4 * word), data);
                good[word] = data;
              end
            end
          endcase
          check(apb_access_cycles <= CORE_WAIT_MAX, "starvation",
                $sformatf("%s took %0d pclk cycles of access phase with a new profile every %0d cycles", what,
                          apb_access_cycles, period));
          if (apb_access_cycles > period_longest)
            period_longest = apb_access_cycles;
          accesses++;
        end
        while (burst_left > 0)
          @(posedge clk);
        $display("profile every %0d cycles: %0d accesses, longest access phase %0d pclk cycles", period, accesses,
                 period_longest);
        check(accesses >= 4, "starvation", $sformatf("only %0d accesses with a new profile every %0d cycles", accesses, period));
        if (period_longest > longest)
          longest = period_longest;
        wait_clk(50);
      end
      check(!streams_done(), "starvation", "the frame ended before the last burst");
      $display("FIGURE core_access_cycles_max %0d", longest);

      // every bank word and VALID afterwards
      for (int w = 0; w < 256; w++) begin
        apb_read(A_CONV + 12'(4 * w), data);
        check(data == conv[w], "starvation", $sformatf("CONV word %0d reads %08h at the end, expected %08h", w, data, conv[w]));
        apb_read(A_GOOD + 12'(4 * w), data);
        check(data == good[w], "starvation", $sformatf("GOOD word %0d reads %08h at the end, expected %08h", w, data, good[w]));
      end
      apb_read(A_VALID, data);
      check(data == 32'hFFFF_FFFF, "starvation", $sformatf("VALID reads %08h at the end", data));
      case_active = 0;
    endtask


    // CONFIGURATION TASKS
    task automatic restore_defaults();
      apb_write(A_CTRL, 32'h1);
      apb_write(A_GOOD_LIMIT, 32'h10);
      for (int p = 0; p < 16; p++)
        apb_write(A_PROFILE + 12'(4 * p), 32'h804);
    endtask

    // random words, markers and sideband, and random APB writes to every configuration and core resource
    task automatic random_start_state(int cycles);
      string saved = case_name;
      word_count[0] = 4000;
      word_count[1] = 4000;
      for (int i = 0; i < 4000; i++) begin
        branch0_mem[i] = {4'b0, rand32()};
        branch1_mem[i] = {4'b0, rand32()};
      end
      for (int i = rand_range(0, 300); i < 3800; i += rand_range(512, 700)) begin
        branch0_mem[i][32] = 1;
        branch1_mem[i + rand_range(0, 150)][32] = 1;
      end
      sideband_count = 64;
      for (int i = 0; i < 64; i++)
        sideband_mem[i] = {4'(rand_range(0, 3)), 8'h0, 4'(rand32())};
      expect_count = 0;
      gap_pct = 20;
      ready_mode = READY_RANDOM;
      ready_low_pct = 30;
      lockstep = 0;
      restart_streams(0);
      for (int i = 0; i < cycles / 40; i++) begin
        int pick = rand_range(0, 5);
        if (pick == 0)
          apb_write(A_PROFILE + 12'(4 * rand_range(0, 15)), rand32());
        else if (pick == 1)
          apb_write(A_CTRL, rand32());
        else if (pick == 2)
          apb_write(A_VALID, rand32());
        else if (pick == 3)
          apb_write(A_CONV + 12'(4 * rand_range(0, 255)), rand32());
        else if (pick == 4)
          apb_write(A_GOOD + 12'(4 * rand_range(0, 255)), rand32());
        else
          apb_write(A_GOOD_LIMIT, rand32());
      end
      case_name = saved;
    endtask

    // the access of the first pclk cycle after a reset ends, called right after an aligned pulse
    task automatic first_cycle_access(bit core, bit apb);
      logic [31:0] data;
      bit slverr;
      bit aborted;
      if (apb) begin
        apb_transfer(0, A_ID, '0, data, slverr, aborted);
        check(!aborted && !slverr && data[31:4] == 28'h434D421, "resets",
              $sformatf("ID read in the first cycle after presetn: %08h, pslverr %0d", data, slverr));
      end else begin
        apb_transfer(0, A_STATUS, '0, data, slverr, aborted);
        check(!aborted && (slverr || data[1:0] == 2'b00), "resets",
              $sformatf("STATUS read in the first cycle after rst_n: %08h, pslverr %0d", data, slverr));
      end
    endtask

    // presetn alone with the core running, then CTRL written back in the first cycle after it
    task automatic first_cycle_config_write();
      logic [31:0] data;
      bit slverr;
      bit aborted;
      bit in_window = 0;
      realtime send_edge;
      realtime lead;

      // The write waits for the transfer that the APB side sends after presetn, and its length
      // depends on the clk phase there. presetn is released 3 ns after pclk edge R0, at an R0 whose
      // R4 has the next clk edge 2.3 to 4.7 ns later (half a clk period, give or take 1.2 ns):
      //   R1 R2     presetn synchronizer, the APB side leaves reset
      //   R3        the flop that brings rst_n to the APB side rises again, the write is taken
      //   R4        transfer sent, the write waits
      //   C1 C2 C3  clk synchronizer and capture, 16.4 to 18.8 ns after R4
      //   R5 R6     acknowledge synchronizer
      //   R7        write done, pready rises
      // The bench samples pready at R8, so the access phase from R2 lasts 7 pclk cycles. A transfer
      // sent at R3 would be captured before R4 and end the write one cycle sooner.
      for (int tries = 0; tries < 20 && !in_window; tries++) begin
        @(posedge pclk);
        send_edge = $realtime + 9 * 2 * PCLK_HALF;     // R4 of a pulse from the next edge
        lead = period_ns / 2.0 + ($floor((send_edge - period_ns / 2.0) / period_ns) + 1) * period_ns - send_edge;
        in_window = lead >= period_ns / 2.0 - 1.2 && lead <= period_ns / 2.0 + 1.2;
      end
      check(in_window, "resets", "no pclk edge with the clk phase for the write after presetn");
      pulse_reset(0, 1, RESET_MIN, 1);
      apb_transfer(1, A_CTRL, model_ctrl, data, slverr, aborted);
      check(!aborted && !slverr && apb_access_cycles == 7, "resets",
            $sformatf("CTRL write in the first cycle after presetn: %0d pclk cycles of access phase, expected 7, pslverr %0d",
                      apb_access_cycles, slverr));
    endtask

    // a core write in the first pclk cycle after rst_n alone: either pslverr and no effect, or done
    task automatic first_cycle_core_write();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit slverr;
      bit aborted;
      old_value = rand32();
      new_value = ~old_value;
      apb_write(A_GOOD + SPARE_WORD, old_value);
      pulse_reset(1, 0, RESET_MIN, 1);
      apb_transfer(1, A_GOOD + SPARE_WORD, new_value, data, slverr, aborted);
      check(!aborted, "resets", "core write in the first cycle after rst_n did not end");
      apb_read(A_GOOD + SPARE_WORD, data);
      check(data == (slverr ? old_value : new_value), "resets",
            $sformatf("bank word after a first-cycle write with pslverr %0d reads %08h (old %08h, new %08h)", slverr, data,
                      old_value, new_value));
    endtask

    // accesses while rst_n is held low: core resources answer pslverr, registers answer normally
    task automatic access_in_core_reset();
      logic [31:0] data;
      logic [31:0] old_value;
      bit slverr;
      bit aborted;
      old_value = rand32();
      apb_write(A_GOOD + SPARE_WORD, old_value);
      @(negedge pclk);
      rst_n = 0;
      repeat (3) @(posedge pclk);
      apb_transfer(0, A_STATUS, '0, data, slverr, aborted);
      check(!aborted && slverr, "resets", "STATUS read while rst_n is low ended without pslverr");
      apb_transfer(1, A_GOOD + SPARE_WORD, ~old_value, data, slverr, aborted);
      check(!aborted && slverr, "resets", "bank write while rst_n is low ended without pslverr");
      apb_transfer(0, A_CTRL, '0, data, slverr, aborted);
      check(!aborted && !slverr && (data & 32'h1) == model_ctrl, "resets",
            $sformatf("CTRL read while rst_n is low: %08h, pslverr %0d", data, slverr));
      repeat (2) @(posedge pclk);
      rst_n = 1;
      settle_config();
      apb_read(A_GOOD + SPARE_WORD, data);
      check(data == old_value, "resets", $sformatf("bank write while rst_n was low took effect (%08h, old %08h)", data,
                                                  old_value));
    endtask

    // rst_n or presetn asserted in a chosen clk cycle of a bank write handshake
    task automatic reset_in_handshake(bit core, int offset, output bit in_flight, output bit slverr, output bit aborted);
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] new_value;
      realtime fall;
      realtime done;
      old_value = rand32();
      new_value = old_value ^ 32'h5A5A_A5A5;
      apb_write(A_CONV + SPARE_WORD, old_value);
      fall = 0;
      fork
        apb_transfer(1, A_CONV + SPARE_WORD, new_value, data, slverr, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          #(rand_range(1, 999) * 0.001 * period_ns);
          fall = $realtime;
          if (core)
            rst_n = 0;
          else begin
            presetn = 0;
            model_reset();
          end
          #(RESET_MIN);
          if (core)
            rst_n = 1;
          else
            presetn = 1;
        end
      join
      done = apb_done_time;
      in_flight = aborted || fall < done;
      repeat (3) @(posedge pclk);
      if (!core)
        configure(0, config_count);
      settle_config();
      apb_read(A_CONV + SPARE_WORD, data);
      // A write that the core performed before rst_n reached it stays in the bank, and an answer
      // that already stood at the APB side when rst_n fell, from the pclk cycle before the access's
      // last one, completes normally.
      if (core && in_flight) begin
        check(slverr || (fall > done - 4 * PCLK_HALF && data == new_value), "resets",
              $sformatf("bank write with rst_n in its cycle %0d (at %0.1f ns, access done at %0.1f ns) ended without pslverr",
                        offset, fall, done));
        check(data == old_value || data == new_value, "resets",
              $sformatf("bank write with rst_n in its cycle %0d left %08h (old %08h, new %08h)", offset, data, old_value,
                        new_value));
      end else if (!core && in_flight) begin
        check(data == old_value || data == new_value, "resets",
              $sformatf("bank write with presetn in its cycle %0d left %08h (old %08h, new %08h)", offset, data, old_value,
                        new_value));
      end else begin
        check(!slverr && data == new_value, "resets", $sformatf("bank write done before the reset (cycle %0d) reads %08h, expected %08h",
                                                               offset, data, new_value));
      end
    endtask

    // streams from the first word until a number of decisions, then stopped
    task automatic play_part(int decisions, string what);
      restart_streams();
      wait_decisions(decisions, what);
      check(expect_index >= decisions || expect_index >= expect_count - 256, "resets",
            $sformatf("%s: %0d decisions, expected %0d", what, expect_index, decisions));
      quiesce();
    endtask

    task automatic run_resets();
      // the reload after rst_n is checked on a case whose configuration differs from the reset values
      string reload_name = pick_case('{"gaps", "resets", "workload"});
      string name = pick_case('{"resets", "gaps", "workload"});
      int part;
      int dur;
      bit in_flight;
      bit slverr;
      bit aborted;
      bit found;
      if (name == "" || reload_name == "") begin
        note_error("case", "no case for the reset run");
        return;
      end
      load_case(reload_name);
      part = expect_count - 256 < 1200 ? expect_count - 256 : 1200;

      // rst_n alone after two and after three configuration writes
      for (int writes = 2; writes <= 3; writes++) begin
        gap_pct = 20;
        ready_mode = READY_RANDOM;
        ready_low_pct = 20;
        lockstep = case_flags[0];
        reset_both(RESET_MIN);
        repeat (2) @(negedge pclk);
        configure(0, writes);
        while (apb_writes_since_reset < writes)
          apb_write(A_CTRL, model_ctrl);
        settle_config();
        pulse_reset(1, 0, RESET_MIN, 1);
        first_cycle_access(1, 0);
        configure_core();
        configure(writes, config_count);
        settle_config();
        check_config_registers($sformatf("after rst_n alone following %0d writes", writes));
        play_part(part, $sformatf("rst_n after %0d writes", writes));
        check_counters($sformatf("after rst_n following %0d writes", writes));
      end

      // rst_n alone with an even and an odd count of writes, streams from its first cycle
      for (int parity = 0; parity < 2; parity++) begin
        if (apb_writes_since_reset % 2 != parity)
          apb_write(A_CTRL, model_ctrl);
        settle_config();
        pulse_reset(1, 0, RESET_MIN, 0);
        configure_core();
        play_part(part / 2, $sformatf("rst_n alone after %0d writes", apb_writes_since_reset));
        check_counters("after rst_n alone");
      end
      first_cycle_core_write();
      access_in_core_reset();

      // rst_n alone in mid-traffic, longer than the minimum
      configure_core();
      restart_streams();
      wait_decisions(rand_range(100, part / 2), "traffic before rst_n");
      pulse_reset(1, 0, RESET_MIN + rand_range(1, 200), 0);
      configure_core();
      play_part(part / 2, "rst_n in mid-traffic");
      check_counters("after rst_n in mid-traffic");

      // presetn alone in mid-traffic: markers are held at the inputs until the configuration is rewritten
      load_case(name);
      part = expect_count - 256 < 1200 ? expect_count - 256 : 1200;
      gap_pct = 20;
      ready_mode = READY_RANDOM;
      begin_case(RESET_MIN);
      found = 0;
      while (!found && !streams_done() && !stalled("a point for presetn")) begin
        @(posedge clk);
        found = expect_index > 300 && (since_marker[0] >= 300 || next_index[0] >= word_count[0])
                && (since_marker[1] >= 300 || next_index[1] >= word_count[1]) && frames_written > 0;
      end
      check(found, "resets", "no point in the case without a frame start in the FIFOs for presetn");
      hold_markers = 1;
      pulse_reset(0, 1, RESET_MIN, 1);
      first_cycle_access(0, 1);
      check_config_registers("after presetn alone");
      configure(0, config_count);
      settle_config();
      hold_markers = 0;
      wait_decisions(expect_index + 600, "traffic after presetn");
      quiesce();
      check_counters("after presetn in mid-traffic");
      check_id();
      first_cycle_config_write();
      check_config_registers("after a write in the first cycle after presetn");

      // both resets together at the minimum length from a random state
      random_start_state(2000);
      pulse_reset(1, 1, RESET_MIN, 1);
      first_cycle_access(0, 1);
      load_case(name);
      configure(0, config_count);
      settle_config();
      check_config_registers("after both resets");
      play_part(part, "both resets from a random state");
      check_counters("after both resets");

      // rst_n alone at the minimum length from a random state
      random_start_state(2000);
      pulse_reset(1, 0, RESET_MIN, 0);
      load_case(name);
      restore_defaults();
      configure(0, config_count);
      settle_config();
      play_part(part, "rst_n alone from a random state");
      check_counters("after rst_n alone from a random state");

      // presetn alone at the minimum length from a random state
      random_start_state(2000);
      pulse_reset(0, 1, RESET_MIN, 1);
      first_cycle_access(0, 1);
      check_config_registers("after presetn alone from a random state");
      load_case(name);

      // presetn while the core's reload request after rst_n is still open: the core must restart
      // with no software action, so nothing is written here (the case's configuration is the reset one)
      if (name == "resets") begin
        for (int lag = 0; lag < 4; lag++) begin
          pulse_reset(1, 0, RESET_MIN, 1);
          repeat (lag) @(posedge pclk);
          pulse_reset(0, 1, RESET_MIN, 1);
          play_part(part / 4, $sformatf("presetn %0d pclk cycles after rst_n", lag));
          check_counters("after presetn during the reload");
        end
      end

      // length of an undisturbed bank write
      reset_both(RESET_MIN);
      repeat (2) @(negedge pclk);
      configure(0, config_count);
      settle_config();
      dur = int'(cycle);
      apb_write(A_CONV + SPARE_WORD, 32'h0);
      dur = int'(cycle) - dur;
      $display("bank write handshake takes %0d clk cycles", dur);

      // each reset in each clk cycle of a bank write
      for (int core = 1; core >= 0; core--)
        for (int offset = 0; offset <= dur + 2; offset++) begin
          reset_in_handshake(core[0], offset, in_flight, slverr, aborted);
          if (core == 1) begin
            configure_core();
            play_part(200, $sformatf("rst_n in cycle %0d of a bank write", offset));
            check_counters("after rst_n in a bank write");
          end
        end

      // whole case after both resets
      ready_mode = READY_RANDOM;
      begin_case(RESET_MIN + 23.0);
      play_case();
    endtask

    // RESET CROSSING SWEEPS
    function automatic logic [31:0] sweep_word(int w);
      return {8'(w), 8'hC3, 8'(~w), 8'h5A};
    endfunction

    // a reset edge at least EDGE_GUARD away from every clk and pclk edge
    function automatic realtime clear_of_edges(realtime t);
      realtime half = period_ns / 2.0;
      realtime since_clk;
      realtime since_pclk;
      for (int tries = 0; tries < 20; tries++) begin
        since_clk = t - $floor(t / half) * half;
        since_pclk = (t - PCLK_PHASE) - $floor((t - PCLK_PHASE) / PCLK_HALF) * PCLK_HALF;
        if (since_clk >= EDGE_GUARD && half - since_clk >= EDGE_GUARD && since_pclk >= EDGE_GUARD
            && PCLK_HALF - since_pclk >= EDGE_GUARD)
          return t;
        t += 2 * EDGE_GUARD;
      end
      return t;
    endfunction

    // The scenario's accesses start at a falling pclk edge and the reset falls offset ns later, or
    // never for a negative offset. Odd and even points take the scenario's two addresses in turn.
    task automatic sweep_point(bit core, int scenario, int point, realtime offset, output realtime length);
      string reset_name = core ? "rst_n" : "presetn";
      string ending;
      string where;
      logic [11:0] address;
      logic [31:0] ctrl_value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] expected;
      logic [31:0] data;
      logic [31:0] readback;
      bit first_slverr = 0;
      bit first_aborted = 0;
      bit slverr = 0;
      bit aborted = 0;
      realtime start;
      realtime fall = 0;
      realtime done = 0;
      case (scenario)
        SCENARIO_CONFIG: begin
          address = A_PROFILE + 12'(4 * 3);
          ctrl_value = model_ctrl ^ 32'h1;
          new_value = model_profile[3] ^ {20'h0, 4'(1 + point % 15), 5'h0, 3'(point)};
        end
        SCENARIO_READ: begin
          address = point % 2 ? A_CONV + 12'(4 * (point % 16)) : A_STATUS;
          expected = point % 2 ? sweep_word(point % 16) : 32'h4;
          new_value = '0;
        end
        default: begin
          address = point % 2 ? A_VALID : A_CONV + SPARE_WORD;
          old_value = rand32();
          new_value = ~old_value;
          apb_write(address, old_value);
        end
      endcase

      @(negedge pclk);
      start = $realtime;
      fork
        begin
          if (scenario == SCENARIO_CONFIG)
            apb_transfer(1, A_CTRL, ctrl_value, data, first_slverr, first_aborted, 1);
          if (!first_aborted) begin
            apb_transfer(scenario != SCENARIO_READ, address, new_value, data, slverr, aborted, 1);
            done = aborted ? 0 : apb_done_time;
          end
        end
        if (offset >= 0) begin
          fall = clear_of_edges(start + offset);
          #(fall - $realtime);
          if (core) begin
            rst_n = 0;
          end else begin
            presetn = 0;
            model_reset();
          end
          #(RESET_MIN);
          if (core)
            rst_n = 1;
          else
            presetn = 1;
        end
      join
      length = done - start;
      if (offset < 0)
        return;

      // Writes that ended around the presetn edge are cleared with the rest of the APB side.
      if (!core)
        model_reset();
      settle_config();
      where = $sformatf("%s at %0.1f ns, %0.1f ns into the access of %03h (done at %0.1f ns)", reset_name, fall,
                        fall - start, address, done);
      if (scenario == SCENARIO_WRITE)
        apb_read(address, readback);
      if (core) begin
        if (scenario == SCENARIO_CONFIG) begin
          check(!first_aborted && !first_slverr && !aborted && !slverr, sweep_group,
                $sformatf("configuration writes ended with pslverr or not at all, %s", where));
          check_config_registers($sformatf("after %s", where));
        end else begin
          check(!aborted && (done == 0 || fall < done || !slverr), sweep_group,
                $sformatf("access done before the reset ended with pslverr or not at all, %s", where));
        end
        if (scenario == SCENARIO_READ)
          check(slverr || data == expected, sweep_group, $sformatf("read without pslverr gave %08h, expected %08h, %s", data,
                                                                   expected, where));
        if (scenario == SCENARIO_WRITE && address == A_VALID)
          check(readback == 0, sweep_group, $sformatf("VALID reads %08h after the reset, %s", readback, where));
        else if (scenario == SCENARIO_WRITE)
          check(slverr ? readback == old_value || readback == new_value : readback == new_value, sweep_group,
                $sformatf("write with pslverr %0d left %08h (old %08h, new %08h), %s", slverr, readback, old_value, new_value,
                          where));
      end else begin
        check(first_aborted || !first_slverr, sweep_group, $sformatf("CTRL write ended with pslverr, %s", where));
        check(aborted || !slverr, sweep_group, $sformatf("access ended with pslverr, %s", where));
        if (scenario == SCENARIO_READ)
          check(aborted || data == expected, sweep_group, $sformatf("read gave %08h, expected %08h, %s", data, expected, where));
        ending = aborted ? "in the reset" : "normally";
        if (scenario == SCENARIO_WRITE)
          check(aborted ? readback == old_value || readback == new_value : readback == new_value, sweep_group,
                $sformatf("write that ended %s left %08h (old %08h, new %08h), %s", ending, readback, old_value, new_value,
                          where));
        check_config_registers($sformatf("after %s", where));
      end
    endtask

    // One reset swept over one scenario, from the access phase to a pclk cycle past the longest
    // undisturbed access. The clk phase differs from point to point.
    task automatic reset_sweep(bit core, int scenario);
      string reset_name = core ? "rst_n" : "presetn";
      string scenario_name = scenario == SCENARIO_CONFIG ? "config" : scenario == SCENARIO_READ ? "read" : "write";
      realtime span = 0;
      realtime length;
      int points;
      for (int i = 0; i < 4; i++) begin
        sweep_point(core, scenario, i, -1.0, length);
        if (length > span)
          span = length;
      end
      points = int'($floor(span / SWEEP_STEP)) + 1;
      sweep_core = core;
      sweep_scenario = scenario_name;
      sweep_group = {reset_name, "_", scenario_name};

      // A wait follows each change, since Verilator drops a store that only other processes read otherwise
      sweep_on = 1;
      @(negedge pclk);
      for (int i = 0; i < points; i++)
        sweep_point(core, scenario, i, 2 * PCLK_HALF + i * SWEEP_STEP, length);
      sweep_on = 0;
      @(negedge pclk);
      $display("%s over %s accesses: %0d points", reset_name, scenario_name, points);
      $display("FIGURE crossing_%s_%s_points %0d", reset_name, scenario_name, points);
    endtask

    task automatic run_reset_crossings();
      watchdog_cycles = cycle + 600000;         // the sweeps take about 290,000 cycles
      case_name = "reset_crossings";
      tally.case_name = case_name;
      reset_both(RESET_MIN);
      repeat (2) @(negedge pclk);
      settle_config();
      for (int w = 0; w < 16; w++)
        apb_write(A_CONV + 12'(4 * w), sweep_word(w));
      for (int core = 1; core >= 0; core--)
        for (int scenario = SCENARIO_CONFIG; scenario <= SCENARIO_WRITE; scenario++)
          reset_sweep(core[0], scenario);
    endtask

    // APB accesses beside the streams
    task automatic apb_traffic();
      logic [31:0] data;
      longint delivered_before;
      longint delivered_after;
      int frames_seen = 0;
      while (apb_traffic_on) begin
        int pick = rand_range(0, 8);
        int p = rand_range(0, 15);
        if (pick == 0) begin
          check_id();
        end else if (pick == 1) begin
          apb_read(A_PROFILE + 12'(4 * p), data);
          check((data & 32'hF07) == model_profile[p], "registers", $sformatf("PROFILE%0d reads %08h in traffic", p, data));
        end else if (pick == 2) begin
          apb_write(A_PROFILE + 12'(4 * p), model_profile[p]);
        end else if (pick == 3) begin
          apb_read(A_STATUS, data);
          check(data[2] == 1'b1, "status", "CONFIGURED low in traffic");
          check(case_flags[1] || skew_clear_index > 0 || !data[0], "status", "SKEW set in a case without skew");
          check(case_flags[2] || !data[1], "status", "SLIP set in a case without a slip");
        end else if (pick == 4) begin
          delivered_before = delivered;
          apb_read(A_SYMBOLS, data);
          delivered_after = delivered;
          check(longint'(data) >= delivered_before && longint'(data) <= delivered_after, "counters",
                $sformatf("SYMBOLS reads %0d in traffic, delivered %0d to %0d", data, delivered_before, delivered_after));
        end else if (pick == 5) begin
          apb_read(A_FRAMES, data);
          check(int'(data) >= frames_seen && int'(data) <= expect_frames, "counters",
                $sformatf("FRAMES reads %0d in traffic, earlier %0d", data, frames_seen));
          frames_seen = int'(data);
        end else if (pick == 6) begin
          apb_read(A_VALID, data);
        end else if (pick == 7) begin
          apb_read((rand_range(0, 1) ? A_CONV : A_GOOD) + 12'(4 * rand_range(0, 255)), data);
        end else begin
          apb_read(A_CTRL, data);
          check((data & 32'h1) == model_ctrl, "registers", "CTRL changed in traffic");
          apb_write(A_CTRL, model_ctrl);
        end
        repeat (rand_range(0, 20)) @(posedge pclk);
      end
    endtask

    // A frame start writes its end set back and then prefetches the next set, and a bank write that
    // arrives meanwhile has to wait for both. The markers of each frame are held until the FIFOs have
    // drained, and a burst of writes to words of no tap set starts a few cycles before they are let
    // go. With a lead of 0 to 3 cycles the first write meets the write-back, one cycle earlier in it
    // for each cycle of lead.
    task automatic writes_at_frame_start(int frame, int lead);
      logic [11:0] address [START_WRITES];
      logic [31:0] value [START_WRITES];
      logic [31:0] data;
      int mark [2];
      int previous [2];
      for (int b = 0; b < 2; b++) begin
        mark[b] = marker_index(b, frame);
        previous[b] = marker_index(b, frame - 1);
      end
      if (mark[0] < 0 || mark[1] < 0)
        return;
      while (case_active && (next_index[0] <= previous[0] || next_index[1] <= previous[1])
             && !stalled("the markers of the frame before"))
        @(posedge clk);
      hold_markers = 1;
      while (case_active && !(next_index[0] == mark[0] && next_index[1] == mark[1]) && !streams_done()
             && !stalled("markers held for a frame start"))
        @(posedge clk);
      if (next_index[0] != mark[0] || next_index[1] != mark[1]) begin
        note_error("bank_port", $sformatf("markers of frame %0d not held at words %0d and %0d", frame, mark[0], mark[1]));
        hold_markers = 0;
        return;
      end
      wait_clk(START_SETTLE);

      // words 8 to 15 of a profile hold branches 2 and 3, which no set has
      for (int i = 0; i < START_WRITES; i++) begin
        address[i] = (i % 2 == 0 ? A_CONV : A_GOOD) + 12'(4 * (16 * i + 8 + frame % 8));
        value[i] = rand32();
      end
      @(negedge pclk);
      fork
        for (int i = 0; i < START_WRITES; i++)
          apb_write(address[i], value[i]);
        begin
          repeat (lead) @(posedge clk);
          @(negedge clk);
          trace($sformatf("markers of frame %0d let go", frame));
          hold_markers = 0;
        end
      join
      for (int i = 0; i < START_WRITES; i++) begin
        apb_read(address[i], data);
        check(data == value[i], "bank_port", $sformatf("%03h reads %08h after writing %08h at the start of frame %0d",
                                                       address[i], data, value[i], frame));
      end
    endtask

    task automatic run_apb();
      string name = pick_case('{"apb", "gaps", "workload"});
      logic [31:0] data;
      logic [31:0] pattern;
      logic [11:0] unmapped [$] = '{12'h008, 12'h010, 12'h03C, 12'h080, 12'h0FC, 12'h110, 12'h1FC, 12'h200, 12'h3FC, 12'hC00, 12'hFFC};
      if (name == "") begin
        note_error("case", "no case for the APB run");
        return;
      end
      load_case(name);
      reset_both(RESET_MIN);
      repeat (2) @(negedge pclk);
      check_config_registers("after reset");

      // core resources with the streams idle since reset
      apb_read(A_SYMBOLS, data);
      check(data == 0, "idle_access", $sformatf("SYMBOLS reads %0d after reset", data));
      apb_read(A_FRAMES, data);
      check(data == 0, "idle_access", $sformatf("FRAMES reads %0d after reset", data));
      apb_read(A_VALID, data);
      check(data == 0, "idle_access", $sformatf("VALID reads %08h after reset", data));
      apb_read(A_STATUS, data);
      check(data[1:0] == 0, "idle_access", $sformatf("STATUS reads %08h after reset", data));
      for (int bank = 0; bank < 2; bank++) begin
        logic [11:0] address = (bank == 0 ? A_CONV : A_GOOD) + SPARE_WORD;
        pattern = rand32();
        apb_read(address, data);
        apb_write(address, pattern);
        apb_read(address, data);
        check(data == pattern, "idle_access", $sformatf("bank word %03h reads %08h after writing %08h", address, data, pattern));
      end
      apb_write(A_SYMBOLS, 32'h0);
      apb_write(A_FRAMES, 32'h0);
      apb_read(A_SYMBOLS, data);
      apb_write(A_VALID, 32'h0);

      // register map
      check_id();
      apb_read(A_ID | 12'h3, data);
      check(data[31:4] == 28'h434D421, "registers", $sformatf("ID at byte offset 3 reads %08h", data));
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], 32'hFFFF_FFFF);
        apb_read(unmapped[i], data);
        check(data == 0, "registers", $sformatf("unmapped %03h reads %08h", unmapped[i], data));
      end
      apb_write(A_ID, 32'h0);
      check_id();
      apb_write(A_CTRL, 32'hFFFF_FFFF);
      apb_write(A_GOOD_LIMIT, 32'hFFFF_FFFF);
      for (int p = 0; p < 16; p++)
        apb_write(A_PROFILE + 12'(4 * p), 32'hFFFF_FFFF);
      check_config_registers("after writing ones");
      apb_write(A_CTRL, 32'h0);
      apb_write(A_GOOD_LIMIT, 32'h0);
      for (int p = 0; p < 16; p++)
        apb_write(A_PROFILE + 12'(4 * p), 32'(p * 32'h0101_0101));
      check_config_registers("after writing patterns");
      restore_defaults();
      check_config_registers("after restoring the reset values");

      // case with accesses in traffic
      configure(0, config_count);
      settle_config();
      check_config_registers("after configuration");
      apb_read(A_STATUS, data);
      check(data == 32'h4, "idle_access", $sformatf("STATUS reads %08h after configuration", data));
      gap_pct = 20;
      ready_mode = READY_RANDOM;
      ready_low_pct = 20;
      lockstep = case_flags[0];
      restart_streams();
      apb_traffic_on = 1;
      fork
        apb_traffic();
        clear_skew_at_index();
      join_none
      wait_streams_done();
      apb_traffic_on = 0;
      while (apb_busy)
        @(posedge pclk);
      finish_case();

      // the case again, with bank writes against each frame start
      gap_pct = 0;
      ready_mode = READY_HIGH;
      begin_case(RESET_MIN);
      for (int frame = 1; frame < expect_frames; frame++)
        writes_at_frame_start(frame, (frame - 1) % 4);
      finish_case();

      // every bank word and the core registers, idle
      for (int w = 0; w < 256; w++) begin
        apb_write(A_CONV + 12'(4 * w), {8'(w), 8'hC3, 8'(~w), 8'h5A});
        apb_write(A_GOOD + 12'(4 * w), {8'hA5, 8'(w), 8'h3C, 8'(~w)});
      end
      for (int w = 0; w < 256; w++) begin
        apb_read(A_CONV + 12'(4 * w), data);
        check(data == {8'(w), 8'hC3, 8'(~w), 8'h5A}, "banks", $sformatf("CONV word %0d reads %08h", w, data));
        apb_read(A_GOOD + 12'(4 * w), data);
        check(data == {8'hA5, 8'(w), 8'h3C, 8'(~w)}, "banks", $sformatf("GOOD word %0d reads %08h", w, data));
      end
      apb_write(A_VALID, 32'hA5C3_3C5A);
      apb_read(A_VALID, data);
      check(data == 32'hA5C3_3C5A, "registers", $sformatf("VALID reads %08h after writing A5C33C5A", data));
      apb_write(A_VALID, 32'h0);
      apb_read(A_VALID, data);
      check(data == 32'h0, "registers", $sformatf("VALID reads %08h after writing 0", data));
      apb_write(A_STATUS, 32'h7);
      apb_read(A_STATUS, data);
      check(data == 32'h4, "registers", $sformatf("STATUS reads %08h after writing 7", data));
    endtask

    task automatic run(string test_name);
      case (test_name)
        "workload": run_workload();
        "gaps": run_standard('{"gaps"}, 30, READY_RANDOM, 30);
        "skew": run_skew();
        "phase": run_standard('{"phase_a", "phase_b", "phase_c", "phase_d", "phase_e", "phase_f", "phase_g", "phase_h"}, 0,
                              READY_RANDOM, 20);
        "profiles": run_standard('{"profiles"}, 20, READY_RANDOM, 20);
        "sideband": run_standard('{"sideband"}, 20, READY_RANDOM, 10);
        "resets": run_resets();
        "reset_crossings": run_reset_crossings();
        "starvation": run_starvation();
        "apb": run_apb();
        "backpressure": run_backpressure();
        "slip": run_standard('{"slip_a", "slip_b"}, 20, READY_RANDOM, 20);
        "fade": run_fade();
        "idle": run_idle();
        default: note_error("bench", $sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  Sequencer sequencer;

  initial begin : main
    tally = new;
    rng = new(1);
    rst_n = 1;
    presetn = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    s0_axis_tvalid = 0;
    s0_axis_tdata = '0;
    s0_axis_tuser = 0;
    s1_axis_tvalid = 0;
    s1_axis_tdata = '0;
    s1_axis_tuser = 0;
    sb_valid = 0;
    sb_profile = '0;
    m_axis_tready = 0;
    apb_busy = 0;
    apb_done_time = 0;
    apb_traffic_on = 0;
    cycle = 0;
    streams_on = 0;
    restart_request = 0;
    restart_streams_on = 0;
    case_active = 0;
    lockstep = 0;
    gap_pct = 0;
    hold_markers = 0;
    pause_streams = 0;
    last_progress = 0;
    exact_leads = 0;
    monitor_on = 0;
    expect_index = 0;
    delivered = 0;
    tuser_delivered = 0;
    mismatches = 0;
    stall_pending = 0;
    stall_word = '0;
    last_decision_cycle = 0;
    ready_mode = READY_HIGH;
    ready_low_pct = 0;
    ready_burst_max = 16;
    ready_burst_left = 0;
    drv_ready = 0;
    drv_sb_profile = '0;
    rst_rise_edges = 0;
    figure_state = 0;
    figure_length = 0;
    figure_start_index = 0;
    figure_edges = 0;
    figure_count = 0;
    figure_clean = 0;
    ids_taps = 0;
    apb_access_cycles = 0;
    sweep_on = 0;
    sweep_core = 0;
    sweep_scenario = "";
    sweep_group = "";
    case_name = "none";
    case_flags = 0;
    word_count[0] = 0;
    word_count[1] = 0;
    expect_count = 0;
    rst_fall_time = 1;
    rst_rise_time = 0;
    preset_fall_time = 1;
    preset_rise_time = 0;
    engine_clear();
    model_reset();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("also=%s", also_name))
      also_name = "";
    rng = new(seed);
    watchdog_cycles = 400000;
    $display("run test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    sequencer = new;

    // Both resets stay released for three pclk periods first, so that every reset synchronizer
    // leaves its random start state for 1 and its output then falls. Flops behind a stopped
    // clock gate see their reset only through that edge.
    #(3.0 * 20.0 + 1.0);
    rst_n = 0;
    presetn = 0;
    sequencer.run(test_name);
    if (also_name != "" && !tally.stopped) begin
      $display("run also=%s", also_name);
      watchdog_cycles = cycle + 400000;
      sequencer.run(also_name);
    end

    if (!tally.stopped) begin
      $display("FIGURE cycles %0d", cycle);
      report_summary();
      if (tally.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    end
    tally.stopped = 1;
    $finish;
  end

endmodule
