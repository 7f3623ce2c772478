module atu_mask_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  input  logic        read_bank,
  input  logic        drain_valid,
  input  logic        drain_bank,
  input  logic [7:0]  drain_row,
  input  logic [33:0] drain_word,
  input  logic        fill_access,
  input  logic        fill_write,
  input  logic [7:0]  fill_row,
  input  logic [63:0] fill_words,
  output logic [63:0] fill_read_words,
  output logic [1:0]  bank_busy,
  output logic [33:0] read_word,
  output logic        err_mask_format
);

  logic [33:0] decoded [2];
  logic [1:0]  reserved_set;
  logic [33:0] bank_read [2];
  logic        read_q;
  logic        read_bank_q;

  // decode one fill row
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      decoded[b] = {2'b00, 8'h00, fill_words[32*b +: 24]};
      for (int s = 0; s < 8; s++) begin
        decoded[b][24 + int'(fill_words[32*b + 3*s +: 3])] = 1'b1;
      end
      reserved_set[b] = |fill_words[32*b + 24 +: 8];
    end
  end

  assign bank_busy[0] = fill_access || (read_valid && !read_bank);
  assign bank_busy[1] = fill_access || (read_valid && read_bank);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [33:0] write_data;

    always_comb begin
      enable = 1'b0;
      write = 1'b0;
      address = read_row;
      write_data = drain_word;
      if (fill_access) begin
        enable = 1'b1;
        write = fill_write;
        address = fill_row;
        write_data = decoded[b];
      end else if (read_valid && read_bank == b) begin
        enable = 1'b1;
      end else if (drain_valid && drain_bank == b) begin
        enable = 1'b1;
        write = 1'b1;
        address = drain_row;
      end
    end

    atu_sram_256x34 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read[b])
    );

    // encode for writeback
    assign fill_read_words[32*b +: 32] = {8'h00, bank_read[b][23:0]};
  end

  // pipeline read, registered beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    if (read_q) begin
      read_word <= bank_read[read_bank_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_mask_format <= 1'b0;
    end else begin
      err_mask_format <= fill_access && fill_write && |reserved_set;
    end
  end

endmodule
