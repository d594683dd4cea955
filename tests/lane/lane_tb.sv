// Four-lane link testbench

`timescale 1ns / 1ps

module lane_tb
  import mci_pkg::*;
#(
  parameter int DEPTH = 2
);

  localparam int LANES = 4;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [LANES:0][FWD_W-1:0] fwd;
  logic [LANES:0][RET_W-1:0] ret;
  logic [LANES-1:0][15:0]    pix_data;
  logic [LANES-1:0]          pix_valid;
  logic [LANES-1:0]          pix_sol;
  logic [LANES-1:0]          pix_eol;

  string                     stimulus_path;
  string                     output_path;
  int                        stimulus;
  int                        output_file;
  int                        cycle;
  int                        event_cycle;
  logic [FWD_W-1:0]          event_word;
  int                        scanned;
  int                        last_cycle;
  int                        pixels;

  // Chain the lanes west to east
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    mci_lane #(
      .GATHER_DEPTH(DEPTH)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .lane_id(2'(j)),
      .fwd_in(fwd[j]),
      .fwd_out(fwd[j+1]),
      .ret_in(ret[j+1]),
      .ret_out(ret[j]),
      .pix_data(pix_data[j]),
      .pix_valid(pix_valid[j]),
      .pix_sol(pix_sol[j]),
      .pix_eol(pix_eol[j]),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(4'b0000),
      .scan_out()
    );
  end

  assign ret[LANES] = '0;

  always #5 clk = ~clk;

  // Log every pixel and the lane status
  always @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (pix_valid[j]) begin
        $fwrite(output_file, "P %0d %0d %04h %0d %0d\n", j, cycle, pix_data[j], pix_sol[j], pix_eol[j]);
        pixels++;
      end else if (pix_data[j] != 16'h0000 || pix_sol[j] || pix_eol[j]) begin
        $fwrite(output_file, "E %0d %0d idle output not zero\n", j, cycle);
      end
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "lane_tb: +stimulus=FILE is required");
    end
    if (!$value$plusargs("output=%s", output_path)) begin
      $fatal(1, "lane_tb: +output=FILE is required");
    end
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0) begin
      $fatal(1, "lane_tb: cannot open %s", stimulus_path);
    end
    output_file = $fopen(output_path, "w");
    if (output_file == 0) begin
      $fatal(1, "lane_tb: cannot open %s", output_path);
    end

    // Read the end cycle from the header
    scanned = $fscanf(stimulus, "END %d\n", last_cycle);
    if (scanned != 1) begin
      $fatal(1, "lane_tb: %s has no END header", stimulus_path);
    end

    fwd[0] = '0;
    cycle = 0;
    pixels = 0;
    scanned = $fscanf(stimulus, "%d %h\n", event_cycle, event_word);
    $display("lane_tb: depth %0d, %0d cycles from %s", DEPTH, last_cycle, stimulus_path);

    // Drive the link from the event list
    while (cycle < last_cycle) begin
      @(negedge clk);
      if (cycle == 4) begin
        rst_n = 1'b1;
      end
      if (scanned == 2 && event_cycle == cycle) begin
        fwd[0] = event_word;
        scanned = $fscanf(stimulus, "%d %h\n", event_cycle, event_word);
      end else begin
        fwd[0] = '0;
      end
      if (cycle % 10000 == 0) begin
        $display("lane_tb: cycle %0d, %0d pixels", cycle, pixels);
      end
      cycle++;
    end

    for (int j = 0; j < LANES; j++) begin
      $fwrite(output_file, "S %0d %0d %0d\n", j, ret[0][RET_LANE_W*j+R_STANDIN +: 16], ret[0][RET_LANE_W*j+R_FAIL +: 4]);
    end
    $display("lane_tb: done at cycle %0d, %0d pixels", cycle, pixels);
    $fclose(output_file);
    $finish;
  end

endmodule
