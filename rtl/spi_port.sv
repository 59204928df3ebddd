// SPI mode 0 frame logic

module spi_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        scan_en,
  input  logic        mosi,
  output logic        miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [63:0] req_data,
  input  logic        rsp_toggle,
  input  logic [63:0] rsp_data
);

  localparam logic [7:0] CMD_WRITE = 8'h00;
  localparam logic [7:0] CMD_READ = 8'h80;

  logic [6:0]  count_q;
  logic [63:0] shift_q;
  logic [63:0] shift_next;
  logic        is_read_q;
  logic        is_write_q;
  logic        command_bit;
  logic        address_bit;
  logic        turn_bit;
  logic        data_bit;
  logic        rsp_sync;
  logic        rsp_seen_q;
  logic        rsp_arrived;
  logic        toggle_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [63:0] data_q;
  logic        out_next;
  logic        out_q;
  logic        miso_q;
  logic        addr_clk;
  logic        data_clk;

  // name the edge that takes each field's last bit
  assign command_bit = (count_q == 7'd7);
  assign address_bit = (count_q == 7'd23);
  assign turn_bit = (count_q == 7'd55);
  assign data_bit = (count_q == 7'd87);

  assign shift_next = {shift_q[62:0], mosi};

  // count the bits of the frame, stop at the last code
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count_q <= '0;
    end else if (count_q != 7'd127) begin
      count_q <= count_q + 7'd1;
    end
  end

  // decode the command
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      is_read_q <= 1'b0;
      is_write_q <= 1'b0;
    end else if (command_bit) begin
      is_read_q <= (shift_next[7:0] == CMD_READ);
      is_write_q <= (shift_next[7:0] == CMD_WRITE);
    end
  end

  // synchronize the response toggle
  sync_2ff u_rsp_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rsp_toggle),
    .q(rsp_sync)
  );

  assign rsp_arrived = (rsp_sync != rsp_seen_q);

  // Take the response state at the request and at the turn-around, so that
  // a response that came too late for one frame is never shifted out in
  // the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_seen_q <= 1'b0;
    end else if (is_read_q && (address_bit || turn_bit)) begin
      rsp_seen_q <= rsp_sync;
    end
  end

  // Shift MOSI in, and in a read frame load the response at the 56th edge
  // and shift zeros in behind it.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_q <= '0;
    end else if (is_read_q && turn_bit) begin
      shift_q <= rsp_arrived ? rsp_data : 64'd0;
    end else if (is_read_q && (count_q > 7'd55)) begin
      shift_q <= {shift_q[62:0], 1'b0};
    end else begin
      shift_q <= shift_next;
    end
  end

  // hold the request for the core
  clock_gate u_addr_gate (
    .clk(clk),
    .enable(address_bit && (is_read_q || is_write_q)),
    .test_enable(scan_en),
    .gclk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= shift_next[15:0];
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(data_bit && is_write_q),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= shift_next;
  end

  // raise the request, reads at the 24th edge and writes at the 88th
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
      write_q <= 1'b0;
    end else if (address_bit && is_read_q) begin
      toggle_q <= ~toggle_q;
      write_q <= 1'b0;
    end else if (data_bit && is_write_q) begin
      toggle_q <= ~toggle_q;
      write_q <= 1'b1;
    end
  end

  // form the next MISO bit at the rising edge
  assign out_next = is_read_q && ((turn_bit && rsp_arrived && rsp_data[63]) || ((count_q > 7'd55) && shift_q[62]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= 1'b0;
    end else begin
      out_q <= out_next;
    end
  end

  // CS_N resets none of the MISO path, so that its late release (20 ns after
  // a rising edge) is never timed against the falling edge that follows.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= out_q;
    end
  end

  assign miso = miso_q;
  assign req_toggle = toggle_q;
  assign req_write = write_q;
  assign req_addr = addr_q;
  assign req_data = data_q;

endmodule
