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
  input  logic        fill_next,
  input  logic [63:0] fill_next_words,
  input  logic        fill_access,
  input  logic        fill_write,
  input  logic [7:0]  fill_row,
  output logic [63:0] fill_read_words,
  output logic [33:0] read_word,
  output logic        err_mask_format
);

  logic [33:0] decoded [2];
  logic [1:0]  reserved_set;
  logic [33:0] bank_read [2];
  logic [7:0]  referenced [2];

  // decode the fill row of the next access
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int f = 0; f < 8; f++) begin
        referenced[b][f] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if (fill_next_words[32*b + 3*s +: 3] == f[2:0]) begin
            referenced[b][f] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_next) begin
      for (int b = 0; b < 2; b++) begin
        decoded[b] <= {2'b00, referenced[b], fill_next_words[32*b +: 24]};
        reserved_set[b] <= |fill_next_words[32*b + 24 +: 8];
      end
    end
  end

  // bank read, one cycle after the issue
  logic       read_access;
  logic       read_return;
  logic       read_bank_access;
  logic       read_bank_return;
  logic [7:0] read_row_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_access <= read_valid;
      read_return <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_access <= read_bank;
    read_row_access <= read_row;
    read_bank_return <= read_bank_access;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [33:0] write_data;

    always_comb begin
      enable = 1'b0;
      write = 1'b0;
      address = read_row_access;
      write_data = drain_word;
      if (fill_access) begin
        enable = 1'b1;
        write = fill_write;
        address = fill_row;
        write_data = decoded[b];
      end else if (read_access && read_bank_access == b) begin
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
    if (read_return) begin
      read_word <= bank_read[read_bank_return];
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
