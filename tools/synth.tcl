set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# libraries
foreach lib $env(SYNTH_LIBERTY) { read_liberty $lib }
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_CELL_LEFS) { read_lef $lef }
set_thread_count $env(SYNTH_THREADS)

# cells
set_dont_use $env(SYNTH_DONT_USE)

# Leaky cells count as larger, so that SLVT goes only where a path needs it; the share per level is capped.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# registers keep the source's names, values and copies
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
