module atu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [599:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [599:0] req1_data,

  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [279:0] rsp0_data,
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [279:0] rsp1_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [49:0]  l2_req_addr,
  output logic [7:0]   l2_req_id,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [511:0] l2_fill_data,
  input  logic [7:0]   l2_fill_id,
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [49:0]  l2_wb_addr,
  output logic [511:0] l2_wb_data,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_synced_rst_n;
  logic partition_rst_n_q;

  atu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_n)
  );

  atu_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n_in   (apb_rst_n),
    .release_in (1'b1),
    .test_mode  (test_mode),
    .rst_n_out  (apb_synced_rst_n)
  );

  // Every unit registers core_rst_n again on entry, so that the synchronizer drives a few flops
  // and each unit's reset tree starts at its own register.
  always_ff @(posedge clk) begin
    partition_rst_n_q <= core_rst_n;
  end

  // port gates
  // Each gated output has two flops, both cleared from the rst_n pin, so that the outputs fall as
  // soon as rst_n falls. The relay flop samples core_rst_n and the port flop at the pin samples
  // the relay, so the release crosses the die in two cycles and opens the outputs two cycles after
  // the core synchronizer. The pin's own release needs no timing within a cycle, because
  // core_rst_n stays 0 for two edges after it and both flops go on taking 0.
  logic req0_relay_rst_n;
  logic req1_relay_rst_n;
  logic rsp0_relay_rst_n;
  logic rsp1_relay_rst_n;
  logic l2_req_relay_rst_n;
  logic l2_fill_relay_rst_n;
  logic l2_wb_relay_rst_n;
  logic req0_port_rst_n;
  logic req1_port_rst_n;
  logic rsp0_port_rst_n;
  logic rsp1_port_rst_n;
  logic l2_req_port_rst_n;
  logic l2_fill_port_rst_n;
  logic l2_wb_port_rst_n;

  atu_reset_sync #(
    .STAGES (1)
  ) u_req0_relay_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (req0_relay_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_req0_port_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (req0_relay_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (req0_port_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_req1_relay_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (req1_relay_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_req1_port_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (req1_relay_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (req1_port_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_rsp0_relay_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rsp0_relay_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_rsp0_port_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (rsp0_relay_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rsp0_port_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_rsp1_relay_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rsp1_relay_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_rsp1_port_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (rsp1_relay_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rsp1_port_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_l2_req_relay_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (l2_req_relay_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_l2_req_port_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (l2_req_relay_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (l2_req_port_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_l2_fill_relay_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (l2_fill_relay_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_l2_fill_port_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (l2_fill_relay_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (l2_fill_port_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_l2_wb_relay_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (l2_wb_relay_rst_n)
  );

  atu_reset_sync #(
    .STAGES (1)
  ) u_l2_wb_port_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .release_in (l2_wb_relay_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (l2_wb_port_rst_n)
  );

  // request ports
  logic [1:0]          port_req_valid;
  logic [1:0]          port_req_ready;
  logic [1:0][599:0]   port_req_data;
  logic                accept_open;
  logic [1:0]          rob_space;
  logic [1:0][6:0]     rob_tail;
  logic [1:0]          rob_allocate;
  logic [1:0]          head_valid;
  logic [1:0][1:0]     head_partition;
  logic [1:0]          head_error;
  logic [1:0]          second_valid;
  logic [1:0][1:0]     second_partition;
  logic [1:0]          second_error;
  logic [1:0]          grant_valid;
  logic [1:0]          grant_second;
  logic [1:0]          grant_error;
  logic [1:0][1:0]     grant_partition;
  logic [1:0]          issue_valid;
  logic [1:0]          issue_error;
  logic [1:0][2:0]     issue_error_kind;
  logic [1:0][6:0]     issue_rob;
  logic [1:0][15:0]    issue_tag;
  logic [1:0][255:0]   issue_operand;
  logic [1:0][255:0]   issue_compare;
  logic [1:0][47:0]    issue_address;
  logic [1:0][1:0]     issue_surface;
  logic [1:0][2:0]     issue_opcode;
  logic [1:0][7:0]     issue_mask;
  logic [1:0]          port_empty;

  assign port_req_valid = {req1_valid, req0_valid};
  assign port_req_data = {req1_data, req0_data};
  assign req0_ready = port_req_ready[0] && req0_port_rst_n;
  assign req1_ready = port_req_ready[1] && req1_port_rst_n;

  for (genvar port = 0; port < 2; port++) begin : gen_request
    atu_request_port u_request_port (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .req_valid        (port_req_valid[port]),
      .req_ready        (port_req_ready[port]),
      .req_data         (port_req_data[port]),
      .accept_open      (accept_open),
      .rob_space        (rob_space[port]),
      .rob_tail         (rob_tail[port]),
      .rob_allocate     (rob_allocate[port]),
      .head_valid       (head_valid[port]),
      .head_partition   (head_partition[port]),
      .head_error       (head_error[port]),
      .second_valid     (second_valid[port]),
      .second_partition (second_partition[port]),
      .second_error     (second_error[port]),
      .grant_valid      (grant_valid[port]),
      .grant_second     (grant_second[port]),
      .issue_valid      (issue_valid[port]),
      .issue_error      (issue_error[port]),
      .issue_error_kind (issue_error_kind[port]),
      .issue_rob        (issue_rob[port]),
      .issue_tag        (issue_tag[port]),
      .issue_operand    (issue_operand[port]),
      .issue_compare    (issue_compare[port]),
      .issue_address    (issue_address[port]),
      .issue_surface    (issue_surface[port]),
      .issue_opcode     (issue_opcode[port]),
      .issue_mask       (issue_mask[port]),
      .empty            (port_empty[port])
    );
  end

  // collision and routing
  logic [3:0]          credit_available;
  logic                credits_home;
  logic [3:0][1:0]     partition_route;
  logic [1:0][255:0]   spine_operand;
  logic [1:0][255:0]   spine_compare;
  logic [1:0][47:0]    spine_address;
  logic [1:0][1:0]     spine_surface;
  logic [1:0][2:0]     spine_opcode;
  logic [1:0][7:0]     spine_mask;
  logic [1:0][6:0]     spine_rob;
  logic [3:0]          credit_return;
  logic [3:0]          partition_req_valid;
  logic [3:0][255:0]   partition_req_operand;
  logic [3:0][255:0]   partition_req_compare;
  logic [3:0][47:0]    partition_req_addr;
  logic [3:0][1:0]     partition_req_surface;
  logic [3:0][2:0]     partition_req_opcode;
  logic [3:0][7:0]     partition_req_mask;
  logic [3:0][6:0]     partition_req_rob;
  logic [3:0]          partition_req_port;
  logic [3:0]          partition_req_credit;

  atu_collision u_collision (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_valid       (head_valid),
    .head_partition   (head_partition),
    .head_error       (head_error),
    .second_valid     (second_valid),
    .second_partition (second_partition),
    .second_error     (second_error),
    .credit_available (credit_available),
    .grant_valid      (grant_valid),
    .grant_second     (grant_second),
    .grant_error      (grant_error),
    .grant_partition  (grant_partition)
  );

  atu_router u_router (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .grant_valid      (grant_valid),
    .grant_error      (grant_error),
    .grant_partition  (grant_partition),
    .credit_available (credit_available),
    .credits_home     (credits_home),
    .issue_valid      (issue_valid),
    .issue_error      (issue_error),
    .issue_rob        (issue_rob),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_address    (issue_address),
    .issue_surface    (issue_surface),
    .issue_opcode     (issue_opcode),
    .issue_mask       (issue_mask),
    .partition_route       (partition_route),
    .spine_operand         (spine_operand),
    .spine_compare         (spine_compare),
    .spine_address         (spine_address),
    .spine_surface         (spine_surface),
    .spine_opcode          (spine_opcode),
    .spine_mask            (spine_mask),
    .spine_rob             (spine_rob),
    .partition_req_credit  (credit_return)
  );

  // response capture above each partition and again beside the reorder buffers
  logic [3:0]          partition_rsp_valid;
  logic [3:0]          partition_rsp_ready;
  logic [3:0][255:0]   partition_rsp_old;
  logic [3:0][7:0]     partition_rsp_status;
  logic [3:0][6:0]     partition_rsp_rob;
  logic [3:0]          partition_rsp_port;
  logic [3:0]          carry_valid;
  logic [3:0]          carry_ready;
  logic [3:0][255:0]   carry_old;
  logic [3:0][7:0]     carry_status;
  logic [3:0][6:0]     carry_rob;
  logic [3:0]          carry_port;
  logic [3:0]          slice_valid;
  logic [3:0][255:0]   slice_old;
  logic [3:0][7:0]     slice_status;
  logic [3:0][6:0]     slice_rob;
  logic [3:0]          slice_port;
  logic [1:0][3:0]     slice_pop;

  for (genvar part = 0; part < 4; part++) begin : gen_slice
    atu_response_slice u_response_slice (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (partition_rsp_valid[part]),
      .in_ready   (partition_rsp_ready[part]),
      .in_old     (partition_rsp_old[part]),
      .in_status  (partition_rsp_status[part]),
      .in_rob     (partition_rsp_rob[part]),
      .in_port    (partition_rsp_port[part]),
      .out_valid  (carry_valid[part]),
      .out_old    (carry_old[part]),
      .out_status (carry_status[part]),
      .out_rob    (carry_rob[part]),
      .out_port   (carry_port[part]),
      .out_pop    (carry_ready[part])
    );

    // the wire from the partition's slice to the reorder buffers has a cycle of its own
    atu_response_slice u_spine_slice (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (carry_valid[part]),
      .in_ready   (carry_ready[part]),
      .in_old     (carry_old[part]),
      .in_status  (carry_status[part]),
      .in_rob     (carry_rob[part]),
      .in_port    (carry_port[part]),
      .out_valid  (slice_valid[part]),
      .out_old    (slice_old[part]),
      .out_status (slice_status[part]),
      .out_rob    (slice_rob[part]),
      .out_port   (slice_port[part]),
      .out_pop    (slice_pop[0][part] || slice_pop[1][part])
    );
  end

  // reorder buffers and response ports
  logic [1:0]          release_ready;
  logic [1:0]          release_valid;
  logic [1:0][279:0]   release_data;
  logic [1:0]          port_rsp_valid;
  logic [1:0]          port_rsp_ready;
  logic [1:0][279:0]   port_rsp_data;

  assign port_rsp_ready = {rsp1_ready, rsp0_ready};
  assign rsp0_valid = port_rsp_valid[0] && rsp0_port_rst_n;
  assign rsp1_valid = port_rsp_valid[1] && rsp1_port_rst_n;
  assign rsp0_data = port_rsp_data[0];
  assign rsp1_data = port_rsp_data[1];

  for (genvar port = 0; port < 2; port++) begin : gen_response
    atu_reorder_buffer #(
      .PORT (1'(port))
    ) u_reorder_buffer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .allocate        (rob_allocate[port]),
      .tail            (rob_tail[port]),
      .space           (rob_space[port]),
      .issue_valid     (issue_valid[port]),
      .issue_error     (issue_error[port]),
      .issue_rob       (issue_rob[port]),
      .issue_tag       (issue_tag[port]),
      .response_valid  (slice_valid),
      .response_port   (slice_port),
      .response_rob    (slice_rob),
      .response_status (slice_status),
      .response_old    (slice_old),
      .response_pop    (slice_pop[port]),
      .release_ready   (release_ready[port]),
      .release_valid   (release_valid[port]),
      .release_data    (release_data[port])
    );

    atu_response_port u_response_port (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .load      (release_valid[port]),
      .load_data (release_data[port]),
      .free      (release_ready[port]),
      .rsp_valid (port_rsp_valid[port]),
      .rsp_ready (port_rsp_ready[port]),
      .rsp_data  (port_rsp_data[port])
    );
  end

  // L2 interface and mask cache
  logic                l2_req_valid_unit;
  logic                l2_wb_valid_unit;
  logic [3:0]          partition_miss_valid;
  logic [3:0]          partition_miss_ready;
  logic [3:0][49:0]    partition_miss_addr;
  logic [3:0][2:0]     partition_miss_slot;
  logic [3:0]          partition_fill_valid;
  logic [2:0]          partition_fill_slot;
  logic [511:0]        partition_fill_data;
  logic [3:0]          partition_wb_valid;
  logic [3:0]          partition_wb_ready;
  logic [3:0][49:0]    partition_wb_addr;
  logic [3:0][511:0]   partition_wb_data;
  logic [3:0]          spine_miss_valid;
  logic [3:0][49:0]    spine_miss_addr;
  logic [3:0][1:0]     spine_miss_slot;
  logic [3:0]          spine_miss_taken;
  logic [3:0]          spine_wb_valid;
  logic [3:0][49:0]    spine_wb_addr;
  logic [3:0][511:0]   spine_wb_data;
  logic [3:0]          spine_wb_taken;
  logic [3:0]          mask_read_valid;
  logic [3:0]          mask_read_valid_next;
  logic [3:0][49:0]    mask_read_addr;
  logic [3:0][2:0]     mask_read_slot;
  logic [3:0]          mask_read_take;
  logic                cache_read_valid;
  logic                cache_read_valid_next;
  logic [49:0]         cache_read_addr;
  logic                cache_read_taken;
  logic                cache_fill_valid;
  logic [511:0]        cache_fill_data;
  logic                cache_forward_valid;
  logic                cache_forward_valid_next;
  logic [1:0]          cache_forward_partition;
  logic [2:0]          cache_forward_slot;
  logic [511:0]        cache_forward_data;
  logic                cache_forward_taken;
  logic                cache_update_ok_next;
  logic                cache_update_pending;
  logic                cache_update_reserve;
  logic                cache_update_valid;
  logic [49:0]         cache_update_addr;
  logic [511:0]        cache_update_data;
  logic                writeback_idle;
  logic                cache_clear;

  atu_l2_interface u_l2_interface (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .l2_req_valid             (l2_req_valid_unit),
    .l2_req_ready             (l2_req_ready),
    .l2_req_addr              (l2_req_addr),
    .l2_req_id                (l2_req_id),
    .l2_fill_valid            (l2_fill_valid),
    .l2_fill_data             (l2_fill_data),
    .l2_fill_id               (l2_fill_id),
    .l2_wb_valid              (l2_wb_valid_unit),
    .l2_wb_ready              (l2_wb_ready),
    .l2_wb_addr               (l2_wb_addr),
    .l2_wb_data               (l2_wb_data),
    .miss_valid               (spine_miss_valid),
    .miss_addr                (spine_miss_addr),
    .miss_slot                (spine_miss_slot),
    .miss_taken               (spine_miss_taken),
    .fill_valid               (partition_fill_valid),
    .fill_slot                (partition_fill_slot),
    .fill_data                (partition_fill_data),
    .wb_valid                 (spine_wb_valid),
    .wb_addr                  (spine_wb_addr),
    .wb_data                  (spine_wb_data),
    .wb_taken                 (spine_wb_taken),
    .mask_read_valid          (mask_read_valid),
    .mask_read_valid_next     (mask_read_valid_next),
    .mask_read_addr           (mask_read_addr),
    .mask_read_slot           (mask_read_slot),
    .mask_read_take           (mask_read_take),
    .cache_read_valid         (cache_read_valid),
    .cache_read_valid_next    (cache_read_valid_next),
    .cache_read_addr          (cache_read_addr),
    .cache_read_taken         (cache_read_taken),
    .cache_fill_valid         (cache_fill_valid),
    .cache_fill_data          (cache_fill_data),
    .cache_forward_valid      (cache_forward_valid),
    .cache_forward_valid_next (cache_forward_valid_next),
    .cache_forward_partition  (cache_forward_partition),
    .cache_forward_slot       (cache_forward_slot),
    .cache_forward_data       (cache_forward_data),
    .cache_forward_taken      (cache_forward_taken),
    .cache_update_ok_next     (cache_update_ok_next),
    .cache_update_pending     (cache_update_pending),
    .cache_update_reserve     (cache_update_reserve),
    .cache_update_valid       (cache_update_valid),
    .cache_update_addr        (cache_update_addr),
    .cache_update_data        (cache_update_data),
    .writeback_idle           (writeback_idle)
  );

  assign l2_req_valid = l2_req_valid_unit && l2_req_port_rst_n;
  assign l2_fill_ready = l2_fill_port_rst_n;
  assign l2_wb_valid = l2_wb_valid_unit && l2_wb_port_rst_n;

  atu_mask_cache u_mask_cache (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .read_valid         (mask_read_valid),
    .read_valid_next    (mask_read_valid_next),
    .read_addr          (mask_read_addr),
    .read_slot          (mask_read_slot),
    .read_take          (mask_read_take),
    .l2_read_valid      (cache_read_valid),
    .l2_read_valid_next (cache_read_valid_next),
    .l2_read_addr       (cache_read_addr),
    .l2_read_taken      (cache_read_taken),
    .fill_valid         (cache_fill_valid),
    .fill_data          (cache_fill_data),
    .forward_valid      (cache_forward_valid),
    .forward_valid_next (cache_forward_valid_next),
    .forward_partition  (cache_forward_partition),
    .forward_slot       (cache_forward_slot),
    .forward_data       (cache_forward_data),
    .forward_taken      (cache_forward_taken),
    .update_ok_next     (cache_update_ok_next),
    .update_pending     (cache_update_pending),
    .update_reserve     (cache_update_reserve),
    .update_valid       (cache_update_valid),
    .update_addr        (cache_update_addr),
    .update_data        (cache_update_data),
    .clear              (cache_clear)
  );

  // mode and error registers
  logic [3:0] partition_err_mask_format;
  logic [3:0] slice_err_mask_format;
  logic [3:0] err_mask_format_q;
  logic       mask_format_q;
  logic [3:0] error_event;
  logic       minmax_unsigned;
  logic       minmax_unsigned_q;
  logic       core_idle;
  logic       flush_req;
  logic       flush_req_q;
  logic [3:0] partition_flush_done;
  logic [3:0] slice_flush_done;
  logic [3:0] flush_done_q;
  logic       writeback_idle_q;

  // The APB block sits at the west end and partition 3 about 1 mm east of it, so these levels
  // take a register on the way as well as the one beside each partition.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      err_mask_format_q <= 4'd0;
      mask_format_q <= 1'b0;
      minmax_unsigned_q <= 1'b0;
      flush_req_q <= 1'b0;
      flush_done_q <= 4'd0;
      writeback_idle_q <= 1'b0;
    end else begin
      err_mask_format_q <= slice_err_mask_format;
      mask_format_q <= |err_mask_format_q;
      minmax_unsigned_q <= minmax_unsigned;
      flush_req_q <= flush_req;
      flush_done_q <= slice_flush_done;
      writeback_idle_q <= writeback_idle;
    end
  end

  assign error_event[2:0] = (issue_error_kind[0] & {3{issue_valid[0] && issue_error[0]}})
                          | (issue_error_kind[1] & {3{issue_valid[1] && issue_error[1]}});
  assign error_event[3] = mask_format_q;
  assign core_idle = &port_empty && credits_home;

  atu_apb_registers u_apb_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_synced_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .error_event     (error_event),
    .core_idle       (core_idle),
    .accept_open     (accept_open),
    .minmax_unsigned (minmax_unsigned),
    .flush_done      (flush_done_q),
    .writeback_idle  (writeback_idle_q),
    .flush_req       (flush_req),
    .cache_clear     (cache_clear)
  );

  // partitions
  // scan chain k runs through partitions 3 to 0 and then the top's own segment k
  logic [3:0][15:0] partition_scan_in;
  logic [3:0][15:0] partition_scan_out;

  assign partition_scan_in[3] = scan_in[15:0];
  assign partition_scan_in[2] = partition_scan_out[3];
  assign partition_scan_in[1] = partition_scan_out[2];
  assign partition_scan_in[0] = partition_scan_out[1];

  // chains are stitched after synthesis
  assign scan_out = 17'd0;

  // capture slice above each partition
  logic [3:0] partition_flush_req;
  logic [3:0] partition_minmax_unsigned;

  for (genvar part = 0; part < 4; part++) begin : gen_capture
    atu_partition_slice u_partition_slice (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .route               (partition_route[part]),
      .spine_operand       (spine_operand),
      .spine_compare       (spine_compare),
      .spine_address       (spine_address),
      .spine_surface       (spine_surface),
      .spine_opcode        (spine_opcode),
      .spine_mask          (spine_mask),
      .spine_rob           (spine_rob),
      .credit_return       (credit_return[part]),
      .flush_req_in        (flush_req_q),
      .minmax_unsigned_in  (minmax_unsigned_q),
      .flush_done_out      (slice_flush_done[part]),
      .err_mask_format_out (slice_err_mask_format[part]),
      .req_valid           (partition_req_valid[part]),
      .req_operand         (partition_req_operand[part]),
      .req_compare         (partition_req_compare[part]),
      .req_addr            (partition_req_addr[part]),
      .req_surface         (partition_req_surface[part]),
      .req_opcode          (partition_req_opcode[part]),
      .req_mask            (partition_req_mask[part]),
      .req_rob             (partition_req_rob[part]),
      .req_port            (partition_req_port[part]),
      .req_credit          (partition_req_credit[part]),
      .flush_req           (partition_flush_req[part]),
      .cfg_minmax_unsigned (partition_minmax_unsigned[part]),
      .flush_done          (partition_flush_done[part]),
      .err_mask_format     (partition_err_mask_format[part]),
      .miss_valid          (partition_miss_valid[part]),
      .miss_ready          (partition_miss_ready[part]),
      .miss_addr           (partition_miss_addr[part]),
      .miss_slot           (partition_miss_slot[part][1:0]),
      .spine_miss_valid    (spine_miss_valid[part]),
      .spine_miss_addr     (spine_miss_addr[part]),
      .spine_miss_slot     (spine_miss_slot[part]),
      .spine_miss_taken    (spine_miss_taken[part]),
      .wb_valid            (partition_wb_valid[part]),
      .wb_ready            (partition_wb_ready[part]),
      .wb_addr             (partition_wb_addr[part]),
      .wb_data             (partition_wb_data[part]),
      .spine_wb_valid      (spine_wb_valid[part]),
      .spine_wb_addr       (spine_wb_addr[part]),
      .spine_wb_data       (spine_wb_data[part]),
      .spine_wb_taken      (spine_wb_taken[part])
    );
  end

  atu_partition u_partition0 (
    .clk                 (clk),
    .rst_n               (partition_rst_n_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[0]),
    .scan_out            (partition_scan_out[0]),
    .cfg_index           (2'd0),
    .cfg_minmax_unsigned (partition_minmax_unsigned[0]),
    .req_valid           (partition_req_valid[0]),
    .req_operand         (partition_req_operand[0]),
    .req_compare         (partition_req_compare[0]),
    .req_addr            (partition_req_addr[0]),
    .req_surface         (partition_req_surface[0]),
    .req_opcode          (partition_req_opcode[0]),
    .req_mask            (partition_req_mask[0]),
    .req_rob             (partition_req_rob[0]),
    .req_port            (partition_req_port[0]),
    .req_credit          (partition_req_credit[0]),
    .rsp_valid           (partition_rsp_valid[0]),
    .rsp_ready           (partition_rsp_ready[0]),
    .rsp_old             (partition_rsp_old[0]),
    .rsp_status          (partition_rsp_status[0]),
    .rsp_rob             (partition_rsp_rob[0]),
    .rsp_port            (partition_rsp_port[0]),
    .miss_valid          (partition_miss_valid[0]),
    .miss_ready          (partition_miss_ready[0]),
    .miss_addr           (partition_miss_addr[0]),
    .miss_slot           (partition_miss_slot[0]),
    .fill_valid          (partition_fill_valid[0]),
    .fill_slot           (partition_fill_slot),
    .fill_data           (partition_fill_data),
    .wb_valid            (partition_wb_valid[0]),
    .wb_ready            (partition_wb_ready[0]),
    .wb_addr             (partition_wb_addr[0]),
    .wb_data             (partition_wb_data[0]),
    .flush_req           (partition_flush_req[0]),
    .flush_done          (partition_flush_done[0]),
    .err_mask_format     (partition_err_mask_format[0])
  );

  atu_partition u_partition1 (
    .clk                 (clk),
    .rst_n               (partition_rst_n_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[1]),
    .scan_out            (partition_scan_out[1]),
    .cfg_index           (2'd1),
    .cfg_minmax_unsigned (partition_minmax_unsigned[1]),
    .req_valid           (partition_req_valid[1]),
    .req_operand         (partition_req_operand[1]),
    .req_compare         (partition_req_compare[1]),
    .req_addr            (partition_req_addr[1]),
    .req_surface         (partition_req_surface[1]),
    .req_opcode          (partition_req_opcode[1]),
    .req_mask            (partition_req_mask[1]),
    .req_rob             (partition_req_rob[1]),
    .req_port            (partition_req_port[1]),
    .req_credit          (partition_req_credit[1]),
    .rsp_valid           (partition_rsp_valid[1]),
    .rsp_ready           (partition_rsp_ready[1]),
    .rsp_old             (partition_rsp_old[1]),
    .rsp_status          (partition_rsp_status[1]),
    .rsp_rob             (partition_rsp_rob[1]),
    .rsp_port            (partition_rsp_port[1]),
    .miss_valid          (partition_miss_valid[1]),
    .miss_ready          (partition_miss_ready[1]),
    .miss_addr           (partition_miss_addr[1]),
    .miss_slot           (partition_miss_slot[1]),
    .fill_valid          (partition_fill_valid[1]),
    .fill_slot           (partition_fill_slot),
    .fill_data           (partition_fill_data),
    .wb_valid            (partition_wb_valid[1]),
    .wb_ready            (partition_wb_ready[1]),
    .wb_addr             (partition_wb_addr[1]),
    .wb_data             (partition_wb_data[1]),
    .flush_req           (partition_flush_req[1]),
    .flush_done          (partition_flush_done[1]),
    .err_mask_format     (partition_err_mask_format[1])
  );

  atu_partition u_partition2 (
    .clk                 (clk),
    .rst_n               (partition_rst_n_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[2]),
    .scan_out            (partition_scan_out[2]),
    .cfg_index           (2'd2),
    .cfg_minmax_unsigned (partition_minmax_unsigned[2]),
    .req_valid           (partition_req_valid[2]),
    .req_operand         (partition_req_operand[2]),
    .req_compare         (partition_req_compare[2]),
    .req_addr            (partition_req_addr[2]),
    .req_surface         (partition_req_surface[2]),
    .req_opcode          (partition_req_opcode[2]),
    .req_mask            (partition_req_mask[2]),
    .req_rob             (partition_req_rob[2]),
    .req_port            (partition_req_port[2]),
    .req_credit          (partition_req_credit[2]),
    .rsp_valid           (partition_rsp_valid[2]),
    .rsp_ready           (partition_rsp_ready[2]),
    .rsp_old             (partition_rsp_old[2]),
    .rsp_status          (partition_rsp_status[2]),
    .rsp_rob             (partition_rsp_rob[2]),
    .rsp_port            (partition_rsp_port[2]),
    .miss_valid          (partition_miss_valid[2]),
    .miss_ready          (partition_miss_ready[2]),
    .miss_addr           (partition_miss_addr[2]),
    .miss_slot           (partition_miss_slot[2]),
    .fill_valid          (partition_fill_valid[2]),
    .fill_slot           (partition_fill_slot),
    .fill_data           (partition_fill_data),
    .wb_valid            (partition_wb_valid[2]),
    .wb_ready            (partition_wb_ready[2]),
    .wb_addr             (partition_wb_addr[2]),
    .wb_data             (partition_wb_data[2]),
    .flush_req           (partition_flush_req[2]),
    .flush_done          (partition_flush_done[2]),
    .err_mask_format     (partition_err_mask_format[2])
  );

  atu_partition u_partition3 (
    .clk                 (clk),
    .rst_n               (partition_rst_n_q),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (partition_scan_in[3]),
    .scan_out            (partition_scan_out[3]),
    .cfg_index           (2'd3),
    .cfg_minmax_unsigned (partition_minmax_unsigned[3]),
    .req_valid           (partition_req_valid[3]),
    .req_operand         (partition_req_operand[3]),
    .req_compare         (partition_req_compare[3]),
    .req_addr            (partition_req_addr[3]),
    .req_surface         (partition_req_surface[3]),
    .req_opcode          (partition_req_opcode[3]),
    .req_mask            (partition_req_mask[3]),
    .req_rob             (partition_req_rob[3]),
    .req_port            (partition_req_port[3]),
    .req_credit          (partition_req_credit[3]),
    .rsp_valid           (partition_rsp_valid[3]),
    .rsp_ready           (partition_rsp_ready[3]),
    .rsp_old             (partition_rsp_old[3]),
    .rsp_status          (partition_rsp_status[3]),
    .rsp_rob             (partition_rsp_rob[3]),
    .rsp_port            (partition_rsp_port[3]),
    .miss_valid          (partition_miss_valid[3]),
    .miss_ready          (partition_miss_ready[3]),
    .miss_addr           (partition_miss_addr[3]),
    .miss_slot           (partition_miss_slot[3]),
    .fill_valid          (partition_fill_valid[3]),
    .fill_slot           (partition_fill_slot),
    .fill_data           (partition_fill_data),
    .wb_valid            (partition_wb_valid[3]),
    .wb_ready            (partition_wb_ready[3]),
    .wb_addr             (partition_wb_addr[3]),
    .wb_data             (partition_wb_data[3]),
    .flush_req           (partition_flush_req[3]),
    .flush_done          (partition_flush_done[3]),
    .err_mask_format     (partition_err_mask_format[3])
  );
endmodule
