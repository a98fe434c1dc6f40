# Trial metal change: check, write and time the changed top

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set stage   final
set reports $build/reports

# Read the spliced layout
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/eco.def
source $::env(PNR_HOOKS)

# Give the layers their wire values, as the base's databases carry them
# A layout read from a DEF has the LEF's layers alone, so the database would lack the platform's resistance and
# capacitance, and the grid's M8 and M9 their resistance (flow/cse_top/route.tcl).
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_thread_count $::env(ROUTE_THREADS)

# Check the cells, the wires and the grid
check_placement -verbose -report_file_name $reports/final.check.rpt
detailed_route -check_only -output_drc $reports/final.drc.rpt
set violations [regexp -all {violation type} [exec cat $reports/final.drc.rpt]]
set wiring_faults [count_wiring_faults]
puts "final: router violations $violations, wiring faults $wiring_faults"
if {$violations || $wiring_faults} {
  error "$violations router violations and $wiring_faults wiring faults on the changed top"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Write the layout and the netlist
write_def $build/final.def
write_db $build/final.odb
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/final.v

# Merge the cells' and blocks' layouts into the GDS
set cell_gds [lmap tag {L R SL} { file join $::env(PLATFORM_DIR) gds asap7sc7p5t_28_${tag}_220121a.gds }]
exec klayout -zz -rd in_def=$build/final.def -rd out_gds=$build/final.gds \
  -rd tech_file=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lef_files=[join [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]] \
  -rd cell_files=[join [concat $cell_gds $::env(MACRO_GDS)]] -rd empty_cells=$::env(EMPTY_CELLS) \
  -r flow/common/gds_merge.py >& $build/gds.log
puts [exec cat $build/gds.log]

# Draw the whole top and the changed area
set ::env(QT_QPA_PLATFORM) offscreen
exec env PICTURE_DEF=$build/final.def PICTURE_PNG=$build/final.png \
  openroad -threads $::env(THREADS) -no_splash -exit flow/cse_top/picture.tcl >& $build/final_picture.log
source flow/cse_top_trial/change_shapes.tcl
puts [exec python3 flow/cse_top_trial/change_picture.py $build/change.shapes $build/change.png]

# Time the changed top and the base in a session for each mode and corner
# Both are extracted with the kit's rules, as the sign-off extracts, and every endpoint's slack is kept, so that
# the endpoints whose slack moved can be named. The sessions are those of the base's ECO stage
# (flow/cse_top/corner_sessions.tcl), run here by a script of their own that adds the endpoint lists, because the
# base's scripts are inputs of the released stages and stay as they are.
source flow/common/kit_parasitics.tcl
source flow/cse_top/corner_sessions.tcl
kit_extract $build/final.def $build/final.spef
kit_extract $::env(BASE_DIR)/final.def $build/base.spef
proc endpoint_sessions {def spef name} {
  set pipes {}
  foreach {mode corner sdc scan_free} $::corner_sessions {
    set out $::build/$name.$mode.$corner
    lappend pipes $mode/$corner $out [open "|env CORNER_DEF=$def CORNER_SPEF=$spef CORNER=$corner CORNER_SDC=$sdc \
      CORNER_SCAN_FREE=$scan_free CORNER_OUT=$out CORNER_NETS=$::build/eco.changed.nets openroad -threads 2 -no_splash -exit \
      flow/cse_top_trial/endpoint_timing.tcl >& $out.log" w]
  }
  set figures [dict create]
  foreach {session out pipe} $pipes {
    if {[catch {close $pipe} message]} {
      error "timing session $session failed ($out.log: $message)"
    }
    set handle [open $out.slack.tsv]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line \t] check worst
      if {$check ni {setup hold} || ![string is double -strict $worst]} {
        error "unparsed line '$line' in $out.slack.tsv"
      }
      dict set figures $session $check $worst
    }
    close $handle
  }
  return $figures
}
set changed_figures [endpoint_sessions $build/final.def $build/final.spef changed]
set base_figures [endpoint_sessions $::env(BASE_DIR)/final.def $build/base.spef base]
exec python3 flow/cse_top_trial/endpoint_compare.py --base $build/base --changed $build/changed \
  --out $reports/final.endpoints.rpt
puts [exec head -40 $reports/final.endpoints.rpt]

# Write the summary
set summary [open $reports/final.summary.rpt w]
puts $summary "router violations $violations, wiring faults $wiring_faults"
foreach {name figures} [list base $base_figures changed $changed_figures] {
  dict for {session values} $figures {
    puts $summary [format "%s %s: setup %.2f ps, hold %.2f ps" $name $session [dict get $values setup] [dict get $values hold]]
  }
}
puts $summary "gds [file size $build/final.gds] bytes"
close $summary
puts [exec cat $reports/final.summary.rpt]
