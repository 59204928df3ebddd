// Register file and memory windows

module reg_file
  import corr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPI request and response
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [63:0] req_data,
  output logic        rsp_toggle,
  output logic [63:0] rsp_data,

  // control fields
  output logic        capture_en,
  output logic        freeze,
  output logic        track_reset,
  output logic        capture_reset,
  output logic        halt,
  output logic [47:0] chan_enable,
  output logic [9:0]  epoch_blocks,
  output logic [7:0]  kc,
  output logic [7:0]  kf,
  output logic [15:0] kcode,

  // status and events
  input  logic        host_bank,
  input  logic [31:0] host_epoch,
  input  logic [47:0] eff_enable,
  input  logic        ev_results,
  input  logic        ev_missed,
  input  logic        ev_overrun,
  input  logic [31:0] overrun_count,
  input  logic [31:0] overrun_index,
  input  logic        blk_issue,
  input  logic [31:0] lane_block_cycles,

  // BIST
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_done_event,
  input  logic [10:0] bist_fail_map,

  // engine host port
  output logic        host_req,
  output logic        host_write,
  output logic        host_space,
  output logic [7:0]  host_addr,
  output logic [63:0] host_wdata,
  input  logic        host_done,
  input  logic [63:0] host_rdata,

  // set-up port
  output logic        setup_valid,
  output logic [5:0]  setup_channel,
  output logic [1:0]  setup_kind,
  output logic [63:0] setup_data,
  input  logic        setup_ready,

  output logic        irq
);

  localparam logic [63:0] ID_VALUE = 64'h4F53_4F59_0001_0000 | 64'(NUM_TAPS);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        req_seen_q;
  logic        pending;
  logic        take;
  logic        cmd_write_q;
  logic [15:0] cmd_addr_q;
  logic [63:0] xfer_q;
  logic        rsp_toggle_q;
  logic        cmd_clk;
  logic        xfer_clk;

  logic        decode;
  logic        in_regs;
  logic        in_param;
  logic        in_epoch;
  logic        in_setup;
  logic [3:0]  reg_index;
  logic [5:0]  setup_index;
  logic        setup_enabled;
  logic        windows_blocked;
  logic        window_go;
  logic        setup_write;
  logic        setup_stall;
  logic        setup_drop;
  logic        setup_load;
  logic        reg_read_done;
  logic        window_read_done;
  logic        respond;
  logic        xfer_load;
  logic [63:0] xfer_next;
  logic [63:0] read_value;

  logic        write_control;
  logic        write_chan_enable;
  logic        write_epoch_blocks;
  logic        write_loop_gains;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_bist;
  logic        write_block_cycles;

  logic        capture_en_q;
  logic        freeze_q;
  logic        track_reset_q;
  logic        capture_reset_q;
  logic        halt_q;
  logic [47:0] chan_enable_q;
  logic [9:0]  epoch_blocks_q;
  logic [31:0] loop_gains_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  irq_set;
  logic        irq_q;
  logic        bist_start_q;
  logic        setup_dropped_q;
  logic        chan_clk;
  logic        gains_clk;

  logic        setup_valid_q;
  logic [5:0]  setup_channel_q;
  logic [1:0]  setup_kind_q;
  logic [63:0] setup_data_q;
  logic        setup_clk;

  logic [7:0]  lane_block [4];
  logic [7:0]  max_low_q;
  logic [7:0]  max_high_q;
  logic [7:0]  max_all_q;
  logic [7:0]  block_cycles_q;
  logic        mute_q;
  logic        mute_wait_q;
  logic [6:0]  mute_count_q;

  // synchronize the request toggle
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  // A request stays pending until the command stage is free. The SPI side
  // holds its fields until its next request, so none is lost.
  assign pending = (req_sync != req_seen_q);
  assign take = pending && (state_q == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
    end else if (take) begin
      req_seen_q <= req_sync;
    end
  end

  // capture the held request
  clock_gate u_cmd_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gclk(cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write_q <= 1'b0;
      cmd_addr_q <= '0;
    end else begin
      cmd_write_q <= req_write;
      cmd_addr_q <= req_addr;
    end
  end

  // decode the address
  assign decode = (state_q == DECODE);
  assign in_regs = (cmd_addr_q[15:4] == 12'h000);
  assign in_param = (cmd_addr_q[15:8] == 8'h10);
  assign in_epoch = (cmd_addr_q[15:8] == 8'h20);
  assign in_setup = (cmd_addr_q[15:8] == 8'h30) && (cmd_addr_q[7:6] != 2'b11);
  assign reg_index = cmd_addr_q[3:0];
  assign setup_index = cmd_addr_q[7:2];

  assign write_control = decode && cmd_write_q && in_regs && (reg_index == 4'h1);
  assign write_chan_enable = decode && cmd_write_q && in_regs && (reg_index == 4'h2);
  assign write_epoch_blocks = decode && cmd_write_q && in_regs && (reg_index == 4'h3);
  assign write_loop_gains = decode && cmd_write_q && in_regs && (reg_index == 4'h4);
  assign write_irq_status = decode && cmd_write_q && in_regs && (reg_index == 4'h5);
  assign write_irq_enable = decode && cmd_write_q && in_regs && (reg_index == 4'h6);
  assign write_bist = decode && cmd_write_q && in_regs && (reg_index == 4'h9);
  assign write_block_cycles = decode && cmd_write_q && in_regs && (reg_index == 4'hA);

  // Window accesses are answered here while tracking is reset or halted,
  // because the engine behind them is then reset or has lost its memories.
  assign windows_blocked = track_reset_q || halt_q;
  assign window_go = decode && !windows_blocked
                     && (in_param || (in_epoch && !cmd_write_q));

  // set-up words
  assign setup_enabled = chan_enable_q[setup_index] || eff_enable[setup_index];
  assign setup_write = decode && cmd_write_q && in_setup && (cmd_addr_q[1:0] != 2'd0);
  assign setup_stall = setup_write && setup_valid_q;
  assign setup_drop = setup_write && !setup_valid_q
                      && (setup_enabled || windows_blocked || bist_running);
  assign setup_load = setup_write && !setup_valid_q && !setup_drop;

  // finish the command
  assign reg_read_done = decode && !cmd_write_q && !window_go;
  assign window_read_done = (state_q == WAIT) && host_done && !cmd_write_q;
  assign respond = reg_read_done || window_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (window_go) begin
            state_q <= WAIT;
          end else if (!setup_stall) begin
            state_q <= IDLE;
          end
        end
        WAIT: begin
          if (host_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (in_regs) begin
      case (reg_index)
        4'h0: read_value = ID_VALUE;
        4'h1: read_value = {58'd0, capture_reset_q, track_reset_q, 2'd0, freeze_q, capture_en_q};
        4'h2: read_value = {16'd0, chan_enable_q};
        4'h3: read_value = {54'd0, epoch_blocks_q};
        4'h4: read_value = {32'd0, loop_gains_q};
        4'h5: read_value = {59'd0, irq_status_q};
        4'h6: read_value = {59'd0, irq_enable_q};
        4'h7: read_value = {16'd0, host_epoch, 13'd0, halt_q, bist_running, host_bank};
        4'h8: read_value = {overrun_index, overrun_count};
        4'h9: read_value = {37'd0, bist_fail_map, 13'd0,
                            bist_done && (bist_fail_map == 11'd0), bist_done, bist_running};
        4'hA: read_value = {56'd0, block_cycles_q};
        default: read_value = '0;
      endcase
    end
  end

  // transfer register, write data in and read data out
  always_comb begin
    if (take) begin
      xfer_next = req_data;
    end else if (window_read_done) begin
      xfer_next = host_rdata;
    end else begin
      xfer_next = read_value;
    end
  end

  assign xfer_load = take || respond;

  clock_gate u_xfer_gate (
    .clk(clk),
    .enable(xfer_load),
    .test_enable(scan_en),
    .gclk(xfer_clk)
  );

  always_ff @(posedge xfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_q <= '0;
    end else begin
      xfer_q <= xfer_next;
    end
  end

  // flip the response toggle with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle_q <= 1'b0;
    end else if (respond) begin
      rsp_toggle_q <= ~rsp_toggle_q;
    end
  end

  // control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en_q <= 1'b0;
      freeze_q <= 1'b0;
      track_reset_q <= 1'b0;
      capture_reset_q <= 1'b0;
    end else if (write_control) begin
      capture_en_q <= xfer_q[0];
      freeze_q <= xfer_q[1];
      track_reset_q <= xfer_q[4];
      capture_reset_q <= xfer_q[5];
    end
  end

  // channel enables and gains
  clock_gate u_chan_gate (
    .clk(clk),
    .enable(write_chan_enable),
    .test_enable(scan_en),
    .gclk(chan_clk)
  );

  always_ff @(posedge chan_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_enable_q <= '0;
    end else begin
      chan_enable_q <= xfer_q[47:0];
    end
  end

  // These gates also open in reset, so that the nonzero reset values load
  // even in a simulator that starts with the reset already low.
  clock_gate u_gains_gate (
    .clk(clk),
    .enable(write_loop_gains || write_epoch_blocks || !rst_n),
    .test_enable(scan_en),
    .gclk(gains_clk)
  );

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_gains_q <= {16'd10894, 16'd0};
      epoch_blocks_q <= 10'd1023;
    end else begin
      if (write_loop_gains) begin
        loop_gains_q <= xfer_q[31:0];
      end
      if (write_epoch_blocks) begin
        epoch_blocks_q <= (xfer_q[9:3] == 7'd0) ? 10'd8 : xfer_q[9:0];
      end
    end
  end

  // interrupt status, events win over a clear
  assign irq_set = {ev_missed, bist_done_event, setup_dropped_q, ev_overrun, ev_results};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status_q <= (irq_status_q & ~xfer_q[4:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      if (write_irq_enable) begin
        irq_enable_q <= xfer_q[4:0];
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // BIST start and tracking halt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      halt_q <= 1'b0;
    end else begin
      bist_start_q <= write_bist && xfer_q[0] && !track_reset_q && !bist_running;
      if (track_reset_q) begin
        halt_q <= 1'b0;
      end else if (write_bist && xfer_q[0] && !bist_running) begin
        halt_q <= 1'b1;
      end
    end
  end

  // set-up word until the engine takes it
  clock_gate u_setup_gate (
    .clk(clk),
    .enable(setup_load),
    .test_enable(scan_en),
    .gclk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_channel_q <= setup_index;
    setup_kind_q <= cmd_addr_q[1:0];
    setup_data_q <= xfer_q;
  end

  // A waiting word is dropped and flagged when tracking stops under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid_q <= 1'b0;
      setup_dropped_q <= 1'b0;
    end else begin
      if (setup_load) begin
        setup_valid_q <= 1'b1;
      end else if (setup_ready || windows_blocked) begin
        setup_valid_q <= 1'b0;
      end
      setup_dropped_q <= setup_drop || (setup_valid_q && windows_blocked);
    end
  end

  // Keep the largest lane block time. After a clear the lanes still show
  // their last block, so they are ignored until 128 cycles after the next
  // block issue, when every lane has reported that block.
  assign lane_block[0] = lane_block_cycles[7:0];
  assign lane_block[1] = lane_block_cycles[15:8];
  assign lane_block[2] = lane_block_cycles[23:16];
  assign lane_block[3] = lane_block_cycles[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_low_q <= '0;
      max_high_q <= '0;
      max_all_q <= '0;
    end else begin
      max_low_q <= (lane_block[0] > lane_block[1]) ? lane_block[0] : lane_block[1];
      max_high_q <= (lane_block[2] > lane_block[3]) ? lane_block[2] : lane_block[3];
      max_all_q <= (max_low_q > max_high_q) ? max_low_q : max_high_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_q <= 1'b0;
      mute_wait_q <= 1'b0;
      mute_count_q <= '0;
    end else if (write_block_cycles) begin
      mute_q <= 1'b1;
      mute_wait_q <= 1'b1;
      mute_count_q <= '0;
    end else if (mute_wait_q) begin
      mute_wait_q <= !blk_issue;
    end else if (mute_q) begin
      mute_q <= (mute_count_q != 7'd127);
      mute_count_q <= mute_count_q + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles_q <= '0;
    end else if (write_block_cycles) begin
      block_cycles_q <= '0;
    end else if (!mute_q && (max_all_q > block_cycles_q)) begin
      block_cycles_q <= max_all_q;
    end
  end

  // outputs
  assign rsp_toggle = rsp_toggle_q;
  assign rsp_data = xfer_q;

  assign capture_en = capture_en_q;
  assign freeze = freeze_q;
  assign track_reset = track_reset_q;
  assign capture_reset = capture_reset_q;
  assign halt = halt_q;
  assign chan_enable = chan_enable_q;
  assign epoch_blocks = epoch_blocks_q;
  assign kc = loop_gains_q[7:0];
  assign kf = loop_gains_q[15:8];
  assign kcode = loop_gains_q[31:16];

  assign bist_start = bist_start_q;

  assign host_req = window_go;
  assign host_write = cmd_write_q;
  assign host_space = in_epoch;
  assign host_addr = cmd_addr_q[7:0];
  assign host_wdata = xfer_q;

  assign setup_valid = setup_valid_q;
  assign setup_channel = setup_channel_q;
  assign setup_kind = setup_kind_q;
  assign setup_data = setup_data_q;

  assign irq = irq_q;

  // the engine answers only a request in flight
  assert property (@(posedge clk) disable iff (!rst_n) !host_done || (state_q == WAIT));

endmodule
