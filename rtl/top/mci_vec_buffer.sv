// Vector row buffer

module mci_vec_buffer
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Vector port
  input  logic [47:0] vec_data,
  input  logic        vec_first,
  input  logic        vec_valid,
  output logic        vec_ready,

  // Configuration
  input  logic [7:0]  phase,
  input  logic [2:0]  matte_shift,
  input  logic [10:0] active_lines,

  // Schedule
  input  logic        halt,
  input  logic        restart,
  input  logic [3:0]  restart_target,
  input  logic        frame_start,
  input  logic        dist_soon,
  input  logic        dist_arm,
  input  logic        block_row_free,
  output logic [3:0]  frame_count,
  output logic        primed,
  output logic        late,
  output logic        early_first,
  output logic [74:0] line_settings,

  // Link field
  output logic [50:0] link_vec,

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic [3:0]  bist_fail
);

  localparam int SEED = 36;

  logic [47:0]  data_q;
  logic         first_q;
  logic         valid_q;
  logic         ready_seen;
  logic         taking;
  logic         started;
  logic [2:0]   pace;
  logic [3:0]   target;
  logic [7:0]   block_row;
  logic [7:0]   block;
  logic [7:0]   frame_phase;
  logic [2:0]   frame_shift;
  logic [8:0]   write_seq;
  logic [8:0]   read_seq;
  logic [8:0]   fill;
  logic         accept;
  logic         take_first;
  logic         frame_word;
  logic         row_end;
  logic         frame_end;
  logic         keep;
  logic [1:0]   in_flight;
  logic         row_room;
  logic         room;
  logic         frame_room;
  logic         reading;

  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [47:0]  write_data;

  logic         dist_active;
  logic [1:0]   dist_tick;
  logic         dist_read;
  logic         dist_read_next;
  logic         dist_last;
  logic [1:0]   dist_lane;
  logic [5:0]   dist_block;
  logic [7:0]   dist_addr;
  logic [1:0]   dist_bank;
  logic         sent_valid [2];
  logic [1:0]   sent_lane [2];
  logic [1:0]   sent_bank [2];

  logic         carry_take;
  logic [7:0]   carry_index;
  logic [7:0]   carry_seed;
  logic [7:0]   carry_block;
  logic [1:0]   carry_bank;
  logic [3:0]   carry_count;
  logic [15:0]  matte;
  logic [15:0]  matte_next;

  logic [7:0]   tag_phase [4];
  logic [2:0]   tag_shift [4];
  logic [7:0]   first_seed [4];
  logic [15:0]  carry_in [4][3];

  logic         bank_men [4];
  logic         bank_wen [4];
  logic         bank_ren [4];
  logic [7:0]   bank_addr [4];
  logic [47:0]  bank_dout [4];

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      first_q <= 1'b0;
      valid_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      data_q <= vec_data;
      first_q <= vec_first;
      valid_q <= vec_valid;
      ready_seen <= vec_ready;
    end
  end

  // Classify the accepted word
  assign accept = valid_q && ready_seen;
  assign take_first = accept && !taking && first_q && (frame_count + 4'd1 == target);
  assign frame_word = accept && taking;
  assign row_end = (block == 8'(BLOCKS_PER_ROW - 1));
  assign frame_end = row_end && (block_row == active_lines[10:3] - 8'd1);

  // Drop words of a block row that has already been read
  assign fill = write_seq - read_seq;
  assign keep = !fill[8];

  // Track the frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      started <= 1'b0;
      target <= 4'd1;
      frame_count <= 4'd0;
      block_row <= '0;
      block <= '0;
      write_seq <= '0;
      frame_phase <= '0;
      frame_shift <= '0;
    end else if (restart) begin
      taking <= 1'b0;
      started <= 1'b0;
      target <= restart_target;
      write_seq <= '0;
    end else begin
      if (accept && !taking && first_q) begin
        frame_count <= frame_count + 4'd1;
      end

      if (take_first) begin
        taking <= 1'b1;
        block_row <= '0;
        block <= 8'd1;
        frame_phase <= phase;
        frame_shift <= matte_shift;
      end else if (frame_word) begin
        if (row_end) begin
          block <= '0;
          block_row <= block_row + 8'd1;
          write_seq <= write_seq + 9'd1;
        end else begin
          block <= block + 8'd1;
        end
        if (frame_end) begin
          taking <= 1'b0;
          target <= frame_count + 4'd1;
        end
      end

      // Mark the stream's frame once the line timer has started it
      if (take_first) begin
        started <= 1'b0;
      end else if (frame_start) begin
        started <= 1'b1;
      end
    end
  end

  // Tag each block row with the settings of its frame at its first word, so a late row has them too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        tag_phase[b] <= '0;
        tag_shift[b] <= '0;
      end
    end else if ((take_first || frame_word) && keep && (carry_index == 8'd0) && !halt && !restart) begin
      tag_phase[write_seq[1:0]] <= take_first ? phase : frame_phase;
      tag_shift[write_seq[1:0]] <= take_first ? matte_shift : frame_shift;
    end
  end

  // Keep ready only while a buffer has room for the words in flight
  assign in_flight = {1'b0, accept} + {1'b0, vec_ready};
  assign row_room = (in_flight == 2'd2) ? (block < 8'(BLOCKS_PER_ROW - 2)) : ((in_flight == 2'd0) || !row_end);
  assign room = fill[8] || (fill < 9'd3) || ((fill == 9'd3) && (!taking || row_room));

  // Take only block row 0 of a frame that the line timer has not started.
  // The frame's row count is then still open, and block row 0 is never its last.
  assign frame_room = !taking || started || ((block_row == 8'd0) && row_room);

  // Hold a late block row's words back while the distributor reads its bank, so that no read is lost
  assign reading = (fill == 9'd0) && (dist_soon || dist_arm || dist_active);

  // Pace the port at one word in eight cycles, which the carry pass needs per block.
  // The ready flop is set only when pace is 7, so no word is in flight then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace <= '0;
      vec_ready <= 1'b0;
    end else begin
      pace <= pace + 3'd1;
      vec_ready <= !halt && !restart && (pace == 3'd7) && room && frame_room && !reading;
    end
  end

  // Write accepted words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= '0;
      write_addr <= '0;
      write_data <= '0;
      early_first <= 1'b0;
    end else begin
      write_valid <= (take_first || frame_word) && keep && !halt && !restart;
      write_bank <= write_seq[1:0];
      write_addr <= take_first ? 8'd0 : block;
      write_data <= data_q;
      early_first <= frame_word && first_q && !halt;
    end
  end

  // Free the buffer of each block row after its eighth line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seq <= '0;
    end else if (restart) begin
      read_seq <= '0;
    end else if (block_row_free) begin
      read_seq <= read_seq + 9'd1;
    end
  end

  assign primed = !fill[8] && (fill != 9'd0);
  assign late = !primed;

  // Read the block words in lane rotation, one every four cycles
  assign dist_last = (dist_lane == 2'd3) && (dist_block == 6'(LANE_BLOCKS - 1));
  assign dist_read_next = dist_arm || (dist_active && (dist_tick == 2'd3) && !dist_last);
  assign dist_bank = read_seq[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_active <= 1'b0;
      dist_tick <= '0;
      dist_read <= 1'b0;
      dist_lane <= '0;
      dist_block <= '0;
      dist_addr <= '0;
    end else if (halt || restart) begin
      dist_active <= 1'b0;
      dist_read <= 1'b0;
    end else if (dist_arm) begin
      dist_active <= 1'b1;
      dist_tick <= '0;
      dist_read <= 1'b1;
      dist_lane <= '0;
      dist_block <= '0;
      dist_addr <= '0;
    end else if (dist_active) begin
      dist_tick <= dist_tick + 2'd1;
      dist_read <= dist_read_next;
      if (dist_tick == 2'd3) begin
        if (dist_last) begin
          dist_active <= 1'b0;
        end else if (dist_lane == 2'd3) begin
          dist_lane <= '0;
          dist_block <= dist_block + 6'd1;
          dist_addr <= {2'b00, dist_block + 6'd1};
        end else begin
          dist_lane <= dist_lane + 2'd1;
          dist_addr <= dist_addr + 8'(LANE_BLOCKS);
        end
      end
    end
  end

  // Follow each read to the capture register and onto the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        sent_valid[d] <= 1'b0;
        sent_lane[d] <= '0;
        sent_bank[d] <= '0;
      end
      link_vec <= '0;
    end else begin
      sent_valid[0] <= dist_read && !halt;
      sent_lane[0] <= dist_lane;
      sent_bank[0] <= dist_bank;
      sent_valid[1] <= sent_valid[0] && !halt;
      sent_lane[1] <= sent_lane[0];
      sent_bank[1] <= sent_bank[0];
      link_vec[F_VEC_VALID - F_VEC_VALID] <= sent_valid[1] && !halt;
      link_vec[F_VEC_LANE - F_VEC_VALID +: 2] <= sent_lane[1];
      link_vec[F_VEC_DATA - F_VEC_VALID +: 48] <= bank_dout[sent_bank[1]];
    end
  end

  // Run the matte recursion over each accepted block word for the lanes' carry-in.
  // One step a cycle takes a block's eight pixels in eight cycles, so the pass keeps pace with the
  // port and the carry-ins are ready when the block row is complete. Blocks past lane 2 are not needed.
  function automatic logic [15:0] matte_step(input logic [15:0] state, input logic [7:0] seed_value,
                                             input logic [2:0] shift);
    logic [16:0] difference;
    logic [16:0] step;
    logic [16:0] sum;
    difference = {1'b0, seed_value, 8'd0} - {1'b0, state};
    step = $signed(difference) >>> shift;
    sum = {1'b0, state} + step;
    return sum[15:0];
  endfunction

  assign carry_index = take_first ? 8'd0 : block;
  assign carry_take = (take_first || frame_word) && keep && !halt && (carry_index < 8'(3 * LANE_BLOCKS));
  assign matte_next = matte_step(matte, carry_seed, frame_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_seed <= '0;
      carry_block <= '0;
      carry_bank <= '0;
      carry_count <= '0;
      matte <= '0;
    end else if (restart) begin
      carry_count <= '0;
    end else begin
      if (carry_count != 4'd0) begin
        matte <= matte_next;
        carry_count <= carry_count - 4'd1;
      end
      if (carry_take) begin
        carry_seed <= data_q[SEED +: 8];
        carry_block <= carry_index;
        carry_bank <= write_seq[1:0];
        carry_count <= 4'd8;
        if (carry_index == 8'd0) begin
          matte <= {data_q[SEED +: 8], 8'd0};
        end
      end
    end
  end

  // Store the carry-in of each lane with its buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        first_seed[b] <= '0;
        for (int n = 0; n < 3; n++) begin
          carry_in[b][n] <= '0;
        end
      end
    end else begin
      if (carry_take && (carry_index == 8'd0)) begin
        first_seed[write_seq[1:0]] <= data_q[SEED +: 8];
      end
      if (carry_count == 4'd1) begin
        for (int n = 0; n < 3; n++) begin
          if (carry_block == 8'((n + 1) * LANE_BLOCKS - 1)) begin
            carry_in[carry_bank][n] <= matte_next;
          end
        end
      end
    end
  end

  // Present the settings of the block row being read
  assign line_settings = {
    carry_in[dist_bank][2],
    carry_in[dist_bank][1],
    carry_in[dist_bank][0],
    first_seed[dist_bank],
    8'd0,
    tag_shift[dist_bank],
    tag_phase[dist_bank]
  };

  // Share each bank between writer and distributor.
  // The ready keeps a late block row's writes out of its bank while the distributor reads it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wen[b] = write_valid && (write_bank == 2'(b));
      bank_men[b] = !halt && (bank_wen[b] || (dist_read && (dist_bank == 2'(b))));
      bank_ren[b] = !bank_wen[b];
      bank_addr[b] = bank_wen[b] ? write_addr : dist_addr;
    end
  end

  // Vector row SRAMs
  mci_bank #(.DATA_W(48), .ADDR_W(8)) u_vrow0 (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(write_data),
    .dout_q(bank_dout[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr),
    .fail(bist_fail[0])
  );

  mci_bank #(.DATA_W(48), .ADDR_W(8)) u_vrow1 (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(write_data),
    .dout_q(bank_dout[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr),
    .fail(bist_fail[1])
  );

  mci_bank #(.DATA_W(48), .ADDR_W(8)) u_vrow2 (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(write_data),
    .dout_q(bank_dout[2]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr),
    .fail(bist_fail[2])
  );

  mci_bank #(.DATA_W(48), .ADDR_W(8)) u_vrow3 (
    .clk(clk),
    .rst_n(rst_n),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[3]),
    .din(write_data),
    .dout_q(bank_dout[3]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr),
    .fail(bist_fail[3])
  );

endmodule
