rtl/rotation_lane.sv
tests/unit/rotation_lane_tb.sv
