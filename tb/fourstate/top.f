fourstate_pkg.sv
fourstate_top.sv
