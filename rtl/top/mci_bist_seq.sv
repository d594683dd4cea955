// Memory BIST sequencer

module mci_bist_seq (
  input  logic        clk,
  input  logic        rst_n,

  // Control and results
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [19:0] fail,
  output logic        halt,
  output logic        restart,

  // Fail bits from the lanes and the vector rows
  input  logic [15:0] lane_fail,
  input  logic [3:0]  vrow_fail,

  // BIST operation
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_we,
  output logic [9:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_cmp,
  output logic        bist_clr
);

  // Halt settles over the link and the lanes' own registers before the BIST port takes over
  localparam logic [4:0] HALT_CYCLES = 5'd16;
  localparam logic [4:0] CLEAR_CYCLE = 5'd2;
  localparam logic [4:0] ENABLE_CYCLES = 5'd5;
  localparam logic [4:0] DRAIN_CYCLES = 5'd4;

  // Fail bits of lane 3 need the link, the compare and four return registers
  localparam logic [4:0] COLLECT_CYCLES = 5'd24;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_HALT,
    BIST_ENABLE,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_COLLECT
  } bist_state_t;

  bist_state_t state;
  logic [4:0]  wait_count;
  logic [2:0]  element;
  logic        second;
  logic [9:0]  address;
  logic        two_ops;
  logic        down;
  logic        last_address;
  logic        op_write;
  logic        op_bg;

  // Decode the March C- element: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (address == 10'd0) : (address == 10'h3FF);
  assign op_write = (element == 3'd0) || second;
  assign op_bg = second ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));

  // Step through the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      wait_count <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      halt <= 1'b0;
      restart <= 1'b0;
      bist_en <= 1'b0;
      bist_clr <= 1'b0;
    end else begin
      restart <= 1'b0;
      bist_clr <= 1'b0;
      wait_count <= wait_count + 5'd1;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            halt <= 1'b1;
            wait_count <= '0;
            state <= BIST_HALT;
          end
        end
        BIST_HALT: begin
          if (wait_count == HALT_CYCLES) begin
            bist_en <= 1'b1;
            wait_count <= '0;
            state <= BIST_ENABLE;
          end
        end
        BIST_ENABLE: begin
          bist_clr <= (wait_count == CLEAR_CYCLE);
          if (wait_count == ENABLE_CYCLES) begin
            element <= '0;
            second <= 1'b0;
            address <= '0;
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          wait_count <= '0;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 10'd1 : address + 10'd1;
            end else if (element == 3'd5) begin
              state <= BIST_DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 10'h3FF : 10'd0;
            end
          end
        end
        BIST_DRAIN: begin
          if (wait_count == DRAIN_CYCLES) begin
            bist_en <= 1'b0;
            wait_count <= '0;
            state <= BIST_COLLECT;
          end
        end
        BIST_COLLECT: begin
          if (wait_count == COLLECT_CYCLES) begin
            fail <= {vrow_fail, lane_fail};
            busy <= 1'b0;
            done <= 1'b1;
            halt <= 1'b0;
            restart <= 1'b1;
            state <= BIST_IDLE;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Register the operation for the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_bg <= 1'b0;
      bist_cmp <= 1'b0;
    end else begin
      bist_men <= (state == BIST_MARCH);
      bist_we <= (state == BIST_MARCH) && op_write;
      bist_addr <= address;
      bist_bg <= op_bg;
      bist_cmp <= (state == BIST_MARCH) && !op_write;
    end
  end

endmodule
