// Chip top with pad ring

module osoyoos_corr (
  input  wire       CORE_CLK,
  input  wire       RST_N,
  input  wire       SAMPLE_CLK,
  input  wire [1:0] I,
  input  wire [1:0] Q,
  input  wire       SCLK,
  input  wire       CS_N,
  input  wire       MOSI,
  output wire       MISO,
  output wire       IRQ,
  output wire       EPOCH,
  input  wire       TEST_MODE,
  input  wire       SCAN_EN,
  input  wire [3:0] SCAN_IN,
  output wire [3:0] SCAN_OUT,
  output wire       BIST_DONE
);

  wire core_clk_pad;
  wire rst_n_pad;
  wire sample_clk_pad;
  wire i_1_pad;
  wire i_0_pad;
  wire q_1_pad;
  wire q_0_pad;
  wire sclk_pad;
  wire cs_n_pad;
  wire mosi_pad;
  wire test_mode_pad;
  wire scan_en_pad;
  wire scan_in_0_pad;
  wire scan_in_1_pad;
  wire scan_in_2_pad;
  wire scan_in_3_pad;
  logic core_clk_c;
  logic rst_n_c;
  logic sample_clk_c;
  logic i_1_c;
  logic i_0_c;
  logic q_1_c;
  logic q_0_c;
  logic sclk_c;
  logic cs_n_c;
  logic mosi_c;
  logic test_mode_c;
  logic scan_en_c;
  logic scan_in_0_c;
  logic scan_in_1_c;
  logic scan_in_2_c;
  logic scan_in_3_c;
  logic miso_c;
  logic irq_c;
  logic epoch_c;
  logic bist_done_c;
  logic scan_out_0_c;
  logic scan_out_1_c;
  logic scan_out_2_c;
  logic scan_out_3_c;

  // Input pins reach the pad cells through plain nets, because the cells
  // declare their pad pins as inout.
  assign core_clk_pad = CORE_CLK;
  assign rst_n_pad = RST_N;
  assign sample_clk_pad = SAMPLE_CLK;
  assign i_1_pad = I[1];
  assign i_0_pad = I[0];
  assign q_1_pad = Q[1];
  assign q_0_pad = Q[0];
  assign sclk_pad = SCLK;
  assign cs_n_pad = CS_N;
  assign mosi_pad = MOSI;
  assign test_mode_pad = TEST_MODE;
  assign scan_en_pad = SCAN_EN;
  assign scan_in_0_pad = SCAN_IN[0];
  assign scan_in_1_pad = SCAN_IN[1];
  assign scan_in_2_pad = SCAN_IN[2];
  assign scan_in_3_pad = SCAN_IN[3];

  // The pad supply pins are left open here and joined to the ring by the
  // power grid's global connections.
  /* verilator lint_off PINCONNECTEMPTY */

  // input pads
  sg13g2_IOPadIn u_pad_CORE_CLK (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(core_clk_pad),
    .p2c(core_clk_c)
  );

  sg13g2_IOPadIn u_pad_RST_N (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(rst_n_pad),
    .p2c(rst_n_c)
  );

  sg13g2_IOPadIn u_pad_SAMPLE_CLK (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(sample_clk_pad),
    .p2c(sample_clk_c)
  );

  sg13g2_IOPadIn u_pad_I_1 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(i_1_pad),
    .p2c(i_1_c)
  );

  sg13g2_IOPadIn u_pad_I_0 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(i_0_pad),
    .p2c(i_0_c)
  );

  sg13g2_IOPadIn u_pad_Q_1 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(q_1_pad),
    .p2c(q_1_c)
  );

  sg13g2_IOPadIn u_pad_Q_0 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(q_0_pad),
    .p2c(q_0_c)
  );

  sg13g2_IOPadIn u_pad_SCLK (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(sclk_pad),
    .p2c(sclk_c)
  );

  sg13g2_IOPadIn u_pad_CS_N (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(cs_n_pad),
    .p2c(cs_n_c)
  );

  sg13g2_IOPadIn u_pad_MOSI (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(mosi_pad),
    .p2c(mosi_c)
  );

  sg13g2_IOPadIn u_pad_TEST_MODE (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(test_mode_pad),
    .p2c(test_mode_c)
  );

  sg13g2_IOPadIn u_pad_SCAN_EN (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(scan_en_pad),
    .p2c(scan_en_c)
  );

  sg13g2_IOPadIn u_pad_SCAN_IN_0 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(scan_in_0_pad),
    .p2c(scan_in_0_c)
  );

  sg13g2_IOPadIn u_pad_SCAN_IN_1 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(scan_in_1_pad),
    .p2c(scan_in_1_c)
  );

  sg13g2_IOPadIn u_pad_SCAN_IN_2 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(scan_in_2_pad),
    .p2c(scan_in_2_c)
  );

  sg13g2_IOPadIn u_pad_SCAN_IN_3 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(scan_in_3_pad),
    .p2c(scan_in_3_c)
  );

  // output pads
  sg13g2_IOPadOut16mA u_pad_MISO (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(MISO),
    .c2p(miso_c)
  );

  sg13g2_IOPadOut16mA u_pad_IRQ (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(IRQ),
    .c2p(irq_c)
  );

  sg13g2_IOPadOut16mA u_pad_EPOCH (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(EPOCH),
    .c2p(epoch_c)
  );

  sg13g2_IOPadOut16mA u_pad_BIST_DONE (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(BIST_DONE),
    .c2p(bist_done_c)
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_0 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(SCAN_OUT[0]),
    .c2p(scan_out_0_c)
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_1 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(SCAN_OUT[1]),
    .c2p(scan_out_1_c)
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_2 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(SCAN_OUT[2]),
    .c2p(scan_out_2_c)
  );

  sg13g2_IOPadOut16mA u_pad_SCAN_OUT_3 (
    .iovdd(),
    .iovss(),
    .vdd(),
    .vss(),
    .pad(SCAN_OUT[3]),
    .c2p(scan_out_3_c)
  );

  // supply pads, joined by the power grid
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_6 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_7 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_8 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_9 (.iovdd(), .iovss(), .vdd(), .vss());

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_6 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_7 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_8 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadVss u_pad_vss_9 (.iovdd(), .iovss(), .vdd(), .vss());

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 (.iovdd(), .iovss(), .vdd(), .vss());

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 (.iovdd(), .iovss(), .vdd(), .vss());
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 (.iovdd(), .iovss(), .vdd(), .vss());

  /* verilator lint_on PINCONNECTEMPTY */

  // core
  corr_core u_core (
    .core_clk(core_clk_c),
    .rst_n(rst_n_c),
    .sample_clk(sample_clk_c),
    .i({i_1_c, i_0_c}),
    .q({q_1_c, q_0_c}),
    .sclk(sclk_c),
    .cs_n(cs_n_c),
    .mosi(mosi_c),
    .miso(miso_c),
    .irq(irq_c),
    .epoch(epoch_c),
    .test_mode(test_mode_c),
    .scan_en(scan_en_c),
    .scan_in({scan_in_3_c, scan_in_2_c, scan_in_1_c, scan_in_0_c}),
    .scan_out({scan_out_3_c, scan_out_2_c, scan_out_1_c, scan_out_0_c}),
    .bist_done(bist_done_c)
  );

endmodule
