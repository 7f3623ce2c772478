module atu_l2_interface (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              l2_req_valid,
  input  logic              l2_req_ready,
  output logic [49:0]       l2_req_addr,
  output logic [7:0]        l2_req_id,
  input  logic              l2_fill_valid,
  input  logic [511:0]      l2_fill_data,
  input  logic [7:0]        l2_fill_id,
  output logic              l2_wb_valid,
  input  logic              l2_wb_ready,
  output logic [49:0]       l2_wb_addr,
  output logic [511:0]      l2_wb_data,

  input  logic [3:0]        miss_valid,
  input  logic [3:0][49:0]  miss_addr,
  input  logic [3:0][1:0]   miss_slot,
  output logic [3:0]        miss_taken,
  output logic [3:0]        fill_valid,
  output logic [2:0]        fill_slot,
  output logic [511:0]      fill_data,
  input  logic [3:0]        wb_valid,
  input  logic [3:0][49:0]  wb_addr,
  input  logic [3:0][511:0] wb_data,
  output logic [3:0]        wb_taken,

  output logic [3:0]        mask_read_valid,
  output logic [3:0]        mask_read_valid_next,
  output logic [3:0][49:0]  mask_read_addr,
  output logic [3:0][2:0]   mask_read_slot,
  input  logic [3:0]        mask_read_take,
  input  logic              cache_read_valid,
  input  logic              cache_read_valid_next,
  input  logic [49:0]       cache_read_addr,
  output logic              cache_read_taken,
  output logic              cache_fill_valid,
  output logic [511:0]      cache_fill_data,
  input  logic              cache_forward_valid,
  input  logic              cache_forward_valid_next,
  input  logic [1:0]        cache_forward_partition,
  input  logic [2:0]        cache_forward_slot,
  input  logic [511:0]      cache_forward_data,
  output logic              cache_forward_taken,
  input  logic              cache_update_ok_next,
  output logic              cache_update_pending,
  output logic              cache_update_reserve,
  output logic              cache_update_valid,
  output logic [49:0]       cache_update_addr,
  output logic [511:0]      cache_update_data,
  output logic              writeback_idle
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // read epoch, kept through a core reset on purpose so that fills of reads
  // issued before the reset are recognised and dropped
  logic reset_seen_q;
  logic epoch_q;
  logic epoch_next;

  assign epoch_next = epoch_q ^ (reset_n_q && !reset_seen_q);

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_n_q;
    epoch_q <= epoch_next;
  end

  // miss capture, one per partition
  // The capture samples the hold register in the partition's slice, whose valid is seen here a
  // cycle late. After a take the old valid is still seen for three cycles (take register, slice
  // register, hold register), so the partition's next capture waits them out.
  logic [3:0]       miss_seen_q;
  logic [3:0]       miss_taken_q;
  logic [1:0][3:0]  miss_blind_q;
  logic [3:0]       capture_valid_q;
  logic [3:0]       capture_valid_next;
  logic [3:0]       capture_mask_next;
  (* keep *)
  logic [3:0]       capture_enable_q;
  wire  [3:0][49:0] capture_addr;
  wire  [3:0][2:0]  capture_slot;
  logic [3:0]       capture_load;
  logic [3:0]       capture_take;
  logic [3:0]       data_read_valid;

  assign capture_load = miss_seen_q & ~miss_taken_q & ~miss_blind_q[0] & ~miss_blind_q[1] & ~capture_valid_q;
  assign capture_valid_next = (capture_valid_q & ~capture_take) | capture_load;
  assign data_read_valid[0] = capture_valid_q[0] && !capture_addr[0][49];
  assign data_read_valid[1] = capture_valid_q[1] && !capture_addr[1][49];
  assign data_read_valid[2] = capture_valid_q[2] && !capture_addr[2][49];
  assign data_read_valid[3] = capture_valid_q[3] && !capture_addr[3][49];
  assign mask_read_valid = capture_valid_q & ~data_read_valid;
  assign mask_read_addr = capture_addr;
  assign mask_read_slot = capture_slot;
  assign miss_taken = miss_taken_q;

  // mask reads of the next cycle, for the mask cache's update_ok a cycle ahead
  for (genvar part = 0; part < 4; part++) begin : gen_capture_next
    assign capture_mask_next[part] = capture_load[part] ? miss_addr[part][49] : capture_addr[part][49];
  end

  assign mask_read_valid_next = capture_valid_next & capture_mask_next;

  for (genvar part = 0; part < 4; part++) begin : gen_capture
    logic capture_clock;

    atu_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable_q[part]),
      .test_en   (scan_en),
      .gated_clk (capture_clock)
    );

    logic [49:0] addr_q;
    logic [1:0]  slot_q;

    // a partition has four landing buffers, so bit 2 of its slot is always 0
    always_ff @(posedge capture_clock) begin
      addr_q <= miss_addr[part];
      slot_q <= miss_slot[part];
    end

    assign capture_addr[part] = addr_q;
    assign capture_slot[part] = {1'b0, slot_q};
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      miss_seen_q <= '0;
      miss_taken_q <= '0;
      miss_blind_q <= '0;
      capture_valid_q <= '0;
    end else begin
      miss_seen_q <= miss_valid;
      miss_taken_q <= capture_load;
      miss_blind_q <= {miss_blind_q[0], miss_taken_q};
      capture_valid_q <= capture_valid_next;
    end
  end

  // read requests from the partitions and the mask cache
  // A partition read waits while any writeback is inside the top, from the slice onwards. A
  // mask-cache read waits only for writebacks that have left the landing registers, because a
  // mask line in a landing register waits for the cache to finish its read.
  logic        writeback_waiting;
  logic        writeback_leaving;
  logic        read_credit;
  logic        data_open;
  logic        cache_open;
  logic [4:0]  read_request;
  logic [4:0]  read_grant;
  logic        read_issue;
  logic [49:0] issue_addr;
  logic [7:0]  issue_id;

  assign data_open = !writeback_waiting && read_credit;
  assign cache_open = !writeback_leaving && read_credit;
  assign read_request = {cache_read_valid && cache_open, data_read_valid & {4{data_open}}};
  assign read_issue = |read_request;

  atu_round_robin #(
    .WIDTH (5)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .request (read_request),
    .advance (1'b1),
    .grant   (read_grant)
  );

  logic        cache_grant;
  logic [49:0] cache_issue_addr;
  logic [7:0]  cache_issue_id;

  assign cache_grant = read_grant[4];
  assign cache_issue_addr = cache_read_addr & {50{cache_grant}};
  assign cache_issue_id = {epoch_q, 7'b1000000} & {8{cache_grant}};

  always_comb begin
    issue_addr = cache_issue_addr;
    issue_id = cache_issue_id;
    for (int part = 0; part < 4; part++) begin
      issue_addr = issue_addr | (capture_addr[part] & {50{read_grant[part]}});
      issue_id = issue_id | ({epoch_q, 2'b00, 2'(part), capture_slot[part]} & {8{read_grant[part]}});
    end
  end

  assign capture_take = read_grant[3:0] | mask_read_take;
  assign cache_read_taken = cache_grant;

  // read register in the spine
  // It holds each read for one cycle, in which the south band takes it. The south band has two
  // places for reads, and a read is issued only while the spine holds a credit for one of them.
  logic        read_valid_q;
  logic [49:0] read_addr_q;
  logic [7:0]  read_id_q;
  logic [1:0]  read_used_q;
  logic [1:0]  read_used_next;
  logic        read_credit_next;
  logic        read_return_q;
  logic        read_clock;
  (* keep *)
  logic        read_enable_q;

  assign read_credit = read_used_q != 2'd2 || read_return_q;
  assign read_used_next = read_used_q + {1'b0, read_issue} - {1'b0, read_return_q};

  atu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable_q),
    .test_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_addr_q <= issue_addr;
    read_id_q <= issue_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_valid_q <= 1'b0;
      read_used_q <= 2'd0;
    end else begin
      read_valid_q <= read_issue;
      read_used_q <= read_used_next;
    end
  end

  // fill landing register at the pins, which never waits
  logic         landing_valid_q;
  logic [7:0]   landing_id_q;
  logic [511:0] landing_data_q;
  logic         landing_clock;

  // This gate takes l2_fill_valid from the pin, because a fill arrives without notice and no
  // register can hold its enable a cycle ahead.
  atu_clock_gate u_landing_gate (
    .clk       (clk),
    .enable    (l2_fill_valid),
    .test_en   (scan_en),
    .gated_clk (landing_clock)
  );

  always_ff @(posedge landing_clock) begin
    landing_id_q <= l2_fill_id;
    landing_data_q <= l2_fill_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      landing_valid_q <= 1'b0;
    end else begin
      landing_valid_q <= l2_fill_valid;
    end
  end

  // fill channel register
  // It belongs in the channel between partitions 1 and 2, so that the fill crosses the partition
  // row without logic, and it takes every fill that lands, as the landing register does.
  logic         channel_valid_q;
  logic [7:0]   channel_id_q;
  logic [511:0] channel_data_q;
  logic         channel_clock;
  (* keep *)
  logic         channel_enable_q;

  atu_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (channel_enable_q),
    .test_en   (scan_en),
    .gated_clk (channel_clock)
  );

  always_ff @(posedge channel_clock) begin
    channel_id_q <= landing_id_q;
    channel_data_q <= landing_data_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      channel_valid_q <= 1'b0;
    end else begin
      channel_valid_q <= landing_valid_q;
    end
  end

  // fill steering register in the spine
  // the epoch compare and the target are decoded here, a cycle ahead of the partitions, and the
  // mask cache's forwards take the cycles without a fill
  logic         fill_current;
  logic [3:0]   steer_target;
  logic [3:0]   steer_valid_q;
  logic         steer_cache_q;
  logic [2:0]   steer_slot_q;
  logic [511:0] steer_data_q;
  logic         steer_clock;
  (* keep *)
  logic         steer_enable_q;

  assign fill_current = channel_valid_q && channel_id_q[7] == epoch_q;
  assign cache_forward_taken = cache_forward_valid && !fill_current;

  for (genvar part = 0; part < 4; part++) begin : gen_target
    assign steer_target[part] = fill_current ? !channel_id_q[6] && channel_id_q[4:3] == part
                                                : cache_forward_valid && cache_forward_partition == part;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      steer_valid_q <= 4'b0000;
      steer_cache_q <= 1'b0;
    end else begin
      steer_valid_q <= steer_target;
      steer_cache_q <= fill_current && channel_id_q[6];
    end
  end

  atu_clock_gate u_steer_gate (
    .clk       (clk),
    .enable    (steer_enable_q),
    .test_en   (scan_en),
    .gated_clk (steer_clock)
  );

  always_ff @(posedge steer_clock) begin
    steer_slot_q <= fill_current ? channel_id_q[2:0] : cache_forward_slot;
    steer_data_q <= fill_current ? channel_data_q : cache_forward_data;
  end

  assign fill_valid = steer_valid_q;
  assign fill_slot = steer_slot_q;
  assign fill_data = steer_data_q;
  assign cache_fill_valid = steer_cache_q;
  assign cache_fill_data = steer_data_q;

  // writeback relay, one per partition
  // It loads the slice's hold register in every cycle in which the slice shows a line, so in the
  // next cycle it holds the line whose valid wb_seen_q has taken. The landing loads from it, which
  // gives the wire from the slice a cycle of its own and delays no line, because the hold register
  // has kept its line for at least that cycle when the landing loads.
  wire [3:0][49:0]  wb_relay_addr;
  wire [3:0][511:0] wb_relay_data;

  for (genvar part = 0; part < 4; part++) begin : gen_wb_relay
    logic         relay_clock;
    logic [49:0]  addr_q;
    logic [511:0] data_q;

    atu_clock_gate u_relay_gate (
      .clk       (clk),
      .enable    (wb_valid[part]),
      .test_en   (scan_en),
      .gated_clk (relay_clock)
    );

    always_ff @(posedge relay_clock) begin
      addr_q <= wb_addr[part];
      data_q <= wb_data[part];
    end

    assign wb_relay_addr[part] = addr_q;
    assign wb_relay_data[part] = data_q;
  end

  // writeback landing, one per partition
  // Its valid follows the slice's hold register as the miss capture does, with the same three
  // blind cycles after a take, and its line comes from the relay.
  logic [3:0]        wb_seen_q;
  logic [3:0]        wb_taken_q;
  logic [1:0][3:0]   wb_blind_q;
  logic [3:0]        wb_land_valid_q;
  logic [3:0]        wb_land_valid_next;
  (* keep *)
  logic [3:0]        land_enable_q;
  logic [3:0]        wb_land_load;
  logic [3:0]        wb_land_take;
  wire  [3:0][49:0]  wb_land_addr;
  wire  [3:0][511:0] wb_land_data;
  logic [3:0]        wb_land_mask;

  assign wb_land_load = wb_seen_q & ~wb_taken_q & ~wb_blind_q[0] & ~wb_blind_q[1] & ~wb_land_valid_q;
  assign wb_land_valid_next = (wb_land_valid_q & ~wb_land_take) | wb_land_load;
  assign wb_taken = wb_taken_q;

  for (genvar part = 0; part < 4; part++) begin : gen_wb_land
    logic         land_clock;
    logic [49:0]  addr_q;
    logic [511:0] data_q;

    atu_clock_gate u_land_gate (
      .clk       (clk),
      .enable    (land_enable_q[part]),
      .test_en   (scan_en),
      .gated_clk (land_clock)
    );

    always_ff @(posedge land_clock) begin
      addr_q <= wb_relay_addr[part];
      data_q <= wb_relay_data[part];
    end

    assign wb_land_addr[part] = addr_q;
    assign wb_land_data[part] = data_q;
    assign wb_land_mask[part] = addr_q[49];
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wb_seen_q <= '0;
      wb_taken_q <= '0;
      wb_blind_q <= '0;
      wb_land_valid_q <= '0;
    end else begin
      wb_seen_q <= wb_valid;
      wb_taken_q <= wb_land_load;
      wb_blind_q <= {wb_blind_q[0], wb_taken_q};
      wb_land_valid_q <= wb_land_valid_next;
    end
  end

  // writeback arbitration
  // The arbiter works a cycle ahead, on the next state of its requests, and its grant is
  // registered, so that no cycle runs from the mask cache's state through the arbiter into the
  // 512-bit select. The registered grant moves the line from its landing register into the spine
  // register, which holds it for one cycle, in which the mask cache takes an update and the south
  // band takes the line. A grant takes a credit for one of the band's two places, and a mask line
  // is granted only when the cache can take its update at once.
  logic         out_wb_valid_q;
  logic [49:0]  out_wb_addr_q;
  logic [511:0] out_wb_data_q;
  logic [1:0]   wb_used_q;
  logic [1:0]   wb_used_next;
  logic         wb_return_q;
  logic [3:0]   wb_land_mask_next;
  logic         wb_open_next;
  logic [3:0]   wb_request_next;
  logic [3:0]   wb_grant_next;
  logic [3:0]   wb_grant_q;
  logic         wb_load;
  logic [49:0]  wb_select_addr;
  logic [511:0] wb_select_data;

  for (genvar part = 0; part < 4; part++) begin : gen_mask_next
    assign wb_land_mask_next[part] = wb_land_load[part] ? wb_relay_addr[part][49] : wb_land_mask[part];
  end

  assign wb_request_next = wb_land_valid_next & (~wb_land_mask_next | {4{cache_update_ok_next}});
  assign wb_land_take = wb_grant_q;
  assign wb_load = |wb_grant_q;
  assign wb_used_next = wb_used_q + {1'b0, wb_load} - {1'b0, wb_return_q};

  atu_round_robin #(
    .WIDTH (4)
  ) u_wb_arbiter (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .request (wb_request_next),
    .advance (wb_open_next),
    .grant   (wb_grant_next)
  );

  assign cache_update_pending = |(wb_land_valid_q & wb_land_mask);
  assign cache_update_reserve = |(wb_grant_q & wb_land_mask);

  always_comb begin
    wb_select_addr = '0;
    wb_select_data = '0;
    for (int part = 0; part < 4; part++) begin
      wb_select_addr = wb_select_addr | (wb_land_addr[part] & {50{wb_grant_q[part]}});
      wb_select_data = wb_select_data | (wb_land_data[part] & {512{wb_grant_q[part]}});
    end
  end

  logic out_wb_clock;
  (* keep *)
  logic out_wb_enable_q;

  atu_clock_gate u_out_wb_gate (
    .clk       (clk),
    .enable    (out_wb_enable_q),
    .test_en   (scan_en),
    .gated_clk (out_wb_clock)
  );

  always_ff @(posedge out_wb_clock) begin
    out_wb_addr_q <= wb_select_addr;
    out_wb_data_q <= wb_select_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wb_grant_q <= 4'b0000;
      out_wb_valid_q <= 1'b0;
      wb_used_q <= 2'd0;
    end else begin
      wb_grant_q <= wb_open_next ? wb_grant_next : 4'b0000;
      out_wb_valid_q <= wb_load;
      wb_used_q <= wb_used_next;
    end
  end

  // writebacks inside the top
  // a line holds its credit from its grant until its return, so the count alone tells whether a
  // line has left the landing registers
  assign writeback_leaving = wb_used_q != 2'd0;
  assign writeback_waiting = writeback_leaving || |wb_seen_q || |wb_land_valid_q;
  assign writeback_idle = !writeback_waiting;
  assign cache_update_valid = out_wb_valid_q && out_wb_addr_q[49];
  assign cache_update_addr = out_wb_addr_q;
  assign cache_update_data = out_wb_data_q;

  // south band
  // Every L2 ready and every south-band register is used only here. A line or read arrives in a
  // skid register from a spine flop, moves to the port register once that is empty, and its
  // transfer returns a credit to the spine through one register at each end.
  logic         l2_wb_arrived_q;
  logic         l2_wb_held_q;
  logic [49:0]  l2_wb_skid_addr_q;
  logic [511:0] l2_wb_skid_data_q;
  logic         l2_wb_valid_q;
  logic [49:0]  l2_wb_addr_q;
  logic [511:0] l2_wb_data_q;
  logic         l2_wb_return_q;
  logic         l2_req_arrived_q;
  logic         l2_req_held_q;
  logic [49:0]  l2_req_skid_addr_q;
  logic [7:0]   l2_req_skid_id_q;
  logic         l2_req_valid_q;
  logic [49:0]  l2_req_addr_q;
  logic [7:0]   l2_req_id_q;
  logic         l2_req_return_q;
  logic         l2_wb_skid_valid;
  logic         l2_wb_port_load;
  logic         l2_req_skid_valid;
  logic         l2_req_port_load;
  logic         l2_wb_skid_clock;
  logic         l2_wb_port_clock;
  logic         l2_req_skid_clock;
  logic         l2_req_port_clock;

  // A read waits in the skid register while a line is in the band, so no read is presented
  // after a writeback that reached the band first.
  assign l2_wb_skid_valid = l2_wb_arrived_q || l2_wb_held_q;
  assign l2_wb_port_load = !l2_wb_valid_q && l2_wb_skid_valid;
  assign l2_req_skid_valid = l2_req_arrived_q || l2_req_held_q;
  assign l2_req_port_load = !l2_req_valid_q && l2_req_skid_valid && !l2_wb_skid_valid && !l2_wb_valid_q;

  // the band takes the reset through a register of its own
  logic band_reset_n_q;

  always_ff @(posedge clk) begin
    band_reset_n_q <= reset_n_q;
  end

  always_ff @(posedge clk) begin
    if (!band_reset_n_q) begin
      l2_wb_arrived_q <= 1'b0;
      l2_wb_held_q <= 1'b0;
      l2_wb_valid_q <= 1'b0;
      l2_wb_return_q <= 1'b0;
      l2_req_arrived_q <= 1'b0;
      l2_req_held_q <= 1'b0;
      l2_req_valid_q <= 1'b0;
      l2_req_return_q <= 1'b0;
    end else begin
      l2_wb_arrived_q <= out_wb_valid_q;
      l2_wb_held_q <= l2_wb_skid_valid && !l2_wb_port_load;
      l2_wb_valid_q <= (l2_wb_valid_q && !l2_wb_ready) || l2_wb_port_load;
      l2_wb_return_q <= l2_wb_valid_q && l2_wb_ready;
      l2_req_arrived_q <= read_valid_q;
      l2_req_held_q <= l2_req_skid_valid && !l2_req_port_load;
      l2_req_valid_q <= (l2_req_valid_q && !l2_req_ready) || l2_req_port_load;
      l2_req_return_q <= l2_req_valid_q && l2_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wb_return_q <= 1'b0;
      read_return_q <= 1'b0;
    end else begin
      wb_return_q <= l2_wb_return_q;
      read_return_q <= l2_req_return_q;
    end
  end

  // The writeback arbiter and the read gate's enable look a cycle ahead, so they take each
  // credit return from the band's register, a cycle before the spine's copy.
  assign wb_open_next = wb_used_next != 2'd2 || l2_wb_return_q;
  assign read_credit_next = read_used_next != 2'd2 || l2_req_return_q;

  // These gates are named like the band's registers, because the floorplan fences the band's
  // cells by name.
  atu_clock_gate l2_wb_skid_gate (
    .clk       (clk),
    .enable    (out_wb_valid_q),
    .test_en   (scan_en),
    .gated_clk (l2_wb_skid_clock)
  );

  always_ff @(posedge l2_wb_skid_clock) begin
    l2_wb_skid_addr_q <= out_wb_addr_q;
    l2_wb_skid_data_q <= out_wb_data_q;
  end

  atu_clock_gate u_port_wb_gate (
    .clk       (clk),
    .enable    (l2_wb_port_load),
    .test_en   (scan_en),
    .gated_clk (l2_wb_port_clock)
  );

  always_ff @(posedge l2_wb_port_clock) begin
    l2_wb_addr_q <= l2_wb_skid_addr_q;
    l2_wb_data_q <= l2_wb_skid_data_q;
  end

  atu_clock_gate l2_req_skid_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .test_en   (scan_en),
    .gated_clk (l2_req_skid_clock)
  );

  always_ff @(posedge l2_req_skid_clock) begin
    l2_req_skid_addr_q <= read_addr_q;
    l2_req_skid_id_q <= read_id_q;
  end

  atu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (l2_req_port_load),
    .test_en   (scan_en),
    .gated_clk (l2_req_port_clock)
  );

  always_ff @(posedge l2_req_port_clock) begin
    l2_req_addr_q <= l2_req_skid_addr_q;
    l2_req_id_q <= l2_req_skid_id_q;
  end

  assign l2_req_valid = l2_req_valid_q;
  assign l2_req_addr = l2_req_addr_q;
  assign l2_req_id = l2_req_id_q;
  assign l2_wb_valid = l2_wb_valid_q;
  assign l2_wb_addr = l2_wb_addr_q;
  assign l2_wb_data = l2_wb_data_q;

  // clock gate enables
  // A wide gate gets its clock early by the depth of the tree below it, so an enable decoded from
  // registers at the full depth would lose that depth from its cycle. Each of these gates
  // therefore takes its enable straight from a register of its own, which the placer puts
  // beside the gate, loaded with the next cycle's value of the decode that it replaces.
  logic [3:0] data_read_valid_next;
  logic       writeback_leaving_next;
  logic       writeback_waiting_next;

  assign data_read_valid_next = capture_valid_next & ~capture_mask_next;
  assign writeback_leaving_next = wb_used_next != 2'd0;
  assign writeback_waiting_next = writeback_leaving_next || |wb_valid || |wb_land_valid_next;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      capture_enable_q <= 4'b0000;
      read_enable_q <= 1'b0;
      steer_enable_q <= 1'b0;
      land_enable_q <= 4'b0000;
      out_wb_enable_q <= 1'b0;
    end else begin
      capture_enable_q <= miss_valid & ~capture_load & ~miss_taken_q & ~miss_blind_q[0] & ~capture_valid_next;
      read_enable_q <= read_credit_next && ((cache_read_valid_next && !writeback_leaving_next)
                                            || (|data_read_valid_next && !writeback_waiting_next));
      steer_enable_q <= (landing_valid_q && landing_id_q[7] == epoch_next) || cache_forward_valid_next;
      land_enable_q <= wb_valid & ~wb_land_load & ~wb_taken_q & ~wb_blind_q[0] & ~wb_land_valid_next;
      out_wb_enable_q <= wb_open_next && |wb_request_next;
    end
  end

  // The channel's enable has the next state of landing_valid_q, and synthesis merges registers
  // with equal inputs whatever their attributes, so this one folds its reset into its data.
  always_ff @(posedge clk) begin
    channel_enable_q <= reset_n_q && l2_fill_valid;
  end

  // each enable register against the decode that it replaces
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    capture_enable_q == capture_load);
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    read_enable_q == read_issue);
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    channel_enable_q == landing_valid_q);
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    steer_enable_q == (fill_current || cache_forward_valid));
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    land_enable_q == wb_land_load);
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    out_wb_enable_q == wb_load);

  // the writeback arbiter's inputs, taken a cycle ahead, against their values in the cycle of the
  // grant (the mask cache checks its own update_ok)
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    (($past(wb_land_mask_next) ^ wb_land_mask) & wb_land_valid_q) == 4'b0000);
  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    $past(wb_open_next) == (wb_used_q != 2'd2 || wb_return_q));

  // each relay against the slice's hold register, whose line the landing used to take
  for (genvar part = 0; part < 4; part++) begin : gen_relay_check
    assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
      !wb_land_load[part] || (wb_relay_addr[part] == wb_addr[part] && wb_relay_data[part] == wb_data[part]));
  end

endmodule
