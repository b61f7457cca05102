# Layout picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Leave the supply grid out, which would cover the rest at this scale.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width 800 $::env(IMAGE)
