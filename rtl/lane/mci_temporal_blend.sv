// Temporal blend of the two frames

module mci_temporal_blend (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic [7:0] phase,
  input  logic [1:0] gather_occ,
  input  logic       in_valid,
  input  logic       in_layer,
  input  logic [7:0] prev_luma,
  input  logic [7:0] prev_chroma,
  input  logic [7:0] next_luma,
  input  logic [7:0] next_chroma,
  output logic       out_valid,
  output logic       out_layer,
  output logic [7:0] out_luma,
  output logic [7:0] out_chroma
);

  // Occlusion code waits out the gather pipeline
  localparam int GATHER_STAGES = 4;

  logic [GATHER_STAGES-1:0][1:0] occ_delay;
  logic [1:0]                    occ;
  logic [8:0]                    weight;
  logic                          mix_valid;
  logic                          mix_layer;
  logic [7:0]                    mix_luma;
  logic [7:0]                    mix_chroma;
  logic signed [17:0]            luma_product;
  logic signed [17:0]            chroma_product;

  always_ff @(posedge clk) begin
    occ_delay <= {occ_delay[GATHER_STAGES-2:0], gather_occ};
  end

  assign occ = occ_delay[GATHER_STAGES-1];

  // Pick the next-frame weight, code 3 counts as 0
  always_comb begin
    case (occ)
      2'd1: weight = 9'd0;
      2'd2: weight = 9'd256;
      default: weight = {1'b0, phase};
    endcase
  end

  // Blend as P_prev + (P_next - P_prev) * w_next / 256
  always_ff @(posedge clk) begin
    mix_layer <= in_layer;
    mix_luma <= prev_luma;
    mix_chroma <= prev_chroma;
    luma_product <= ($signed({10'd0, next_luma}) - $signed({10'd0, prev_luma})) * $signed({9'd0, weight});
    chroma_product <= ($signed({10'd0, next_chroma}) - $signed({10'd0, prev_chroma})) * $signed({9'd0, weight});
  end

  always_ff @(posedge clk) begin
    out_layer <= mix_layer;
    out_luma <= 8'(($signed({2'b00, mix_luma, 8'h00}) + luma_product + 18'sd128) >>> 8);
    out_chroma <= 8'(($signed({2'b00, mix_chroma, 8'h00}) + chroma_product + 18'sd128) >>> 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (flush) begin
      mix_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mix_valid <= in_valid;
      out_valid <= mix_valid;
    end
  end

endmodule
