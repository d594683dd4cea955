// Baraboo-MCI top level

module mci_top
  import mci_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Previous-frame reference stream
  input  logic [63:0]  ref_prev_data,
  input  logic         ref_prev_first,
  input  logic         ref_prev_valid,
  output logic         ref_prev_ready,

  // Next-frame reference stream
  input  logic [63:0]  ref_next_data,
  input  logic         ref_next_first,
  input  logic         ref_next_valid,
  output logic         ref_next_ready,

  // Block vectors
  input  logic [47:0]  vec_data,
  input  logic         vec_first,
  input  logic         vec_valid,
  output logic         vec_ready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Pixel streams
  output logic [15:0]  pix0_data,
  output logic         pix0_valid,
  output logic         pix0_sol,
  output logic         pix0_eol,
  output logic [15:0]  pix1_data,
  output logic         pix1_valid,
  output logic         pix1_sol,
  output logic         pix1_eol,
  output logic [15:0]  pix2_data,
  output logic         pix2_valid,
  output logic         pix2_sol,
  output logic         pix2_eol,
  output logic [15:0]  pix3_data,
  output logic         pix3_valid,
  output logic         pix3_sol,
  output logic         pix3_eol,

  // Search-window bus
  input  logic [255:0] swb_in_data,
  input  logic         swb_in_valid,
  output logic [255:0] swb_out_data,
  output logic         swb_out_valid,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic              reset_sync_n;
  logic              reset_n;
  logic [7:0]        phase;
  logic [2:0]        matte_shift;
  logic [10:0]       active_lines;
  logic [10:0]       frame_active_lines;
  logic              frame_start;
  logic [10:0]       frame_lines;
  logic              bist_start;
  logic [3:0]        clear_standin;
  logic              bist_busy;
  logic              bist_done;
  logic [19:0]       bist_fail;
  logic              halt;
  logic              restart;
  logic              rendering;
  logic              late_line;
  logic [2:0]        early_first;
  logic [3:0]        restart_target;
  logic [3:0]        vec_frame_count;
  logic              vec_primed;
  logic              vec_late;
  logic [74:0]       line_settings;
  logic              dist_soon;
  logic              dist_arm;
  logic              block_row_free;
  logic              bist_en;
  logic              bist_men;
  logic              bist_we;
  logic [9:0]        bist_addr;
  logic              bist_bg;
  logic              bist_cmp;
  logic              bist_clr;
  logic [3:0]        vrow_fail;
  logic [15:0]       lane_fail;
  logic [84:0]       link_prev;
  logic [84:0]       link_next;
  logic [50:0]       link_vec;
  logic [97:0]       link_line;
  logic [FWD_W-1:0]  fwd [4];
  logic [RET_W-1:0]  ret [5];
  logic [15:0]       lane_scan_in;
  logic [15:0]       scan_tail;
  logic              swb_valid [4][3];
  logic [63:0]       swb_data [4][3];

  // Synchronize reset, bypassed in test mode so that scan controls it
  mci_sync u_reset_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(reset_sync_n)
  );

  assign reset_n = test_mode ? rst_n : reset_sync_n;

  // Register port
  mci_regs u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .phase(phase),
    .matte_shift(matte_shift),
    .active_lines(active_lines),
    .frame_lines(frame_lines),
    .bist_start(bist_start),
    .clear_standin(clear_standin),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .rendering(rendering),
    .halted(halt),
    .late_line(late_line),
    .early_first(early_first),
    .lane_status(ret[0])
  );

  // Reference streams and line timer
  mci_ref_dist u_ref_dist (
    .clk(clk),
    .rst_n(reset_n),
    .ref_prev_data(ref_prev_data),
    .ref_prev_first(ref_prev_first),
    .ref_prev_valid(ref_prev_valid),
    .ref_prev_ready(ref_prev_ready),
    .ref_next_data(ref_next_data),
    .ref_next_first(ref_next_first),
    .ref_next_valid(ref_next_valid),
    .ref_next_ready(ref_next_ready),
    .active_lines(active_lines),
    .frame_lines(frame_lines),
    .frame_active_lines(frame_active_lines),
    .halt(halt),
    .restart(restart),
    .vec_frame_count(vec_frame_count),
    .vec_primed(vec_primed),
    .vec_late(vec_late),
    .line_settings(line_settings),
    .restart_target(restart_target),
    .dist_soon(dist_soon),
    .dist_arm(dist_arm),
    .block_row_free(block_row_free),
    .frame_start(frame_start),
    .rendering(rendering),
    .late_line(late_line),
    .early_first(early_first[1:0]),
    .link_prev(link_prev),
    .link_next(link_next),
    .link_line(link_line)
  );

  // Vector rows
  mci_vec_buffer u_vec_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .vec_data(vec_data),
    .vec_first(vec_first),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .phase(phase),
    .matte_shift(matte_shift),
    .active_lines(frame_active_lines),
    .halt(halt),
    .restart(restart),
    .restart_target(restart_target),
    .frame_start(frame_start),
    .dist_soon(dist_soon),
    .dist_arm(dist_arm),
    .block_row_free(block_row_free),
    .frame_count(vec_frame_count),
    .primed(vec_primed),
    .late(vec_late),
    .early_first(early_first[2]),
    .line_settings(line_settings),
    .link_vec(link_vec),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr),
    .bist_fail(vrow_fail)
  );

  // Memory BIST
  mci_bist_seq u_bist_seq (
    .clk(clk),
    .rst_n(reset_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .halt(halt),
    .restart(restart),
    .lane_fail(lane_fail),
    .vrow_fail(vrow_fail),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .bist_cmp(bist_cmp),
    .bist_clr(bist_clr)
  );

  // Drive the link into lane 0
  assign fwd[0] = {
    clear_standin,
    bist_clr,
    bist_cmp,
    bist_bg,
    bist_addr,
    bist_we,
    bist_men,
    bist_en,
    halt,
    link_line,
    link_vec,
    link_next,
    link_prev
  };

  // Collect lane status from the return link
  assign ret[4] = '0;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_fail[4*n +: 4] = ret[0][RET_LANE_W*n + R_FAIL +: 4];
    end
  end

  // Lanes
  mci_lane u_lane0 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd0),
    .fwd_in(fwd[0]),
    .fwd_out(fwd[1]),
    .ret_in(ret[1]),
    .ret_out(ret[0]),
    .pix_data(pix0_data),
    .pix_valid(pix0_valid),
    .pix_sol(pix0_sol),
    .pix_eol(pix0_eol),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mci_lane u_lane1 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd1),
    .fwd_in(fwd[1]),
    .fwd_out(fwd[2]),
    .ret_in(ret[2]),
    .ret_out(ret[1]),
    .pix_data(pix1_data),
    .pix_valid(pix1_valid),
    .pix_sol(pix1_sol),
    .pix_eol(pix1_eol),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mci_lane u_lane2 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd2),
    .fwd_in(fwd[2]),
    .fwd_out(fwd[3]),
    .ret_in(ret[3]),
    .ret_out(ret[2]),
    .pix_data(pix2_data),
    .pix_valid(pix2_valid),
    .pix_sol(pix2_sol),
    .pix_eol(pix2_eol),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mci_lane u_lane3 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd3),
    .fwd_in(fwd[3]),
    .fwd_out(),
    .ret_in(ret[4]),
    .ret_out(ret[3]),
    .pix_data(pix3_data),
    .pix_valid(pix3_valid),
    .pix_sol(pix3_sol),
    .pix_eol(pix3_eol),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Scan segment tails
  // Each chain's top segment ends in a tail flop that drives its lockup
  // latch, so that the latch's input is the same in the RTL and in the
  // netlist once the segment is stitched. Outside scan a tail only samples
  // the lane's scan output beside it.
  always_ff @(posedge clk) begin
    scan_tail <= scan_out;
  end

  // Lockup latches between the top scan segments and the lane chains
  sg13g2_dllrq_1 u_lockup0 (
    .D(scan_tail[0]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[0])
  );

  sg13g2_dllrq_1 u_lockup1 (
    .D(scan_tail[1]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[1])
  );

  sg13g2_dllrq_1 u_lockup2 (
    .D(scan_tail[2]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[2])
  );

  sg13g2_dllrq_1 u_lockup3 (
    .D(scan_tail[3]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[3])
  );

  sg13g2_dllrq_1 u_lockup4 (
    .D(scan_tail[4]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[4])
  );

  sg13g2_dllrq_1 u_lockup5 (
    .D(scan_tail[5]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[5])
  );

  sg13g2_dllrq_1 u_lockup6 (
    .D(scan_tail[6]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[6])
  );

  sg13g2_dllrq_1 u_lockup7 (
    .D(scan_tail[7]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[7])
  );

  sg13g2_dllrq_1 u_lockup8 (
    .D(scan_tail[8]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[8])
  );

  sg13g2_dllrq_1 u_lockup9 (
    .D(scan_tail[9]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[9])
  );

  sg13g2_dllrq_1 u_lockup10 (
    .D(scan_tail[10]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[10])
  );

  sg13g2_dllrq_1 u_lockup11 (
    .D(scan_tail[11]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[11])
  );

  sg13g2_dllrq_1 u_lockup12 (
    .D(scan_tail[12]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[12])
  );

  sg13g2_dllrq_1 u_lockup13 (
    .D(scan_tail[13]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[13])
  );

  sg13g2_dllrq_1 u_lockup14 (
    .D(scan_tail[14]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[14])
  );

  sg13g2_dllrq_1 u_lockup15 (
    .D(scan_tail[15]),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(lane_scan_in[15])
  );

  // Search-window bus slices, entry, station and exit
  mci_swb_stage u_swb0_entry (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_in_valid),
    .data_in(swb_in_data[63:0]),
    .valid_out(swb_valid[0][0]),
    .data_out(swb_data[0][0])
  );

  mci_swb_stage u_swb0_station (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[0][0]),
    .data_in(swb_data[0][0]),
    .valid_out(swb_valid[0][1]),
    .data_out(swb_data[0][1])
  );

  mci_swb_stage u_swb0_exit (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[0][1]),
    .data_in(swb_data[0][1]),
    .valid_out(swb_valid[0][2]),
    .data_out(swb_data[0][2])
  );

  mci_swb_stage u_swb1_entry (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_in_valid),
    .data_in(swb_in_data[127:64]),
    .valid_out(swb_valid[1][0]),
    .data_out(swb_data[1][0])
  );

  mci_swb_stage u_swb1_station (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[1][0]),
    .data_in(swb_data[1][0]),
    .valid_out(swb_valid[1][1]),
    .data_out(swb_data[1][1])
  );

  mci_swb_stage u_swb1_exit (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[1][1]),
    .data_in(swb_data[1][1]),
    .valid_out(swb_valid[1][2]),
    .data_out(swb_data[1][2])
  );

  mci_swb_stage u_swb2_entry (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_in_valid),
    .data_in(swb_in_data[191:128]),
    .valid_out(swb_valid[2][0]),
    .data_out(swb_data[2][0])
  );

  mci_swb_stage u_swb2_station (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[2][0]),
    .data_in(swb_data[2][0]),
    .valid_out(swb_valid[2][1]),
    .data_out(swb_data[2][1])
  );

  mci_swb_stage u_swb2_exit (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[2][1]),
    .data_in(swb_data[2][1]),
    .valid_out(swb_valid[2][2]),
    .data_out(swb_data[2][2])
  );

  mci_swb_stage u_swb3_entry (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_in_valid),
    .data_in(swb_in_data[255:192]),
    .valid_out(swb_valid[3][0]),
    .data_out(swb_data[3][0])
  );

  mci_swb_stage u_swb3_station (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[3][0]),
    .data_in(swb_data[3][0]),
    .valid_out(swb_valid[3][1]),
    .data_out(swb_data[3][1])
  );

  mci_swb_stage u_swb3_exit (
    .clk(clk),
    .test_mode(test_mode),
    .valid_in(swb_valid[3][1]),
    .data_in(swb_data[3][1]),
    .valid_out(swb_valid[3][2]),
    .data_out(swb_data[3][2])
  );

  assign swb_out_valid = swb_valid[0][2];
  assign swb_out_data = {swb_data[3][2], swb_data[2][2], swb_data[1][2], swb_data[0][2]};

endmodule
