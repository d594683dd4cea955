// Lane line sequencer

module mci_lane_ctrl
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,
  input  logic        line_valid,
  input  logic [10:0] line_y,
  input  logic [10:0] line_last,
  input  logic [7:0]  line_phase,
  input  logic [2:0]  line_shift,
  input  logic [63:0] line_carry,
  input  logic        halt,
  input  logic        clear_standin,
  input  logic        write_seen,
  input  logic [3:0]  stand_in,
  output logic        line_start,
  output logic        running,
  output logic [15:0] start_carry,
  output logic [10:0] y,
  output logic [10:0] last_row,
  output logic [7:0]  phase,
  output logic [2:0]  shift,
  output logic        select_valid,
  output logic        select_layer,
  output logic [5:0]  select_block,
  output logic        issue_valid,
  output logic        issue_layer,
  output logic [8:0]  issue_pixel,
  output logic        fetch_enable,
  output logic        alpha_step,
  output logic [15:0] standin_count
);

  // Cycles from the line-start field to the first block field select
  localparam int SELECT_OFFSET = 9;
  localparam int ISSUE_CYCLES = 2 * LANE_PIXELS;
  localparam int FETCH_FIRST = 3;
  localparam int FETCH_LAST = ISSUE_CYCLES + 10;
  localparam int READ_CYCLES = 2 * READ_SLOTS;

  logic signed [11:0] line_phase_count;
  logic [2:0]         popcount;
  logic [16:0]        standin_sum;

  assign line_start = line_valid & ~halt;
  assign start_carry = line_carry[16*lane_id +: 16];

  // Latch the line settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      last_row <= '0;
      phase <= '0;
      shift <= '0;
    end else if (line_start) begin
      y <= line_y;
      last_row <= line_last;
      phase <= line_phase;
      shift <= line_shift;
    end
  end

  // Count cycles relative to the first issue, negative before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_phase_count <= '0;
    end else if (halt) begin
      running <= 1'b0;
    end else if (line_start) begin
      running <= 1'b1;
      line_phase_count <= 12'sd1 - 12'(SELECT_OFFSET) - 12'({lane_id, 2'b00});
    end else if (running && line_phase_count != 12'sd2047) begin
      line_phase_count <= line_phase_count + 12'sd1;
    end
  end

  // Select block fields one cycle ahead of the issue
  assign select_valid = running && line_phase_count >= 0 && line_phase_count < 12'(ISSUE_CYCLES);
  assign select_layer = line_phase_count[0];
  assign select_block = line_phase_count[9:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_layer <= 1'b0;
      issue_pixel <= '0;
    end else begin
      issue_valid <= select_valid && !halt;
      issue_layer <= select_layer;
      issue_pixel <= line_phase_count[9:1];
    end
  end

  // Decode the fetch window and the alpha shift
  assign fetch_enable = running && line_phase_count >= 12'(FETCH_FIRST) && line_phase_count <= 12'(FETCH_LAST);
  assign alpha_step = !line_phase_count[0];

  // Count stand-in events, clear first
  assign popcount = 3'(stand_in[0]) + 3'(stand_in[1]) + 3'(stand_in[2]) + 3'(stand_in[3]);
  assign standin_sum = {1'b0, standin_count} + 17'(popcount);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standin_count <= '0;
    end else if (clear_standin) begin
      standin_count <= '0;
    end else if (standin_sum[16]) begin
      standin_count <= 16'hFFFF;
    end else begin
      standin_count <= standin_sum[15:0];
    end
  end

  // Check that no reference word reaches the lane while it reads
  always_ff @(posedge clk) begin
    if (running && line_phase_count >= 12'(FETCH_FIRST + 1) && line_phase_count < 12'(FETCH_FIRST + 1 + READ_CYCLES)) begin
      assert (!write_seen);
    end
  end

endmodule
