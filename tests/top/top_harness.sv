// Top-level development harness

`timescale 1ns/1ps

module top_harness
  import mci_pkg::*;
;

  localparam int ACTIVE = 16;
  localparam int FRAME = 20;
  localparam logic [7:0] PHASE_SET = 8'h40;
  localparam logic [2:0] SHIFT_SET = 3'd3;
  localparam int LINK_DELAY = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  ref_data [2];
  logic         ref_first [2];
  logic         ref_valid [2];
  logic         ref_ready [2];
  logic [47:0]  vec_data;
  logic         vec_first;
  logic         vec_valid;
  logic         vec_ready;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  pix_data [4];
  logic         pix_valid [4];
  logic         pix_sol [4];
  logic         pix_eol [4];
  logic [255:0] swb_in_data = '0;
  logic         swb_in_valid = 1'b0;
  logic [255:0] swb_out_data;
  logic         swb_out_valid;
  logic [15:0]  scan_out;

  longint cycle = 0;
  int     errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mci_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_prev_data(ref_data[0]),
    .ref_prev_first(ref_first[0]),
    .ref_prev_valid(ref_valid[0]),
    .ref_prev_ready(ref_ready[0]),
    .ref_next_data(ref_data[1]),
    .ref_next_first(ref_first[1]),
    .ref_next_valid(ref_valid[1]),
    .ref_next_ready(ref_ready[1]),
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
    .pix0_data(pix_data[0]),
    .pix0_valid(pix_valid[0]),
    .pix0_sol(pix_sol[0]),
    .pix0_eol(pix_eol[0]),
    .pix1_data(pix_data[1]),
    .pix1_valid(pix_valid[1]),
    .pix1_sol(pix_sol[1]),
    .pix1_eol(pix_eol[1]),
    .pix2_data(pix_data[2]),
    .pix2_valid(pix_valid[2]),
    .pix2_sol(pix_sol[2]),
    .pix2_eol(pix_eol[2]),
    .pix3_data(pix_data[3]),
    .pix3_valid(pix_valid[3]),
    .pix3_sol(pix_sol[3]),
    .pix3_eol(pix_eol[3]),
    .swb_in_data(swb_in_data),
    .swb_in_valid(swb_in_valid),
    .swb_out_data(swb_out_data),
    .swb_out_valid(swb_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Report a mismatch
  task automatic fail(input string text);
    errors++;
    $display("FAIL %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("RESULT FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  // Stimulus patterns
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [63:0] ref_word(input int tag, input int row, input int word);
    return {8'(tag), 11'(row), 9'(word), 4'hA, mix(32'(tag * 1000003 + row * 4099 + word))};
  endfunction

  function automatic logic [47:0] block_word(input int tag, input int block_row, input int block);
    logic [31:0] h;
    h = mix(32'(tag * 7919 + block_row * 257 + block));
    return {4'h5, h[7:0], h[31:8], 4'(tag), 8'(block)};
  endfunction

  // Carry-in of lane n for a block row, the matte recursion over the row
  function automatic logic [15:0] carry_model(input int tag, input int block_row, input int shift, input int lane);
    logic [47:0] word;
    int m;
    int s;
    word = block_word(tag, block_row, 0);
    m = int'(word[43:36]) << 8;
    if (lane == 0) return 16'(m);
    for (int x = 0; x < 480 * lane; x++) begin
      word = block_word(tag, block_row, x >> 3);
      s = int'(word[43:36]) << 8;
      m = m + ((s - m) >>> shift);
    end
    return 16'(m);
  endfunction

  // Register master, driving and sampling at the falling edge to stay clear of the DUT's own edge
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] result, output int latency);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 16) begin
        fail($sformatf("no acknowledge for 0x%03h", address));
        break;
      end
    end
    latency = waited;
    result = reg_rdata;
    @(posedge clk);
    reg_req <= 1'b0;
    reg_we <= 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int latency;
    reg_access(1'b1, address, data, unused, latency);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    int latency;
    reg_access(1'b0, address, 32'd0, data, latency);
    if (data !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
    if (latency != 2) fail($sformatf("%s: acknowledge after %0d cycles, expected 2", what, latency));
  endtask

  // Acknowledge rules
  always @(negedge clk) begin
    if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack without reg_req");
    if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) fail("reg_rdata without reg_ack");
  end

  // Search-window bus traffic and its three-edge check through reset
  logic [255:0] swb_history [3];
  logic         swb_valid_history [3];
  logic [255:0] swb_last;
  longint       swb_words = 0;

  logic         swb_next_valid;
  logic [255:0] swb_next_data;

  always @(negedge clk) begin
    logic [31:0] r;
    r = mix(32'(cycle));
    if (cycle > 4) begin
      if (swb_out_valid !== swb_valid_history[2]) fail("search-window valid not delayed by three edges");
      if (swb_valid_history[2] && swb_out_data !== swb_history[2]) fail("search-window data not delayed by three edges");
      if (!swb_valid_history[2] && swb_out_data !== swb_last) fail("search-window data changed without valid");
      if (swb_valid_history[2]) swb_words++;
    end
    if (swb_valid_history[2]) swb_last = swb_history[2];
    swb_history[2] = swb_history[1];
    swb_history[1] = swb_history[0];
    swb_history[0] = swb_in_data;
    swb_valid_history[2] = swb_valid_history[1];
    swb_valid_history[1] = swb_valid_history[0];
    swb_valid_history[0] = swb_in_valid;
    swb_next_valid = r[0] | r[1];
    swb_next_data = {8{mix(r)}};
  end

  always @(posedge clk) begin
    swb_in_valid <= swb_next_valid;
    swb_in_data <= swb_next_data;
  end

  // Reference and vector sources, restarted together after reset
  bit sources_on = 1'b0;
  int ref_tag [2];
  int ref_row [2];
  int ref_position [2];
  int vec_tag;
  int vec_row;
  int vec_block;

  task automatic restart_sources(input int frame);
    for (int s = 0; s < 2; s++) begin
      ref_tag[s] = frame + s;
      ref_row[s] = 0;
      ref_position[s] = 0;
    end
    vec_tag = frame;
    vec_row = 0;
    vec_block = 0;
  endtask

  logic [63:0] ref_data_next [2];
  logic        ref_first_next [2];
  logic        ref_valid_next [2];
  logic [47:0] vec_data_next;
  logic        vec_first_next;
  logic        vec_valid_next;

  // Decide the next offer in mid-cycle and present it at the rising edge
  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (sources_on && ref_valid[s] && ref_ready[s]) begin
        ref_position[s]++;
        if (ref_position[s] == 480) begin
          ref_position[s] = 0;
          ref_row[s]++;
          if (ref_row[s] == ACTIVE) begin
            ref_row[s] = 0;
            ref_tag[s]++;
          end
        end
      end
      ref_valid_next[s] = sources_on;
      ref_data_next[s] = ref_word(ref_tag[s], ref_row[s], ref_position[s]);
      ref_first_next[s] = sources_on && (ref_row[s] == 0) && (ref_position[s] == 0);
    end
    if (sources_on && vec_valid && vec_ready) begin
      vec_block++;
      if (vec_block == 240) begin
        vec_block = 0;
        vec_row++;
        if (vec_row == ACTIVE / 8) begin
          vec_row = 0;
          vec_tag++;
        end
      end
    end
    vec_valid_next = sources_on;
    vec_data_next = block_word(vec_tag, vec_row, vec_block);
    vec_first_next = sources_on && (vec_row == 0) && (vec_block == 0);
  end

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      ref_valid[s] <= ref_valid_next[s];
      ref_data[s] <= ref_data_next[s];
      ref_first[s] <= ref_first_next[s];
    end
    vec_valid <= vec_valid_next;
    vec_data <= vec_data_next;
    vec_first <= vec_first_next;
  end

  // Readies stay low in reset
  always @(negedge clk) begin
    if (!rst_n || !dut.reset_n) begin
      if (ref_ready[0] || ref_ready[1] || vec_ready) fail("ready while in reset");
      if (reg_ack) fail("acknowledge while in reset");
    end
  end

  // Link monitor: line starts, reference words and block words
  bit     timing_known = 1'b0;
  longint line_zero;
  longint lane_start [4];
  int     line_y;
  int     line_count = 0;
  int     carry_checked = 0;
  int     vec_seen [4];
  int     vec_checked = 0;
  int     ref_checked = 0;
  int     render_tag;
  int     link_tag [2];
  int     link_row [2];
  int     link_word [2];
  int     window_checked = 0;

  always @(negedge clk) begin
    logic [FWD_W-1:0] link;
    link = dut.fwd[0];
    if (!dut.reset_n || dut.halt) begin
      timing_known = 1'b0;
      for (int s = 0; s < 2; s++) link_tag[s] = -1;
    end

    // Line start at lane 0
    if (link[F_LINE_VALID]) begin
      int y;
      y = int'(link[F_LINE_Y +: 11]);
      if (timing_known) begin
        longint gap;
        gap = cycle - LINK_DELAY - line_zero;
        if (gap % 1500 != 0) begin
          fail($sformatf("line start %0d cycles after the previous one", gap));
        end
        if (y != 0 && gap != 1500) fail($sformatf("line %0d started %0d cycles after line %0d", y, gap, line_y));
        if (y != 0 && y != line_y + 1) fail($sformatf("line %0d follows line %0d", y, line_y));
      end
      if (y == 0) render_tag = link_tag[0];
      if (link_tag[1] != render_tag + 1) fail($sformatf("next-frame tag %0d for rendered frame %0d", link_tag[1], render_tag));
      timing_known = 1'b1;
      line_zero = cycle - LINK_DELAY;
      line_y = y;
      line_count++;
      if (link[F_LINE_LAST +: 11] != 11'(ACTIVE - 1)) fail("line start carries a wrong last row");
      if (link[F_LINE_PHASE +: 8] != PHASE_SET) fail("line start carries a wrong phase");
      if (link[F_LINE_SHIFT +: 3] != SHIFT_SET) fail("line start carries a wrong shift");
      for (int n = 0; n < 4; n++) begin
        logic [15:0] expected;
        expected = carry_model(render_tag, y >> 3, int'(SHIFT_SET), n);
        if (link[F_LINE_CARRY + 16 * n +: 16] != expected) begin
          fail($sformatf("line %0d lane %0d carry-in 0x%04h, model 0x%04h", y, n,
                         link[F_LINE_CARRY + 16 * n +: 16], expected));
        end
        carry_checked++;
      end
    end

    // Reference words in row order, inside their write window
    for (int s = 0; s < 2; s++) begin
      int base;
      base = (s == 0) ? F_RP_VALID : F_RN_VALID;
      if (link[base]) begin
        int row;
        int word;
        logic [63:0] data;
        row = int'(link[base + 1 +: 11]);
        word = int'(link[base + 12 +: 9]);
        data = link[base + 21 +: 64];
        if (row == 0 && word == 0) begin
          link_tag[s] = int'(data[63:56]);
        end else if (link_tag[s] >= 0 && !(row == link_row[s] && word == link_word[s] + 1)
                     && !(row == link_row[s] + 1 && word == 0 && link_word[s] == 479)) begin
          fail($sformatf("stream %0d sent row %0d word %0d after row %0d word %0d", s, row, word, link_row[s], link_word[s]));
        end
        if (link_tag[s] >= 0 && data != ref_word(link_tag[s], row, word)) begin
          fail($sformatf("stream %0d row %0d word %0d carries wrong data", s, row, word));
        end
        link_row[s] = row;
        link_word[s] = word;
        ref_checked++;
      end
    end

    // Block words reach lane j at 16b + 4j after its own line start
    for (int j = 0; j < 4; j++) begin
      logic [FWD_W-1:0] lane_link;
      lane_link = dut.fwd[j];
      if (lane_link[F_LINE_VALID]) begin
        lane_start[j] = cycle;
        vec_seen[j] = 0;
      end
      if (lane_link[F_VEC_VALID] && lane_link[F_VEC_LANE +: 2] == 2'(j)) begin
        longint expected_time;
        logic [47:0] expected_word;
        expected_time = lane_start[j] + 16 * vec_seen[j] + 4 * j;
        expected_word = block_word(render_tag, line_y >> 3, 60 * j + vec_seen[j]);
        if (cycle != expected_time) fail($sformatf("lane %0d block %0d at %0d, expected %0d", j, vec_seen[j], cycle, expected_time));
        if (lane_link[F_VEC_DATA +: 48] != expected_word) begin
          fail($sformatf("lane %0d line %0d block %0d word 0x%012h, expected 0x%012h", j, line_y, vec_seen[j],
                         lane_link[F_VEC_DATA +: 48], expected_word));
        end
        vec_seen[j]++;
        vec_checked++;
      end
    end
  end

  // Readies only inside the write windows while the timer runs
  always @(negedge clk) begin
    if (timing_known && dut.reset_n && !dut.halt) begin
      longint since;
      int line_cycle;
      since = cycle - line_zero;
      line_cycle = int'(since % 1500);
      for (int s = 0; s < 2; s++) begin
        if (ref_ready[s]) begin
          if (line_cycle > 1489) fail($sformatf("stream %0d ready at line cycle %0d", s, line_cycle));
          if (since < 1500 && line_cycle < 1010) fail($sformatf("stream %0d ready at cycle %0d of an active line", s, line_cycle));
          window_checked++;
        end
      end
    end
  end

  // Test sequence
  logic [31:0] value;
  int          latency;
  longint      bist_start;
  longint      bist_cycles;
  longint      clean_bist_cycles;
  longint      done_cycle;
  int          line_mark;

  task automatic wait_lines(input int count);
    int target;
    target = line_count + count;
    while (line_count < target) begin
      @(posedge clk);
      if (cycle > 2000000) begin
        fail("timeout waiting for line starts");
        break;
      end
    end
  endtask

  task automatic run_bist(input logic [31:0] expected_fail);
    bist_start = cycle;
    reg_write(REG_BIST_CTRL, 32'd1);
    reg_expect(REG_STATUS, 32'h2, "halt in force");
    repeat (20) @(posedge clk);
    if (ref_ready[0] || ref_ready[1] || vec_ready) fail("ready during the halt");
    value = 0;
    while (value[1] !== 1'b1) begin
      int l;
      reg_access(1'b0, REG_BIST_STATUS, 32'd0, value, l);
      if (cycle - bist_start > 30000) begin
        fail("BIST not done");
        break;
      end
    end
    bist_cycles = cycle - bist_start;
    $display("harness: BIST done, BIST_STATUS 0x%0h after %0d cycles (done flag at %0d)", value, bist_cycles,
             done_cycle - bist_start);
    if (value !== ((expected_fail != 0) ? 32'h6 : 32'h2)) fail($sformatf("BIST_STATUS 0x%08h", value));
    reg_expect(REG_BIST_FAIL, expected_fail, "BIST_FAIL");
  endtask

  // Clear one word of u_vrow1 after the march has written ones there, so that r1 reads it wrong
  task automatic plant_fault();
    while (!(dut.u_bist_seq.element == 3'd2 && dut.u_bist_seq.address == 10'd100)) @(posedge clk);
    @(negedge clk);
    dut.u_vec_buffer.u_vrow1.g_size.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200] = 48'd0;
    $display("harness: word 200 of u_vrow1 cleared during March element 2");
  endtask

  // Note when the done flag rises
  logic done_seen = 1'b0;

  always @(negedge clk) begin
    if (dut.bist_done && !done_seen) done_cycle = cycle;
    done_seen = dut.bist_done;
  end

  initial begin
    $display("harness: reset");
    restart_sources(0);
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);

    // Registers after reset
    $display("harness: register checks");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_PHASE, 32'h80, "PHASE reset");
    reg_expect(REG_MATTE_SHIFT, 32'd2, "MATTE_SHIFT reset");
    reg_expect(REG_ACTIVE_LINES, 32'd1080, "ACTIVE_LINES reset");
    reg_expect(REG_FRAME_LINES, 32'd1125, "FRAME_LINES reset");
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS reset");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_write(10'h3FF, 32'h1234_5678);
    reg_expect(10'h3FF, 32'd0, "unlisted address");
    reg_write(REG_PHASE, 32'hFFFF_FF00 | 32'(PHASE_SET));
    reg_write(REG_MATTE_SHIFT, 32'(SHIFT_SET));
    reg_write(REG_ACTIVE_LINES, 32'(ACTIVE));
    reg_write(REG_FRAME_LINES, 32'(FRAME));
    reg_expect(REG_PHASE, 32'(PHASE_SET), "PHASE");
    reg_expect(REG_MATTE_SHIFT, 32'(SHIFT_SET), "MATTE_SHIFT");
    reg_expect(REG_ACTIVE_LINES, 32'(ACTIVE), "ACTIVE_LINES");
    reg_expect(REG_FRAME_LINES, 32'(FRAME), "FRAME_LINES");

    // Two frames of traffic
    $display("harness: traffic");
    sources_on = 1'b1;
    wait_lines(2 * ACTIVE + 3);
    reg_expect(REG_STATUS, 32'h1, "rendering");
    reg_expect(REG_LATE_COUNT, 32'd0, "no late line");
    reg_expect(REG_FIRST_ERRORS, 32'd0, "no early first");
    $display("harness: %0d lines, %0d carry-ins, %0d block words, %0d reference words checked", line_count,
             carry_checked, vec_checked, ref_checked);

    // Stand-in counter read and clear
    reg_write(REG_STANDIN_BASE + 10'd2, 32'd0);
    reg_access(1'b0, REG_STANDIN_BASE + 10'd2, 32'd0, value, latency);
    $display("harness: STANDIN_COUNT2 reads %0d after its clear", value);

    // BIST in the middle of a line
    $display("harness: BIST during traffic");
    while (!(timing_known && ((cycle - line_zero) % 1500 == 400))) @(posedge clk);
    run_bist(32'd0);
    clean_bist_cycles = bist_cycles;
    line_mark = line_count;
    wait_lines(ACTIVE + 2);
    $display("harness: traffic resumed, %0d lines since BIST", line_count - line_mark);
    reg_expect(REG_LATE_COUNT, 32'd0, "no late line after BIST");

    // Reset alone in mid-traffic, sources restart at a new frame
    $display("harness: reset during traffic");
    while (!(timing_known && ((cycle - line_zero) % 1500 == 1200))) @(posedge clk);
    rst_n <= 1'b0;
    sources_on = 1'b0;
    repeat (5) @(posedge clk);
    restart_sources(vec_tag + 2);
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    reg_expect(REG_ACTIVE_LINES, 32'd1080, "ACTIVE_LINES after reset");
    reg_write(REG_PHASE, 32'(PHASE_SET));
    reg_write(REG_MATTE_SHIFT, 32'(SHIFT_SET));
    reg_write(REG_ACTIVE_LINES, 32'(ACTIVE));
    reg_write(REG_FRAME_LINES, 32'(FRAME));
    sources_on = 1'b1;
    line_mark = line_count;
    wait_lines(ACTIVE + 2);
    $display("harness: traffic resumed, %0d lines since reset", line_count - line_mark);
    reg_expect(REG_LATE_COUNT, 32'd0, "no late line after reset");

    // BIST with a planted fault in a vector row SRAM
    $display("harness: BIST with a fault in u_vrow1");
    fork
      plant_fault();
    join_none
    run_bist(32'h2_0000);
    line_mark = line_count;
    wait_lines(ACTIVE + 2);
    $display("harness: traffic resumed, %0d lines since BIST", line_count - line_mark);

    $display("harness: %0d lines, %0d carry-ins, %0d block words, %0d reference words, %0d ready cycles, %0d bus words checked",
             line_count, carry_checked, vec_checked, ref_checked, window_checked, swb_words);
    $display("FIGURE bist_cycles %0d", clean_bist_cycles);
    if (errors == 0) $display("RESULT PASS");
    else $display("RESULT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
