// Matte recursion

module mci_matte_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic [15:0] start_carry,
  input  logic [2:0]  shift,
  input  logic        step,
  input  logic [7:0]  seed,
  input  logic        alpha_step,
  output logic [8:0]  alpha
);

  // Alpha waits this many pixel periods to meet the compositor
  localparam int ALPHA_STAGES = 9;

  logic [15:0]               state;
  logic signed [16:0]        error;
  logic [15:0]               correction;
  logic [8:0]                rounded;
  logic [8:0]                level;
  logic [ALPHA_STAGES-1:0][8:0] delay;

  // Move the state toward the seed by a 2^-k share of the error
  assign error = $signed({1'b0, seed, 8'h00}) - $signed({1'b0, state});
  assign correction = 16'(error >>> shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (line_start) begin
      state <= start_carry;
    end else if (step) begin
      state <= state + correction;
    end
  end

  // Round to 8 bits and stretch 255 to 256
  assign rounded = 9'(({1'b0, state} + 17'd128) >> 8);
  assign level = rounded + 9'(rounded[7]);

  // Delay alpha at the pixel rate
  always_ff @(posedge clk) begin
    if (alpha_step) begin
      delay <= {delay[ALPHA_STAGES-2:0], level};
    end
  end

  assign alpha = delay[ALPHA_STAGES-1];

endmodule
