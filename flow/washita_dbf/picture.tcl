# Outline dump of a top database for picture.py: PICTURE_ODB to PICTURE_DUMP

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

puts $out "die [microns [$block getDieArea]]"

# Cells are tagged by their top-level module, so that groups show apart.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "block [$inst getName] [$master getName] [$inst getOrient] [microns [$inst getBBox]]"
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$inst isPlaced] == 0} continue
    # clock and repair cells carry escaped paths and count with the top
    set group top
    regexp {^([^/\\]+)/} [$inst getName] -> group
    puts $out "cell $group [microns [$inst getBBox]]"
}

# memories inside the partition, in its own coordinates
if {[info exists ::env(PICTURE_PARTITION_ODB)] && $::env(PICTURE_PARTITION_ODB) ne ""} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $::env(PICTURE_PARTITION_ODB)
    set partition [[$partition_db getChip] getBlock]
    puts $out "partition_die [microns [$partition getDieArea]]"
    foreach inst [$partition getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $out "partition_macro [[$inst getMaster] getName] [microns [$inst getBBox]]"
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { puts $out "pin [microns $box]" }
    }
}

foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { puts $out "region [$region getName] [microns $box]" }
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M7 M8 M9}} continue
            puts $out "strap $layer [$net getName] [microns $wire]"
        }
    }
}
close $out
