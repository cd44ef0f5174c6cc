read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set block [odb::dbBlock_create $chip empty]
$block setDieArea [odb::Rect [list 0 0 10000 10000]]
$block setCoreArea [odb::Rect [list 1080 2160 8920 7840]]
write_db $::env(ODB)
