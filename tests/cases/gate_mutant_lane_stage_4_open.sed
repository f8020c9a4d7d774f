# sge_scheduler.sv
s/\.enable      (lane_enable\[stage\]\[row\])/.enable      ((stage == 4 \&\& row == 3) | lane_enable[stage][row])/
