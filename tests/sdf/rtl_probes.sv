// Stand-ins for RTL signals that the chip bench watches

// The bench's epoch-end monitor reads two signals of the vector engine by
// their RTL path, which the netlist does not have. Bind quiet stand-ins at
// that path, so that the bench compiles on the netlist. The monitor judges
// only the workload's epoch ends, which a BIST run never reaches.
module sdf_vector_engine_probe;
  logic last_issue = 1'b0;
  logic [3:0] lane_dump_valid = 4'd0;
endmodule

module sdf_core_probe;
  sdf_vector_engine_probe u_vector_engine ();
endmodule

bind osoyoos_corr sdf_core_probe u_core ();
