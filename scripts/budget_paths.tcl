# every failing endpoint of one corner of a routed database at a given set of constraints, with its
# start, end, path group and slack, and the full path of the worst endpoint of each class that
# scripts/budget_classes.py gives; one session for each corner, as sign-off times
# env: BUDGET_DEF, BUDGET_SPEF, BUDGET_CORNER (slow, typ, fast), BUDGET_SDC, BUDGET_OUT (folder), and
# BUDGET_SLACK_MAX (default 0: failing endpoints only; a positive bound lists the nearly failing too)
source flow/settings.tcl
set corner $::env(BUDGET_CORNER)
set corner_libs [dict create \
  slow $slow_libs \
  typ [corner_libraries typ_1p20V_25C] \
  fast [corner_libraries fast_1p32V_m40C]]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_def $::env(BUDGET_DEF)
# the wires first, since the port budgets count from the clock arrivals when the constraints are read
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)

set out $::env(BUDGET_OUT)
set slack_max [expr {[info exists ::env(BUDGET_SLACK_MAX)] ? $::env(BUDGET_SLACK_MAX) : 0.0}]
file mkdir $out
proc pin_master {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}
# checks outside every path group, such as a clock gate's, have none
proc group_name {path_end} {
  if {[catch {get_property [get_property $path_end path_group] name} name]} {
    return none
  }
  return $name
}
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}
proc path_pins {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    error "budget: no pin or port $name"
  }
  return $pins
}
foreach {kind delay} {setup max hold min} {
  set handle [open $out/${corner}_$kind.tsv w]
  puts $handle "slack\tgroup\tstart\tstart_master\tstart_clock\tend\tend_master\tend_clock"
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $handle [join [list [format %.4f [get_property $path_end slack]] [group_name $path_end] \
      [get_full_name $start] [pin_master $start] [clock_name [get_property $path_end startpoint_clock]] \
      [get_full_name $end] [pin_master $end] [clock_name [get_property $path_end endpoint_clock]]] "\t"]
  }
  close $handle
  puts "budget: $corner $kind [llength $ends] endpoints with slack below $slack_max ns"
}

# the worst path of each class, stage by stage
puts [exec python3 scripts/budget_classes.py --tsv $out/${corner}_setup.tsv --worst $out/${corner}_setup_worst.tsv \
  > $out/${corner}_setup_classes.txt]
puts [exec python3 scripts/budget_classes.py --tsv $out/${corner}_hold.tsv --worst $out/${corner}_hold_worst.tsv \
  > $out/${corner}_hold_classes.txt]
set handle [open $out/${corner}_setup_worst.tsv]
set worst [split [string trim [read $handle]] "\n"]
close $handle
set report [open $out/${corner}_setup_paths.rpt w]
foreach line $worst {
  lassign [split $line "\t"] class start end
  if {$class eq ""} continue
  set text [sta::redirect_string_begin]
  report_checks -path_delay max -from [path_pins $start] -to [path_pins $end] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  puts $report "=== class $class"
  puts $report $text
}
close $report
