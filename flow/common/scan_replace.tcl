set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_replace: no net on port $::env(SCAN_ENABLE)"
}
set enable_net [$scan_enable getNet]

# SCAN TWINS
# Same size and threshold, SE on the scan enable port, SI open until the chains are stitched.
# The kit's scan flops have QN only, so only DFFHQN has a twin, and DFFHQx4 is barred.
set swapped 0
set refused {}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} continue

    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_\w+)$} $name -> edge size flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $name]} {
            lappend refused "[$inst getName] ($name)"
        }
        continue
    }

    set twin [$db findMaster SDF${edge}${size}_${flavour}]
    if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    lappend pending [list $inst $twin]
}

# The scan twin has two more pins, so odb can't swap the master in place: the register is
# created again under its own name and reconnected pin by pin.
foreach job $pending {
    lassign $job inst twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}

if {[llength $refused]} {
    error "scan_replace: [llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}
if {!$swapped} {
    error "scan_replace: no flip-flop found"
}
puts "scan_replace: $swapped flip-flops replaced by scan flip-flops, SE on $::env(SCAN_ENABLE)"
