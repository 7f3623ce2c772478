module atu_apb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic [3:0]  error_event,
  input  logic        core_idle,
  output logic        accept_open,
  output logic        minmax_unsigned
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] MODE_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] ERR_STATUS_OFFSET = 12'h00C;
  localparam logic [11:0] ERR_ENABLE_OFFSET = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4154_5501;

  // apb_clk side state
  logic       mode_q;
  logic       mode_dirty_q;
  logic       mode_request_q;
  logic [3:0] enable_q;
  logic [3:0] clear_pending_q;
  logic [3:0] clear_mask_q;
  logic       clear_armed_q;
  logic       clear_request_q;

  // clk side state
  logic       core_mode_q;
  logic       has_mode_q;
  logic       mode_ack_q;
  logic       closing_q;
  logic       clear_ack_q;
  logic [3:0] error_q;

  // apb_clk to clk
  logic       mode_request_core;
  logic       mode_value_core;
  logic       clear_request_core;
  logic [3:0] clear_mask_core;

  atu_sync #(
    .WIDTH (7)
  ) u_to_core_sync (
    .clk   (clk),
    .rst_n (reset_n_q),
    .d     ({mode_request_q, mode_q, clear_request_q, clear_mask_q}),
    .q     ({mode_request_core, mode_value_core, clear_request_core, clear_mask_core})
  );

  // clk to apb_clk
  // these synchronizers have no reset and keep sampling through an APB reset, so that
  // the APB side sees the core's mode and errors in its first cycle out of reset
  logic       core_mode_apb;
  logic       has_mode_apb;
  logic       mode_ack_apb;
  logic       clear_ack_apb;
  logic [3:0] error_apb;

  atu_sync #(
    .WIDTH (8)
  ) u_to_apb_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     ({core_mode_q, has_mode_q, mode_ack_q, clear_ack_q, error_q}),
    .q     ({core_mode_apb, has_mode_apb, mode_ack_apb, clear_ack_apb, error_apb})
  );

  // core side
  // a new mode applies only once the unit has drained with its request ports closed
  logic mode_change;
  logic apply_mode;
  logic clear_now;

  assign mode_change = mode_request_core && !mode_ack_q;
  assign apply_mode = mode_change && closing_q && core_idle;
  assign accept_open = has_mode_q && !mode_change;
  assign minmax_unsigned = core_mode_q;
  assign clear_now = clear_request_core && !clear_ack_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      core_mode_q <= 1'b0;
      has_mode_q <= 1'b0;
      mode_ack_q <= 1'b0;
      closing_q <= 1'b0;
      clear_ack_q <= 1'b0;
      error_q <= 4'd0;
    end else begin
      closing_q <= mode_change && !apply_mode;
      if (apply_mode) begin
        core_mode_q <= mode_value_core;
        has_mode_q <= 1'b1;
        mode_ack_q <= 1'b1;
      end else if (!mode_request_core) begin
        mode_ack_q <= 1'b0;
      end
      clear_ack_q <= clear_request_core;
      error_q <= (error_q & ~(clear_mask_core & {4{clear_now}})) | error_event;
    end
  end

  // apb access
  // read data is decoded in the access phase itself, because an access whose setup phase
  // fell inside the APB reset must still complete in the first cycle out of it
  logic        access;
  logic        irq_q;
  logic        write_strobe;
  logic [31:0] read_data;
  logic        slave_error;
  logic        mode_pending;
  logic        core_ready;

  assign mode_pending = mode_dirty_q || mode_request_q || mode_ack_apb;
  assign core_ready = has_mode_apb && !mode_pending;
  assign access = apb_psel && apb_penable && apb_rst_n;
  assign write_strobe = access && apb_pwrite;

  always_comb begin
    read_data = 32'd0;
    slave_error = 1'b0;
    case (apb_paddr)
      ID_OFFSET: begin
        read_data = ID_VALUE;
        slave_error = apb_pwrite;
      end
      MODE_OFFSET: begin
        read_data = {31'd0, mode_q};
      end
      STATUS_OFFSET: begin
        read_data = {30'd0, core_ready, mode_pending};
        slave_error = apb_pwrite;
      end
      ERR_STATUS_OFFSET: begin
        read_data = {28'd0, error_apb};
      end
      ERR_ENABLE_OFFSET: begin
        read_data = {28'd0, enable_q};
      end
      default: begin
        slave_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(error_apb & enable_q);
    end
  end

  assign apb_pready = access;
  assign apb_prdata = read_data & {32{access && !apb_pwrite}};
  assign apb_pslverr = slave_error && access;
  assign apb_irq = irq_q && apb_rst_n;

  // mode handshake
  // the value is stable for a cycle before the request rises
  logic mode_idle;
  logic mode_start;
  logic mode_write;

  assign mode_write = write_strobe && apb_paddr == MODE_OFFSET;
  assign mode_idle = !mode_request_q && !mode_ack_apb;
  assign mode_start = mode_idle && (mode_dirty_q || !has_mode_apb);

  // an APB reset reloads MODE from the core's copy, so the mode in use never changes
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      mode_q <= core_mode_apb;
      mode_dirty_q <= 1'b0;
      mode_request_q <= 1'b0;
      enable_q <= 4'hF;
    end else begin
      if (mode_write) begin
        mode_q <= apb_pwdata[0];
      end
      mode_dirty_q <= mode_write || (mode_dirty_q && !mode_start);
      if (mode_start) begin
        mode_request_q <= 1'b1;
      end else if (mode_ack_apb) begin
        mode_request_q <= 1'b0;
      end
      if (write_strobe && apb_paddr == ERR_ENABLE_OFFSET) begin
        enable_q <= apb_pwdata[3:0];
      end
    end
  end

  // error clear handshake
  logic       clear_idle;
  logic       clear_start;
  logic [3:0] clear_write;

  assign clear_write = (write_strobe && apb_paddr == ERR_STATUS_OFFSET) ? apb_pwdata[3:0] : 4'd0;
  assign clear_idle = !clear_request_q && !clear_ack_apb && !clear_armed_q;
  assign clear_start = clear_idle && |clear_pending_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      clear_pending_q <= 4'd0;
      clear_mask_q <= 4'd0;
      clear_armed_q <= 1'b0;
      clear_request_q <= 1'b0;
    end else begin
      clear_pending_q <= (clear_start ? 4'd0 : clear_pending_q) | clear_write;
      if (clear_start) begin
        clear_mask_q <= clear_pending_q;
      end
      clear_armed_q <= clear_start;
      if (clear_armed_q) begin
        clear_request_q <= 1'b1;
      end else if (clear_ack_apb) begin
        clear_request_q <= 1'b0;
      end
    end
  end

endmodule
