// Bank SRAM with capture register and BIST collar

module mci_bank #(
  parameter int DATA_W = 64,
  parameter int ADDR_W = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [DATA_W-1:0] din,
  output logic [DATA_W-1:0] dout_q,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_we,
  input  logic [9:0]        bist_addr,
  input  logic              bist_bg,
  input  logic              bist_cmp,
  input  logic              bist_clr,
  output logic              fail
);

  logic [DATA_W-1:0] dout;
  logic              bist_issue;
  logic [1:0]        check_q;
  logic [1:0]        background_q;

  // Skip march addresses that a short macro would alias
  if (ADDR_W < 10) begin : g_range
    assign bist_issue = bist_men & ~|bist_addr[9:ADDR_W];
  end else begin : g_range
    assign bist_issue = bist_men;
  end

  // Macro wrapper for the configured size
  if (DATA_W == 64 && ADDR_W == 10) begin : g_size
    mci_sram_1024x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .dout(dout),
      .bist_en(bist_en),
      .bist_men(bist_issue),
      .bist_wen(bist_we),
      .bist_ren(~bist_we),
      .bist_addr(bist_addr),
      .bist_din({DATA_W{bist_bg}})
    );
  end else begin : g_size
    mci_sram_256x48 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .men(men),
      .wen(wen),
      .ren(ren),
      .addr(addr),
      .din(din),
      .dout(dout),
      .bist_en(bist_en),
      .bist_men(bist_issue),
      .bist_wen(bist_we),
      .bist_ren(~bist_we),
      .bist_addr(bist_addr[ADDR_W-1:0]),
      .bist_din({DATA_W{bist_bg}})
    );
  end

  // Capture the macro output with nothing in front of the flop
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  // Align the expected background with the captured word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 2'b00;
      background_q <= 2'b00;
    end else begin
      check_q <= {check_q[0], bist_issue & bist_cmp & ~bist_we};
      background_q <= {background_q[0], bist_bg};
    end
  end

  // Keep a sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clr) begin
      fail <= 1'b0;
    end else if (check_q[1] && dout_q != {DATA_W{background_q[1]}}) begin
      fail <= 1'b1;
    end
  end

endmodule
