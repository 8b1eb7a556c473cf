# Picture of a saved stage, drawn from its DEF: cells, macros, pins and the top supply straps

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  if {[file exists $lef]} {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal2} {
  lappend options -display_option [list Layers/$layer false]
}
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
