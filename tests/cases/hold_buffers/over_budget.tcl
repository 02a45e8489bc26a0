# expect: hold cells take
# twelve thousand extra delay cells, about a tenth of the standard-cell area
set extra_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
for {set index 0} {$index < 12000} {incr index} {
  odb::dbInst_create $block $extra_master extra_hold_$index
}
