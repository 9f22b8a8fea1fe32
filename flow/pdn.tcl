add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
foreach layer $pdn_rails {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach stripe $pdn_stripes {
    lassign $stripe layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# macros take their supply from the straps that cross them
foreach macro_grid $pdn_macro_grids {
    lassign $macro_grid name cells connects
    define_pdn_grid -name $name -macro -cells $cells -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
    foreach connect $connects {
        lassign $connect lower upper cut_pitch
        if {$cut_pitch eq ""} {
            add_pdn_connect -grid $name -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
        }
    }
}

pdngen
