# Hold analysis of a routed design, on the inputs that flow/hold.py writes into STA_WORK
set work $env(STA_WORK)

read_liberty $env(STA_LIBERTY)
read_verilog $work/design.v
link_design top
read_sdf $work/design.sdf

source $work/clocks.tcl
set_propagated_clock [all_clocks]

check_setup -verbose -no_clock -loops -generated_clocks

report_annotated_delay -cell -net > $work/annotation.rpt
report_annotated_check -setup -hold >> $work/annotation.rpt

# worst path of every launch and capture clock pair
set index 0
foreach pair $hold_pairs {
  report_checks -path_delay min -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]] \
    -format full_clock_expanded -digits 3 > $work/pair$index.rpt
  incr index
}

report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $work/violators.rpt
report_wns -min
report_tns -min
puts "hold analysis done"
