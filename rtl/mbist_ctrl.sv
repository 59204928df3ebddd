// March C- memory BIST controller

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        done_event,
  output logic [10:0] fail_map,

  // top memories
  output logic        bist_en,
  output logic        mem_rd,
  output logic        mem_wr,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] param_rdata,
  input  logic [63:0] epoch0_rdata,
  input  logic [63:0] epoch1_rdata,

  // lane collars
  output logic [5:0]  lane_addr,
  output logic        lane_we,
  output logic        lane_re,
  output logic        lane_data,
  output logic        lane_expect,
  output logic        lane_clear,
  input  logic [7:0]  lane_fail
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state_q;
  logic [2:0]  wait_q;
  logic [2:0]  element_q;
  logic [7:0]  addr_q;
  logic        phase_q;
  logic        step;
  logic        two_ops;
  logic        down;
  logic        op_read;
  logic        op_write;
  logic        element_end;
  logic        address_end;
  logic        read_value;
  logic        write_value;

  logic        bist_en_q;
  logic        op_rd_q;
  logic        op_wr_q;
  logic [7:0]  op_addr_q;
  logic        data_q;
  logic        expect_q;
  logic        lane_we_q;
  logic        lane_re_q;
  logic        lane_clear_q;
  logic        op_clk;

  logic        rd_d1_q;
  logic        rd_d2_q;
  logic        expect_d1_q;
  logic        expect_d2_q;
  logic [2:0]  mismatch;
  logic [2:0]  fail_q;
  logic        running_q;
  logic        done_q;
  logic        done_event_q;
  logic [10:0] map_q;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);

  assign step = (state_q == RUN);
  assign op_read = step && (element_q != 3'd0) && !phase_q;
  assign op_write = step && ((element_q == 3'd0) || phase_q);
  assign address_end = !two_ops || phase_q;
  assign element_end = address_end && (addr_q == (down ? 8'd0 : 8'd255));

  // sequence the run, one operation a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      element_q <= '0;
      addr_q <= '0;
      phase_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= RUN;
            element_q <= '0;
            addr_q <= '0;
            phase_q <= 1'b0;
          end
        end
        RUN: begin
          if (!address_end) begin
            phase_q <= 1'b1;
          end else if (!element_end) begin
            phase_q <= 1'b0;
            addr_q <= down ? addr_q - 8'd1 : addr_q + 8'd1;
          end else if (element_q == LAST_ELEMENT) begin
            state_q <= FLUSH;
            wait_q <= 3'd7;
          end else begin
            phase_q <= 1'b0;
            element_q <= element_q + 3'd1;
            addr_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? 8'd255 : 8'd0;
          end
        end
        // wait for the collars' last compares
        FLUSH: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd0) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // register the operation for the memories and the collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      op_rd_q <= 1'b0;
      op_wr_q <= 1'b0;
      lane_we_q <= 1'b0;
      lane_re_q <= 1'b0;
      lane_clear_q <= 1'b0;
    end else begin
      bist_en_q <= (state_q == RUN) || (state_q == FLUSH);
      op_rd_q <= op_read;
      op_wr_q <= op_write;
      lane_we_q <= op_write && (addr_q[7:6] == 2'd0);
      lane_re_q <= op_read && (addr_q[7:6] == 2'd0);
      lane_clear_q <= start && (state_q == IDLE);
    end
  end

  clock_gate u_op_gate (
    .clk(clk),
    .enable(step),
    .test_enable(scan_en),
    .gclk(op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_addr_q <= '0;
      data_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      op_addr_q <= addr_q;
      data_q <= write_value;
      expect_q <= read_value;
    end
  end

  // compare the top memories after their read registers
  assign mismatch[0] = |(param_rdata ^ {64{expect_d2_q}});
  assign mismatch[1] = |(epoch0_rdata ^ {64{expect_d2_q}});
  assign mismatch[2] = |(epoch1_rdata ^ {64{expect_d2_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_d1_q <= 1'b0;
      rd_d2_q <= 1'b0;
      expect_d1_q <= 1'b0;
      expect_d2_q <= 1'b0;
      fail_q <= '0;
    end else begin
      rd_d1_q <= op_rd_q;
      rd_d2_q <= rd_d1_q;
      expect_d1_q <= expect_q;
      expect_d2_q <= expect_d1_q;
      if (start && (state_q == IDLE)) begin
        fail_q <= '0;
      end else if (rd_d2_q) begin
        fail_q <= fail_q | mismatch;
      end
    end
  end

  // report the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      done_event_q <= 1'b0;
      map_q <= '0;
    end else begin
      done_event_q <= 1'b0;
      if (start && (state_q == IDLE)) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
        map_q <= '0;
      end else if ((state_q == FLUSH) && (wait_q == 3'd0)) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
        done_event_q <= 1'b1;
        map_q <= {fail_q[2], fail_q[1], fail_q[0], lane_fail};
      end
    end
  end

  assign running = running_q;
  assign done = done_q;
  assign done_event = done_event_q;
  assign fail_map = map_q;

  assign bist_en = bist_en_q;
  assign mem_rd = op_rd_q;
  assign mem_wr = op_wr_q;
  assign mem_addr = op_addr_q;
  assign mem_wdata = {64{data_q}};

  assign lane_addr = op_addr_q[5:0];
  assign lane_we = lane_we_q;
  assign lane_re = lane_re_q;
  assign lane_data = data_q;
  assign lane_expect = expect_q;
  assign lane_clear = lane_clear_q;

  // one operation a cycle, only while the memories are taken
  assert property (@(posedge clk) disable iff (!rst_n) !(op_rd_q && op_wr_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(op_rd_q || op_wr_q) || bist_en_q);

endmodule
