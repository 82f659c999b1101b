# Setup view of the dual-clock FIFOs, on the inputs that flow/fifo_paths.py writes into STA_WORK
set work $env(STA_WORK)

read_liberty $env(STA_LIBERTY)
read_verilog $work/design.v
link_design top
read_sdf $work/design.sdf

# No clock groups are declared here, so no crossing is cut from the reports. The relation
# OpenSTA picks between two clocks does not matter, because only arrivals are read.
source $work/clocks.tcl
set_propagated_clock [all_clocks]

check_setup -verbose -no_clock -loops -generated_clocks
report_annotated_delay -cell -net > $work/annotation.rpt

source $work/fifos.tcl

for {set index 0} {$index < $fifo_count} {incr index} {
  # RAM write to every endpoint behind it
  report_checks -path_delay max -from [get_pins $fifo_wck($index)] -group_path_count 100000 \
    -endpoint_path_count 1 -format full -digits 3 > $work/fifo$index.read.rpt

  # data, address and enable into the RAM
  report_checks -path_delay max -to [get_pins $fifo_write($index)] -group_path_count 100000 \
    -endpoint_path_count 1 -format full -digits 3 > $work/fifo$index.write.rpt

  # write pointer into its first synchronizer flop
  report_checks -path_delay max -to [get_pins $fifo_sync($index)] -group_path_count 100000 \
    -endpoint_path_count 1 -format full -digits 3 > $work/fifo$index.pointer.rpt
}

puts "fifo analysis done"
