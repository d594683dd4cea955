// Baraboo-MCI top-level testbench

// The clock period comes from +period_ns, so every delay is a variable
/* verilator lint_off ZERODLY */

module mci_tb;

  // Keep picosecond precision whatever timescale the cell models leave behind
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PHASE = 10'h001;
  localparam logic [9:0] ADDR_MATTE_SHIFT = 10'h002;
  localparam logic [9:0] ADDR_ACTIVE_LINES = 10'h003;
  localparam logic [9:0] ADDR_FRAME_LINES = 10'h004;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h008;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h009;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h00A;
  localparam logic [9:0] ADDR_STATUS = 10'h010;
  localparam logic [9:0] ADDR_LATE_COUNT = 10'h011;
  localparam logic [9:0] ADDR_FIRST_ERRORS = 10'h012;
  localparam logic [9:0] ADDR_STANDIN = 10'h014;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4901;

  // Picture and line schedule
  localparam int LANES = 4;
  localparam int LANE_PIXELS = 480;
  localparam int ROW_WORDS = 480;
  localparam int ROW_BLOCKS = 240;
  localparam int LINE_CYCLES = 1500;
  localparam int PRIME_ROWS = 9;
  localparam int VECTOR_BUFFERS = 4;
  localparam int WRITE_OPEN = 1010;
  localparam int WRITE_CLOSE = 1490;
  localparam int LINE_DECISION = 1494;
  localparam int READ_START = 1497;
  localparam int READ_END = 959;
  localparam int VEC_SPACING = 8;

  // Bench limits
  localparam longint DRAIN_CYCLES = 16;
  localparam longint HALT_CYCLES = 4;
  localparam longint LANE_SKEW_MAX = 32;
  localparam longint BIST_LIMIT = 20000;
  localparam int STANDIN_DELAY = 32;
  localparam int ERROR_LIMIT = 20;
  localparam int VEC_SETTLE = 8;
  localparam int FREE_MARGIN = 1100;
  localparam int FIRST_LINE_DELAY_MAX = 16;
  localparam int PIXEL_REPORTS = 4;

  // Cycles from the start of a register access to its acknowledge
  localparam longint REG_LEAD = 4;

  // Source gaps and the clear sweep
  localparam int GAP_SPACING = 61;
  localparam int GAP_CYCLES = 3;
  localparam int SWEEP_TRIALS = 28;
  localparam int SWEEP_BLOCK = 20;
  localparam int SWEEP_FRAME = 1;

  // Case files
  localparam int EXPECTED_MAX = 4096;
  localparam int VECTOR_MAX = 8192;
  localparam int HEADER_WORDS = 6;
  localparam logic [31:0] CASE_MAGIC = 32'h4D43_4943;
  localparam logic [31:0] FORMAT_MAGIC = 32'h4D43_4946;
  localparam int FRAME_MAX = 64;
  localparam int PIXEL_MAX = 20480;
  localparam int PICTURE_WIDTH = 1920;
  localparam int LINE_SLOTS = 64;

  // DUT ports
  logic         clk;
  logic         rst_n;
  logic [63:0]  ref_prev_data;
  logic         ref_prev_first;
  logic         ref_prev_valid;
  logic         ref_prev_ready;
  logic [63:0]  ref_next_data;
  logic         ref_next_first;
  logic         ref_next_valid;
  logic         ref_next_ready;
  logic [47:0]  vec_data;
  logic         vec_first;
  logic         vec_valid;
  logic         vec_ready;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  pix0_data;
  logic         pix0_valid;
  logic         pix0_sol;
  logic         pix0_eol;
  logic [15:0]  pix1_data;
  logic         pix1_valid;
  logic         pix1_sol;
  logic         pix1_eol;
  logic [15:0]  pix2_data;
  logic         pix2_valid;
  logic         pix2_sol;
  logic         pix2_eol;
  logic [15:0]  pix3_data;
  logic         pix3_valid;
  logic         pix3_sol;
  logic         pix3_eol;
  logic [255:0] swb_in_data;
  logic         swb_in_valid;
  logic [255:0] swb_out_data;
  logic         swb_out_valid;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mci_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_prev_data(ref_prev_data),
    .ref_prev_first(ref_prev_first),
    .ref_prev_valid(ref_prev_valid),
    .ref_prev_ready(ref_prev_ready),
    .ref_next_data(ref_next_data),
    .ref_next_first(ref_next_first),
    .ref_next_valid(ref_next_valid),
    .ref_next_ready(ref_next_ready),
    .vec_data(vec_data),
    .vec_first(vec_first),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pix0_data(pix0_data),
    .pix0_valid(pix0_valid),
    .pix0_sol(pix0_sol),
    .pix0_eol(pix0_eol),
    .pix1_data(pix1_data),
    .pix1_valid(pix1_valid),
    .pix1_sol(pix1_sol),
    .pix1_eol(pix1_eol),
    .pix2_data(pix2_data),
    .pix2_valid(pix2_valid),
    .pix2_sol(pix2_sol),
    .pix2_eol(pix2_eol),
    .pix3_data(pix3_data),
    .pix3_valid(pix3_valid),
    .pix3_sol(pix3_sol),
    .pix3_eol(pix3_eol),
    .swb_in_data(swb_in_data),
    .swb_in_valid(swb_in_valid),
    .swb_out_data(swb_out_data),
    .swb_out_valid(swb_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Lane views of the pixel ports
  logic [15:0] pix_data [LANES];
  logic        pix_valid [LANES];
  logic        pix_sol [LANES];
  logic        pix_eol [LANES];

  assign pix_data[0] = pix0_data;
  assign pix_data[1] = pix1_data;
  assign pix_data[2] = pix2_data;
  assign pix_data[3] = pix3_data;
  assign pix_valid[0] = pix0_valid;
  assign pix_valid[1] = pix1_valid;
  assign pix_valid[2] = pix2_valid;
  assign pix_valid[3] = pix3_valid;
  assign pix_sol[0] = pix0_sol;
  assign pix_sol[1] = pix1_sol;
  assign pix_sol[2] = pix2_sol;
  assign pix_sol[3] = pix3_sol;
  assign pix_eol[0] = pix0_eol;
  assign pix_eol[1] = pix1_eol;
  assign pix_eol[2] = pix2_eol;
  assign pix_eol[3] = pix3_eol;

  // Run state
  string  run_name;
  string  test_name;
  string  case_root;
  real    period_ns;
  bit     finished;
  bit     more_scenarios;
  bit     judge;
  longint cycle;
  longint watchdog_start;
  longint watchdog_limit;
  int     errors;
  int     errors_before;

  // Case contents
  logic [31:0] expected_words [EXPECTED_MAX];
  logic [51:0] vector_words [VECTOR_MAX];
  bit          case_loaded;
  int          active_lines;
  int          frame_lines;
  int          case_frames;
  int          case_depth;
  int          block_rows;
  bit          case_formats;
  int          case_active [FRAME_MAX];
  int          case_period [FRAME_MAX];
  int          case_base [FRAME_MAX + 1];
  int          case_first_line [FRAME_MAX + 1];
  logic [31:0] pixel_words [PIXEL_MAX];
  int          pixel_lines;

  // Run options
  bit order_checks;
  int compare_stop_line;
  int settings_wait_line;
  int vec_stall_percent;
  int prime_stall_percent;
  int early_prev_count;
  int early_next_count;
  int early_vec_count;
  bit valid_gaps;
  int withhold_stream;
  int withhold_frame;
  int withhold_row;
  int late_vec_frame;
  int late_vec_row;
  int skip_first_line;
  int skip_last_line;
  bit clear_sweep;
  int vec_pace_rows;
  int ref_stop_frame [2];
  int pause_stream;
  int pause_line;
  longint pause_cycles;
  longint pause_start;
  bit late_tracking;
  int vec_lead_rows;
  bit vec_row_from_line;
  int vec_hold_lead_lines;
  int vec_hold_frame;
  int vec_hold_row;
  int vec_hold_block;
  longint vec_hold_until;
  int ref_pause_stream;
  int ref_pause_frame;
  longint ref_pause_from;
  longint ref_pause_until;

  // Wrap up the run and print the verdict last
  task automatic finish_run();
    finished = 1'b1;
  endtask

  task automatic fail(input string message);
    if (!finished) begin
      errors++;
      $display("[%0d] ERROR %s", cycle, message);
      if (errors - errors_before >= ERROR_LIMIT) begin
        $display("[%0d] stopping after %0d errors", cycle, errors - errors_before);
        finish_run();
      end
    end
  endtask

  task automatic note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  // Clock and verdict
  // The loop looks at finished only after the first half period, when the
  // main sequence has set it, and the verdict is printed after the last edge.
  // A run of several scenarios keeps the clock going between them.
  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", half_period)) half_period = 9.876;
    half_period = half_period / 2.0;
    clk = 1'b0;
    #(half_period * 1ns);
    while (!finished || more_scenarios) begin
      clk = 1'b1;
      #(half_period * 1ns);
      clk = 1'b0;
      #(half_period * 1ns);
    end
    $display("[%0d] %s: %0d cycles simulated in %0.3f us, %0d errors", cycle, run_name, cycle, $realtime / 1000.0,
             errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!finished && cycle - watchdog_start >= watchdog_limit) begin
      fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  // Deterministic random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Reference picture, same hash as tests/gen_cases.py
  function automatic logic [15:0] pattern(input int frame, input int row, input int pixel);
    logic [31:0] h;
    h = 32'(frame) * 32'h9E37_79B1 + 32'(row) * 32'h85EB_CA77 + 32'(pixel) * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h[15:0];
  endfunction

  function automatic logic [63:0] reference_word(input int frame, input int row, input int word);
    logic [63:0] data;
    for (int p = 0; p < 4; p++) data[16*p +: 16] = pattern(frame, row, 4 * word + p);
    return data;
  endfunction

  // CRC-32 of a line, pixels sent low byte first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc_pixel(input logic [31:0] crc, input logic [15:0] pixel);
    return crc_byte(crc_byte(crc, pixel[7:0]), pixel[15:8]);
  endfunction

  // Frame formats
  // Lines are numbered across frames, and a frame past the case keeps the
  // format of the last frame in the case
  function automatic int lines_in(input int frame);
    if (case_frames < 1 || frame < 0) return active_lines;
    return case_active[frame < case_frames ? frame : case_frames - 1];
  endfunction

  function automatic int period_of(input int frame);
    if (case_frames < 1 || frame < 0) return frame_lines;
    return case_period[frame < case_frames ? frame : case_frames - 1];
  endfunction

  function automatic int first_line(input int frame);
    if (case_frames < 1 || frame <= 0) return frame * active_lines;
    if (frame <= case_frames) return case_first_line[frame];
    return case_first_line[case_frames] + (frame - case_frames) * lines_in(case_frames - 1);
  endfunction

  function automatic int first_block_row(input int frame);
    return first_line(frame) / 8;
  endfunction

  function automatic int frame_of_line(input int line);
    int frame;
    if (case_frames < 1 || line < 0) return line / active_lines;
    if (line >= case_first_line[case_frames]) begin
      return case_frames + (line - case_first_line[case_frames]) / lines_in(case_frames - 1);
    end
    frame = 0;
    while (case_first_line[frame + 1] <= line) frame++;
    return frame;
  endfunction

  function automatic int line_in_frame(input int line);
    return line - first_line(frame_of_line(line));
  endfunction

  // Case file layout
  function automatic int frame_base(input int frame);
    if (case_frames < 1 || frame < 0) return HEADER_WORDS + frame * (2 + 4 * active_lines + 4);
    return case_base[frame < case_frames ? frame : case_frames];
  endfunction

  function automatic int crc_offset();
    return case_formats ? 4 : 2;
  endfunction

  function automatic logic [7:0] frame_phase(input int frame);
    return expected_words[frame_base(frame)][7:0];
  endfunction

  function automatic logic [2:0] frame_shift(input int frame);
    return expected_words[frame_base(frame) + 1][2:0];
  endfunction

  function automatic logic [31:0] expected_crc(input int frame, input int line, input int lane);
    return expected_words[frame_base(frame) + crc_offset() + 4 * line + lane];
  endfunction

  function automatic int expected_standin(input int frame, input int lane);
    return int'(expected_words[frame_base(frame) + crc_offset() + 4 * lines_in(frame) + lane]);
  endfunction

  function automatic logic [47:0] block_word(input int frame, input int block_row, input int block);
    return vector_words[(first_block_row(frame) + block_row) * ROW_BLOCKS + block][47:0];
  endfunction

  // Pixel file layout, -1 if the line is not listed
  function automatic int pixel_entry(input int frame, input int line);
    for (int i = 0; i < pixel_lines; i++) begin
      if (pixel_words[1 + i * (1 + PICTURE_WIDTH)] == {16'(frame), 16'(line)}) return i;
    end
    return -1;
  endfunction

  function automatic logic [15:0] expected_pixel(input int entry, input int x);
    return pixel_words[2 + entry * (1 + PICTURE_WIDTH) + x][15:0];
  endfunction

  task automatic load_case(input int run_index);
    string path;
    int    fd;
    int    vector_count;
    int    position;
    bit    malformed;

    // Read the expected results and check the header
    path = {case_root, "/", test_name, "/expected.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path, " (run tests/gen_cases.py)"});
      finish_run();
      return;
    end
    $fclose(fd);
    for (int i = 0; i < EXPECTED_MAX; i++) expected_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, expected_words);
    active_lines = int'(expected_words[2]);
    frame_lines = int'(expected_words[3]);
    case_depth = int'(expected_words[5]);
    case_formats = expected_words[0] == FORMAT_MAGIC;

    // Walk the frames, each with its own format in a format case
    malformed = expected_words[4] < 1 || expected_words[4] > FRAME_MAX;
    position = HEADER_WORDS;
    case_first_line[0] = 0;
    for (int f = 0; !malformed && f < int'(expected_words[4]); f++) begin
      case_base[f] = position;
      case_active[f] = case_formats ? int'(expected_words[position + 2]) : active_lines;
      case_period[f] = case_formats ? int'(expected_words[position + 3]) : frame_lines;
      if (case_active[f] < 16 || case_active[f] > 1080 || case_active[f] % 8 != 0
          || case_period[f] < case_active[f] + 4 || case_period[f] > 2047) begin
        malformed = 1'b1;
      end
      position += crc_offset() + 4 * case_active[f] + 4;
      if (position >= EXPECTED_MAX) malformed = 1'b1;
      case_first_line[f + 1] = case_first_line[f] + case_active[f];
    end
    if (!malformed) begin
      case_frames = int'(expected_words[4]);
      case_base[case_frames] = position;
    end
    if ((expected_words[0] != CASE_MAGIC && !case_formats) || expected_words[1] != 32'(run_index)
        || malformed || expected_words[position] != CASE_MAGIC
        || active_lines != case_active[0] || frame_lines != case_period[0]) begin
      case_frames = 0;
      fail({path, " is malformed or belongs to another run"});
      finish_run();
      return;
    end
    block_rows = active_lines / 8;

    // Read the block words, each tagged with 1 above bit 47
    path = {case_root, "/", test_name, "/vectors.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path, " (run tests/gen_cases.py)"});
      finish_run();
      return;
    end
    $fclose(fd);
    for (int i = 0; i < VECTOR_MAX; i++) vector_words[i] = '0;
    $readmemh(path, vector_words);
    vector_count = first_block_row(case_frames) * ROW_BLOCKS;
    if (vector_count > VECTOR_MAX) begin
      fail({path, " holds more frames than the bench can store"});
      finish_run();
      return;
    end
    for (int i = 0; i < vector_count; i++) begin
      if (vector_words[i][51:48] != 4'h1) begin
        fail($sformatf("%s is short or malformed at word %0d", path, i));
        finish_run();
        return;
      end
    end

    // Read the on-time pixels of listed lines, if the case has any
    path = {case_root, "/", test_name, "/pixels.hex"};
    pixel_lines = 0;
    fd = $fopen(path, "r");
    if (fd != 0) begin
      $fclose(fd);
      for (int i = 0; i < PIXEL_MAX; i++) pixel_words[i] = 32'hFFFF_FFFF;
      $readmemh(path, pixel_words);
      pixel_lines = int'(pixel_words[0]);
      if (pixel_lines < 1 || 1 + pixel_lines * (1 + PICTURE_WIDTH) > PIXEL_MAX
          || pixel_words[pixel_lines * (1 + PICTURE_WIDTH)] > 32'hFFFF
          || pixel_words[1 + pixel_lines * (1 + PICTURE_WIDTH)] != 32'hFFFF_FFFF) begin
        fail({path, " is short or malformed"});
        finish_run();
        return;
      end
    end
    case_loaded = 1'b1;
    note($sformatf("case loaded: ACTIVE_LINES %0d, FRAME_LINES %0d, %0d frames, expected for GATHER_DEPTH %0d%s",
                   active_lines, frame_lines, case_frames, case_depth,
                   pixel_lines > 0 ? $sformatf(", %0d lines pixel by pixel", pixel_lines) : ""));
    for (int f = 1; case_formats && f < case_frames; f++) begin
      if (case_active[f] != case_active[f - 1] || case_period[f] != case_period[f - 1]) begin
        note($sformatf("frame %0d has ACTIVE_LINES %0d and FRAME_LINES %0d", f, case_active[f], case_period[f]));
      end
    end
  endtask

  // Fixed inputs and power-up
  // The block powers up with test_mode and rst_n high for a moment, so that
  // the fall of rst_n passes the reset bypass and reaches every
  // asynchronous clear as an edge before the first clock edge. Gate-level
  // and random-start runs begin with the reset synchronizer's output at
  // random, and in simulation a clear that sees no edge waits for a clock.
  initial begin
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    #1ns;
    rst_n = 1'b0;
    #1ns;
    test_mode = 1'b0;
  end

  // Register master

  // The master drives a short time after the edge, so a request issued
  // straight after an acknowledge follows it without an idle cycle
  bit     reg_lock;
  longint request_cycle;
  longint ack_cycle;
  real    edge_time;
  real    drive_time;

  always @(posedge clk) edge_time = $realtime;

  task automatic drive_point();
    if ($realtime != drive_time || drive_time < edge_time) begin
      @(posedge clk);
      #(period_ns * 1ns / 8.0);
      drive_time = $realtime;
    end
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    while (reg_lock) @(posedge clk);
    reg_lock = 1'b1;
    drive_point();
    request_cycle = cycle;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64 && !finished);
    ack_cycle = cycle;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of 0x%03h got no acknowledge in 64 cycles", write ? "write" : "read", address));
    end
    result = reg_rdata;
    #(period_ns * 1ns / 8.0);
    drive_time = $realtime;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // Reset and register port monitor

  bit     reset_at_1;
  bit     reset_at_2;
  bit     req_open;
  bit     req_seen;
  longint req_seen_cycle;
  int     reset_checks;

  task automatic check_reset_outputs(input string when);
    reset_checks++;
    if (ref_prev_ready !== 1'b0 || ref_next_ready !== 1'b0 || vec_ready !== 1'b0) begin
      fail($sformatf("ready %s: prev %b next %b vec %b", when, ref_prev_ready, ref_next_ready, vec_ready));
    end
    if (reg_ack !== 1'b0) fail({"reg_ack ", when});
    for (int l = 0; l < LANES; l++) begin
      if (pix_valid[l] !== 1'b0) fail($sformatf("pix%0d_valid %s", l, when));
    end
  endtask

  // Reset is asserted asynchronously, so look at the outputs a moment
  // after rst_n falls, before the next clock edge can mask a late reset
  always @(negedge rst_n) begin
    if (judge && !finished) begin
      #(period_ns * 1ns / 16.0);
      check_reset_outputs("just after rst_n fell");
    end
  end

  always @(posedge clk) begin
    bit in_reset;
    bit logic_running;
    in_reset = rst_n !== 1'b1 || !(reset_at_1 && reset_at_2);
    logic_running = reset_at_1 && reset_at_2;
    if (judge && !finished) begin

      // Check the outputs that reset holds at 0
      if (in_reset) check_reset_outputs("during reset");

      // Check acknowledge rules
      if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack while reg_req is 0");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) fail($sformatf("reg_rdata 0x%08h without reg_ack", reg_rdata));

      // Time each transfer from the cycle the running logic first sees it
      if (reg_req === 1'b1 && !req_open) begin
        req_open = 1'b1;
        req_seen = 1'b0;
      end
      if (req_open && !req_seen && logic_running) begin
        req_seen = 1'b1;
        req_seen_cycle = cycle;
      end
      if (reg_ack === 1'b1 && req_open) begin
        if (!req_seen || cycle - req_seen_cycle != 2) begin
          fail($sformatf("reg_ack %0d cycles after the request was seen, expected 2",
                         req_seen ? cycle - req_seen_cycle : -1));
        end
        req_open = 1'b0;
      end
    end
    reset_at_2 = reset_at_1;
    reset_at_1 = rst_n;
  end

  // Search-window bus

  logic [31:0]  swb_random;
  logic [255:0] swb_in_history [3];
  logic         swb_valid_history [3];
  logic [255:0] swb_out_last;
  int           swb_samples;
  longint       swb_words;

  always @(posedge clk) begin
    logic [255:0] data;

    // Compare the output with the input of three edges ago
    if (judge && !finished && swb_samples >= 4) begin
      if (swb_out_valid !== swb_valid_history[2]) begin
        fail($sformatf("swb_out_valid %b, expected %b", swb_out_valid, swb_valid_history[2]));
      end else if (swb_out_valid === 1'b1 && swb_out_data !== swb_in_history[2]) begin
        fail("swb_out_data differs from swb_in_data of three edges before");
      end else if (swb_out_valid !== 1'b1 && swb_out_data !== swb_out_last) begin
        fail("swb_out_data changed while swb_out_valid is 0");
      end
      if (swb_out_valid === 1'b1) swb_words++;
    end
    swb_out_last = swb_out_data;
    swb_in_history[2] = swb_in_history[1];
    swb_valid_history[2] = swb_valid_history[1];
    swb_in_history[1] = swb_in_history[0];
    swb_valid_history[1] = swb_valid_history[0];
    swb_in_history[0] = swb_in_data;
    swb_valid_history[0] = swb_in_valid;
    if (swb_samples < 4) swb_samples++;

    // Drive a new random word, valid three times in four
    for (int i = 0; i < 8; i++) begin
      swb_random = xorshift(swb_random);
      data[32*i +: 32] = swb_random;
    end
    swb_random = xorshift(swb_random);
    swb_in_data <= data;
    swb_in_valid <= (swb_random[1:0] != 2'b00);
  end

  // Pixel monitor

  bit          line_open [LANES];
  int          line_pixels [LANES];
  logic [31:0] line_crc [LANES];
  longint      last_pixel_cycle [LANES];
  longint      last_sol_cycle [LANES];
  int          last_sol_global [LANES];
  int          mon_frame [LANES];
  int          mon_line [LANES];
  int          sol_global [LANES];
  int          eol_global [LANES];
  int          lines_matched [LANES];
  int          lines_skipped [LANES];
  int          lane_offset [LANES];
  bit          lane_offset_known [LANES];
  longint      lane0_sol_cycle [2];
  int          lane0_sol_line [2];
  bit          mon_halted;
  bit          mon_restart;
  longint      halt_cycle;
  int          drained_pixels;
  longint      last_drain_cycle;
  int          line_period_max;
  int          line_period_count;
  bit          lateness_reported;
  longint      frame_sol_cycle [FRAME_MAX];
  logic [15:0] line_data [LANES][LANE_PIXELS];
  int          lines_partial [LANES];
  int          partial_pixels;
  int          late_lines_seen;
  int          sol_line_cycle;

  // What each line found in place when it started, by global line
  int          slot_line [LINE_SLOTS];
  bit          slot_refs_ready [LINE_SLOTS];
  int          slot_in_place [LINE_SLOTS];

  // Write window monitor state
  bit     wait_on [2];
  int     wait_frame;
  bit     window_armed;
  bit     window_locked;
  longint window_sample;
  longint window_armed_sample;
  longint window_line_start;
  int     window_timer_line;
  int     window_sol_seen;
  int     window_sol_at_open;
  int     windows_checked;
  int     wait_checks;
  int     window_period;
  longint window_zero_cycle;
  logic   window_ready [2][LINE_CYCLES];
  int     window_row [2][LINE_CYCLES];
  int     window_word [2][LINE_CYCLES];
  int     ready_dips;
  int     wait_dip [2];
  logic   ready_sampled [2];

  // Vector port monitor state
  longint vec_ready_last;
  int     vec_ready_gap;
  int     vec_free_run;
  int     vec_base_row;
  int     vec_freed_rows;
  int     vec_free_row;
  longint vec_free_sample;
  int     vec_sol_seen;
  int     vec_read_line;
  longint vec_read_from;
  longint vec_read_until;
  int     vec_early_frame;
  longint vec_early_sample;
  longint vec_start_sample;
  int     vec_misses [5];
  int     vec_port_checks;

  task automatic abandon_lines(input string reason);
    stop_windows();
    mon_halted = 1'b1;
    mon_restart = 1'b0;
    halt_cycle = cycle;
    drained_pixels = 0;
    for (int l = 0; l < LANES; l++) begin
      if (line_open[l]) note($sformatf("lane %0d abandons frame %0d line %0d after %0d pixels (%s)",
                                       l, mon_frame[l], mon_line[l], line_pixels[l], reason));
      line_open[l] = 1'b0;
      last_sol_global[l] = -1;
    end
  endtask

  task automatic expect_restart(input int frame);
    for (int l = 0; l < LANES; l++) begin
      mon_frame[l] = frame;
      mon_line[l] = 0;
    end
    mon_restart = 1'b1;
    wait_frame = frame;
    wait_on[0] = 1'b1;
    wait_on[1] = 1'b1;
    vec_base_row = first_block_row(frame);
    vec_freed_rows = vec_base_row;
  endtask

  // Name the first wrong pixels of a lane against the pixel file
  function automatic int wrong_pixels(input int l, input int entry, input int count, input bit report);
    int wrong;
    wrong = 0;
    for (int n = 0; n < count; n++) begin
      if (line_data[l][n] !== expected_pixel(entry, LANE_PIXELS * l + n)) begin
        if (report && wrong < PIXEL_REPORTS) begin
          $display("[%0d] ERROR frame %0d line %0d lane %0d pixel %0d (x = %0d): 0x%04h, model 0x%04h", cycle,
                   mon_frame[l], mon_line[l], l, n, LANE_PIXELS * l + n, line_data[l][n],
                   expected_pixel(entry, LANE_PIXELS * l + n));
        end
        wrong++;
      end
    end
    return wrong;
  endfunction

  // Record at lane 0's sol what the line finds in place. No reference or
  // vector word of a late row is taken between the line decision and the
  // sol, so this is also what the line found at its start.
  task automatic record_line_start(input int global_line);
    int frame;
    int line;
    int slot;
    int need;
    int row;
    int written;
    frame = frame_of_line(global_line);
    line = line_in_frame(global_line);
    need = first_line(frame) + (line + PRIME_ROWS - 1 < lines_in(frame) ? line + PRIME_ROWS - 1 : lines_in(frame) - 1);
    row = global_line / 8;
    written = first_block_row(vec_frame) + vec_row;
    slot = global_line % LINE_SLOTS;
    slot_line[slot] = global_line;
    slot_refs_ready[slot] = stream_row(0) > need && stream_row(1) > need;
    slot_in_place[slot] = written > row ? ROW_BLOCKS : written == row ? vec_block : 0;
    if (late_tracking && frame < case_frames && (!slot_refs_ready[slot] || slot_in_place[slot] < ROW_BLOCKS)) begin
      late_lines_seen++;
      if (!slot_refs_ready[slot]) begin
        note($sformatf("frame %0d line %0d starts late, reference row %0d incomplete, so it is not compared", frame,
                       line, need - first_line(frame)));
      end else if (slot_in_place[slot] > 0 && pixel_entry(frame, line) >= 0) begin
        note($sformatf("frame %0d line %0d starts late with %0d of %0d block words in place, pixels 0 to %0d compared",
                       frame, line, slot_in_place[slot], ROW_BLOCKS, 8 * slot_in_place[slot] - 1));
      end else begin
        note($sformatf("frame %0d line %0d starts late with %0d of %0d block words in place, not compared", frame,
                       line, slot_in_place[slot], ROW_BLOCKS));
      end
    end
  endtask

  function automatic bit line_was_late(input int global_line);
    int slot;
    slot = global_line % LINE_SLOTS;
    return slot_line[slot] == global_line && (!slot_refs_ready[slot] || slot_in_place[slot] < ROW_BLOCKS);
  endfunction

  // Compare a late line over the blocks that were in place at its start
  task automatic check_late_line(input int l, input int global_line);
    int slot;
    int entry;
    int count;
    int wrong;
    slot = global_line % LINE_SLOTS;
    entry = pixel_entry(mon_frame[l], mon_line[l]);
    count = 8 * slot_in_place[slot] - LANE_PIXELS * l;
    if (count > LANE_PIXELS) count = LANE_PIXELS;
    if (!slot_refs_ready[slot] || entry < 0 || count <= 0) begin
      lines_skipped[l]++;
      return;
    end
    wrong = wrong_pixels(l, entry, count, 1'b1);
    partial_pixels += count;
    if (wrong > 0) begin
      fail($sformatf("frame %0d line %0d lane %0d: %0d of the %0d pixels of blocks in place differ from the model",
                     mon_frame[l], mon_line[l], l, wrong, count));
    end else begin
      lines_partial[l]++;
    end
  endtask

  task automatic close_line(input int l);
    int global_line;
    int entry;
    global_line = first_line(mon_frame[l]) + mon_line[l];
    if (line_pixels[l] != LANE_PIXELS) begin
      fail($sformatf("frame %0d line %0d lane %0d: eol after %0d pixels", mon_frame[l], mon_line[l], l, line_pixels[l]));
    end else if (late_tracking && mon_frame[l] < case_frames && line_was_late(global_line)) begin
      check_late_line(l, global_line);
    end else if (mon_frame[l] < case_frames && global_line < compare_stop_line
                 && (global_line < skip_first_line || global_line > skip_last_line)) begin
      if (~line_crc[l] === expected_crc(mon_frame[l], mon_line[l], l)) begin
        lines_matched[l]++;
      end else begin
        fail($sformatf("frame %0d line %0d lane %0d: CRC 0x%08h, model 0x%08h", mon_frame[l], mon_line[l], l,
                       ~line_crc[l], expected_crc(mon_frame[l], mon_line[l], l)));
        entry = pixel_entry(mon_frame[l], mon_line[l]);
        if (entry >= 0) begin
          $display("[%0d] frame %0d line %0d lane %0d: %0d of %0d pixels differ", cycle, mon_frame[l], mon_line[l], l,
                   wrong_pixels(l, entry, LANE_PIXELS, 1'b1), LANE_PIXELS);
        end
      end
    end else begin
      lines_skipped[l]++;
      if (global_line >= compare_stop_line && !lateness_reported) begin
        lateness_reported = 1'b1;
        note($sformatf("pixel comparison stops at frame %0d line %0d, the first late line", mon_frame[l], mon_line[l]));
      end
    end
    eol_global[l] = global_line;
    line_open[l] = 1'b0;
    mon_line[l]++;
    if (mon_line[l] == lines_in(mon_frame[l])) begin
      mon_line[l] = 0;
      mon_frame[l]++;
      if (l == LANES - 1) note($sformatf("frame %0d done, %0d lines matched so far", mon_frame[l] - 1,
                                         lines_matched[0] + lines_matched[1] + lines_matched[2] + lines_matched[3]));
    end
  endtask

  always @(posedge clk) begin
    if (judge && !finished && case_loaded) begin
      for (int l = 0; l < LANES; l++) begin
        if (pix_valid[l] === 1'b1) begin
          if (mon_halted && !(mon_restart && pix_sol[l] === 1'b1)) begin

            // Pixels of the abandoned line may drain for a few cycles only
            if (cycle - halt_cycle > DRAIN_CYCLES) begin
              fail($sformatf("pix%0d_valid %0d cycles after the halt", l, cycle - halt_cycle));
            end else begin
              drained_pixels++;
              last_drain_cycle = cycle;
            end
          end else if (pix_sol[l] === 1'b1) begin
            int global_line;
            if (mon_halted) begin
              mon_halted = 1'b0;
              note($sformatf("streams restart with frame %0d", mon_frame[l]));
            end
            if (line_open[l]) fail($sformatf("pix%0d_sol inside a line", l));
            global_line = first_line(mon_frame[l]) + mon_line[l];

            // Check the line period on the free-running timer
            if (last_sol_global[l] >= 0) begin
              longint period;
              period = cycle - last_sol_cycle[l];
              if (global_line == last_sol_global[l] + 1 && mon_line[l] != 0) begin
                if (period != longint'(LINE_CYCLES)) begin
                  fail($sformatf("lane %0d: line %0d started %0d cycles after the previous line", l, mon_line[l], period));
                end
                if (l == 0) begin
                  line_period_count++;
                  if (int'(period) > line_period_max) line_period_max = int'(period);
                end
              end else if (period % longint'(LINE_CYCLES) != 0) begin
                fail($sformatf("lane %0d: frame %0d started %0d cycles after the previous line", l, mon_frame[l], period));
              end
            end
            last_sol_cycle[l] = cycle;
            last_sol_global[l] = global_line;
            sol_global[l] = global_line;
            if (l == 0 && mon_line[l] == 0 && mon_frame[l] >= 0 && mon_frame[l] < FRAME_MAX) begin
              frame_sol_cycle[mon_frame[l]] = cycle;
            end
            if (l == 0) record_line_start(global_line);

            // Check the lane offset against lane 0
            if (l == 0) begin
              lane0_sol_cycle[1] = lane0_sol_cycle[0];
              lane0_sol_line[1] = lane0_sol_line[0];
              lane0_sol_cycle[0] = cycle;
              lane0_sol_line[0] = global_line;
            end else begin
              longint offset;
              offset = -1000000;
              if (lane0_sol_line[0] == global_line) offset = cycle - lane0_sol_cycle[0];
              else if (lane0_sol_line[1] == global_line) offset = cycle - lane0_sol_cycle[1];
              if (offset == -1000000) begin
                fail($sformatf("lane %0d starts frame %0d line %0d before lane 0", l, mon_frame[l], mon_line[l]));
              end else if (offset > LANE_SKEW_MAX || offset < -LANE_SKEW_MAX) begin
                fail($sformatf("lane %0d starts %0d cycles after lane 0", l, offset));
              end else if (!lane_offset_known[l]) begin
                lane_offset_known[l] = 1'b1;
                lane_offset[l] = int'(offset);
              end else if (lane_offset[l] != int'(offset)) begin
                fail($sformatf("lane %0d offset to lane 0 changed from %0d to %0d", l, lane_offset[l], offset));
              end
            end
            line_open[l] = 1'b1;
            line_pixels[l] = 1;
            line_data[l][0] = pix_data[l];
            line_crc[l] = crc_pixel(32'hFFFF_FFFF, pix_data[l]);
            last_pixel_cycle[l] = cycle;
            if (pix_eol[l] === 1'b1) close_line(l);
          end else if (!line_open[l]) begin
            fail($sformatf("pix%0d_valid outside a line", l));
          end else begin
            if (cycle - last_pixel_cycle[l] != 2) begin
              fail($sformatf("frame %0d line %0d lane %0d: pixel %0d came %0d cycles after the previous one",
                             mon_frame[l], mon_line[l], l, line_pixels[l], cycle - last_pixel_cycle[l]));
            end
            if (line_pixels[l] < LANE_PIXELS) line_data[l][line_pixels[l]] = pix_data[l];
            line_pixels[l]++;
            line_crc[l] = crc_pixel(line_crc[l], pix_data[l]);
            last_pixel_cycle[l] = cycle;
            if (pix_eol[l] === 1'b1) close_line(l);
            else if (line_pixels[l] == LANE_PIXELS) fail($sformatf("lane %0d: no eol on pixel %0d", l, LANE_PIXELS));
          end
        end else if (line_open[l] && !mon_halted && cycle - last_pixel_cycle[l] > 2) begin
          fail($sformatf("frame %0d line %0d lane %0d: stream stopped after %0d pixels",
                         mon_frame[l], mon_line[l], l, line_pixels[l]));
          line_open[l] = 1'b0;
        end
      end
    end
  end

  // Sources

  // Index 0 is the previous-frame stream and 1 the next-frame stream
  bit          sources_on;
  int          last_frame;
  int          ref_frame [2];
  int          ref_row [2];
  int          ref_word [2];
  int          ref_begun [2];
  bit          ref_hold [2];
  bit          ref_holding [2];
  longint      ref_hold_cycle [2];
  logic        ref_valid_q [2];
  logic        ref_first_q [2];
  logic [63:0] ref_data_q [2];
  logic        ref_junk_q [2];
  logic        ref_ready_w [2];
  int          ref_junk_left [2];
  int          ref_gap_left [2];
  int          ref_gap_word [2];
  longint      ref_prime_cycle [2];
  int          vec_frame;
  int          vec_row;
  int          vec_block;
  int          vec_begun;
  int          vec_rows_done;
  int          vec_lead_max;
  int          vec_last_frame;
  int          start_line;
  logic        vec_valid_q;
  logic        vec_first_q;
  logic [47:0] vec_data_q;
  logic        vec_junk_q;
  int          vec_junk_left;
  int          settings_frame;
  logic [31:0] stall_random;
  bit          vec_pause_on;
  int          vec_pause_block;
  longint      vec_resume_cycle;
  longint      sweep_transfer_cycle;
  longint      sweep_second_cycle;
  longint      vec_row_done_cycle;

  assign ref_prev_valid = ref_valid_q[0];
  assign ref_prev_first = ref_first_q[0];
  assign ref_prev_data = ref_data_q[0];
  assign ref_next_valid = ref_valid_q[1];
  assign ref_next_first = ref_first_q[1];
  assign ref_next_data = ref_data_q[1];
  assign ref_ready_w[0] = ref_prev_ready;
  assign ref_ready_w[1] = ref_next_ready;
  assign vec_valid = vec_valid_q;
  assign vec_first = vec_first_q;
  assign vec_data = vec_data_q;

  // Early first words planted for the FIRST_ERRORS check
  function automatic bit early_first_ref(input int stream, input int frame, input int row, input int word);
    if (frame != 0) return 1'b0;
    if (stream == 0) return early_prev_count > 0 && row == 10 && word == 7;
    return (early_next_count > 0 && row == 4 && word == 100) || (early_next_count > 1 && row == 12 && word == 0);
  endfunction

  function automatic bit early_first_vec(input int frame, input int block_row, input int block);
    if (block_row != 1) return 1'b0;
    if (frame == SWEEP_FRAME && clear_sweep && block >= SWEEP_BLOCK && block < SWEEP_BLOCK + 2 * SWEEP_TRIALS) begin
      return 1'b1;
    end
    if (frame != 0) return 1'b0;
    return (early_vec_count > 0 && block == 150) || (early_vec_count > 1 && block == 100)
           || (early_vec_count > 2 && block == 200);
  endfunction

  // A stream withholds one row until the line that first needs it has started
  function automatic bit withheld(input int stream);
    return stream == withhold_stream && ref_frame[stream] == withhold_frame && ref_row[stream] == withhold_row
           && ref_word[stream] == 0 && seen_line() < first_line(withhold_frame) + withhold_row - PRIME_ROWS + 1;
  endfunction

  // Short gaps in the rows that only priming and blanking lines take, where
  // the window has room for them
  function automatic bit gap_now(input int stream);
    int position;
    if (!valid_gaps || ref_row[stream] >= PRIME_ROWS || ref_word[stream] % GAP_SPACING != GAP_SPACING / 2) return 1'b0;
    position = (first_line(ref_frame[stream]) + ref_row[stream]) * ROW_WORDS + ref_word[stream];
    if (ref_gap_word[stream] != position) begin
      ref_gap_word[stream] = position;
      ref_gap_left[stream] = GAP_CYCLES;
    end
    if (ref_gap_left[stream] == 0) return 1'b0;
    ref_gap_left[stream]--;
    return 1'b1;
  endfunction

  // A stream pauses from a given line for a set number of cycles
  function automatic bit paused(input int stream);
    if (stream != pause_stream || seen_line() < pause_line) return 1'b0;
    if (pause_start < 0) pause_start = cycle;
    return cycle < pause_start + pause_cycles;
  endfunction

  function automatic bit stall_now(input int percent);
    stall_random = xorshift(stall_random);
    return int'(stall_random % 100) < percent;
  endfunction

  function automatic int seen_line();
    return sol_global[0];
  endfunction

  // Hold a block row until the line that the run lets it start in
  function automatic bit vec_row_released();
    int global_row;
    int from_line;
    global_row = first_block_row(vec_frame) + vec_row;
    if (vec_lead_rows >= 0 && global_row - vec_lead_rows >= start_line / 8
        && seen_line() < 8 * (global_row - vec_lead_rows)) begin
      return 1'b0;
    end
    from_line = 8 * global_row;
    if (vec_frame == vec_hold_frame && vec_row == vec_hold_row) from_line -= vec_hold_lead_lines;
    return !(vec_row_from_line && vec_row > 0 && seen_line() < from_line);
  endfunction

  task automatic restart_sources(input int frame);
    for (int s = 0; s < 2; s++) begin
      ref_frame[s] = frame;
      ref_row[s] = 0;
      ref_word[s] = 0;
      ref_begun[s] = frame - 1;
    end
    vec_frame = frame;
    vec_row = 0;
    vec_block = 0;
    vec_begun = frame - 1;
    vec_rows_done = first_block_row(frame);
    sources_on = 1'b1;
  endtask

  always @(posedge clk) begin
    if (!sources_on || finished) begin
      for (int s = 0; s < 2; s++) ref_valid_q[s] <= 1'b0;
      vec_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        bit offer;

        // Take the transfer and move to the next word
        if (ref_valid_q[s] === 1'b1 && ref_ready_w[s] === 1'b1 && ref_junk_q[s]) begin
          ref_junk_left[s]--;
        end else if (ref_valid_q[s] === 1'b1 && ref_ready_w[s] === 1'b1) begin
          if (ref_row[s] == 0 && ref_word[s] == 0) ref_begun[s] = ref_frame[s];
          if (order_checks && ref_word[s] == 0) begin
            int needed;
            needed = (ref_row[s] >= PRIME_ROWS) ? first_line(ref_frame[s]) + ref_row[s] - PRIME_ROWS
                                                : first_line(ref_frame[s]) - 1;
            if (seen_line() < needed) begin
              fail($sformatf("%s row %0d of frame %0d taken before line %0d was started",
                             s == 0 ? "ref_prev" : "ref_next", ref_row[s], ref_frame[s], needed));
            end
          end
          if (ref_holding[s]) begin
            ref_holding[s] = 1'b0;
            ref_hold_cycle[s] = cycle;
          end
          ref_word[s]++;
          if (ref_word[s] == ROW_WORDS) begin
            ref_word[s] = 0;
            ref_row[s]++;
            if (ref_row[s] == PRIME_ROWS) ref_prime_cycle[s] = cycle;
            if (ref_row[s] == lines_in(ref_frame[s])) begin
              ref_row[s] = 0;
              ref_frame[s]++;
            end
          end
        end

        // Offer a word unless the source holds back
        if (ref_valid_q[s] === 1'b1 && ref_ready_w[s] !== 1'b1) begin
          offer = 1'b0;
        end else begin
          offer = ref_frame[s] <= last_frame && !ref_hold[s] && !withheld(s);
          if (offer && (ref_frame[s] >= ref_stop_frame[s] || paused(s))) offer = 1'b0;
          if (s == ref_pause_stream && ref_frame[s] == ref_pause_frame && cycle >= ref_pause_from
              && cycle < ref_pause_until) begin
            offer = 1'b0;
          end
          if (offer && prime_stall_percent > 0 && ref_frame[s] == 0 && ref_row[s] < PRIME_ROWS) begin
            offer = !stall_now(prime_stall_percent);
          end
          if (offer && ref_junk_left[s] == 0) offer = !gap_now(s);
          ref_valid_q[s] <= offer;
          ref_junk_q[s] <= offer && ref_junk_left[s] > 0;
          if (offer && ref_junk_left[s] > 0) begin
            stall_random = xorshift(stall_random);
            ref_data_q[s] <= {stall_random, ~stall_random};
            ref_first_q[s] <= 1'b0;
          end else if (offer) begin
            ref_data_q[s] <= reference_word(ref_frame[s] + s, ref_row[s], ref_word[s]);
            ref_first_q[s] <= (ref_row[s] == 0 && ref_word[s] == 0)
                              || early_first_ref(s, ref_frame[s], ref_row[s], ref_word[s]);
          end else begin
            ref_first_q[s] <= 1'b0;
          end
        end
      end

      // Vector source
      begin
        bit offer;
        if (vec_valid_q === 1'b1 && vec_ready === 1'b1 && vec_junk_q) begin
          vec_junk_left--;
        end else if (vec_valid_q === 1'b1 && vec_ready === 1'b1) begin
          int global_row;
          global_row = first_block_row(vec_frame) + vec_row;
          if (vec_row == 0 && vec_block == 0) vec_begun = vec_frame;
          if (vec_pause_on && vec_frame == SWEEP_FRAME && vec_row == 1 && vec_block == vec_pause_block) begin
            sweep_transfer_cycle = cycle;
          end
          if (vec_pause_on && vec_frame == SWEEP_FRAME && vec_row == 1 && vec_block == vec_pause_block + 1) begin
            sweep_second_cycle = cycle;
          end
          if (order_checks && vec_block == 0 && global_row >= VECTOR_BUFFERS) begin
            if (seen_line() < 8 * (global_row - VECTOR_BUFFERS) + 7) begin
              fail($sformatf("block row %0d of frame %0d taken before its buffer was free", vec_row, vec_frame));
            end
          end
          vec_block++;
          if (vec_block == ROW_BLOCKS) begin
            vec_block = 0;
            vec_row++;
            vec_rows_done = global_row + 1;
            vec_row_done_cycle = cycle;
            begin
              int in_use;
              in_use = (seen_line() > start_line ? seen_line() : start_line) / 8;
              if (vec_rows_done - 1 - in_use > vec_lead_max) vec_lead_max = vec_rows_done - 1 - in_use;
            end
            if (vec_row == lines_in(vec_frame) / 8) begin
              vec_row = 0;
              vec_frame++;
            end
          end
        end
        if (vec_valid_q === 1'b1 && vec_ready !== 1'b1) begin
          offer = 1'b0;
        end else begin
          offer = vec_frame <= vec_last_frame;

          // Keep the source a set number of block rows ahead of the lines read
          if (offer && vec_pace_rows >= 0
              && eol_global[LANES - 1] < 8 * (first_block_row(vec_frame) + vec_row - vec_pace_rows) - 1) begin
            offer = 1'b0;
          end

          // Hold a frame's first block word until its settings are written
          if (offer && vec_row == 0 && vec_block == 0 && vec_frame > settings_frame && vec_junk_left == 0) offer = 1'b0;
          if (offer && vec_pause_on && vec_frame == SWEEP_FRAME && vec_row == 1
              && ((vec_block == vec_pause_block && (cycle < vec_resume_cycle || vec_ready !== 1'b1))
                  || vec_block == vec_pause_block + 2)) begin
            offer = 1'b0;
          end
          if (offer && vec_frame == late_vec_frame && vec_row == late_vec_row && vec_block > 0
              && eol_global[LANES - 1] < first_line(vec_frame) + 8 * vec_row) begin
            offer = 1'b0;
          end
          if (offer && vec_junk_left == 0 && vec_block == 0 && !vec_row_released()) offer = 1'b0;
          if (offer && vec_frame == vec_hold_frame && vec_row == vec_hold_row && vec_block == vec_hold_block
              && cycle < vec_hold_until) begin
            offer = 1'b0;
          end
          if (offer && vec_stall_percent > 0) offer = !stall_now(vec_stall_percent);
          vec_valid_q <= offer;
          vec_junk_q <= offer && vec_junk_left > 0;
          if (offer && vec_junk_left > 0) begin
            stall_random = xorshift(stall_random);
            vec_data_q <= {stall_random[15:0], stall_random};
            vec_first_q <= 1'b0;
          end else if (offer) begin
            vec_data_q <= block_word(vec_frame, vec_row, vec_block);
            vec_first_q <= (vec_row == 0 && vec_block == 0) || early_first_vec(vec_frame, vec_row, vec_block);
          end else begin
            vec_first_q <= 1'b0;
          end
        end
      end
    end
  end

  // Write each frame's PHASE and MATTE_SHIFT once the previous frame's
  // first block word is taken and, if asked, once that frame has reached
  // a given line, then release the frame's first block word
  task automatic write_settings();
    forever begin
      @(posedge clk);
      if (sources_on && case_loaded && !finished && settings_frame < vec_last_frame && vec_begun == settings_frame
          && (settings_wait_line < 0 || seen_line() >= first_line(settings_frame) + settings_wait_line)) begin
        int next_frame;
        next_frame = settings_frame + 1;
        if (frame_phase(next_frame) != frame_phase(settings_frame)) begin
          note($sformatf("PHASE 0x%02h for frame %0d", frame_phase(next_frame), next_frame));
          reg_write(ADDR_PHASE, {24'd0, frame_phase(next_frame)});
        end
        if (frame_shift(next_frame) != frame_shift(settings_frame)) begin
          note($sformatf("MATTE_SHIFT %0d for frame %0d", frame_shift(next_frame), next_frame));
          reg_write(ADDR_MATTE_SHIFT, {29'd0, frame_shift(next_frame)});
        end
        settings_frame = next_frame;
      end
    end
  endtask

  // Halt monitor for BIST

  // Readies may rise once the run ends, which the bench sees only when
  // its next BIST_STATUS read returns done, so note the first rise here
  bit     halt_expected;
  bit     halt_released;
  longint halt_from;
  longint halt_release_cycle;

  always @(posedge clk) begin
    if (judge && !finished && halt_expected && !halt_released && cycle > halt_from) begin
      if (ref_prev_ready !== 1'b0 || ref_next_ready !== 1'b0 || vec_ready !== 1'b0) begin
        halt_released = 1'b1;
        halt_release_cycle = cycle;
      end
    end
  end

  // Write window monitor

  // Sampled on the falling edge, where the readies, the source positions and
  // the line starts seen so far all refer to the next rising edge. The line
  // timing is learned from the first window that opens after a line start
  // and then held, because the timers run freely until the next halt or reset.

  function automatic int stream_row(input int stream);
    return first_line(ref_frame[stream]) + ref_row[stream];
  endfunction

  function automatic string stream_name(input int stream);
    return stream == 0 ? "ref_prev" : "ref_next";
  endfunction

  task automatic stop_windows();
    window_armed = 1'b0;
    window_locked = 1'b0;
    wait_on[0] = 1'b0;
    wait_on[1] = 1'b0;
    vec_read_from = -1;
    vec_read_until = -2;
    vec_free_row = -1;
    if (vec_early_frame >= 0) begin
      fail($sformatf("vec_ready 1 after block row 0 of frame %0d, which had not started when the streams stopped",
                     vec_early_frame));
      vec_early_frame = -1;
    end
  endtask

  // Vector port rules

  // Report the first miss of each rule in full and count the rest, so
  // that a port that breaks a rule in every line still lets the run go on
  task automatic vec_rule(input int kind, input string message);
    if (vec_misses[kind] == 0) fail(message);
    vec_misses[kind]++;
  endtask

  task automatic check_vec_port();
    bit     ahead;
    int     freed;
    int     outstanding;
    int     line_cycle;
    longint start_sample;

    if (!(judge && !finished && case_loaded && rst_n === 1'b1 && reset_at_2)) begin
      vec_free_run = 0;
      return;
    end

    // Check the spacing of ready cycles
    if (vec_ready === 1'b1) begin
      if (vec_ready_last >= 0 && window_sample - vec_ready_last < longint'(VEC_SPACING)) begin
        vec_rule(0, $sformatf("vec_ready 1 again %0d cycles after the last time, at most once in %0d cycles expected",
                              window_sample - vec_ready_last, VEC_SPACING));
      end
      vec_ready_last = window_sample;
      vec_ready_gap = 0;
    end else begin
      vec_ready_gap++;
    end
    // Skip the cycles between a halt and the run's restart frame, which the
    // bench knows only once it has read the frame counts
    if (halt_expected || !sources_on || (mon_halted && !mon_restart)) begin
      vec_free_run = 0;
      return;
    end
    vec_port_checks++;

    // Follow line starts for freed buffers and frame starts
    if (sol_global[0] != vec_sol_seen) begin
      vec_sol_seen = sol_global[0];
      if (vec_sol_seen % 8 == 7) begin
        vec_free_row = vec_sol_seen / 8;
        vec_free_sample = window_sample + longint'(FREE_MARGIN);
      end
      if (vec_early_frame >= 0 && vec_start_sample < 0 && vec_sol_seen >= first_line(vec_early_frame)) begin
        vec_start_sample = window_sample - 1;
      end
    end
    if (vec_free_row >= 0 && window_sample >= vec_free_sample) begin
      if (vec_free_row + 1 > vec_freed_rows) vec_freed_rows = vec_free_row + 1;
      vec_free_row = -1;
    end

    // Hold after block row 0 of a frame that has not started
    ahead = vec_frame >= wait_frame && vec_row >= 1 && sol_global[0] < first_line(vec_frame);
    if (ahead && vec_ready === 1'b1 && vec_early_frame < 0) begin
      vec_early_frame = vec_frame;
      vec_early_sample = window_sample;
      vec_start_sample = -1;
    end
    if (vec_early_frame >= 0 && vec_start_sample >= 0 && sol_line_cycle >= 0) begin
      start_sample = vec_start_sample - longint'(sol_line_cycle);
      if (vec_early_sample < start_sample) begin
        vec_rule(2, $sformatf("vec_ready 1 %0d cycles before frame %0d started, with its block row 0 complete",
                              start_sample - vec_early_sample, vec_early_frame));
      end
      vec_early_frame = -1;
    end

    // Hold while a late block row is read out
    if (window_locked) begin
      line_cycle = int'(window_sample - window_line_start);
      if (line_cycle == READ_START && sol_global[0] != window_sol_at_open
          && line_in_frame(sol_global[0]) + 1 < lines_in(frame_of_line(sol_global[0]))
          && first_block_row(vec_frame) + vec_row <= (sol_global[0] + 1) / 8) begin
        vec_read_line = sol_global[0] + 1;
        vec_read_from = window_sample;
        vec_read_until = window_line_start + longint'(LINE_CYCLES) + longint'(READ_END);
      end
      if (vec_ready === 1'b1 && window_sample >= vec_read_from && window_sample <= vec_read_until) begin
        vec_rule(3, $sformatf("vec_ready 1 at cycle %0d of frame %0d line %0d, whose late block row is read with %0d of %0d words in place",
                              window_sample - vec_read_from + longint'(READ_START) - longint'(LINE_CYCLES),
                              frame_of_line(vec_read_line), line_in_frame(vec_read_line), vec_block,
                              ROW_BLOCKS));
      end
    end

    // Hold while four block rows are complete
    freed = vec_base_row;
    if ((sol_global[0] + 2) / 8 > freed) freed = (sol_global[0] + 2) / 8;
    if (vec_rows_done - freed >= VECTOR_BUFFERS && vec_ready === 1'b1) begin
      vec_rule(4, $sformatf("vec_ready 1 while block rows %0d to %0d are complete and not freed", freed,
                            vec_rows_done - 1));
    end

    // Offer a ready cycle in every eight while a buffer is free
    freed = vec_freed_rows > vec_base_row ? vec_freed_rows : vec_base_row;
    outstanding = vec_rows_done - freed;
    if (outstanding < VECTOR_BUFFERS && !ahead
        && !(window_sample >= vec_read_from && window_sample <= vec_read_until)
        && (window_locked || sol_global[0] < first_line(wait_frame))) begin
      vec_free_run++;
      if (vec_free_run >= VEC_SETTLE + VEC_SPACING && vec_ready_gap >= VEC_SPACING) begin
        vec_rule(1, $sformatf("vec_ready 0 for %0d cycles in a row while %0d block rows are complete and not freed",
                              vec_ready_gap, outstanding < 0 ? 0 : outstanding));
        vec_free_run = 0;
      end
    end else begin
      vec_free_run = 0;
    end
  endtask

  // Allow a dip in the last two words of the last row that the window
  // takes, and after a frame's last word if that word came at most two
  // cycles before and no word of the next frame has been taken
  function automatic bit ready_dip_allowed(input int s, input int p, input int limit);
    int row;
    row = window_row[s][p];
    if (row == limit - 1 && window_word[s][p] >= ROW_WORDS - 2) return 1'b1;
    if (row <= 0 || line_in_frame(row) != 0 || window_word[s][p] != 0) return 1'b0;
    return (p >= 1 && window_row[s][p - 1] < row) || (p >= 2 && window_row[s][p - 2] < row);
  endfunction

  // Judge one whole line against the window table
  task automatic judge_line();
    int  last_line;
    bit  active;
    int  frame;
    int  limit;
    int  open;
    last_line = sol_global[0];
    active = last_line != window_sol_at_open;
    frame = frame_of_line(last_line);
    if (active) begin
      if (line_in_frame(last_line) != window_timer_line) begin
        fail($sformatf("frame %0d line %0d started on timer line %0d", frame, line_in_frame(last_line),
                       window_timer_line));
      end
      limit = first_line(frame) + (line_in_frame(last_line) + PRIME_ROWS + 1 < lines_in(frame)
                                   ? line_in_frame(last_line) + PRIME_ROWS + 1 : lines_in(frame));
      open = WRITE_OPEN;
    end else begin
      limit = first_line(frame + 1) + PRIME_ROWS;
      open = 0;
    end
    for (int s = 0; s < 2; s++) begin
      int wrong;
      int first_wrong;
      int last_wrong;
      int dip;
      wrong = 0;
      first_wrong = -1;
      last_wrong = -1;
      dip = 0;
      for (int p = 0; p < LINE_CYCLES; p++) begin
        logic expected;
        expected = p >= open && p < WRITE_CLOSE && window_row[s][p] < limit;

        // Let ready fall for up to two cycles at the row limit or after a frame's last word
        if (expected && window_ready[s][p] === 1'b0 && dip < 2 && ready_dip_allowed(s, p, limit)) begin
          dip++;
          ready_dips++;
          continue;
        end
        if (!expected || window_ready[s][p] === 1'b1) dip = 0;

        if (window_ready[s][p] !== expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = p;
          last_wrong = p;
        end
      end
      if (wrong > 0) begin
        fail($sformatf("%s_ready wrong in %0d cycles of %s timer line %0d, cycles %0d to %0d (%b first, %s)",
                       stream_name(s), wrong, active ? "active" : "blanking", window_timer_line, first_wrong,
                       last_wrong, window_ready[s][first_wrong],
                       $sformatf("next row: frame %0d row %0d", frame_of_line(window_row[s][first_wrong]),
                                 line_in_frame(window_row[s][first_wrong]))));
      end
    end
    windows_checked++;
  endtask

  always @(negedge clk) begin
    window_sample++;
    if (judge && !finished && case_loaded && rst_n === 1'b1 && !halt_expected) begin

      // Check that a waiting stream takes words in every cycle
      for (int s = 0; s < 2; s++) begin
        if (wait_on[s]) wait_checks++;
        if (wait_on[s] && stream_row(s) >= first_line(wait_frame) + PRIME_ROWS) begin
          wait_on[s] = 1'b0;
        end else if (wait_on[s] && ref_ready_w[s] === 1'b0 && wait_dip[s] < 2
                     && stream_row(s) == first_line(wait_frame) + PRIME_ROWS - 1 && ref_word[s] >= ROW_WORDS - 2) begin
          wait_dip[s]++;
          ready_dips++;
        end else if (wait_on[s] && ref_ready_w[s] !== 1'b1) begin
          fail($sformatf("%s_ready %b while rows 0 to 8 of frame %0d are due", stream_name(s), ref_ready_w[s],
                         wait_frame));
          wait_on[s] = 1'b0;
        end else begin
          wait_dip[s] = 0;
        end
      end

      // Learn the line timing, then record and judge every line
      if (!window_locked) begin
        if (!window_armed && sol_global[0] != window_sol_seen) begin
          window_armed = 1'b1;
          window_armed_sample = window_sample;
        end else if (window_armed && ((ready_sampled[0] === 1'b0 && ref_ready_w[0] === 1'b1)
                                      || (ready_sampled[1] === 1'b0 && ref_ready_w[1] === 1'b1))) begin
          window_line_start = window_sample - WRITE_OPEN;
          if (window_armed_sample < window_line_start) begin
            fail($sformatf("a write window opened %0d cycles after pix0_sol, more than a line",
                           window_sample - window_armed_sample));
          end
          note($sformatf("line timing found: pix0_sol comes %0d cycles into the line, windows judged from the next line",
                         window_armed_sample - window_line_start));
          if (sol_line_cycle >= 0 && sol_line_cycle != int'(window_armed_sample - window_line_start) - 1) begin
            fail($sformatf("pix0_sol moved from line cycle %0d to %0d", sol_line_cycle,
                           window_armed_sample - window_line_start - 1));
          end
          sol_line_cycle = int'(window_armed_sample - window_line_start) - 1;
          window_locked = 1'b1;
          window_line_start += LINE_CYCLES;
          window_period = period_of(frame_of_line(sol_global[0]));
          window_timer_line = (line_in_frame(sol_global[0]) + 1) % window_period;
          window_sol_at_open = sol_global[0];
        end
      end else begin
        if (window_sample - window_line_start == LINE_CYCLES) begin
          judge_line();
          window_line_start += LINE_CYCLES;
          window_timer_line = (window_timer_line + 1) % window_period;
          window_sol_at_open = sol_global[0];
        end
        if (window_sample >= window_line_start) begin
          for (int s = 0; s < 2; s++) begin
            window_ready[s][window_sample - window_line_start] = ref_ready_w[s];
            window_row[s][window_sample - window_line_start] = stream_row(s);
            window_word[s][window_sample - window_line_start] = ref_word[s];
          end
        end
        window_zero_cycle = cycle - (window_sample - window_line_start);

        // A frame that starts runs the timer with its own FRAME_LINES
        if (sol_global[0] != window_sol_seen && sol_global[0] >= 0 && line_in_frame(sol_global[0]) == 0) begin
          window_period = period_of(frame_of_line(sol_global[0]));
        end
      end
    end
    check_vec_port();
    window_sol_seen = sol_global[0];
    ready_sampled[0] = ref_ready_w[0];
    ready_sampled[1] = ref_ready_w[1];
  end

  // Run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_line_start(input int frame, input int line);
    while (!finished && sol_global[0] < first_line(frame) + line) @(posedge clk);
  endtask

  task automatic wait_frame_done(input int frame);
    while (!finished && eol_global[LANES - 1] < first_line(frame) + lines_in(frame) - 1) @(posedge clk);
    wait_cycles(16);
  endtask

  task automatic configure(input int frame);
    reg_write(ADDR_ACTIVE_LINES, 32'(active_lines));
    reg_write(ADDR_FRAME_LINES, 32'(frame_lines));
    reg_write(ADDR_PHASE, {24'd0, frame_phase(frame)});
    reg_write(ADDR_MATTE_SHIFT, {29'd0, frame_shift(frame)});
    settings_frame = frame;
    note($sformatf("configured ACTIVE_LINES %0d, FRAME_LINES %0d, PHASE 0x%02h, MATTE_SHIFT %0d",
                   active_lines, frame_lines, frame_phase(frame), frame_shift(frame)));
  endtask

  task automatic start_traffic(input int first, input int last);
    last_frame = last;
    vec_last_frame = last;
    start_line = first_line(first);
    expect_restart(first);
    restart_sources(first);
    note($sformatf("sources start at frame %0d, last frame %0d", first, last));
  endtask

  // Compare the stand-in counters with the model for the frames rendered
  task automatic check_standin(input int first, input int last);
    logic [31:0] data;
    for (int l = 0; l < LANES; l++) begin
      int expected;
      expected = 0;
      for (int f = first; f <= last; f++) expected += expected_standin(f, l);
      if (expected > 65535) expected = 65535;
      reg_read(ADDR_STANDIN + 10'(l), data);
      note($sformatf("STANDIN_COUNT%0d %0d, model %0d", l, data, expected));
      if (data !== 32'(expected)) fail($sformatf("STANDIN_COUNT%0d is %0d, model %0d", l, data, expected));
    end
  endtask

  task automatic check_quiet_counters();
    reg_expect(ADDR_LATE_COUNT, 32'd0, "no late line");
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  task automatic check_lines(input int count);
    int matched;
    matched = lines_matched[0] + lines_matched[1] + lines_matched[2] + lines_matched[3];
    note($sformatf("%0d lines matched the model, %0d expected", matched, count));
    if (matched != count) fail($sformatf("%0d lines matched, expected %0d", matched, count));
  endtask

  // Every line that was not late must match, and LATE_COUNT must count exactly the late ones
  task automatic check_late_lines(input int frames);
    logic [31:0] data;
    check_lines((first_line(frames) - late_lines_seen) * LANES);
    if (partial_pixels > 0) begin
      note($sformatf("%0d lane lines of late lines matched over the blocks in place, %0d pixels in all",
                     lines_partial[0] + lines_partial[1] + lines_partial[2] + lines_partial[3], partial_pixels));
    end
    reg_read(ADDR_LATE_COUNT, data);
    note($sformatf("LATE_COUNT %0d, %0d late lines seen", data, late_lines_seen));
    if (data !== 32'(late_lines_seen)) fail($sformatf("LATE_COUNT %0d, expected %0d", data, late_lines_seen));
  endtask

  // Start BIST and return the cycles until done is read
  int halt_ref_begun [2];
  int halt_vec_begun;

  task automatic run_bist(input bit restart_midway, output longint cycles);
    logic [31:0] data;
    longint      start;
    bit          done;
    reg_write(ADDR_BIST_CTRL, 32'd1);
    start = request_cycle;
    abandon_lines("BIST start");
    halt_from = cycle + HALT_CYCLES;
    halt_expected = 1'b1;
    halt_released = 1'b0;
    note("BIST started");

    // Record the frames each stream has begun once the readies are down
    wait_cycles(int'(HALT_CYCLES));
    halt_ref_begun[0] = ref_begun[0];
    halt_ref_begun[1] = ref_begun[1];
    halt_vec_begun = vec_begun;
    reg_read(ADDR_BIST_STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("BIST_STATUS 0x%08h after the start, busy expected", data));
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("STATUS 0x%08h during BIST, halt expected", data));
    if (restart_midway) begin
      wait_cycles(4000);
      note("second BIST start while busy");
      reg_write(ADDR_BIST_CTRL, 32'd1);
    end
    done = 1'b0;
    while (!done && !finished) begin
      reg_read(ADDR_BIST_STATUS, data);
      done = data[1:0] == 2'b10;
      if (cycle - start > BIST_LIMIT + 1000) begin
        fail($sformatf("BIST not done after %0d cycles", cycle - start));
        finish_run();
      end
    end
    cycles = cycle - start;
    halt_expected = 1'b0;
    note($sformatf("BIST done after %0d cycles, BIST_STATUS 0x%08h", cycles, data));
    if (halt_released && cycle - halt_release_cycle > 6) begin
      fail($sformatf("readies rose %0d cycles before BIST_STATUS showed done", cycle - halt_release_cycle));
    end
  endtask

  // All three streams restart at the first frame that none has begun
  function automatic int restart_frame();
    int frame;
    frame = halt_ref_begun[0];
    if (halt_ref_begun[1] > frame) frame = halt_ref_begun[1];
    if (halt_vec_begun > frame) frame = halt_vec_begun;
    return frame + 1;
  endfunction

  // The vector ready comes in one cycle of eight, so look at eight cycles
  task automatic check_readies_open();
    bit vec_seen;
    wait_cycles(16);
    vec_seen = 1'b0;
    for (int i = 0; i < VEC_SPACING; i++) begin
      if (vec_ready === 1'b1) vec_seen = 1'b1;
      if (ref_prev_ready !== 1'b1 || ref_next_ready !== 1'b1) begin
        fail($sformatf("readies after BIST: prev %b next %b, both expected 1", ref_prev_ready, ref_next_ready));
      end
      @(posedge clk);
    end
    if (!vec_seen) fail($sformatf("vec_ready 0 in %0d cycles after BIST, 1 expected in one of them", VEC_SPACING));
  endtask

  // Runs

  task automatic run_workload();
    configure(0);
    start_traffic(0, 1);
    wait_frame_done(1);
    $display("FIGURE line_cycles %0d", line_period_max);
    if (line_period_count < 2 * (active_lines - 1) || line_period_max != LINE_CYCLES) begin
      fail($sformatf("line period %0d over %0d lines, expected %0d", line_period_max, line_period_count, LINE_CYCLES));
    end
    check_lines(2 * active_lines * LANES);
    check_standin(0, 1);
    check_quiet_counters();
  endtask

  // BIST_FAIL bit of a macro named by its instance path, -1 if none
  function automatic int fail_bit(input string name);
    int found;
    found = -1;
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_lane" && i + 16 < name.len() && name.substr(i + 8, i + 14) == "u_bank_") begin
        int lane;
        int bank;
        lane = int'(name.getc(i + 6)) - 48;
        case (name.substr(i + 15, i + 16))
          "pe": bank = 0;
          "po": bank = 1;
          "ne": bank = 2;
          "no": bank = 3;
          default: bank = -1;
        endcase
        if (lane >= 0 && lane < LANES && bank >= 0) found = 4 * lane + bank;
      end
      if (name.substr(i, i + 5) == "u_vrow") begin
        int row;
        row = int'(name.getc(i + 6)) - 48;
        if (row >= 0 && row < VECTOR_BUFFERS) found = 4 * LANES + row;
      end
    end
    return found;
  endfunction

  task automatic run_bist_test(input bit with_fault);
    longint      cycles;
    longint      cycles_again;
    logic [31:0] data;
    string       macros;
    string       name;
    logic [31:0] expected_fail;
    int          restart;
    int          fault_runs;
    expected_fail = '0;
    if (with_fault) begin
      if (!$value$plusargs("fault_macro=%s", macros)) begin
        fail("bist_fault needs +fault_macro=INSTANCE[,INSTANCE] (for example u_lane2.u_bank_ne.u_sram.u_macro)");
        return;
      end

      // Work out the BIST_FAIL bit of each named macro
      name = "";
      for (int i = 0; i <= macros.len(); i++) begin
        if (i == macros.len() || macros.getc(i) == ",") begin
          if (fail_bit(name) < 0) begin
            fail({"cannot tell the BIST_FAIL bit of '", name, "' in +fault_macro"});
            return;
          end
          expected_fail[fail_bit(name)] = 1'b1;
          note($sformatf("stuck bit planted in %s, BIST_FAIL bit %0d expected", name, fail_bit(name)));
          name = "";
        end else begin
          name = {name, macros.substr(i, i)};
        end
      end
    end
    reg_expect(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS before BIST");
    run_bist(1'b0, cycles);
    reg_read(ADDR_BIST_FAIL, data);
    note($sformatf("BIST_FAIL 0x%05h", data));
    if (with_fault) begin
      if (data !== expected_fail) fail($sformatf("BIST_FAIL 0x%08h, expected 0x%08h", data, expected_fail));
      reg_expect(ADDR_BIST_STATUS, 32'h6, "BIST_STATUS with a fault");

      // Run again once the fault has gone, so that a fail bit left over from
      // the first run shows
      if (!$value$plusargs("fault_runs=%d", fault_runs) || fault_runs != 1) begin
        fail("bist_fault needs +fault_runs=1, so that the second run is clean");
        return;
      end
      note("second BIST run, the planted fault gone");
      run_bist(1'b0, cycles_again);
      reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL after a clean run that follows a failing one");
      reg_expect(ADDR_BIST_STATUS, 32'h2, "BIST_STATUS after a clean run that follows a failing one");
      return;
    end
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > BIST_LIMIT) fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));
    if (data !== 32'd0) fail($sformatf("BIST_FAIL 0x%08h, expected 0", data));
    reg_expect(ADDR_BIST_STATUS, 32'h2, "BIST_STATUS after a clean run");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after BIST");
    check_readies_open();

    // Start the second run during priming, once block row 0 of frame 0 is
    // in, and start it again while busy, which must not lengthen it
    configure(0);
    start_traffic(0, case_frames - 1);
    vec_last_frame = 0;
    while (!finished && vec_rows_done < 1) @(posedge clk);
    wait_cycles(300);
    note("BIST start during priming");
    run_bist(1'b1, cycles_again);
    if (cycles_again > cycles + 6 || cycles_again + 6 < cycles) begin
      fail($sformatf("BIST with an ignored second start took %0d cycles, first run %0d", cycles_again, cycles));
    end
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL after the second run");
    restart = restart_frame();
    note($sformatf("expecting the restart at frame %0d", restart));
    expect_restart(restart);
    vec_last_frame = restart;

    // Start the third run in line 2, while the block words go out to the lanes
    wait_line_start(restart, 2);
    wait_cycles(100);
    note("BIST start during the vector distribution");
    run_bist(1'b0, cycles_again);
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL after the third run");
    restart = restart_frame();
    note($sformatf("expecting the restart at frame %0d", restart));
    if (restart >= case_frames) begin
      fail($sformatf("restart frame %0d has no expected results", restart));
      return;
    end
    expect_restart(restart);
    vec_last_frame = restart;
    wait_frame_done(restart);
    check_lines(2 * LANES + active_lines * LANES);
    check_quiet_counters();
  endtask

  task automatic run_frames(input int frames);
    configure(0);
    start_traffic(0, frames - 1);
    wait_frame_done(frames - 1);
    check_lines(frames * active_lines * LANES);
    check_standin(0, frames - 1);
    check_quiet_counters();
  endtask

  task automatic run_jumps();
    run_frames(1);
  endtask

  // Send the first word of block row 1 of frame 2 early and the rest only
  // after every lane has read line 8. That line is late with one block in
  // place, so only lane 0's first eight pixels are fixed, and so are the
  // blocks in place on any later line that starts before the row is done.
  // The row repeats the words that its buffer held, apart from the first
  // seed, so only a stale carry-in would show.
  task automatic run_matte();
    if (case_frames < 3) begin
      fail("the matte case needs three frames");
      return;
    end
    late_vec_frame = 2;
    late_vec_row = 1;
    late_tracking = 1'b1;
    configure(0);
    start_traffic(0, case_frames - 1);
    wait_line_start(late_vec_frame, 8 * late_vec_row);
    note($sformatf("block row %0d of frame %0d is held after its first word, so line %0d starts late", late_vec_row,
                   late_vec_frame, 8 * late_vec_row));
    wait_frame_done(case_frames - 1);
    check_late_lines(case_frames);
    check_standin(0, case_frames - 1);
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  // The vector source sends one frame more than the references, so the
  // buffers have to hold it back
  task automatic run_ahead();
    int lead;
    configure(0);
    start_traffic(0, case_frames - 2);
    vec_last_frame = case_frames - 1;
    wait_frame_done(case_frames - 2);
    check_lines((case_frames - 1) * active_lines * LANES);
    check_standin(0, case_frames - 2);
    check_quiet_counters();
    // Within a started frame the source runs up to three block rows ahead,
    // and across a frame boundary only block row 0 of the next frame
    lead = block_rows < VECTOR_BUFFERS - 1 ? block_rows : VECTOR_BUFFERS - 1;
    note($sformatf("vector source ran up to %0d block rows beyond the one in use", vec_lead_max));
    if (vec_lead_max != lead) begin
      fail($sformatf("vector source got %0d block rows ahead, %0d expected", vec_lead_max, lead));
    end
  endtask

  task automatic run_bist_midline();
    longint cycles;
    int     restart;
    logic [31:0] data;
    configure(0);
    start_traffic(0, case_frames - 1);

    // Start BIST in the read phase of line 5
    wait_line_start(0, 5);
    wait_cycles(300);
    run_bist(1'b0, cycles);
    note($sformatf("streams had begun frames: prev %0d, next %0d, vec %0d", halt_ref_begun[0], halt_ref_begun[1],
                   halt_vec_begun));
    if (halt_vec_begun <= halt_ref_begun[0]) fail("the vector source was not into the next frame at the BIST start");
    if (drained_pixels > 0) begin
      note($sformatf("%0d pixels drained after the halt, the last %0d cycles after the BIST_CTRL acknowledge",
                     drained_pixels, last_drain_cycle - halt_cycle));
    end
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL");

    // All three streams restart at the first frame none has begun
    restart = halt_ref_begun[0];
    if (halt_ref_begun[1] > restart) restart = halt_ref_begun[1];
    if (halt_vec_begun > restart) restart = halt_vec_begun;
    restart++;
    note($sformatf("expecting the restart at frame %0d", restart));
    if (restart >= case_frames) begin
      fail($sformatf("restart frame %0d has no expected results", restart));
      return;
    end
    expect_restart(restart);
    wait_frame_done(restart);
    check_lines(5 * LANES + active_lines * LANES);
    check_quiet_counters();
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0) fail("STATUS shows the halt after BIST");
  endtask

  task automatic run_reset();
    logic [31:0] data;
    int          matched_before;
    configure(0);
    start_traffic(0, 0);

    // Assert rst_n alone between clock edges in the write window of line 3,
    // while both reference readies are 1
    wait_line_start(0, 3);
    while (!finished && !(ref_prev_ready === 1'b1 && ref_next_ready === 1'b1)) @(posedge clk);
    wait_cycles(100);
    #(period_ns * 1ns / 4.0);
    note($sformatf("rst_n asserted with ref_prev_ready %b and ref_next_ready %b", ref_prev_ready, ref_next_ready));
    if (ref_prev_ready !== 1'b1 || ref_next_ready !== 1'b1) fail("the readies were expected at 1 when rst_n falls");
    rst_n = 1'b0;
    sources_on = 1'b0;
    matched_before = lines_matched[0] + lines_matched[1] + lines_matched[2] + lines_matched[3];
    abandon_lines("reset");
    wait_cycles(20);
    #(period_ns * 1ns / 4.0);
    rst_n = 1'b1;
    note("rst_n released, register read in the next cycle");

    // Read ID in the first cycle after the release
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID after reset 0x%08h", data));
    reg_expect(ADDR_ACTIVE_LINES, 32'd1080, "ACTIVE_LINES after reset");

    // Restart all sources together at frame 1, after words that must be discarded
    configure(1);
    ref_junk_left[0] = 100;
    ref_junk_left[1] = 37;
    vec_junk_left = 50;
    start_traffic(1, 1);
    wait_frame_done(1);
    if (matched_before < 3 * LANES) fail($sformatf("only %0d lines finished before the reset", matched_before));
    check_lines(matched_before + active_lines * LANES);
    check_standin(1, 1);
    check_quiet_counters();
  endtask

  // The previous-frame source withholds row 13 through the window of line 4,
  // so the stream stays one row behind and lines 5 to ACTIVE_LINES - 9 start
  // late. The late counts here and in the regs run are odd, because a
  // counter with one inverted input bit can still land on an even count.
  task automatic run_stalls();
    logic [31:0] data;
    int          late_lines;
    vec_stall_percent = 30;
    prime_stall_percent = 30;
    withhold_stream = 0;
    withhold_frame = 0;
    withhold_row = 13;
    late_lines = active_lines - withhold_row;
    compare_stop_line = withhold_row - PRIME_ROWS + 1;
    configure(0);
    start_traffic(0, 0);
    wait_line_start(0, 2);
    reg_expect(ADDR_LATE_COUNT, 32'd0, "LATE_COUNT with vector stalls");
    note($sformatf("ref_prev withholds row %0d until line %0d starts, %0d late lines expected", withhold_row,
                   compare_stop_line, late_lines));
    wait_frame_done(0);
    reg_read(ADDR_LATE_COUNT, data);
    note($sformatf("LATE_COUNT %0d", data));
    if (data !== 32'(late_lines)) fail($sformatf("LATE_COUNT %0d after the stall, expected %0d", data, late_lines));
    reg_write(ADDR_LATE_COUNT, 32'd0);
    reg_expect(ADDR_LATE_COUNT, 32'd0, "LATE_COUNT after a write");
    check_lines(compare_stop_line * LANES);
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [9:0]  unlisted [11];

    // Check reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID reset value");
    reg_expect(ADDR_PHASE, 32'h80, "PHASE reset value");
    reg_expect(ADDR_MATTE_SHIFT, 32'd2, "MATTE_SHIFT reset value");
    reg_expect(ADDR_ACTIVE_LINES, 32'd1080, "ACTIVE_LINES reset value");
    reg_expect(ADDR_FRAME_LINES, 32'd1125, "FRAME_LINES reset value");
    reg_expect(ADDR_BIST_CTRL, 32'd0, "BIST_CTRL read");
    reg_expect(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS reset value");
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL reset value");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS reset value");
    reg_expect(ADDR_LATE_COUNT, 32'd0, "LATE_COUNT reset value");
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "FIRST_ERRORS reset value");
    for (int l = 0; l < LANES; l++) reg_expect(ADDR_STANDIN + 10'(l), 32'd0, "STANDIN_COUNT reset value");
    note("reset values checked");

    // Write unlisted addresses, including aliases of listed ones
    unlisted = '{10'h005, 10'h00B, 10'h013, 10'h018, 10'h3FF, 10'h201, 10'h101, 10'h081, 10'h041, 10'h021, 10'h208};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFE);
      reg_expect(unlisted[i], 32'd0, "unlisted address");
    end
    reg_expect(ADDR_PHASE, 32'h80, "PHASE after writes to unlisted addresses");
    reg_expect(ADDR_MATTE_SHIFT, 32'd2, "MATTE_SHIFT after writes to unlisted addresses");
    reg_expect(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS after writes to unlisted addresses");
    note("unlisted addresses checked");

    // Check field widths of the RW registers
    reg_write(ADDR_PHASE, 32'hFFFF_FFFF);
    reg_expect(ADDR_PHASE, 32'hFF, "PHASE field");
    reg_write(ADDR_MATTE_SHIFT, 32'hFFFF_FFFF);
    reg_expect(ADDR_MATTE_SHIFT, 32'h7, "MATTE_SHIFT field");
    reg_write(ADDR_ACTIVE_LINES, 32'hFFFF_F800 | 32'(active_lines));
    reg_expect(ADDR_ACTIVE_LINES, 32'(active_lines), "ACTIVE_LINES field");
    reg_write(ADDR_FRAME_LINES, 32'hFFFF_F800 | 32'(frame_lines));
    reg_expect(ADDR_FRAME_LINES, 32'(frame_lines), "FRAME_LINES field");

    // Check that RO and WO registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS after a write");
    reg_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    reg_expect(ADDR_BIST_FAIL, 32'd0, "BIST_FAIL after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
    reg_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_BIST_CTRL, 32'd0, "BIST_CTRL read after a write");
    reg_expect(ADDR_BIST_STATUS, 32'd0, "BIST_STATUS after writing 0 to BIST_CTRL bit 0");
    note("access types checked");

    // Run two frames with early first words, stand-ins and a PHASE change in
    // frame 0, and sweep the FIRST_ERRORS clear over block row 1 of frame 1.
    // The vector stream takes that row only once frame 1 has started, after
    // the reference streams' early first words of frame 0 have been read.
    early_prev_count = 1;
    early_next_count = 2;
    early_vec_count = 3;
    settings_wait_line = 2;
    clear_sweep = 1'b1;
    vec_pause_on = 1'b1;
    withhold_stream = 1;
    withhold_frame = 1;
    withhold_row = 11;
    configure(0);
    start_traffic(0, 1);
    wait_line_start(0, 4);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("STATUS 0x%08h while frame 0 renders", data));
    reg_expect(ADDR_PHASE, {24'd0, frame_phase(1)}, "PHASE written during frame 0");
    wait_frame_done(0);

    // Read and clear the counters between the frames
    reg_expect(ADDR_FIRST_ERRORS, 32'h0003_0201, "FIRST_ERRORS fields");
    reg_write(ADDR_FIRST_ERRORS, 32'd0);
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "FIRST_ERRORS after a write");
    reg_expect(ADDR_LATE_COUNT, 32'd0, "LATE_COUNT after frame 0");
    check_standin(0, 0);

    // Read each count at once after its clear, while the lane's old count
    // is still on the return link, then again once the clear is back
    for (int l = 0; l < LANES; l++) begin
      reg_write(ADDR_STANDIN + 10'(l), 32'hFFFF_FFFF);
      reg_expect(ADDR_STANDIN + 10'(l), 32'd0, "STANDIN_COUNT read at once after a write");
    end
    wait_cycles(STANDIN_DELAY);
    for (int l = 0; l < LANES; l++) reg_expect(ADDR_STANDIN + 10'(l), 32'd0, "STANDIN_COUNT after a write");
    if (expected_standin(0, 0) + expected_standin(0, 1) + expected_standin(0, 2) + expected_standin(0, 3) == 0) begin
      note($sformatf("no stand-in at GATHER_DEPTH %0d, so the STANDIN_COUNT clear is not exercised", case_depth));
    end

    // Frame 1 runs late from line 3, because ref_next withholds row 11 through line 2
    compare_stop_line = active_lines + withhold_row - PRIME_ROWS + 1;
    note($sformatf("ref_next withholds row %0d of frame 1, %0d late lines expected", withhold_row,
                   active_lines - withhold_row));
    clear_sweep_test();
    wait_frame_done(1);
    reg_read(ADDR_LATE_COUNT, data);
    note($sformatf("LATE_COUNT %0d", data));
    if (data !== 32'(active_lines - withhold_row)) begin
      fail($sformatf("LATE_COUNT %0d, expected %0d", data, active_lines - withhold_row));
    end
    reg_write(ADDR_LATE_COUNT, 32'd0);
    reg_expect(ADDR_LATE_COUNT, 32'd0, "LATE_COUNT after a write");
    check_lines(compare_stop_line * LANES);
  endtask

  // Clear FIRST_ERRORS at a range of offsets to a pair of early first
  // vector words taken as close together as the port allows. The count left
  // behind falls from 2 to 0 as the clear moves later. The 1s span as many
  // offsets as the pair is cycles apart only if the clear wins in the cycle
  // of an increment, and one fewer if the increment wins. The port's ready
  // pattern shifts the offsets between trials, so the span is judged from
  // its ends, each of which needs a trial just outside it.
  task automatic clear_sweep_test();
    int          offsets [SWEEP_TRIALS];
    int          counts [SWEEP_TRIALS];
    int          lowest;
    int          highest;
    bit          below;
    bit          above;
    int          spacing;
    longint      acknowledged;
    logic [31:0] data;
    spacing = -1;
    for (int i = 0; i < SWEEP_TRIALS; i++) begin

      // Hold the source before the pair, then let it go a few cycles before
      // or after the clear. The source starts on a ready cycle eight cycles
      // after one seen here, so a periodic ready pattern meets the pair at
      // the same place in every trial.
      vec_pause_block = SWEEP_BLOCK + 2 * i;
      vec_resume_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      while (!finished && !(vec_frame == SWEEP_FRAME && vec_row == 1 && vec_block == vec_pause_block
                            && vec_valid_q === 1'b0)) begin
        @(posedge clk);
      end
      do @(negedge clk); while (!finished && vec_ready !== 1'b1);
      vec_resume_cycle = cycle + 8;
      wait_cycles(i);
      reg_write(ADDR_FIRST_ERRORS, 32'd0);
      acknowledged = ack_cycle;

      // Read the count once both words of the pair have been counted
      while (!finished && !(vec_frame == SWEEP_FRAME && vec_row == 1 && vec_block == vec_pause_block + 2)) begin
        @(posedge clk);
      end
      wait_cycles(12);
      offsets[i] = int'(acknowledged - sweep_transfer_cycle);
      if (spacing < 0) spacing = int'(sweep_second_cycle - sweep_transfer_cycle);
      if (sweep_second_cycle - sweep_transfer_cycle != longint'(spacing)) begin
        fail($sformatf("the pair was taken %0d cycles apart, %0d in the first trial",
                       sweep_second_cycle - sweep_transfer_cycle, spacing));
      end
      reg_read(ADDR_FIRST_ERRORS, data);
      counts[i] = int'(data[23:16]);
      if (data[15:0] !== 16'd0) fail($sformatf("FIRST_ERRORS 0x%08h counts reference words during the sweep", data));
      note($sformatf("FIRST_ERRORS clear acknowledged %0d cycles after the first word of the pair, vector count %0d",
                     offsets[i], counts[i]));
    end

    // Let the source wait after the last pair and clear once more
    while (!finished && !(vec_frame == SWEEP_FRAME && vec_row == 1 && vec_block == vec_pause_block + 2)) begin
      @(posedge clk);
    end
    reg_write(ADDR_FIRST_ERRORS, 32'd0);
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "FIRST_ERRORS after the sweep");
    vec_pause_on = 1'b0;

    // Check the counts against the offsets
    lowest = 1 << 30;
    highest = -(1 << 30);
    for (int i = 0; i < SWEEP_TRIALS; i++) begin
      if (counts[i] > 2) fail($sformatf("vector count %0d after a clear, at most 2 expected", counts[i]));
      if (counts[i] == 1 && offsets[i] < lowest) lowest = offsets[i];
      if (counts[i] == 1 && offsets[i] > highest) highest = offsets[i];
      for (int j = 0; j < SWEEP_TRIALS; j++) begin
        if (offsets[j] > offsets[i] && counts[j] > counts[i]) begin
          fail($sformatf("vector count %0d at offset %0d but %0d at the later offset %0d", counts[i], offsets[i],
                         counts[j], offsets[j]));
        end
        if (offsets[j] == offsets[i] && counts[j] != counts[i]) fail("the sweep gave two counts at one offset");
      end
    end
    if (counts[0] != 2 || counts[SWEEP_TRIALS - 1] != 0) fail("the sweep did not cross both increments");
    note($sformatf("the pair was taken %0d cycles apart", spacing));
    below = 1'b0;
    above = 1'b0;
    for (int i = 0; i < SWEEP_TRIALS; i++) begin
      if (offsets[i] == lowest - 1) below = 1'b1;
      if (offsets[i] == highest + 1) above = 1'b1;
    end
    if (highest < lowest) begin
      fail("no clear left a count of 1, so an increment won over the clear");
    end else if (!below || !above) begin
      fail($sformatf("the sweep has no trial next to the count of 1 at offsets %0d to %0d", lowest, highest));
    end else if (highest - lowest + 1 != spacing) begin
      fail($sformatf("a count of 1 at offsets %0d to %0d, expected %0d offsets", lowest, highest, spacing));
    end else begin
      note($sformatf("the clear met the first increment at offset %0d and won", lowest));
    end
  endtask

  // Line start in cycles from a sol of lane 0, once the line timing is known
  function automatic longint line_start(input longint sol_cycle);
    return sol_cycle - longint'(sol_line_cycle);
  endfunction

  // The previous-frame source stops for 100 cycles in the window of line 10,
  // so it finishes the frame's last row in line 15 and then offers the next
  // frame's first words. Its ready must stay 0 from then on until blanking,
  // which the window check sees, and line 16 must be exact.
  task automatic run_ref_tail();
    longint start;
    int     tail_line;
    late_tracking = 1'b1;
    ref_pause_stream = 0;
    ref_pause_frame = 0;
    configure(0);
    start_traffic(0, case_frames - 1);

    // Stop the source in the write window of line 10
    wait_line_start(0, 10);
    start = line_start(lane0_sol_cycle[0]);
    ref_pause_from = start + 1020;
    ref_pause_until = start + 1120;
    note("ref_prev offers no word from line cycle 1020 to 1120 of line 10");

    // Find the line in which the frame's last row is done
    while (!finished && stream_row(0) < active_lines) @(posedge clk);
    tail_line = sol_global[0] % active_lines;
    note($sformatf("ref_prev finished row %0d in line %0d at line cycle %0d, then offered frame 1's first word",
                   active_lines - 1, tail_line, cycle - line_start(lane0_sol_cycle[0])));
    if (tail_line != active_lines - PRIME_ROWS) begin
      fail($sformatf("row %0d was done in line %0d, the run needs line %0d", active_lines - 1, tail_line,
                     active_lines - PRIME_ROWS));
    end
    wait_frame_done(case_frames - 1);
    check_late_lines(case_frames);
    check_standin(0, case_frames - 1);
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  // Hold one block word until the run sets vec_hold_until
  task automatic hold_block_word(input int frame, input int block_row, input int block);
    vec_hold_frame = frame;
    vec_hold_row = block_row;
    vec_hold_block = block;
    vec_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic wait_row_done(input int frame, input int block_row);
    while (!finished && first_block_row(vec_frame) + vec_row <= first_block_row(frame) + block_row) @(posedge clk);
  endtask

  // The vector source runs one block row ahead. In frames 1 and 2 the last
  // word of block row 1 comes only 100 and 1,500 cycles before line 8
  // starts. Its carry-ins must be ready for line 8 all the same, so every
  // line is exact and none is late.
  task automatic run_carry_late();
    int margins [2];
    margins = '{100, 1500};
    late_tracking = 1'b1;
    vec_lead_rows = 1;
    hold_block_word(1, 1, ROW_BLOCKS - 1);
    configure(0);
    start_traffic(0, case_frames - 1);
    for (int f = 1; f < case_frames && f <= 2; f++) begin
      longint line8;
      wait_line_start(f, 6);
      line8 = line_start(lane0_sol_cycle[0]) + 2 * LINE_CYCLES;
      vec_hold_until = line8 - longint'(margins[f - 1]);
      note($sformatf("frame %0d: block %0d of block row 1 held until %0d cycles before line 8", f, ROW_BLOCKS - 1,
                     margins[f - 1]));
      wait_row_done(f, 1);
      note($sformatf("frame %0d: block row 1 done %0d cycles before line 8 starts", f, line8 - vec_row_done_cycle));
      if (f + 1 < case_frames && f < 2) hold_block_word(f + 1, 1, ROW_BLOCKS - 1);
    end
    wait_frame_done(case_frames - 1);
    check_late_lines(case_frames);
    if (late_lines_seen != 0) fail($sformatf("%0d lines were late, the run expects none", late_lines_seen));
    check_standin(0, case_frames - 1);
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  // Frame 0 after reset waits for its block row 0, which completes last,
  // and must start a few cycles after that word. The last word of frame 1's
  // block row 0 comes 3,000 cycles before the tick, before the references
  // are primed for frame 1, and frame 1 must start at that tick.
  task automatic run_carry_start();
    longint first_sol;
    longint tick;
    longint primed;
    longint delay;
    late_tracking = 1'b1;
    vec_lead_rows = 1;
    hold_block_word(0, 0, ROW_BLOCKS - 1);
    configure(0);
    start_traffic(0, case_frames - 1);

    // Let block row 0 of frame 0 finish after the references
    while (!finished && (stream_row(0) < PRIME_ROWS || stream_row(1) < PRIME_ROWS)) @(posedge clk);
    primed = ref_prime_cycle[0] > ref_prime_cycle[1] ? ref_prime_cycle[0] : ref_prime_cycle[1];
    wait_cycles(200);
    vec_hold_until = cycle;
    wait_row_done(0, 0);
    note($sformatf("block row 0 of frame 0 done %0d cycles after the references were primed",
                   vec_row_done_cycle - primed));
    hold_block_word(1, 0, ROW_BLOCKS - 1);
    delay = vec_row_done_cycle;
    wait_line_start(0, 0);
    first_sol = lane0_sol_cycle[0];

    // Time line 0 once the line timing is known
    wait_line_start(0, 1);
    delay = line_start(first_sol) - delay;
    $display("FIGURE first_line_cycles %0d", delay);
    note($sformatf("line 0 started %0d cycles after the last word it waited for", delay));
    if (delay < 0 || delay > longint'(FIRST_LINE_DELAY_MAX)) begin
      fail($sformatf("line 0 started %0d cycles after the word that completed its block row 0, at most %0d expected",
                     delay, FIRST_LINE_DELAY_MAX));
    end

    // Hold frame 1's block row 0 until 3,000 cycles before the tick
    tick = line_start(first_sol) + longint'(frame_lines) * LINE_CYCLES;
    vec_hold_until = tick - 3000;
    wait_row_done(1, 0);
    note($sformatf("block row 0 of frame 1 done %0d cycles before the tick", tick - vec_row_done_cycle));
    while (!finished && cycle < tick && (stream_row(0) < active_lines + PRIME_ROWS
                                         || stream_row(1) < active_lines + PRIME_ROWS)) begin
      @(posedge clk);
    end
    primed = ref_prime_cycle[0] > ref_prime_cycle[1] ? ref_prime_cycle[0] : ref_prime_cycle[1];
    if (cycle >= tick) fail("the references were not primed for frame 1 by its tick");
    else note($sformatf("references primed for frame 1 %0d cycles before the tick", tick - primed));

    // Check that frame 1 starts at that tick
    wait_line_start(1, 0);
    note($sformatf("frame 1 started %0d cycles after frame 0", lane0_sol_cycle[0] - first_sol));
    if (lane0_sol_cycle[0] - first_sol != longint'(frame_lines) * LINE_CYCLES) begin
      fail($sformatf("frame 1 started %0d cycles after frame 0, not at the tick %0d cycles after it",
                     lane0_sol_cycle[0] - first_sol, frame_lines * LINE_CYCLES));
    end
    wait_frame_done(case_frames - 1);
    check_late_lines(case_frames);
    if (late_lines_seen != 0) fail($sformatf("%0d lines were late, the run expects none", late_lines_seen));
    check_standin(0, case_frames - 1);
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  // The vector source sends block row b only from line 8b, so those lines
  // are late. In frame 2 block row 1 stops after word 99 and goes on at line
  // cycle 500 of line 9. Line 9 must render its 100 blocks in place exactly,
  // which is all of lane 0 and the first 40 blocks of lane 1. The row's
  // buffer held frame 0's block row 1 before, with the same settings.
  //
  // That row starts at line 7 instead. The port takes one word in eight
  // cycles and is shut while line 8 reads the late row, so a row begun at
  // line 8 has only about 67 words in place when line 9 starts.
  task automatic run_vec_late_row();
    int slot;
    late_tracking = 1'b1;
    vec_row_from_line = 1'b1;
    vec_hold_lead_lines = 1;
    hold_block_word(2, 1, 100);
    configure(0);
    start_traffic(0, case_frames - 1);
    wait_line_start(2, 9);
    vec_hold_until = line_start(lane0_sol_cycle[0]) + 500;
    slot = (first_line(2) + 9) % LINE_SLOTS;
    if (slot_in_place[slot] != 100) begin
      fail($sformatf("line 9 of frame 2 found %0d block words in place, the run needs 100", slot_in_place[slot]));
    end
    note("block row 1 of frame 2 goes on at line cycle 500 of line 9");
    wait_frame_done(case_frames - 1);
    check_late_lines(case_frames);

    // Late lines read the old words of blocks not yet in place, so the stand-in counts are not fixed
    note("STANDIN_COUNT is not compared, because late lines read blocks that were not in place");
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  // Format changes and BIST restarts with the streams apart

  // Write a register so that its acknowledge falls in a given cycle of a
  // given timer line, then read it back at once
  task automatic write_at(input logic [9:0] address, input int value, input int line, input int line_cycle,
                          input string name);
    longint target;
    int     previous_line;

    // Aim from the line before if the request has to start there
    previous_line = line == 0 ? window_period - 1 : line - 1;
    target = -1;
    while (!finished && target < 0) begin
      if (window_locked && window_timer_line == line && cycle <= window_zero_cycle + longint'(line_cycle) - REG_LEAD) begin
        target = window_zero_cycle + longint'(line_cycle);
      end else if (window_locked && window_timer_line == previous_line) begin
        target = window_zero_cycle + longint'(LINE_CYCLES) + longint'(line_cycle);
      end else begin
        @(posedge clk);
      end
    end
    while (!finished && cycle < target - REG_LEAD) @(posedge clk);
    reg_write(address, 32'(value));
    note($sformatf("%s %0d written, acknowledged in timer line %0d cycle %0d", name, value, line,
                   ack_cycle - target + longint'(line_cycle)));
    if (ack_cycle != target) fail($sformatf("the %s write missed timer line %0d cycle %0d", name, line, line_cycle));
    reg_expect(address, 32'(value), {name, " read back after the write"});
  endtask

  task automatic write_now(input logic [9:0] address, input int value, input string name);
    reg_write(address, 32'(value));
    note($sformatf("%s %0d written", name, value));
    reg_expect(address, 32'(value), {name, " read back after the write"});
  endtask

  // Check that a frame starts the given number of frame periods after the
  // frame before it, which runs the timer with its own FRAME_LINES
  task automatic check_frame_gap(input int frame, input int periods);
    longint expected;
    expected = longint'(periods) * longint'(period_of(frame - 1)) * longint'(LINE_CYCLES);
    if (frame_sol_cycle[frame - 1] < 0 || frame_sol_cycle[frame] < 0) begin
      fail($sformatf("frame %0d or the frame before it never started", frame));
    end else if (frame_sol_cycle[frame] - frame_sol_cycle[frame - 1] != expected) begin
      fail($sformatf("frame %0d started %0d cycles after frame %0d, expected %0d (%0d periods of %0d lines)", frame,
                     frame_sol_cycle[frame] - frame_sol_cycle[frame - 1], frame - 1, expected, periods,
                     period_of(frame - 1)));
    end else begin
      note($sformatf("frame %0d started %0d periods of %0d lines after frame %0d", frame, periods, period_of(frame - 1),
                     frame - 1));
    end
  endtask

  // Read the counters once a frame is done
  task automatic frame_counters(input int frame, input int late);
    logic [31:0] first_errors;
    logic [31:0] late_count;
    wait_frame_done(frame);
    reg_read(ADDR_FIRST_ERRORS, first_errors);
    reg_read(ADDR_LATE_COUNT, late_count);
    note($sformatf("after frame %0d: FIRST_ERRORS 0x%06h, LATE_COUNT %0d", frame, first_errors, late_count));
    if (first_errors !== 32'd0) fail($sformatf("FIRST_ERRORS 0x%08h after frame %0d, expected 0", first_errors, frame));
    if (late_count !== 32'(late)) fail($sformatf("LATE_COUNT %0d after frame %0d, expected %0d", late_count, frame, late));
  endtask

  task automatic report_begun(input string when);
    note($sformatf("%s, the streams had begun frames: prev %0d, next %0d, vec %0d", when, halt_ref_begun[0],
                   halt_ref_begun[1], halt_vec_begun));
  endtask

  // Count the words that a reference stream takes after a BIST halt until
  // its ready first falls, which must be at row 9 of the restart frame
  int take_phase [2];
  int take_from [2];

  always @(negedge clk) begin
    if (judge && !finished && case_loaded) begin
      for (int s = 0; s < 2; s++) begin
        int position;
        int expected;
        position = stream_row(s) * ROW_WORDS + ref_word[s];
        if (take_phase[s] == 1 && halt_expected && ref_ready_w[s] !== 1'b1) begin
          take_phase[s] = 2;
        end else if (take_phase[s] == 2 && ref_ready_w[s] === 1'b1) begin
          take_phase[s] = 3;
          take_from[s] = position;
        end else if (take_phase[s] == 3 && ref_ready_w[s] !== 1'b1) begin
          take_phase[s] = 0;
          expected = (first_line(wait_frame) + PRIME_ROWS) * ROW_WORDS;
          note($sformatf("%s took %0d words after the halt before its ready fell, %0d expected", stream_name(s),
                         position - take_from[s], expected - take_from[s]));
          if (position != expected) begin
            fail($sformatf("%s_ready fell at frame %0d row %0d word %0d, expected at row %0d of frame %0d",
                           stream_name(s), ref_frame[s], ref_row[s], ref_word[s], PRIME_ROWS, wait_frame));
          end
        end
      end
    end
  end

  // Lower the format in the blanking of frame 1, when the vector source,
  // one block row ahead, has sent rows 0 and 1 of frame 2 as far as the
  // buffer takes them, and raise it again in blanking line 17 of frame 3.
  // The writes fall around line decisions, on both sides of cycle 1,494.
  task automatic run_fmt_lower();
    vec_pace_rows = 1;
    configure(0);
    start_traffic(0, case_frames - 1);

    frame_counters(0, 0);
    frame_counters(1, 0);

    // Lower ACTIVE_LINES and then FRAME_LINES for frame 2
    write_at(ADDR_ACTIVE_LINES, lines_in(2), lines_in(1), LINE_DECISION, "ACTIVE_LINES");
    note($sformatf("the vector source had sent %0d of the block rows of frame 2", vec_rows_done - first_block_row(2)));
    write_at(ADDR_FRAME_LINES, period_of(2), lines_in(1) + 1, LINE_DECISION + 1, "FRAME_LINES");
    frame_counters(2, 0);

    // Raise FRAME_LINES and then ACTIVE_LINES for frame 4 in blanking line 17 of frame 3
    wait_line_start(3, lines_in(3) - 1);
    write_at(ADDR_FRAME_LINES, period_of(4), lines_in(3) + 1, 700, "FRAME_LINES");
    write_at(ADDR_ACTIVE_LINES, lines_in(4), lines_in(3) + 1, LINE_DECISION - 1, "ACTIVE_LINES");
    note($sformatf("the vector source had sent %0d of the block rows of frame 4", vec_rows_done - first_block_row(4)));
    frame_counters(3, 0);

    wait_frame_done(case_frames - 1);
    for (int f = 1; f < case_frames; f++) check_frame_gap(f, 1);
    check_lines(first_line(case_frames) * LANES);
    check_standin(0, case_frames - 1);
    check_quiet_counters();
  endtask

  // Write the first frame's format while the timer waits, after the vector
  // source has sent what the buffer takes of frame 0 under another format.
  // Then raise the format just after the tick that starts frame 1 and lower
  // it again a few cycles before the line decision of the tick that ends
  // frame 2.
  task automatic run_fmt_wait();
    reg_write(ADDR_ACTIVE_LINES, 32'(lines_in(2)));
    reg_write(ADDR_FRAME_LINES, 32'(period_of(2)));
    reg_write(ADDR_PHASE, {24'd0, frame_phase(0)});
    reg_write(ADDR_MATTE_SHIFT, {29'd0, frame_shift(0)});
    settings_frame = 0;
    note($sformatf("configured ACTIVE_LINES %0d, FRAME_LINES %0d, PHASE 0x%02h, MATTE_SHIFT %0d", lines_in(2),
                   period_of(2), frame_phase(0), frame_shift(0)));
    ref_hold[0] = 1'b1;
    ref_hold[1] = 1'b1;
    start_traffic(0, case_frames - 1);

    // Let the vector source run alone, then write frame 0's format
    wait_cycles(3000);
    note($sformatf("the vector source has sent %0d block rows while the timer waits", vec_rows_done));
    write_now(ADDR_ACTIVE_LINES, lines_in(0), "ACTIVE_LINES");
    write_now(ADDR_FRAME_LINES, period_of(0), "FRAME_LINES");
    ref_hold[0] = 1'b0;
    ref_hold[1] = 1'b0;

    // Raise the format for frame 2 just after the tick that starts frame 1
    frame_counters(0, 0);
    write_at(ADDR_FRAME_LINES, period_of(2), 0, 3, "FRAME_LINES");
    write_at(ADDR_ACTIVE_LINES, lines_in(2), 0, 20, "ACTIVE_LINES");
    frame_counters(1, 0);

    // Lower it for frame 3 before the tick that ends frame 2
    frame_counters(2, 0);
    write_at(ADDR_ACTIVE_LINES, lines_in(3), period_of(2) - 1, LINE_DECISION - 24, "ACTIVE_LINES");
    write_at(ADDR_FRAME_LINES, period_of(3), period_of(2) - 1, LINE_DECISION - 4, "FRAME_LINES");

    wait_frame_done(case_frames - 1);
    for (int f = 1; f < case_frames; f++) check_frame_gap(f, 1);
    check_lines(first_line(case_frames) * LANES);
    check_standin(0, case_frames - 1);
    check_quiet_counters();
  endtask

  // The previous-frame source stops in line 3 of frame 1 for 22 lines, and
  // the format is raised in line 5. The stream is still in frame 1 at the
  // next tick, so no frame starts there, and frame 1 ends with its own 16
  // rows. Lines 4 to 15 of frame 1 start before row y + 8 is complete.
  task automatic run_fmt_late();
    logic [31:0] data;
    pause_stream = 0;
    pause_line = first_line(1) + 3;
    pause_cycles = 22 * LINE_CYCLES;
    skip_first_line = first_line(1) + 4;
    skip_last_line = first_line(2) - 1;
    configure(0);
    start_traffic(0, case_frames - 1);

    frame_counters(0, 0);
    wait_line_start(1, 3);
    note($sformatf("ref_prev stops in line 3 of frame 1 for 22 lines, lines %0d to %0d of frame 1 are late and not compared",
                   line_in_frame(skip_first_line), line_in_frame(skip_last_line)));
    wait_line_start(1, 5);
    write_at(ADDR_FRAME_LINES, period_of(2), 5, 600, "FRAME_LINES");
    write_at(ADDR_ACTIVE_LINES, lines_in(2), 5, 1200, "ACTIVE_LINES");
    frame_counters(1, skip_last_line - skip_first_line + 1);
    frame_counters(2, skip_last_line - skip_first_line + 1);

    wait_frame_done(case_frames - 1);
    check_frame_gap(1, 1);
    check_frame_gap(2, 2);
    for (int f = 3; f < case_frames; f++) check_frame_gap(f, 1);
    check_lines((first_line(case_frames) - (skip_last_line - skip_first_line + 1)) * LANES);
    check_standin(0, case_frames - 1);
    reg_read(ADDR_LATE_COUNT, data);
    note($sformatf("LATE_COUNT %0d", data));
    if (data !== 32'(skip_last_line - skip_first_line + 1)) begin
      fail($sformatf("LATE_COUNT %0d, expected %0d", data, skip_last_line - skip_first_line + 1));
    end
    reg_expect(ADDR_FIRST_ERRORS, 32'd0, "no early first word");
  endtask

  // Start BIST while the vector stream is a frame or more ahead of the
  // references, and again while the references still discard frames after
  // the first run. Then stop the previous-frame source after a frame and
  // run BIST twice more, so that it falls three frames behind the target.
  task automatic run_bist_apart();
    longint cycles;
    int     restart;
    int     matched;
    int     ahead_frame;
    valid_gaps = 1'b0;
    configure(0);
    start_traffic(0, case_frames - 1);

    // Start the first run in line 10 of frame 0
    wait_line_start(0, 10);
    wait_cycles(300);
    run_bist(1'b0, cycles);
    report_begun("at the first BIST start");
    ahead_frame = halt_ref_begun[0] > halt_ref_begun[1] ? halt_ref_begun[0] : halt_ref_begun[1];
    if (halt_vec_begun <= ahead_frame) fail("the vector stream was not ahead of the references at the first BIST start");
    restart = restart_frame();
    note($sformatf("expecting the restart at frame %0d", restart));
    expect_restart(restart);
    matched = lines_matched[0] + lines_matched[1] + lines_matched[2] + lines_matched[3];

    // Start the second run while the references discard frames
    wait_cycles(3000);
    note($sformatf("sources at frames: prev %0d row %0d, next %0d row %0d, vec %0d block row %0d", ref_frame[0],
                   ref_row[0], ref_frame[1], ref_row[1], vec_frame, vec_row));
    if (ref_frame[0] >= restart || ref_frame[1] >= restart) begin
      fail("a reference source had reached the restart frame before the second BIST start");
    end
    take_phase[0] = 1;
    take_phase[1] = 1;
    run_bist(1'b0, cycles);
    report_begun("at the second BIST start");
    restart = restart_frame();
    note($sformatf("expecting the restart at frame %0d", restart));
    if (restart + 1 >= case_frames) begin
      fail($sformatf("restart frame %0d has no expected results", restart));
      return;
    end
    expect_restart(restart);
    ref_stop_frame[0] = restart + 2;
    wait_frame_done(restart + 1);
    check_frame_gap(restart + 1, 1);
    matched += (lines_in(restart) + lines_in(restart + 1)) * LANES;
    check_lines(matched);

    // Run BIST twice while ref_prev sends nothing of the next frame
    note($sformatf("ref_prev sends nothing of frame %0d", restart + 2));
    wait_cycles(2 * LINE_CYCLES);
    run_bist(1'b0, cycles);
    report_begun("at the third BIST start");
    restart = restart_frame();
    note($sformatf("expecting the restart at frame %0d", restart));
    expect_restart(restart);
    wait_cycles(3000);
    take_phase[0] = 1;
    take_phase[1] = 1;
    run_bist(1'b0, cycles);
    report_begun("at the fourth BIST start");
    restart = restart_frame();
    note($sformatf("expecting the restart at frame %0d, %0d frames past the last that ref_prev has begun", restart,
                   restart - halt_ref_begun[0]));
    if (restart >= case_frames) begin
      fail($sformatf("restart frame %0d has no expected results", restart));
      return;
    end
    expect_restart(restart);
    ref_stop_frame[0] = 1 << 30;
    wait_frame_done(restart);
    matched += lines_in(restart) * LANES;
    check_lines(matched);
    check_quiet_counters();
  endtask

  // Set every bench variable, because gate-level runs start them at random.
  // Each scenario of a run calls this again, so the cycle count and the
  // errors carry over and the watchdog and the error limit start afresh.
  task automatic init_state();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.876;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    swb_in_data = '0;
    swb_in_valid = 1'b0;
    errors_before = errors;
    finished = 1'b0;
    judge = 1'b0;
    watchdog_start = cycle;
    watchdog_limit = 90000;
    request_cycle = 0;
    case_loaded = 1'b0;
    active_lines = 16;
    frame_lines = 20;
    case_frames = 0;
    case_depth = 0;
    block_rows = 2;
    case_formats = 1'b0;
    for (int f = 0; f < FRAME_MAX; f++) begin
      case_active[f] = 0;
      case_period[f] = 0;
    end
    for (int f = 0; f <= FRAME_MAX; f++) begin
      case_base[f] = 0;
      case_first_line[f] = 0;
    end
    order_checks = 1'b0;
    compare_stop_line = 1 << 30;
    settings_wait_line = -1;
    vec_stall_percent = 0;
    prime_stall_percent = 0;
    early_prev_count = 0;
    early_next_count = 0;
    early_vec_count = 0;
    valid_gaps = 1'b0;
    withhold_stream = -1;
    withhold_frame = -1;
    withhold_row = -1;
    late_vec_frame = -1;
    late_vec_row = -1;
    skip_first_line = 1 << 30;
    skip_last_line = -1;
    clear_sweep = 1'b0;
    late_tracking = 1'b0;
    vec_lead_rows = -1;
    vec_row_from_line = 1'b0;
    vec_hold_lead_lines = 0;
    vec_hold_frame = -1;
    vec_hold_row = -1;
    vec_hold_block = -1;
    vec_hold_until = 0;
    ref_pause_stream = -1;
    ref_pause_frame = -1;
    ref_pause_from = 0;
    ref_pause_until = 0;
    pixel_lines = 0;
    partial_pixels = 0;
    late_lines_seen = 0;
    sol_line_cycle = -1;
    for (int i = 0; i < LINE_SLOTS; i++) begin
      slot_line[i] = -1;
      slot_refs_ready[i] = 1'b0;
      slot_in_place[i] = 0;
    end
    reg_lock = 1'b0;
    ack_cycle = 0;
    reset_checks = 0;
    edge_time = 0.0;
    drive_time = -1.0;
    reset_at_1 = 1'b0;
    reset_at_2 = 1'b0;
    req_open = 1'b0;
    req_seen = 1'b0;
    req_seen_cycle = 0;
    swb_random = 32'h1234_5678;
    for (int i = 0; i < 3; i++) begin
      swb_in_history[i] = '0;
      swb_valid_history[i] = 1'b0;
    end
    swb_out_last = '0;
    swb_samples = 0;
    swb_words = 0;
    for (int l = 0; l < LANES; l++) begin
      line_open[l] = 1'b0;
      line_pixels[l] = 0;
      line_crc[l] = '0;
      last_pixel_cycle[l] = 0;
      last_sol_cycle[l] = 0;
      last_sol_global[l] = -1;
      mon_frame[l] = 0;
      mon_line[l] = 0;
      sol_global[l] = -1;
      eol_global[l] = -1;
      lines_matched[l] = 0;
      lines_skipped[l] = 0;
      lane_offset[l] = 0;
      lane_offset_known[l] = 1'b0;
      lines_partial[l] = 0;
      for (int n = 0; n < LANE_PIXELS; n++) line_data[l][n] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      lane0_sol_cycle[i] = 0;
      lane0_sol_line[i] = -1;
      ref_frame[i] = 0;
      ref_row[i] = 0;
      ref_word[i] = 0;
      ref_begun[i] = -1;
      ref_hold[i] = 1'b0;
      ref_holding[i] = 1'b0;
      ref_hold_cycle[i] = 0;
      ref_valid_q[i] = 1'b0;
      ref_first_q[i] = 1'b0;
      ref_data_q[i] = '0;
      ref_junk_q[i] = 1'b0;
      ref_junk_left[i] = 0;
      ref_gap_left[i] = 0;
      ref_gap_word[i] = -1;
      halt_ref_begun[i] = -1;
      ref_prime_cycle[i] = 0;
      wait_on[i] = 1'b0;
      ready_sampled[i] = 1'b0;
    end
    mon_halted = 1'b0;
    mon_restart = 1'b0;
    halt_cycle = 0;
    drained_pixels = 0;
    last_drain_cycle = 0;
    line_period_max = 0;
    line_period_count = 0;
    lateness_reported = 1'b0;
    sources_on = 1'b0;
    last_frame = -1;
    vec_frame = 0;
    vec_row = 0;
    vec_block = 0;
    vec_begun = -1;
    vec_rows_done = 0;
    vec_lead_max = 0;
    vec_last_frame = -1;
    start_line = 0;
    vec_valid_q = 1'b0;
    vec_first_q = 1'b0;
    vec_data_q = '0;
    vec_junk_q = 1'b0;
    vec_junk_left = 0;
    settings_frame = 0;
    stall_random = 32'h9ABC_DEF1;
    halt_expected = 1'b0;
    halt_released = 1'b0;
    halt_from = 0;
    halt_release_cycle = 0;
    halt_vec_begun = -1;
    vec_pause_on = 1'b0;
    vec_pause_block = 0;
    vec_resume_cycle = 0;
    sweep_transfer_cycle = 0;
    sweep_second_cycle = 0;
    vec_row_done_cycle = 0;
    wait_frame = 0;
    window_armed = 1'b0;
    window_locked = 1'b0;
    window_sample = 0;
    window_armed_sample = 0;
    window_line_start = 0;
    window_timer_line = 0;
    window_sol_seen = -1;
    window_sol_at_open = -1;
    windows_checked = 0;
    wait_checks = 0;
    ready_dips = 0;
    wait_dip[0] = 0;
    wait_dip[1] = 0;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < LINE_CYCLES; p++) begin
        window_ready[s][p] = 1'b0;
        window_row[s][p] = -1;
        window_word[s][p] = 0;
      end
    end
    window_period = 20;
    window_zero_cycle = 0;
    vec_pace_rows = -1;
    ref_stop_frame[0] = 1 << 30;
    ref_stop_frame[1] = 1 << 30;
    pause_stream = -1;
    pause_line = 0;
    pause_cycles = 0;
    pause_start = -1;
    for (int f = 0; f < FRAME_MAX; f++) frame_sol_cycle[f] = -1;
    for (int s = 0; s < 2; s++) begin
      take_phase[s] = 0;
      take_from[s] = 0;
    end
    vec_ready_last = -1;
    vec_ready_gap = 0;
    vec_free_run = 0;
    vec_base_row = 0;
    vec_freed_rows = 0;
    vec_free_row = -1;
    vec_free_sample = 0;
    vec_sol_seen = -1;
    vec_read_line = -1;
    vec_read_from = -1;
    vec_read_until = -2;
    vec_early_frame = -1;
    vec_early_sample = 0;
    vec_start_sample = -1;
    for (int i = 0; i < 5; i++) vec_misses[i] = 0;
    vec_port_checks = 0;
  endtask

  // Scenarios

  function automatic int run_index_of(input string name);
    case (name)
      "workload": return 0;
      "bist": return 1;
      "bist_fault": return 2;
      "jumps": return 3;
      "matte": return 4;
      "edges": return 5;
      "ahead": return 6;
      "bist_midline": return 7;
      "reset": return 8;
      "stalls": return 9;
      "regs": return 10;
      "ref_tail": return 11;
      "carry_late": return 12;
      "carry_start": return 13;
      "vec_late_row": return 14;
      "fmt_lower": return 21;
      "fmt_wait": return 22;
      "fmt_late": return 23;
      "bist_apart": return 24;
      default: return -1;
    endcase
  endfunction

  task automatic run_steps(input int run_index);
    case (run_index)
      0: run_workload();
      1: run_bist_test(1'b0);
      2: run_bist_test(1'b1);
      3: run_jumps();
      4: run_matte();
      5: run_frames(case_frames);
      6: run_ahead();
      7: run_bist_midline();
      8: run_reset();
      9: run_stalls();
      10: run_regs();
      11: run_ref_tail();
      12: run_carry_late();
      13: run_carry_start();
      14: run_vec_late_row();
      21: run_fmt_lower();
      22: run_fmt_wait();
      23: run_fmt_late();
      24: run_bist_apart();
      default: ;
    endcase
  endtask

  // Run the scenario named by test_name from an asserted reset to its end
  task automatic run_scenario();
    int run_index;

    // Load the case and set the watchdog
    run_index = run_index_of(test_name);
    if (run_index < 0) begin
      fail({"unknown run '", test_name, "', give +test=NAME"});
      finish_run();
    end else if (run_index != 2) begin
      load_case(run_index);
    end
    if (run_index == 1) watchdog_limit = 130000;
    if (run_index == 4) watchdog_limit = 120000;
    if (run_index == 2) watchdog_limit = 30000;
    if (run_index == 11 || run_index == 12) watchdog_limit = 110000;
    if (run_index == 13 || run_index == 14) watchdog_limit = 130000;
    if (run_index == 21) watchdog_limit = 260000;
    if (run_index == 22) watchdog_limit = 180000;
    if (run_index == 23) watchdog_limit = 220000;
    if (run_index == 24) watchdog_limit = 260000;

    // Hold reset, then release it between edges
    wait_cycles(2);
    judge = 1'b1;
    wait_cycles(6);
    #(period_ns * 1ns / 4.0);
    rst_n = 1'b1;
    wait_cycles(4);

    if (!finished) begin
      order_checks = run_index == 0 || run_index == 3 || run_index == 4 || run_index == 5 || run_index == 6;
      valid_gaps = run_index != 0 && run_index != 2;

      // Keep the sources of the tail, carry and late-row runs free of gaps
      if (run_index >= 11 && run_index <= 14) begin
        order_checks = 1'b1;
        valid_gaps = 1'b0;
      end

      // Stop the steps and the settings writer when the steps end or the
      // scenario is finished early, so that a hung step cannot hold up the
      // next scenario. Both may be inside a register access, and init_state
      // clears the bus and its lock.
      fork
        run_steps(run_index);
        write_settings();
        wait (finished);
      join_any
      disable fork;

      if (lane_offset_known[1] && lane_offset_known[2] && lane_offset_known[3]) begin
        note($sformatf("lanes 1 to 3 start %0d, %0d and %0d cycles after lane 0", lane_offset[1], lane_offset[2],
                       lane_offset[3]));
      end
      note($sformatf("%0d search-window bus words checked", swb_words));
      note($sformatf("%0d cycles of reference ready 0 at a row limit or after a frame's last word", ready_dips));
      note($sformatf("%0d lines checked against the window table, %0d waiting cycles, %0d vector port cycles, %0d reset checks",
                     windows_checked, wait_checks, vec_port_checks, reset_checks));
      if (vec_early_frame >= 0) begin
        fail($sformatf("vec_ready 1 after block row 0 of frame %0d, which never started", vec_early_frame));
      end
      if (vec_misses[0] > 1) note($sformatf("vec_ready came sooner than %0d cycles after the last time %0d times",
                                            VEC_SPACING, vec_misses[0]));
      if (vec_misses[1] > 1) note($sformatf("vec_ready stayed 0 for %0d cycles with a buffer free %0d times",
                                            VEC_SPACING, vec_misses[1]));
      if (vec_misses[2] > 1) note($sformatf("vec_ready rose before the frame start %0d times", vec_misses[2]));
      if (vec_misses[3] > 1) note($sformatf("vec_ready was 1 during the read of a late row in %0d cycles",
                                            vec_misses[3]));
      if (vec_misses[4] > 1) note($sformatf("vec_ready was 1 with four block rows held in %0d cycles", vec_misses[4]));
    end
    finish_run();
  endtask

  // Main sequence
  initial begin
    string scenarios [8];

    // Power up with reset asserted and every input defined
    cycle = 0;
    errors = 0;
    more_scenarios = 1'b0;
    init_state();

    if (!$value$plusargs("test=%s", run_name)) run_name = "";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    $display("[0] %s: period %0.3f ns", run_name, period_ns);
    if (run_name != "streams") begin
      test_name = run_name;
      run_scenario();
    end else begin

      // Run the stream scenarios one after another, each from its own reset
      scenarios = '{"ref_tail", "carry_late", "carry_start", "vec_late_row", "fmt_lower", "fmt_wait", "fmt_late",
                    "bist_apart"};
      foreach (scenarios[i]) begin
        if (i > 0) begin
          @(posedge clk);
          #(period_ns * 1ns / 4.0);
          init_state();
          rst_n = 1'b0;
        end
        more_scenarios = i < $size(scenarios) - 1;
        test_name = scenarios[i];
        $display("[%0d] %s: scenario %0d of %0d starts from reset", cycle, test_name, i + 1, $size(scenarios));
        run_scenario();
        $display("[%0d] %s: %0d errors", cycle, test_name, errors - errors_before);
      end
    end
  end

endmodule
