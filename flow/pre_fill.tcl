# Before fill

# Drop the placement blockages, which were only for the placer, so that fill closes the wells of every row
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
