# Setup view of the paths from the falling-edge input registers, on the inputs that
# flow/txe_path.py writes into STA_WORK
set work $env(STA_WORK)

read_liberty $env(STA_LIBERTY)
read_verilog $work/design.v
link_design top
read_sdf $work/design.sdf

source $work/clocks.tcl
set_propagated_clock [all_clocks]

check_setup -verbose -no_clock -loops -generated_clocks

source $work/registers.tcl

set index 0
foreach register $registers {
  report_checks -path_delay max -from [get_cells $register] -group_path_count 100000 \
    -endpoint_path_count 1 -format full -digits 3 > $work/register$index.rpt
  incr index
}

puts "falling-edge analysis done"
