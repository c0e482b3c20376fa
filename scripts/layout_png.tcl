# Layout picture from DEF

# Needs LAYOUT_LEFS, LAYOUT_DEF and LAYOUT_PNG in the environment, and
# QT_QPA_PLATFORM=offscreen when no display is open.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
puts "layout picture: read $::env(LAYOUT_DEF)"

# Show macros, straps, bands, blockages and pins
# Standard cells and the lower layers are hidden, because at this scale their
# outlines only add noise and make the file several times larger.
set hidden [expr {[info exists ::env(LAYOUT_HIDDEN_LAYERS)] ? $::env(LAYOUT_HIDDEN_LAYERS) : {M1 M2 M3 M4}}]
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Instances/StdCells/* Instances/Physical/* Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1000}]
save_image -width $width {*}$options $::env(LAYOUT_PNG)
puts "layout picture: wrote $::env(LAYOUT_PNG)"
