module sge_axil_regs (
  input  logic        lite_clk,
  input  logic        lite_reset,
  input  logic        lite_reset_early,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        lite_phase,
  output logic        start_pulse,
  output logic        event_ack,
  output logic [15:0] cfg_tiles,
  output logic [7:0]  cfg_masks,
  output logic [6:0]  cfg_channel_base,
  output logic        cfg_accumulate,

  input  logic        core_reset,
  input  logic        core_job_active,
  input  logic        core_discard,
  input  logic        done_event,
  input  logic        error_event,
  input  logic [31:0] positions_count,
  input  logic [31:0] cycles_count,
  input  logic [31:0] error_info
);

  // register map, word offsets
  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CTRL = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] INDEX_TILES = 6'h04;
  localparam logic [5:0] INDEX_MASKS = 6'h05;
  localparam logic [5:0] INDEX_CHANNEL = 6'h06;
  localparam logic [5:0] INDEX_ERROR_INFO = 6'h07;
  localparam logic [5:0] INDEX_POSITIONS = 6'h08;
  localparam logic [5:0] INDEX_CYCLES = 6'h09;

  localparam logic [31:0] BLOCK_ID = 32'h5347_4501;

  logic        write_ready;
  logic        write_fire;
  logic [5:0]  write_index;
  logic        read_ready;
  logic        read_fire;
  logic [5:0]  read_index;
  logic [31:0] read_value;

  logic        status_write;
  logic        start_request;
  logic        start_allowed;
  logic        start_accept;
  logic        start_refuse;
  logic        abort_event;

  logic        busy;
  logic        done;
  logic        error;
  logic        discard_seen;
  logic        refused;
  logic        core_reset_seen;
  logic        aborted;
  logic [1:0]  irq_enable;
  logic [2:0]  error_kind;
  logic [15:0] error_tile;
  logic [31:0] positions;
  logic [31:0] cycles;

  // write channel
  // Address and data are taken together, so ready is raised only in the cycle after both are valid.
  assign write_index = s_axil_awaddr[7:2];
  assign write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  always_ff @(posedge lite_clk) begin
    if (lite_reset_early) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= ~write_ready & s_axil_awvalid & s_axil_wvalid & (~s_axil_bvalid | s_axil_bready);
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // read channel
  assign read_index = s_axil_araddr[7:2];
  assign read_fire = read_ready & s_axil_arvalid;
  assign s_axil_arready = read_ready;
  assign s_axil_rresp = 2'b00;

  always_ff @(posedge lite_clk) begin
    if (lite_reset_early) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready <= ~read_ready & s_axil_arvalid & (~s_axil_rvalid | s_axil_rready);
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_comb begin
    case (read_index)
      INDEX_ID: read_value = BLOCK_ID;
      INDEX_STATUS: read_value = {25'd0, aborted, core_reset_seen, refused, discard_seen, error, done, busy};
      INDEX_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      INDEX_TILES: read_value = {16'd0, cfg_tiles};
      INDEX_MASKS: read_value = {24'd0, cfg_masks};
      INDEX_CHANNEL: read_value = {23'd0, cfg_accumulate, 1'b0, cfg_channel_base};
      INDEX_ERROR_INFO: read_value = {error_tile, 13'd0, error_kind};
      INDEX_POSITIONS: read_value = positions;
      INDEX_CYCLES: read_value = cycles;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_rdata <= 32'd0;
    end else if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

  // configuration
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      irq_enable <= 2'd0;
      cfg_tiles <= 16'd0;
      cfg_masks <= 8'd0;
      cfg_channel_base <= 7'd0;
      cfg_accumulate <= 1'b0;
    end else if (write_fire) begin
      if ((write_index == INDEX_IRQ_ENABLE) & s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[1:0];
      end
      if ((write_index == INDEX_TILES) & s_axil_wstrb[0]) begin
        cfg_tiles[7:0] <= s_axil_wdata[7:0];
      end
      if ((write_index == INDEX_TILES) & s_axil_wstrb[1]) begin
        cfg_tiles[15:8] <= s_axil_wdata[15:8];
      end
      if ((write_index == INDEX_MASKS) & s_axil_wstrb[0]) begin
        cfg_masks <= s_axil_wdata[7:0];
      end
      if ((write_index == INDEX_CHANNEL) & s_axil_wstrb[0]) begin
        cfg_channel_base <= s_axil_wdata[6:0];
      end
      if ((write_index == INDEX_CHANNEL) & s_axil_wstrb[1]) begin
        cfg_accumulate <= s_axil_wdata[8];
      end
    end
  end

  // start acceptance
  assign start_request = write_fire & (write_index == INDEX_CTRL) & s_axil_wstrb[0] & s_axil_wdata[0];
  assign start_allowed = ~core_reset & ~busy & ~core_discard & (cfg_tiles != 16'd0) & (cfg_masks != 8'd0) & (cfg_masks <= 8'd128);
  assign start_accept = start_request & start_allowed;
  assign start_refuse = start_request & ~start_allowed;

  // a core reset that meets a busy job or a start on its way
  assign abort_event = core_reset & busy;
  assign status_write = write_fire & (write_index == INDEX_STATUS) & s_axil_wstrb[0];

  // status, an event wins over a write that clears it
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      discard_seen <= 1'b0;
      refused <= 1'b0;
      core_reset_seen <= 1'b0;
      aborted <= 1'b0;
    end else begin
      busy <= start_accept | (core_job_active & ~core_reset);
      done <= done_event | (done & ~(status_write & s_axil_wdata[1]));
      error <= error_event | (error & ~(status_write & s_axil_wdata[2]));
      discard_seen <= core_discard;
      refused <= start_refuse | (refused & ~(status_write & s_axil_wdata[4]));
      core_reset_seen <= core_reset;
      aborted <= abort_event | (aborted & ~(status_write & s_axil_wdata[6]));
    end
  end

  // results of the last job, copied when its event arrives
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      positions <= 32'd0;
      cycles <= 32'd0;
      error_kind <= 3'd0;
      error_tile <= 16'd0;
    end else begin
      if (done_event) begin
        positions <= positions_count;
        cycles <= cycles_count;
      end
      if (error_event) begin
        error_kind <= error_info[2:0];
        error_tile <= error_info[31:16];
      end
    end
  end

  // commands to the core
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      lite_phase <= 1'b0;
      start_pulse <= 1'b0;
      event_ack <= 1'b0;
    end else begin
      lite_phase <= ~lite_phase;
      start_pulse <= start_accept;
      event_ack <= done_event | error_event;
    end
  end

  // interrupt
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= (done & irq_enable[0]) | (error & irq_enable[1]);
    end
  end

  // invariants
  quiet_in_reset : assert property (@(posedge lite_clk)
    lite_reset_early |=> ~(s_axil_awready | s_axil_wready | s_axil_arready | s_axil_bvalid | s_axil_rvalid));
  one_write : assert property (@(posedge lite_clk) disable iff (lite_reset_early !== 1'b0)
    write_fire |-> ~s_axil_bvalid);
  one_read : assert property (@(posedge lite_clk) disable iff (lite_reset_early !== 1'b0)
    read_fire |-> ~s_axil_rvalid);
  response_held : assert property (@(posedge lite_clk) disable iff (lite_reset_early !== 1'b0)
    s_axil_bvalid & ~s_axil_bready |=> s_axil_bvalid);
  data_held : assert property (@(posedge lite_clk) disable iff (lite_reset_early !== 1'b0)
    s_axil_rvalid & ~s_axil_rready |=> s_axil_rvalid & $stable(s_axil_rdata));
  start_once : assert property (@(posedge lite_clk) disable iff (lite_reset !== 1'b0)
    start_pulse |=> ~start_pulse);
  start_without_event : assert property (@(posedge lite_clk) disable iff (lite_reset !== 1'b0)
    start_accept |-> ~done_event & ~error_event & ~core_job_active);
  error_layout : assert property (@(posedge lite_clk) disable iff (lite_reset !== 1'b0)
    error_event |-> error_info[15:3] == 13'd0);

endmodule
