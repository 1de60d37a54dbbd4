set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

set options {
  {Nets/Power false} {Nets/Ground false} {Instances/Physical/* false} {Misc/Instances/Names true}
}
if {[info exists ::env(CONGESTION_REPORT)]} {
  odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)
  lappend options {Layers/* false} {Nets/* false} {Instances/StdCells/* false}
} else {
  lappend options {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}

# Markers are drawn only by the layout viewer, so the picture is taken from
# inside an offscreen window.
gui::show {
  set category [[[ord::get_db] getChip] findMarkerCategory congestion]
  if {$category ne "NULL"} {
    gui::select_marker_category $category
  }
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) {*}$arguments $::env(IMAGE_OUT)
  exit
} false
