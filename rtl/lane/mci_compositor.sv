// Matte compositor and pixel stream

module mci_compositor
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        line_start,
  input  logic        in_valid,
  input  logic        in_layer,
  input  logic [7:0]  in_luma,
  input  logic [7:0]  in_chroma,
  input  logic [8:0]  alpha,
  output logic [15:0] pix_data,
  output logic        pix_valid,
  output logic        pix_sol,
  output logic        pix_eol
);

  logic [7:0]         fg_luma;
  logic [7:0]         fg_chroma;
  logic               mix_valid;
  logic [7:0]         bg_luma;
  logic [7:0]         bg_chroma;
  logic signed [17:0] luma_product;
  logic signed [17:0] chroma_product;
  logic [8:0]         pixel_count;
  logic [7:0]         out_luma;
  logic [7:0]         out_chroma;

  // Hold the foreground until its background arrives
  always_ff @(posedge clk) begin
    if (in_valid && !in_layer) begin
      fg_luma <= in_luma;
      fg_chroma <= in_chroma;
    end
  end

  // Mix as L_bg + (L_fg - L_bg) * alpha / 256
  always_ff @(posedge clk) begin
    bg_luma <= in_luma;
    bg_chroma <= in_chroma;
    luma_product <= ($signed({10'd0, fg_luma}) - $signed({10'd0, in_luma})) * $signed({9'd0, alpha});
    chroma_product <= ($signed({10'd0, fg_chroma}) - $signed({10'd0, in_chroma})) * $signed({9'd0, alpha});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else if (flush) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= in_valid && in_layer;
    end
  end

  assign out_luma = 8'(($signed({2'b00, bg_luma, 8'h00}) + luma_product + 18'sd128) >>> 8);
  assign out_chroma = 8'(($signed({2'b00, bg_chroma, 8'h00}) + chroma_product + 18'sd128) >>> 8);

  // Drive the pixel stream, zero between pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= '0;
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
      pix_eol <= 1'b0;
    end else begin
      pix_data <= (mix_valid && !flush) ? {out_chroma, out_luma} : 16'h0000;
      pix_valid <= mix_valid && !flush;
      pix_sol <= mix_valid && !flush && pixel_count == 9'd0;
      pix_eol <= mix_valid && !flush && pixel_count == 9'(LANE_PIXELS - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else if (line_start) begin
      pixel_count <= '0;
    end else if (mix_valid) begin
      pixel_count <= pixel_count + 9'd1;
    end
  end

endmodule
