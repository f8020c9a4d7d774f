# sge_scheduler.sv
s/\.enable      (lane_enable\[stage\]\[row\])/.enable      ((stage == 3 \&\& row == 2) | lane_enable[stage][row])/
