# Scan flop swap

# Replace each DFFHQN with the SDFH of the same drive and flavour, under the same name. SDFH has only QN as well, so the
# functional connections carry over pin for pin. The scan inputs stay open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 904 "Port scan_en drives no net."
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFH$drive$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 905 "No scan twin SDFH$drive$flavour for [$inst getName]."
    }

    # Note the nets, then rebuild the instance
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Leave no plain flop behind
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        utl::error FLW 906 "Flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin."
    }
}
puts "Scan swap: $swapped flops are now SDFH"
