source flow/load.tcl

set stage place_detail
if {[info exists ::env(PICTURE_STAGE)]} { set stage $::env(PICTURE_STAGE) }
foreach lef [read_list $kit_dir/lef.list] {
    read_lef $lef
}
read_def $stage_dir/$stage.def

# The upper mesh and the reserved M7 tracks cover everything below them, so they are left out of
# the picture, and only of the picture.
foreach obstruction [[block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M8 M9}} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
}
save_image -resolution 0.25 $stage_dir/$stage.png
