# ------------------------------------------------------------------------------
# picture.tcl : layout, congestion and spare pictures from a DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

set stage $::env(STAGE)
set view  $::env(VIEW)
set image $results/$::env(IMAGE)
if {[info exists ::env(IMAGE_PATH)]} {
    set image $::env(IMAGE_PATH)
}
set image [file normalize $image]

# um per pixel
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}

read_physical
read_def $results/$stage.def

set die  [[ord::get_db_block] getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Rows/*" visible false

switch $view {
    placement {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    routing {
        gui::set_display_controls "Instances/Physical/*" visible false
    }
    congestion {
        # A global route in OpenROAD takes many times the router's time on the top, so
        # the map is the placement's wire estimate, with the router's overflow marked.
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        gui::set_heatmap RUDY ShowLegend 1
        gui::set_heatmap RUDY rebuild
        if {[file exists $results/congestion.rpt] && [file size $results/congestion.rpt]} {
            set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Overflow $results/congestion.rpt]
            gui::select_marker_category $overflow
        }
    }
    spares {
        # The spare clusters highlighted among the placed cells, without wires.
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Nets/*" visible false
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match spare_* [$inst getName]]} {
                select -type Inst -name [$inst getName] -highlight 0
            }
        }
    }
}

save_image -area $area -resolution $resolution $image
