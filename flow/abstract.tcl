source flow/load.tcl

read_db $stage_dir/final.odb

# The floorplan's obstructions over the reserved M7 tracks are the block's own, and are left out of
# the abstract, which then marks the block's M7 tracks alone.
foreach obstruction [[block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $::env(VIEW_DIR)/$design.lef
