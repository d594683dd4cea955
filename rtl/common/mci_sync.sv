// Two-stage synchronizer wrapper

module mci_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
