# Release 1.0's routed top as a database for the sign-off's frozen check of release 1.1:
# the released top DEF read with the released partition's abstract. The check takes a
# start DEF equal to the final DEF for a mistake, and it reads no database of the
# router's newer schema, so this one is written by the open OpenROAD.
foreach lef $::env(RELEASE_LEFS) {
  read_lef $lef
}
read_def $::env(RELEASE_DEF)
write_db $::env(RELEASE_DB)
puts "release: [llength [[ord::get_db_block] getInsts]] instances from $::env(RELEASE_DEF)"
