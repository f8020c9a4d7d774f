# sge_scheduler.sv
s/\.enable      (grant\[0\] | clear)/.enable      (1'b1)/
