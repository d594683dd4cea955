// Block word expander

module mci_vec_expander (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        lane_id,
  input  logic              line_start,
  input  logic              running,
  input  logic              vec_valid,
  input  logic [1:0]        vec_lane,
  input  logic [47:0]       vec_data,
  input  logic              select_valid,
  input  logic              select_layer,
  input  logic [5:0]        select_block,
  input  logic              issue_valid,
  input  logic              issue_layer,
  input  logic [2:0]        issue_offset,
  output logic signed [9:0] vx,
  output logic signed [7:0] vy,
  output logic [1:0]        occ,
  output logic [7:0]        seed
);

  logic [1:0][47:0] block;
  logic [5:0]       received;
  logic [5:0]       finished;
  logic             own_word;
  logic             slot;
  logic [47:0]      current;

  assign own_word = vec_valid && vec_lane == lane_id;
  assign slot = line_start ? 1'b0 : received[0];

  // Keep the current block and the one after it
  always_ff @(posedge clk) begin
    if (own_word) begin
      block[slot] <= vec_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (line_start) begin
      received <= own_word ? 6'd1 : 6'd0;
    end else if (own_word) begin
      received <= received + 6'd1;
    end
  end

  // Register the fields of the next pixel and layer
  assign current = block[select_block[0]];

  always_ff @(posedge clk) begin
    vx <= select_layer ? current[27:18] : current[9:0];
    vy <= select_layer ? current[35:28] : current[17:10];
    occ <= select_layer ? current[47:46] : current[45:44];
    seed <= current[43:36];
  end

  // Track finished blocks for the lookahead checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= '0;
    end else if (line_start) begin
      finished <= '0;
    end else if (issue_valid && issue_layer && issue_offset == 3'd7) begin
      finished <= finished + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid && !line_start) begin
      assert (received > select_block);
    end
    if (running && own_word && !line_start && received >= 6'd2) begin
      assert (finished >= received - 6'd1);
    end
  end

endmodule
