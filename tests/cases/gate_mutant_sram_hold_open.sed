# sge_sram_1rw.sv
s/\.enable      (read_done | clear)/.enable      ((BITS == 128) | read_done | clear)/
