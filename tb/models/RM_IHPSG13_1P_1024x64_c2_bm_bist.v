// SRAM model 1024x64 with BIST port

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [9:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

  localparam WIDTH = 64;
  localparam DEPTH = 1024;
  localparam ADDR_W = 10;

  reg [WIDTH-1:0] memory [0:DEPTH-1];
  reg [WIDTH-1:0] dout;

  // Port select
  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Stuck-at fault from plusargs
  // The plusarg names instances by the tail of their hierarchical paths,
  // separated by commas, so
  // +fault_macro=u_lane1.u_bank_ne.u_sram.u_macro,u_vrow2.u_sram.u_macro
  // selects one lane bank and one vector SRAM. Bit, value and address are
  // shared by every named instance.
  reg [8*256-1:0] fault_list;
  reg [8*256-1:0] fault_name;
  reg [8*256-1:0] own_path;
  reg             fault_on;
  reg             fault_all;
  reg             fault_value;
  integer         fault_bit;
  integer         fault_addr;
  integer         fault_runs;
  integer         bist_runs;
  reg             bist_seen;
  integer         list_length;
  integer         i;

  initial begin
    fault_on = 1'b0;
    fault_all = 1'b1;
    fault_value = 1'b0;
    fault_bit = 0;
    fault_addr = 0;
    fault_runs = 0;
    bist_runs = 0;
    bist_seen = 1'b0;
    fault_list = 0;
    fault_name = 0;
    if ($value$plusargs("fault_macro=%s", fault_list)) begin
      $sformat(own_path, "%m");
      own_path = plain_path(own_path);

      // Split the list, whose first character sits in the highest used byte
      list_length = 0;
      for (i = 0; i < 256; i = i + 1) begin
        if (fault_list[8*i +: 8] != 8'h00) list_length = i + 1;
      end
      for (i = list_length - 1; i >= 0; i = i - 1) begin
        if (fault_list[8*i +: 8] == ",") begin
          if (tail_match(own_path, plain_path(fault_name))) fault_on = 1'b1;
          fault_name = 0;
        end else begin
          fault_name = {fault_name[8*255-1:0], fault_list[8*i +: 8]};
        end
      end
      if (tail_match(own_path, plain_path(fault_name))) fault_on = 1'b1;

      // Read the bit, the stuck value and an optional single address
      if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 1'b0;
      if ($value$plusargs("fault_addr=%d", fault_addr)) fault_all = 1'b0;
      if (!$value$plusargs("fault_runs=%d", fault_runs)) fault_runs = 0;
      if (fault_on && !fault_all && (fault_addr < 0 || fault_addr >= DEPTH)) begin
        $fatal(1, "SRAM FAULT %m: address %0d is outside 0 to %0d", fault_addr, DEPTH - 1);
      end
      if (fault_on) begin
        if (fault_bit < 0 || fault_bit >= WIDTH) begin
          $fatal(1, "SRAM FAULT %m: bit %0d is outside 0 to %0d", fault_bit, WIDTH - 1);
        end
        if (fault_all) $display("SRAM FAULT %m: bit %0d stuck at %0d at every address", fault_bit, fault_value);
        else $display("SRAM FAULT %m: bit %0d stuck at %0d at address %0d", fault_bit, fault_value, fault_addr);
        if (fault_runs > 0) $display("SRAM FAULT %m: gone from BIST run %0d on", fault_runs + 1);
      end
    end
  end

  // Drop generate scopes (g_* and genblk*) from a path, so the plusarg
  // does not depend on how the RTL wraps the macro. Escape characters and
  // slashes are dropped or read as dots, because a gate-level netlist can
  // hold the whole path as one escaped name.
  function [8*256-1:0] plain_path;
    input [8*256-1:0] path;
    integer position;
    integer start;
    integer out;
    integer j;
    integer stop;
    reg     ended;
    reg     keep;
    begin
      plain_path = 0;
      out = 0;
      start = 0;
      ended = 1'b0;
      for (position = 0; position <= 256; position = position + 1) begin
        if (!ended && (position == 256 || path[8*position +: 8] == "." || path[8*position +: 8] == "/"
                       || path[8*position +: 8] == 8'h00)) begin
          if (position == 256 || path[8*position +: 8] == 8'h00) ended = 1'b1;
          keep = position > start;
          if (position - start >= 2 && path[8*(position-1) +: 8] == "g" && path[8*(position-2) +: 8] == "_") keep = 1'b0;
          if (position - start >= 6 && path[8*(position-1) +: 8] == "g" && path[8*(position-2) +: 8] == "e"
              && path[8*(position-3) +: 8] == "n" && path[8*(position-4) +: 8] == "b"
              && path[8*(position-5) +: 8] == "l" && path[8*(position-6) +: 8] == "k") keep = 1'b0;
          // Read a doubled u_u_ prefix as u_, because the flattened gate
          // netlist prefixes every instance name with u_
          stop = position;
          if (position - start >= 4 && path[8*(position-1) +: 8] == "u" && path[8*(position-2) +: 8] == "_"
              && path[8*(position-3) +: 8] == "u" && path[8*(position-4) +: 8] == "_") stop = position - 2;
          if (keep) begin
            if (out > 0 && out < 256) begin
              plain_path[8*out +: 8] = ".";
              out = out + 1;
            end
            for (j = start; j < stop; j = j + 1) begin
              if (out < 256 && path[8*j +: 8] != "\\" && path[8*j +: 8] != " ") begin
                plain_path[8*out +: 8] = path[8*j +: 8];
                out = out + 1;
              end
            end
          end
          start = position + 1;
        end
      end
    end
  endfunction

  // Compare a name with the end of a path, at a scope boundary
  function tail_match;
    input [8*256-1:0] path;
    input [8*256-1:0] name;
    integer length;
    integer j;
    begin
      length = 0;
      for (j = 0; j < 256; j = j + 1) begin
        if (name[8*j +: 8] != 8'h00) length = j + 1;
      end
      tail_match = (length > 0);
      for (j = 0; j < length; j = j + 1) begin
        if (path[8*j +: 8] != name[8*j +: 8]) tail_match = 1'b0;
      end
      if (tail_match && length < 256) begin
        if (path[8*length +: 8] != "." && path[8*length +: 8] != 8'h00) tail_match = 1'b0;
      end
    end
  endfunction

  // Count BIST runs by the rise of A_BIST_EN. With +fault_runs=N the fault
  // is gone from run N + 1 on, which shows whether a run starts with its
  // fail bits clear.
  always @(posedge clock) begin
    if (A_BIST_EN && !bist_seen) bist_runs <= bist_runs + 1;
    bist_seen <= A_BIST_EN;
  end

  function [WIDTH-1:0] cell_value;
    input [WIDTH-1:0] word;
    input [9:0]       word_address;
    begin
      cell_value = word;
      if (fault_on && (fault_runs == 0 || bist_runs <= fault_runs) && (fault_all || word_address == fault_addr[ADDR_W-1:0]))
        cell_value[fault_bit] = fault_value;
    end
  endfunction

  // Write under the bit mask, read or write through
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= cell_value((memory[address] & ~mask) | (data & mask), address);
      if (read) dout <= cell_value((memory[address] & ~mask) | (data & mask), address);
    end else if (enable && read) begin
      dout <= cell_value(memory[address], address);
    end
  end

  assign A_DOUT = dout;

endmodule
