// SPI port as the register file reads it

module unit_21 (
  input  logic        rst_n,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        req_toggle,
  output logic        req_write_read,
  output logic [15:0] req_addr,
  output logic [63:0] req_data,
  input  logic        rsp_toggle,
  input  logic [63:0] rsp_data
);

  logic spi_rst_n;
  logic frame_rst_n;
  logic req_write;
  logic moved_q;

  // resets as in the core, out of test mode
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

  // RST_N does not clear the frame logic, so the host holds CS_N high
  // whenever RST_N is low.
  always @* if (!rst_n) assume (cs_n);

  // note a request toggle since the reset
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
    end else if (req_toggle) begin
      moved_q <= 1'b1;
    end
  end

  // The register file reads req_write only after a request since the reset
  // (proved with unit_21_take.sv), so compare it from then on.
`ifdef WHOLE_PORT
  assign req_write_read = req_write;
`else
  assign req_write_read = (moved_q || req_toggle) ? req_write : 1'b0;
`endif

endmodule
