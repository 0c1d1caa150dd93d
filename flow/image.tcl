# Layout picture

# Take the final database once it exists, else the placed one
set database $::env(BUILD_DIR)/final/final.odb
set picture $::env(BUILD_DIR)/reports/final.png
if {![file exists $database]} {
    set database $::env(BUILD_DIR)/place.odb
    set picture $::env(BUILD_DIR)/reports/place.png
}
read_db $database

# Drop the grid in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -resolution 2.5 $picture
puts "image: wrote $picture from $database"
