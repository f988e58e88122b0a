# Usage: openroad -no_init -exit scripts/picture.tcl with PICTURE_DB and PICTURE_PNG set,
# and QT_QPA_PLATFORM=offscreen. PICTURE_ROUTING=1 also draws the signal wires.
read_db $::env(PICTURE_DB)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 800}]
set ::picture_resolution [expr {$height / double($pixels)}]
set ::picture_file $::env(PICTURE_PNG)
set ::picture_routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]

# The view is drawn by the GUI, which runs the commands given to it off screen.
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    if {!$::picture_routing} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::picture_resolution $::picture_file
} false
