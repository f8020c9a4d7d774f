# sge_ingress.sv
s/\.enable      (job_start | (gradient_done \& number_last) | clear)/.enable      (1'b1)/
