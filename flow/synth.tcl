# Synthesis of wct at the slow corner (yosys -c)

yosys -import
source [file join [file dirname [info script]] config.tcl]
file mkdir $build/reports

# Liberty cells and macros as black boxes
set libs [concat [cell_libs SS] $macro_libs]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL from the file list, whose entries count from the project root
set file_list $root/rtl/wct.f
if {[info exists ::env(WCT_FILE_LIST)] && $::env(WCT_FILE_LIST) ne ""} {
    set file_list $::env(WCT_FILE_LIST)
}
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[file pathtype $line] ne "absolute"} {
        set line $root/$line
    }
    if {![file exists $line]} {
        error "rtl/wct.f names $line, which does not exist"
    }
    lappend sources $line
}
close $list_file
read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$sources
hierarchy -check -top $design

# Generic synthesis, flat
# We skip the built-in ABC pass and the adder map, because ABC with the
# delay script below maps the arithmetic faster at the slow corner.
synth -top $design -flatten -noabc
yosys rename -wire
opt -purge

# Clock gates ahead of flop mapping
# Inferred gates get their SE pin tied low here and tied to scan_en below.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops and logic
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [cell_libs SS] {
    lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set constraints_file [open $constraints w]
puts $constraints_file "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints_file "set_load 4.0"
close $constraints_file
abc -script $root/flow/abc.script -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# Scan enable on every clock gate
yosys cd $design
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
    connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd
opt_clean -purge

# Reports and netlist
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
