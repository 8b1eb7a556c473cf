# Picture of a saved stage, drawn from its DEF. Unless told otherwise it hides all but cells, macros, pins and TopMetal1.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  if {[file exists $lef]} {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal2}
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set hidden $::env(PICTURE_HIDDEN)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
