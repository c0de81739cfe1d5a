set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def tests/cases/spare_groups.def
[[ord::get_db_block] findInst spare_1_1_flop] setDoNotTouch 1
write_db $::env(SPARES_CASE_DB)
