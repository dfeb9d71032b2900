// Onawa-PIC top-level testbench

`timescale 1ns/1ps

module onawa_pic_tb;

  localparam int MAX_BEATS = 262144;
  localparam int MAX_PIX = 32768;
  localparam int MAX_TERM = 32768;
  localparam int NOTICE_LIMIT = 24;
  localparam int NOTICE_LATENCY = 23;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam longint CYCLE_LIMIT = 1000000;
  localparam int ERROR_LIMIT = 10;
  localparam int SWEEP_OFFSETS = 30;
  localparam int FINAL_HOLD_CYCLES = 48;
  localparam int RAYS = 12;
  localparam int COUNTER_MAX = 65535;

  localparam int STREAM_NONE = 0;
  localparam int STREAM_PRE = 1;
  localparam int STREAM_MAIN = 2;
  localparam int STREAM_SCRATCH = 3;
  localparam int STREAM_COUNT = 4;

  localparam int COUNT_PROTOCOL = 0;
  localparam int COUNT_CRC = 1;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BANK_STALL = 2;
  localparam int READY_TERM_STALL = 3;
  localparam int READY_SUSTAINED = 4;

  // ports
  logic clk;
  logic rst_n;
  logic [95:0] s_seg_tdata;
  logic [6:0] s_seg_tuser;
  logic s_seg_tvalid;
  wire s_seg_tready;
  wire [79:0] m_pix_tdata;
  wire m_pix_tvalid;
  logic m_pix_tready;
  wire [1:0] m_term_valid;
  wire [31:0] m_term_tag;
  wire [15:0] stat_crc_drops;
  wire [15:0] stat_protocol_errors;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  onawa_pic dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_seg_tdata(s_seg_tdata),
    .s_seg_tuser(s_seg_tuser),
    .s_seg_tvalid(s_seg_tvalid),
    .s_seg_tready(s_seg_tready),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready),
    .m_term_valid(m_term_valid),
    .m_term_tag(m_term_tag),
    .stat_crc_drops(stat_crc_drops),
    .stat_protocol_errors(stat_protocol_errors),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string case_name;
  string case_dir;
  int seed;
  int ready_pct;
  int gap_pct;
  real period_ns;
  int ready_mode;

  // case data
  logic [103:0] beats [0:MAX_BEATS-1];
  logic [103:0] pre_beats [0:MAX_BEATS-1];
  logic [103:0] scratch [0:3];
  logic [79:0] pix0 [0:MAX_PIX-1];
  logic [79:0] pix1 [0:MAX_PIX-1];
  logic [47:0] term0 [0:MAX_TERM-1];
  logic [47:0] term1 [0:MAX_TERM-1];
  logic [31:0] meta [0:7];
  int n_beats;
  int n_pre;
  int n_pix [0:1];
  int n_term [0:1];
  int expected_crc_drops;
  int expected_protocol_errors;
  int pre_last_config;
  bit beats_load_table;

  // stream driver
  int stream_sel;
  int stream_len;
  int ptr;
  int last_ptr;
  int hold_off;
  int gap_left;
  bit gaps_allowed;
  bit checking;
  bit ready_force;
  bit ready_hold;
  int count_kind;
  int count_len;
  logic [31:0] rng_drive;
  logic [31:0] rng_ready;

  // monitor
  longint cycle_count;
  longint adv_count;
  int accept_adv [0:MAX_BEATS-1];
  int low_run;
  int high_run;
  bit sram_stalled = 1'b0;
  int sram_stalled_cycles = 0;
  bit last_reset_full;
  bit in_force;
  bit live;
  bit prev_live;
  logic prev_pix_tvalid;
  logic prev_pix_tready;
  logic [79:0] prev_pix_tdata;
  logic [31:0] prev_term_tag;
  logic prev_seg_tready;
  logic [15:0] prev_crc_drops;
  logic [15:0] prev_protocol_errors;
  bit pix_seen;
  int pix_idx [0:1];
  int term_idx [0:1];
  int max_latency;
  int idle_cycles;
  int adv_since_config;
  bit notice_pending;
  int error_count;
  string first_error;
  int checked_phases;

  // workload figures
  longint seg_offered_cycles;
  longint seg_beats_accepted;
  longint segments_accepted;
  real seg_start_ns;
  real seg_end_ns;
  bit check_no_fall;

  // ready generator
  int ready_phase_kind;
  int ready_phase_left;
  int pulse_gap;
  longint ready_cycles;
  longint ready_high_cycles;
  int stall_count;
  int stall_len;
  int hold_left;
  int holds_done;
  int fill_cycles;

  // stall statistics
  int stall_run;
  int stall_starts;
  int short_stalls;
  int long_stalls;
  longint stall_cycles;

  // sustained run
  localparam longint SUSTAINED_REPORT_CYCLES = 20000;
  localparam int PHASE_RANDOM = 0;
  localparam int PHASE_LOW = 1;
  localparam int PHASE_PULSE = 2;
  localparam int PHASE_TOGGLE = 3;
  localparam int PHASE_HIGH = 4;
  logic [31:0] totals [0:7];
  longint min_cycles;
  bit sustained_on = 1'b0;
  bit sustained_started;
  logic toggle_level;
  longint sustained_cycles;
  longint sustained_ready_cycles;
  longint sustained_stall_cycles;
  longint sustained_segments [0:1];
  longint sustained_packets;
  longint sustained_corrupted;
  longint sustained_pixels;
  longint sustained_notices;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    y = y ^ (y << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic int draw_drive(input int range);
    rng_drive = xorshift(rng_drive);
    return int'(rng_drive % range);
  endfunction

  function automatic logic [31:0] draw_word();
    rng_drive = xorshift(rng_drive);
    return rng_drive;
  endfunction

  function automatic int draw_ready(input int range);
    rng_ready = xorshift(rng_ready);
    return int'(rng_ready % range);
  endfunction

  function automatic logic [15:0] crc16(input logic [79:0] body);
    logic [15:0] crc;
    logic feedback;
    crc = 16'h0000;
    for (int i = 79; i >= 0; i--) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h2F15;
    end
    return crc;
  endfunction

  // Build a beat that a status counter must count, from its index alone, so that a held beat stays the same
  function automatic logic [103:0] count_beat(input int index);
    logic [31:0] word;
    logic [79:0] body;
    logic [15:0] tag0;
    logic [15:0] tag1;
    word = xorshift(32'(index) * 32'h9e3779b9 + 32'h6a09e667);

    // Flip one CRC bit of a random packet, with random lane flags
    if (count_kind == COUNT_CRC) begin
      body = {word[3:0], word[31:20], xorshift(word), word ^ 32'h5a5a5a5a};
      return {1'b0, word[6:1], 1'b1, crc16(body) ^ (16'h0001 << (index % 16)), body};
    end

    // Give both lanes a slot of RAYS or above, with either lane bit and random flags
    tag0 = {word[8], word[18:9], 5'(RAYS + int'(word[4:0]) % (32 - RAYS))};
    tag1 = {word[19], word[29:20], 5'(RAYS + int'(word[24:20]) % (32 - RAYS))};
    return {1'b0, word[31:30], 1'b1, word[5:4], 1'b1, 1'b0, tag1, word[7:0], word[23:0], tag0, word[15:8],
            word[31:8]};
  endfunction

  function automatic logic [103:0] beat_at(input int sel, input int index);
    case (sel)
      STREAM_PRE: return pre_beats[index];
      STREAM_MAIN: return beats[index];
      STREAM_SCRATCH: return scratch[index];
      STREAM_COUNT: return count_beat(index);
      default: return 104'd0;
    endcase
  endfunction

  function automatic bit outputs_complete();
    return pix_idx[0] >= n_pix[0] && pix_idx[1] >= n_pix[1] &&
           term_idx[0] >= n_term[0] && term_idx[1] >= n_term[1];
  endfunction

  // failure reporting
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle_count);
    $display("FIGURE notice_latency_cycles %0d", max_latency);
`ifdef ONAWA_STALL_CHECK
    $display("onawa_pic_tb: %0d stalled cycles checked at the SRAM chip enables", sram_stalled_cycles);
