source $::env(PROJECT_ROOT)/flow/setup.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# macro columns
# two columns of five face each other across the spine, centered in the write-buffer band: the west column
# mirrored with its pins east, the east column unmirrored with its pins west
set macros [floorplan_macros]
set master [[lindex $macros 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# a step of eight rows keeps each macro on a row and its M4 pins on their 48 nm tracks
set step [expr {8 * $row_height}]
set pitch [expr {int(ceil(double($macro_height) / $row_height)) * $row_height}]
set column_height [expr {4 * $pitch + $macro_height}]
set bottom [expr {[$core yMin] + (([$core dy] - $column_height) / 2 / $step) * $step}]

set middle [lindex [floorplan_buffer_band] 1]
set spine [dbu $::floorplan_spine]
set west_x [expr {(($middle - $spine / 2 - $macro_width - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
set east_x [expr {[$core xMin] + int(ceil(double($west_x + $macro_width + $spine - [$core xMin]) / $site_width)) * $site_width}]

foreach inst $macros index {0 1 2 3 4 5 6 7 8 9} {
  set y [expr {$bottom + ($index % 5) * $pitch}]
  if {$index < 5} {
    place_macro -macro_name [$inst getName] -location [list [microns $west_x] [microns $y]] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [microns $east_x] [microns $y]] -orientation R0 -exact
  }
}

set faults [floorplan_macro_faults]
foreach fault $faults {
  puts "macro: $fault"
}
if {[llength $faults]} {
  utl::error FLW 940 "[llength $faults] macro placement faults"
}

# pass-through rows
# stage one sits in rows along the south edge and stage two along the north edge, both under the codec's
# width, so that the bus crosses the codec once between them
lassign [lrange [floorplan_bands] 1 2] codec_west codec_east
set stage_one [get_cells -of_objects [get_fanout -from [get_ports pt_in*] -endpoints_only -flat]]
set stage_two [get_cells -of_objects [get_fanin -to [get_ports pt_out*] -startpoints_only -flat]]
set region_west [expr {[$core xMin] + int(ceil(double([dbu $codec_west] - [$core xMin]) / $site_width)) * $site_width}]
set region_east [expr {[$core xMin] + (([dbu $codec_east] - [$core xMin]) / $site_width) * $site_width}]
foreach name {pt_stage_one pt_stage_two} cells [list $stage_one $stage_two] {
  if {[llength $cells] != 288} {
    utl::error FLW 941 "$name has [llength $cells] registers, 288 expected"
  }

  # rows for the registers at half density
  set length 0
  foreach cell $cells {
    incr length [[[sta::sta_to_db_inst $cell] getMaster] getWidth]
  }
  set rows [expr {int(ceil(2.0 * $length / ($region_east - $region_west)))}]
  if {$name eq "pt_stage_one"} {
    set region_bottom [$core yMin]
    set region_top [expr {[$core yMin] + $rows * $row_height}]
  } else {
    set region_top [expr {[$core yMin] + ([$core dy] / $row_height) * $row_height}]
    set region_bottom [expr {$region_top - $rows * $row_height}]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $region_west $region_bottom $region_east $region_top
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  utl::info FLW 942 [format "%s: %d registers in %d rows from %.2f to %.2f um" $name [llength $cells] $rows \
    [microns $region_bottom] [microns $region_top]]
}
