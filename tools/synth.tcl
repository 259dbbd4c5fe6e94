# Synthesis for gatesyn

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
file mkdir $out

# Read the slow corner of each threshold flavour
foreach vt $env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Read the SRAM last, because the first library sets the units
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read wire figures
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $env(SYNTH_VT) {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Keep out weak drives and scan flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Keep out flops that have no scan twin, and latches, so that scan insertion can swap
# every flop for an SDFH. The asynchronous DFFASRHQN stays for reset_sync alone.
set_dont_use {DFFHQx4_* DFFL* DHL* DLL*}

# Keep registers as written, in true polarity, for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set options [list -top $top]
foreach parameter $env(SYNTH_PARAMS) {
    lappend options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$env(SYNTH_RTL)
set_reset_inputs {rst_n ring_rst_n}

# Read the functional constraints
set sdc_mode func
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep every instantiated clock gate, enabled or not
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
set_thread_count $env(SYNTH_THREADS)
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
puts "synthesis of $top written to $out/synth.v"