`else
    fail("the SRAM models were built without ONAWA_STALL_CHECK, so no stalled cycle was checked");
`endif
    if (error_count == 0) begin
      $display("onawa_pic_tb: %0d checked phases, %0d cycles, worst notice latency %0d", checked_phases,
               cycle_count, max_latency);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle_count, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // case loading
  task automatic load_case();
    logic [103:0] beat;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {"tests/cases/", case_name};
    $readmemh({case_dir, "/meta.hex"}, meta);
    n_beats = meta[0];
    n_pix[0] = meta[1];
    n_pix[1] = meta[2];
    n_term[0] = meta[3];
    n_term[1] = meta[4];
    expected_crc_drops = meta[5];
    expected_protocol_errors = meta[6];
    n_pre = meta[7];
    if (n_beats > MAX_BEATS || n_pre > MAX_BEATS || n_pix[0] > MAX_PIX || n_pix[1] > MAX_PIX ||
        n_term[0] > MAX_TERM || n_term[1] > MAX_TERM) begin
      fail($sformatf("case %s is larger than the bench arrays", case_name));
      finish_run();
    end
    $readmemh({case_dir, "/beats.hex"}, beats);
    if (n_pix[0] > 0)
      $readmemh({case_dir, "/pix0.hex"}, pix0);
    if (n_pix[1] > 0)
      $readmemh({case_dir, "/pix1.hex"}, pix1);
    if (n_term[0] > 0)
      $readmemh({case_dir, "/term0.hex"}, term0);
    if (n_term[1] > 0)
      $readmemh({case_dir, "/term1.hex"}, term1);
    if (n_pre > 0)
      $readmemh({case_dir, "/pre.hex"}, pre_beats);

    // find the last configuration beat of the pre-reset stream
    pre_last_config = -1;
    for (int i = 0; i < n_pre; i++)
      if (pre_beats[i][96])
        pre_last_config = i;

    // find lower halves, which make a replayed stream rewrite the table
    beats_load_table = 0;
    for (int i = 0; i < n_beats; i++) begin
      beat = beats[i];
      if (beat[96] && beat[79:76] == 4'h1)
        beats_load_table = 1;
    end

    $display("onawa_pic_tb: case %s, %0d beats, %0d pre-reset beats, pixels %0d/%0d, notices %0d/%0d, crc drops %0d, protocol errors %0d",
             case_name, n_beats, n_pre, n_pix[0], n_pix[1], n_term[0], n_term[1], expected_crc_drops,
             expected_protocol_errors);
  endtask

  // stream selection
  task automatic select_stream(input int sel, input bit check);
    stream_sel = sel;
    case (sel)
      STREAM_PRE: stream_len = n_pre;
      STREAM_MAIN: stream_len = n_beats;
      STREAM_SCRATCH: stream_len = 2;
      STREAM_COUNT: stream_len = count_len;
      default: stream_len = 0;
    endcase
    ptr = 0;
    last_ptr = 0;
    hold_off = 0;
    gap_left = 0;
    checking = check;
    if (check) begin
      pix_idx[0] = 0;
      pix_idx[1] = 0;
      term_idx[0] = 0;
      term_idx[1] = 0;
      checked_phases++;
    end
  endtask

  // drive one cycle of the segment stream
  task automatic drive_beat();
    logic [103:0] beat;
    logic [31:0] noise;
    if (ptr != last_ptr) begin
      last_ptr = ptr;
      if (gaps_allowed && gap_pct > 0 && draw_drive(100) < gap_pct)
        gap_left = 1 + draw_drive(4);
    end
    if (hold_off == 0 && gap_left == 0 && ptr < stream_len) begin
      beat = beat_at(stream_sel, ptr);
      s_seg_tvalid = 1'b1;
      s_seg_tuser = beat[102:96];
      s_seg_tdata = beat[95:0];
    end else begin
      if (hold_off > 0)
        hold_off--;
      else if (gap_left > 0)
        gap_left--;

      // Drive noise while tvalid is low, so the ingress must qualify every field with it.
      s_seg_tvalid = 1'b0;
      noise = draw_word();
      s_seg_tuser = noise[6:0];
      s_seg_tdata = {draw_word(), draw_word(), draw_word()};
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    drive_beat();
  endtask

  // Every driver task starts and ends on a negedge whose inputs are already driven. The stream after the
  // reset is selected after its third edge, so a beat offered from then on must wait until reset ends.
  task automatic finish_reset(input int next_sel, input bit next_check);
    repeat (2)
      next_cycle();
    @(negedge clk);
    select_stream(next_sel, next_check);
    drive_beat();
    @(negedge clk);
    rst_n = 1'b1;
    drive_beat();
  endtask

  // hold rst_n low for exactly four rising edges
  task automatic pulse_reset(input int next_sel, input bit next_check);
    @(negedge clk);
    rst_n = 1'b0;
    drive_beat();
    finish_reset(next_sel, next_check);
  endtask

  task automatic send_stream();
    while (ptr < stream_len)
      next_cycle();
  endtask

  task automatic settle(input int cycles);
    bit saved;
    saved = ready_force;
    ready_force = 1'b1;
    repeat (cycles)
      next_cycle();
    ready_force = saved;
  endtask

  // wait for every expected output, then flush and compare the counters
  // With back-pressure the stream ends with m_pix_tready low, so that the last rays fill the queues and
  // drain from there.
  task automatic drain_and_check();
    bit saved;
    if (ready_mode == READY_RANDOM) begin
      ready_hold = 1'b1;
      repeat (FINAL_HOLD_CYCLES)
        next_cycle();
      ready_hold = 1'b0;
    end
    while (!outputs_complete())
      next_cycle();
    saved = ready_force;
    ready_force = 1'b1;
    repeat (48)
      next_cycle();
    ready_force = saved;
    if (stat_crc_drops !== 16'(expected_crc_drops))
      fail($sformatf("case %s: stat_crc_drops expected %0d got %0d", case_name, expected_crc_drops,
                     stat_crc_drops));
    if (stat_protocol_errors !== 16'(expected_protocol_errors))
      fail($sformatf("case %s: stat_protocol_errors expected %0d got %0d", case_name,
                     expected_protocol_errors, stat_protocol_errors));
    checking = 1'b0;
    $display("onawa_pic_tb: cycle %0d, case %s checked: %0d beats, pixels %0d/%0d, notices %0d/%0d, counters %0d/%0d",
             cycle_count, case_name, ptr, pix_idx[0], pix_idx[1], term_idx[0], term_idx[1], stat_crc_drops,
             stat_protocol_errors);
    $display("onawa_pic_tb: %0d stalls so far (%0d of one cycle, %0d of ten or more), %0d stalled cycles, ready high %0d of %0d cycles",
             stall_starts, short_stalls, long_stalls, stall_cycles, ready_high_cycles, ready_cycles);
  endtask

  // build a configuration packet and a segment beat to be caught by a reset
  task automatic build_disturbance(input int iteration);
    logic [79:0] body;
    logic [15:0] crc;
    logic [47:0] lane0;
    logic [47:0] lane1;
    case (iteration % 4)
      0: body = {4'h3, 12'h000, 48'h0, 16'h0001};
      1: body = {4'h4, 12'h000, 48'h0, 16'h0000};
      2: body = {4'h3, 12'h000, 48'h0, 16'h0001};
      default: body = {4'h7, 12'h000, draw_word(), draw_word()};
    endcase
    crc = crc16(body);
    if (iteration % 4 == 2)
      crc = crc ^ 16'h0400;
    scratch[0] = {1'b0, 7'b0000001, crc, body};
    lane0 = {1'b0, 10'(draw_drive(1024)), 5'(draw_drive(16)), 8'h20, 12'(draw_drive(4096)), 12'(draw_drive(4096))};
    lane1 = {1'b1, 10'(draw_drive(1024)), 5'(draw_drive(16)), 8'h20, 12'(draw_drive(4096)), 12'(draw_drive(4096))};
    scratch[1] = {1'b0, 7'b0111110, lane1, lane0};
  endtask

  // scenarios
  task automatic run_plain();
    $display("onawa_pic_tb: cycle %0d, segment stream of %0d beats", cycle_count, n_beats);
    send_stream();
    drain_and_check();
  endtask

  // Drive one status counter past 65,535 after the case, which must leave it there without a dip
  task automatic run_saturation(input int kind);
    count_kind = kind;
    n_pix[0] = 0;
    n_pix[1] = 0;
    n_term[0] = 0;
    n_term[1] = 0;
    if (kind == COUNT_CRC) begin
      count_len = COUNTER_MAX + 9;
      expected_crc_drops = COUNTER_MAX;
      $display("onawa_pic_tb: cycle %0d, %0d packets with a bad CRC from %0d crc drops", cycle_count, count_len,
               stat_crc_drops);
    end else begin
      count_len = (COUNTER_MAX + 17) / 2;
      expected_protocol_errors = COUNTER_MAX;
      $display("onawa_pic_tb: cycle %0d, %0d beats with two bad slots from %0d protocol errors", cycle_count,
               count_len, stat_protocol_errors);
    end
    gaps_allowed = 1'b0;
    select_stream(STREAM_COUNT, 1'b1);
    send_stream();
    drain_and_check();
    gaps_allowed = 1'b1;
  endtask

  task automatic run_reset_mid();
    int reset_point;
    int extra;
    int lowest;
    lowest = pre_last_config + 1;
    if (lowest < 1)
      lowest = 1;
    reset_point = lowest + draw_drive(n_pre - lowest + 1);
    extra = reset_point == n_pre ? draw_drive(31) : draw_drive(9);
    $display("onawa_pic_tb: cycle %0d, pre-reset stream of %0d beats, reset after beat %0d and %0d more cycles",
             cycle_count, n_pre, reset_point, extra);

    // run the pre-reset traffic up to the reset point
    forever begin
      if (ptr >= reset_point && adv_since_config >= 4) begin
        if (extra == 0)
          break;
        extra--;
      end
      next_cycle();
    end

    $display("onawa_pic_tb: cycle %0d, reset in mid-traffic after %0d pre-reset beats", cycle_count, ptr);
    pulse_reset(STREAM_MAIN, 1'b1);
    run_plain();
  endtask

  task automatic run_reset_sweep();
    int offset;
    int gap;
    int stalled;
    bit saved;
    $display("onawa_pic_tb: cycle %0d, pre-reset stream of %0d beats", cycle_count, n_pre);
    send_stream();
    settle(40);

    for (int iteration = 0; iteration < SWEEP_OFFSETS + 2; iteration++) begin

      // reload the table when the checked stream rewrites it
      if (iteration > 0 && beats_load_table) begin
        select_stream(STREAM_PRE, 1'b0);
        send_stream();
        settle(40);
      end

      // start the disturbance only when it will be accepted at once
      saved = ready_force;
      ready_force = 1'b1;
      while (s_seg_tready !== 1'b1)
        next_cycle();
      build_disturbance(iteration);
      select_stream(STREAM_SCRATCH, 1'b0);
      gaps_allowed = 1'b0;
      hold_off = 2;

      // The packet is accepted two edges after the next negedge. A reset that starts offset-1 negedges
      // from now clears the logic at the edge offset cycles after that acceptance.
      offset = iteration < SWEEP_OFFSETS ? iteration + 1 : 10;
      repeat (offset - 1)
        next_cycle();
      ready_force = saved;
      gaps_allowed = 1'b1;

      if (iteration < SWEEP_OFFSETS) begin
        $display("onawa_pic_tb: cycle %0d, sweep %0d: reset clears the logic %0d cycles after the packet",
                 cycle_count, iteration, offset);
        pulse_reset(STREAM_MAIN, 1'b1);
      end else begin
        gap = iteration - SWEEP_OFFSETS + 1;
        $display("onawa_pic_tb: cycle %0d, sweep %0d: two resets with %0d cycle(s) between them", cycle_count,
                 iteration, gap);
        pulse_reset(STREAM_NONE, 1'b0);
        repeat (gap - 1)
          next_cycle();
        pulse_reset(STREAM_MAIN, 1'b1);
      end
      send_stream();
      drain_and_check();
    end

    // Replay the stream unchecked with m_pix_tready low until the input stalls, so that reset meets a beat
    // in the output register, one in the skid register and a full queue. m_pix_tdata must hold through it.
    select_stream(STREAM_MAIN, 1'b0);
    ready_hold = 1'b1;
    stalled = 0;
    while (stalled < 8) begin
      next_cycle();
      stalled = s_seg_tready === 1'b0 ? stalled + 1 : 0;
    end
    $display("onawa_pic_tb: cycle %0d, sweep %0d: reset with the queues full after %0d beats", cycle_count,
             SWEEP_OFFSETS + 2, ptr);
    pulse_reset(STREAM_MAIN, 1'b1);
    ready_hold = 1'b0;
    send_stream();
    drain_and_check();
  endtask

  // sustained back-pressure
  // Pick low, pulse or random phases above the target share, and high, toggle or random phases below it.
  // Low phases last up to 512 cycles, long enough to fill both retire queues and stall the input.
  function automatic logic sustained_ready();
    logic next;
    if (ready_phase_left == 0) begin
      if (ready_high_cycles * 100 < ready_cycles * ready_pct)
        ready_phase_kind = draw_ready(3) == 0 ? PHASE_RANDOM : PHASE_TOGGLE + draw_ready(2);
      else
        ready_phase_kind = draw_ready(3);
      case (ready_phase_kind)
        PHASE_LOW: ready_phase_left = 16 + draw_ready(497);
        PHASE_HIGH: ready_phase_left = 8 + draw_ready(64);
        default: ready_phase_left = 16 + draw_ready(112);
      endcase
    end
    ready_phase_left--;
    case (ready_phase_kind)
      PHASE_RANDOM: next = draw_ready(100) < ready_pct;
      PHASE_LOW: next = 1'b0;
      PHASE_PULSE: begin
        next = pulse_gap == 0;
        if (next)
          pulse_gap = 1 + draw_ready(6);
        else
          pulse_gap--;
      end
      PHASE_TOGGLE: begin
        toggle_level = !toggle_level;
        next = toggle_level;
      end
      default: next = 1'b1;
    endcase
    return next;
  endfunction

  task automatic sustained_progress();
    $display("onawa_pic_tb: sustained, cycle %0d, %0d/%0d beats, %0d segments, pixels %0d, notices %0d, packets %0d (%0d corrupted), stat_crc_drops %0d, ready %0.1f%%, %0d stalled cycles",
             cycle_count, ptr, stream_len, sustained_segments[0] + sustained_segments[1], sustained_pixels,
             sustained_notices, sustained_packets, sustained_corrupted, stat_crc_drops,
             100.0 * real'(sustained_ready_cycles) / real'(sustained_cycles), sustained_stall_cycles);
  endtask

  task automatic compare_total(input string name, input longint seen, input longint expected);
    if (seen != expected)
      fail($sformatf("sustained: %s expected %0d got %0d", name, expected, seen));
  endtask

  task automatic run_sustained();
    longint segments;
    longint blended;
    real ready_share;

    // read the stream totals
    for (int i = 0; i < 8; i++)
      totals[i] = '1;
    $readmemh({case_dir, "/totals.hex"}, totals);
    if (totals[5] === '1 || $isunknown(totals[5])) begin
      fail($sformatf("%s/totals.hex is missing or short", case_dir));
      finish_run();
    end
    if (!$value$plusargs("min_cycles=%d", min_cycles))
      min_cycles = 200000;
    $display("onawa_pic_tb: sustained, cycle %0d, %0d beats, %0d/%0d segments, %0d packets (%0d corrupted), at least %0d cycles",
             cycle_count, n_beats, totals[0], totals[1], totals[2], totals[3], min_cycles);

    // send and check the stream
    sustained_cycles = 0;
    sustained_ready_cycles = 0;
    sustained_stall_cycles = 0;
    sustained_segments[0] = 0;
    sustained_segments[1] = 0;
    sustained_packets = 0;
    sustained_corrupted = 0;
    sustained_pixels = 0;
    sustained_notices = 0;
    sustained_started = 1'b0;
    toggle_level = 1'b0;
    sustained_on = 1'b1;
    send_stream();
    drain_and_check();
    sustained_on = 1'b0;
    sustained_progress();

    // compare the port tallies with the stream
    segments = sustained_segments[0] + sustained_segments[1];
    blended = longint'(totals[4]) + longint'(totals[5]);
    compare_total("lane 0 segments", sustained_segments[0], longint'(totals[0]));
    compare_total("lane 1 segments", sustained_segments[1], longint'(totals[1]));
    compare_total("packets", sustained_packets, longint'(totals[2]));
    compare_total("corrupted packets", sustained_corrupted, longint'(totals[3]));
    compare_total("stat_crc_drops against corrupted packets", longint'(stat_crc_drops), sustained_corrupted);
    compare_total("pixels", sustained_pixels, longint'(n_pix[0]) + longint'(n_pix[1]));
    compare_total("notices", sustained_notices, longint'(n_term[0]) + longint'(n_term[1]));
    if (cycle_count < min_cycles)
      fail($sformatf("sustained: %0d cycles, fewer than %0d", cycle_count, min_cycles));

    // Fail a run whose ready pattern let the input run free, since it would check no stall.
    ready_share = real'(sustained_ready_cycles) / real'(sustained_cycles);
    if (ready_share > 0.5 || sustained_stall_cycles * 10 < sustained_cycles)
      fail($sformatf("sustained: ready share %0.3f and %0d stalled cycles of %0d hold off too little",
                     ready_share, sustained_stall_cycles, sustained_cycles));

    // print the figures
    $display("onawa_pic_tb: sustained, %0d segments accepted, %0d blended in the model, %0d dropped by their slot state",
             segments, blended, segments - blended);
    $display("FIGURE segments %0d", segments);
    $display("FIGURE pixels %0d", sustained_pixels);
    $display("FIGURE notices %0d", sustained_notices);
    $display("FIGURE packets %0d", sustained_packets);
    $display("FIGURE corrupted_packets %0d", sustained_corrupted);
    $display("FIGURE stat_crc_drops %0d", stat_crc_drops);
    $display("FIGURE ready_share %0.3f", ready_share);
    $display("FIGURE stall_cycles %0d", sustained_stall_cycles);
  endtask

  // main sequence
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    s_seg_tdata = 96'd0;
    s_seg_tuser = 7'd0;
    s_seg_tvalid = 1'b0;
    m_pix_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    stream_sel = STREAM_NONE;
    stream_len = 0;
    ptr = 0;
    last_ptr = 0;
    hold_off = 0;
    gap_left = 0;
    gaps_allowed = 1'b1;
    checking = 1'b0;
    ready_force = 1'b0;
    ready_hold = 1'b0;
    count_kind = COUNT_PROTOCOL;
    count_len = 0;
    cycle_count = 0;
    adv_count = 0;
    low_run = 0;
    high_run = 0;
    last_reset_full = 1'b0;
    in_force = 1'b0;
    live = 1'b0;
    prev_live = 1'b0;
    prev_pix_tvalid = 1'b0;
    prev_pix_tready = 1'b0;
    prev_pix_tdata = 80'd0;
    prev_term_tag = 32'd0;
    prev_seg_tready = 1'b0;
    prev_crc_drops = 16'd0;
    prev_protocol_errors = 16'd0;
    pix_seen = 1'b0;
    pix_idx[0] = 0;
    pix_idx[1] = 0;
    term_idx[0] = 0;
    term_idx[1] = 0;
    n_pix[0] = 0;
    n_pix[1] = 0;
    n_term[0] = 0;
    n_term[1] = 0;
    max_latency = 0;
    idle_cycles = 0;
    adv_since_config = 1000;
    notice_pending = 1'b0;
    error_count = 0;
    first_error = "";
    checked_phases = 0;
    seg_offered_cycles = 0;
    seg_beats_accepted = 0;
    segments_accepted = 0;
    seg_start_ns = 0.0;
    seg_end_ns = 0.0;
    ready_phase_kind = 0;
    ready_phase_left = 0;
    pulse_gap = 0;
    ready_cycles = 0;
    ready_high_cycles = 0;
    stall_count = 0;
    stall_len = 0;
    hold_left = 0;
    holds_done = 0;
    fill_cycles = 0;
    stall_run = 0;
    stall_starts = 0;
    short_stalls = 0;
    long_stalls = 0;
    stall_cycles = 0;

    // read the run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready_pct=%d", ready_pct))
      ready_pct = 100;
    if (!$value$plusargs("gap_pct=%d", gap_pct))
      gap_pct = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("case=%s", case_name)) begin
      if (test_name == "reset_sweep")
        case_name = "reset_mid";
      else if (test_name == "term_stall")
        case_name = "tags";
      else
        case_name = test_name;
    end
    rng_drive = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (rng_drive == 0)
      rng_drive = 32'h1;
    rng_ready = xorshift(rng_drive ^ 32'h5bd1e995);
    if (test_name == "tablewrite")
      ready_mode = READY_BANK_STALL;
    else if (test_name == "term_stall")
      ready_mode = READY_TERM_STALL;
    else if (test_name == "sustained")
      ready_mode = READY_SUSTAINED;
    else if (ready_pct >= 100)
      ready_mode = READY_ALWAYS;
    else
      ready_mode = READY_RANDOM;
    check_no_fall = ready_mode == READY_ALWAYS && (test_name == "burst" || test_name == "workload");
    $display("onawa_pic_tb: test %s, case %s, seed %0d, ready %0d%%, gaps %0d%%, period %0.3f ns", test_name,
             case_name, seed, ready_pct, gap_pct, period_ns);
    load_case();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // power-up reset, then the scenario
    drive_beat();
    finish_reset(n_pre > 0 ? STREAM_PRE : STREAM_MAIN, n_pre == 0);
    $display("onawa_pic_tb: cycle %0d, reset released", cycle_count);
    if (test_name == "reset_mid")
      run_reset_mid();
    else if (test_name == "reset_sweep")
      run_reset_sweep();
    else if (test_name == "sustained")
      run_sustained();
    else
      run_plain();
    if (test_name == "tags")
      run_saturation(COUNT_PROTOCOL);
    else if (test_name == "stress")
      run_saturation(COUNT_CRC);

    // throughput of the segment phase
    if (test_name == "workload" && ready_mode == READY_ALWAYS) begin
      if (seg_offered_cycles == 0)
        fail("workload offered no segment beat");
      else begin
        $display("FIGURE segments_per_cycle %0.3f", real'(segments_accepted) / real'(seg_offered_cycles));
        $display("FIGURE segment_phase_start_ns %0.1f", seg_start_ns);
        $display("FIGURE segment_phase_end_ns %0.1f", seg_end_ns);
        if (seg_beats_accepted != seg_offered_cycles)
          fail($sformatf("workload: %0d of %0d offered segment beats waited for s_seg_tready",
                         seg_offered_cycles - seg_beats_accepted, seg_offered_cycles));
      end
    end
    finish_run();
  end

  // sustained run monitor
  always @(posedge clk) begin
    if (sustained_on) begin
      sustained_cycles++;
      if (m_pix_tready)
        sustained_ready_cycles++;
      if (s_seg_tready === 1'b1)
        sustained_started = 1'b1;
      else if (sustained_started)
        sustained_stall_cycles++;

      // tally transfers at the ports
      if (s_seg_tvalid && s_seg_tready === 1'b1) begin
        if (s_seg_tuser[0]) begin
          sustained_packets++;
          if (crc16(s_seg_tdata[79:0]) !== s_seg_tdata[95:80])
            sustained_corrupted++;
        end else begin
          sustained_segments[0] += longint'(s_seg_tuser[1]);
          sustained_segments[1] += longint'(s_seg_tuser[4]);
        end
      end
      if (m_pix_tvalid === 1'b1 && m_pix_tready)
        sustained_pixels++;
      for (int lane = 0; lane < 2; lane++)
        if (m_term_valid[lane] === 1'b1)
          sustained_notices++;

      // report progress
      if (sustained_cycles % SUSTAINED_REPORT_CYCLES == 0)
        sustained_progress();
    end
  end

  // pixel ready
  always @(negedge clk) begin
    logic next;
    next = 1'b1;
    if (ready_hold)
      next = 1'b0;
    else if (!ready_force) begin
      case (ready_mode)
        READY_RANDOM: begin
          // Pick high or random phases below the target share, and low, pulse or random phases above it.
          if (ready_phase_left == 0) begin
            if (ready_high_cycles * 100 < ready_cycles * ready_pct)
              ready_phase_kind = draw_ready(2) == 0 ? 0 : 3;
            else
              ready_phase_kind = draw_ready(3);
            ready_phase_left = ready_phase_kind == 1 ? 8 + draw_ready(57) : 16 + draw_ready(112);
          end
          ready_phase_left--;
          case (ready_phase_kind)
            0: next = draw_ready(100) < ready_pct;
            1: next = 1'b0;
            2: begin
              next = pulse_gap == 0;
              if (next)
                pulse_gap = 1 + draw_ready(6);
              else
                pulse_gap--;
            end
            default: next = 1'b1;
          endcase
        end

        READY_SUSTAINED:
          next = sustained_ready();

        // Fill the queues, then release single cycles once the stall has lasted a chosen length.
        READY_BANK_STALL: begin
          if (s_seg_tready === 1'b0) begin
            if (stall_count >= stall_len) begin
              next = 1'b1;
              stall_count = 0;
              case (draw_ready(10))
                0, 1: stall_len = 0;
                2, 3: stall_len = 1;
                4: stall_len = 2;
                5: stall_len = 3;
                6: stall_len = 5;
                7: stall_len = 9;
                8: stall_len = 17;
                default: stall_len = 40;
              endcase
            end else begin
              next = 1'b0;
              stall_count++;
            end
          end else begin
            next = ptr >= stream_len || fill_cycles >= 200;
            stall_count = 0;
          end
        end

        // Keep the queues near full, and hold ready low for a long time after each notice.
        READY_TERM_STALL: begin
          if (hold_left > 0) begin
            next = 1'b0;
            hold_left--;
          end else if (notice_pending && holds_done < 16) begin
            next = 1'b0;
            hold_left = 47;
            holds_done++;
          end else
            next = s_seg_tready === 1'b0 || ptr >= stream_len || fill_cycles >= 200;
          notice_pending = 1'b0;
        end

        default: next = 1'b1;
      endcase
    end
    m_pix_tready = next;
    if (next || s_seg_tready !== 1'b1)
      fill_cycles = 0;
    else
      fill_cycles++;
    ready_cycles++;
    if (next)
      ready_high_cycles++;
  end

  // check a pixel beat against its lane's list
  task automatic check_pixel(input logic [79:0] data);
    int lane;
    logic [79:0] expected;
    lane = int'(data[15]);
    if (pix_idx[lane] >= n_pix[lane])
      fail($sformatf("case %s lane %0d: extra pixel beat %020h after %0d", case_name, lane, data, n_pix[lane]));
    else begin
      expected = lane == 1 ? pix1[pix_idx[lane]] : pix0[pix_idx[lane]];
      if (data !== expected)
        fail($sformatf("case %s lane %0d pixel %0d: expected %020h got %020h", case_name, lane, pix_idx[lane],
                       expected, data));
    end
    pix_idx[lane]++;
  endtask

  // check a notice against its lane's list and time it
  task automatic check_notice(input int lane, input logic [15:0] tag);
    logic [47:0] expected;
    int beat_index;
    int latency;
    if (term_idx[lane] >= n_term[lane])
      fail($sformatf("case %s lane %0d: extra notice %04h after %0d", case_name, lane, tag, n_term[lane]));
    else begin
      expected = lane == 1 ? term1[term_idx[lane]] : term0[term_idx[lane]];
      beat_index = int'(expected[47:16]);
      if (tag !== expected[15:0])
        fail($sformatf("case %s lane %0d notice %0d: expected tag %04h got %04h", case_name, lane,
                       term_idx[lane], expected[15:0], tag));
      else if (beat_index >= ptr)
        fail($sformatf("case %s lane %0d notice %0d: tag %04h before beat %0d was accepted", case_name, lane,
                       term_idx[lane], tag, beat_index));
      else begin
        // Count the sampling edge even when it is stalled, since the notice register runs outside the stall.
        latency = int'(adv_count) - accept_adv[beat_index] + (s_seg_tready === 1'b1 ? 0 : 1);
        if (latency > max_latency)
          max_latency = latency;
        if (latency > NOTICE_LIMIT)
          fail($sformatf("case %s lane %0d notice %0d: latency %0d cycles, limit %0d", case_name, lane,
                         term_idx[lane], latency, NOTICE_LIMIT));
        else if (latency != NOTICE_LATENCY)
          fail($sformatf("case %s lane %0d notice %0d: latency %0d cycles, specified %0d", case_name, lane,
                         term_idx[lane], latency, NOTICE_LATENCY));
      end
    end
    term_idx[lane]++;
  endtask

  // mark stalled cycles for the SRAM models
  // Outside reset s_seg_tready is the inverse of the global stall, so from the fourth edge after reset a
  // low ready marks a cycle in which no macro may be accessed. The flag changes on the falling edge, so
  // the models read it steady at the rising one.
  always @(negedge clk) begin
    sram_stalled = live && high_run >= 4 && s_seg_tready === 1'b0;
`ifdef ONAWA_STALL_CHECK
    onawa_stall_check::stalled = sram_stalled;
`endif
    if (sram_stalled)
      sram_stalled_cycles++;
  end

  // port monitor
  always @(posedge clk) begin
    cycle_count++;
    idle_cycles++;

    // track reset: ignored while it passes the synchronizer, in force from the fourth low edge
    // until s_seg_tready may rise
    if (rst_n !== 1'b1) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run > 0)
        last_reset_full = low_run >= 4;
      low_run = 0;
      high_run++;
    end
    in_force = (rst_n !== 1'b1 && low_run >= 4) || (rst_n === 1'b1 && last_reset_full && high_run <= 3);
    live = rst_n === 1'b1 && last_reset_full;
    if (low_run >= 4)
      idle_cycles = 0;

    // check the ports held by reset
    if (in_force) begin
      if (s_seg_tready !== 1'b0)
        fail("s_seg_tready is not low while reset is in force");
      if (m_pix_tvalid !== 1'b0)
        fail("m_pix_tvalid is not low while reset is in force");
      if (m_term_valid !== 2'b00)
        fail("m_term_valid is not low while reset is in force");
    end
    // Beats taken while reset passes the synchronizer are lost, and the stream moves on past them.
    if (rst_n !== 1'b1 && low_run < 4 && s_seg_tvalid && s_seg_tready === 1'b1)
      ptr++;

    if (live && high_run == 1) begin
      if (m_term_tag !== 32'd0)
        fail($sformatf("m_term_tag is %08h after reset, expected zero", m_term_tag));
      if (stat_crc_drops !== 16'd0 || stat_protocol_errors !== 16'd0)
        fail($sformatf("status counters are %0d/%0d after reset, expected zero", stat_crc_drops,
                       stat_protocol_errors));
    end
    if (live && high_run == 5 && s_seg_tready !== 1'b1)
      fail("s_seg_tready did not rise within four edges after reset");
    if (live && ^{s_seg_tready, m_pix_tvalid, m_term_valid} === 1'bx)
      fail("a control output is unknown after reset");

    if (live) begin
      if (s_seg_tready === 1'b1) begin
        adv_count++;
        adv_since_config++;
        if (stall_run == 1)
          short_stalls++;
        if (stall_run >= 10)
          long_stalls++;
        stall_run = 0;
      end else if (high_run > 4) begin
        if (stall_run == 0)
          stall_starts++;
        stall_run++;
        stall_cycles++;
      end

      // segment stream
      if (checking && stream_sel == STREAM_MAIN && s_seg_tvalid && !s_seg_tuser[0] && high_run > 3) begin
        if (seg_offered_cycles == 0)
          seg_start_ns = $realtime;
        seg_offered_cycles++;
        if (s_seg_tready === 1'b1) begin
          seg_beats_accepted++;
          segments_accepted += longint'(s_seg_tuser[1]) + longint'(s_seg_tuser[4]);
          seg_end_ns = $realtime;
        end
      end
      if (s_seg_tvalid && s_seg_tready === 1'b1 && !in_force) begin
        if (checking && stream_sel == STREAM_MAIN)
          accept_adv[ptr] = int'(adv_count);
        if (s_seg_tuser[0])
          adv_since_config = 0;
        ptr++;
        idle_cycles = 0;
        if (checking && ptr % 2000 == 0)
          $display("onawa_pic_tb: cycle %0d, %0d/%0d beats, pixels %0d/%0d, notices %0d/%0d", cycle_count, ptr,
                   stream_len, pix_idx[0], pix_idx[1], term_idx[0], term_idx[1]);
      end
      if (check_no_fall && prev_live && high_run > 4 && prev_seg_tready === 1'b1 && prev_pix_tready &&
          s_seg_tready !== 1'b1)
        fail("s_seg_tready fell while m_pix_tready was high");

      // pixel stream
      if (m_pix_tvalid === 1'b1 && m_pix_tready && !in_force) begin
        idle_cycles = 0;
        if (checking)
          check_pixel(m_pix_tdata);
      end

      // notices
      for (int lane = 0; lane < 2; lane++)
        if (m_term_valid[lane] === 1'b1 && !in_force) begin
          idle_cycles = 0;
          notice_pending = 1'b1;
          if (checking)
            check_notice(lane, m_term_tag[16 * lane +: 16]);
        end

      // hold rules
      if (prev_live) begin
        if (prev_pix_tvalid === 1'b1 && !prev_pix_tready) begin
          if (m_pix_tvalid !== 1'b1)
            fail("m_pix_tvalid fell before its transfer");
          else if (m_pix_tdata !== prev_pix_tdata)
            fail($sformatf("m_pix_tdata changed from %020h to %020h before its transfer", prev_pix_tdata,
                           m_pix_tdata));
        end
        for (int lane = 0; lane < 2; lane++)
          if (m_term_valid[lane] === 1'b0 && m_term_tag[16 * lane +: 16] !== prev_term_tag[16 * lane +: 16])
            fail($sformatf("m_term_tag of lane %0d changed from %04h to %04h between notices", lane,
                           prev_term_tag[16 * lane +: 16], m_term_tag[16 * lane +: 16]));
        if (checking && high_run > 1 &&
            (stat_crc_drops < prev_crc_drops || stat_protocol_errors < prev_protocol_errors))
          fail("a status counter decreased");
      end
      if (m_pix_tvalid === 1'b1)
        pix_seen = 1'b1;
    end

    // Hold m_pix_tdata while m_pix_tvalid is low, through a reset too
    if (pix_seen && m_pix_tvalid === 1'b0 && m_pix_tdata !== prev_pix_tdata)
      fail($sformatf("m_pix_tdata changed from %020h to %020h while m_pix_tvalid is low", prev_pix_tdata,
                     m_pix_tdata));

    prev_live = live;
    prev_pix_tvalid = m_pix_tvalid;
    prev_pix_tready = m_pix_tready;
    prev_pix_tdata = m_pix_tdata;
    prev_term_tag = m_term_tag;
    prev_seg_tready = s_seg_tready;
    prev_crc_drops = stat_crc_drops;
    prev_protocol_errors = stat_protocol_errors;

    // watchdog
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d/%0d beats, pixels %0d/%0d of %0d/%0d, notices %0d/%0d of %0d/%0d",
                     WATCHDOG_CYCLES, ptr, stream_len, pix_idx[0], pix_idx[1], n_pix[0], n_pix[1], term_idx[0],
                     term_idx[1], n_term[0], n_term[1]));
      finish_run();
    end
    if (cycle_count > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish_run();
    end
  end

endmodule
