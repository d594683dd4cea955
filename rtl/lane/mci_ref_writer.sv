// Reference window writer and bank port select

module mci_ref_writer (
  input  logic             clk,
  input  logic [1:0]       lane_id,
  input  logic             halt,
  input  logic             prev_valid,
  input  logic [10:0]      prev_row,
  input  logic [8:0]       prev_word,
  input  logic [63:0]      prev_data,
  input  logic             next_valid,
  input  logic [10:0]      next_row,
  input  logic [8:0]       next_word,
  input  logic [63:0]      next_data,
  input  logic [3:0]       read_en,
  input  logic [3:0][9:0]  read_addr,
  output logic             write_seen,
  output logic [3:0]       bank_men,
  output logic [3:0]       bank_wen,
  output logic [3:0]       bank_ren,
  output logic [3:0][9:0]  bank_addr,
  output logic [3:0][63:0] bank_din
);

  logic [1:0]       valid;
  logic [1:0][10:0] row;
  logic [1:0][8:0]  word;
  logic [1:0][63:0] data;
  logic [1:0][9:0]  index;
  logic [1:0]       in_window;
  logic [1:0]       left_edge;
  logic [1:0]       right_edge;
  logic [1:0]       write;
  logic [1:0][6:0]  column;
  logic [3:0]       write_bank;

  assign valid = {next_valid, prev_valid};
  assign row = {next_row, prev_row};
  assign word = {next_word, prev_word};
  assign data = {next_data, prev_data};

  for (genvar f = 0; f < 2; f++) begin : g_frame

    // Place the word in the lane window
    assign index[f] = {1'b0, word[f]} + 10'd4 - 10'(120 * lane_id);
    assign in_window[f] = index[f] < 10'd128;

    // Zero the window margins outside the picture
    assign left_edge[f] = lane_id == 2'd0 && word[f][8:2] == 7'd31;
    assign right_edge[f] = lane_id == 2'd3 && word[f][8:2] == 7'd0;

    assign write[f] = valid[f] && (in_window[f] || left_edge[f] || right_edge[f]);
    assign column[f] = left_edge[f] ? {5'd0, word[f][1:0]} : right_edge[f] ? {5'd31, word[f][1:0]} : index[f][6:0];

    // Drive the even or odd bank of the frame
    for (genvar p = 0; p < 2; p++) begin : g_parity
      localparam int B = 2 * f + p;
      assign write_bank[B] = write[f] && row[f][0] == 1'(p);
      assign bank_men[B] = (write_bank[B] || read_en[B]) && !halt;
      assign bank_wen[B] = write_bank[B];
      assign bank_ren[B] = !write_bank[B];
      assign bank_addr[B] = write_bank[B] ? {row[f][3:1], column[f]} : read_addr[B];
      assign bank_din[B] = (left_edge[f] || right_edge[f]) ? 64'd0 : data[f];
    end

  end

  assign write_seen = |write;

  // Check that reads and writes never meet on a bank
  always_ff @(posedge clk) begin
    assert ((write_bank & read_en) == 4'b0000);
  end

endmodule
