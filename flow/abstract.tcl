source flow/load.tcl

read_db $stage_dir/final.odb

# Every obstruction up to the reserved layer is redrawn from the die and the pins afterwards
# (scripts/abstract_tracks.py), so the writer's shapes there, the floorplan's own on the reserved
# tracks among them, do not reach the abstract.
write_abstract_lef $::env(VIEW_DIR)/$design.lef
