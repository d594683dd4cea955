// Four-state reset bench for mci_top

`timescale 1ns / 1ps

module reset_tb;

  localparam real PERIOD = 9.876;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int SWB_DELAY = 3;
  localparam int ACK_TIMEOUT = 10;
  localparam int OUTPUTS = 20;
  localparam int SWB_INDEX = 18;
  localparam int SWB_DATA_INDEX = 19;
  localparam int SWB_DATA_DELAY = 5;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4901;

  logic         clk;
  logic         rst_n;
  logic [63:0]  ref_prev_data;
  logic         ref_prev_first;
  logic         ref_prev_valid;
  logic         ref_prev_ready;
  logic [63:0]  ref_next_data;
  logic         ref_next_first;
  logic         ref_next_valid;
  logic         ref_next_ready;
  logic [47:0]  vec_data;
  logic         vec_first;
  logic         vec_valid;
  logic         vec_ready;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  pix0_data;
  logic         pix0_valid;
  logic         pix0_sol;
  logic         pix0_eol;
  logic [15:0]  pix1_data;
  logic         pix1_valid;
  logic         pix1_sol;
  logic         pix1_eol;
  logic [15:0]  pix2_data;
  logic         pix2_valid;
  logic         pix2_sol;
  logic         pix2_eol;
  logic [15:0]  pix3_data;
  logic         pix3_valid;
  logic         pix3_sol;
  logic         pix3_eol;
  logic [255:0] swb_in_data;
  logic         swb_in_valid;
  logic [255:0] swb_out_data;
  logic         swb_out_valid;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mci_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_prev_data(ref_prev_data),
    .ref_prev_first(ref_prev_first),
    .ref_prev_valid(ref_prev_valid),
    .ref_prev_ready(ref_prev_ready),
    .ref_next_data(ref_next_data),
    .ref_next_first(ref_next_first),
    .ref_next_valid(ref_next_valid),
    .ref_next_ready(ref_next_ready),
    .vec_data(vec_data),
    .vec_first(vec_first),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pix0_data(pix0_data),
    .pix0_valid(pix0_valid),
    .pix0_sol(pix0_sol),
    .pix0_eol(pix0_eol),
    .pix1_data(pix1_data),
    .pix1_valid(pix1_valid),
    .pix1_sol(pix1_sol),
    .pix1_eol(pix1_eol),
    .pix2_data(pix2_data),
    .pix2_valid(pix2_valid),
    .pix2_sol(pix2_sol),
    .pix2_eol(pix2_eol),
    .pix3_data(pix3_data),
    .pix3_valid(pix3_valid),
    .pix3_sol(pix3_sol),
    .pix3_eol(pix3_eol),
    .swb_in_data(swb_in_data),
    .swb_in_valid(swb_in_valid),
    .swb_out_data(swb_out_data),
    .swb_out_valid(swb_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs under check
  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] nonzero;
  logic [OUTPUTS-1:0] zero_in_reset;

  assign unknown[0] = (^ref_prev_ready) === 1'bx;
  assign unknown[1] = (^ref_next_ready) === 1'bx;
  assign unknown[2] = (^vec_ready) === 1'bx;
  assign unknown[3] = (^reg_ack) === 1'bx;
  assign unknown[4] = (^reg_rdata) === 1'bx;
  assign unknown[5] = (^pix0_valid) === 1'bx;
  assign unknown[6] = (^pix0_sol) === 1'bx;
  assign unknown[7] = (^pix0_eol) === 1'bx;
  assign unknown[8] = (^pix1_valid) === 1'bx;
  assign unknown[9] = (^pix1_sol) === 1'bx;
  assign unknown[10] = (^pix1_eol) === 1'bx;
  assign unknown[11] = (^pix2_valid) === 1'bx;
  assign unknown[12] = (^pix2_sol) === 1'bx;
  assign unknown[13] = (^pix2_eol) === 1'bx;
  assign unknown[14] = (^pix3_valid) === 1'bx;
  assign unknown[15] = (^pix3_sol) === 1'bx;
  assign unknown[16] = (^pix3_eol) === 1'bx;
  assign unknown[17] = (^scan_out) === 1'bx;
  assign unknown[18] = (^swb_out_valid) === 1'bx;
  assign unknown[19] = (^swb_out_data) === 1'bx;

  assign nonzero[0] = ref_prev_ready !== 1'b0;
  assign nonzero[1] = ref_next_ready !== 1'b0;
  assign nonzero[2] = vec_ready !== 1'b0;
  assign nonzero[3] = reg_ack !== 1'b0;
  assign nonzero[4] = reg_rdata !== 32'd0;
  assign nonzero[5] = pix0_valid !== 1'b0;
  assign nonzero[6] = pix0_sol !== 1'b0;
  assign nonzero[7] = pix0_eol !== 1'b0;
  assign nonzero[8] = pix1_valid !== 1'b0;
  assign nonzero[9] = pix1_sol !== 1'b0;
  assign nonzero[10] = pix1_eol !== 1'b0;
  assign nonzero[11] = pix2_valid !== 1'b0;
  assign nonzero[12] = pix2_sol !== 1'b0;
  assign nonzero[13] = pix2_eol !== 1'b0;
  assign nonzero[14] = pix3_valid !== 1'b0;
  assign nonzero[15] = pix3_sol !== 1'b0;
  assign nonzero[16] = pix3_eol !== 1'b0;
  assign nonzero[17] = scan_out !== 16'd0;
  assign nonzero[18] = 1'b0;
  assign nonzero[19] = 1'b0;

  // Readies, acknowledge, read data and pixel flags are 0 while in reset, the bus is not
  assign zero_in_reset = {3'b000, {17{1'b1}}};

  function automatic string output_name(input int index);
    case (index)
      0: return "ref_prev_ready";
      1: return "ref_next_ready";
      2: return "vec_ready";
      3: return "reg_ack";
      4: return "reg_rdata";
      5: return "pix0_valid";
      6: return "pix0_sol";
      7: return "pix0_eol";
      8: return "pix1_valid";
      9: return "pix1_sol";
      10: return "pix1_eol";
      11: return "pix2_valid";
      12: return "pix2_sol";
      13: return "pix2_eol";
      14: return "pix3_valid";
      15: return "pix3_sol";
      16: return "pix3_eol";
      17: return "scan_out";
      18: return "swb_out_valid";
      default: return "swb_out_data";
    endcase
  endfunction

  // Per-output record
  int  bad_count [OUTPUTS];
  int  first_bad [OUTPUTS];
  int  wrong_count [OUTPUTS];
  int  first_wrong [OUTPUTS];
  int  checks;
  int  cycle;
  bit  checking;
  bit  in_reset;
  bit  clock_on;
  int  errors;

  // Record X, Z and reset values at one sample point
  task automatic sample();
    checks++;
    for (int k = 0; k < OUTPUTS; k++) begin
      // Judge the bus, which has no reset, only once swb_in_valid and the first word
      // have passed through. Its data flops run on kit clock-gate cells, so a kit model
      // that does not simulate in four states shows up here.
      if (unknown[k] && (k != SWB_INDEX || cycle >= SWB_DELAY) && (k != SWB_DATA_INDEX || cycle >= SWB_DATA_DELAY)) begin
        if (bad_count[k] == 0) begin
          first_bad[k] = cycle;
          $display("reset_tb: %0s is X or Z at cycle %0d", output_name(k), cycle);
        end
        bad_count[k]++;
      end else if (in_reset && zero_in_reset[k] && nonzero[k]) begin
        if (wrong_count[k] == 0) begin
          first_wrong[k] = cycle;
          $display("reset_tb: %0s is not 0 in reset at cycle %0d", output_name(k), cycle);
        end
        wrong_count[k]++;
      end
    end
  endtask

  // Run the clock once reset is asserted
  // The edge count is raised before the rising edge, so a wait on posedge sees the new count.
  initial begin
    clk = 1'b0;
    wait (clock_on);
    forever begin
      #(PERIOD / 2.0);
      if (!clk) begin
        cycle++;
      end
      clk = ~clk;
    end
  end

  // Sample in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  // Toggle the search-window bus with defined words
  always @(posedge clk) begin
    swb_in_valid <= ~swb_in_valid;
    swb_in_data <= {8{swb_in_data[31:0] + 32'd1}};
  end

  initial begin
    // Set every input before reset
    rst_n = 1'b1;
    ref_prev_data = '0;
    ref_prev_first = 1'b0;
    ref_prev_valid = 1'b0;
    ref_next_data = '0;
    ref_next_first = 1'b0;
    ref_next_valid = 1'b0;
    vec_data = '0;
    vec_first = 1'b0;
    vec_valid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    swb_in_data = '0;
    swb_in_valid = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    checks = 0;
    errors = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      bad_count[k] = 0;
      first_bad[k] = -1;
      wrong_count[k] = 0;
      first_wrong[k] = -1;
    end
    $display("reset_tb: inputs defined, clock stopped, rst_n high");

    // Assert reset with the clock stopped, so only the asynchronous reset acts
    #1;
    rst_n = 1'b0;
    in_reset = 1'b1;
    $display("reset_tb: rst_n low at %0.3f ns", $realtime);
    #1;
    checking = 1'b1;
    sample();
    $display("reset_tb: asynchronous reset checked before the first clock edge");

    // Hold reset with the clock running
    clock_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_tb: rst_n released at cycle %0d", cycle);

    // Leave reset two edges later, through the synchronizer
    repeat (2) @(posedge clk);
    in_reset = 1'b0;
    $display("reset_tb: logic out of reset at cycle %0d", cycle);

    // Read ID to exercise the acknowledge and read data
    repeat (20) @(posedge clk);
    read_id();

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("reset_tb: ran %0d cycles, %0d sample points", cycle, checks);
    report();
    $finish;
  end

  task automatic read_id();
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 10'h000;
    waited = 0;
    @(posedge clk);
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("reset_tb: ERROR no reg_ack within %0d cycles of the ID read", ACK_TIMEOUT);
      errors++;
    end else if (reg_rdata !== ID_VALUE) begin
      $display("reset_tb: ERROR ID read 0x%08h, expected 0x%08h", reg_rdata, ID_VALUE);
      errors++;
    end else begin
      $display("reset_tb: ID read 0x%08h at cycle %0d", reg_rdata, cycle);
    end
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  // Print one line per output and the verdict
  task automatic report();
    int failing;
    failing = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (bad_count[k] == 0 && wrong_count[k] == 0) begin
        $display("output %-15s defined  final %0h", output_name(k), output_value(k));
      end else begin
        failing++;
        $display("output %-15s FAIL     final %0h  X/Z samples %0d (first at cycle %0d)  nonzero in reset %0d (first at cycle %0d)",
                 output_name(k), output_value(k), bad_count[k], first_bad[k], wrong_count[k], first_wrong[k]);
      end
    end
    if (failing == 0 && errors == 0 && checks > RUN_CYCLES) begin
      $display("RESET_SIM PASS");
    end else begin
      $display("RESET_SIM FAIL (%0d outputs, %0d other errors)", failing, errors);
      $fatal(1, "reset_tb: reset check failed");
    end
  endtask

  function automatic logic [31:0] output_value(input int index);
    case (index)
      0: return 32'(ref_prev_ready);
      1: return 32'(ref_next_ready);
      2: return 32'(vec_ready);
      3: return 32'(reg_ack);
      4: return reg_rdata;
      5: return 32'(pix0_valid);
      6: return 32'(pix0_sol);
      7: return 32'(pix0_eol);
      8: return 32'(pix1_valid);
      9: return 32'(pix1_sol);
      10: return 32'(pix1_eol);
      11: return 32'(pix2_valid);
      12: return 32'(pix2_sol);
      13: return 32'(pix2_eol);
      14: return 32'(pix3_valid);
      15: return 32'(pix3_sol);
      16: return 32'(pix3_eol);
      17: return 32'(scan_out);
      18: return 32'(swb_out_valid);
      default: return swb_out_data[31:0];
    endcase
  endfunction

endmodule
