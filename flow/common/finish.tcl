# Finish: fill, final layout and GDS

set ::clock_tree_built 1
source flow/common/stage_open.tcl

# Fill every gap in the rows
# Plain fillers only, of every flavour, since a gap takes the implant of its neighbours. They
# carry no metal beyond the rails, so the routed wires stay clean.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $reports/finish.check.rpt

# Check the routes beside the fillers
detailed_route -check_only -output_drc $reports/finish.drc.rpt
set violations [regexp -all {violation type} [exec cat $reports/finish.drc.rpt]]
if {$violations} {
  error "$violations router violations after filling"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Write the final layout
source flow/common/stage_save.tcl
write_def $build/final.def
write_db $build/final.odb
report_design_area > $reports/finish.area.rpt

# Merge the cells' and blocks' layouts into the GDS
# MACRO_GDS holds the layouts of hardened blocks, and EMPTY_CELLS the macros that have none.
set cell_gds [lmap tag {L R SL} { file join $::env(PLATFORM_DIR) gds asap7sc7p5t_28_${tag}_220121a.gds }]
set macro_gds [expr {[info exists ::env(MACRO_GDS)] ? $::env(MACRO_GDS) : ""}]
set empty_cells [expr {[info exists ::env(EMPTY_CELLS)] ? $::env(EMPTY_CELLS) : ""}]
exec klayout -zz -rd in_def=$build/final.def -rd out_gds=$build/final.gds \
  -rd tech_file=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lef_files=[join [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]] \
  -rd cell_files=[join [concat $cell_gds $macro_gds]] -rd empty_cells=$empty_cells \
  -r flow/common/gds_merge.py >& $build/gds.log
puts [exec cat $build/gds.log]

# Draw the routed layout
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(PICTURE_DEF) $build/final.def
set ::env(PICTURE_PNG) $build/final.png
set picture_script [expr {[file exists flow/$level/picture.tcl] ? "flow/$level/picture.tcl" : "flow/common/picture.tcl"}]
exec openroad -threads $::env(THREADS) -no_splash -exit $picture_script >& $build/final_picture.log

# Write the summary
set summary [open $reports/finish.summary.rpt w]
puts $summary "router violations $violations after filling"
puts $summary [string trim [exec cat $reports/finish.area.rpt]]
puts $summary "gds [file size $build/final.gds] bytes"
close $summary
