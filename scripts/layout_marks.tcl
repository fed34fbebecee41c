source [file join [file dirname [info script]] .. flow settings.tcl]

# the display session exits with status 0 whatever happens, so make reads the log
proc marks_failed {message} {
  error "layout_marks: $message"
}

# the display's highlight groups, by colour
set highlight_groups {green 0 yellow 1 cyan 2 magenta 3 red 4 darkgreen 5 darkmagenta 6 blue 7}

proc highlight_group {variable default} {
  global highlight_groups
  set color $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set color $::env($variable)
  }
  if {![dict exists $highlight_groups $color]} {
    marks_failed "$variable is $color, not one of [dict keys $highlight_groups]"
  }
  return [list $color [dict get $highlight_groups $color]]
}

proc read_list {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  if {![file readable $::env($variable)]} {
    marks_failed "$variable names $::env($variable), which cannot be read"
  }
  set handle [open $::env($variable)]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# names in the list carry no DEF escapes, and brackets in a name are never a character class
proc find_objects {objects plain pattern} {
  if {[string match {*[*?]*} $pattern]} {
    set indices [lsearch -all -glob $plain [string map {[ \\[ ] \\]} $pattern]]
  } else {
    set indices [lsearch -all -exact $plain $pattern]
  }
  set found {}
  foreach index $indices {
    lappend found [lindex $objects $index]
  }
  return $found
}

# rulers print their length, so the box is a square glyph of about its font size in pixels
proc draw_box {block names label color pixels_per_micron} {
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name $names {
    set bbox [[$block findInst $name] getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
  }
  set x_min [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
  set x_max [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
  set y_min [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
  set y_max [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
  set x_center [expr {($x_min + $x_max) / 2}]
  set y_center [expr {($y_min + $y_max) / 2}]
  set box_pixels [expr {max(12, round(max($x_max - $x_min, $y_max - $y_min) * $pixels_per_micron) + 10)}]
  gui::add_label $x_center $y_center "\u25a1" center $color $box_pixels
  if {$label ne ""} {
    set label_y [expr {$y_center + 0.5 * $box_pixels / $pixels_per_micron}]
    gui::add_label $x_center $label_y $label "bottom center" $color 12
  }
}

if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the grid hides the cells at this scale, so the picture leaves it out
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }

  # dim the rest
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  # picture area, with room for labels at the edges
  set die [$block getDieArea]
  set margin 40.0
  if {[info exists ::env(MARK_MARGIN)] && $::env(MARK_MARGIN) ne ""} {
    set margin $::env(MARK_MARGIN)
  }
  set width 1000
  if {[info exists ::env(MARK_WIDTH)] && $::env(MARK_WIDTH) ne ""} {
    set width $::env(MARK_WIDTH)
  }
  set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
  set pixels_per_micron [expr {$width / ([lindex $area 2] - [lindex $area 0])}]

  # nets
  lassign [highlight_group MARK_NET_COLOR magenta] net_color net_group
  set net_names {}
  set net_plain {}
  foreach net [$block getNets] {
    lappend net_names [$net getName]
    lappend net_plain [string map {\\ {}} [$net getName]]
  }
  set net_count 0
  foreach pattern [read_list MARK_NETS] {
    set found [find_objects $net_names $net_plain $pattern]
    if {![llength $found]} {
      marks_failed "no net matches $pattern"
    }
    foreach name $found {
      gui::highlight_net $name $net_group
      incr net_count
    }
  }

  # cells, one box for a labelled line and one for every cell of a line without a label
  lassign [highlight_group MARK_CELL_COLOR yellow] cell_color cell_group
  set inst_names {}
  set inst_plain {}
  foreach inst [$block getInsts] {
    lappend inst_names [$inst getName]
    lappend inst_plain [string map {\\ {}} [$inst getName]]
  }
  set cell_count 0
  set box_count 0
  foreach line [read_list MARK_CELLS] {
    set pattern [lindex $line 0]
    set label [lrange $line 1 end]
    set found [find_objects $inst_names $inst_plain $pattern]
    if {![llength $found]} {
      marks_failed "no cell matches $pattern"
    }
    foreach name $found {
      gui::highlight_inst $name $cell_group
      incr cell_count
    }
    if {$label ne ""} {
      draw_box $block $found $label $cell_color $pixels_per_micron
      incr box_count
    } else {
      foreach name $found {
        draw_box $block [list $name] "" $cell_color $pixels_per_micron
        incr box_count
      }
    }
  }

  file delete -force $::env(LAYOUT_IMAGE)
  save_image -area $area -width $width $::env(LAYOUT_IMAGE)
  if {![file exists $::env(LAYOUT_IMAGE)]} {
    marks_failed "no picture written"
  }
  puts "layout_marks: $net_count nets in $net_color, $cell_count cells in $cell_color, $box_count boxes"
  puts "layout_marks: picture written"
} message]} {
  puts $message
}
exit
