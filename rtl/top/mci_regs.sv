// Register port

module mci_regs
  import mci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Configuration
  output logic [7:0]  phase,
  output logic [2:0]  matte_shift,
  output logic [10:0] active_lines,
  output logic [10:0] frame_lines,

  // Commands
  output logic        bist_start,
  output logic [3:0]  clear_standin,

  // Status and events
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,
  input  logic        rendering,
  input  logic        halted,
  input  logic        late_line,
  input  logic [2:0]  early_first,
  input  logic [79:0] lane_status
);

  logic        req_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [10:0] wdata_q;
  logic [1:0]  skip;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic [15:0] late_count;
  logic [7:0]  first_errors [3];
  logic        standin_write;
  logic [3:0]  standin_masked;
  logic [3:0]  mask_count;
  logic [15:0] standin [4];

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      we_q <= reg_we;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata[10:0];
    end
  end

  // Skip the two cycles in which the registered request still shows the finished transfer
  assign access = req_q && (skip == 2'd0);
  assign write = access && we_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 2'd0;
    end else if (access) begin
      skip <= 2'd2;
    end else if (skip != 2'd0) begin
      skip <= skip - 2'd1;
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 8'h80;
      matte_shift <= 3'd2;
      active_lines <= 11'd1080;
      frame_lines <= 11'd1125;
    end else if (write) begin
      if (addr_q == REG_PHASE) begin
        phase <= wdata_q[7:0];
      end
      if (addr_q == REG_MATTE_SHIFT) begin
        matte_shift <= wdata_q[2:0];
      end
      if (addr_q == REG_ACTIVE_LINES) begin
        active_lines <= wdata_q[10:0];
      end
      if (addr_q == REG_FRAME_LINES) begin
        frame_lines <= wdata_q[10:0];
      end
    end
  end

  // Command pulses
  assign standin_write = write && (addr_q[9:2] == REG_STANDIN_BASE[9:2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      clear_standin <= '0;
    end else begin
      bist_start <= write && (addr_q == REG_BIST_CTRL) && wdata_q[0];
      for (int n = 0; n < 4; n++) begin
        clear_standin[n] <= standin_write && (addr_q[1:0] == 2'(n));
      end
    end
  end

  // Read a cleared stand-in count as 0 until the cleared value is back on the return link.
  // Lane 3 takes 10 cycles for the round trip, so 15 leaves room for lane pipeline changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standin_masked <= '0;
      mask_count <= '0;
    end else if (standin_write) begin
      standin_masked[addr_q[1:0]] <= 1'b1;
      mask_count <= '0;
    end else if (mask_count != 4'd15) begin
      mask_count <= mask_count + 4'd1;
    end else begin
      standin_masked <= '0;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      standin[n] = standin_masked[n] ? 16'd0 : lane_status[RET_LANE_W*n + R_STANDIN +: 16];
    end
  end

  // Count late lines, clear on write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (write && (addr_q == REG_LATE_COUNT)) begin
      late_count <= '0;
    end else if (late_line && (late_count != 16'hFFFF)) begin
      late_count <= late_count + 16'd1;
    end
  end

  // Count early first words per stream, clear on write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        first_errors[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (write && (addr_q == REG_FIRST_ERRORS)) begin
          first_errors[s] <= '0;
        end else if (early_first[s] && (first_errors[s] != 8'hFF)) begin
          first_errors[s] <= first_errors[s] + 8'd1;
        end
      end
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (addr_q)
      REG_ID: read_value = ID_VALUE;
      REG_PHASE: read_value[7:0] = phase;
      REG_MATTE_SHIFT: read_value[2:0] = matte_shift;
      REG_ACTIVE_LINES: read_value[10:0] = active_lines;
      REG_FRAME_LINES: read_value[10:0] = frame_lines;
      REG_BIST_STATUS: read_value[2:0] = {|bist_fail, bist_done, bist_busy};
      REG_BIST_FAIL: read_value[19:0] = bist_fail;
      REG_STATUS: read_value[1:0] = {halted, rendering};
      REG_LATE_COUNT: read_value[15:0] = late_count;
      REG_FIRST_ERRORS: read_value[23:0] = {first_errors[2], first_errors[1], first_errors[0]};
      REG_STANDIN_BASE: read_value[15:0] = standin[0];
      REG_STANDIN_BASE + 10'd1: read_value[15:0] = standin[1];
      REG_STANDIN_BASE + 10'd2: read_value[15:0] = standin[2];
      REG_STANDIN_BASE + 10'd3: read_value[15:0] = standin[3];
      default: read_value = '0;
    endcase
  end

  // Acknowledge with read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !we_q) ? read_value : '0;
    end
  end

endmodule
