// =============================================================================
// tb_clarinet_srs.sv
// Self-checking top-level testbench of Clarinet-SRS
// =============================================================================

`timescale 1ns/1ps

module tb_clarinet_srs;

  // ===========================================================================
  // Script operations
  // ===========================================================================

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_WAIT_CLK     = 8'h01;
  localparam logic [7:0] OP_WAIT_RING    = 8'h02;
  localparam logic [7:0] OP_RING         = 8'h03;
  localparam logic [7:0] OP_RING_SYNC    = 8'h04;
  localparam logic [7:0] OP_POLL         = 8'h05;
  localparam logic [7:0] OP_READ_CHECK   = 8'h06;
  localparam logic [7:0] OP_REGION       = 8'h07;
  localparam logic [7:0] OP_WAIT_INGRESS = 8'h08;
  localparam logic [7:0] OP_PACE         = 8'h09;
  localparam logic [7:0] OP_EGRESS       = 8'h0a;
  localparam logic [7:0] OP_EXPECT       = 8'h0b;
  localparam logic [7:0] OP_DRAIN        = 8'h0c;
  localparam logic [7:0] OP_COLLECT      = 8'h0d;
  localparam logic [7:0] OP_ALT_CHECK    = 8'h0e;
  localparam logic [7:0] OP_PREFIX_CHECK = 8'h0f;
  localparam logic [7:0] OP_ALT_ITEM     = 8'h10;
  localparam logic [7:0] OP_RESET        = 8'h11;
  localparam logic [7:0] OP_MARK_TLAST   = 8'h12;
  localparam logic [7:0] OP_WAIT_TLAST   = 8'h13;
  localparam logic [7:0] OP_MEASURE      = 8'h14;
  localparam logic [7:0] OP_FIGURE       = 8'h15;
  localparam logic [7:0] OP_STALL        = 8'h16;
  localparam logic [7:0] OP_WATCHDOG     = 8'h17;
  localparam logic [7:0] OP_NOTE         = 8'h18;
  localparam logic [7:0] OP_RESET_WAIT   = 8'h19;
  localparam logic [7:0] OP_RING_BURST   = 8'h1a;
  localparam logic [7:0] OP_RESET_HOLD   = 8'h1b;
  localparam logic [7:0] OP_RESET_AT     = 8'h1c;
  localparam logic [7:0] OP_READ_GROUP   = 8'h1d;

  localparam int SCRIPT_DEPTH   = 32768;
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int COLLECT_DEPTH  = 4096;
  localparam int QUEUE_DEPTH    = 256;
  localparam int TLAST_DEPTH    = 256;

  localparam real DRIVE_CLK_NS  = 0.1;
  localparam real DRIVE_RING_NS = 1.0;
  localparam real RING_HALF_NS  = 5.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam int  RESET_LEAD    = 4;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [3:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  clarinet_srs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [127:0] script   [0:SCRIPT_DEPTH-1];
  logic [68:0]  stimulus [0:STIMULUS_DEPTH-1];
  logic [135:0] expected [0:EXPECTED_DEPTH-1];

  string test_name;
  string case_dir;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  real     clk_period_ns;
  real     clk_low_ns;
  real     clk_high_ns;
  realtime clk_edge_time;
  bit      clocks_ready;
  longint  clk_cycle;
  longint  ring_edge;
  int      error_count;
  int      outcome_count [0:3];
  bit      verbose;
  int      error_shown;
  bit      finished;
  longint  watchdog_us;
  longint  elapsed_us;
  logic [31:0] lfsr_ingress;
  logic [31:0] lfsr_egress;
  logic [31:0] lfsr_ring;

  // reset tracking
  bit      compute_pin_low;
  int      compute_fall_edges;
  int      compute_rise_edges;
  bit      ring_pin_low;
  int      ring_fall_edges;
  int      ring_rise_edges;
  bit      compute_reset_seen;
  bit      ring_reset_seen;
  bit      compute_checks_on;
  bit      ring_checks_on;
  bit      reset_pulsing;
  longint  reset_end_cycle;
  bit      first_beat_pending;
  bit      first_cycle_offer;
  bit      reset_compute_pulled;
  bit      reset_ring_pulled;
  bit      read_group_on;
  logic [1:0] read_group;

  // ingress
  int      ingress_start [0:QUEUE_DEPTH-1];
  int      ingress_count [0:QUEUE_DEPTH-1];
  int      ingress_head;
  int      ingress_tail;
  bit      ingress_busy;
  bit      ingress_abort;
  int      ingress_pace;
  int      ingress_gap;
  longint  ingress_last_start;
  longint  tlast_cycle [0:TLAST_DEPTH-1];
  realtime tlast_time [0:TLAST_DEPTH-1];
  int      tlast_count;
  longint  stall_run;
  longint  stall_max;

  // egress
  int      egress_mode;
  int      egress_ready_level;
  int      expect_start [0:QUEUE_DEPTH-1];
  int      expect_count [0:QUEUE_DEPTH-1];
  int      expect_head;
  int      expect_tail;
  int      expect_offset;
  longint  beats_received;
  bit      collect_mode;
  logic [64:0] collected [0:COLLECT_DEPTH-1];
  int      collected_count;
  bit      egress_held;
  logic [64:0] egress_held_beat;

  // ring
  logic [31:0] ring_send_word [0:QUEUE_DEPTH-1];
  bit          ring_send_reply [0:QUEUE_DEPTH-1];
  logic [31:0] ring_send_expect [0:QUEUE_DEPTH-1];
  logic [31:0] ring_send_mask [0:QUEUE_DEPTH-1];
  int          ring_send_head;
  int          ring_send_tail;
  longint      ring_reply_due [0:QUEUE_DEPTH-1];
  logic [31:0] ring_reply_expect [0:QUEUE_DEPTH-1];
  logic [31:0] ring_reply_mask [0:QUEUE_DEPTH-1];
  int          ring_reply_head;
  int          ring_reply_tail;
  longint      ring_last_sample_edge;
  longint      ring_hold_edge;
  logic [31:0] ring_rx_word;
  longint      ring_rx_edge;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string message);
    if (error_count < error_shown)
      $display("ERROR  t=%0.3f ns  clk %0d  ring %0d  %s", $realtime, clk_cycle, ring_edge, message);
    else if (error_count == error_shown)
      $display("ERROR  further errors are counted but not shown");
    error_count++;
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (outcome_count[0] + outcome_count[1] + outcome_count[2] + outcome_count[3] > 0)
      $display("reset outcomes seen: first %0d, second %0d, third %0d", outcome_count[0],
               outcome_count[1], outcome_count[2]);
    if (error_count == 0) begin
      $display("run %s: %0d clk cycles, %0.1f us simulated, %0d report beats checked",
               test_name, clk_cycle, $realtime / 1000.0, beats_received);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    clocks_ready = 1'b0;
    clk_edge_time = 0.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    clk_low_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_high_ns = clk_period_ns - clk_low_ns;
    clocks_ready = 1'b1;
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(clk_low_ns);
      clk_edge_time = $realtime;
      clk_cycle = clk_cycle + 1;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(RING_PHASE_NS);
    forever begin
      ring_edge = ring_edge + 1;
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // ===========================================================================
  // Reset windows
  // ===========================================================================
  // A domain is in reset from the second edge after its pin falls to the
  // second edge after it rises, so no transfer may happen at the edges from
  // the third after the fall up to the second after the rise.

  always @(posedge clk) begin
    if (compute_reset_seen && compute_fall_edges >= 2 && (compute_pin_low || compute_rise_edges < 2)) begin
      compute_checks_on = 1'b1;
      if (s_axis_tready)
        fail("s_axis_tready high while the compute domain is in reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while the compute domain is in reset");
    end
    if (compute_pin_low)
      compute_fall_edges = compute_fall_edges + 1;
    else if (compute_rise_edges < 1000)
      compute_rise_edges = compute_rise_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_reset_seen && ring_fall_edges >= 2 && (ring_pin_low || ring_rise_edges < 2)) begin
      ring_checks_on = 1'b1;
      if (ring_out_valid)
        fail("ring_out_valid high while the ring domain is in reset");
    end
    if (ring_checks_on && !finished)
      ring_check();
    if (ring_pin_low)
      ring_fall_edges = ring_fall_edges + 1;
    else if (ring_rise_edges < 1000)
      ring_rise_edges = ring_rise_edges + 1;
  end

  function automatic bit compute_in_reset();
    return compute_reset_seen && compute_fall_edges >= 2 && (compute_pin_low || compute_rise_edges < 2);
  endfunction

  task automatic lower_compute_pin();
    ingress_abort = 1'b1;
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    compute_fall_edges = 0;
    compute_pin_low = 1'b1;
    compute_reset_seen = 1'b1;
  endtask

  task automatic raise_compute_pin();
    rst_n = 1'b1;
    compute_rise_edges = 0;
    compute_pin_low = 1'b0;
  endtask

  task automatic pull_compute_reset(real length_ns);
    lower_compute_pin();
    #(length_ns);
    raise_compute_pin();
  endtask

  task automatic pull_ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    ring_fall_edges = 0;
    ring_pin_low = 1'b1;
    ring_reset_seen = 1'b1;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_rise_edges = 0;
    ring_pin_low = 1'b0;
  endtask

  // Compute reset held across script steps, beyond the pulse lengths above
  task automatic hold_compute_reset();
    reset_compute_pulled = 1'b1;
    reset_ring_pulled = 1'b0;
    lower_compute_pin();
  endtask

  task automatic release_compute_reset();
    raise_compute_pin();
    finish_reset();
  endtask

  // Both domains are out of reset at the second edge after their pins rise.
  task automatic wait_reset_end(bit compute, bit ring);
    if (compute)
      wait (!compute_pin_low && compute_rise_edges >= 2);
    if (ring)
      wait (!ring_pin_low && ring_rise_edges >= 2);
  endtask

  task automatic pulse_resets(bit compute, bit ring, real offset_ns, real compute_ns, real ring_ns);
    fork
      if (compute) begin
        if (ring && offset_ns < 0.0)
          #(-offset_ns);
        pull_compute_reset(compute_ns);
      end
      if (ring) begin
        if (compute && offset_ns > 0.0)
          #(offset_ns);
        pull_ring_reset(ring_ns);
      end
    join
  endtask

  // Delays count from the ring edge that samples the last word sent.
  task automatic apply_reset(logic [23:0] kind, logic [31:0] delay_ps, logic [63:0] shape);
    real offset_ns;
    real compute_ns;
    real ring_ns;
    offset_ns = $itor($signed(shape[31:0])) / 1000.0;
    compute_ns = $itor(shape[47:32]) * clk_period_ns;
    ring_ns = $itor(shape[63:48]) * 2.0 * RING_HALF_NS;
    wait (ring_send_head == ring_send_tail);
    @(posedge ring_clk);
    #($itor(delay_ps) / 1000.0);
    reset_compute_pulled = kind[0];
    reset_ring_pulled = kind[1];
    reset_pulsing = 1'b1;
    if (kind[2]) begin
      fork
        begin
          pulse_resets(kind[0], kind[1], offset_ns, compute_ns, ring_ns);
          reset_pulsing = 1'b0;
        end
      join_none
    end else begin
      pulse_resets(kind[0], kind[1], offset_ns, compute_ns, ring_ns);
      reset_pulsing = 1'b0;
      finish_reset();
    end
  endtask

  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // A reset placed against a handshake or a region. The next ring word is
  // held back RESET_LEAD ring cycles, so that the pins may fall before the
  // edge that samples it. The offset counts from that edge, from the first
  // clk edge after it (kind bit 3), or from the clk edge that took the last
  // beat of region kind[23:8] after the last mark (kind bit 4).
  task automatic arm_reset(logic [23:0] kind, logic [31:0] offset_ps, logic [63:0] shape);
    longint anchor_ps;
    longint period_ps;
    longint edge_ps;
    longint start_ps;
    real    offset_ns;
    real    compute_ns;
    real    ring_ns;
    if (kind[4]) begin
      while (tlast_count < kind[23:8])
        @(posedge clk);
      anchor_ps = to_ps(tlast_time[kind[23:8] - 1]);
    end else begin
      wait (ring_send_head == ring_send_tail);
      @(posedge ring_clk);
      ring_hold_edge = ring_edge + RESET_LEAD - 1;
      anchor_ps = to_ps($realtime) + RESET_LEAD * to_ps(2.0 * RING_HALF_NS);
      if (kind[3]) begin
        period_ps = to_ps(clk_period_ns);
        edge_ps = to_ps(clk_edge_time);
        anchor_ps = edge_ps + ((anchor_ps - edge_ps) / period_ps + 1) * period_ps;
      end
    end
    start_ps = anchor_ps + longint'($signed(offset_ps)) - to_ps($realtime);
    if (start_ps <= 0) begin
      fail($sformatf("reset placed %0d ps in the past", -start_ps));
      start_ps = 1;
    end
    offset_ns = $itor($signed(shape[31:0])) / 1000.0;
    compute_ns = $itor(shape[47:32]) * clk_period_ns;
    ring_ns = $itor(shape[63:48]) * 2.0 * RING_HALF_NS;
    reset_compute_pulled = kind[0];
    reset_ring_pulled = kind[1];
    reset_pulsing = 1'b1;
    fork
      begin
        #($itor(start_ps) / 1000.0);
        pulse_resets(kind[0], kind[1], offset_ns, compute_ns, ring_ns);
        reset_pulsing = 1'b0;
      end
    join_none
  endtask

  task automatic finish_reset();
    wait (!reset_pulsing);
    wait_reset_end(reset_compute_pulled, reset_ring_pulled);
    if (reset_compute_pulled) begin
      reset_end_cycle = clk_cycle;
      first_beat_pending = 1'b1;
      wait (!ingress_busy);
      ingress_head = ingress_tail;
      ingress_abort = 1'b0;
      egress_held = 1'b0;
    end
  endtask

  // ===========================================================================
  // Ingress
  // ===========================================================================

  task automatic align_to_drive();
    realtime since;
    since = $realtime - clk_edge_time;
    if (since < DRIVE_CLK_NS)
      #(DRIVE_CLK_NS - since);
  endtask

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = lfsr_ingress[3:0];
    s_axis_tdata = {lfsr_ingress, ~lfsr_ingress};
  endtask

  initial begin : ingress_driver
    int index;
    int last;
    bit accepted;
    wait (clocks_ready);
    forever begin
      wait (ingress_head != ingress_tail && !ingress_abort);
      ingress_busy = 1'b1;
      align_to_drive();
      if (ingress_pace > 0)
        while (clk_cycle < ingress_last_start + ingress_pace) begin
          @(posedge clk);
          #(DRIVE_CLK_NS);
        end
      ingress_last_start = clk_cycle;
      first_cycle_offer = first_beat_pending && clk_cycle == reset_end_cycle;
      index = ingress_start[ingress_head % QUEUE_DEPTH];
      last = index + ingress_count[ingress_head % QUEUE_DEPTH];
      while (index < last && !ingress_abort) begin
        if (ingress_gap > 0 && lfsr_ingress % ingress_gap == 0) begin
          lfsr_ingress = xorshift(lfsr_ingress);
          drive_idle();
          @(posedge clk);
          #(DRIVE_CLK_NS);
        end
        lfsr_ingress = xorshift(lfsr_ingress);
        s_axis_tdata = stimulus[index][63:0];
        s_axis_tuser = stimulus[index][67:64];
        s_axis_tlast = stimulus[index][68];
        s_axis_tvalid = 1'b1;
        accepted = 1'b0;
        while (!accepted && !ingress_abort) begin
          @(posedge clk);
          accepted = s_axis_tready;
          if (!accepted)
            stall_run++;
          else
            stall_run = 0;
          if (stall_run > stall_max)
            stall_max = stall_run;
          if (!accepted)
            #(DRIVE_CLK_NS);
        end
        if (accepted) begin
          if (first_cycle_offer && clk_cycle != reset_end_cycle + 1)
            fail($sformatf("beat offered in the first cycle after the compute reset taken %0d edges late",
                           clk_cycle - reset_end_cycle - 1));
          first_cycle_offer = 1'b0;
          if (first_beat_pending) begin
            first_beat_pending = 1'b0;
            if (verbose)
              $display("first beat after the reset taken %0d edges after it ended", clk_cycle - reset_end_cycle);
          end
          if (s_axis_tlast) begin
            if (tlast_count < TLAST_DEPTH) begin
              tlast_cycle[tlast_count] = clk_cycle;
              tlast_time[tlast_count] = clk_edge_time;
            end
            tlast_count++;
          end
          #(DRIVE_CLK_NS);
          index++;
        end
      end
      drive_idle();
      if (!ingress_abort)
        ingress_head++;
      ingress_busy = 1'b0;
    end
  end

  // ===========================================================================
  // Egress
  // ===========================================================================

  always @(posedge clk) begin
    if (compute_checks_on && !finished) begin
      egress_check();
      lfsr_egress <= xorshift(lfsr_egress);
    end
  end

  always @(posedge clk) begin
    #(DRIVE_CLK_NS);
    case (egress_mode)
      0:       m_axis_tready = 1'b1;
      1:       m_axis_tready = 1'b0;
      default: m_axis_tready = (lfsr_egress[7:0] < egress_ready_level[7:0]);
    endcase
  end

  function automatic void egress_check();
    logic [64:0] beat;
    beat = {m_axis_tlast, m_axis_tdata};
    if (compute_in_reset() || compute_pin_low) begin
      egress_held = 1'b0;
      return;
    end
    if (egress_held) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (beat !== egress_held_beat)
        fail($sformatf("m_axis beat changed while stalled: %h to %h", egress_held_beat, beat));
    end
    egress_held = m_axis_tvalid && !m_axis_tready;
    egress_held_beat = beat;
    if (m_axis_tvalid && m_axis_tready)
      receive_beat(beat);
  endfunction

  function automatic void receive_beat(logic [64:0] beat);
    logic [135:0] entry;
    logic [63:0]  mask;
    int           index;
    beats_received++;
    if (verbose)
      $display("beat %h %b at clk %0d", beat[63:0], beat[64], clk_cycle);
    // A history word that was never written reads as unknown, and its mask
    // bits are clear, so only tlast must be known here.
    if ($isunknown(beat[64])) begin
      fail($sformatf("report beat with unknown tlast %h", beat));
      return;
    end
    if (collect_mode) begin
      if (collected_count < COLLECT_DEPTH)
        collected[collected_count] = beat;
      collected_count++;
      return;
    end
    if (expect_head == expect_tail) begin
      fail($sformatf("unexpected report beat %h last %b", beat[63:0], beat[64]));
      return;
    end
    index = expect_start[expect_head % QUEUE_DEPTH] + expect_offset;
    entry = expected[index];
    mask = entry[127:64];
    if (((beat[63:0] ^ entry[63:0]) & mask) !== 64'd0 || beat[64] !== entry[128])
      fail($sformatf("report beat %0d (expected entry %0d): seen %h last %b, expected %h last %b mask %h",
                     expect_offset, index, beat[63:0], beat[64], entry[63:0], entry[128], mask));
    expect_offset++;
    if (expect_offset == expect_count[expect_head % QUEUE_DEPTH]) begin
      expect_offset = 0;
      expect_head++;
    end
  endfunction

  function automatic bit collected_matches(int start, int count, bit prefix);
    logic [135:0] entry;
    if (prefix ? collected_count > count : collected_count != count)
      return 1'b0;
    for (int i = 0; i < collected_count; i++) begin
      entry = expected[start + i];
      if (((collected[i][63:0] ^ entry[63:0]) & entry[127:64]) !== 64'd0 || collected[i][64] !== entry[128])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Ring
  // ===========================================================================

  initial begin : ring_driver
    wait (clocks_ready);
    forever begin
      @(posedge ring_clk);
      #(DRIVE_RING_NS);
      lfsr_ring = xorshift(lfsr_ring);
      if (ring_send_head != ring_send_tail && ring_edge >= ring_hold_edge) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_send_word[ring_send_head % QUEUE_DEPTH];
        ring_last_sample_edge = ring_edge + 1;
        if (ring_send_reply[ring_send_head % QUEUE_DEPTH]) begin
          ring_reply_due[ring_reply_tail % QUEUE_DEPTH] = ring_edge + 2;
          ring_reply_expect[ring_reply_tail % QUEUE_DEPTH] = ring_send_expect[ring_send_head % QUEUE_DEPTH];
          ring_reply_mask[ring_reply_tail % QUEUE_DEPTH] = ring_send_mask[ring_send_head % QUEUE_DEPTH];
          ring_reply_tail++;
        end
        ring_send_head++;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = lfsr_ring;
      end
    end
  end

  function automatic void ring_check();
    bit due;
    int slot;
    slot = ring_reply_head % QUEUE_DEPTH;
    due = (ring_reply_head != ring_reply_tail) && ring_reply_due[slot] == ring_edge;
    if (ring_out_valid) begin
      ring_rx_word = ring_out_data;
      ring_rx_edge = ring_edge;
      if (!due)
        fail($sformatf("ring word %h with none expected", ring_out_data));
      else if (((ring_out_data ^ ring_reply_expect[slot]) & ring_reply_mask[slot]) != 32'd0)
        fail($sformatf("ring response %h, expected %h mask %h", ring_out_data,
                       ring_reply_expect[slot], ring_reply_mask[slot]));
    end else if (due) begin
      fail($sformatf("ring response %h missing", ring_reply_expect[slot]));
    end
    if (due)
      ring_reply_head++;
  endfunction

  task automatic ring_push(logic [31:0] word, bit reply, logic [31:0] expect_word, logic [31:0] mask);
    wait (ring_send_tail - ring_send_head < QUEUE_DEPTH - 1);
    ring_send_word[ring_send_tail % QUEUE_DEPTH] = word;
    ring_send_reply[ring_send_tail % QUEUE_DEPTH] = reply;
    ring_send_expect[ring_send_tail % QUEUE_DEPTH] = expect_word;
    ring_send_mask[ring_send_tail % QUEUE_DEPTH] = mask;
    ring_send_tail++;
  endtask

  task automatic ring_sync();
    wait (ring_send_head == ring_send_tail);
    wait (ring_reply_head == ring_reply_tail);
    wait (ring_edge > ring_last_sample_edge);
  endtask

  // Sends a read and returns the value that comes back.
  task automatic ring_read(logic [10:0] address, output logic [15:0] value);
    ring_sync();
    ring_push({1'b0, 3'd0, 1'b0, address, 16'd0}, 1'b1,
              {1'b1, 3'd0, 1'b0, address, 16'd0}, 32'hFFFF_0000);
    ring_sync();
    value = ring_rx_word[15:0];
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin : watchdog
    wait (clocks_ready);
    forever begin
      #1000;
      elapsed_us++;
      if (watchdog_us > 0 && elapsed_us > watchdog_us) begin
        fail($sformatf("watchdog: run exceeded %0d us", watchdog_us));
        finish_run();
      end
    end
  end

  // ===========================================================================
  // Script
  // ===========================================================================

  task automatic wait_clk_bounded(longint cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic run_script();
    logic [127:0] entry;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [63:0]  c;
    logic [15:0]  value;
    longint       deadline;
    int           pc;
    int           tries;
    int           alternatives;
    bit           matched;
    pc = 0;
    forever begin
      entry = script[pc];
      pc++;
      op = entry[127:120];
      a = entry[119:96];
      b = entry[95:64];
      c = entry[63:0];
      case (op)
        OP_END: begin
          return;
        end
        OP_WAIT_CLK: begin
          wait_clk_bounded(a);
          #(DRIVE_CLK_NS);
        end
        OP_WAIT_RING: begin
          repeat (a) @(posedge ring_clk);
        end
        OP_RING: begin
          ring_push(b, a[0], c[31:0], c[63:32]);
        end
        OP_RING_SYNC: begin
          ring_sync();
        end
        OP_RING_BURST: begin
          for (int i = 0; i < a; i++)
            ring_push(b, 1'b1, c[31:0], c[63:32]);
        end
        OP_POLL: begin
          tries = 0;
          do begin
            ring_read(a[10:0], value);
            tries++;
          end while ((value & b[31:16]) != b[15:0] && tries < c);
          if ((value & b[31:16]) != b[15:0])
            fail($sformatf("poll of %h: %h after %0d reads, waiting for %h mask %h",
                           a[10:0], value, tries, b[15:0], b[31:16]));
        end
        OP_READ_CHECK: begin
          ring_read(a[10:0], value);
          if ((value & c[15:0]) != (b[15:0] & c[15:0]) && (value & c[15:0]) != (b[31:16] & c[15:0]))
            fail($sformatf("register %h reads %h, expected %h or %h (mask %h)",
                           a[10:0], value, b[15:0], b[31:16], c[15:0]));
          if (read_group_on)
            read_group &= {(value & c[15:0]) == (b[31:16] & c[15:0]), (value & c[15:0]) == (b[15:0] & c[15:0])};
        end
        OP_READ_GROUP: begin
          if (a[0]) begin
            read_group_on = 1'b1;
            read_group = 2'b11;
          end else begin
            if (read_group == 2'b00)
              fail("registers of one group match neither outcome as a whole");
            read_group_on = 1'b0;
          end
        end
        OP_REGION: begin
          wait (ingress_tail - ingress_head < QUEUE_DEPTH - 1);
          ingress_start[ingress_tail % QUEUE_DEPTH] = a;
          ingress_count[ingress_tail % QUEUE_DEPTH] = b;
          ingress_tail++;
        end
        OP_WAIT_INGRESS: begin
          deadline = clk_cycle + a;
          while ((ingress_head != ingress_tail || ingress_busy) && clk_cycle < deadline)
            @(posedge clk);
          if (ingress_head != ingress_tail || ingress_busy)
            fail($sformatf("ingress not done after %0d cycles", a));
          #(DRIVE_CLK_NS);
        end
        OP_PACE: begin
          ingress_pace = a;
          ingress_gap = b;
        end
        OP_EGRESS: begin
          egress_mode = a;
          egress_ready_level = b;
        end
        OP_EXPECT: begin
          expect_start[expect_tail % QUEUE_DEPTH] = a;
          expect_count[expect_tail % QUEUE_DEPTH] = b;
          expect_tail++;
        end
        OP_DRAIN: begin
          deadline = clk_cycle + a;
          while (expect_head != expect_tail && clk_cycle < deadline)
            @(posedge clk);
          if (expect_head != expect_tail)
            fail($sformatf("%0d reports still missing after %0d cycles (received %0d beats)",
                           expect_tail - expect_head, a, beats_received));
          wait_clk_bounded(b);
          #(DRIVE_CLK_NS);
        end
        OP_COLLECT: begin
          if (expect_head != expect_tail)
            fail("collection started with reports outstanding");
          collected_count = 0;
          collect_mode = 1'b1;
        end
        OP_ALT_CHECK: begin
          wait_clk_bounded(b);
          alternatives = a;
          matched = 1'b0;
          for (int i = 0; i < alternatives; i++) begin
            entry = script[pc];
            pc++;
            if (!matched && collected_matches(entry[119:96], entry[95:64], 1'b0)) begin
              matched = 1'b1;
              outcome_count[i < 3 ? i : 3]++;
              if (verbose)
                $display("outcome %0d of %0d at %0.1f us", i, alternatives, $realtime / 1000.0);
            end
          end
          if (!matched)
            fail($sformatf("%0d report beats match none of %0d allowed outcomes",
                           collected_count, alternatives));
          collect_mode = 1'b0;
          #(DRIVE_CLK_NS);
        end
        OP_PREFIX_CHECK: begin
          wait_clk_bounded(c);
          if (!collected_matches(a, b, 1'b1))
            fail($sformatf("%0d report beats before the reset are not a prefix of the expected %0d",
                           collected_count, b));
          collect_mode = 1'b0;
          #(DRIVE_CLK_NS);
        end
        OP_RESET: begin
          apply_reset(a, b, c);
        end
        OP_RESET_WAIT: begin
          finish_reset();
        end
        OP_RESET_AT: begin
          arm_reset(a, b, c);
        end
        OP_RESET_HOLD: begin
          if (a[0])
            hold_compute_reset();
          else
            release_compute_reset();
        end
        OP_MARK_TLAST: begin
          tlast_count = 0;
        end
        OP_WAIT_TLAST: begin
          deadline = clk_cycle + c;
          while (tlast_count < a && clk_cycle < deadline)
            @(posedge clk);
          if (tlast_count < a)
            fail($sformatf("only %0d of %0d regions taken", tlast_count, a));
          #(DRIVE_CLK_NS);
        end
        OP_MEASURE: begin
          longint span;
          longint per_region;
          span = tlast_cycle[b - 1] - tlast_cycle[a - 1];
          per_region = (span + (b - a) - 1) / (b - a);
          $display("FIGURE region_cycles %0d", per_region);
          if (per_region > c)
            fail($sformatf("%0d cycles a region, above %0d", per_region, c));
        end
        OP_FIGURE: begin
          if (a == 0)
            $display("FIGURE power_from_ns %0d", longint'($realtime));
          else
            $display("FIGURE power_to_ns %0d", longint'($realtime));
        end
        OP_STALL: begin
          if (a == 0)
            stall_max = 0;
          else if (stall_max < b)
            fail($sformatf("ingress stalled at most %0d cycles, expected at least %0d", stall_max, b));
          else
            $display("ingress stalled %0d cycles", stall_max);
        end
        OP_WATCHDOG: begin
          watchdog_us = a;
        end
        OP_NOTE: begin
          $display("step %0d at %0.1f us", a, $realtime / 1000.0);
        end
        default: begin
          fail($sformatf("unknown script operation %h at %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 4'd0;
    s_axis_tdata = 64'd0;
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    clk_cycle = 0;
    ring_edge = 0;
    error_count = 0;
    for (int i = 0; i < 4; i++)
      outcome_count[i] = 0;
    finished = 1'b0;
    watchdog_us = 2000;
    elapsed_us = 0;
    lfsr_ingress = 32'h1D87_2B41;
    lfsr_egress = 32'h5A3C_96E1;
    lfsr_ring = 32'h7F4A_7C15;
    compute_pin_low = 1'b1;
    compute_fall_edges = 0;
    compute_rise_edges = 0;
    ring_pin_low = 1'b1;
    ring_fall_edges = 0;
    ring_rise_edges = 0;
    compute_reset_seen = 1'b1;
    ring_reset_seen = 1'b1;
    compute_checks_on = 1'b0;
    ring_checks_on = 1'b0;
    reset_pulsing = 1'b0;
    reset_end_cycle = 0;
    first_beat_pending = 1'b0;
    first_cycle_offer = 1'b0;
    reset_compute_pulled = 1'b0;
    reset_ring_pulled = 1'b0;
    ingress_head = 0;
    ingress_tail = 0;
    ingress_busy = 1'b0;
    ingress_abort = 1'b0;
    ingress_pace = 0;
    ingress_gap = 0;
    ingress_last_start = 0;
    tlast_count = 0;
    stall_run = 0;
    stall_max = 0;
    egress_mode = 0;
    egress_ready_level = 256;
    expect_head = 0;
    expect_tail = 0;
    expect_offset = 0;
    beats_received = 0;
    collect_mode = 1'b0;
    collected_count = 0;
    egress_held = 1'b0;
    egress_held_beat = 65'd0;
    ring_send_head = 0;
    ring_send_tail = 0;
    ring_reply_head = 0;
    ring_reply_tail = 0;
    ring_last_sample_edge = 0;
    ring_hold_edge = 0;
    read_group_on = 1'b0;
    read_group = 2'b00;
    ring_rx_word = 32'd0;
    ring_rx_edge = 0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("errors=%d", error_shown))
      error_shown = 30;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_dir = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = 128'd0;
    $readmemh({case_dir, "script.hex"}, script);
    $readmemh({case_dir, "stimulus.hex"}, stimulus);
    $readmemh({case_dir, "expected.hex"}, expected);
    if (script[0][127:120] != OP_WATCHDOG) begin
      fail({"no script for run ", test_name});
      finish_run();
    end

    // power-on reset, both domains
    wait (clocks_ready);
    #(20.0 * clk_period_ns);
    rst_n = 1'b1;
    compute_rise_edges = 0;
    compute_pin_low = 1'b0;
    #(97.3);
    ring_rst_n = 1'b1;
    ring_rise_edges = 0;
    ring_pin_low = 1'b0;
    wait_reset_end(1'b1, 1'b1);
    @(posedge clk);
    #(DRIVE_CLK_NS);

    run_script();
    finish_run();
  end

endmodule
