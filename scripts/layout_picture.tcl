# PNG of a placed or routed level, from its DEF
# PICTURE_DEF, PICTURE_LEFS (technology LEF first), PICTURE_OUT, PICTURE_WIDTH (pixels, default 900)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set resolution [expr {double([$die dx]) / $microns / $width}]
# The top's mesh on M8 and M9 covers all below it, so it is taken out of this session's copy
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
save_image -resolution $resolution $::env(PICTURE_OUT)
if {![file exists $::env(PICTURE_OUT)]} {
    error "no picture written to $::env(PICTURE_OUT)"
}
