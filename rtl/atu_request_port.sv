module atu_request_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [599:0] req_data,

  input  logic         accept_open,
  input  logic         rob_space,
  input  logic [6:0]   rob_tail,
  output logic         rob_allocate,

  output logic         head_valid,
  output logic [1:0]   head_partition,
  output logic         head_error,
  output logic         second_valid,
  output logic [1:0]   second_partition,
  output logic         second_error,
  input  logic         grant_valid,
  input  logic         grant_second,

  output logic         issue_valid,
  output logic         issue_error,
  output logic [2:0]   issue_error_kind,
  output logic [6:0]   issue_rob,
  output logic [15:0]  issue_tag,
  output logic [255:0] issue_operand,
  output logic [255:0] issue_compare,
  output logic [47:0]  issue_address,
  output logic [1:0]   issue_surface,
  output logic [2:0]   issue_opcode,
  output logic [7:0]   issue_mask,
  output logic         empty
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  logic [1:0]   valid_q;
  logic [1:0]   pending_q;
  logic         older_q;
  logic [1:0]   granted_q;
  logic         ready_q;
  wire  [599:0] entry_data [2];
  wire  [6:0]   entry_rob [2];

  // slot selection
  logic [1:0] releasing;
  logic [1:0] remaining;
  logic       fill_slot;
  logic       accept;
  logic [1:0] filling;

  assign releasing = granted_q;
  assign remaining = valid_q & ~releasing;
  assign fill_slot = remaining[0];
  assign accept = req_valid && ready_q;
  assign filling[0] = accept && !fill_slot;
  assign filling[1] = accept && fill_slot;

  assign req_ready = ready_q;
  assign rob_allocate = accept;
  assign empty = !(|valid_q);

  // entry registers
  for (genvar slot = 0; slot < 2; slot++) begin : gen_entry
    logic entry_clock;

    atu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (filling[slot]),
      .test_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [599:0] data_q;
    logic [6:0]   rob_q;

    always_ff @(posedge entry_clock) begin
      data_q <= req_data;
      rob_q <= rob_tail;
    end

    assign entry_data[slot] = data_q;
    assign entry_rob[slot] = rob_q;
  end

  // request checks
  logic [1:0] reserved_error;
  logic [1:0] opcode_error;
  logic [1:0] mask_error;
  logic [1:0] slot_error;
  logic [1:0][1:0] slot_partition;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_check
    assign reserved_error[slot] = |entry_data[slot][599:590];
    assign opcode_error[slot] = entry_data[slot][579];
    assign mask_error[slot] = !(|entry_data[slot][587:580]);
    assign slot_error[slot] = reserved_error[slot] || opcode_error[slot] || mask_error[slot];
    assign slot_partition[slot] = entry_data[slot][514:513];
  end

  // arbitration candidates
  logic head_slot;
  logic grant_slot;

  assign head_slot = (&pending_q) ? older_q : pending_q[1];
  assign head_valid = |pending_q;
  assign head_partition = slot_partition[head_slot];
  assign head_error = slot_error[head_slot];
  assign second_valid = &pending_q;
  assign second_partition = slot_partition[!head_slot];
  assign second_error = slot_error[!head_slot];
  assign grant_slot = grant_second ? !head_slot : head_slot;

  // state update
  logic [1:0] granting;
  logic [1:0] valid_next;
  logic [1:0] pending_next;
  logic       older_next;
  logic [1:0] busy_next;
  logic       ready_next;

  assign granting[0] = grant_valid && !grant_slot;
  assign granting[1] = grant_valid && grant_slot;
  assign valid_next = remaining | filling;
  assign pending_next = (pending_q & ~granting) | filling;

  always_comb begin
    if (accept) begin
      older_next = remaining[!fill_slot] ? !fill_slot : fill_slot;
    end else begin
      older_next = remaining[older_q] ? older_q : !older_q;
    end
  end

  // ready is registered, so assume the slot offered now is filled
  assign busy_next[0] = (remaining[0] || (ready_q && !fill_slot)) && !granting[0];
  assign busy_next[1] = (remaining[1] || (ready_q && fill_slot)) && !granting[1];
  assign ready_next = accept_open && rob_space && !(&busy_next);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= '0;
      pending_q <= '0;
      older_q <= 1'b0;
      granted_q <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      pending_q <= pending_next;
      older_q <= older_next;
      granted_q <= granting;
      ready_q <= ready_next;
    end
  end

  // granted entry, read one cycle after its grant through a one-hot select
  logic [599:0] issue_entry;

  assign issue_entry = (entry_data[0] & {600{granted_q[0]}}) | (entry_data[1] & {600{granted_q[1]}});
  assign issue_valid = |granted_q;
  assign issue_error = |(slot_error & granted_q);
  assign issue_error_kind = {|(mask_error & granted_q), |(opcode_error & granted_q), |(reserved_error & granted_q)};
  assign issue_rob = (entry_rob[0] & {7{granted_q[0]}}) | (entry_rob[1] & {7{granted_q[1]}});
  assign issue_operand = issue_entry[255:0];
  assign issue_compare = issue_entry[511:256];
  assign issue_address = issue_entry[559:512];
  assign issue_tag = issue_entry[575:560];
  assign issue_opcode = issue_entry[578:576];
  assign issue_mask = issue_entry[587:580];
  assign issue_surface = issue_entry[589:588];

endmodule
