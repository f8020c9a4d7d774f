# sge_scheduler.sv
s/\.enable      (lane_enable\[stage\]\[row\])/.enable      ((stage == 2 \&\& row == 0) | lane_enable[stage][row])/
