// Reference stream input

module mci_ref_stream
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Source port
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_valid,
  output logic        in_ready,

  // Schedule from the line timer
  input  logic [10:0] last_row,
  input  logic        halt,
  input  logic        window_next,
  input  logic        limit_active_next,
  input  logic [10:0] limit_row_next,
  input  logic        line_active,
  input  logic [10:0] line_need_row,
  input  logic        frame_start,
  input  logic        restart,
  input  logic [3:0]  restart_target,

  // State seen by the distributor
  output logic [3:0]  frame_count,
  output logic        primed,
  output logic        late,
  output logic        early_first,

  // Link field, laid out as the previous-frame field
  output logic [84:0] link
);

  logic [63:0] data_q;
  logic        first_q;
  logic        valid_q;
  logic        ready_seen;
  logic        taking;
  logic        pending;
  logic        hold;
  logic [3:0]  target;
  logic [10:0] row;
  logic [8:0]  word;
  logic        accept;
  logic        take_first;
  logic        frame_word;
  logic        row_end;
  logic        frame_end;
  logic [1:0]  in_flight;
  logic        wraps;
  logic [10:0] limit_row;
  logic        limit_ok;

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      first_q <= 1'b0;
      valid_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      data_q <= in_data;
      first_q <= in_first;
      valid_q <= in_valid;
      ready_seen <= in_ready;
    end
  end

  // Classify the accepted word
  assign accept = valid_q && ready_seen;
  assign take_first = accept && !taking && first_q && (frame_count + 4'd1 == target);
  assign frame_word = accept && taking;
  assign row_end = (word == 9'(WORDS_PER_ROW - 1));
  assign frame_end = row_end && (row == last_row);

  // Track the frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      pending <= 1'b0;
      hold <= 1'b0;
      target <= 4'd1;
      frame_count <= 4'd0;
      row <= '0;
      word <= '0;
    end else if (restart) begin
      taking <= 1'b0;
      pending <= 1'b0;
      hold <= 1'b0;
      target <= restart_target;
    end else begin
      if (accept && !taking && first_q) begin
        frame_count <= frame_count + 4'd1;
      end

      if (take_first) begin
        taking <= 1'b1;
        pending <= 1'b1;
        row <= '0;
        word <= 9'd1;
      end else if (frame_word) begin
        if (frame_end) begin
          taking <= 1'b0;
          target <= frame_count + 4'd1;
        end
        if (row_end) begin
          row <= row + 11'd1;
          word <= '0;
        end else begin
          word <= word + 9'd1;
        end
      end

      if (frame_start) begin
        pending <= 1'b0;
      end

      // Hold the stream after its last row until the last active line is read
      if (frame_word && frame_end && !pending && line_active) begin
        hold <= 1'b1;
      end else if (!line_active) begin
        hold <= 1'b0;
      end
    end
  end

  // Bound the row that the next transfer could reach, counting words in flight
  assign in_flight = {1'b0, accept} + {1'b0, in_ready};
  assign wraps = (in_flight == 2'd2) ? (word >= 9'(WORDS_PER_ROW - 2)) : ((in_flight == 2'd1) && row_end);

  always_comb begin
    if (pending) begin
      limit_row = 11'(PRIME_ROWS - 1);
    end else if (limit_active_next) begin
      limit_row = limit_row_next;
    end else begin
      limit_row = last_row;
    end
  end

  assign limit_ok = (row < limit_row) || ((row == limit_row) && !wraps);

  // Drive ready from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !halt && !restart && window_next && !(hold && limit_active_next) && (!taking || limit_ok);
    end
  end

  // Report priming and lateness
  assign primed = pending && (row >= 11'(PRIME_ROWS));
  assign late = taking && !pending && (row < line_need_row);

  // Pass accepted words to the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= '0;
      early_first <= 1'b0;
    end else begin
      link[F_RP_VALID] <= (take_first || frame_word) && !halt && !restart;
      link[F_RP_ROW +: 11] <= take_first ? 11'd0 : row;
      link[F_RP_WORD +: 9] <= take_first ? 9'd0 : word;
      link[F_RP_DATA +: 64] <= data_q;
      early_first <= frame_word && first_q && !halt;
    end
  end

endmodule
