# Picture of a layout, with a heat map if asked, for run records.
# Run from the project's root in OpenROAD's GUI without a screen:
#   LEVEL=fec_window DEF=... PICTURE=out.png [HEATMAP=rudy|routing] QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/layout_picture.tcl
source flow/settings.tcl
source flow/lefs.tcl
read_def $::env(DEF)

set heatmap [expr {[info exists ::env(HEATMAP)] ? $::env(HEATMAP) : ""}]
gui::set_display_controls "Instances/Physical/*" visible false
switch $heatmap {
  rudy {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_display_controls "Nets/*" visible false
  }
  routing {
    source flow/$::env(LEVEL)/stages.tcl
    set_routing_layers -signal M2-$top_routing_layer
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Nets/*" visible false
  }
}
save_image -width 1600 $::env(PICTURE)
