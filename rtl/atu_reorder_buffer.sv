module atu_reorder_buffer #(
  parameter logic PORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              allocate,
  output logic [6:0]        tail,
  output logic              space,

  input  logic              issue_valid,
  input  logic              issue_error,
  input  logic [6:0]        issue_rob,
  input  logic [15:0]       issue_tag,

  input  logic [3:0]        response_valid,
  input  logic [3:0]        response_port,
  input  logic [3:0][6:0]   response_rob,
  input  logic [3:0][7:0]   response_status,
  input  logic [3:0][255:0] response_old,
  output logic [3:0]        response_pop,

  input  logic              release_ready,
  output logic              release_valid,
  output logic [279:0]      release_data
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // allocation
  // allocate comes from req_valid through one gate, so it is registered first and the counters
  // add it a cycle later, with tail and space corrected for it meanwhile
  logic       allocate_q;
  logic [6:0] tail_q;
  logic [6:0] head_q;
  logic [7:0] count_q;
  logic [7:0] count_now;
  logic       advance;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      allocate_q <= 1'b0;
      tail_q <= 7'd0;
      head_q <= 7'd0;
      count_q <= 8'd0;
    end else begin
      allocate_q <= allocate;
      tail_q <= tail_q + {6'd0, allocate_q};
      head_q <= head_q + {6'd0, advance};
      count_q <= count_q + {7'd0, allocate_q} - {7'd0, advance};
    end
  end

  assign count_now = count_q + {7'd0, allocate_q};
  assign tail = tail_q + {6'd0, allocate_q};
  assign space = count_now < 8'd127;

  // write arbitration over the partitions
  logic [3:0]   write_request;
  logic [3:0]   write_grant;
  logic         write_valid;
  logic [6:0]   write_rob;
  logic [7:0]   write_status;
  logic [255:0] write_old;

  assign write_request = response_valid & ~(response_port ^ {4{PORT}});
  assign write_valid = |write_request;

  atu_round_robin #(
    .WIDTH (4)
  ) u_write_arbiter (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .request (write_request),
    .advance (1'b1),
    .grant   (write_grant)
  );

  always_comb begin
    write_rob = '0;
    write_status = '0;
    write_old = '0;
    for (int part = 0; part < 4; part++) begin
      write_rob = write_rob | (response_rob[part] & {7{write_grant[part]}});
      write_status = write_status | (response_status[part] & {8{write_grant[part]}});
      write_old = write_old | (response_old[part] & {256{write_grant[part]}});
    end
  end

  assign response_pop = write_grant;

  // A response for the head entry goes straight to the response port when the port can take
  // it, which saves the register file's write and read cycles on an uncontended hit.
  logic       bypass;
  logic       capture;
  logic [6:0] head_next;
  logic [3:0] head_match;
  logic [3:0] next_match;

  assign head_next = head_q + 7'd1;

  for (genvar part = 0; part < 4; part++) begin : gen_match
    assign head_match[part] = response_rob[part] == head_q;
    assign next_match[part] = response_rob[part] == head_next;
  end

  assign bypass = |(write_grant & head_match) && release_ready;

  // entry selects, decoded once and shared by every entry
  function automatic logic [127:0] decode_index (input logic [6:0] index);
    logic [7:0]  high;
    logic [15:0] low;
    high = 8'b1 << index[6:4];
    low = 16'b1 << index[3:0];
    for (int entry = 0; entry < 128; entry++) begin
      decode_index[entry] = high[entry / 16] && low[entry % 16];
    end
  endfunction

  logic [127:0] issue_select;
  logic [127:0] write_select;
  logic [127:0] head_select;
  logic [127:0] after_head_select;

  assign issue_select = decode_index(issue_rob) & {128{issue_valid}};
  assign write_select = decode_index(write_rob) & {128{write_valid}};
  assign head_select = decode_index(head_q);
  assign after_head_select = {head_select[126:0], head_select[127]};

  // entry state
  wire  [127:0] done;
  wire          entry_error [128];
  wire  [15:0]  entry_tag [128];
  wire  [7:0]   entry_status [128];

  for (genvar entry = 0; entry < 128; entry++) begin : gen_entry
    logic issue_hit;
    logic write_hit;
    logic issue_clock;
    logic write_clock;
    logic done_q;

    assign issue_hit = issue_select[entry];
    assign write_hit = write_select[entry];

    atu_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (issue_hit),
      .test_en   (scan_en),
      .gated_clk (issue_clock)
    );

    atu_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_hit),
      .test_en   (scan_en),
      .gated_clk (write_clock)
    );

    logic [15:0] tag_q;
    logic        error_q;
    logic [7:0]  status_q;

    always_ff @(posedge issue_clock) begin
      tag_q <= issue_tag;
      error_q <= issue_error;
    end

    always_ff @(posedge write_clock) begin
      status_q <= write_status;
    end

    assign entry_tag[entry] = tag_q;
    assign entry_error[entry] = error_q;
    assign entry_status[entry] = status_q;

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        done_q <= 1'b0;
      end else if ((write_hit && !bypass) || (issue_hit && issue_error)) begin
        done_q <= 1'b1;
      end else if (capture && head_select[entry]) begin
        done_q <= 1'b0;
      end
    end

    assign done[entry] = done_q;
  end

  // old values
  logic [6:0]   read_rob;
  logic         read_enable;
  logic [255:0] read_old;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    atu_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_rob),
      .read_data     (read_old[64*bank +: 64]),
      .write_enable  (write_valid),
      .write_address (write_rob),
      .write_data    (write_old[64*bank +: 64])
    );
  end

  // in-order release
  // the head is read again in every cycle until the output register takes it, because
  // the register file output is used only in the cycle after its read
  logic read_pending_q;

  assign capture = read_pending_q && release_ready;
  assign advance = capture || bypass;
  assign read_rob = advance ? head_next : head_q;
  assign read_enable = advance ? |(done & after_head_select) : |(done & head_select);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_enable;
    end
  end

  // side bits of the head
  // They are kept in registers for the current head entry and taken again whenever the head
  // moves, so that no 128-way select lies between the head pointer and the response port.
  logic        head_error_q;
  logic [15:0] head_tag_q;
  logic [7:0]  head_status_q;
  logic        next_error;
  logic [15:0] next_tag;
  logic [7:0]  next_status;
  logic        issue_head;
  logic        issue_next;
  logic        write_head;
  logic        write_next;

  always_comb begin
    next_error = 1'b0;
    next_tag = '0;
    next_status = '0;
    for (int entry = 0; entry < 128; entry++) begin
      next_error = next_error | (entry_error[entry] & after_head_select[entry]);
      next_tag = next_tag | (entry_tag[entry] & {16{after_head_select[entry]}});
      next_status = next_status | (entry_status[entry] & {8{after_head_select[entry]}});
    end
  end

  assign issue_head = issue_valid && issue_rob == head_q;
  assign issue_next = issue_valid && issue_rob == head_next;
  assign write_head = |(write_grant & head_match);
  assign write_next = |(write_grant & next_match);

  always_ff @(posedge clk) begin
    if (advance) begin
      head_error_q <= issue_next ? issue_error : next_error;
      head_tag_q <= issue_next ? issue_tag : next_tag;
      head_status_q <= write_next ? write_status : next_status;
    end else begin
      if (issue_head) begin
        head_error_q <= issue_error;
        head_tag_q <= issue_tag;
      end
      if (write_head) begin
        head_status_q <= write_status;
      end
    end
  end

  logic [279:0] stored_data;
  logic [279:0] bypass_data;

  assign stored_data[255:0] = read_old & {256{!head_error_q}};
  assign stored_data[271:256] = head_tag_q;
  assign stored_data[279:272] = head_status_q & {8{!head_error_q}};
  assign bypass_data = {write_status, head_tag_q, write_old};

  assign release_valid = advance;
  assign release_data = bypass ? bypass_data : stored_data;

endmodule
