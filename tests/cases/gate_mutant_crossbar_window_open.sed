# sge_crossbar.sv
s/\.enable      (byte_shift_valid\[row\] | clear)/.enable      ((row == 1) | byte_shift_valid[row] | clear)/
