package require json
set top pnrc_chan
set timing_corners {slow SS typical TT fast FF}
source flow/libraries.tcl
set build build/$top$build_suffix
source flow/queries.tcl
read_physical_views

set layout $build/final.def
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
}
read_def $layout
set block [ord::get_db_block]

# extracted parasitics of the same layout
set spef $build/final.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $spef
}

# functional constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# limits of the specification
set spread_limit 60.0
set insertion_limit 350.0

# one timing check as {data insertion slack}, in ps
proc check_times {pin kind scene} {
  sta::redirect_string_begin
  report_checks -to [get_pins $pin] -path_delay $kind -corner $scene -format json
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    error "lane: no $kind check at $pin in $scene"
  }
  set check [lindex [dict get [json::json2dict $text] checks] 0]
  set source [dict get $check source_path]
  set target [dict get $check target_clock_path]
  set data [expr {([dict get [lindex $source end] arrival] - [dict get [lindex $source 0] arrival]) * 1e12}]
  set insertion [expr {([dict get [lindex $target end] arrival] - [dict get [lindex $target 0] arrival]) * 1e12}]
  list $data $insertion [expr {[dict get $check slack] * 1e12}]
}

set ports [concat [lmap index [lsort -integer [lmap port [get_ports {adc_data[*]}] { regsub {.*\[([0-9]+)\]} [get_name $port] {\1} }]] { string cat "adc_data\[$index\]" }] adc_frame]
set table [open $build/lane_table.tsv w]
puts $table [join {port register corner insertion_ps data_ps difference_ps setup_slack_ps hold_slack_ps} \t]
set faults {}
foreach scene [dict keys $timing_corners] {
  set differences {}
  set insertions {}
  set worst_setup 1e9
  set worst_hold 1e9
  foreach port $ports {
    set pins [lmap inst [capture_registers [[$block findBTerm $port] getNet]] { string cat [$inst getName] /D }]
    if {[llength $pins] != 2} {
      lappend faults "$port reaches [llength $pins] capture registers, not 2"
      continue
    }
    foreach pin $pins {
      lassign [check_times $pin max $scene] data_late insertion_early setup
      lassign [check_times $pin min $scene] data_early insertion_late hold
      set insertion [expr {($insertion_early + $insertion_late) / 2}]
      set data [expr {($data_early + $data_late) / 2}]
      set difference [expr {$data - $insertion}]
      lappend differences $difference
      lappend insertions $insertion_early $insertion_late
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      puts $table [join [list $port [string map {\\ {}} [file dirname $pin]] $scene {*}[lmap value [list $insertion $data $difference $setup $hold] { format %.1f $value }]] \t]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
  set insertion_high [tcl::mathfunc::max {*}$insertions]
  puts [format "lane: %s insertion %.1f to %.1f ps, spread %.1f ps, worst setup %.1f ps, worst hold %.1f ps, %d registers" \
    $scene [tcl::mathfunc::min {*}$insertions] $insertion_high $spread $worst_setup $worst_hold [llength $differences]]
  if {$spread > $spread_limit} {
    lappend faults [format "%s spread %.1f ps over %.0f" $scene $spread $spread_limit]
  }
  if {$insertion_high > $insertion_limit} {
    lappend faults [format "%s fclk insertion %.1f ps over %.0f" $scene $insertion_high $insertion_limit]
  }
  if {$worst_setup <= 0 || $worst_hold <= 0} {
    lappend faults [format "%s setup %.1f ps or hold %.1f ps not positive" $scene $worst_setup $worst_hold]
  }
}
close $table

if {[llength $faults]} {
  foreach fault $faults {
    puts "lane: FAIL $fault"
  }
  error "lane: [llength $faults] faults"
}
puts "lane: pass"
