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
  output logic [3:0]        miss_ready,
  input  logic [3:0][49:0]  miss_addr,
  input  logic [3:0][2:0]   miss_slot,
  output logic [3:0]        fill_valid,
  output logic [2:0]        fill_slot,
  output logic [511:0]      fill_data,
  input  logic [3:0]        wb_valid,
  output logic [3:0]        wb_ready,
  input  logic [3:0][49:0]  wb_addr,
  input  logic [3:0][511:0] wb_data,

  output logic [3:0]        mask_read_valid,
  output logic [3:0][49:0]  mask_read_addr,
  output logic [3:0][2:0]   mask_read_slot,
  input  logic [3:0]        mask_read_take,
  input  logic              cache_read_valid,
  input  logic [49:0]       cache_read_addr,
  output logic              cache_read_taken,
  output logic              cache_fill_valid,
  output logic [511:0]      cache_fill_data,
  input  logic              cache_forward_valid,
  input  logic [1:0]        cache_forward_partition,
  input  logic [2:0]        cache_forward_slot,
  input  logic [511:0]      cache_forward_data,
  output logic              cache_forward_taken,
  input  logic              cache_update_ok,
  output logic              cache_update_pending,
  output logic              cache_update_reserve,
  output logic              cache_update_valid,
  output logic [49:0]       cache_update_addr,
  output logic [511:0]     cache_update_data,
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

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_n_q;
    epoch_q <= epoch_q ^ (reset_n_q && !reset_seen_q);
  end

  // miss capture, one per partition
  logic [3:0]       capture_valid_q;
  wire  [3:0][49:0] capture_addr;
  wire  [3:0][2:0]  capture_slot;
  logic [3:0]       miss_ready_q;
  logic [3:0]       capture_load;
  logic [3:0]       capture_take;
  logic [3:0]       capture_valid_next;
  logic [3:0]       data_read_valid;

  assign capture_load = miss_valid & miss_ready_q;
  assign capture_valid_next = (capture_valid_q & ~capture_take) | capture_load;
  assign data_read_valid[0] = capture_valid_q[0] && !capture_addr[0][49];
  assign data_read_valid[1] = capture_valid_q[1] && !capture_addr[1][49];
  assign data_read_valid[2] = capture_valid_q[2] && !capture_addr[2][49];
  assign data_read_valid[3] = capture_valid_q[3] && !capture_addr[3][49];
  assign mask_read_valid = capture_valid_q & ~data_read_valid;
  assign mask_read_addr = capture_addr;
  assign mask_read_slot = capture_slot;
  assign miss_ready = miss_ready_q;

  for (genvar part = 0; part < 4; part++) begin : gen_capture
    logic capture_clock;

    atu_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_load[part]),
      .test_en   (scan_en),
      .gated_clk (capture_clock)
    );

    logic [49:0] addr_q;
    logic [1:0]  slot_q;

    // A partition has four landing buffers, so bit 2 of its slot is always 0. It is not
    // registered, because the partition drives it from a tie cell and the capture register would
    // then have no timed path.
    always_ff @(posedge capture_clock) begin
      addr_q <= miss_addr[part];
      slot_q <= miss_slot[part][1:0];
    end

    assign capture_addr[part] = addr_q;
    assign capture_slot[part] = {1'b0, slot_q};
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      capture_valid_q <= '0;
      miss_ready_q <= '0;
    end else begin
      capture_valid_q <= capture_valid_next;
      miss_ready_q <= ~capture_valid_next;
    end
  end

  // read requests from the partitions and the mask cache
  logic        writeback_waiting;
  logic        read_open;
  logic [4:0]  read_request;
  logic [4:0]  read_grant;
  logic        read_issue;
  logic [49:0] issue_addr;
  logic [7:0]  issue_id;
  logic        request_valid_q;
  logic        skid_valid_q;

  // a read never passes a writeback that is still inside the top
  // l2_req_ready does not reach the arbiter, which waits only on the skid register
  assign read_open = !writeback_waiting && !skid_valid_q;
  assign read_request = {cache_read_valid, data_read_valid};
  assign read_issue = read_open && |read_request;

  atu_round_robin #(
    .WIDTH (5)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .request (read_request),
    .advance (read_open),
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

  assign capture_take = (read_open ? read_grant[3:0] : 4'b0000) | mask_read_take;
  assign cache_read_taken = read_open && cache_grant;

  logic        request_open;
  logic        skid_move;
  logic        request_load;
  logic [49:0] request_addr_q;
  logic [7:0]  request_id_q;
  logic [49:0] skid_addr_q;
  logic [7:0]  skid_id_q;

  // a read held in the skid register stays there while a writeback waits
  assign request_open = !request_valid_q || l2_req_ready;
  assign skid_move = skid_valid_q && !writeback_waiting;
  assign request_load = request_open && (skid_move || read_issue);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      request_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      request_valid_q <= skid_move || read_issue || !request_open;
      skid_valid_q <= (skid_valid_q && !(request_open && skid_move)) || (read_issue && !request_open);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      skid_addr_q <= issue_addr;
      skid_id_q <= issue_id;
    end
  end

  logic request_clock;

  atu_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .test_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_addr_q <= skid_valid_q ? skid_addr_q : issue_addr;
    request_id_q <= skid_valid_q ? skid_id_q : issue_id;
  end

  assign l2_req_valid = request_valid_q;
  assign l2_req_addr = request_addr_q;
  assign l2_req_id = request_id_q;

  // fill landing register at the pins, which never waits
  logic         landing_valid_q;
  logic [7:0]   landing_id_q;
  logic [511:0] landing_data_q;
  logic         landing_clock;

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

  atu_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (landing_valid_q),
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
  logic         steer_load;
  logic [3:0]   steer_target;
  logic [3:0]   steer_valid_q;
  logic         steer_cache_q;
  logic [2:0]   steer_slot_q;
  logic [511:0] steer_data_q;
  logic         steer_clock;

  assign fill_current = channel_valid_q && channel_id_q[7] == epoch_q;
  assign steer_load = fill_current || cache_forward_valid;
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
    .enable    (steer_load),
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

  // writeback arbitration
  // ready is registered and offered to one partition at a time
  logic         out_wb_valid_q;
  logic         out_wb_new_q;
  logic [49:0]  out_wb_addr_q;
  logic [511:0] out_wb_data_q;
  logic         port_wb_valid_q;
  logic [3:0]   wb_ready_q;
  logic [3:0]   wb_request;
  logic [3:0]   wb_grant;
  logic         wb_load;
  logic         wb_open;
  logic [49:0]  wb_select_addr;
  logic [511:0] wb_select_data;

  // the spine register is free for the next grant when it is empty or sure to move south
  assign wb_load = |(wb_valid & wb_ready_q);
  assign wb_open = !wb_load && (!out_wb_valid_q || !port_wb_valid_q);

  // a mask line goes only when the cache can take its update at once
  for (genvar part = 0; part < 4; part++) begin : gen_wb_request
    assign wb_request[part] = wb_valid[part] && (!wb_addr[part][49] || cache_update_ok);
  end

  atu_round_robin #(
    .WIDTH (4)
  ) u_wb_arbiter (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .request (wb_request),
    .advance (wb_open),
    .grant   (wb_grant)
  );

  assign cache_update_pending = |(wb_valid & {wb_addr[3][49], wb_addr[2][49], wb_addr[1][49], wb_addr[0][49]});
  assign cache_update_reserve = wb_open && |(wb_grant & {wb_addr[3][49], wb_addr[2][49], wb_addr[1][49], wb_addr[0][49]});

  always_comb begin
    wb_select_addr = '0;
    wb_select_data = '0;
    for (int part = 0; part < 4; part++) begin
      wb_select_addr = wb_select_addr | (wb_addr[part] & {50{wb_ready_q[part]}});
      wb_select_data = wb_select_data | (wb_data[part] & {512{wb_ready_q[part]}});
    end
  end

  // handshake between the spine register and the port register
  logic port_open;
  logic port_load;

  assign port_open = !port_wb_valid_q || l2_wb_ready;
  assign port_load = port_open && out_wb_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wb_ready_q <= '0;
      out_wb_valid_q <= 1'b0;
      out_wb_new_q <= 1'b0;
      port_wb_valid_q <= 1'b0;
    end else begin
      wb_ready_q <= wb_open ? wb_grant : 4'b0000;
      out_wb_valid_q <= (out_wb_valid_q && !port_open) || wb_load;
      out_wb_new_q <= wb_load;
      port_wb_valid_q <= out_wb_valid_q || !port_open;
    end
  end

  logic out_wb_clock;

  atu_clock_gate u_out_wb_gate (
    .clk       (clk),
    .enable    (wb_load),
    .test_en   (scan_en),
    .gated_clk (out_wb_clock)
  );

  always_ff @(posedge out_wb_clock) begin
    out_wb_addr_q <= wb_select_addr;
    out_wb_data_q <= wb_select_data;
  end

  // port register in the south band
  logic [49:0]  port_wb_addr_q;
  logic [511:0] port_wb_data_q;
  logic         port_wb_clock;

  atu_clock_gate u_port_wb_gate (
    .clk       (clk),
    .enable    (port_load),
    .test_en   (scan_en),
    .gated_clk (port_wb_clock)
  );

  always_ff @(posedge port_wb_clock) begin
    port_wb_addr_q <= out_wb_addr_q;
    port_wb_data_q <= out_wb_data_q;
  end

  // a granted writeback counts as waiting, since it may land in the same edge as a read
  assign writeback_waiting = port_wb_valid_q || out_wb_valid_q || |wb_ready_q;
  assign writeback_idle = !writeback_waiting;
  assign wb_ready = wb_ready_q;
  assign cache_update_valid = out_wb_new_q && out_wb_addr_q[49];
  assign cache_update_addr = out_wb_addr_q;
  assign cache_update_data = out_wb_data_q;
  assign l2_wb_valid = port_wb_valid_q;
  assign l2_wb_addr = port_wb_addr_q;
  assign l2_wb_data = port_wb_data_q;

endmodule
