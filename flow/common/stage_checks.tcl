# Stage checks for CI

set check_faults {}

# Fail on constraints that match nothing
# The read of the SDC in stage_open.tcl is logged, so a pattern that found no object shows as
# the timer's warning there.
set sdc_log $reports/$stage.sdc.log
if {[file exists $sdc_log]} {
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} [exec cat $sdc_log]]
  if {$unmatched} {
    lappend check_faults "$unmatched constraints match nothing (see $sdc_log)"
  }
} else {
  lappend check_faults "no log of the constraints read ($sdc_log)"
}

# Fail on unconstrained endpoints and unclocked registers
# An input port that drives nothing is listed as an endpoint once port delays refer to a register's clock pin;
# such ports are the unread inputs that the sign-off configuration lists, and they are left out here.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $reports/$stage.check_setup.rpt
set unread_inputs 0
set setup_faults 0
foreach line [split [string trim [exec cat $reports/$stage.check_setup.rpt]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} continue
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    incr unread_inputs
    continue
  }
  incr setup_faults
}
if {$setup_faults} {
  lappend check_faults "unconstrained endpoints or unclocked registers (see $reports/$stage.check_setup.rpt)"
} elseif {$unread_inputs} {
  puts "stage check: $unread_inputs unread input ports left out of the unconstrained endpoints"
}

# Fail on cells without a supply connection
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  lappend check_faults "[llength $unpowered] supply pins of cells unconnected, such as [join [lrange $unpowered 0 2] {, }]"
}

# Fail on negative slack that signoff/pending does not list
# Keys are flow/LEVEL/STAGE/setup and flow/LEVEL/STAGE/hold. Hold counts only once the clock
# tree is built, because it means nothing against ideal clocks.
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [exec cat signoff/pending] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
}
# A stage judged in sessions of their own (route_check.tcl) takes their worst slack.
if {[info exists session_slacks]} {
  set slacks $session_slacks
} else {
  set slacks [list setup [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend slacks hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  }
}
foreach {check slack} $slacks {
  set key "flow/$level/$stage/$check"
  if {$slack < 0 && $key ni $pending} {
    lappend check_faults [format "%s slack %.1f ps, not listed in signoff/pending as %s" $check $slack $key]
  } elseif {$slack < 0} {
    puts [format "stage check: %s slack %.1f ps, listed as %s" $check $slack $key]
  }
}

if {[llength $check_faults]} {
  error "stage checks failed: [join $check_faults {; }]"
}
puts "stage checks: passed"
