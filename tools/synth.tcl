lassign $argv out_dir depth
set top bergamot_sdhc
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# LVT comes first: it sets the units and gives every flop. RVT carries the logic
# with slack, and SLVT only the latest paths, which the leakage price keeps to a
# few percent. The macros have ns units and go last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
read_liberty $libs
set listing [open $out_dir/libs.txt w]
puts $listing [join $libs "\n"]
close $listing

# CELLS
# DFFHQx4 has no scan twin. Scan flops come with the scan swap and clock gates
# only from the RTL. The platform bars the fractional sizes from placement, so
# they stay out here too. Flops other than LVT are instantiated, never inferred.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_dont_use {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# SOURCES
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
if {$depth ne ""} {
    read_rtl -top $top -parameter LANE_FIFO_DEPTH=$depth $sources
} else {
    read_rtl -top $top $sources
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The main mode, with the late cell derate raised from 5 to 10% so that the
# netlist leaves room for what placement and routing lose.
read_sdc -read_dir /opt/signoff constraints/func_full.sdc
set_timing_derate -late -cell_delay 1.10

# KEPT CELLS
# The clock muxes are matched NAND2 stages and must not be resized or merged,
# and a clock gate whose enable is constant would otherwise go.
set kept [get_cells {u_core_clk_mux.u_nand_* u_slot*.u_clk_mux.u_nand_* u_slot*.u_test_mux.u_nand_* u_slot*.u_*_gate.u_icg}]
if {[llength $kept] != 19} {
    error "expected 15 clock mux NAND2 cells and 4 clock gates, found [llength $kept]"
}
set_dont_touch $kept

# BUILD
synthesize -effort high -stages $out_dir/stages
write_netlist -flat $out_dir/$top.synth.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

set area 0.0
foreach kind {all flops latches gates buffers inverters ties macros logic lvt rvt slvt} { set count($kind) 0 }
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    incr count(all)
    switch -glob $ref {
        DFF* - SDF* { incr count(flops) }
        DHL* - DLL* { incr count(latches) }
        ICG* { incr count(gates) }
        BUF* - HB* { incr count(buffers) }
        INV* - CKINV* { incr count(inverters) }
        TIE* { incr count(ties) }
        fakeram* { incr count(macros) }
    }
    switch -glob $ref {
        *_ASAP7_75t_L { incr count(lvt) }
        *_ASAP7_75t_R { incr count(rvt) }
        *_ASAP7_75t_SL { incr count(slvt) }
    }
}
set count(logic) [expr {$count(all) - $count(buffers) - $count(ties)}]
set summary [open $out_dir/cells.txt w]
puts $summary "lane_fifo_depth [expr {$depth eq "" ? "default" : $depth}]"
foreach kind {all logic flops latches gates buffers inverters ties macros lvt rvt slvt} {
    puts $summary [format "%-15s %d" $kind $count($kind)]
}
puts $summary [format "%-15s %.1f" slvt_percent [expr {100.0 * $count(slvt) / $count(all)}]]
puts $summary [format "%-15s %.1f" area_um2 $area]
close $summary
