fourstate_pkg.sv
fourstate_lane.sv
