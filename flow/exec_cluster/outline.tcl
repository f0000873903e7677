set db [ord::get_db]
set partition [$db findMaster exec_partition]
set staging [$db findMaster fakeram7_64x256]
if {$partition eq "NULL" || $staging eq "NULL"} {
  error "outline: the partition abstract and the staging macro must be loaded"
}
set to_um [expr {1.0 / [[$db getTech] getDbUnitsPerMicron]}]
set ::partition_width [expr {[$partition getWidth] * $to_um}]
set ::partition_height [expr {[$partition getHeight] * $to_um}]

# The core keeps 20 sites to every edge of the die. That keeps rails and straps off the port pins, and the partitions
# stand in the core.
set site_width 0.054
set row_height 0.270
set ::core_margin [expr {20 * $site_width}]

# The spine is as tall as a staging macro with a 4 um routing channel above and below it. A 2 um plain channel in
# front of each partition's pin edge separates it from the partitions.
set spine [expr {[$staging getHeight] * $to_um + 2 * 4.0}]
set side_channel 2.0
set height [expr {2 * $::partition_height + $spine + 2 * $side_channel + 2 * $::core_margin}]
set height [expr {ceil($height / $row_height - 0.001) * $row_height}]
set ::spine_low [expr {$::core_margin + $::partition_height + $side_channel}]
set ::spine_high [expr {$height - $::spine_low}]

# The width follows from the 1.1:1 ratio, and what it leaves beside two partitions is the centre channel. A plain
# channel may be at most 12 um wide, so a partition too tall for the ratio gives a narrower outline instead.
set width [expr {round(1.1 * $height / $site_width) * $site_width}]
set widest [expr {floor((2 * $::partition_width + 12.0 + 2 * $::core_margin) / $site_width) * $site_width}]
if {$width > $widest} {
  utl::warn FLW 901 [format "outline: a 1.1:1 outline needs a %.2f um centre channel, so the ratio is %.3f" \
    [expr {$width - 2 * $::partition_width - 2 * $::core_margin}] [expr {$widest / $height}]]
  set width $widest
}
set channel [expr {$width - 2 * $::partition_width - 2 * $::core_margin}]
if {$channel < 2.0} {
  error "outline: the centre channel would be [format %.2f $channel] um wide"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::core_margin $::core_margin [expr {$width - $::core_margin}] \
  [expr {$height - $::core_margin}]]
puts [format "outline: die %.3f x %.3f um, spine %.2f um from y %.2f, centre channel %.2f um" \
  $width $height $spine $::spine_low $channel]
