+incdir+../../../rtl
../../../rtl/efu_clock_gate.v
../../../rtl/efu_reduce_lzc.v
../../../rtl/efu_reduce_const_mul.v
../../../rtl/efu_reduce_rcp_rom.v
../../../rtl/efu_reduce.v
tb_reduce.v
