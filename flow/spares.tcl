source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# a trial can set the number of clusters, and SPARE_CLUSTERS=0 places none
if {[info exists ::env(SPARE_CLUSTERS)]} {
  set spare_clusters $::env(SPARE_CLUSTERS)
}
if {$spare_clusters == 0} {
  puts "spares: no clusters placed"
  write_spare_places $::env(STAGE_DIR)/spares.tsv
  save_stage
  exit
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells as placed, on a grid of bins
set bin [expr {round($spare_bin * $dbu)}]
set cell_area 0.0
set cells {}
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list $x $y]
  dict set bins [expr {$x / $bin}],[expr {$y / $bin}] [list [expr {$x / $bin * $bin + $bin / 2}] [expr {$y / $bin * $bin + $bin / 2}]]
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set points [dict values $bins]
puts [format "spares: %d standard cells, %.0f um2, in %d bins of %.0f um" [llength $cells] $cell_area [llength $points] $spare_bin]

# registers of the register unit behind clk_fabric
set fabric_flops {}
set frontier [list [[$block findBTerm clk_fabric] getNet]]
set visited [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[string match u_regs.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend fabric_flops [list $inst $x $y]
      }
      continue
    }
    foreach output {X Y GCLK} {
      set pin [$inst findITerm $output]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend frontier [$pin getNet]
      }
    }
  }
}
if {[llength $fabric_flops] < 2 * $spare_fabric_clusters} {
  error "only [llength $fabric_flops] clk_fabric registers found in u_regs"
}

