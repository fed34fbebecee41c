proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[$master findMTerm X] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
      lappend pins {*}[register_pins [[$inst findITerm X] getNet]]
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set text [sta::redirect_string_begin]
    report_arrival -scene func_slow -digits 4 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  expr {$sum / $count}
}

proc add_clock_pads {stage name load_pins count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst $name] getLocation] x y
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $load_pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pad_$stage -net_name clock_pad_${stage}_out
  }
}

# delay buffers ahead of the tap buffers even out the taps' mean arrival at the slow corner, those ahead
# of the macro buffers keep the macros a fixed lead before the flops, and those below early clock gates
# bring their registers up to the taps
proc balance_clock {stage estimate rounds} {
  set block [ord::get_db_block]
  set stage_delay 0.125
  set macro_lead 0.15
  set groups {}
  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(tap|macro)_\d+_\d+$} $name]} {
      dict set groups $name [register_pins [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      dict set gates $name [register_pins [[$inst findITerm GCLK] getNet]]
    }
  }
  unset_dont_touch [get_nets clock_*]
  unset_dont_touch [get_cells clock_*]

  for {set round 0} {$round < 2 * $rounds} {incr round} {
    estimate_parasitics $estimate
    set means {}
    dict for {name pins} [expr {$round < $rounds ? $groups : $gates}] {
      set mean [mean_arrival $pins]
      if {$mean eq "" && $round < $rounds} {
        error "no clk_core arrival below $name"
      }
      if {$mean ne ""} {
        dict set means $name $mean
      }
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values [dict filter $means key clock_tap_*]]]
    }
    set added 0
    set padded_gates 0
    dict for {name mean} $means {
      set aim [expr {[string match clock_macro_* $name] ? $target - $macro_lead : $target}]
      set stages [expr {int(round(($aim - $mean) / $stage_delay))}]
      if {$stages <= 0} continue
      if {$round < $rounds} {
        puts [format "%s: round %d %s at %.3f ns, aim %.3f ns, %d more stages" $stage $round $name $mean $aim $stages]
        add_clock_pads $stage $name $name/A $stages
      } else {
        # the delay goes below the gate, where it takes the clock only while the gate is open
        set gated_net [[[$block findInst $name] findITerm GCLK] getNet]
        set gated_loads {}
        foreach iterm [$gated_net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend gated_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
        add_clock_pads $stage $name $gated_loads $stages
        incr padded_gates
      }
      incr added $stages
    }
    if {$round >= $rounds} {
      puts [format "%s: round %d %d of %d clock gates below %.3f ns get %d delay buffers" \
        $stage $round $padded_gates [dict size $means] $target $added]
    }
    if {$added > 0} {
      detailed_placement
    }
  }

  # the tap nets stay free for the tree builder and for repair
  set_dont_touch [get_nets [lsearch -all -inline -not [lmap net [get_nets clock_*] {get_full_name $net}] clock_tap_*]]
  set_dont_touch [get_cells clock_*]
}
