# sge_mask_compress.sv
s/\.enable      ((half_ready \& emit) | clear)/.enable      (1'b1)/
