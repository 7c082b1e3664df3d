# Area by unit at SS, with the flow's synthesis settings (yosys -c)
#
# Each unit keeps its own level, so nothing is optimized across a unit
# boundary (constants, shared terms, outputs left open). The standard-cell
# total is therefore above that of the flat synthesis in flow/synth.tcl, by
# 957 um2 (6.2%) on release 1.1, and scripts/area_units.py prints both.

yosys -import
source [file join [file dirname [info script]] .. flow config.tcl]
file mkdir $build/reports

# Units kept as their own level
set units {
    wct_sched_if wct_issue wct_issue_queue wct_issue_ids wct_issue_grants
    wct_idtab wct_idtab_buffer wct_hazard wct_hazard_bank wct_hazard_cam
    wct_replay wct_group wct_group_persist wct_group_done_queue wct_resp
    wct_cdc_fifo wct_cmd_if wct_ring wct_ring_node wct_cdc_handshake
    wct_ring_regs
}

# Liberty cells and macros as black boxes
set libs [concat [cell_libs SS] $macro_libs]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL from the flow's file list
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
        error "area_units: $file_list names $line, which does not exist"
    }
    lappend sources $line
}
close $list_file
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$sources
hierarchy -check -top $design

# Unit levels kept
# With --keep-hierarchy, read_slang names a module after its instance path
# (wct_hazard_bank$wct.u_hazard.g_bank[0].u_bank), so every instance is its
# own module and a unit is found by its base name.
foreach unit $units {
    set pattern [format {%s$*} $unit]
    if {[llength [tee -q -s result.string select -list $pattern]] == 0} {
        error "area_units: unit $unit not found in the elaborated design"
    }
    setattr -mod -set keep_hierarchy 1 $pattern
}

# Generic synthesis, flat inside each unit
synth -top $design -flatten -noabc
yosys rename -wire
opt -purge

# Clock gates, flops and logic, as in flow/synth.tcl
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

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

set constraints $build/abc_units.constr
set constraints_file [open $constraints w]
puts $constraints_file "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints_file "set_load 4.0"
close $constraints_file
abc -script $root/flow/abc.script -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer $design
opt_clean -purge

# Statistics of all cells, flops and macros
set macro_args [concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -q -o $build/reports/area_units_all.json stat -json {*}$liberty_args {*}$macro_args
tee -q -o $build/reports/area_units_flops.json stat -json {*}$liberty_args t:DFF* t:ASYNC_DFF* t:SDF*
tee -q -o $build/reports/area_units_macros.json stat -json {*}$macro_args t:fake*
