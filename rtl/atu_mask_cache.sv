module atu_mask_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       read_valid,
  input  logic [3:0]       read_valid_next,
  input  logic [3:0][49:0] read_addr,
  input  logic [3:0][2:0]  read_slot,
  output logic [3:0]       read_take,

  output logic             l2_read_valid,
  output logic             l2_read_valid_next,
  output logic [49:0]      l2_read_addr,
  input  logic             l2_read_taken,
  input  logic             fill_valid,
  input  logic [511:0]     fill_data,

  output logic             forward_valid,
  output logic             forward_valid_next,
  output logic [1:0]       forward_partition,
  output logic [2:0]       forward_slot,
  output logic [511:0]     forward_data,
  input  logic             forward_taken,

  output logic             update_ok_next,
  input  logic             update_pending,
  input  logic             update_reserve,
  input  logic             update_valid,
  input  logic [49:0]      update_addr,
  input  logic [511:0]     update_data,

  input  logic             clear
);

  // one-hot state, so that every state decode is a flop
  localparam int IDLE = 0;
  localparam int LOOKUP = 1;
  localparam int READ = 2;
  localparam int FORWARD = 3;
  localparam int REQUEST = 4;
  localparam int WAIT = 5;
  localparam int WRITE = 6;

  logic        reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  (* fsm_encoding = "none" *)
  logic [6:0]  state_q;
  logic [6:0]  state_next;
  logic [49:0] op_addr_q;
  logic [1:0]  op_partition_q;
  logic [2:0]  op_slot_q;
  logic [2:0]  entry_q;
  logic [2:0]  line_q;
  logic [2:0]  beat_q;
  logic        forward_pending_q;
  logic        reserved_q;
  logic        read_turn_q;
  logic [2:0]  victim_q;

  // tags of the eight tiles, and one valid bit per mask line
  wire  [42:0] entry_tag [8];
  logic [7:0]  tile_valid_q;
  logic [7:0]  line_valid_q [8];

  // tag lookup, for a read in LOOKUP and for a writeback update in IDLE
  logic [49:0] lookup_addr;
  logic [42:0] lookup_tag;
  logic [7:0]  lookup_match;
  logic        lookup_hit;
  logic [2:0]  lookup_entry;

  assign lookup_addr = state_q[LOOKUP] ? op_addr_q : update_addr;
  assign lookup_tag = {lookup_addr[48:47], lookup_addr[43:3]};

  always_comb begin
    lookup_entry = 3'd0;
    for (int entry = 0; entry < 8; entry++) begin
      lookup_match[entry] = tile_valid_q[entry] && entry_tag[entry] == lookup_tag;
      if (lookup_match[entry]) begin
        lookup_entry = 3'(entry);
      end
    end
  end

  assign lookup_hit = |lookup_match;

  // request selection
  logic       update_ok;
  logic [3:0] read_grant;
  logic       start_read;
  logic       start_update;

  // a read that waited through an update goes before the next one
  assign update_ok = state_q[IDLE] && !reserved_q && !(read_turn_q && |read_valid);
  assign start_update = state_q[IDLE] && update_valid;
  // a writeback that could be granted now keeps a read from starting, whether or not the
  // grant happens, so that the read start does not wait on the late l2_wb_ready
  assign start_read = state_q[IDLE] && !reserved_q && |read_valid && !(update_ok && update_pending);
  assign read_take = start_read ? read_grant : 4'b0000;

  atu_round_robin #(
    .WIDTH (4)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .request (read_valid),
    .advance (start_read),
    .grant   (read_grant)
  );

  logic [49:0] grant_addr;
  logic [2:0]  grant_slot;
  logic [1:0]  grant_partition;

  always_comb begin
    grant_addr = '0;
    grant_slot = '0;
    for (int part = 0; part < 4; part++) begin
      grant_addr = grant_addr | (read_addr[part] & {50{read_grant[part]}});
      grant_slot = grant_slot | (read_slot[part] & {3{read_grant[part]}});
    end
  end

  assign grant_partition = {read_grant[3] || read_grant[2], read_grant[3] || read_grant[1]};

  // state machine
  logic allocate;
  logic line_hit;
  logic last_beat;

  assign line_hit = lookup_hit && line_valid_q[lookup_entry][line_q];
  assign allocate = state_q[LOOKUP] && !lookup_hit;
  assign last_beat = beat_q[1:0] == 2'd3;

  always_comb begin
    state_next = state_q;
    if (state_q[IDLE]) begin
      if (start_update && lookup_hit) begin
        state_next = 7'b0000001 << WRITE;
      end else if (!start_update && !update_reserve && start_read) begin
        state_next = 7'b0000001 << LOOKUP;
      end
    end
    if (state_q[LOOKUP]) begin
      state_next = line_hit ? 7'b0000001 << READ : 7'b0000001 << REQUEST;
    end
    if (state_q[READ] && beat_q == 3'd5) begin
      state_next = 7'b0000001 << FORWARD;
    end
    if (state_q[REQUEST] && l2_read_taken) begin
      state_next = 7'b0000001 << WAIT;
    end
    if (state_q[WAIT] && fill_valid) begin
      state_next = 7'b0000001 << WRITE;
    end
    if (state_q[WRITE] && last_beat) begin
      state_next = forward_pending_q ? 7'b0000001 << FORWARD : 7'b0000001 << IDLE;
    end
    if (state_q[FORWARD] && forward_taken) begin
      state_next = 7'b0000001 << IDLE;
    end
  end

  // update_ok a cycle ahead, because the writeback arbiter grants a cycle ahead
  logic reserved_next;
  logic read_turn_next;

  assign reserved_next = !start_update && (reserved_q || (state_q[IDLE] && update_reserve));
  assign read_turn_next = !start_read && (read_turn_q || (start_update && |read_valid));
  assign update_ok_next = !reset_n_q
                          || (state_next[IDLE] && !reserved_next && !(read_turn_next && |read_valid_next));

  assert property (@(posedge clk) disable iff (!reset_n_q || !rst_n)
    update_ok == $past(update_ok_next));

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      state_q <= 7'b0000001 << IDLE;
      reserved_q <= 1'b0;
      read_turn_q <= 1'b0;
      forward_pending_q <= 1'b0;
      beat_q <= 3'd0;
    end else begin
      state_q <= state_next;
      read_turn_q <= read_turn_next;
      reserved_q <= reserved_next;
      if (start_update) begin
        forward_pending_q <= 1'b0;
      end
      if (state_q[WAIT] && fill_valid) begin
        forward_pending_q <= 1'b1;
      end
      if (state_q[READ] || state_q[WRITE]) begin
        beat_q <= beat_q + 3'd1;
      end else begin
        beat_q <= 3'd0;
      end
    end
  end

  // operation registers
  logic op_clock;

  atu_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (start_read),
    .test_en   (scan_en),
    .gated_clk (op_clock)
  );

  always_ff @(posedge op_clock) begin
    op_addr_q <= grant_addr;
    op_slot_q <= grant_slot;
    op_partition_q <= grant_partition;
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      line_q <= grant_addr[2:0];
    end else if (start_update) begin
      line_q <= update_addr[2:0];
    end
    if (state_q[LOOKUP]) begin
      entry_q <= lookup_hit ? lookup_entry : victim_q;
    end else if (start_update) begin
      entry_q <= lookup_entry;
    end
  end

  // tile allocation replaces entries in turn
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      victim_q <= 3'd0;
      tile_valid_q <= 8'd0;
      for (int entry = 0; entry < 8; entry++) begin
        line_valid_q[entry] <= 8'd0;
      end
    end else begin
      if (allocate) begin
        victim_q <= victim_q + 3'd1;
        tile_valid_q[victim_q] <= 1'b1;
        line_valid_q[victim_q] <= 8'd0;
      end
      if (state_q[WRITE] && last_beat) begin
        line_valid_q[entry_q][line_q] <= 1'b1;
      end
      if (clear) begin
        tile_valid_q <= 8'd0;
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : gen_tag
    logic tag_load;
    logic tag_clock;

    assign tag_load = allocate && victim_q == entry;

    atu_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_load),
      .test_en   (scan_en),
      .gated_clk (tag_clock)
    );

    logic [42:0] tag_q;

    always_ff @(posedge tag_clock) begin
      tag_q <= lookup_tag;
    end

    assign entry_tag[entry] = tag_q;
  end

  // SRAM controls, registered, so that each access takes place in the cycle after its beat
  logic         sram_enable_q;
  logic         sram_write_q;
  logic [7:0]   sram_address_q;
  logic [127:0] sram_write_data_q;
  logic         capture_q;
  logic [1:0]   capture_beat_q;
  logic [127:0] sram_read_data;
  wire  [127:0] buffer [4];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      sram_enable_q <= (state_q[READ] && !beat_q[2]) || state_q[WRITE];
      sram_write_q <= state_q[WRITE];
      capture_q <= sram_enable_q && !sram_write_q;
    end
  end

  always_ff @(posedge clk) begin
    sram_address_q <= {entry_q, line_q, beat_q[1:0]};
    sram_write_data_q <= buffer[beat_q[1:0]];
    capture_beat_q <= sram_address_q[1:0];
  end

  for (genvar half = 0; half < 2; half++) begin : gen_sram
    atu_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (sram_enable_q),
      .write_enable (sram_write_q),
      .address      (sram_address_q),
      .write_data   (sram_write_data_q[64*half +: 64]),
      .read_data    (sram_read_data[64*half +: 64])
    );
  end

  // line buffer, four beats of 128 bits
  // a fill or update loads the whole line, and a read loads one beat a cycle as it returns
  logic load_line;

  assign load_line = start_update || (state_q[WAIT] && fill_valid);

  for (genvar beat = 0; beat < 4; beat++) begin : gen_line
    logic beat_load;
    logic beat_clock;

    assign beat_load = load_line || (capture_q && capture_beat_q == beat);

    atu_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_load),
      .test_en   (scan_en),
      .gated_clk (beat_clock)
    );

    logic [127:0] data_q;

    always_ff @(posedge beat_clock) begin
      if (capture_q) begin
        data_q <= sram_read_data;
      end else if (state_q[WAIT]) begin
        data_q <= fill_data[128*beat +: 128];
      end else begin
        data_q <= update_data[128*beat +: 128];
      end
    end

    assign buffer[beat] = data_q;
  end

  assign l2_read_valid = state_q[REQUEST];
  assign l2_read_addr = op_addr_q;
  assign forward_valid = state_q[FORWARD];
  assign forward_partition = op_partition_q;
  assign forward_slot = op_slot_q;
  assign forward_data = {buffer[3], buffer[2], buffer[1], buffer[0]};

  // both valids a cycle ahead, for the clock gate enables in the L2 interface
  assign l2_read_valid_next = reset_n_q && state_next[REQUEST];
  assign forward_valid_next = reset_n_q && state_next[FORWARD];

endmodule
