# Power of a placed or routed design at the typical corner from simulated activity

source flow/settings.tcl

set typical typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_liberty/sg13g2_stdcell_$typical.lib
read_liberty $kit/sg13g2_sram/lib/${bank_master}_$typical.lib
read_liberty $kit/sg13g2_sram/lib/${table_master}_$typical.lib

read_def $::env(POWER_DEF)
read_sdc $sdc_file
source $platform/setRC.tcl

# Extracted parasitics where the design has them, else placement estimates
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "parasitics: $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power

# Power of every cell, with its unit and class, for the breakdown by unit.
# A clock buffer belongs to the unit of the clock gate at the root of its
# branch, or to the trunk where its branch starts at a clock port.
if {[info exists ::env(POWER_CELLS)] && $::env(POWER_CELLS) ne ""} {
    proc clock_root {inst} {
        for {set depth 0} {$depth < 64} {incr depth} {
            set source ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set source [$iterm getNet] }
            }
            if {$source eq ""} { return "" }
            if {[llength [$source getBTerms]]} { return "trunk" }
            set driver ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { return "" }
            if {![string match clkbuf* [$driver getName]]} { return [$driver getName] }
            set inst $driver
        }
        return ""
    }

    set scene [sta::cmd_scene]
    set out [open $::env(POWER_CELLS) w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} continue
        set name [$inst getName]
        set power [sta::instance_power [sta::find_instance $name] $scene]
        if {[$master isBlock]} {
            set class macro
        } elseif {[string match spare_* $name]} {
            set class spare
        } elseif {$master_name eq "sg13g2_slgcp_1"} {
            set class clock_gate
        } elseif {[string match clkbuf* $name]} {
            set class clock_buffer
            set root [clock_root $inst]
            if {$root ne ""} { set name "$root/$name" }
        } elseif {[regexp {^sg13g2_(s?dfr|dll|dlh)} $master_name]} {
            set class sequential
        } else {
            set class combinational
        }

        # cells that a gate drives, to find its unit by
        set loads {}
        if {$class eq "combinational"} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} { lappend loads [[$load getInst] getName] }
                }
            }
        }
        if {![llength $loads]} { set loads - }
        puts $out "$name $master_name $class $power [join $loads ,]"
    }
    close $out
}
