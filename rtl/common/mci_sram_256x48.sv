// Vector row SRAM wrapper

module mci_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din
);

  logic bist_en_q;
  logic enables_q;
  logic change_q;
  logic [1:0] armed_q;

  // Tie masks and delay trim as the datasheet recommends
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({48{1'b1}})
  );

  // Check the idle cycles around an A_BIST_EN change
  // The history flops have no reset, so the check waits two cycles after reset.
  always_ff @(posedge clk) begin
    armed_q <= {armed_q[0], rst_n};
    bist_en_q <= bist_en;
    enables_q <= men | bist_men;
    change_q <= bist_en ^ bist_en_q;
    if (rst_n && armed_q[1] && (bist_en ^ bist_en_q)) begin
      assert (!(men | bist_men) && !enables_q);
    end
    if (rst_n && armed_q[1] && change_q) begin
      assert (!(men | bist_men));
    end
  end

endmodule
