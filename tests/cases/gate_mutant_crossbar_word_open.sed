# sge_crossbar.sv
s/\.enable      (word_select_valid\[row\] | clear)/.enable      ((row == 3) | word_select_valid[row] | clear)/
