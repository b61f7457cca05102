# Layout picture

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# picture scale
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set image_width 1000
set microns_per_pixel [expr {($die_right - $die_left) / $image_width}]

# label sizes, in points and in microns at the picture's scale
set font_size 9
set character_width [expr {0.8 * $font_size * $microns_per_pixel}]
set line_height [expr {1.6 * $font_size * $microns_per_pixel}]
set margin [expr {2 * $line_height}]

# macro labels
# A name that is wider than its macro goes into a key below the die, and the macro carries its number.
set inside_labels {}
set key_labels {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name "[string map {\\ {}} [$inst getName]] ([$master getName])"
    if {[string length $name] * $character_width < [ord::dbu_to_microns [$box getDX]]} {
        lappend inside_labels [list $x $y $name]
    } else {
        lappend key_labels [list $x $y $name]
    }
}
set key_labels [lsort -real -index 0 $key_labels]

# key layout, in as many columns below the die as its longest line allows
set key_length 0
foreach label $key_labels {
    set key_length [expr {max($key_length, [string length [lindex $label 2]] + 4)}]
}
set key_columns 1
if {$key_length > 0} {
    set key_columns [expr {max(1, int(($die_right - $die_left) / ($key_length * $character_width)))}]
}
set key_rows [expr {([llength $key_labels] + $key_columns - 1) / $key_columns}]
set key_top [expr {$die_bottom - $margin}]
set picture_bottom [expr {$key_top - $key_rows * $line_height - $margin}]

# Remove the old picture first, because the GUI only warns where it can't write one.
file delete -force $::env(IMAGE)

gui::show {
    # floorplan view: cell and macro outlines, pins, no wires
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Background" color white

    # names and numbers
    set number 0
    foreach label $inside_labels {
        lassign $label x y name
        gui::add_label $x $y $name center black $font_size
    }
    foreach label $key_labels {
        lassign $label x y name
        incr number
        gui::add_label $x $y $number center black $font_size
        set column [expr {($number - 1) / $key_rows}]
        set row [expr {($number - 1) % $key_rows}]
        set key_x [expr {$die_left + $column * ($die_right - $die_left) / $key_columns}]
        set key_y [expr {$key_top - $row * $line_height}]
        gui::add_label $key_x $key_y "$number  $name" {top left} black $font_size
    }

    save_image -area [list [expr {$die_left - $margin}] $picture_bottom [expr {$die_right + $margin}] [expr {$die_top + $margin}]] \
        -width $image_width $::env(IMAGE)
} false

if {![file exists $::env(IMAGE)]} {
    error "picture: nothing written to $::env(IMAGE)"
}
puts "picture: $::env(LEVEL) written to $::env(IMAGE)"
