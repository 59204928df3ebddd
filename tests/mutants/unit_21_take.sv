// SPI request path from the pins to the register file

module unit_21_take (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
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
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_done_event,
  input  logic [10:0] bist_fail_map,
  output logic        host_req,
  output logic        host_write,
  output logic        host_space,
  output logic [7:0]  host_addr,
  output logic [63:0] host_wdata,
  input  logic        host_done,
  input  logic [63:0] host_rdata,
  output logic        setup_valid,
  output logic [5:0]  setup_channel,
  output logic [1:0]  setup_kind,
  output logic [63:0] setup_data,
  input  logic        setup_ready,
  output logic        irq
);

  logic        core_rst_n;
  logic        spi_rst_n;
  logic        frame_rst_n;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [63:0] req_data;
  logic        rsp_toggle;
  logic [63:0] rsp_data;

  // resets as in the core, out of test mode
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .test_rst_n(rst_n),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_spi_reset_sync (
    .clk(sclk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .test_rst_n(rst_n),
    .rst_n_out(spi_rst_n)
  );

  assign frame_rst_n = !cs_n;

  spi_port u_spi_port (
    .clk(sclk),
    .rst_n(spi_rst_n),
    .frame_rst_n(frame_rst_n),
    .scan_en(1'b0),
    .mosi(mosi),
    .miso(miso),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .rsp_toggle(rsp_toggle),
    .rsp_data(rsp_data)
  );

  reg_file u_reg_file (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_data(req_data),
    .rsp_toggle(rsp_toggle),
    .rsp_data(rsp_data),
    .capture_en(capture_en),
    .freeze(freeze),
    .track_reset(track_reset),
    .capture_reset(capture_reset),
    .halt(halt),
    .chan_enable(chan_enable),
    .epoch_blocks(epoch_blocks),
    .kc(kc),
    .kf(kf),
    .kcode(kcode),
    .host_bank(host_bank),
    .host_epoch(host_epoch),
    .eff_enable(eff_enable),
    .ev_results(ev_results),
    .ev_missed(ev_missed),
    .ev_overrun(ev_overrun),
    .overrun_count(overrun_count),
    .overrun_index(overrun_index),
    .blk_issue(blk_issue),
    .lane_block_cycles(lane_block_cycles),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_done_event(bist_done_event),
    .bist_fail_map(bist_fail_map),
    .host_req(host_req),
    .host_write(host_write),
    .host_space(host_space),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .setup_valid(setup_valid),
    .setup_channel(setup_channel),
    .setup_kind(setup_kind),
    .setup_data(setup_data),
    .setup_ready(setup_ready),
    .irq(irq)
  );

  // RST_N does not clear the frame logic, so the host holds CS_N high
  // whenever RST_N is low.
  always @* if (!rst_n) assume (cs_n);

  // note a request toggle since the reset
  logic moved_q;

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
    end else if (req_toggle) begin
      moved_q <= 1'b1;
    end
  end

  // The register file takes req_write only after a request since the reset.
  // The toggle itself has to count, because the flag registers it one SCLK
  // edge late and the core may take the request first.
`ifdef SAMPLED_ONLY
  always @* if (u_reg_file.take) assert (moved_q);
`else
  always @* if (u_reg_file.take) assert (moved_q || req_toggle);
`endif

endmodule
