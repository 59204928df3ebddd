s/^ sg13g2_buf_[0-9]* clkbuf_0_clk (/ sg13g2_dlygate4sd3_1 clkbuf_0_clk (/
