# sge_crossbar.sv
s/\.enable      (word_select_valid\[row\] | clear)/.enable      (word_select_valid[row])/
