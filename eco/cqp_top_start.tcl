# Top ECO, first session: release 1.0's routed top read again with the patched partition's abstract
source flow/lib/common.tcl

set start_def [env_or START_DEF build/cqp_top/layout/final.def]
set part_lef [env_or PART_VIEWS build/eco/cqp_part/views]/cqp_part.lef

read_kit_lefs {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef $part_lef
read_def $start_def
write_db [layout_dir]/start.odb
puts "eco: [llength [[ord::get_db_block] getInsts]] instances read from $start_def with $part_lef"
