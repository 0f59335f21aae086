+incdir+../../../rtl
../../../tb/models/ICGx2_ASAP7_75t_L.v
../../../rtl/efu_clock_gate.v
../../../rtl/efu_recon_lzc.v
../../../rtl/efu_recon_side.v
../../../rtl/efu_recon_sum.v
../../../rtl/efu_recon_norm.v
../../../rtl/efu_recon.v
tb_recon.v
