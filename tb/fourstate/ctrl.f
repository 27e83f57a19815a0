fourstate_pkg.sv
fourstate_ctrl.sv
