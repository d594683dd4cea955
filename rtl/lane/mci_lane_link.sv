// Lane link registers

module mci_lane_link
  import mci_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [FWD_W-1:0]      fwd_in,
  output logic [FWD_W-1:0]      fwd_out,
  input  logic [RET_W-1:0]      ret_in,
  output logic [RET_W-1:0]      ret_out,
  input  logic [RET_LANE_W-1:0] status
);

  // Forward link, west to east
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_out <= '0;
    end else begin
      fwd_out <= fwd_in;
    end
  end

  // Return link, east to west, own field lowest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_out <= '0;
    end else begin
      ret_out <= {ret_in[RET_W-RET_LANE_W-1:0], status};
    end
  end

endmodule
