# PSFP static IR drop from the chip's straps

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Set the kit's resistances
# The flow's databases carry the platform's fitted signal wire values, about ten times the kit's on Metal1 and a
# tenth of it on the vias, so the grid is analyzed with the sheet and cut resistances of the technology LEF.
set lef [open $tech_lef]
set layer_name ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^END\s} $line]} {
        set layer_name ""
    } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms] && $layer_name ne ""} {
        [$tech findLayer $layer_name] setResistance $ohms
        puts "ir-straps: $layer_name $ohms ohm"
    }
}
close $lef

# Place the supplies
# By default a source sits wherever a strap of the chip crosses a trunk of its own net. SOURCE_DIR gives files of
# other sources instead (NET.vsrc), and SOURCES=pins feeds every TopMetal1 pin shape, as sign-off does.
set sources [expr {[info exists ::env(SOURCES)] && $::env(SOURCES) ne "" ? $::env(SOURCES) : "straps"}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set net_volts [dict create VDD $ir_supply_voltage VSS 0.0]
set net_offset [dict create VDD $ir_strap_offset VSS [expr {$ir_strap_offset + $ir_strap_pitch / 2.0}]]
dict for {net_name volts} $net_volts {
    set vsrc_file($net_name) ""
    if {$sources eq "pins"} {
        puts "ir-straps: $net_name fed at every pin shape"
        continue
    }
    if {[info exists ::env(SOURCE_DIR)] && $::env(SOURCE_DIR) ne ""} {
        set vsrc_file($net_name) [file join $::env(SOURCE_DIR) $net_name.vsrc]
    } else {
        set vsrc_file($net_name) [file join $out_dir $net_name.vsrc]
        set vsrc [open $vsrc_file($net_name) w]
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_trunk_layer || [$box getDY] < [$box getDX]} {
                    continue
                }
                set x [expr {[$box xCenter] / double($dbu)}]
                set y_low [expr {[$box yMin] / double($dbu)}]
                set y_high [expr {[$box yMax] / double($dbu)}]
                set size [expr {min($ir_strap_width, [$box getDX] / double($dbu))}]
                for {set y [dict get $net_offset $net_name]} {$y < $die_height} {set y [expr {$y + $ir_strap_pitch}]} {
                    if {$y + $ir_strap_width / 2.0 > $y_low && $y - $ir_strap_width / 2.0 < $y_high} {
                        puts $vsrc [format "%.3f,%.3f,%.3f,%g" $x $y $size $volts]
                    }
                }
            }
        }
        close $vsrc
    }

    # Refuse a missing or empty source file
    if {![file readable $vsrc_file($net_name)]} {
        error "ir-straps: cannot read $vsrc_file($net_name)"
    }
    set channel [open $vsrc_file($net_name)]
    set count [llength [split [string trim [read $channel]] \n]]
    close $channel
    if {$count == 0} {
        error "ir-straps: $vsrc_file($net_name) holds no source"
    }
    puts "ir-straps: $net_name fed at $count sources from $vsrc_file($net_name)"
}

# Take each cell's power from the workload
# No Liberty is read, so the solver computes no power of its own and takes the sign-off's power of every cell.
set names [dict create]
foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set table [open $::env(POWER_FILE)]
set header [split [gets $table] \t]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
    error "ir-straps: $::env(POWER_FILE) has no instance and total_w columns"
}
set cells 0
set total 0.0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {![dict exists $names $name] || ![string is double -strict $watts]} {
        error "ir-straps: cannot take the power line '$line'"
    }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
    incr cells
    set total [expr {$total + $watts}]
}
close $table
if {$cells == 0} {
    error "ir-straps: $::env(POWER_FILE) holds no cell"
}
puts [format "ir-straps: %d cells, %.2f mW from %s" $cells [expr {$total * 1e3}] $::env(POWER_FILE)]

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed {}
dict for {net_name volts} $net_volts {
    set voltage_file [file join $out_dir $net_name.voltage.csv]
    file delete $voltage_file
    set options [list -net $net_name -voltage_file $voltage_file -error_file [file join $out_dir $net_name.error.txt]]
    if {$vsrc_file($net_name) ne ""} {
        lappend options -vsrc $vsrc_file($net_name)
    }
    analyze_power_grid {*}$options

    # Find the worst cell pin
    set report [open $voltage_file]
    gets $report
    set worst -1.0
    while {[gets $report line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set drop [expr {abs($volts - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$inst/$term ($x, $y)"
        }
    }
    close $report
    if {$worst < 0} {
        error "ir-straps: $voltage_file holds no voltage"
    }
    set percent [expr {100.0 * $worst / $ir_supply_voltage}]
    puts [format "ir-straps: %s worst drop %.2f mV, %.3f %% of %.2f V, at %s" \
        $net_name [expr {$worst * 1e3}] $percent $ir_supply_voltage $worst_at]
    if {$percent > $ir_drop_limit} {
        lappend failed $net_name
    }
}

if {[llength $failed]} {
    error "ir-straps: drop over $ir_drop_limit % on $failed"
}
puts "ir-straps: both rails within $ir_drop_limit %"
