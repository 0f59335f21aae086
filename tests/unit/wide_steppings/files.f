-f ${WIDE_STEPPING_LIST}
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x32.v
tb/models/INVx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/models/TIEHIx1_ASAP7_75t_L.v
tb/models/TIELOx1_ASAP7_75t_L.v
tests/unit/wide_steppings/tb_efu_wide_steppings.sv
