# Start of a frozen check: a level's routed DEF read again with the abstracts of its cells, written as a database.
# The top reads the partition's abstract that it is given; START_LEVEL=cqp_part reads a partition.
source flow/lib/common.tcl

set start_def [env_or START_DEF build/cqp_top/layout/final.def]
set part_lef [env_or PART_VIEWS build/cqp_part/views]/cqp_part.lef

if {[env_or START_LEVEL cqp_top] eq "cqp_part"} {
  read_kit_lefs {RM_IHPSG13_2P_256x32_c2_bm_bist}
  set abstracts ""
} else {
  read_kit_lefs {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  read_lef $part_lef
  set abstracts " with $part_lef"
}
read_def $start_def
write_db [layout_dir]/start.odb
puts "eco: [llength [[ord::get_db_block] getInsts]] instances read from $start_def$abstracts"