# the macros with their halos, and the mouths of the channels at the column gap, where release 1.1
# left its route overflow, take no centre; the cells there are served from further along the channels
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]]
set gap_x1 [expr {[tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMax}]] - round($spare_gap_keep_out * $dbu)}]
set gap_x2 [expr {[tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMin}]] + round($spare_gap_keep_out * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [$box yMax]
  } elseif {[info exists bottom] && [$box yMin] > $bottom} {
    lappend keep_outs [list $gap_x1 $bottom $gap_x2 [$box yMin]]
    unset bottom
  }
}
set margin [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc kept_out {point} {
  lassign $point x y
  foreach box $::keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
set allowed {}
foreach point $points {
  if {![kept_out $point]} {
    lappend allowed $point
  }
}

# the allowed bin nearest a point
proc nearest_allowed {point} {
  set best ""
  foreach candidate $::allowed {
    set length [distance $point $candidate]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# farthest point from its nearest centre, and that distance
proc farthest {points centres} {
  set worst -1
  foreach point $points {
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {distance $point $centre}]]
    if {$nearest > $worst} {
      set worst $nearest
      set far $point
    }
  }
  list $far $worst
}

# two centres among the clk_fabric registers, which stay where they are
set fixed [lmap group [cluster_by_location $fabric_flops [expr {([llength $fabric_flops] + 1) / $spare_fabric_clusters}]] {
  set x [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
  # a group spread in two clumps has its mean between them, away from every register: the register
  # nearest to the mean serves as the centre instead
  if {$spare_fabric_anchor eq "register"} {
    set nearest [lindex [lsort -integer -index 0 [lmap item $group {
      list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]}]] 0]
    lassign $nearest -> x y
  }
  list $x $y
}]

# other centres by the farthest bin, then each moved to the middle of its bins as the
# manhattan distance counts it, as long as the largest distance shrinks
set centres $fixed
while {[llength $centres] < $spare_clusters} {
  lappend centres [nearest_allowed [lindex [farthest $points $centres] 0]]
}
set best_centres $centres
set best_distance [lindex [farthest $points $centres] 1]
for {set round 0} {$round < 12} {incr round} {
  set members [dict create]
  foreach point $points {
    set index 0
    set nearest ""
    foreach centre $centres {
      set length [distance $point $centre]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
        set owner $index
      }
      incr index
    }
    dict lappend members $owner $point
  }
  set moved {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    if {$index < [llength $fixed] || ![dict exists $members $index]} {
      lappend moved [lindex $centres $index]
      continue
    }
    set sums [lmap point [dict get $members $index] {expr {[lindex $point 0] + [lindex $point 1]}}]
    set differences [lmap point [dict get $members $index] {expr {[lindex $point 0] - [lindex $point 1]}}]
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
    set middle [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
    # the allowed bin nearest that middle, so that a centre never lands on a macro or in a kept-out mouth
    lappend moved [nearest_allowed $middle]
  }
  set centres $moved
  set largest [lindex [farthest $points $centres] 1]
  if {$largest < $best_distance} {
    set best_distance $largest
    set best_centres $centres
  }
}
set centres [lmap centre $best_centres {clear_place {*}$centre}]

# every standard cell to its nearest centre
set largest 0
foreach cell $cells {
  set largest [expr {max($largest, [tcl::mathfunc::min {*}[lmap centre $centres {distance $cell $centre}]])}]
}
set largest_um [expr {double($largest) / $dbu}]

# free sites by row, as intervals taken by the placed cells
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the fence that holds a point, if any
proc fence_at {x y} {
  foreach fence $::fences {
    lassign $fence region x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $region
    }
  }
  return ""
}
set search_rows [expr {round($spare_search / ($row_height / double($dbu)))}]

# the free place nearest (x, y) for a cell of the given width: row bottom, x and orientation. A cluster
# whose centre lies in a fence stays inside it, any other outside every fence.
proc free_site {x y width} {
  global rows taken site_width row_height search_rows fences
  set best ""
  set row_y [expr {$y - $y % $row_height}]
  for {set step [expr {-$search_rows}]} {$step <= $search_rows} {incr step} {
    set bottom [expr {$row_y + $step * $row_height}]
    if {![dict exists $rows $bottom]} continue
    set intervals [lsort -integer -index 0 [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}]]
    foreach segment [dict get $rows $bottom] {
      lassign $segment start end orient
      set gaps {}
      set left $start
      foreach interval $intervals {
        lassign $interval x1 x2
        if {$x2 <= $left || $x1 >= $end} continue
        if {$x1 > $left} {
          lappend gaps [list $left $x1]
        }
        set left [expr {max($left, $x2)}]
      }
      if {$left < $end} {
        lappend gaps [list $left $end]
      }
      foreach gap $gaps {
        lassign $gap x1 x2
        set x1 [expr {$start + ($x1 - $start + $site_width - 1) / $site_width * $site_width}]
        if {$x2 - $x1 < $width} continue
        set want [expr {$start + ($x - $width / 2 - $start) / $site_width * $site_width}]
        set place [expr {min(max($want, $x1), $x2 - $width)}]
        set place [expr {$start + ($place - $start) / $site_width * $site_width}]
        if {$place < $x1} continue
        set inside [fence_at $x $y]
        set fenced 0
        foreach fence $fences {
          lassign $fence region fx1 fy1 fx2 fy2
          set overlaps [expr {$place < $fx2 && $place + $width > $fx1 && $bottom < $fy2 && $bottom + $row_height > $fy1}]
          set within [expr {$place >= $fx1 && $place + $width <= $fx2 && $bottom >= $fy1 && $bottom + $row_height <= $fy2}]
          if {($region eq $inside && !$within) || ($region ne $inside && $overlaps)} {
            set fenced 1
          }
        }
        if {$fenced} continue
        set cost [expr {abs($place + $width / 2 - $x) + abs($bottom + $row_height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $bottom $place $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site for a spare cell within $::spare_search um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  dict lappend taken [lindex $best 1] [list [lindex $best 2] [expr {[lindex $best 2] + $width}]]
  lrange $best 1 end
}

# clusters: gates placed widest first, then tie cells of at most the fanout limit for their inputs
set tie_master [$db findMaster sg13g2_tielo]
set spare_gates {}
set tie_nets {}
set index 0
foreach centre $centres {
  lassign $centre x y
  set cluster [format spare_c%02d $index]
  set region [fence_at $x $y]
  set group ""
  foreach candidate [$block getGroups] {
    if {$region ne "" && [$candidate getRegion] eq $region} {
      set group $candidate
    }
  }
  set inputs {}
  set members {}
  foreach {short count} $spare_mix {
    set master [$db findMaster sg13g2_$short]
    if {$master eq "NULL"} {
      error "no master sg13g2_$short"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend members [list [odb::dbInst_create $block $master ${cluster}_${short}_$k] [$master getWidth]]
    }
  }
  foreach member [lsort -integer -decreasing -index 1 $members] {
    lassign $member inst width
    lassign [free_site $x $y $width] bottom place orient
    $inst setOrient $orient
    $inst setLocation $place $bottom
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $inst
      $region addInst $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    lappend spare_gates [$inst getName]
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $library_max_fanout} {
    set inst [odb::dbInst_create $block $tie_master ${cluster}_tielo_$tie]
    set net [odb::dbNet_create $block ${cluster}_tie$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $library_max_fanout - 1}]] {
      $iterm connect $net
    }
    lassign [free_site $x $y [$tie_master getWidth]] bottom place orient
    $inst setOrient $orient
    $inst setLocation $place $bottom
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
      $group addInst $inst
      $region addInst $inst
    }
    lappend spare_gates [$inst getName]
    lappend tie_nets [$net getName]
    incr tie
  }
  puts [format "spares: cluster %s at (%.1f, %.1f) um, %d inputs on %d tie cells%s" $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $inputs] $tie \
    [expr {$group ne "" ? " in fence [$region getName]" : ""}]]
  incr index
}

# no repair may remove, resize or use the spares; the flops stay free, since the tree builder stops at
# a flop that is kept from change
set kept [lsearch -all -inline -not -regexp $spare_gates {_dfrbp_}]
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]

set fabric_clusters 0
foreach centre [lrange $centres 0 [expr {$spare_fabric_clusters - 1}]] {
  set nearest [tcl::mathfunc::min {*}[lmap flop $fabric_flops {distance $centre [lrange $flop 1 2]}]]
  if {$nearest <= $spare_fabric_reach * $dbu} {
    incr fabric_clusters
  }
}
puts [format "spares: %d clusters, %d among the clk_fabric registers of u_regs, largest distance to a centre %.1f um (limit %.1f um)" \
  [llength $centres] $fabric_clusters $largest_um $spare_distance]
check_spares spares
if {$fabric_clusters < $spare_fabric_clusters} {
  error "only $fabric_clusters clusters lie among the clk_fabric registers of u_regs"
}
if {$largest_um > $spare_distance} {
  error [format "a standard cell lies %.1f um from its nearest spare cluster, over the planned %.1f um" $largest_um $spare_distance]
}

# the spares take free sites only, so no placed cell moves; they stay there through every later legalization
foreach name $spare_gates {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement
write_spare_places $::env(STAGE_DIR)/spares.tsv
save_stage
