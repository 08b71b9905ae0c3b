# Synthesis of contagem_fma at the slow corner
# usage: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS, with LIBERTY and LEF in the environment

lassign $argv file_list sdc_file out_dir threads
set_thread_count $threads
file mkdir $out_dir

# libraries
# The first Liberty file sets the units (ps, fF), so the Makefile lists the macros, whose views
# are in ns and pF, last.
read_liberty {*}$env(LIBERTY)
read_lef {*}$env(LEF)

# cells left out
# Every flop must have an SDFH twin for the scan swap after the floorplan, so only the DFFHQN
# family is left for plain registers. DFFASRHQN stays for the reset synchronizers. No clock
# gate is inferred, and ICGx1 stays usable only for the gates that the RTL places. The weak
# x1p and xp sizes are barred as in the platform.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* \
    DHL*_ASAP7* DLL*_ASAP7* \
    SDF*_ASAP7* ICG*_ASAP7*]
unset_dont_use ICGx1_ASAP7_75t_L

# register rules
# Every register of the RTL keeps its own flop and polarity, so the netlist pairs with the RTL
# register by register in sign-off and in the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The drain queue and the parking lists are arrays in flops by design, and larger than the
# default limit on memories built from registers.
set_memory_limit 65536

# design
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $channel
read_rtl -top contagem_fma {*}$sources
link_design contagem_fma
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# results
report_results
report_cell_usage
report_estimate -path_count 4
report_checks -path_count 40 -format end
report_check_types
write_netlist $out_dir/contagem_fma.v
write_register_record $out_dir/registers.tsv
