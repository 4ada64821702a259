# ------------------------------------------------------------------
# isolation_free_operand.sed: merge_lane.sv ramp operands ungated
# ------------------------------------------------------------------

s/always_ff @(posedge stage_clk\[2\])/always_ff @(posedge clk)/
