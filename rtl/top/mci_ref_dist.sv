// Reference distributor and line timer

module mci_ref_dist
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Reference ports
  input  logic [63:0] ref_prev_data,
  input  logic        ref_prev_first,
  input  logic        ref_prev_valid,
  output logic        ref_prev_ready,
  input  logic [63:0] ref_next_data,
  input  logic        ref_next_first,
  input  logic        ref_next_valid,
  output logic        ref_next_ready,

  // Configuration as written, and the copy that the frame in progress uses
  input  logic [10:0] active_lines,
  input  logic [10:0] frame_lines,
  output logic [10:0] frame_active_lines,

  // BIST halt and restart
  input  logic        halt,
  input  logic        restart,

  // Vector buffer
  input  logic [3:0]  vec_frame_count,
  input  logic        vec_primed,
  input  logic        vec_late,
  input  logic [74:0] line_settings,
  output logic [3:0]  restart_target,
  output logic        dist_soon,
  output logic        dist_arm,
  output logic        block_row_free,

  // Status and events
  output logic        frame_start,
  output logic        rendering,
  output logic        late_line,
  output logic [1:0]  early_first,

  // Link fields
  output logic [84:0] link_prev,
  output logic [84:0] link_next,
  output logic [97:0] link_line
);

  // Plan after the last write of the window has been counted, arm the distributor so that
  // its first read reaches the bank at cycle 1499 and the word meets the line start on the link
  localparam logic [10:0] CYCLE_PLAN = 11'd1494;
  localparam logic [10:0] CYCLE_ARM = 11'd1497;
  localparam logic [10:0] CYCLE_LAST = 11'(LINE_CYCLES - 1);
  localparam logic [10:0] CYCLE_FREE = 11'd1000;

  logic        running;
  logic [10:0] cycle;
  logic [10:0] line;
  logic        line_active;
  logic [10:0] line_need_row;
  logic [10:0] next_line;
  logic        next_tick;
  logic        next_rendering;
  logic        next_active;
  logic [10:0] next_need_row;
  logic        primed;
  logic [10:0] frame_frame_lines;
  logic [10:0] frame_last_row;
  logic [10:0] next_limit_row;
  logic [10:0] line_limit_row;
  logic        start_pending;
  logic        window_next;
  logic        limit_active_next;
  logic [10:0] limit_row_next;
  logic        prev_primed;
  logic        next_primed;
  logic        prev_late;
  logic        next_late;
  logic [3:0]  prev_count;
  logic [3:0]  next_count;
  logic [3:0]  ahead;
  logic [3:0]  gap;

  // Start the timer once the first frame is primed
  assign primed = prev_primed && next_primed && vec_primed && !halt;

  // Run the line and frame timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= CYCLE_PLAN - 11'd1;
      line <= '0;
      rendering <= 1'b0;
      line_active <= 1'b0;
      line_need_row <= '0;
      line_limit_row <= '0;
    end else if (halt || restart) begin
      running <= 1'b0;
      cycle <= CYCLE_PLAN - 11'd1;
      rendering <= 1'b0;
      line_active <= 1'b0;
    end else if (!running) begin
      line <= frame_lines - 11'd1;
      running <= primed;
    end else if (cycle == CYCLE_LAST) begin
      cycle <= '0;
      line <= next_line;
      rendering <= next_rendering;
      line_active <= next_active;
      line_need_row <= next_need_row;
      line_limit_row <= next_limit_row;
    end else begin
      cycle <= cycle + 11'd1;
    end
  end

  // Copy ACTIVE_LINES and FRAME_LINES for each frame
  // The copy loads only when a frame starts or while the timer waits, when every stream is in the
  // frame that starts next and none can reach its end, so each stream ends its frame on its own values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_lines <= 11'd1080;
      frame_frame_lines <= 11'd1125;
      frame_last_row <= 11'd1079;
    end else if (!running || frame_start) begin
      frame_active_lines <= active_lines;
      frame_frame_lines <= frame_lines;
      frame_last_row <= active_lines - 11'd1;
    end
  end

  // Plan the next line a few cycles ahead of its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line <= '0;
      next_tick <= 1'b0;
      next_rendering <= 1'b0;
      next_active <= 1'b0;
      next_need_row <= '0;
      next_limit_row <= '0;
    end else if (running && (cycle == CYCLE_PLAN)) begin
      if (line >= frame_frame_lines - 11'd1) begin
        next_line <= '0;
        next_tick <= 1'b1;
        next_rendering <= primed;
        next_active <= primed;
        next_need_row <= 11'(PRIME_ROWS);
        next_limit_row <= 11'(PRIME_ROWS);
      end else begin
        next_line <= line + 11'd1;
        next_tick <= 1'b0;
        next_rendering <= rendering;
        next_active <= rendering && (line + 11'd1 < frame_active_lines);
        next_need_row <= line + 11'(PRIME_ROWS + 1);
        next_limit_row <= (line + 11'(PRIME_ROWS + 1) < frame_last_row) ? line + 11'(PRIME_ROWS + 1) : frame_last_row;
      end
    end
  end

  // Mark line events
  assign frame_start = running && (cycle == CYCLE_LAST) && next_tick && next_rendering;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_soon <= 1'b0;
      dist_arm <= 1'b0;
      block_row_free <= 1'b0;
      start_pending <= 1'b0;
      late_line <= 1'b0;
    end else begin
      dist_soon <= running && !halt && (cycle > CYCLE_PLAN) && (cycle < CYCLE_ARM) && next_active;
      dist_arm <= running && !halt && (cycle == CYCLE_ARM) && next_active;
      block_row_free <= running && !halt && (cycle == CYCLE_FREE) && line_active && (line[2:0] == 3'd7);
      start_pending <= running && !halt && (cycle == 11'd0) && line_active;
      late_line <= running && !halt && (cycle == CYCLE_LAST) && next_active && (prev_late || next_late || vec_late);
    end
  end

  // Open the write windows, one cycle ahead of the ready flops
  always_comb begin
    if (!running) begin
      window_next = 1'b1;
      limit_active_next = 1'b0;
      limit_row_next = line_limit_row;
    end else if (cycle == CYCLE_LAST) begin
      window_next = !next_active;
      limit_active_next = next_active;
      limit_row_next = next_limit_row;
    end else begin
      window_next = (cycle < 11'(WRITE_CLOSE - 1)) && (!line_active || (cycle >= 11'(WRITE_OPEN - 1)));
      limit_active_next = line_active;
      limit_row_next = line_limit_row;
    end
  end

  // Reference streams
  mci_ref_stream u_prev (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(ref_prev_data),
    .in_first(ref_prev_first),
    .in_valid(ref_prev_valid),
    .in_ready(ref_prev_ready),
    .last_row(frame_last_row),
    .halt(halt),
    .window_next(window_next),
    .limit_active_next(limit_active_next),
    .limit_row_next(limit_row_next),
    .line_active(line_active),
    .line_need_row(next_need_row),
    .frame_start(frame_start),
    .restart(restart),
    .restart_target(restart_target),
    .frame_count(prev_count),
    .primed(prev_primed),
    .late(prev_late),
    .early_first(early_first[0]),
    .link(link_prev)
  );

  mci_ref_stream u_next (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(ref_next_data),
    .in_first(ref_next_first),
    .in_valid(ref_next_valid),
    .in_ready(ref_next_ready),
    .last_row(frame_last_row),
    .halt(halt),
    .window_next(window_next),
    .limit_active_next(limit_active_next),
    .limit_row_next(limit_row_next),
    .line_active(line_active),
    .line_need_row(next_need_row),
    .frame_start(frame_start),
    .restart(restart),
    .restart_target(restart_target),
    .frame_count(next_count),
    .primed(next_primed),
    .late(next_late),
    .early_first(early_first[1]),
    .link(link_next)
  );

  // Restart one frame past the stream furthest ahead
  // Streams drift apart by at most one frame per BIST run while a source sends no first word,
  // so a gap of up to seven frames is read as ahead.
  always_comb begin
    ahead = prev_count;
    gap = next_count - ahead;
    if ((gap != 4'd0) && !gap[3]) begin
      ahead = next_count;
    end
    gap = vec_frame_count - ahead;
    if ((gap != 4'd0) && !gap[3]) begin
      ahead = vec_frame_count;
    end
  end

  assign restart_target = ahead + 4'd1;

  // Send the line start with the settings of its block row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_line <= '0;
    end else begin
      link_line[0] <= start_pending && !halt;
      if (start_pending) begin
        link_line[F_LINE_Y - F_LINE_VALID +: 11] <= line;
        link_line[F_LINE_LAST - F_LINE_VALID +: 11] <= frame_last_row;
        link_line[F_LINE_PHASE - F_LINE_VALID +: 75] <= line_settings;
      end
    end
  end

endmodule
