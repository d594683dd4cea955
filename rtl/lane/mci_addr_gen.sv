// Source positions and read scheduler

module mci_addr_gen
  import mci_pkg::*;
#(
  parameter int DEPTH = 2,
  localparam int INDEX_W = (DEPTH > 2) ? 2 : 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                lane_id,
  input  logic                      line_start,
  input  logic                      flush,
  input  logic [10:0]               y,
  input  logic [10:0]               last_row,
  input  logic [7:0]                phase,
  input  logic                      issue_valid,
  input  logic                      issue_layer,
  input  logic [8:0]                issue_pixel,
  input  logic signed [9:0]         vx,
  input  logic signed [7:0]         vy,
  input  logic [1:0]                occ,
  input  logic                      fetch_enable,
  output logic [3:0]                read_en,
  output logic [3:0][9:0]           read_addr,
  output logic [3:0]                fill_en,
  output logic                      fill_layer,
  output logic [3:0][INDEX_W-1:0]   fill_index,
  output logic                      gather_valid,
  output logic                      gather_layer,
  output logic [3:0][INDEX_W-1:0]   first_index,
  output logic [3:0][INDEX_W-1:0]   second_index,
  output logic [3:0]                two_words,
  output logic [3:0]                stand_in,
  output logic [1:0]                tap_odd,
  output logic [1:0][3:0]           tap_fx,
  output logic [1:0][3:0]           tap_fc,
  output logic [1:0][3:0]           tap_fy,
  output logic [1:0]                tap_row_odd,
  output logic                      chroma_odd,
  output logic [1:0]                gather_occ,
  output logic [3:0]                miss_count_en
);

  localparam int XS_MAX = 16 * (PIXELS_PER_ROW - 1);
  localparam int XC_MAX = 16 * (PIXELS_PER_ROW - 2);
  localparam int RECORDS = 5;

  // Ring arithmetic modulo the gather depth
  function automatic logic [INDEX_W-1:0] ring_inc(input logic [INDEX_W-1:0] value);
    return (value == INDEX_W'(DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  function automatic logic [INDEX_W-1:0] ring_dec(input logic [INDEX_W-1:0] value);
    return (value == '0) ? INDEX_W'(DEPTH - 1) : value - 1'b1;
  endfunction

  // Clamp helper for signed values
  function automatic logic signed [15:0] clamp(input logic signed [15:0] value, input logic signed [15:0] low,
                                               input logic signed [15:0] high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Position pipeline

  logic                      p1_valid;
  logic                      p1_layer;
  logic [10:0]               p1_x;
  logic [1:0]                p1_occ;
  logic signed [9:0]         p1_vx;
  logic signed [7:0]         p1_vy;
  logic signed [17:0]        p1_ax;
  logic signed [15:0]        p1_ay;

  logic                      p2_valid;
  logic                      p2_layer;
  logic [10:0]               p2_x;
  logic [1:0]                p2_occ;
  logic signed [11:0]        p2_round_prev_x;
  logic signed [11:0]        p2_round_next_x;
  logic signed [9:0]         p2_round_prev_y;
  logic signed [9:0]         p2_round_next_y;

  logic                      p3_valid;
  logic                      p3_layer;
  logic [10:0]               p3_x;
  logic [1:0]                p3_occ;
  logic [1:0][8:0]           p3_dx;
  logic [1:0][7:0]           p3_dy;

  logic                      p4_valid;
  logic                      p4_layer;
  logic                      p4_odd;
  logic [1:0]                p4_occ;
  logic [1:0][14:0]          p4_xs;
  logic [1:0][14:0]          p4_ys;

  logic                      p5_valid;
  logic                      p5_layer;
  logic                      p5_odd;
  logic [1:0]                p5_occ;
  logic [3:0][9:0]           p5_addr;
  logic [3:0]                p5_two;
  logic [1:0]                p5_tap_odd;
  logic [1:0][3:0]           p5_fx;
  logic [1:0][3:0]           p5_fc;
  logic [1:0][3:0]           p5_fy;
  logic [1:0]                p5_row_odd;

  logic signed [17:0]        next_x_product;
  logic signed [16:0]        next_y_product;
  logic [10:0]               lane_base;
  logic [1:0][14:0]          xs;
  logic [1:0][14:0]          ys;
  logic [1:0][14:0]          xc;
  logic [1:0][6:0]           column;
  logic [1:0][10:0]          source_row;

  // Multiply both vector components by the phase
  assign lane_base = 11'(LANE_PIXELS * lane_id);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    p1_layer <= issue_layer;
    p1_x <= lane_base + 11'(issue_pixel);
    p1_occ <= occ;
    p1_vx <= vx;
    p1_vy <= vy;
    p1_ax <= $signed({1'b0, phase}) * vx;
    p1_ay <= $signed({1'b0, phase}) * vy;
  end

  // Round the displacements of both frames, using (256 - a) * v = 256 * v - a * v
  assign next_x_product = (18'(p1_vx) <<< 8) - p1_ax;
  assign next_y_product = (17'(p1_vy) <<< 8) - 17'(p1_ay);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    p2_layer <= p1_layer;
    p2_x <= p1_x;
    p2_occ <= p1_occ;
    p2_round_prev_x <= 12'((p1_ax + 18'sd32) >>> 6);
    p2_round_next_x <= 12'((next_x_product + 18'sd32) >>> 6);
    p2_round_prev_y <= 10'((17'(p1_ay) + 17'sd32) >>> 6);
    p2_round_next_y <= 10'((next_y_product + 17'sd32) >>> 6);
  end

  // Clamp the displacements to the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    p3_layer <= p2_layer;
    p3_x <= p2_x;
    p3_occ <= p2_occ;
    p3_dx[0] <= 9'(clamp(-16'(p2_round_prev_x), -16'sd256, 16'sd239));
    p3_dx[1] <= 9'(clamp(16'(p2_round_next_x), -16'sd256, 16'sd239));
    p3_dy[0] <= 8'(clamp(-16'(p2_round_prev_y), -16'sd112, 16'sd127));
    p3_dy[1] <= 8'(clamp(16'(p2_round_next_y), -16'sd112, 16'sd127));
  end

  // Clamp the source positions to the picture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid && !flush;
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_position
    logic signed [15:0] column_position;
    logic signed [15:0] row_position;

    assign column_position = $signed({1'b0, p3_x, 4'h0}) + 16'($signed(p3_dx[f]));
    assign row_position = $signed({1'b0, y, 4'h0}) + 16'($signed(p3_dy[f]));

    always_ff @(posedge clk) begin
      p4_xs[f] <= 15'(clamp(column_position, 16'sd0, 16'(XS_MAX)));
      p4_ys[f] <= 15'(clamp(row_position, 16'sd0, $signed({1'b0, last_row, 4'h0})));
    end
  end

  always_ff @(posedge clk) begin
    p4_layer <= p3_layer;
    p4_odd <= p3_x[0];
    p4_occ <= p3_occ;
  end

  // Split positions into bank words and tap weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid && !flush;
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_taps
    assign xs[f] = p4_xs[f];
    assign ys[f] = p4_ys[f];
    assign xc[f] = (xs[f] > 15'(XC_MAX)) ? 15'(XC_MAX) : xs[f];
    assign column[f] = 7'({1'b0, xc[f][14:6]} + 10'd4 - 10'(LANE_WORDS * lane_id));
    assign source_row[f] = ys[f][14:4];

    always_ff @(posedge clk) begin
      p5_addr[2*f] <= {source_row[f][3:1] + 3'(source_row[f][0]), column[f]};
      p5_addr[2*f+1] <= {source_row[f][3:1], column[f]};
      p5_two[2*f] <= xc[f][5];
      p5_two[2*f+1] <= xc[f][5];
      p5_tap_odd[f] <= xs[f][4];
      p5_fx[f] <= xs[f][3:0];
      p5_fc[f] <= xc[f][4:1];
      p5_fy[f] <= ys[f][3:0];
      p5_row_odd[f] <= source_row[f][0];
    end
  end

  always_ff @(posedge clk) begin
    p5_layer <= p4_layer;
    p5_odd <= p4_odd;
    p5_occ <= p4_occ;
  end

  // Fetch lists, one per layer and bank
  //
  // The list stage runs two pixels ahead of the fetch slot. That lead is
  // enough for the fetch count, and so every stand-in, to follow the stand-in
  // rule exactly, and it never leaves more than two queued runs.
  // Between pixels the record carries the list size, which is what the fetch
  // limit needs before pixel 0 and after pixel 479.

  logic [1:0][3:0][9:0]         list_count;
  logic [1:0][3:0][INDEX_W-1:0] list_ring;
  logic [1:0][3:0][9:0]         list_first;
  logic [1:0][3:0][9:0]         list_last;
  logic [1:0][3:0]              list_two;
  logic [1:0]                   list_started;

  logic [1:0][3:0]              fifo_fill0;
  logic [1:0][3:0]              fifo_fill1;
  logic [1:0][3:0][1:0][9:0]    fifo_addr;
  logic [1:0][3:0][1:0]         fifo_pair;

  logic [1:0][3:0][9:0]         fetched;
  logic [1:0][3:0][INDEX_W-1:0] fetch_ring;

  logic [RECORDS-1:0]                     rec_valid;
  logic [RECORDS-1:0]                     rec_layer;
  logic [RECORDS-1:0][3:0][9:0]           rec_first;
  logic [RECORDS-1:0][3:0][INDEX_W-1:0]   rec_ring;
  logic [RECORDS-1:0][3:0]                rec_two;
  logic [RECORDS-1:0]                     rec_odd;
  logic [RECORDS-1:0][1:0]                rec_occ;
  logic [RECORDS-1:0][1:0]                rec_tap_odd;
  logic [RECORDS-1:0][1:0][3:0]           rec_fx;
  logic [RECORDS-1:0][1:0][3:0]           rec_fc;
  logic [RECORDS-1:0][1:0][3:0]           rec_fy;
  logic [RECORDS-1:0][1:0]                rec_row_odd;

  logic [3:0]                   same;
  logic [3:0]                   reuse;
  logic [3:0][1:0]              added;
  logic [3:0][9:0]              pixel_first;
  logic [3:0][INDEX_W-1:0]      pixel_ring;
  logic [3:0][9:0]              pixel_last;
  logic [3:0]                   push;

  logic                         fetch_layer;
  logic [3:0]                   take;
  logic [3:0]                   miss;

  assign fetch_layer = rec_layer[2];

  for (genvar b = 0; b < 4; b++) begin : g_list
    logic               started;
    logic [9:0]         count;
    logic [INDEX_W-1:0] ring;
    logic [INDEX_W-1:0] ring_back;
    logic [9:0]         prior_first;
    logic [9:0]         prior_last;
    logic               prior_two;
    logic               queued;
    logic [9:0]         taken;

    // Pick the state of the layer in each stage
    assign started = p5_layer ? list_started[1] : list_started[0];
    assign count = p5_layer ? list_count[1][b] : list_count[0][b];
    assign ring = p5_layer ? list_ring[1][b] : list_ring[0][b];
    assign prior_first = p5_layer ? list_first[1][b] : list_first[0][b];
    assign prior_last = p5_layer ? list_last[1][b] : list_last[0][b];
    assign prior_two = p5_layer ? list_two[1][b] : list_two[0][b];
    assign queued = fetch_layer ? fifo_fill0[1][b] : fifo_fill0[0][b];
    assign taken = fetch_layer ? fetched[1][b] : fetched[0][b];
    assign ring_back = ring_dec(ring);
    assign pixel_last[b] = {p5_addr[b][9:7], p5_addr[b][6:0] + 7'(p5_two[b])};

    // Compare the pixel's words with those of the pixel before
    assign same[b] = started && p5_addr[b] == prior_first && p5_two[b] == prior_two;
    assign reuse[b] = started && p5_addr[b] == prior_last;
    assign added[b] = same[b] ? 2'd0 : reuse[b] ? 2'(p5_two[b]) : 2'd1 + 2'(p5_two[b]);
    assign push[b] = p5_valid && added[b] != 2'd0;

    // Index of the pixel's first word, or the list size between pixels
    assign pixel_first[b] = !p5_valid ? count
                          : same[b] ? count - 10'd1 - 10'(prior_two)
                          : reuse[b] ? count - 10'd1
                          : count;
    assign pixel_ring[b] = !p5_valid ? ring
                         : same[b] ? (prior_two ? ring_dec(ring_back) : ring_back)
                         : reuse[b] ? ring_back
                         : ring;

    // Update the list and queue the new words
    for (genvar l = 0; l < 2; l++) begin : g_layer
      logic listing;
      logic fetching;
      logic [9:0] head_addr;

      assign listing = p5_valid && p5_layer == 1'(l);
      assign fetching = take[b] && fetch_layer == 1'(l);
      assign head_addr = fifo_addr[l][b][0];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          list_count[l][b] <= '0;
          list_ring[l][b] <= '0;
          fifo_fill0[l][b] <= 1'b0;
          fifo_fill1[l][b] <= 1'b0;
          fetched[l][b] <= '0;
          fetch_ring[l][b] <= '0;
        end else if (line_start) begin
          list_count[l][b] <= '0;
          list_ring[l][b] <= '0;
          fifo_fill0[l][b] <= 1'b0;
          fifo_fill1[l][b] <= 1'b0;
          fetched[l][b] <= '0;
          fetch_ring[l][b] <= '0;
        end else begin
          if (listing) begin
            list_count[l][b] <= list_count[l][b] + 10'(added[b]);
            list_ring[l][b] <= (added[b] == 2'd0) ? ring : (added[b] == 2'd1) ? ring_inc(ring) : ring_inc(ring_inc(ring));
          end
          if (listing && push[b]) begin
            fifo_fill0[l][b] <= 1'b1;
            fifo_fill1[l][b] <= fifo_fill0[l][b];
          end
          if (fetching && !fifo_pair[l][b][0]) begin
            fifo_fill0[l][b] <= fifo_fill1[l][b];
            fifo_fill1[l][b] <= 1'b0;
          end
          if (fetching) begin
            fetched[l][b] <= fetched[l][b] + 10'd1;
            fetch_ring[l][b] <= ring_inc(fetch_ring[l][b]);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (listing) begin
          list_first[l][b] <= p5_addr[b];
          list_last[l][b] <= pixel_last[b];
          list_two[l][b] <= p5_two[b];
        end
        if (listing && push[b] && !fifo_fill0[l][b]) begin
          fifo_addr[l][b][0] <= reuse[b] ? pixel_last[b] : p5_addr[b];
          fifo_pair[l][b][0] <= added[b] == 2'd2;
        end
        if (listing && push[b] && fifo_fill0[l][b]) begin
          fifo_addr[l][b][1] <= reuse[b] ? pixel_last[b] : p5_addr[b];
          fifo_pair[l][b][1] <= added[b] == 2'd2;
        end

        // Take the second word of a pair in place, otherwise pop
        if (fetching && fifo_pair[l][b][0]) begin
          fifo_addr[l][b][0] <= {head_addr[9:7], head_addr[6:0] + 7'd1};
          fifo_pair[l][b][0] <= 1'b0;
        end
        if (fetching && !fifo_pair[l][b][0]) begin
          fifo_addr[l][b][0] <= fifo_addr[l][b][1];
          fifo_pair[l][b][0] <= fifo_pair[l][b][1];
        end
      end

      always_ff @(posedge clk) begin
        assert (!(listing && fetching));
        if (listing && push[b]) begin
          assert (!fifo_fill1[l][b]);
        end
      end
    end

    // Fetch the next queued word while it stays within DEPTH of the next pixel
    assign take[b] = fetch_enable && queued && {1'b0, taken} < {1'b0, rec_first[2][b]} + 11'(DEPTH);

    // A pixel's second word is missing if it is not fetched yet
    assign miss[b] = rec_valid[4] && rec_two[4][b]
                     && {1'b0, rec_first[4][b]} + 11'd1 >= {1'b0, taken};

    always_ff @(posedge clk) begin
      if (rec_valid[4]) begin
        assert (rec_first[4][b] < taken);
      end
    end
  end

  // Pixel records from the list stage to the gather

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_started <= '0;
    end else if (line_start) begin
      list_started <= '0;
    end else if (p5_valid && p5_layer) begin
      list_started[1] <= 1'b1;
    end else if (p5_valid) begin
      list_started[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else if (flush) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= {rec_valid[RECORDS-2:0], p5_valid};
    end
  end

  always_ff @(posedge clk) begin
    rec_layer <= {rec_layer[RECORDS-2:0], p5_layer};
    rec_first <= {rec_first[RECORDS-2:0], pixel_first};
    rec_ring <= {rec_ring[RECORDS-2:0], pixel_ring};
    rec_two <= {rec_two[RECORDS-2:0], p5_two};
    rec_odd <= {rec_odd[RECORDS-2:0], p5_odd};
    rec_occ <= {rec_occ[RECORDS-2:0], p5_occ};
    rec_tap_odd <= {rec_tap_odd[RECORDS-2:0], p5_tap_odd};
    rec_fx <= {rec_fx[RECORDS-2:0], p5_fx};
    rec_fc <= {rec_fc[RECORDS-2:0], p5_fc};
    rec_fy <= {rec_fy[RECORDS-2:0], p5_fy};
    rec_row_odd <= {rec_row_odd[RECORDS-2:0], p5_row_odd};
  end

  // Bank reads, buffer fill tags and gather tokens

  logic [3:0]                   tag1_en;
  logic                         tag1_layer;
  logic [3:0][INDEX_W-1:0]      tag1_index;
  logic [3:0]                   tag2_en;
  logic                         tag2_layer;
  logic [3:0][INDEX_W-1:0]      tag2_index;

  logic                         token_valid;
  logic                         token_layer;
  logic [3:0][INDEX_W-1:0]      token_first;
  logic [3:0]                   token_two;
  logic [3:0]                   token_miss;
  logic                         token_odd;
  logic [1:0]                   token_occ;
  logic [1:0]                   token_tap_odd;
  logic [1:0][3:0]              token_fx;
  logic [1:0][3:0]              token_fc;
  logic [1:0][3:0]              token_fy;
  logic [1:0]                   token_row_odd;

  // Present the read to the bank in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= '0;
      tag1_en <= '0;
      tag2_en <= '0;
      fill_en <= '0;
    end else begin
      read_en <= take;
      tag1_en <= take;
      tag2_en <= tag1_en;
      fill_en <= tag2_en;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read
    always_ff @(posedge clk) begin
      read_addr[b] <= fetch_layer ? fifo_addr[1][b][0] : fifo_addr[0][b][0];
      tag1_index[b] <= fetch_layer ? fetch_ring[1][b] : fetch_ring[0][b];
    end
  end

  // Follow each read to its captured word
  always_ff @(posedge clk) begin
    tag1_layer <= fetch_layer;
    tag2_layer <= tag1_layer;
    tag2_index <= tag1_index;
    fill_layer <= tag2_layer;
    fill_index <= tag2_index;
  end

  // Hand the pixel to the gather once its words have landed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else if (flush) begin
      token_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      token_valid <= rec_valid[4];
      gather_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_layer <= rec_layer[4];
    token_first <= rec_ring[4];
    token_two <= rec_two[4];
    token_miss <= miss;
    token_odd <= rec_odd[4];
    token_occ <= rec_occ[4];
    token_tap_odd <= rec_tap_odd[4];
    token_fx <= rec_fx[4];
    token_fc <= rec_fc[4];
    token_fy <= rec_fy[4];
    token_row_odd <= rec_row_odd[4];
  end

  for (genvar b = 0; b < 4; b++) begin : g_token
    always_ff @(posedge clk) begin
      first_index[b] <= token_first[b];
      second_index[b] <= ring_inc(token_first[b]);
    end
  end

  always_ff @(posedge clk) begin
    gather_layer <= token_layer;
    two_words <= token_two;
    stand_in <= token_miss;
    chroma_odd <= token_odd;
    gather_occ <= token_occ;
    tap_odd <= token_tap_odd;
    tap_fx <= token_fx;
    tap_fc <= token_fc;
    tap_fy <= token_fy;
    tap_row_odd <= token_row_odd;
  end

  // Count stand-ins as soon as they are known
  assign miss_count_en = token_valid ? token_miss : 4'b0000;

endmodule
