set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# libraries, the macros' last
foreach lib $env(SYNTH_LIBERTY) { read_liberty $lib }
foreach lib $env(SYNTH_MACRO_LIBERTY) { read_liberty $lib }
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_CELL_LEFS) { read_lef $lef }
set_thread_count $env(SYNTH_THREADS)

# cells
set_dont_use $env(SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# registers keep the source's names, values and copies
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design: each hardened block stays an instance, timed by its Liberty view once that exists
set boxes {}
foreach box $env(SYNTH_BLACKBOX) { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -digits 1 > $out/synth_timing.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
