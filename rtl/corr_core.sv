// Correlator core

module corr_core (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       sample_clk,
  input  logic [1:0] i,
  input  logic [1:0] q,
  input  logic       sclk,
  input  logic       cs_n,
  input  logic       mosi,
  output logic       miso,
  output logic       irq,
  output logic       epoch,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  output logic       bist_done
);

  // clock roots and resets
  logic         sample_root;
  logic         spi_root;
  logic         core_rst_n;
  logic         track_rst_n;
  logic         sample_rst_n;
  logic         capture_rst_n;
  logic         spi_rst_n;
  logic         frame_rst_n;
  logic         frame_select_n;
  logic         track_rst_in;
  logic         capture_rst_in;
  logic         receiver_clear;

  // register fields
  logic         capture_en;
  logic         freeze;
  logic         track_reset;
  logic         capture_reset;
  logic         halt;
  logic [47:0]  chan_enable;
  logic [9:0]   epoch_blocks;
  logic [7:0]   kc;
  logic [7:0]   kf;
  logic [15:0]  kcode;

  // block path
  logic         block_toggle;
  logic [63:0]  block_data;
  logic         rx_valid;
  logic [63:0]  rx_data;
  logic [31:0]  rx_index;
  logic         tracking;
  logic         timer_ready;
  logic         tag_first;
  logic         tag_last;
  logic         tag_apply;
  logic         accept;
  logic         issue;
  logic         issue_first;
  logic         issue_last;
  logic         issue_apply;
  logic         overrun_event;
  logic [31:0]  overrun_count;
  logic [31:0]  overrun_index;
  logic [47:0]  eff_enable;
  logic [9:0]   epoch_length;
  logic [11:0]  lane_enable [4];

  // lanes
  logic [3:0]   lane_overrun;
  logic [31:0]  lane_block_cycles;
  logic [7:0]   lane_fail;
  logic [3:0]   lane_dump_valid;
  logic [15:0]  lane_dump_channel;
  logic [7:0]   lane_dump_beat;
  logic [255:0] lane_dump_data;
  logic [3:0]   lane_scan_out_unused;

  // engine
  logic [3:0]   dump_valid;
  logic [15:0]  dump_channel;
  logic [7:0]   dump_beat;
  logic [255:0] dump_data;
  logic         rate_valid;
  logic         lane_rate_valid;
  logic [1:0]   rate_lane;
  logic [3:0]   rate_channel;
  logic [1:0]   rate_kind;
  logic [63:0]  rate_data;
  logic         host_bank;
  logic [31:0]  host_epoch;
  logic         ev_results;
  logic         ev_missed;
  logic         host_req;
  logic         host_write;
  logic         host_space;
  logic [7:0]   host_addr;
  logic [63:0]  host_wdata;
  logic         host_done;
  logic [63:0]  host_rdata;
  logic         setup_valid;
  logic [5:0]   setup_channel;
  logic [1:0]   setup_kind;
  logic [63:0]  setup_data;
  logic         setup_ready;

  // memories
  logic         param_rd;
  logic         param_wr;
  logic [7:0]   param_addr;
  logic [63:0]  param_wdata;
  logic [63:0]  param_rdata;
  logic         epoch0_rd;
  logic         epoch0_wr;
  logic [7:0]   epoch0_addr;
  logic [63:0]  epoch0_wdata;
  logic [63:0]  epoch0_rdata;
  logic         epoch1_rd;
  logic         epoch1_wr;
  logic [7:0]   epoch1_addr;
  logic [63:0]  epoch1_wdata;
  logic [63:0]  epoch1_rdata;
  logic [63:0]  param_bist_rdata;
  logic [63:0]  epoch0_bist_rdata;
  logic [63:0]  epoch1_bist_rdata;

  // SPI crossing
  logic         req_toggle;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [63:0]  req_data;
  logic         rsp_toggle;
  logic [63:0]  rsp_data;

  // BIST
  logic         bist_start;
  logic         bist_running;
  logic         bist_done_event;
  logic [10:0]  bist_fail_map;
  logic         bist_en;
  logic         mem_rd;
  logic         mem_wr;
  logic [7:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic [5:0]   lane_bist_addr;
  logic         lane_bist_we;
  logic         lane_bist_re;
  logic         lane_bist_data;
  logic         lane_bist_expect;
  logic         lane_bist_clear;

  // test clock roots of the sample and SPI domains
  clock_mux u_sample_clock_mux (
    .clk_func(sample_clk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(sample_root)
  );

  clock_mux u_spi_clock_mux (
    .clk_func(sclk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(spi_root)
  );

  // core and tracking resets
  assign track_rst_in = rst_n && !track_reset;
  assign capture_rst_in = rst_n && !capture_reset;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_track_reset_sync (
    .clk(core_clk),
    .rst_n_in(track_rst_in),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(track_rst_n)
  );

  // sample domain resets, the crossing on the chip reset alone
  reset_sync u_sample_reset_sync (
    .clk(sample_root),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(sample_rst_n)
  );

  reset_sync u_capture_reset_sync (
    .clk(sample_root),
    .rst_n_in(capture_rst_in),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(capture_rst_n)
  );

  // SPI domain reset, released by the first edges of a frame
  reset_sync u_spi_reset_sync (
    .clk(spi_root),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(spi_rst_n)
  );

  // Clear the frame logic with CS_N alone. The SPI domain reset still holds
  // during the first two edges of the first frame, and the raw RST_N would
  // reach these registers unsynchronized. CS_N is timed against SCLK like
  // MOSI, and the host holds it high whenever RST_N is low. A kit mux keeps
  // the test select a single cell that case analysis on TEST_MODE cuts.
  assign frame_select_n = !cs_n;

  sg13g2_mux2_2 u_frame_reset_select (
    .A0(frame_select_n),
    .A1(rst_n),
    .S(test_mode),
    .X(frame_rst_n)
  );

  assign receiver_clear = capture_reset && !test_mode;

  // sample capture and block crossing
  sample_capture u_sample_capture (
    .clk(sample_root),
    .rst_n(sample_rst_n),
    .capture_rst_n(capture_rst_n),
    .scan_en(scan_en),
    .i(i),
    .q(q),
    .capture_en(capture_en),
    .block_toggle(block_toggle),
    .block_data(block_data)
  );

  block_receiver u_block_receiver (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(receiver_clear),
    .block_toggle(block_toggle),
    .block_data(block_data),
    .block_valid(rx_valid),
    .data(rx_data),
    .index(rx_index)
  );

  // block issue to the lanes and the engine
  assign tracking = timer_ready && !track_reset && !halt;

  block_issue u_block_issue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .block_valid(rx_valid),
    .block_index(rx_index),
    .tracking(tracking),
    .lane_overrun(lane_overrun),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_apply(tag_apply),
    .accept(accept),
    .issue(issue),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_apply(issue_apply),
    .overrun_event(overrun_event),
    .overrun_count(overrun_count),
    .overrun_index(overrun_index)
  );

  epoch_timer u_epoch_timer (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .scan_en(scan_en),
    .issue(accept),
    .chan_enable(chan_enable),
    .epoch_blocks(epoch_blocks),
    .ready(timer_ready),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_apply(tag_apply),
    .enable(eff_enable),
    .epoch_length(epoch_length),
    .epoch_pin(epoch)
  );

  // split the effective enables by lane, channel g = 4c + k
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 12; c++) begin
        lane_enable[k][c] = eff_enable[4*c+k];
      end
    end
  end

  // stop the rate bus while tracking is halted
  assign lane_rate_valid = rate_valid && !halt;

  // correlator lanes
  corr_lane u_lane0 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .lane_id(2'd0),
    .smp_valid(issue),
    .smp_data(rx_data),
    .smp_epoch_last(issue_last),
    .smp_epoch_first(issue_first),
    .smp_apply(issue_apply),
    .rate_valid(lane_rate_valid),
    .rate_lane(rate_lane),
    .rate_channel(rate_channel),
    .rate_kind(rate_kind),
    .rate_data(rate_data),
    .cfg_enable(lane_enable[0]),
    .bist_en(bist_en),
    .bist_addr(lane_bist_addr),
    .bist_we(lane_bist_we),
    .bist_re(lane_bist_re),
    .bist_data(lane_bist_data),
    .bist_expect(lane_bist_expect),
    .bist_clear(lane_bist_clear),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .dump_valid(lane_dump_valid[0]),
    .dump_channel(lane_dump_channel[3:0]),
    .dump_beat(lane_dump_beat[1:0]),
    .dump_data(lane_dump_data[63:0]),
    .bist_fail(lane_fail[1:0]),
    .stat_block_cycles(lane_block_cycles[7:0]),
    .stat_overrun(lane_overrun[0]),
    .scan_out(lane_scan_out_unused[0])
  );

  corr_lane u_lane1 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .lane_id(2'd1),
    .smp_valid(issue),
    .smp_data(rx_data),
    .smp_epoch_last(issue_last),
    .smp_epoch_first(issue_first),
    .smp_apply(issue_apply),
    .rate_valid(lane_rate_valid),
    .rate_lane(rate_lane),
    .rate_channel(rate_channel),
    .rate_kind(rate_kind),
    .rate_data(rate_data),
    .cfg_enable(lane_enable[1]),
    .bist_en(bist_en),
    .bist_addr(lane_bist_addr),
    .bist_we(lane_bist_we),
    .bist_re(lane_bist_re),
    .bist_data(lane_bist_data),
    .bist_expect(lane_bist_expect),
    .bist_clear(lane_bist_clear),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .dump_valid(lane_dump_valid[1]),
    .dump_channel(lane_dump_channel[7:4]),
    .dump_beat(lane_dump_beat[3:2]),
    .dump_data(lane_dump_data[127:64]),
    .bist_fail(lane_fail[3:2]),
    .stat_block_cycles(lane_block_cycles[15:8]),
    .stat_overrun(lane_overrun[1]),
    .scan_out(lane_scan_out_unused[1])
  );

  corr_lane u_lane2 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .lane_id(2'd2),
    .smp_valid(issue),
    .smp_data(rx_data),
    .smp_epoch_last(issue_last),
    .smp_epoch_first(issue_first),
    .smp_apply(issue_apply),
    .rate_valid(lane_rate_valid),
    .rate_lane(rate_lane),
    .rate_channel(rate_channel),
    .rate_kind(rate_kind),
    .rate_data(rate_data),
    .cfg_enable(lane_enable[2]),
    .bist_en(bist_en),
    .bist_addr(lane_bist_addr),
    .bist_we(lane_bist_we),
    .bist_re(lane_bist_re),
    .bist_data(lane_bist_data),
    .bist_expect(lane_bist_expect),
    .bist_clear(lane_bist_clear),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .dump_valid(lane_dump_valid[2]),
    .dump_channel(lane_dump_channel[11:8]),
    .dump_beat(lane_dump_beat[5:4]),
    .dump_data(lane_dump_data[191:128]),
    .bist_fail(lane_fail[5:4]),
    .stat_block_cycles(lane_block_cycles[23:16]),
    .stat_overrun(lane_overrun[2]),
    .scan_out(lane_scan_out_unused[2])
  );

  corr_lane u_lane3 (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .lane_id(2'd3),
    .smp_valid(issue),
    .smp_data(rx_data),
    .smp_epoch_last(issue_last),
    .smp_epoch_first(issue_first),
    .smp_apply(issue_apply),
    .rate_valid(lane_rate_valid),
    .rate_lane(rate_lane),
    .rate_channel(rate_channel),
    .rate_kind(rate_kind),
    .rate_data(rate_data),
    .cfg_enable(lane_enable[3]),
    .bist_en(bist_en),
    .bist_addr(lane_bist_addr),
    .bist_we(lane_bist_we),
    .bist_re(lane_bist_re),
    .bist_data(lane_bist_data),
    .bist_expect(lane_bist_expect),
    .bist_clear(lane_bist_clear),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .dump_valid(lane_dump_valid[3]),
    .dump_channel(lane_dump_channel[15:12]),
    .dump_beat(lane_dump_beat[7:6]),
    .dump_data(lane_dump_data[255:192]),
    .bist_fail(lane_fail[7:6]),
    .stat_block_cycles(lane_block_cycles[31:24]),
    .stat_overrun(lane_overrun[3]),
    .scan_out(lane_scan_out_unused[3])
  );

  // one register stage from the lanes to the engine
  dump_stage u_dump_stage (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .scan_en(scan_en),
    .lane_valid(lane_dump_valid),
    .lane_channel(lane_dump_channel),
    .lane_beat(lane_dump_beat),
    .lane_data(lane_dump_data),
    .dump_valid(dump_valid),
    .dump_channel(dump_channel),
    .dump_beat(dump_beat),
    .dump_data(dump_data)
  );

  // vector engine
  vector_engine u_vector_engine (
    .clk(core_clk),
    .rst_n(track_rst_n),
    .scan_en(scan_en),
    .blk_issue(issue),
    .blk_first(issue_first),
    .blk_last(issue_last),
    .blk_apply(issue_apply),
    .blk_enable(eff_enable),
    .epoch_blocks(epoch_length),
    .lane_dump_valid(dump_valid),
    .lane_dump_channel(dump_channel),
    .lane_dump_beat(dump_beat),
    .lane_dump_data(dump_data),
    .kc(kc),
    .kf(kf),
    .kcode(kcode),
    .freeze(freeze),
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
    .rate_valid(rate_valid),
    .rate_lane(rate_lane),
    .rate_channel(rate_channel),
    .rate_kind(rate_kind),
    .rate_data(rate_data),
    .host_bank(host_bank),
    .host_epoch(host_epoch),
    .ev_results(ev_results),
    .ev_missed(ev_missed),
    .param_rd(param_rd),
    .param_wr(param_wr),
    .param_addr(param_addr),
    .param_wdata(param_wdata),
    .param_rdata(param_rdata),
    .epoch0_rd(epoch0_rd),
    .epoch0_wr(epoch0_wr),
    .epoch0_addr(epoch0_addr),
    .epoch0_wdata(epoch0_wdata),
    .epoch0_rdata(epoch0_rdata),
    .epoch1_rd(epoch1_rd),
    .epoch1_wr(epoch1_wr),
    .epoch1_addr(epoch1_addr),
    .epoch1_wdata(epoch1_wdata),
    .epoch1_rdata(epoch1_rdata)
  );

  // Top memories. The engine's requests are held off while tracking is
  // halted, which keeps them away from the BIST port as well.
  sram_256x64 u_param_ram (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_req(param_rd && !halt),
    .wr_req(param_wr && !halt),
    .addr(param_addr),
    .wdata(param_wdata),
    .rdata(param_rdata),
    .bist_en(bist_en),
    .bist_rd(mem_rd),
    .bist_wr(mem_wr),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata),
    .bist_rdata(param_bist_rdata)
  );

  sram_256x64 u_epoch_ram0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_req(epoch0_rd && !halt),
    .wr_req(epoch0_wr && !halt),
    .addr(epoch0_addr),
    .wdata(epoch0_wdata),
    .rdata(epoch0_rdata),
    .bist_en(bist_en),
    .bist_rd(mem_rd),
    .bist_wr(mem_wr),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata),
    .bist_rdata(epoch0_bist_rdata)
  );

  sram_256x64 u_epoch_ram1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_req(epoch1_rd && !halt),
    .wr_req(epoch1_wr && !halt),
    .addr(epoch1_addr),
    .wdata(epoch1_wdata),
    .rdata(epoch1_rdata),
    .bist_en(bist_en),
    .bist_rd(mem_rd),
    .bist_wr(mem_wr),
    .bist_addr(mem_addr),
    .bist_wdata(mem_wdata),
    .bist_rdata(epoch1_bist_rdata)
  );

  // SPI port and register file
  spi_port u_spi_port (
    .clk(spi_root),
    .rst_n(spi_rst_n),
    .frame_rst_n(frame_rst_n),
    .scan_en(scan_en),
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
    .scan_en(scan_en),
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
    .ev_overrun(overrun_event),
    .overrun_count(overrun_count),
    .overrun_index(overrun_index),
    .blk_issue(issue),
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

  // memory BIST
  mbist_ctrl u_mbist_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .done_event(bist_done_event),
    .fail_map(bist_fail_map),
    .bist_en(bist_en),
    .mem_rd(mem_rd),
    .mem_wr(mem_wr),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .param_rdata(param_bist_rdata),
    .epoch0_rdata(epoch0_bist_rdata),
    .epoch1_rdata(epoch1_bist_rdata),
    .lane_addr(lane_bist_addr),
    .lane_we(lane_bist_we),
    .lane_re(lane_bist_re),
    .lane_data(lane_bist_data),
    .lane_expect(lane_bist_expect),
    .lane_clear(lane_bist_clear),
    .lane_fail(lane_fail)
  );

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
