// Gather buffer and bilinear filter

module mci_gather #(
  parameter int DEPTH = 2,
  localparam int INDEX_W = (DEPTH > 2) ? 2 : 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic [1:0]              fill_en,
  input  logic                    fill_layer,
  input  logic [1:0][INDEX_W-1:0] fill_index,
  input  logic [1:0][63:0]        fill_data,
  input  logic                    gather_valid,
  input  logic                    gather_layer,
  input  logic [1:0][INDEX_W-1:0] first_index,
  input  logic [1:0][INDEX_W-1:0] second_index,
  input  logic [1:0]              two_words,
  input  logic [1:0]              stand_in,
  input  logic                    tap_odd,
  input  logic [3:0]              tap_fx,
  input  logic [3:0]              tap_fc,
  input  logic [3:0]              tap_fy,
  input  logic                    row_odd,
  input  logic                    chroma_odd,
  output logic                    out_valid,
  output logic                    out_layer,
  output logic [7:0]              out_luma,
  output logic [7:0]              out_chroma
);

  logic                             h_valid;
  logic                             h_layer;
  logic [3:0]                       h_fx;
  logic [3:0]                       h_fc;
  logic [3:0]                       h_fy;
  logic                             h_row_odd;
  logic [1:0][7:0]                  h_luma0;
  logic [1:0][7:0]                  h_luma1;
  logic [1:0][7:0]                  h_chroma0;
  logic [1:0][7:0]                  h_chroma1;

  logic                             v_valid;
  logic                             v_layer;
  logic [3:0]                       v_fy;
  logic [11:0]                      v_luma_top;
  logic [11:0]                      v_luma_bottom;
  logic [11:0]                      v_chroma_top;
  logic [11:0]                      v_chroma_bottom;

  logic                             r_valid;
  logic                             r_layer;
  logic [11:0]                      r_luma_top;
  logic [11:0]                      r_chroma_top;
  logic signed [17:0]               r_luma_rise;
  logic signed [17:0]               r_chroma_rise;
  logic [1:0][11:0]                 luma_row;
  logic [1:0][11:0]                 chroma_row;

  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic [63:0] buffer [2][DEPTH];
    logic [63:0] word0;
    logic [15:0] word1_pixel;
    logic [7:0]  word1_chroma;
    logic [15:0] pixel0;
    logic [15:0] pixel1;
    logic [15:0] pixel2;
    logic [7:0]  chroma3;

    // Store each captured word in its ring entry
    always_ff @(posedge clk) begin
      if (fill_en[p]) begin
        buffer[fill_layer][fill_index[p]] <= fill_data[p];
      end
    end

    // Select pixels e to e + 3 and their taps
    assign word0 = buffer[gather_layer][first_index[p]];
    assign word1_pixel = buffer[gather_layer][second_index[p]][15:0];
    assign word1_chroma = buffer[gather_layer][second_index[p]][31:24];
    assign pixel0 = two_words[p] ? word0[47:32] : word0[15:0];
    assign pixel1 = two_words[p] ? word0[63:48] : word0[31:16];

    // Stand in for a missing second word from pixels e and e + 1
    assign pixel2 = !two_words[p] ? word0[47:32] : stand_in[p] ? {pixel0[15:8], pixel1[7:0]} : word1_pixel;
    assign chroma3 = !two_words[p] ? word0[63:56] : stand_in[p] ? pixel1[15:8] : word1_chroma;

    always_ff @(posedge clk) begin
      h_luma0[p] <= tap_odd ? pixel1[7:0] : pixel0[7:0];
      h_luma1[p] <= tap_odd ? pixel2[7:0] : pixel1[7:0];
      h_chroma0[p] <= chroma_odd ? pixel1[15:8] : pixel0[15:8];
      h_chroma1[p] <= chroma_odd ? chroma3 : pixel2[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      v_valid <= 1'b0;
      r_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (flush) begin
      h_valid <= 1'b0;
      v_valid <= 1'b0;
      r_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      h_valid <= gather_valid;
      v_valid <= h_valid;
      r_valid <= v_valid;
      out_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    h_layer <= gather_layer;
    h_fx <= tap_fx;
    h_fc <= tap_fc;
    h_fy <= tap_fy;
    h_row_odd <= row_odd;
  end

  // Interpolate along the row, 16 * a + (b - a) * f
  for (genvar p = 0; p < 2; p++) begin : g_horizontal
    logic signed [12:0] luma_step;
    logic signed [12:0] chroma_step;

    assign luma_step = ($signed({5'd0, h_luma1[p]}) - $signed({5'd0, h_luma0[p]})) * $signed({9'd0, h_fx});
    assign chroma_step = ($signed({5'd0, h_chroma1[p]}) - $signed({5'd0, h_chroma0[p]})) * $signed({9'd0, h_fc});

    assign luma_row[p] = 12'($signed({1'b0, h_luma0[p], 4'h0}) + luma_step);
    assign chroma_row[p] = 12'($signed({1'b0, h_chroma0[p], 4'h0}) + chroma_step);
  end

  // Order the bank results as rows yi and yi + 1
  always_ff @(posedge clk) begin
    v_layer <= h_layer;
    v_fy <= h_fy;
    v_luma_top <= h_row_odd ? luma_row[1] : luma_row[0];
    v_luma_bottom <= h_row_odd ? luma_row[0] : luma_row[1];
    v_chroma_top <= h_row_odd ? chroma_row[1] : chroma_row[0];
    v_chroma_bottom <= h_row_odd ? chroma_row[0] : chroma_row[1];
  end

  // Interpolate between the rows, 16 * top + (bottom - top) * fy
  always_ff @(posedge clk) begin
    r_layer <= v_layer;
    r_luma_top <= v_luma_top;
    r_chroma_top <= v_chroma_top;
    r_luma_rise <= ($signed({6'd0, v_luma_bottom}) - $signed({6'd0, v_luma_top})) * $signed({14'd0, v_fy});
    r_chroma_rise <= ($signed({6'd0, v_chroma_bottom}) - $signed({6'd0, v_chroma_top})) * $signed({14'd0, v_fy});
  end

  // Round to 8 bits
  always_ff @(posedge clk) begin
    out_layer <= r_layer;
    out_luma <= 8'(($signed({2'b00, r_luma_top, 4'h0}) + r_luma_rise + 18'sd128) >>> 8);
    out_chroma <= 8'(($signed({2'b00, r_chroma_top, 4'h0}) + r_chroma_rise + 18'sd128) >>> 8);
  end

endmodule
