# Stand-in databases for make check-start-hashes' content cases: three real
# databases of one cell. same.odb is base.odb with a property on the block,
# which DEF does not hold (the bytes differ, the DEF does not); moved.odb has
# the cell 0.216 um further east (the DEF differs). OUT names the folder;
# FLOW_HOME gives the ASAP7 platform's LEF files.
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip blk]
$block setDieArea [odb::new_Rect 0 0 10800 10800]
set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] u_inv]
$inst setLocation 2160 2160
$inst setPlacementStatus PLACED
write_db $::env(OUT)/base.odb
odb::dbIntProperty_create $block stand_in 1
write_db $::env(OUT)/same.odb
$inst setLocation 2376 2160
write_db $::env(OUT)/moved.odb
puts "make_databases: base.odb, same.odb and moved.odb in $::env(OUT)"
